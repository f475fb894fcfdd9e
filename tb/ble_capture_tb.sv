`timescale 1ns/1ps

// Top-level testbench of ble_capture

module ble_capture_tb;

  // Register map
  localparam logic [15:0] RegId = 16'h0000;
  localparam logic [15:0] RegCtrl = 16'h0001;
  localparam logic [15:0] RegStatus = 16'h0002;
  localparam logic [15:0] RegAgeTick = 16'h0003;
  localparam logic [15:0] RegFrame = 16'h0004;
  localparam logic [15:0] RegSmpLost = 16'h0010;
  localparam logic [15:0] RegRingDrop = 16'h001B;
  localparam logic [15:0] RegLtIndex = 16'h0100;
  localparam logic [15:0] RegLtCmd = 16'h0101;
  localparam logic [15:0] RegLtData0 = 16'h0102;
  localparam logic [15:0] RegLtTag = 16'h0106;
  localparam logic [15:0] RegLtStatus = 16'h0107;

  localparam logic [31:0] IdValue = 32'hB1EC_0001;
  localparam logic [31:0] CtrlDefault = 32'h0000_0003;
  localparam logic [31:0] CtrlCounterHold = 32'h0000_0004;
  localparam logic [31:0] AgeTickDefault = 32'd1000;

  localparam logic [31:0] LtRead = 32'd1;
  localparam logic [31:0] LtWrite = 32'd2;
  localparam logic [31:0] LtInvalidate = 32'd3;

  localparam logic [1:0] OpRead = 2'b00;
  localparam logic [1:0] OpWrite = 2'b01;
  localparam logic [1:0] StatusDone = 2'd0;
  localparam logic [1:0] StatusBusy = 2'd1;
  localparam logic [1:0] StatusError = 2'd2;
  localparam logic [1:0] StatusUnknown = 2'd3;

  // Counters from SMP_LOST (index 0) to DET_COUNT (index 13)
  localparam int CounterCount = 14;
  localparam int SmpLost = 0;
  localparam int DetDrop = 1;
  localparam int PktDrop = 2;
  localparam int InsDrop = 3;
  localparam int LrecPerr = 4;
  localparam int RecSent = 5;
  localparam int LkMiss = 6;
  localparam int HopMiss = 7;
  localparam int Resync = 8;
  localparam int Evict = 9;
  localparam int Insert = 10;
  localparam int RingDrop = 11;
  localparam int CrcBad = 12;
  localparam int DetCount = 13;

  // info.hex: the model's expected counters from word 5 on, in this order
  localparam int InfoFlags = 4;
  localparam int InfoCounters = 5;
  localparam int InfoLinks = 16;
  localparam int InfoReadyLow = 17;
  localparam int ModelCounterCount = 10;
  localparam int ModelCounter [ModelCounterCount] = '{PktDrop, InsDrop, Insert, RecSent, CrcBad, HopMiss, Resync,
                                                       LkMiss, Evict, DetCount};

  localparam int FlagLinks = 1;

  localparam int LinkWords = 12;
  localparam int MaxLinks = 256;

  localparam realtime FrameTime = 500.0;

  // Clocks, with phases that share no edge
  real  core_period = 7.142;
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.913;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.27;
    forever #6.25 smp_clk = ~smp_clk;
  end

  initial begin
    #13.61;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Design and bench parts
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        rec_ready;

  ble_capture dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_ready      (rec_ready)
  );

  sample_driver source (
    .smp_clk (smp_clk),
    .smp_i   (smp_i),
    .smp_q   (smp_q)
  );

  ring_host host (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  record_checker sink (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .rec_ready (rec_ready)
  );

  // Run state
  string   test = "workload";
  string   case_root = "tests/cases";
  int      seed = 1;
  int      failures = 0;
  realtime deadline = 20_000_000.0;

  logic [31:0]  case_info [64];
  logic [31:0]  link_table [MaxLinks * LinkWords];
  int           link_count = 0;
  logic [111:0] installed_record [MaxLinks];
  bit           advanced [MaxLinks];
  logic [31:0]  counters_before [CounterCount];
  logic [31:0]  counters_after [CounterCount];
  logic [31:0]  control = CtrlDefault;
  realtime      reset_end = 0.0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (at %0.3f us)", test, reason, $realtime / 1000.0);
    failures++;
  endfunction

  function automatic int total_failures();
    return failures + host.failures + sink.failures + source.failures;
  endfunction

  task automatic finish_run();
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test, total_failures());
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #10_000.0;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: run still going at %0.1f us", $realtime / 1000.0));
        finish_run();
      end
    end
  end

  function automatic void allow(realtime duration);
    deadline = $realtime + duration;
  endfunction

  // Resets

  task automatic reset_all_body();
    #0.37;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sink.note_core_reset();
    control = CtrlDefault;
    #317.3;
    ring_rst_n = 1'b1;
    #41.9;
    smp_rst_n = 1'b1;
    #23.3;
    core_rst_n = 1'b1;
    reset_end = $realtime;
    sink.quiet(20_000.0);
    wait_ready_body();
  endtask

  // Polls STATUS until the initialization and the FIFO flush are over
  task automatic wait_ready_body();
    logic [1:0] status;
    logic [31:0] data;
    bit answered;
    for (int attempt = 0; attempt < 100; attempt++) begin
      host.access(OpRead, RegStatus, '0, status, data, answered);
      if (!answered) begin
        fail("no response to STATUS after a reset");
        return;
      end
      if (status == StatusDone && data[1:0] == 2'b00) begin
        return;
      end
      if (status == StatusError || status == StatusUnknown) begin
        fail($sformatf("STATUS read answered with status %0d after a reset", status));
        return;
      end
    end
    fail("STATUS still shows initialization or flush after 100 reads");
  endtask

  // Counters

  task automatic read_counters_body(output logic [31:0] values [CounterCount]);
    for (int k = 0; k < CounterCount; k++) begin
      host.read(RegSmpLost + 16'(k), values[k]);
    end
  endtask

  function automatic string counter_name(int k);
    case (k)
      SmpLost: return "SMP_LOST";
      DetDrop: return "DET_DROP";
      PktDrop: return "PKT_DROP";
      InsDrop: return "INS_DROP";
      LrecPerr: return "LREC_PERR";
      RecSent: return "REC_SENT";
      LkMiss: return "LK_MISS";
      HopMiss: return "HOP_MISS";
      Resync: return "RESYNC";
      Evict: return "EVICT";
      Insert: return "INSERT";
      RingDrop: return "RING_DROP";
      CrcBad: return "CRC_BAD";
      default: return "DET_COUNT";
    endcase
  endfunction

  function automatic longint counter_delta(int k);
    return longint'(counters_after[k] - counters_before[k]);
  endfunction

  function automatic void expect_delta(int k, longint expected, string why);
    if (counter_delta(k) != expected) begin
      fail($sformatf("%s rose by %0d, expected %0d (%s)", counter_name(k), counter_delta(k), expected, why));
    end
  endfunction

  // Link records

  // Packs one links.hex entry into the 112 record bits. The anchor keeps frame bits
  // [s+7:s] of event e, with s = 9 plus the highest set bit of the interval.
  function automatic logic [111:0] pack_link(int base, longint frame_offset);
    logic [111:0] record = '0;
    logic [8:0] interval = link_table[base + 8][8:0];
    logic [31:0] anchor = link_table[base + 9] + 32'(frame_offset);
    int shift = 9;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (interval[bit_index]) begin
        shift = 9 + bit_index;
      end
    end
    record[23:0] = link_table[base + 1][23:0];
    record[60:24] = {link_table[base + 3][4:0], link_table[base + 2]};
    record[65:61] = link_table[base + 4][4:0];
    record[66] = link_table[base + 4][8];
    record[75:67] = interval;
    record[91:76] = link_table[base + 5][15:0];
    record[97:92] = link_table[base + 6][5:0];
    record[103:98] = link_table[base + 6][13:8];
    record[111:104] = (interval != 0) ? 8'(anchor >> shift) : 8'h00;
    return record;
  endfunction

  // With same_data set, LT_DATA0 to LT_DATA3 still hold the record of the previous write
  task automatic lt_write_body(input int index, input logic [31:0] tag, input logic [111:0] record,
                               input bit same_data = 1'b0);
    host.write(RegLtIndex, 32'(index));
    if (!same_data) begin
      host.write(RegLtData0, record[31:0]);
      host.write(RegLtData0 + 16'd1, record[63:32]);
      host.write(RegLtData0 + 16'd2, record[95:64]);
      host.write(RegLtData0 + 16'd3, {16'h0000, record[111:96]});
    end
    host.write(RegLtTag, tag);
    host.write(RegLtCmd, LtWrite);
  endtask

  task automatic lt_read_body(input int index, output logic [31:0] tag, output logic [111:0] record,
                              output logic [31:0] status);
    logic [31:0] word;
    host.write(RegLtIndex, 32'(index));
    host.write(RegLtCmd, LtRead);
    host.read(RegLtTag, tag);
    for (int k = 0; k < 4; k++) begin
      host.read(RegLtData0 + 16'(k), word);
      record[32 * k +: 32] = word;
    end
    host.read(RegLtStatus, status);
  endtask

  task automatic load_links(input string directory, input int count);
    logic [31:0] ring_words [MaxLinks * 6];
    logic [111:0] record;
    link_count = 0;
    if (count > MaxLinks) begin
      fail($sformatf("%s: %0d links exceed the bench", directory, count));
      return;
    end
    link_table[count * LinkWords - 1] = 32'hA5C3_5A3C;
    ring_words[count * 6 - 1] = 32'hA5C3_5A3C;
    $readmemh({directory, "/links.hex"}, link_table);
    $readmemh({directory, "/ltwrite.hex"}, ring_words);
    if (link_table[count * LinkWords - 1] === 32'hA5C3_5A3C || ring_words[count * 6 - 1] === 32'hA5C3_5A3C) begin
      fail($sformatf("%s: links.hex or ltwrite.hex missing or short", directory));
      return;
    end
    link_count = count;

    // The model's own ring writes must agree with the record layout used here
    for (int k = 0; k < count; k++) begin
      record = pack_link(k * LinkWords, 0);
      if (ring_words[k * 6] != link_table[k * LinkWords + 7] || ring_words[k * 6 + 1] != link_table[k * LinkWords]
          || record != {ring_words[k * 6 + 5][15:0], ring_words[k * 6 + 4], ring_words[k * 6 + 3],
                        ring_words[k * 6 + 2]}) begin
        fail($sformatf("%s: link %0d of links.hex packs to %028h, ltwrite.hex has %04h%08h%08h%08h", directory, k,
                       record, ring_words[k * 6 + 5][15:0], ring_words[k * 6 + 4], ring_words[k * 6 + 3],
                       ring_words[k * 6 + 2]));
      end
    end
  endtask

  // With early set, a CSA #1 link on all channels goes in one event before its first packet,
  // so that packet lands on the channel of e+1 and the link advances. A record equal to the
  // one written before it is not sent again, which saves four of seven ring writes.
  task automatic install_links_body(input longint frame_offset, input bit early = 1'b0);
    logic [111:0] record;
    logic [111:0] previous;
    int base;
    int channel;
    int hop;
    for (int k = 0; k < link_count; k++) begin
      base = k * LinkWords;
      record = pack_link(base, frame_offset);
      installed_record[k] = record;
      advanced[k] = 1'b0;
      channel = record[97:92];
      hop = record[65:61];
      if (early && !record[66] && record[60:24] == {37{1'b1}} && record[91:76] != 0) begin
        record[91:76] = record[91:76] - 16'd1;
        record[97:92] = 6'((channel + 37 - hop) % 37);
        record[103:98] = 6'(channel);
        advanced[k] = 1'b1;
      end
      lt_write_body(link_table[base + 7], link_table[base], record, k > 0 && record == previous);
      previous = record;
      sink.install(link_table[base], link_table[base + 7]);
    end
  endtask

  // Difference between the design's frame counter and the case's frame now
  task automatic frame_offset(output longint offset);
    logic [31:0] frame;
    host.read(RegFrame, frame);
    offset = longint'(frame) - source.frame_now();
  endtask

  task automatic wait_position(input longint position);
    while (source.position < position) begin
      @(posedge smp_clk);
    end
  endtask

  // Cases

  // Loads a case, installs its links and reads the counters that it is judged against
  task automatic prepare_case_body(input string name, input bit early = 1'b0);
    string directory = {case_root, "/", name};
    int sample_count;
    logic [31:0] frame;

    sink.load(directory, sample_count);
    for (int k = 0; k <= InfoReadyLow; k++) begin
      case_info[k] = 32'hA5C3_5A3C;
    end
    $readmemh({directory, "/info.hex"}, case_info);
    if (case_info[InfoReadyLow] === 32'hA5C3_5A3C) begin
      fail($sformatf("%s/info.hex has fewer than %0d words", directory, InfoReadyLow + 1));
    end
    source.load({directory, "/samples.hex"}, sample_count);
    allow(realtime'(sample_count) * 12.5 + 2_000_000.0);

    host.read(RegFrame, frame);
    link_count = 0;
    if ((case_info[InfoFlags] & FlagLinks) != 0) begin
      load_links(directory, case_info[InfoLinks]);
      install_links_body(longint'(frame), early);
    end
    read_counters_body(counters_before);
    host.read(RegFrame, frame);
    sink.estimate(longint'(frame) + 1);
    $display("case %s: %0d samples, %0d records, %0d links", name, sample_count, case_info[1], link_count);
  endtask

  // Waits for the last records, then checks them and the counters. With ring_traffic set the
  // host touched the link table during the case, so lookups may have been dropped (DET_DROP)
  // and each drop may cost one record.
  task automatic conclude_case_body(input bit model_counters, input bit ring_traffic = 1'b0,
                                    input int adjust [CounterCount] = '{default: 0});
    longint expected;
    int missing;
    for (int k = 0; k < 400 && sink.pending_count() != 0; k++) begin
      #1000.0;
    end
    #5000.0;
    read_counters_body(counters_after);
    if (ring_traffic) begin
      sink.finish(int'(counter_delta(DetDrop)), 1'b0, missing);
    end else begin
      sink.finish(0, 1'b1, missing);
      expect_delta(DetDrop, 0, "no ring access met a lookup");
    end

    expect_delta(SmpLost, 0, "samples must never be lost");
    expect_delta(RingDrop, 0, "the host waits for every response");
    if (counters_after[RecSent] != sink.records_since_reset) begin
      fail($sformatf("REC_SENT is %0d, %0d records arrived since the core reset", counters_after[RecSent],
                     sink.records_since_reset));
    end
    if (counters_after[CrcBad] != sink.bad_crc_since_reset) begin
      fail($sformatf("CRC_BAD is %0d, %0d records with a bad CRC arrived since the core reset",
                     counters_after[CrcBad], sink.bad_crc_since_reset));
    end
    if (!model_counters) begin
      return;
    end
    expect_delta(LrecPerr, adjust[LrecPerr], "parity as written");
    // Random preamble matches in the noise are plain misses, which LK_MISS does not count
    for (int m = 0; m < ModelCounterCount; m++) begin
      expected = longint'(case_info[InfoCounters + m]) + adjust[ModelCounter[m]];
      expect_delta(ModelCounter[m], expected, "the case's expected counters");
    end
  endtask

  task automatic play_case(input string name, input int ready_percent);
    prepare_case(name);
    sink.set_ready(ready_percent, seed);
    source.play();
    conclude_case(1'b1);
  endtask

  // Steps. Verilator expands a task at every call, so the longer steps run in one server
  // process and the scenarios post them. A step body calls other bodies directly.

  localparam int StepReset = 0;
  localparam int StepReady = 1;
  localparam int StepCounters = 2;
  localparam int StepLtWrite = 3;
  localparam int StepLtRead = 4;
  localparam int StepInstall = 5;
  localparam int StepPrepare = 6;
  localparam int StepConclude = 7;

  int           step_kind;
  int           steps_posted = 0;
  int           steps_done = 0;
  event         step_posted;
  event         step_done;
  string        step_name;
  bit           step_flag;
  bit           step_traffic;
  int           step_index;
  longint       step_offset;
  logic [31:0]  step_tag;
  logic [111:0] step_record;
  logic [31:0]  step_status;
  logic [31:0]  step_values [CounterCount];
  int           step_adjust [CounterCount];

  initial begin
    forever begin
      while (steps_posted == steps_done) begin
        @(step_posted);
      end
      case (step_kind)
        StepReset: reset_all_body();
        StepReady: wait_ready_body();
        StepCounters: read_counters_body(step_values);
        StepLtWrite: lt_write_body(step_index, step_tag, step_record);
        StepLtRead: lt_read_body(step_index, step_tag, step_record, step_status);
        StepInstall: install_links_body(step_offset, step_flag);
        StepPrepare: prepare_case_body(step_name, step_flag);
        default: conclude_case_body(step_flag, step_traffic, step_adjust);
      endcase
      steps_done++;
      -> step_done;
    end
  end

  task automatic run_step(input int kind);
    step_kind = kind;
    steps_posted++;
    -> step_posted;
    while (steps_done != steps_posted) begin
      @(step_done);
    end
  endtask

  task automatic reset_all();
    run_step(StepReset);
  endtask

  task automatic wait_ready();
    run_step(StepReady);
  endtask

  task automatic read_counters(output logic [31:0] values [CounterCount]);
    run_step(StepCounters);
    values = step_values;
  endtask

  task automatic lt_write(input int index, input logic [31:0] tag, input logic [111:0] record);
    step_index = index;
    step_tag = tag;
    step_record = record;
    run_step(StepLtWrite);
  endtask

  task automatic lt_read(input int index, output logic [31:0] tag, output logic [111:0] record,
                         output logic [31:0] status);
    step_index = index;
    run_step(StepLtRead);
    tag = step_tag;
    record = step_record;
    status = step_status;
  endtask

  task automatic install_links(input longint frame_offset, input bit early = 1'b0);
    step_offset = frame_offset;
    step_flag = early;
    run_step(StepInstall);
  endtask

  task automatic prepare_case(input string name, input bit early = 1'b0);
    step_name = name;
    step_flag = early;
    run_step(StepPrepare);
  endtask

  task automatic conclude_case(input bit model_counters, input bit ring_traffic = 1'b0,
                               input int adjust [CounterCount] = '{default: 0});
    step_flag = model_counters;
    step_traffic = ring_traffic;
    step_adjust = adjust;
    run_step(StepConclude);
  endtask

  // Runs

  task automatic run_workload();
    real microseconds;
    real rate;
    reset_all();
    prepare_case("sustained");
    sink.set_ready(100, seed);
    source.play();
    conclude_case(1'b1);

    microseconds = (source.end_time - source.start_time) / 1000.0;
    rate = (real'(source.count) - real'(counter_delta(SmpLost))) / microseconds;
    $display("FIGURE sustained_msps %0.3f", rate);
    if (rate < 79.999) begin
      fail($sformatf("sustained rate %0.3f Msps is below 80", rate));
    end
  endtask

  task automatic run_learn();
    reset_all();
    play_case("learn_csa1", 70);
    reset_all();
    play_case("learn_csa2", 70);
    learn_remap_ring_resets();
  endtask

  // A ring reset that cuts an LT read leaves the core waiting for the link table, and the first
  // access after the reset must still be answered once the table is free. The data packets of
  // learn_remap come in groups of two or three, whose follow-ups run back to back from about
  // 2.9 us after the group's frame, for up to 190 cycles each. One LT read per group is timed
  // into them, swept over 2 us. A read that waited comes back a few ring cycles late.
  //
  // The ring also fills the four ways of set 0 before the case and sets AGE_TICK to 1 ms. The
  // case's CONNECT_IND for set 0 ends more than 1 ms after the reset, so at least one ageing
  // scan has passed, but no way can be older than two ticks. Its insert must be dropped and
  // the four ways must read back as written.
  task automatic learn_remap_ring_resets();
    longint groups [$];
    int latencies [$];
    int shortest;
    int waited = 0;
    longint start_cycle;
    realtime when;
    int adjust [CounterCount] = '{default: 0};
    logic [31:0] crowded;
    int removed;
    logic [31:0] tag;
    logic [111:0] record;
    logic [31:0] status;

    reset_all();
    host.write(RegAgeTick, 32'd1);
    for (int way = 0; way < 4; way++) begin
      lt_write(way, way_address(way), way_pattern(way));
    end
    prepare_case("learn_remap");
    sink.set_ready(70, seed);

    // The link of set 0 is never inserted, so its data packets are plain misses
    crowded = connect_address_in_set(0);
    removed = sink.forbid(crowded);
    if (crowded == 32'h0 || removed == 0) begin
      fail("learn_remap has no CONNECT_IND with data packets in set 0");
    end
    adjust[InsDrop] = 1;
    adjust[Insert] = -1;
    adjust[RecSent] = -removed;
    adjust[DetCount] = -removed;
    foreach (sink.expected[k]) begin
      if (!sink.expected[k].head[27] && !(sink.expected[k].frame inside {groups})) begin
        groups.push_back(sink.expected[k].frame);
      end
    end
    groups.sort();

    fork
      source.play();
      begin
        wait_position(1);
        foreach (groups[n]) begin
          when = source.start_time + realtime'(groups[n]) * FrameTime + 2900.0 + 2000.0 * n / groups.size();
          if (when - $realtime < 1000.0) begin
            continue;
          end
          #(when - 320.0 - $realtime);
          host.send({OpWrite, 6'd0, RegLtCmd, LtRead});
          #3.3;
          ring_rst_n = 1'b0;
          @(posedge ring_clk);
          #11.9;
          ring_rst_n = 1'b1;
          repeat (2) @(posedge ring_clk);
          start_cycle = host.cycle;
          host.expect_read(RegId, IdValue, "first read after a ring reset that cut an LT read");
          latencies.push_back(int'(host.cycle - start_cycle));
        end
      end
    join
    conclude_case(1'b1, 1'b0, adjust);

    for (int way = 0; way < 4; way++) begin
      lt_read(way, tag, record, status);
      if (tag != way_address(way) || record != way_pattern(way) || status != 32'h1) begin
        fail($sformatf("way %0d of the full set 0 reads tag %08h status %0h, written %08h", way, tag, status,
                       way_address(way)));
      end
    end

    shortest = latencies.min()[0];
    foreach (latencies[n]) begin
      waited += latencies[n] > shortest + 1;
    end
    $display("learn_remap: %0d ring resets cut an LT read, the read after %0d of them waited for the link table",
             latencies.size(), waited);
    if (waited == 0) begin
      fail("no read after a ring reset met the link table still busy with the LT read before it");
    end
  endtask

  // Access address that the first expected CONNECT_IND in a set carries in LLData (PDU bytes
  // 14 to 17), or 0 if none
  function automatic logic [31:0] connect_address_in_set(int set);
    logic [31:0] address;
    int first;
    foreach (sink.expected[k]) begin
      first = sink.expected[k].first;
      if (sink.expected[k].head[27] && sink.expected[k].head[7:0] == 8'd34
          && sink.expected_words[first + 3][3:0] == 4'h5) begin
        address = {sink.expected_words[first + 7][15:0], sink.expected_words[first + 6][31:16]};
        if ((address[5:0] ^ address[11:6]) == 6'(set)) begin
          return address;
        end
      end
    end
    return 32'h0;
  endfunction

  // Quarter-symbol timing offsets, weak packets inside a near full-scale one, a tone just
  // short of half a turn per symbol that must decode as ones, and carrier offsets up to 150 kHz
  task automatic run_offsets();
    reset_all();
    play_case("offsets", 35);

    reset_all();
    play_case("near_far", 100);

    reset_all();
    play_case("tone_tail", 100);

    reset_all();
    play_case("carrier_offset", 70);
  endtask

  // Detection rules of the demodulator: begin
  // Copies of full-scale packets beside real packets on their channels and the same address
  // 19 dB down on another channel, then packets that repeat their own address in the payload
  task automatic run_detection();
    reset_all();
    play_case("strong_copy", 70);
    reset_all();
    play_case("address_in_payload", 70);
  endtask
  // Detection rules of the demodulator: end

  // Lost events, then links across the event counter wrap
  task automatic run_missed();
    reset_all();
    play_case("missed_events", 100);
    play_case("counter_wrap", 100);
  endtask

  // Thirteen long packets with ready toggling, then forty with ready held low for the whole case,
  // then ready held low for 1 ms of traffic on every channel
  task automatic run_long();
    reset_all();
    play_case("long_packets", 60);

    reset_all();
    prepare_case("buffer_full");
    sink.ready_held_low = 1'b1;
    source.play();
    #20_000.0;
    sink.ready_held_low = 1'b0;
    conclude_case(1'b1);

    ready_stall();
  endtask

  // DR7: the held records must leave intact after the release and the drops match the model
  task automatic ready_stall();
    reset_all();
    prepare_case("ready_stall");
    sink.set_ready(100, seed);
    sink.ready_held_low = 1'b1;
    fork
      source.play();
      begin
        wait_position(case_info[InfoReadyLow]);
        if (sink.received_in_case != 0) begin
          fail($sformatf("%0d records left while rec_ready was low", sink.received_in_case));
        end
        sink.ready_held_low = 1'b0;
      end
    join
    conclude_case(1'b1);
  endtask

  // Full set with packet parity forced, and a link record stored with bad parity
  task automatic run_fullset();
    int adjust [CounterCount] = '{default: 0};
    int connects = 0;
    int target = -1;
    longint data_start = -1;
    int removed;
    logic [31:0] tag;
    logic [111:0] record;
    logic [31:0] status;

    reset_all();
    prepare_case("full_set");
    for (int k = 0; k < sink.expected.size(); k++) begin
      if (sink.expected[k].head[27]) begin
        connects++;
      end else begin
        data_start = (data_start < 0) ? sink.air_start(k) : data_start;
        if (sink.expected[k].head[9:8] == 2'd0) begin
          target = sink.expected[k].head[15:8];
        end
      end
    end
    if (target < 0) begin
      fail("full_set has no data record on way 0");
      return;
    end

    control = CtrlDefault | 32'h0000_0200;
    host.write(RegCtrl, control);
    sink.expect_packet_parity = 1'b1;
    sink.set_ready(100, seed);

    fork
      source.play();
      begin
        // Between the last insert and the first data packet
        while (sink.received_in_case != connects && source.position < data_start * 40) begin
          @(posedge ring_clk);
        end
        if (sink.received_in_case != connects) begin
          fail($sformatf("%0d of %0d CONNECT_IND records before the data packets", sink.received_in_case,
                         connects));
        end
        lt_read(target, tag, record, status);
        if (status[1:0] != 2'b01) begin
          fail($sformatf("way %0d after the inserts: LT_STATUS %0h, expected valid without parity error",
                         target, status));
        end
        host.write(RegCtrl, control | 32'h0000_0100);
        lt_write(target, tag, record);
        host.write(RegCtrl, control);
        removed = sink.forbid(tag);
        if (removed != 1) begin
          fail($sformatf("%0d expected records of access address %08h, expected 1", removed, tag));
        end
      end
    join

    adjust[RecSent] = -1;
    adjust[DetCount] = -1;
    adjust[LrecPerr] = 1;
    adjust[Evict] = 1;
    adjust[LkMiss] = 1;
    conclude_case(1'b1, 1'b1, adjust);

    host.write(RegCtrl, CtrlDefault);
    host.write(RegLtIndex, 32'(target));
    host.write(RegLtCmd, LtRead);
    host.read(RegLtStatus, status);
    if (status[0]) begin
      fail($sformatf("way %0d still valid after its record failed the parity check", target));
    end

    parity_window();
  endtask

  // Packet parity forced over part of a packet only: the first buffer words of one, the last
  // words of another, none of a third. The record flags come from the case.
  task automatic parity_window();
    logic [31:0] windows [9];
    int count;

    reset_all();
    prepare_case("parity_window");
    windows[0] = 32'hA5C3_5A3C;
    $readmemh({case_root, "/parity_window/parity.hex"}, windows);
    count = windows[0];
    if (count < 1 || count > 4 || windows[2 * count] === 32'hA5C3_5A3C) begin
      fail("parity_window: parity.hex missing or short");
      return;
    end
    sink.set_ready(100, seed);
    fork
      source.play();
      for (int k = 0; k < count; k++) begin
        wait_position(windows[2 * k + 1]);
        host.write(RegCtrl, CtrlDefault | 32'h0000_0200);
        wait_position(windows[2 * k + 2]);
        host.write(RegCtrl, CtrlDefault);
      end
    join
    conclude_case(1'b1);
  endtask

  // Core resets: one meets a ring access mid-traffic, one cuts a record on rec_*
  task automatic run_core_resets();
    logic [1:0] status;
    logic [31:0] data;
    bit answered;
    longint reset_frame;
    longint offset;
    int sent;

    reset_all();
    prepare_case("sustained");
    sink.set_ready(100, seed);
    fork
      source.play();
      begin
        wait_position(150 * 80);
        reset_frame = source.frame_now();

        // The reset clears counter_hold with the rest of CTRL
        host.write(RegCtrl, CtrlDefault | CtrlCounterHold);

        // An LT read is in the core when the reset comes
        host.write(RegLtIndex, 32'd0);
        sent = host.frames_sent;
        fork
          host.access(OpWrite, RegLtCmd, LtRead, status, data, answered);
          begin
            while (host.frames_sent == sent || host.cycle < host.last_sent_cycle + 7) begin
              @(posedge ring_clk);
            end
            #21.3;
            core_reset_pulse(reset_frame, 1'b0);
          end
        join
        if (!answered) begin
          fail("no response to an LT read that met a core reset");
        end else if (status != StatusError) begin
          fail($sformatf("LT read that met a core reset answered %s, expected error", host.status_name(status)));
        end

        after_core_reset();
        host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
        host.idle(20);
        host.expect_read(RegRingDrop, 32'h1, "RING_DROP after a cut frame, the counters count again after the reset");
        frame_offset(offset);
        install_links(offset);
        sink.disturb(reset_frame, source.frame_now());

        // The second reset falls inside a record on rec_*
        wait_position(930 * 80);
        for (int k = 0; k < 20_000; k++) begin
          @(posedge core_clk);
          if (rec_valid && rec_ready && !rec_last && sink.words.size() >= 1) begin
            break;
          end
        end
        if (!(rec_valid && !rec_last && sink.words.size() >= 1)) begin
          fail("no record was on rec_* for the second core reset");
        end
        reset_frame = source.frame_now();
        #1.1;
        core_reset_pulse(reset_frame, 1'b1);
        after_core_reset();
        sink.disturb(reset_frame, source.frame_now());
        sink.excuse_links_after(reset_frame);
      end
    join
    conclude_case(1'b0, 1'b1);
  endtask

  // Short core resets, each while the DFT sends the frame in which the candidates of one
  // reset_burst burst commit. The DFT must drop that frame with the rest of the core. A pass
  // that reached the demodulator after the reset would still hold a candidate of the old
  // channel state, and its commit would meet the clearing of the tag valid bits and be counted
  // in DET_DROP. Only linked packets wait as candidates, so the links go in again after each
  // reset, before the next burst. The commits of a burst leave 3.2 to 3.9 us after its last
  // access-address bit, channel 0 first. The frame moves with every restart of the sample grid,
  // so the resets are swept over 700 ns around it.
  localparam realtime BurstCommitDelay = 3290.0;

  task automatic short_core_resets();
    logic [31:0] bursts [17];
    logic [31:0] drops;
    longint offset;
    realtime when;
    int count;

    reset_all();
    prepare_case("reset_burst");
    bursts = '{default: 32'hA5C3_5A3C};
    $readmemh({case_root, "/reset_burst/bursts.hex"}, bursts);
    count = bursts[0];
    if (count < 1 || count > 16 || bursts[count] === 32'hA5C3_5A3C) begin
      fail("reset_burst: bursts.hex missing or short");
      return;
    end
    if (link_count == 0) begin
      fail("reset_burst has no links");
    end
    sink.set_ready(100, seed);

    fork
      source.play();
      begin
        wait_position(1);
        for (int burst = 0; burst < count; burst++) begin
          when = source.start_time + realtime'(bursts[burst + 1]) * 12.5 + BurstCommitDelay - 350.0
                 + 700.0 * burst / count;
          #(when - $realtime);
          core_rst_n = 1'b0;
          sink.lose_unsent(source.frame_now());
          sink.note_core_reset();
          counters_before = '{default: 0};
          control = CtrlDefault;
          #2.0;
          core_rst_n = 1'b1;
          sink.quiet(2_000.0);

          wait_ready();
          host.read(RegSmpLost + 16'(DetDrop), drops);
          if (drops != 0) begin
            fail($sformatf("DET_DROP reads %0d after a short core reset in burst %0d", drops, burst));
          end

          // The reset emptied the link table
          if (burst + 1 < count) begin
            frame_offset(offset);
            install_links(offset);
            if ($realtime > source.start_time + realtime'(bursts[burst + 2]) * 12.5) begin
              fail($sformatf("the links went in again after the access addresses of burst %0d", burst + 1));
            end
          end
        end
      end
    join
    conclude_case(1'b0, 1'b1);
  endtask

  // Counters after a core reset that follows packet drops. With rec_ready held low,
  // buffer_full runs out of chunks and drops its 8 packets before any packet ends. The core is
  // reset just after the last drop, while the other packets are still on the air, and every
  // counter must read 0 after it. The rest of the case is not played.
  task automatic reset_after_drops();
    logic [31:0] drops = 0;
    longint first_end = -1;
    int expected_drops;

    reset_all();
    prepare_case("buffer_full");
    expected_drops = case_info[InfoCounters];
    foreach (sink.expected[k]) begin
      if (first_end < 0 || sink.air_end(k) < first_end) begin
        first_end = sink.air_end(k);
      end
    end
    sink.ready_held_low = 1'b1;
    fork
      source.play();
      begin
        while (drops < expected_drops && source.position < first_end * 40) begin
          host.read(RegSmpLost + 16'(PktDrop), drops);
        end
        if (drops != expected_drops) begin
          fail($sformatf("PKT_DROP reads %0d before the first packet end of buffer_full, expected %0d", drops,
                         expected_drops));
        end
        core_reset_pulse(source.frame_now(), 1'b0);
        source.count = source.position;
        sink.ready_held_low = 1'b0;
      end
    join
    after_core_reset();
    host.expect_read(RegSmpLost + 16'(DetCount), 32'h0, "DET_COUNT after a core reset on a silent band");
  endtask

  // A core reset pulse, with a ring access arriving while the core is held
  task automatic core_reset_pulse(input longint frame, input bit access_in_reset);
    core_rst_n = 1'b0;
    sink.lose_unsent(frame);
    sink.new_epoch(frame);
    if (access_in_reset) begin
      host.expect_status(OpRead, RegId, '0, StatusBusy);
    end else begin
      #400.0;
    end
    #13.7;
    sink.note_core_reset();
    counters_before = '{default: 0};
    control = CtrlDefault;
    core_rst_n = 1'b1;
    sink.quiet(20_000.0);
  endtask

  // The first access after the release meets the initialization
  task automatic after_core_reset();
    logic [31:0] data;
    host.expect_status(OpRead, RegId, '0, StatusBusy);
    wait_ready();
    host.read(RegFrame, data);
    if (data > 40) begin
      fail($sformatf("FRAME reads %0d right after a core reset", data));
    end
    host.expect_read(RegCtrl, CtrlDefault, "CTRL after a core reset");

    // Advertising packets of the running traffic move DET_COUNT at once. The table is empty, so
    // no commit can miss and LK_MISS stays at zero like the others.
    read_counters(counters_after);
    for (int k = 0; k < CounterCount; k++) begin
      if (k != DetCount && counters_after[k] != 0) begin
        fail($sformatf("%s reads %0d right after a core reset", counter_name(k), counters_after[k]));
      end
    end
  endtask

  // Three sample resets a few microseconds apart, at different FIFO pointer values and
  // clock phases, so that one group of packets is disturbed and the rest must pass
  task automatic run_smp_resets();
    realtime phases [3] = '{0.0, 5.3, 9.9};
    longint first;
    logic [31:0] data;

    reset_all();
    prepare_case("sustained");
    sink.set_ready(100, seed);
    fork
      source.play();
      begin
        wait_position(300 * 80);
        first = source.frame_now();
        for (int k = 0; k < 3; k++) begin
          wait_position(300 * 80 + 400 * k + 5 * k);
          #(phases[k]);

          // A damaged record can leave before the last reset, so its packet is excused now
          sink.disturb(source.frame_now(), source.frame_now() + 2);
          smp_rst_n = 1'b0;
          host.read(RegStatus, data);
          if (data[1] != 1'b1) begin
            fail($sformatf("STATUS %08h during a sample reset, the flush bit is clear", data));
          end
          #(200.0 + phases[k]);
          smp_rst_n = 1'b1;
          wait_ready();
        end
        sink.disturb(first, source.frame_now());
        sink.new_epoch(source.frame_now());
      end
    join
    conclude_case(1'b0);
  endtask

  // Ring resets inside a command, with an access outstanding, inside a response and on an idle ring
  task automatic run_ring_resets();
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] drops;
    bit answered;

    reset_all();
    prepare_case("sustained");
    sink.set_ready(100, seed);
    fork
      source.play();
      begin
        wait_position(200 * 80);
        fork
          host.send({OpWrite, 6'd0, RegAgeTick, 32'h0000_0055});
          begin
            repeat (4) @(posedge ring_clk);
            #3.3;
            ring_rst_n = 1'b0;
          end
        join
        hold_ring_reset();
        first_access_after_ring_reset(RegAgeTick, AgeTickDefault);

        wait_position(450 * 80);
        host.write(RegLtIndex, 32'd3);
        host.send({OpWrite, 6'd0, RegLtCmd, LtRead});
        #3.3;
        ring_rst_n = 1'b0;
        hold_ring_reset();
        first_access_after_ring_reset(RegId, IdValue);

        wait_position(700 * 80);
        fork
          host.access(OpRead, RegFrame, '0, status, data, answered, 200);
          begin
            @(posedge ring_clk iff ring_out_valid);
            @(posedge ring_clk);
            #7.7;
            ring_rst_n = 1'b0;
            hold_ring_reset();
          end
        join
        if (answered) begin
          fail("a response cut by a ring reset was sent again");
        end
        first_access_after_ring_reset(RegCtrl, CtrlDefault);
      end
    join
    conclude_case(1'b1);

    // Idle ring resets leave RING_DROP alone, with the count even and with it odd
    drops = counters_after[RingDrop];
    idle_ring_reset();
    first_access_after_ring_reset(RegRingDrop, drops);
    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
    host.idle(20);
    host.expect_read(RegRingDrop, drops + 32'd1, "RING_DROP after a cut frame");
    idle_ring_reset();
    first_access_after_ring_reset(RegRingDrop, drops + 32'd1);

    discards_before_ring_reset(drops + 32'd1);
    frames_through_ring_reset();
  endtask

  // The previous node goes on sending frame A through a ring reset of this node, and frame B
  // follows back to back or after a short gap. With the release after rising edge P + j, A's
  // byte j lands on the third edge after it (A's first byte lands on P + 3). A's bytes from j
  // on decode as a write of AGE_TICK for this node. Nothing of A may be executed, answered or
  // counted, and B is forwarded or answered as usual.
  task automatic frames_through_ring_reset();
    logic [7:0] rest [3] = '{8'h40, 8'h00, 8'h03};
    logic [55:0] forward_frame = 56'h049feb18350c90;
    logic [55:0] forwarded = 56'h039feb18350c90;
    logic [55:0] local_frame = {OpRead, 6'd0, RegAgeTick, 32'h0};
    logic [55:0] frame_a;
    logic [55:0] frame_b;
    logic [55:0] expected;
    logic [55:0] seen;
    logic [31:0] age_tick;
    logic [31:0] drops;
    longint stamp;
    bit arrived;
    int falls [$];
    int variant = 0;
    int gap;
    string name;

    host.read(RegAgeTick, age_tick);
    host.read(RegRingDrop, drops);
    for (int release_edge = 1; release_edge <= 8; release_edge++) begin
      frame_a = 56'h5629afb9400003;
      for (int k = 0; k < 3; k++) begin
        if (release_edge + k <= 6) begin
          frame_a[55 - 8 * (release_edge + k) -: 8] = rest[k];
        end
      end

      // A short reset between two edges, one from before A, and one from A's byte release_edge - 6
      falls = '{release_edge};
      if (release_edge > 2) begin
        falls.push_back(2);
      end
      if (release_edge > 5) begin
        falls.push_back(release_edge - 3);
      end
      foreach (falls[fall]) begin
        for (int kind = 0; kind < 4; kind++) begin
          frame_b = kind[0] ? local_frame : forward_frame;
          expected = kind[0] ? {2'b10, 4'd0, StatusDone, RegAgeTick, age_tick} : forwarded;
          gap = kind[1] ? 1 + variant % 3 : 0;
          name = $sformatf("reset after edge %0d to after edge %0d, B %s after %0d idle cycles", falls[fall],
                           release_edge, kind[0] ? "for this node" : "to forward", gap);
          variant++;

          host.idle(4);
          @(posedge ring_clk);
          fork
            begin
              for (int edge_index = 0; edge_index <= release_edge; edge_index++) begin
                if (edge_index > 0) begin
                  @(posedge ring_clk);
                end
                if (edge_index == falls[fall]) begin
                  #3.0;
                  ring_rst_n = 1'b0;
                end
                if (edge_index == release_edge) begin
                  #15.0;
                  ring_rst_n = 1'b1;
                end
              end
            end
            begin
              repeat (2) @(posedge ring_clk);
              #1.0;
              if (gap == 0) begin
                host.queue_joined(frame_a, 1'b1);
              end else begin
                host.send(frame_a);
                host.idle(gap);
              end
              host.send(frame_b);
            end
          join

          // B is lost with the reset when its first byte lands before the third edge after the release
          if (gap == 0 && release_edge == 8) begin
            host.idle(40);
          end else begin
            host.wait_frame(200, seen, stamp, arrived);
            if (!arrived) begin
              fail($sformatf("frame B %014h got nothing on ring_out, %s", frame_b, name));
            end else if (seen != expected) begin
              fail($sformatf("ring_out carried %014h instead of %014h, %s", seen, expected, name));
            end else if (!kind[0] && stamp != host.last_sent_cycle + 1) begin
              fail($sformatf("frame B forwarded %0d cycles after its first byte, %s", stamp - host.last_sent_cycle,
                             name));
            end
          end
          host.idle(20);
          host.expect_idle(name);
          host.expect_read(RegAgeTick, age_tick, $sformatf("AGE_TICK, %s", name));
          host.expect_read(RegRingDrop, drops, $sformatf("RING_DROP, %s", name));
        end
      end
    end
    $display("note: %0d frame pairs sent through a ring reset", variant);
  endtask

  // A frame cut after its third byte, then a ring reset a few ns after the edge that
  // discards it. The delay steps by 0.6 ns from 0.5 to 12.5 ns, so that the reset
  // meets every phase of core_clk, and every discard must be counted.
  task automatic discards_before_ring_reset(input logic [31:0] drops);
    realtime delay;

    for (int step = 0; step <= 20; step++) begin
      delay = 0.5 + 0.6 * step;
      host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 3);
      @(posedge ring_clk);
      #(delay);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #11.9;
      ring_rst_n = 1'b1;
      drops = drops + 32'd1;
      repeat (2) @(posedge ring_clk);
      host.expect_read(RegRingDrop, drops,
                       $sformatf("RING_DROP after a discard and a ring reset %0.1f ns later", delay));
      if (drops[0]) begin
        idle_ring_reset();
        first_access_after_ring_reset(RegRingDrop, drops);
      end
    end
  endtask

  // Ring reset of an idle ring, asserted 0.9 ns after a core edge so that the skewed
  // synchronizers can take the cleared ring status and drop toggle one edge apart
  task automatic idle_ring_reset();
    host.idle(10);
    @(posedge core_clk);
    #0.9;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
  endtask

  // A frame sent while the ring is held is not taken
  task automatic hold_ring_reset();
    repeat (3) @(posedge ring_clk);
    host.send({OpRead, 6'd0, RegId, 32'h0});
    #11.9;
    ring_rst_n = 1'b1;
  endtask

  // Queued after the second rising edge, the first byte lands on the third one
  task automatic first_access_after_ring_reset(input logic [15:0] address, input logic [31:0] expected);
    repeat (2) @(posedge ring_clk);
    host.expect_read(address, expected, "first register read after a ring reset");
    host.idle(40);
    host.expect_idle("after the first access after a ring reset");
  endtask

  task automatic run_resets();
    string domain = "core";
    void'($value$plusargs("domain=%s", domain));
    case (domain)
      "core": begin
        run_core_resets();
        short_core_resets();
        reset_after_drops();
      end
      "smp": run_smp_resets();
      "ring": run_ring_resets();
      default: fail($sformatf("unknown reset domain %s", domain));
    endcase
  endtask

  // Registers, link-table access and ring forwarding, on a silent band
  task automatic run_regs();
    logic [15:0] unlisted [8] = '{16'h0005, 16'h000F, 16'h001E, 16'h0020, 16'h00FF, 16'h0108, 16'h1000, 16'hFFFF};
    int ways [6] = '{0, 100, 101, 102, 103, 255};
    logic [31:0] first_frame;
    logic [31:0] drops_before;
    logic [31:0] data;
    logic [31:0] tag;
    logic [111:0] record;
    logic [31:0] status;
    logic [55:0] frame;
    logic [55:0] allowed [4];
    int next_forward;
    int frames_out;
    longint stamp;
    bit arrived;

    reset_all();
    allow(3_000_000.0);

    // Reset values
    host.expect_read(RegId, IdValue, "ID");
    host.expect_read(RegCtrl, CtrlDefault, "CTRL");
    host.expect_read(RegStatus, 32'h0, "STATUS");
    host.expect_read(RegAgeTick, AgeTickDefault, "AGE_TICK");
    for (int k = 0; k < CounterCount; k++) begin
      host.expect_read(RegSmpLost + 16'(k), 32'h0, counter_name(k));
    end

    // The frame counter runs at 2 frames per microsecond
    host.read(RegFrame, first_frame);
    #20_000.0;
    host.read(RegFrame, data);
    if (data - first_frame < 38 || data - first_frame > 44) begin
      fail($sformatf("FRAME advanced by %0d in 20 us plus one access, expected about 41", data - first_frame));
    end

    // Read and write registers
    host.write(RegCtrl, 32'hFFFF_FFFF);
    host.expect_read(RegCtrl, 32'h0000_0307, "CTRL with every bit written");
    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
    host.idle(20);
    host.expect_read(RegRingDrop, 32'h0, "RING_DROP after a cut frame while the counters are held");
    host.write(RegCtrl, 32'h0000_0000);
    host.expect_read(RegCtrl, 32'h0000_0000, "CTRL cleared");
    host.write(RegCtrl, CtrlDefault);
    host.write(RegAgeTick, 32'hABCD_1234);
    host.expect_read(RegAgeTick, 32'h0000_1234, "AGE_TICK");
    host.write(RegAgeTick, 32'd0);
    host.write(RegLtIndex, 32'hFFFF_FF5A);
    host.expect_read(RegLtIndex, 32'h0000_005A, "LT_INDEX");
    for (int k = 0; k < 3; k++) begin
      host.write(RegLtData0 + 16'(k), 32'h1234_5678 ^ (32'h1111_1111 * k));
      host.expect_read(RegLtData0 + 16'(k), 32'h1234_5678 ^ (32'h1111_1111 * k), "LT_DATA");
    end
    host.write(RegLtData0 + 16'd3, 32'hFFFF_FFFF);
    host.expect_read(RegLtData0 + 16'd3, 32'h0000_FFFF, "LT_DATA3");
    host.write(RegLtTag, 32'hDEAD_BEEF);
    host.expect_read(RegLtTag, 32'hDEAD_BEEF, "LT_TAG");

    // Read-only and unlisted addresses. A write to ID may be answered done or unknown.
    host.access(OpWrite, RegId, 32'h0, status[1:0], data, arrived);
    if (!arrived || status[1:0] == StatusBusy || status[1:0] == StatusError) begin
      fail($sformatf("write to ID answered %s", arrived ? host.status_name(status[1:0]) : "nothing"));
    end
    host.expect_read(RegId, IdValue, "ID after a write");
    foreach (unlisted[k]) begin
      host.expect_status(OpRead, unlisted[k], '0, StatusUnknown);
    end
    host.expect_status(OpWrite, 16'h0005, 32'h1, StatusUnknown);

    // Link table round trip on every way of one set and on the ends of the table
    foreach (ways[k]) begin
      lt_write(ways[k], way_address(ways[k]), way_pattern(ways[k]));
    end
    foreach (ways[k]) begin
      lt_read(ways[k], tag, record, status);
      if (tag != way_address(ways[k]) || record != way_pattern(ways[k]) || status != 32'h1) begin
        fail($sformatf("way %0d reads tag %08h record %028h status %0h, written %08h %028h", ways[k], tag, record,
                       status, way_address(ways[k]), way_pattern(ways[k])));
      end
    end

    // Invalidate, then a record written with its parity forced wrong
    host.write(RegLtIndex, 32'd101);
    host.write(RegLtCmd, LtInvalidate);
    lt_read(101, tag, record, status);
    if (status[0]) begin
      fail("way 101 still valid after an invalidate");
    end
    lt_read(102, tag, record, status);
    host.write(RegCtrl, CtrlDefault | 32'h0000_0100);
    lt_write(102, tag, record);
    host.write(RegCtrl, CtrlDefault);
    lt_read(102, tag, record, status);
    if (!status[1]) begin
      fail($sformatf("way 102 written with parity forced wrong reads LT_STATUS %0h", status));
    end
    host.expect_read(RegRingDrop, 32'h0, "RING_DROP after single accesses");

    // Forwarding with the hop count less one, responses and reserved frames unchanged
    host.expect_forward({OpRead, 6'd1, RegCtrl, 32'h0}, {OpRead, 6'd0, RegCtrl, 32'h0});
    host.expect_forward({OpWrite, 6'd5, RegCtrl, 32'h0}, {OpWrite, 6'd4, RegCtrl, 32'h0});
    host.expect_forward({OpWrite, 6'd63, RegAgeTick, 32'h77}, {OpWrite, 6'd62, RegAgeTick, 32'h77});
    host.expect_forward({2'b10, 6'd2, 16'h1234, 32'hCAFE_F00D}, {2'b10, 6'd2, 16'h1234, 32'hCAFE_F00D});
    host.expect_forward({2'b11, 6'd0, 16'h0001, 32'h0}, {2'b11, 6'd0, 16'h0001, 32'h0});
    host.expect_forward({2'b11, 6'd9, 16'hFFFF, 32'h1}, {2'b11, 6'd9, 16'hFFFF, 32'h1});
    host.expect_read(RegCtrl, CtrlDefault, "CTRL after forwarded writes");
    host.expect_read(RegAgeTick, 32'h0, "AGE_TICK after forwarded writes");

    // A frame cut short is discarded
    host.send({OpWrite, 6'd0, RegAgeTick, 32'h99}, 1'b0, 5);
    host.idle(200);
    host.expect_idle("after a partial frame");
    host.expect_read(RegAgeTick, 32'h0, "AGE_TICK after a partial frame");

    // A command and three frames to forward back to back: each leaves once, in order, or is counted
    host.read(RegRingDrop, drops_before);
    allowed[0] = {2'b10, 6'd0, RegId, IdValue};
    host.queue_joined({OpRead, 6'd0, RegId, 32'h0}, 1'b1);
    for (int k = 0; k < 3; k++) begin
      allowed[k + 1] = {OpRead, 6'd0, 16'h0200 + 16'(k), 32'h0};
      host.queue_joined({OpRead, 6'd1, 16'h0200 + 16'(k), 32'h0}, k < 2);
    end
    host.flush();
    host.idle(400);
    frames_out = 0;
    next_forward = 1;
    while (host.received_frames.size() != 0) begin
      host.wait_frame(1, frame, stamp, arrived);
      frames_out++;
      if (frame == allowed[0]) begin
        allowed[0] = '1;
      end else begin
        while (next_forward < 4 && frame != allowed[next_forward]) begin
          next_forward++;
        end
        if (next_forward == 4) begin
          fail($sformatf("frame %014h on ring_out is not one of those sent, or out of order", frame));
        end
        next_forward++;
      end
    end
    host.read(RegRingDrop, data);
    if (frames_out + (data - drops_before) != 4) begin
      fail($sformatf("%0d frames left and RING_DROP rose by %0d for 4 frames sent", frames_out,
                     data - drops_before));
    end

    request_toggle_after_resets();
    counter_hold_with_traffic();
  endtask

  // Counter hold over the CONNECT_IND of single_connect. RING_DROP takes a cut frame and
  // DET_COUNT the detection before the hold. The insert at the end of the CONNECT_IND and
  // another cut frame come while the counters are held and are lost. The record waits behind
  // rec_ready until the hold is cleared, so REC_SENT counts it.
  task automatic counter_hold_with_traffic();
    logic [31:0] held [CounterCount];
    logic [31:0] again [CounterCount];
    int adjust [CounterCount] = '{default: 0};
    logic [31:0] address;
    logic [31:0] tag;
    logic [111:0] record;
    logic [31:0] status;
    int index;

    reset_all();
    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
    host.idle(20);
    prepare_case("single_connect");
    address = {sink.expected_words[7][15:0], sink.expected_words[6][31:16]};
    index = 4 * (address[5:0] ^ address[11:6]);
    sink.ready_held_low = 1'b1;
    fork
      source.play();
      begin
        wait_position((sink.expected[0].frame + 8) * 40);
        host.write(RegCtrl, CtrlDefault | CtrlCounterHold);
        read_counters(held);
        host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
      end
    join

    // The insert is in the table, so its event came while the counters were held
    lt_read(index, tag, record, status);
    if (tag != address || status != 32'h1) begin
      fail($sformatf("way %0d after the CONNECT_IND reads tag %08h status %0h, expected %08h valid", index, tag,
                     status, address));
    end
    read_counters(again);
    host.expect_read(RegCtrl, CtrlDefault | CtrlCounterHold, "CTRL while the counters are held");
    for (int k = 0; k < CounterCount; k++) begin
      if (again[k] != held[k]) begin
        fail($sformatf("%s read %0d and then %0d while the counters were held", counter_name(k), held[k], again[k]));
      end
      if (held[k] != counters_before[k] + (k == DetCount ? 1 : 0) || (k == RingDrop && held[k] != 1)) begin
        fail($sformatf("%s reads %0d when held after the detection, %0d before the case", counter_name(k), held[k],
                       counters_before[k]));
      end
    end

    host.write(RegCtrl, CtrlDefault);
    sink.ready_held_low = 1'b0;
    adjust[Insert] = -1;
    conclude_case(1'b1, 1'b0, adjust);

    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
    host.idle(20);
    host.expect_read(RegRingDrop, counters_after[RingDrop] + 32'd1, "RING_DROP after a cut frame once the hold is cleared");
  endtask

  // A ring reset clears the node's request toggle but not its command payload. We leave the
  // toggle odd with a write of AGE_TICK, let a core reset restore AGE_TICK, and then reset the
  // ring with no access in between. The core must take the cleared toggle as no request, so
  // AGE_TICK keeps its reset value instead of getting the old write again. The read waits
  // until the core sees the ring up, because its frame would otherwise overwrite the payload
  // that a false request would use.
  task automatic request_toggle_after_resets();
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    host.write(RegAgeTick, 32'h0000_0777);
    host.idle(20);

    #0.37;
    core_rst_n = 1'b0;
    #413.7;
    core_rst_n = 1'b1;
    #20_000.0;

    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    host.expect_read(RegAgeTick, AgeTickDefault, "AGE_TICK after a core reset and then a ring reset");
  endtask

  // An access address in the set of a given way, and a record pattern for it
  function automatic logic [31:0] way_address(int index);
    logic [31:0] address = 32'h5A00_0000 | (32'(index) << 16) | (32'(index + 7) << 6);
    address[5:0] = 6'(index >> 2) ^ address[11:6];
    return address;
  endfunction

  function automatic logic [111:0] way_pattern(int index);
    return {16'hC3A5 ^ 16'(index), 32'h0F1E_2D3C + 32'(index), 32'hF0E1_D2C3 - 32'(index),
            32'h8765_4321 ^ 32'(index)};
  endfunction

  // DR8: the host rewrites a way between a hit and its hop write-back. The CSA #1 links of
  // the sustained case go in one event early, so the first packet of each advances its link.
  // Each link that the ring has time for is overwritten by a ring write timed around that
  // packet's lookup, swept over 1.6 us because the lookup time is known only to a frame. A
  // write that lands before the lookup makes the packet miss, one that lands after it lets
  // the record through, and in every case the way must end up exactly as written. The links
  // left alone must show the advance.
  task automatic run_hopwb();
    logic [111:0] substitute = {16'hFFFF, 32'hFFFF_F5A5, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    int targets [$];
    bit targeted [MaxLinks];
    realtime lead [MaxLinks];
    longint first [MaxLinks];
    longint seen;
    realtime when;
    int index;
    int attempted = 0;
    int landed_after = 0;
    int shift;
    bit arrived;
    logic [31:0] address;
    logic [31:0] tag;
    logic [111:0] record;
    logic [111:0] expected;
    logic [31:0] status;

    reset_all();
    host.write(RegAgeTick, 32'd0);
    prepare_case("sustained", 1'b1);
    sink.set_ready(100, seed);

    for (int k = 0; k < link_count; k++) begin
      targeted[k] = 1'b0;
      first[k] = sink.first_frame(link_table[k * LinkWords], arrived, seen);
      if (advanced[k] && first[k] >= 0) begin
        targets.push_back(k);
      end
    end
    targets.sort() with (first[item]);
    if (targets.size() < 4) begin
      fail($sformatf("only %0d links can be advanced in the sustained case", targets.size()));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      host.write(RegLtData0 + 16'(k), substitute[32 * k +: 32]);
    end

    fork
      source.play();
      begin
        wait_position(1);
        foreach (targets[n]) begin
          index = link_table[targets[n] * LinkWords + 7];
          lead[targets[n]] = -1300.0 + 1600.0 * n / targets.size();
          when = source.start_time + realtime'(first[targets[n]] + 1) * FrameTime + 700.0 + lead[targets[n]];
          if (when - $realtime < 3000.0) begin
            continue;
          end
          host.write(RegLtIndex, 32'(index));
          host.write(RegLtTag, substitute_address(link_table[targets[n] * LinkWords]));
          #(when - 320.0 - $realtime);
          host.write(RegLtCmd, LtWrite);
          targeted[targets[n]] = 1'b1;
          sink.excuse(link_table[targets[n] * LinkWords]);
          attempted++;
        end
      end
    join
    conclude_case(1'b0, 1'b1);

    foreach (targets[n]) begin
      index = link_table[targets[n] * LinkWords + 7];
      address = link_table[targets[n] * LinkWords];
      lt_read(index, tag, record, status);
      void'(sink.first_frame(address, arrived, seen));
      if (targeted[targets[n]]) begin
        landed_after += arrived;
        if (arrived) begin
          $display("hopwb: way %0d written %0.0f ns from the nominal lookup, record sent", index, lead[targets[n]]);
        end else begin
          $display("hopwb: way %0d written %0.0f ns from the nominal lookup, no record", index, lead[targets[n]]);
        end
        if (tag != substitute_address(address) || record != substitute || status != 32'h1) begin
          fail($sformatf("way %0d rewritten %s its first lookup reads tag %08h record %028h status %0h", index,
                         arrived ? "after" : "before", tag, record, status));
        end
      end else if (arrived) begin
        expected = installed_record[targets[n]];
        shift = 9;
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
          if (expected[67 + bit_index]) begin
            shift = 9 + bit_index;
          end
        end
        expected[111:104] = 8'(seen >> shift);
        if (tag != address || record != expected || status != 32'h1) begin
          fail($sformatf("way %0d after its advance reads tag %08h record %028h status %0h, expected %028h", index,
                         tag, record, status, expected));
        end
      end
    end
    $display("hopwb: %0d ring writes timed at first lookups, %0d landed after the lookup", attempted,
             landed_after);
    if (attempted < 6) begin
      fail($sformatf("only %0d ring writes could be timed", attempted));
    end
    if (attempted == targets.size()) begin
      fail("no advanced link was left alone to check the advance");
    end

    run_insert_hit();
  endtask

  // Ageing. A way becomes replaceable after 7 ticks. Right after the reset of insert_hit the
  // ring sets AGE_TICK to 1 ms and fills the four ways of the set of the single_connect
  // CONNECT_IND. Just after the first tick AGE_TICK becomes 2 ms, and insert_hit plays while
  // the set ages. The CONNECT_IND ends 7.0 to 7.5 ms after the reset, so the ways have seen at
  // most 2 ticks at 1 ms and 4 at 2 ms. None can be replaced, the insert must be dropped, and
  // the ways must read back as written. The switch from 1 to 2 ms lets a tick counter that
  // ignores AGE_TICK = 2 age the ways to 7 by 7 ms instead of 8 ms.
  localparam realtime AgeTickChange = 1_050_000.0;
  localparam realtime YoungCaseStart = 6_660_000.0;

  int young_set = -1;

  task automatic fill_young_set();
    logic [31:0] words [13];
    logic [31:0] address;

    words[12] = 32'hA5C3_5A3C;
    $readmemh({case_root, "/single_connect/records.hex"}, words);
    address = {words[7][15:0], words[6][31:16]};
    if (words[12] === 32'hA5C3_5A3C || !words[0][27] || words[0][7:0] != 8'd34 || words[3][3:0] != 4'h5) begin
      fail("single_connect: records.hex does not start with a CONNECT_IND");
      return;
    end
    young_set = address[5:0] ^ address[11:6];

    host.write(RegAgeTick, 32'd1);
    for (int way = 0; way < 4; way++) begin
      lt_write(young_set * 4 + way, way_address(young_set * 4 + way), way_pattern(young_set * 4 + way));
    end
  endtask

  task automatic insert_into_young_set();
    int adjust [CounterCount] = '{default: 0};
    int index;
    realtime connect_end;
    logic [31:0] tag;
    logic [111:0] record;
    logic [31:0] status;

    if (young_set < 0) begin
      return;
    end
    allow(YoungCaseStart + 1_000_000.0);
    #(reset_end + YoungCaseStart - $realtime);
    prepare_case("single_connect");
    sink.set_ready(100, seed);
    source.play();
    adjust[InsDrop] = 1;
    adjust[Insert] = -1;
    conclude_case(1'b1, 1'b0, adjust);

    connect_end = source.start_time + realtime'(sink.air_end(0)) * FrameTime - reset_end;
    $display("ageing: CONNECT_IND for set %0d ended %0.1f us after the reset", young_set, connect_end / 1000.0);
    if (connect_end < 7_000_000.0 || connect_end > 7_500_000.0) begin
      fail($sformatf("the CONNECT_IND ended %0.1f us after the reset, outside 7.0 to 7.5 ms", connect_end / 1000.0));
    end

    for (int way = 0; way < 4; way++) begin
      index = young_set * 4 + way;
      lt_read(index, tag, record, status);
      if (tag != way_address(index) || record != way_pattern(index) || status != 32'h1) begin
        fail($sformatf("way %0d of the full set %0d reads tag %08h status %0h, written %08h", way, young_set, tag,
                       status, way_address(index)));
      end
    end
  endtask

  // DR8: the learner rewrites a way between a hit and its hop write-back. Each installed link
  // is hit on its channel of event e + 1 while a CONNECT_IND for its access address ends. The
  // CRC flag of the data record tells which record the lookup found, and the way must end up
  // holding the new link, advanced to event 1 only when the lookup found it.
  localparam int InsertWords = 13;
  localparam int MaxInserts = 16;

  task automatic run_insert_hit();
    logic [31:0] inserts [MaxInserts * InsertWords];
    int count;
    int found_old = 0;
    int found_new = 0;
    int base;
    int shift;
    bit arrived;
    bit data_arrived;
    longint seen;
    longint late_start = 0;
    logic [31:0] frame;
    logic [31:0] head;
    logic [31:0] tag;
    logic [111:0] record;
    logic [111:0] expected;
    logic [31:0] status;

    for (int k = 0; k < MaxInserts; k++) begin
      inserts[k * InsertWords + InsertWords - 1] = 32'hA5C3_5A3C;
    end
    $readmemh({case_root, "/insert_hit/inserts.hex"}, inserts);
    count = 0;
    while (count < MaxInserts && inserts[count * InsertWords + InsertWords - 1] !== 32'hA5C3_5A3C) begin
      count++;
    end

    // The case starts late enough that the last CONNECT_IND on channel 37 is detected about
    // 150 frames after frame 4096 and the two before it on channels 38 and 39 span that frame,
    // so that bit 12 of the start frame reaches the anchor. About 350 frames pass while the
    // links are written.
    reset_all();
    allow(3_000_000.0);
    fill_young_set();
    for (int k = 0; k < count; k++) begin
      if (inserts[k * InsertWords + 10] == 37) begin
        late_start = 4096 + 150 - 350 - longint'(inserts[k * InsertWords + 11]);
      end
    end
    #(reset_end + AgeTickChange - $realtime);
    host.write(RegAgeTick, 32'd2);
    host.read(RegFrame, frame);
    if (frame > late_start) begin
      fail($sformatf("insert_hit: frame %0d at the AGE_TICK change, past the start frame %0d", frame, late_start));
    end
    while (frame < late_start) begin
      #5000.0;
      host.read(RegFrame, frame);
    end

    prepare_case("insert_hit");
    if (count == 0 || count != link_count) begin
      fail($sformatf("insert_hit: inserts.hex has %0d entries for %0d links", count, link_count));
      return;
    end
    for (int k = 0; k < link_count; k++) begin
      if (link_table[k * LinkWords + 7] >> 2 == young_set) begin
        fail($sformatf("insert_hit: link %0d is in set %0d, which the ageing check fills", k, young_set));
      end
    end

    // A lookup that meets the rewrite misses, and one that finds the new link gets its CRC init
    for (int k = 0; k < count; k++) begin
      sink.excuse(inserts[k * InsertWords + 1]);
      sink.allow_either_crc(inserts[k * InsertWords + 1]);
    end
    sink.set_ready(100, seed);
    source.play();
    conclude_case(1'b0);
    expect_delta(Insert, count, "one insert per CONNECT_IND");
    expect_delta(InsDrop, 0, "each insert finds its own access address");
    expect_delta(Evict, 0, "a rewrite of the same access address is no eviction");

    for (int k = 0; k < count; k++) begin
      base = k * InsertWords;
      head = sink.head_of(inserts[base + 1], data_arrived);
      if (data_arrived && !head[31]) begin
        expected = {inserts[base + 9][15:0], inserts[base + 8], inserts[base + 7], inserts[base + 6]};
        void'(sink.first_frame(inserts[base + 1], arrived, seen));
        found_new++;
      end else begin
        expected = {inserts[base + 5][15:0], inserts[base + 4], inserts[base + 3], inserts[base + 2]};
        seen = sink.seen_frame_at(inserts[base + 10], inserts[base + 11], arrived);
        if (!arrived) begin
          fail($sformatf("insert_hit: CONNECT_IND %0d was not recorded", k));
          continue;
        end
        seen += inserts[base + 12];
        found_old += data_arrived;
      end
      shift = 9;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (expected[67 + bit_index]) begin
          shift = 9 + bit_index;
        end
      end
      expected[111:104] = 8'(seen >> shift);
      lt_read(inserts[base], tag, record, status);
      if (tag != inserts[base + 1] || record != expected || status != 32'h1) begin
        fail($sformatf("way %0d after the insert reads tag %08h record %028h status %0h, expected %08h %028h",
                       inserts[base], tag, record, status, inserts[base + 1], expected));
      end
    end
    $display("insert_hit: %0d ways rewritten around a hit, %0d lookups found the old record, %0d the new one, %0d missed",
             count, found_old, found_new, count - found_old - found_new);

    insert_into_young_set();
  endtask

  // Another access address in the same set
  function automatic logic [31:0] substitute_address(logic [31:0] address);
    logic [31:0] other = ~address;
    other[5:0] = (address[5:0] ^ address[11:6]) ^ other[11:6];
    return other;
  endfunction

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s, core_clk period %0.3f ns", test, core_period);
    case (test)
      "workload": run_workload();
      "learn": run_learn();
      "missed": run_missed();
      "offsets": run_offsets();
      "long": run_long();
      "fullset": run_fullset();
      "resets": run_resets();
      "hopwb": run_hopwb();
      "regs": run_regs();
      "detection": run_detection();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
