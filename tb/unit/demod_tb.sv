// Unit testbench of the demodulator with a matcher stub

`timescale 1ns / 1ps

module demod_tb;

  localparam int LOOKUP_LATENCY = 7;
  localparam int MERGE_LIMIT = 12;
  localparam int MAX_SAMPLES = 1 << 21;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_LINKS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic        ch_valid = 1'b0;
  logic [5:0]  ch_index = '0;
  logic [15:0] ch_re = '0;
  logic [15:0] ch_im = '0;
  logic [31:0] ch_frame = '0;
  logic        cfg_capture_en = 1'b1;
  logic        cs_clear = 1'b0;
  logic        cs_clear_done;

  logic        lk_req;
  logic        lk_commit;
  logic [7:0]  lk_link;
  logic [31:0] lk_aa;
  logic [5:0]  lk_channel;
  logic [31:0] lk_frame;
  logic        lk_rsp_valid = 1'b0;
  logic        lk_rsp_hit = 1'b0;
  logic [7:0]  lk_rsp_link = '0;
  logic [23:0] lk_rsp_crc_init = '0;
  logic        lk_rsp_hop_ok = 1'b0;
  logic        lk_rsp_parity_err = 1'b0;
  logic        lk_rsp_dropped = 1'b0;

  logic        pk_start;
  logic [5:0]  pk_channel;
  logic [31:0] pk_aa;
  logic [31:0] pk_frame;
  logic [7:0]  pk_link;
  logic        pk_adv;
  logic        pk_hop_ok;
  logic        pk_hit;
  logic        pk_byte_valid;
  logic [7:0]  pk_byte;
  logic        pk_end;
  logic        pk_crc_ok;
  logic        det_drop_inc;
  logic        crc_bad_inc;
  logic        det_count_inc;

  demod #(.LOOKUP_LATENCY(LOOKUP_LATENCY)) dut (.*);

  // Vectors
  string       case_dir;
  int          gap_max;
  int          seed;
  logic [63:0] samples [MAX_SAMPLES];
  logic [31:0] packets [MAX_WORDS];
  logic [31:0] links [3 * MAX_LINKS];
  logic [31:0] info [11];

  int sample_count;
  int frame_count;
  int packet_count;
  int link_count;
  int frame_tolerance;
  int frame_base;
  int capture_off_first;
  int capture_off_last;
  int parity_expected;
  int table_channel;
  logic [31:0] table_aa;

  // Expected packets, unpacked from packets.hex
  int          packet_offset [MAX_PACKETS];
  int          packet_channel [MAX_PACKETS];
  int          packet_state [MAX_PACKETS];
  int          packet_position [MAX_PACKETS];
  int          active_packet [40];

  int errors = 0;
  int cycle = 0;
  int starts = 0;
  int bytes_seen = 0;
  int ends_seen = 0;
  int bad_ends = 0;
  int lookups = 0;
  int commits = 0;
  int parity_commits = 0;
  int drops_answered = 0;
  int det_count_seen = 0;
  int crc_bad_seen = 0;
  int det_drop_seen = 0;
  int merge_checked = 0;
  int merge_worst = 0;
  int held_checked = 0;
  int miss_checked = 0;
  int table_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [7:0] expected_byte(input int packet, input int position);
    logic [31:0] word;
    word = packets[packet_offset[packet] + 4 + position / 4];
    return word[8 * (position % 4) +: 8];
  endfunction

  // Matcher stub, answering exactly LOOKUP_LATENCY cycles after the request. A lookup finds the
  // link by its address, and a commit by its index, which must still hold the same address.
  // Only lookups are dropped.
  logic        stub_valid [LOOKUP_LATENCY-1];
  logic        stub_hit [LOOKUP_LATENCY-1];
  logic [7:0]  stub_link [LOOKUP_LATENCY-1];
  logic [23:0] stub_crc [LOOKUP_LATENCY-1];
  logic        stub_hop [LOOKUP_LATENCY-1];
  logic        stub_parity [LOOKUP_LATENCY-1];
  logic        stub_dropped [LOOKUP_LATENCY-1];

  always @(posedge clk) begin
    logic        found;
    logic [31:0] flags;
    found = 1'b0;
    flags = '0;
    stub_valid[0] <= lk_req;
    stub_hit[0] <= 1'b0;
    stub_link[0] <= '0;
    stub_crc[0] <= '0;
    stub_hop[0] <= 1'b0;
    stub_parity[0] <= 1'b0;
    stub_dropped[0] <= 1'b0;
    if (lk_req) begin
      if (lk_commit) begin
        commits++;
      end else begin
        lookups++;
      end
      for (int index = 0; index < link_count; index++) begin
        if (links[3 * index] == lk_aa && (!lk_commit || links[3 * index + 1][31:24] == lk_link)) begin
          found = 1'b1;
          flags = links[3 * index + 2];
          stub_hit[0] <= !flags[2] && !(flags[1] && !lk_commit);
          stub_link[0] <= links[3 * index + 1][31:24];
          stub_crc[0] <= links[3 * index + 1][23:0];
          stub_hop[0] <= flags[0];
          stub_parity[0] <= flags[2] && !(flags[1] && !lk_commit);
          stub_dropped[0] <= flags[1] && !lk_commit;
        end
      end
      if (found && flags[1] && lk_commit) begin
        fail($sformatf("commit of a candidate whose lookup was dropped, aa %08x", lk_aa));
      end
      if (found && flags[1] && !lk_commit) begin
        drops_answered++;
      end
      if (found && flags[2] && lk_commit) begin
        parity_commits++;
      end
    end
    for (int stage = 1; stage < LOOKUP_LATENCY - 1; stage++) begin
      stub_valid[stage] <= stub_valid[stage-1];
      stub_hit[stage] <= stub_hit[stage-1];
      stub_link[stage] <= stub_link[stage-1];
      stub_crc[stage] <= stub_crc[stage-1];
      stub_hop[stage] <= stub_hop[stage-1];
      stub_parity[stage] <= stub_parity[stage-1];
      stub_dropped[stage] <= stub_dropped[stage-1];
    end
    lk_rsp_valid <= stub_valid[LOOKUP_LATENCY-2];
    lk_rsp_hit <= stub_hit[LOOKUP_LATENCY-2];
    lk_rsp_link <= stub_link[LOOKUP_LATENCY-2];
    lk_rsp_crc_init <= stub_crc[LOOKUP_LATENCY-2];
    lk_rsp_hop_ok <= stub_hop[LOOKUP_LATENCY-2];
    lk_rsp_parity_err <= stub_parity[LOOKUP_LATENCY-2];
    lk_rsp_dropped <= stub_dropped[LOOKUP_LATENCY-2];
  end

  // Every detection must see the link result in its own write-back, at most MERGE_LIMIT cycles
  // after the detection register. A hit, a parity error or a dropped lookup leaves the word a
  // candidate holding the link index (bits 17:10) and the drop (bit 59), and a plain miss leaves
  // it searching. A commit must be merged in the same way, in receive mode after a hit, with the
  // two header bits of the wait (bits 47 and 48 of the word) already shifted through the link's
  // CRC init.
  localparam int DETECT_STAGE = 10;

  function automatic logic [23:0] crc_step(input logic [23:0] value, input logic bit_in);
    return {value[22:0], 1'b0} ^ ({24{bit_in ^ value[23]}} & 24'h00065B);
  endfunction

  typedef enum int {
    ExpectCandidate,
    ExpectSearch,
    ExpectReceive
  } expect_t;

  int          pending_cycle [$];
  logic [7:0]  pending_address [$];
  expect_t     pending_expect [$];
  logic [7:0]  pending_link [$];
  logic        pending_dropped [$];
  logic [23:0] pending_crc [$];

  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign write_enable = dut.u_cs0.wr_en;
  assign write_address = dut.u_cs0.wr_addr;
  assign write_data = {dut.u_cs1.wr_data, dut.u_cs0.wr_data};

  task automatic pop_pending();
    void'(pending_cycle.pop_front());
    void'(pending_address.pop_front());
    void'(pending_expect.pop_front());
    void'(pending_link.pop_front());
    void'(pending_dropped.pop_front());
    void'(pending_crc.pop_front());
  endtask

  always @(posedge clk) begin
    if (dut.detected || (lk_req && lk_commit)) begin
      expect_t     outcome;
      logic [7:0]  link;
      logic        dropped;
      logic [23:0] crc;
      outcome = ExpectSearch;
      link = '0;
      dropped = 1'b0;
      crc = '0;
      if (!lk_req) begin
        outcome = ExpectCandidate;
      end
      for (int index = 0; index < link_count && lk_req; index++) begin
        logic [31:0] flags;
        flags = links[3 * index + 2];
        if (links[3 * index] == lk_aa) begin
          link = links[3 * index + 1][31:24];
          crc = links[3 * index + 1][23:0];
          if (!lk_commit) begin
            outcome = ExpectCandidate;
            dropped = flags[1];
          end else if (flags[2:1] == 2'b00) begin
            outcome = ExpectReceive;
          end
        end
      end
      pending_cycle.push_back(cycle);
      pending_address.push_back({1'b0, dut.phase_stage[DETECT_STAGE], dut.channel_stage[DETECT_STAGE]});
      pending_expect.push_back(outcome);
      pending_link.push_back(dropped ? 8'd0 : link);
      pending_dropped.push_back(dropped);
      pending_crc.push_back(crc);
    end
    if (write_enable && pending_cycle.size() > 0 && write_address == pending_address[0]) begin
      int latency;
      latency = cycle - pending_cycle[0];
      if (latency > merge_worst) begin
        merge_worst = latency;
      end
      if (latency > MERGE_LIMIT) begin
        fail($sformatf("link result written %0d cycles after the detection", latency));
      end
      case (pending_expect[0])
        ExpectCandidate: begin
          if (write_data[9:8] != 2'b11 || write_data[59] != pending_dropped[0] ||
              (!pending_dropped[0] && write_data[17:10] != pending_link[0])) begin
            fail($sformatf("detection on word %0d not held as a candidate of link %0d", write_address, pending_link[0]));
          end
          held_checked++;
        end
        ExpectSearch: begin
          if (write_data[9:8] != 2'b00) begin
            fail($sformatf("miss left word %0d out of search mode", write_address));
          end
          miss_checked++;
        end
        default: begin
          if (write_data[9:8] != 2'b01 ||
              write_data[33:10] != crc_step(crc_step(pending_crc[0], write_data[47]), write_data[48])) begin
            fail($sformatf("commit not merged into the write-back of word %0d", write_address));
          end
        end
      endcase
      merge_checked++;
      pop_pending();
    end
    if (pending_cycle.size() > 0 && cycle - pending_cycle[0] > MERGE_LIMIT) begin
      fail($sformatf("no write-back for the detection on word %0d", pending_address[0]));
      pop_pending();
    end
  end

  always @(negedge clk) begin
    cycle++;
  end

  // Every stored offset estimate stays within -10 to +10 codes of 4 units
  localparam int OFFSET_LIMIT = 10;

  always @(posedge clk) begin
    if (write_enable) begin
      int estimate;
      case (write_data[9:8])
        2'b00: estimate = int'($signed(write_data[58:54]));
        2'b11: estimate = 2 * int'($signed(write_data[63:60]));
        default: estimate = int'($signed(write_data[62:58]));
      endcase
      if (estimate > OFFSET_LIMIT || estimate < -OFFSET_LIMIT) begin
        fail($sformatf("offset estimate %0d stored in word %0d, mode %0d", estimate, write_address, write_data[9:8]));
      end
    end
  end

  // Loud-detection table at the start of the early strong packet. Its held detection must own
  // an entry, and the misses of the window one bit early must own none, or its copies pass. A
  // copy's own held detection may take the other entry.
  task automatic check_table();
    int real_entries;
    int early_entries;
    real_entries = 0;
    early_entries = 0;
    for (int entry = 0; entry < 2; entry++) begin
      if (dut.loud_age[entry] != 3'd7) begin
        $display("loud entry %0d: aa %08x level %0d age %0d", entry, dut.loud_aa[entry], dut.loud_level[entry],
                 dut.loud_age[entry]);
        if (dut.loud_aa[entry] == table_aa) begin
          real_entries++;
        end
        if (dut.loud_aa[entry][31:1] == table_aa[30:0]) begin
          early_entries++;
        end
      end
    end
    if (real_entries == 0 || early_entries != 0) begin
      fail($sformatf("loud table on channel %0d's start: %0d entries of %08x, %0d of the early window",
                     table_channel, real_entries, table_aa, early_entries));
    end
    table_checked++;
  endtask

  // Packet bus
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(pk_start) + int'(pk_byte_valid) + int'(pk_end) > 1) begin
        fail("more than one event on the packet bus");
      end
      det_count_seen += int'(det_count_inc);
      crc_bad_seen += int'(crc_bad_inc);
      det_drop_seen += int'(det_drop_inc);

      if (pk_start) begin
        int match;
        match = -1;
        starts++;
        for (int packet = 0; packet < packet_count; packet++) begin
          int frame_error;
          frame_error = int'(pk_frame) - int'(packets[packet_offset[packet] + 2]);
          if (packet_channel[packet] == int'(pk_channel) && packet_state[packet] == 0 &&
              frame_error <= frame_tolerance && frame_error >= -frame_tolerance) begin
            match = packet;
          end
        end
        if (match < 0) begin
          fail($sformatf("unexpected pk_start on channel %0d, aa %08x, frame %08x", pk_channel, pk_aa, pk_frame));
        end else if (active_packet[pk_channel] >= 0) begin
          fail($sformatf("pk_start on channel %0d during a packet", pk_channel));
        end else begin
          logic [31:0] flags;
          flags = packets[packet_offset[match]];
          if (pk_aa != packets[packet_offset[match] + 1]) begin
            fail($sformatf("pk_aa %08x on channel %0d", pk_aa, pk_channel));
          end
          if (flags[12] && pk_frame[0] != flags[13]) begin
            fail($sformatf("channel %0d owned by the weaker sample phase", pk_channel));
          end
          if (pk_adv != flags[8] || pk_hit != flags[9] || pk_hop_ok != flags[10] || pk_link != flags[23:16]) begin
            fail($sformatf("pk_start fields on channel %0d: adv %0d hit %0d hop_ok %0d link %0d", pk_channel, pk_adv, pk_hit, pk_hop_ok, pk_link));
          end
          if (int'(pk_channel) == table_channel && pk_aa == table_aa) begin
            check_table();
          end
          $display("start channel %0d frame %08x phase %0d aa %08x", pk_channel, pk_frame, pk_frame[0], pk_aa);
          packet_state[match] = 1;
          packet_position[match] = 0;
          active_packet[pk_channel] = match;
        end
      end

      if (pk_byte_valid) begin
        int packet;
        packet = active_packet[pk_channel];
        bytes_seen++;
        if (packet < 0) begin
          fail($sformatf("pk_byte on idle channel %0d", pk_channel));
        end else if (packet_position[packet] >= int'(packets[packet_offset[packet] + 3])) begin
          fail($sformatf("extra byte on channel %0d", pk_channel));
        end else begin
          logic [7:0] want;
          want = expected_byte(packet, packet_position[packet]);
          if (pk_byte != want) begin
            fail($sformatf("channel %0d byte %0d is %02x, expected %02x", pk_channel, packet_position[packet], pk_byte, want));
          end
          packet_position[packet]++;
        end
      end

      if (pk_end) begin
        int packet;
        packet = active_packet[pk_channel];
        ends_seen++;
        if (!pk_crc_ok) begin
          bad_ends++;
        end
        if (packet < 0) begin
          fail($sformatf("pk_end on idle channel %0d", pk_channel));
        end else begin
          logic [31:0] flags;
          flags = packets[packet_offset[packet]];
          if (packet_position[packet] != int'(packets[packet_offset[packet] + 3])) begin
            fail($sformatf("channel %0d ended after %0d bytes", pk_channel, packet_position[packet]));
          end
          if (pk_crc_ok != flags[11]) begin
            fail($sformatf("channel %0d crc_ok %0d", pk_channel, pk_crc_ok));
          end
          packet_state[packet] = 2;
          active_packet[pk_channel] = -1;
        end
      end
    end
  end

  // Idle channels carry noise
  function automatic logic [31:0] noise();
    return $urandom();
  endfunction

  initial begin
    int next_sample;
    int offset;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/demod";
    end
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/packets.hex"}, packets);
    $readmemh({case_dir, "/links.hex"}, links);
    sample_count = int'(info[0]);
    frame_count = int'(info[1]);
    packet_count = int'(info[2]);
    link_count = int'(info[3]);
    frame_tolerance = int'(info[4]);
    frame_base = int'(info[5]);
    capture_off_first = int'(info[6]);
    capture_off_last = int'(info[7]);
    parity_expected = int'(info[8]);
    table_channel = int'(info[9]);
    table_aa = info[10];
    if ($isunknown(info[0]) || $isunknown(info[10]) || sample_count == 0 || packet_count == 0) begin
      $display("ERROR: vectors missing or unreadable in %s", case_dir);
      $display("BENCH FAIL");
      $finish;
    end

    offset = 0;
    for (int packet = 0; packet < packet_count; packet++) begin
      packet_offset[packet] = offset;
      packet_channel[packet] = int'(packets[offset][5:0]);
      packet_state[packet] = 0;
      offset += 4 + (int'(packets[offset + 3]) + 3) / 4;
    end
    for (int channel = 0; channel < 40; channel++) begin
      active_packet[channel] = -1;
    end
    if (!$value$plusargs("gap_max=%d", gap_max)) begin
      gap_max = 60;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($urandom(seed));

    // Reset and clear
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    cs_clear <= 1'b1;
    @(posedge clk);
    cs_clear <= 1'b0;
    begin
      int wait_cycles;
      wait_cycles = 0;
      while (!cs_clear_done && wait_cycles < 200) begin
        @(posedge clk);
        wait_cycles++;
      end
      if (!cs_clear_done) begin
        fail("no cs_clear_done");
      end
    end
    repeat (4) @(posedge clk);

    // Frames of 40 channel samples, then a random gap of up to gap_max idle cycles
    next_sample = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      cfg_capture_en <= !(frame >= capture_off_first && frame < capture_off_last);
      for (int channel = 0; channel < 40; channel++) begin
        logic [63:0] entry;
        logic [31:0] random_value;
        ch_valid <= 1'b1;
        ch_index <= channel[5:0];
        ch_frame <= frame_base + frame;
        entry = next_sample < sample_count ? samples[next_sample] : '1;
        if (entry[63:48] == frame[15:0] && int'(entry[45:40]) == channel) begin
          ch_re <= entry[31:16];
          ch_im <= entry[15:0];
          next_sample++;
        end else begin
          random_value = noise();
          ch_re <= random_value[31:16];
          ch_im <= random_value[15:0];
        end
        @(posedge clk);
      end
      ch_valid <= 1'b0;
      repeat ($urandom_range(gap_max)) @(posedge clk);
    end
    repeat (40) @(posedge clk);

    // Results
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_state[packet] != 2) begin
        fail($sformatf("packet %0d on channel %0d %s", packet, packet_channel[packet],
                       packet_state[packet] == 0 ? "never started" : "never ended"));
      end
    end
    if (next_sample != sample_count) begin
      fail($sformatf("only %0d of %0d samples sent", next_sample, sample_count));
    end
    if (det_count_seen != starts) begin
      fail($sformatf("det_count_inc %0d for %0d starts", det_count_seen, starts));
    end
    if (crc_bad_seen != bad_ends) begin
      fail($sformatf("crc_bad_inc %0d for %0d bad ends", crc_bad_seen, bad_ends));
    end
    if (det_drop_seen != drops_answered || drops_answered == 0) begin
      fail($sformatf("det_drop_inc %0d for %0d dropped answers", det_drop_seen, drops_answered));
    end
    if (table_checked != 1) begin
      fail($sformatf("loud table checked %0d times, once expected", table_checked));
    end
    if (held_checked == 0 || miss_checked == 0) begin
      fail($sformatf("%0d held detections and %0d misses checked", held_checked, miss_checked));
    end

    // A record with a parity error is committed once per packet, and never by a copy
    if (parity_commits != parity_expected) begin
      fail($sformatf("%0d commits of a record with a parity error, %0d packets of that link", parity_commits,
                     parity_expected));
    end

    $display("packets %0d, starts %0d, bytes %0d, ends %0d (bad crc %0d), lookups %0d, commits %0d, dropped %0d",
             packet_count, starts, bytes_seen, ends_seen, bad_ends, lookups, commits, drops_answered);
    $display("detections held %0d, plain misses %0d, commits of a parity error %0d", held_checked, miss_checked,
             parity_commits);
    $display("FIGURE detection_to_writeback %0d cycles (limit %0d)", merge_worst, MERGE_LIMIT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
