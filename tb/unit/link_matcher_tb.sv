// Unit bench of link_matcher with the kit's SRAM models

module link_matcher_tb;

  localparam int LATENCY = 7;
  localparam int STRIDE = 115;
  localparam int FRAMES_PER_INTERVAL_UNIT = 2500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         lk_req = 1'b0;
  logic         lk_commit = 1'b0;
  logic [7:0]   lk_link = 8'd0;
  logic [31:0]  lk_aa = 32'd0;
  logic [5:0]   lk_channel = 6'd0;
  logic [31:0]  lk_frame = 32'd0;
  logic         lk_rsp_valid;
  logic         lk_rsp_hit;
  logic [7:0]   lk_rsp_link;
  logic [23:0]  lk_rsp_crc_init;
  logic         lk_rsp_hop_ok;
  logic         lk_rsp_parity_err;
  logic         lk_rsp_dropped;

  logic         ins_req = 1'b0;
  logic [31:0]  ins_aa = 32'd0;
  logic [23:0]  ins_crc_init = 24'd0;
  logic [36:0]  ins_chmap = 37'd0;
  logic [4:0]   ins_hop = 5'd0;
  logic         ins_csa2 = 1'b0;
  logic [11:0]  ins_interval = 12'd0;
  logic [11:0]  ins_timeout = 12'd0;
  logic [31:0]  ins_frame = 32'd0;
  logic         ins_ack;

  logic         lt_req = 1'b0;
  logic [1:0]   lt_op = 2'd0;
  logic [7:0]   lt_index = 8'd0;
  logic [31:0]  lt_wtag = 32'd0;
  logic [111:0] lt_wdata = 112'd0;
  logic         lt_inject_parity = 1'b0;
  logic         lt_done;
  logic [31:0]  lt_rtag;
  logic         lt_rvalid_way;
  logic [111:0] lt_rdata;
  logic         lt_rparity_err;

  logic         tag_clear = 1'b0;
  logic         tag_clear_done;
  logic [15:0]  cfg_age_tick = 16'd0;

  logic         lk_miss_inc;
  logic         hop_miss_inc;
  logic         resync_ok_inc;
  logic         lrec_perr_inc;
  logic         evict_inc;
  logic         insert_inc;
  logic         ins_drop_inc;

  always #3.571 clk = ~clk;

  link_matcher u_match (.*);

  // vectors

  logic [31:0] vectors [0:2047];
  string       vector_file;
  logic [31:0] walk [0:4095];
  string       walk_file;
  logic [31:0] wrap [0:16383];
  string       wrap_file;

  function automatic logic [31:0] link_address(input int link);
    return vectors[1 + STRIDE * link];
  endfunction

  function automatic logic [36:0] link_map(input int link);
    return {vectors[3 + STRIDE * link][4:0], vectors[2 + STRIDE * link]};
  endfunction

  function automatic logic [4:0] link_hop(input int link);
    return vectors[3 + STRIDE * link][12:8];
  endfunction

  function automatic logic link_csa2(input int link);
    return vectors[3 + STRIDE * link][16];
  endfunction

  function automatic logic [5:0] link_channel(input int link, input int event_number);
    return vectors[4 + STRIDE * link + event_number][5:0];
  endfunction

  // record layout

  function automatic logic [111:0] make_record(input logic [23:0] crc_init, input logic [36:0] channel_map,
                                               input logic [4:0] hop, input logic csa_two,
                                               input logic [8:0] interval, input logic [15:0] counter,
                                               input logic [5:0] chan_event, input logic [5:0] chan_next,
                                               input logic [7:0] anchor);
    return {anchor, chan_next, chan_event, counter, interval, csa_two, hop, channel_map, crc_init};
  endfunction

  function automatic logic [15:0] record_counter(input logic [111:0] record);
    return record[91:76];
  endfunction

  function automatic logic [5:0] record_chan_event(input logic [111:0] record);
    return record[97:92];
  endfunction

  function automatic logic [8:0] record_interval(input logic [111:0] record);
    return record[75:67];
  endfunction

  function automatic logic [5:0] record_chan_next(input logic [111:0] record);
    return record[103:98];
  endfunction

  function automatic logic [5:0] set_of(input logic [31:0] address);
    return address[5:0] ^ address[11:6];
  endfunction

  // checks

  int errors = 0;
  int cycle = 0;
  int request_cycles [$];
  int count_miss = 0;
  int count_hop_miss = 0;
  int count_resync = 0;
  int count_perr = 0;
  int count_evict = 0;
  int count_insert = 0;
  int count_drop = 0;
  logic        last_hit;
  logic [23:0] last_crc;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Every response must come exactly LATENCY cycles after its request.
  always @(posedge clk) begin
    cycle++;
    if (lk_rsp_valid) begin
      last_hit = lk_rsp_hit;
      last_crc = lk_rsp_crc_init;
      if (request_cycles.size() == 0) begin
        check(0, "response without a request");
      end else begin
        check(cycle - request_cycles[0] == LATENCY, $sformatf("response after %0d cycles", cycle - request_cycles[0]));
        void'(request_cycles.pop_front());
      end
    end
    if (request_cycles.size() > 0 && cycle - request_cycles[0] > LATENCY) begin
      check(0, "response missing");
      void'(request_cycles.pop_front());
    end
    if (lk_req) begin
      request_cycles.push_back(cycle);
    end
    count_miss += int'(lk_miss_inc);
    count_hop_miss += int'(hop_miss_inc);
    count_resync += int'(resync_ok_inc);
    count_perr += int'(lrec_perr_inc);
    count_evict += int'(evict_inc);
    count_insert += int'(insert_inc);
    count_drop += int'(ins_drop_inc);
  end

  // The resync arithmetic reads copies of the record's interval and anchor
  // shift that trail work_record by a cycle. They must match it wherever they
  // are used.
  always @(posedge clk) begin
    if (u_match.at[u_match.RESYNC_SCALE] || u_match.at[u_match.RESYNC_SUM] ||
        ((u_match.at[u_match.ADVANCE] || u_match.at[u_match.RESYNC_NEXT] || u_match.at[u_match.CSA_FIRST]) &&
         u_match.csa_done)) begin
      check(u_match.interval_held == u_match.work_record.interval &&
            u_match.shift == u_match.anchor_shift(u_match.work_record.interval), "stale interval copy in use");
    end
  end

  // stimulus tasks

  logic        got_hit;
  logic [7:0]  got_link;
  logic [23:0] got_crc;
  logic        got_hop_ok;
  logic        got_parity_err;
  logic        got_dropped;

  task automatic lookup(input logic [31:0] address, input logic [5:0] channel, input logic [31:0] frame);
    @(negedge clk);
    lk_req = 1'b1;
    lk_aa = address;
    lk_channel = channel;
    lk_frame = frame;
    @(negedge clk);
    lk_req = 1'b0;
    repeat (LATENCY - 1) @(negedge clk);
    check(lk_rsp_valid, "no response at the expected cycle");
    got_hit = lk_rsp_hit;
    got_link = lk_rsp_link;
    got_crc = lk_rsp_crc_init;
    got_hop_ok = lk_rsp_hop_ok;
    got_parity_err = lk_rsp_parity_err;
    got_dropped = lk_rsp_dropped;
  endtask

  // The commit of a confirmed detection, by the link index that its lookup returned
  task automatic commit(input logic [7:0] link, input logic [31:0] address, input logic [5:0] channel,
                        input logic [31:0] frame);
    @(negedge clk);
    lk_req = 1'b1;
    lk_commit = 1'b1;
    lk_link = link;
    lk_aa = address;
    lk_channel = channel;
    lk_frame = frame;
    @(negedge clk);
    lk_req = 1'b0;
    lk_commit = 1'b0;
    repeat (LATENCY - 1) @(negedge clk);
    check(lk_rsp_valid, "no commit response at the expected cycle");
    got_hit = lk_rsp_hit;
    got_link = lk_rsp_link;
    got_crc = lk_rsp_crc_init;
    got_hop_ok = lk_rsp_hop_ok;
    got_parity_err = lk_rsp_parity_err;
    got_dropped = lk_rsp_dropped;
  endtask

  // A detection that is confirmed: its lookup, then its commit
  task automatic detect_and_commit(input logic [31:0] address, input logic [5:0] channel, input logic [31:0] frame);
    lookup(address, channel, frame);
    if (got_hit || got_parity_err) begin
      commit(got_link, address, channel, frame);
    end
  endtask

  task automatic pulse_ring(input logic [1:0] op, input logic [7:0] index, input logic [31:0] address,
                            input logic [111:0] record, input logic inject);
    @(negedge clk);
    lt_req = 1'b1;
    lt_op = op;
    lt_index = index;
    lt_wtag = address;
    lt_wdata = record;
    lt_inject_parity = inject;
    @(negedge clk);
    lt_req = 1'b0;
  endtask

  logic [31:0]  read_tag;
  logic         read_valid;
  logic [111:0] read_record;
  logic         read_parity_err;

  task automatic wait_ring_done();
    int timeout;
    timeout = 0;
    while (!lt_done && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    check(lt_done, "ring access did not finish");
    read_tag = lt_rtag;
    read_valid = lt_rvalid_way;
    read_record = lt_rdata;
    read_parity_err = lt_rparity_err;
    @(negedge clk);
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] index, input logic [31:0] address,
                             input logic [111:0] record, input logic inject);
    pulse_ring(op, index, address, record, inject);
    wait_ring_done();
  endtask

  task automatic ring_read(input logic [7:0] index);
    ring_access(2'd0, index, 32'd0, 112'd0, 1'b0);
  endtask

  logic [11:0] insert_timeout = 12'd100;

  task automatic raise_insert(input int link, input logic [23:0] crc_init, input logic [11:0] interval,
                              input logic [31:0] frame);
    @(negedge clk);
    ins_req = 1'b1;
    ins_aa = link_address(link);
    ins_crc_init = crc_init;
    ins_chmap = link_map(link);
    ins_hop = link_hop(link);
    ins_csa2 = link_csa2(link);
    ins_interval = interval;
    ins_timeout = insert_timeout;
    ins_frame = frame;
  endtask

  task automatic finish_insert();
    int timeout;
    timeout = 0;
    while (!ins_ack && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    check(ins_ack, "insert not acknowledged");
    ins_req = 1'b0;
  endtask

  task automatic insert(input int link, input logic [23:0] crc_init, input logic [11:0] interval,
                        input logic [31:0] frame);
    raise_insert(link, crc_init, interval, frame);
    @(negedge clk);
    finish_insert();
    wait_idle();
  endtask

  task automatic wait_idle();
    int quiet;
    int timeout;
    quiet = 0;
    timeout = 0;
    while (quiet < 8 && timeout < 5000) begin
      @(negedge clk);
      timeout++;
      if (u_match.state == '0 && u_match.queue_count == 3'd0 && !lt_req && !ins_req) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    check(quiet >= 8, "engine did not settle");
  endtask

  // Every way of the table as the ring reads it: valid bit, tag and record
  logic [144:0] table_before [256];
  logic [144:0] table_after [256];

  task automatic snapshot(output logic [144:0] image [256]);
    for (int index = 0; index < 256; index++) begin
      ring_read(8'(index));
      image[index] = {read_valid, read_tag, read_record};
    end
  endtask

  task automatic compare_tables(input int changed, input string label);
    for (int index = 0; index < 256; index++) begin
      if (index != changed && table_after[index] != table_before[index]) begin
        check(0, $sformatf("%s: way %0d changed", label, index));
      end
    end
  endtask

  // A commit and a ring write raised in the same cycle
  task automatic commit_with_ring(input logic [7:0] link, input logic [31:0] address, input logic [5:0] channel,
                                  input logic [31:0] frame, input logic [7:0] index, input logic [31:0] ring_address,
                                  input logic [111:0] record);
    @(negedge clk);
    lk_req = 1'b1;
    lk_commit = 1'b1;
    lk_link = link;
    lk_aa = address;
    lk_channel = channel;
    lk_frame = frame;
    lt_req = 1'b1;
    lt_op = 2'd1;
    lt_index = index;
    lt_wtag = ring_address;
    lt_wdata = record;
    lt_inject_parity = 1'b0;
    @(negedge clk);
    lk_req = 1'b0;
    lk_commit = 1'b0;
    lt_req = 1'b0;
    wait_ring_done();
    wait_idle();
  endtask

  // Looks a link up on the channel of an event and checks the stored counter afterwards.
  task automatic follow_event(input int link, input int event_number, input logic [31:0] frame,
                              input bit expect_hop_ok, input int expect_counter, input string label);
    detect_and_commit(link_address(link), link_channel(link, event_number), frame);
    check(got_hit && got_hop_ok == expect_hop_ok, $sformatf("%s: event %0d hit %0d hop_ok %0d", label,
          event_number, got_hit, got_hop_ok));
    wait_idle();
    ring_read(got_link);
    check(record_counter(read_record) == 16'(expect_counter), $sformatf("%s: counter %0d, expected %0d", label,
          record_counter(read_record), expect_counter));
    check(record_chan_event(read_record) == link_channel(link, expect_counter),
          $sformatf("%s: ch(e) %0d, expected %0d", label, record_chan_event(read_record),
          link_channel(link, expect_counter)));
    check(record_chan_next(read_record) == link_channel(link, expect_counter + 1),
          $sformatf("%s: ch(e+1) %0d, expected %0d", label, record_chan_next(read_record),
          link_channel(link, expect_counter + 1)));
  endtask

  // scenario

  localparam int LINK_HOP7 = 0;
  localparam int LINK_SAMPLE = 1;
  localparam int LINK_RESYNC = 2;
  localparam int LINK_PARTIAL = 3;
  localparam int LINK_CROWD = 4;
  localparam int LINK_FOLLOWED = 8;
  localparam int LINK_REPEAT = 9;
  localparam int LINK_ALIAS = 10;
  localparam int LINK_LONG = 11;

  // Central's packet of an event and the reply 300 us later, on the same channel.
  // Neither may move the record off the event.
  task automatic event_with_reply(input int link, input int event_number, input logic [31:0] frame,
                                  input string label);
    follow_event(link, event_number, frame, 1'b1, event_number, label);
    follow_event(link, event_number, frame + 32'd600, 1'b1, event_number, {label, " reply"});
  endtask

  initial begin
    logic [111:0] pattern;
    logic [111:0] previous;
    logic [111:0] written;
    logic [7:0]   link_hop7;
    logic [7:0]   link_sample;
    logic [31:0]  frame;
    int           misses_before;
    int           evicts_before;
    int           hop_misses_before;
    int           resyncs_before;
    int           errors_before;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/matcher/links.hex";
    end
    vectors[0] = 32'hFFFF_FFFF;
    $readmemh(vector_file, vectors);
    if (vectors[0] != 32'd12) begin
      $display("BENCH FAIL link_matcher: cannot read %s", vector_file);
      $finish;
    end

    if (!$value$plusargs("walk=%s", walk_file)) begin
      walk_file = "tests/cases/matcher/follow.hex";
    end
    walk[0] = 32'hFFFF_FFFF;
    $readmemh(walk_file, walk);
    if (walk[0] == 32'hFFFF_FFFF) begin
      $display("BENCH FAIL link_matcher: cannot read %s", walk_file);
      $finish;
    end

    if (!$value$plusargs("wrap=%s", wrap_file)) begin
      wrap_file = "tests/cases/matcher/wrap.hex";
    end
    wrap[0] = 32'hFFFF_FFFF;
    $readmemh(wrap_file, wrap);
    if (wrap[0] == 32'hFFFF_FFFF) begin
      $display("BENCH FAIL link_matcher: cannot read %s", wrap_file);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // tag clear, with a lookup meeting it
    tag_clear = 1'b1;
    @(negedge clk);
    tag_clear = 1'b0;
    repeat (3) @(negedge clk);
    lookup(32'h1234_5678, 6'd3, 32'd0);
    check(got_dropped && !got_hit, "lookup during the tag clear not dropped");
    while (!tag_clear_done) begin
      @(negedge clk);
    end
    wait_idle();

    // miss, counted only at a commit
    misses_before = count_miss;
    lookup(32'h1234_5678, 6'd3, 32'd0);
    check(!got_hit && !got_dropped && !got_parity_err, "miss expected on an empty table");
    @(negedge clk);
    check(count_miss == misses_before, "lk_miss_inc counted a lookup miss");
    commit({set_of(32'h1234_5678), 2'd1}, 32'h1234_5678, 6'd3, 32'd0);
    check(!got_hit && !got_dropped && !got_parity_err, "commit miss expected on an empty table");
    @(negedge clk);
    check(count_miss == misses_before + 1, "lk_miss_inc not counted at a commit miss");

    // ring write and read of record fields at their extremes
    foreach (pattern[bit_index]) begin
      pattern[bit_index] = bit_index[0];
    end
    for (int round = 0; round < 3; round++) begin
      logic [111:0] written;
      written = (round == 0) ? {112{1'b1}} : (round == 1) ? 112'd0 : pattern;
      ring_access(2'd1, {set_of(32'hCAFE_F00D), 2'd2}, 32'hCAFE_F00D, written, 1'b0);
      ring_read({set_of(32'hCAFE_F00D), 2'd2});
      check(read_record == written && read_valid && !read_parity_err, $sformatf("ring read back, round %0d", round));
      check(read_tag == 32'hCAFE_F00D, $sformatf("ring tag %h", read_tag));
    end
    lookup(32'hCAFE_F00D, 6'd5, 32'd0);
    check(got_hit && got_crc == pattern[23:0] && got_link == {set_of(32'hCAFE_F00D), 2'd2}, "hit after a ring write");
    ring_access(2'd2, {set_of(32'hCAFE_F00D), 2'd2}, 32'd0, 112'd0, 1'b0);
    lookup(32'hCAFE_F00D, 6'd5, 32'd0);
    check(!got_hit, "hit after a ring invalidate");

    // a lookup of the old address in flight while its way is rewritten for
    // another address sees the old record or misses, never the new record
    for (int offset = 0; offset < 6; offset++) begin
      ring_access(2'd1, {set_of(32'hCAFE_F00D), 2'd2}, 32'hCAFE_F00D, {pattern[111:24], 24'h0000AA}, 1'b0);
      @(negedge clk);
      lt_req = 1'b1;
      lt_op = 2'd1;
      lt_index = {set_of(32'hCAFE_F00D), 2'd2};
      lt_wtag = 32'hCAFE_F00D ^ 32'h0001_0000;
      lt_wdata = {pattern[111:24], 24'h0000BB};
      for (int step = 0; step <= offset; step++) begin
        if (step == offset) begin
          lk_req = 1'b1;
          lk_aa = 32'hCAFE_F00D;
        end
        @(negedge clk);
        lt_req = 1'b0;
        lk_req = 1'b0;
      end
      wait_ring_done();
      wait_idle();
      check(!(last_hit && last_crc != 24'h0000AA), $sformatf("old address read the new record, offset %0d", offset));
      lookup(32'hCAFE_F00D ^ 32'h0001_0000, 6'd0, 32'd0);
      check(got_hit && got_crc == 24'h0000BB, "new address not found after the rewrite");
    end
    ring_access(2'd2, {set_of(32'hCAFE_F00D), 2'd2}, 32'd0, 112'd0, 1'b0);

    // CSA #1 with hop 7 and every channel: events 0 to 3 on 7, 14, 21, 28
    check(link_channel(LINK_HOP7, 0) == 6'd7 && link_channel(LINK_HOP7, 1) == 6'd14 &&
          link_channel(LINK_HOP7, 2) == 6'd21 && link_channel(LINK_HOP7, 3) == 6'd28, "hop 7 vectors");
    insert(LINK_HOP7, 24'hA1B2C3, 12'd6, 32'd1000);
    check(count_insert == 1, "insert_inc not counted");
    lookup(link_address(LINK_HOP7), 6'd7, 32'd1100);
    check(got_hit && got_hop_ok && got_crc == 24'hA1B2C3, "link hop 7, event 0");
    link_hop7 = got_link;
    wait_idle();
    ring_read(link_hop7);
    check(record_counter(read_record) == 16'd0 && record_chan_event(read_record) == 6'd7 &&
          record_chan_next(read_record) == 6'd14, "inserted record of the hop 7 link");
    for (int event_number = 1; event_number < 4; event_number++) begin
      follow_event(LINK_HOP7, event_number, 32'd1100 + 32'(event_number * 15000), 1'b1, event_number, "hop 7");
    end

    // CSA #2 on the specification's sample address: 25, 20, 6, 21
    check(link_channel(LINK_SAMPLE, 0) == 6'd25 && link_channel(LINK_SAMPLE, 1) == 6'd20 &&
          link_channel(LINK_SAMPLE, 2) == 6'd6 && link_channel(LINK_SAMPLE, 3) == 6'd21, "sample vectors");
    insert(LINK_SAMPLE, 24'h555AAA, 12'd6, 32'd5000);
    lookup(link_address(LINK_SAMPLE), 6'd25, 32'd5100);
    check(got_hit && got_hop_ok && got_crc == 24'h555AAA, "sample link, event 0");
    link_sample = got_link;
    for (int event_number = 1; event_number < 4; event_number++) begin
      follow_event(LINK_SAMPLE, event_number, 32'd5100 + 32'(event_number * 15000), 1'b1, event_number, "csa2");
    end

    // CSA #1 with remapping
    insert(LINK_PARTIAL, 24'h0F0F0F, 12'd24, 32'd9000);
    for (int event_number = 1; event_number < 9; event_number++) begin
      follow_event(LINK_PARTIAL, event_number, 32'd9100 + 32'(event_number * 60000), 1'b1, event_number, "remap");
    end

    // back-to-back lookups while the engine works on an insert
    frame = 32'h0012_3456;
    raise_insert(LINK_RESYNC, 24'h2468AC, 12'd6, frame);
    for (int index = 0; index < 24; index++) begin
      @(negedge clk);
      lk_req = 1'b1;
      lk_aa = (index % 3 == 0) ? link_address(LINK_HOP7) : (index % 3 == 1) ? link_address(LINK_SAMPLE) : 32'h0BAD_0BAD;
      lk_channel = (index % 3 == 0) ? link_channel(LINK_HOP7, 3) : link_channel(LINK_SAMPLE, 3);
      lk_frame = 32'd100000;
      if (index >= LATENCY) begin
        check(lk_rsp_valid && lk_rsp_hit == ((index - LATENCY) % 3 != 2), $sformatf("burst response %0d", index - LATENCY));
        if ((index - LATENCY) % 3 == 0) begin
          check(lk_rsp_crc_init == 24'hA1B2C3 && lk_rsp_hop_ok, "burst crc of the hop 7 link");
        end
      end
    end
    @(negedge clk);
    lk_req = 1'b0;
    finish_insert();
    wait_idle();

    // resync after 1 and after 20 missed events
    hop_misses_before = count_hop_miss;
    lookup(link_address(LINK_RESYNC), link_channel(LINK_RESYNC, 0), frame + 32'd40);
    check(got_hit && got_hop_ok, "resync link, event 0");
    wait_idle();
    follow_event(LINK_RESYNC, 2, frame + 32'd30040, 1'b0, 2, "resync after 1 missed event");
    check(count_resync == 1, $sformatf("resync_ok_inc %0d after the first resync", count_resync));
    // this packet comes 500 frames early, as clock drift allows
    follow_event(LINK_RESYNC, 23, frame + 32'd344540, 1'b0, 23, "resync after 20 missed events");
    check(count_resync == 2, $sformatf("resync_ok_inc %0d after the second resync", count_resync));
    follow_event(LINK_RESYNC, 24, frame + 32'd360100, 1'b1, 24, "advance after the resync");
    check(count_hop_miss == hop_misses_before + 2, $sformatf("hop_miss_inc %0d", count_hop_miss - hop_misses_before));

    // A link followed from its insert for 100 events by its own write-backs,
    // with a drift of 500 ppm early, then events 101 and 102 lost. Event 103
    // is found only if every advance moved the anchor along.
    hop_misses_before = count_hop_miss;
    resyncs_before = count_resync;
    frame = 32'h0004_0000;
    insert(LINK_FOLLOWED, 24'h103103, 12'd8, frame);
    for (int event_number = 0; event_number <= 100; event_number++) begin
      event_with_reply(LINK_FOLLOWED, event_number, frame + 32'(event_number * 19990), "followed");
    end
    follow_event(LINK_FOLLOWED, 103, frame + 32'(103 * 19990), 1'b0, 103, "followed, event 103 after two losses");
    for (int event_number = 104; event_number <= 106; event_number++) begin
      event_with_reply(LINK_FOLLOWED, event_number, frame + 32'(event_number * 19990), "followed after the resync");
    end
    check(count_resync == resyncs_before + 1 && count_hop_miss == hop_misses_before + 1,
          $sformatf("followed link: %0d resyncs, %0d hop misses", count_resync - resyncs_before,
          count_hop_miss - hop_misses_before));

    // Events 4 and 5 share a channel. Their replies must not advance the
    // record, the central's packet of event 5 must, and event 6 is on the hop.
    hop_misses_before = count_hop_miss;
    frame = 32'h0030_0000;
    check(link_channel(LINK_REPEAT, 4) == link_channel(LINK_REPEAT, 5), "repeat vectors");
    insert(LINK_REPEAT, 24'h454545, 12'd6, frame);
    for (int event_number = 0; event_number <= 8; event_number++) begin
      event_with_reply(LINK_REPEAT, event_number, frame + 32'(event_number * 15000), "repeated channel");
    end
    check(count_hop_miss == hop_misses_before, $sformatf("repeated channel: %0d hop misses",
          count_hop_miss - hop_misses_before));

    // Events 11 and 12 lost, and event 13 comes on the channel of event 11,
    // which the record holds as ch(e+1). Taking it as event 11 would leave the
    // record two events behind for good.
    hop_misses_before = count_hop_miss;
    resyncs_before = count_resync;
    frame = 32'h0040_0000;
    check(link_channel(LINK_ALIAS, 13) == link_channel(LINK_ALIAS, 11), "alias vectors");
    insert(LINK_ALIAS, 24'h131313, 12'd6, frame);
    for (int event_number = 0; event_number <= 10; event_number++) begin
      event_with_reply(LINK_ALIAS, event_number, frame + 32'(event_number * 15000), "alias");
    end
    follow_event(LINK_ALIAS, 13, frame + 32'(13 * 15000), 1'b1, 13, "alias, event 13 on ch(11)");
    for (int event_number = 14; event_number <= 16; event_number++) begin
      event_with_reply(LINK_ALIAS, event_number, frame + 32'(event_number * 15000), "alias after the resync");
    end
    check(count_resync == resyncs_before + 1 && count_hop_miss == hop_misses_before,
          $sformatf("alias: %0d resyncs, %0d hop misses", count_resync - resyncs_before,
          count_hop_miss - hop_misses_before));

    // Long intervals. 511 units is the longest kept, and one lost event is
    // resynced. 512 and 3,200 units (with a 32 s supervision timeout) are
    // stored as 0, followed hop by hop, and not resynced after a loss.
    for (int round = 0; round < 3; round++) begin
      logic [11:0] interval;
      int          span;
      interval = (round == 0) ? 12'd511 : (round == 1) ? 12'd512 : 12'd3200;
      span = int'(interval) * FRAMES_PER_INTERVAL_UNIT;
      insert_timeout = (round == 2) ? 12'd3200 : 12'd100;
      hop_misses_before = count_hop_miss;
      resyncs_before = count_resync;
      frame = 32'h0000_1000;
      insert(LINK_LONG, 24'h0BB0BB, interval, frame);
      for (int event_number = 0; event_number <= 2; event_number++) begin
        follow_event(LINK_LONG, event_number, frame + 32'(event_number * span), 1'b1, event_number,
                     $sformatf("interval %0d", interval));
      end
      check(record_interval(read_record) == ((round == 0) ? 9'd511 : 9'd0),
            $sformatf("interval %0d stored as %0d", interval, record_interval(read_record)));
      follow_event(LINK_LONG, 4, frame + 32'(4 * span), 1'b0, (round == 0) ? 4 : 2,
                   $sformatf("interval %0d, event 4 after a loss", interval));
      check(count_resync == resyncs_before + int'(round == 0),
            $sformatf("interval %0d: %0d resyncs", interval, count_resync - resyncs_before));
    end
    insert_timeout = 12'd100;

    // Without a stored interval, events 4 and 5 on one channel are told apart
    // by the 590 ms rule, at an interval of 1,000 units (1.25 s)
    hop_misses_before = count_hop_miss;
    frame = 32'h0000_2000;
    insert(LINK_REPEAT, 24'h454545, 12'd1000, frame);
    for (int event_number = 0; event_number <= 7; event_number++) begin
      event_with_reply(LINK_REPEAT, event_number, frame + 32'(event_number * 2_500_000), "repeated channel, long interval");
    end
    check(count_hop_miss == hop_misses_before, $sformatf("repeated channel, long interval: %0d hop misses",
          count_hop_miss - hop_misses_before));

    // Across the wrap of connEventCounter, from the reference model. Two CSA #1 links
    // written over the ring at events 65531 and 65533 (the second resyncs over the wrap),
    // a CSA #2 link written at 65531 that resyncs over it, and a CSA #1 link inserted at
    // event 0 and followed past event 65536. After every packet the hop flag, the
    // record's dynamic bytes and the resync count must match the model's.
    begin
      int          links;
      int          packets;
      int          position;
      int          link;
      logic [31:0] address [4];
      logic [7:0]  index [4];
      logic [31:0] control;
      logic [31:0] expected_record;
      logic [31:0] expected_anchor;
      logic [111:0] record;
      errors_before = errors;
      hop_misses_before = count_hop_miss;
      resyncs_before = count_resync;
      links = int'(wrap[0]);
      position = 3;
      for (link = 0; link < links; link++) begin
        address[link] = wrap[position];
        control = wrap[position + 1];
        record = {wrap[position + 6][15:0], wrap[position + 5], wrap[position + 4], wrap[position + 3]};
        index[link] = control[7:0];
        if (control[8]) begin
          @(negedge clk);
          ins_req = 1'b1;
          ins_aa = address[link];
          ins_crc_init = record[23:0];
          ins_chmap = record[60:24];
          ins_hop = record[65:61];
          ins_csa2 = record[66];
          ins_interval = control[23:12];
          ins_timeout = 12'd100;
          ins_frame = wrap[position + 2];
          @(negedge clk);
          finish_insert();
          wait_idle();
        end else begin
          ring_access(2'd1, index[link], address[link], record, 1'b0);
        end
        position += 7;
      end
      packets = int'(wrap[position]);
      position++;
      for (int packet = 0; packet < packets; packet++) begin
        control = wrap[position];
        expected_record = wrap[position + 2];
        expected_anchor = wrap[position + 3];
        link = int'(control[7:0]);
        detect_and_commit(address[link], control[13:8], wrap[position + 1]);
        check(got_hit && got_hop_ok == control[16], $sformatf("wrap packet %0d, link %0d: hit %0d hop_ok %0d",
              packet, link, got_hit, got_hop_ok));
        index[link] = got_link;
        wait_idle();
        ring_read(got_link);
        check(record_counter(read_record) == expected_record[15:0] &&
              record_chan_event(read_record) == expected_record[21:16] &&
              record_chan_next(read_record) == expected_record[29:24] &&
              read_record[111:104] == expected_anchor[7:0],
              $sformatf("wrap packet %0d, link %0d: record e %0d ch %0d %0d anchor %h, model e %0d ch %0d %0d anchor %h",
              packet, link, record_counter(read_record), record_chan_event(read_record),
              record_chan_next(read_record), read_record[111:104], expected_record[15:0], expected_record[21:16],
              expected_record[29:24], expected_anchor[7:0]));
        check(count_resync - resyncs_before == int'(expected_anchor[31:8]),
              $sformatf("wrap packet %0d: %0d resyncs, model %0d", packet, count_resync - resyncs_before,
              expected_anchor[31:8]));
        position += 4;
      end
      check(count_hop_miss - hop_misses_before == int'(wrap[1]) && count_resync - resyncs_before == int'(wrap[2]),
            $sformatf("wrap: %0d hop misses and %0d resyncs, model %0d and %0d", count_hop_miss - hop_misses_before,
            count_resync - resyncs_before, wrap[1], wrap[2]));
      $display("link_matcher: wrap of %0d packets, %0d resyncs, %0d errors", packets, count_resync - resyncs_before,
               errors - errors_before);
      for (link = 0; link < links; link++) begin
        ring_access(2'd2, index[link], 32'd0, 112'd0, 1'b0);
      end
    end

    // Random walks of three links from the reference model, with lost events
    // and runs of up to 30, replies, late first packets and up to 500 ppm of
    // drift. After every packet the record's dynamic bytes and the resync
    // count must match the model's.
    begin
      int plans;
      int packets;
      int position;
      int walk_errors;
      logic [31:0] control;
      logic [31:0] expected_record;
      logic [31:0] expected_anchor;
      logic [111:0] expected;
      errors_before = errors;
      resyncs_before = count_resync;
      plans = int'(walk[0]);
      position = 1 + 2 * plans;
      packets = int'(walk[position]);
      position++;
      for (int plan = 0; plan < plans; plan++) begin
        insert(int'(walk[1 + 2 * plan][7:0]), 24'h0F0110 + 24'(plan), walk[1 + 2 * plan][19:8], walk[2 + 2 * plan]);
      end
      for (int packet = 0; packet < packets; packet++) begin
        control = walk[position];
        expected_record = walk[position + 2];
        expected_anchor = walk[position + 3];
        detect_and_commit(link_address(int'(control[7:0])), control[13:8], walk[position + 1]);
        check(got_hit && got_hop_ok == control[16], $sformatf("walk packet %0d: hit %0d hop_ok %0d", packet, got_hit,
              got_hop_ok));
        wait_idle();
        ring_read(got_link);
        check(record_counter(read_record) == expected_record[15:0] &&
              record_chan_event(read_record) == expected_record[21:16] &&
              record_chan_next(read_record) == expected_record[29:24] &&
              read_record[111:104] == expected_anchor[7:0],
              $sformatf("walk packet %0d: record e %0d ch %0d %0d anchor %h, model e %0d ch %0d %0d anchor %h",
              packet, record_counter(read_record), record_chan_event(read_record), record_chan_next(read_record),
              read_record[111:104], expected_record[15:0], expected_record[21:16], expected_record[29:24],
              expected_anchor[7:0]));
        check(count_resync - resyncs_before == int'(expected_anchor[31:8]),
              $sformatf("walk packet %0d: %0d resyncs, model %0d", packet, count_resync - resyncs_before,
              expected_anchor[31:8]));
        position += 4;
      end
      $display("link_matcher: walk of %0d packets, %0d resyncs, %0d errors", packets, count_resync - resyncs_before,
               errors - errors_before);
    end

    // DR8: a ring write between a hit and its write-back cancels the write-back
    ring_read(link_hop7);
    previous = read_record;
    written = read_record;
    written[23:0] = 24'h777777;
    commit_with_ring(link_hop7, link_address(LINK_HOP7), record_chan_next(previous), 32'd900000, link_hop7,
                     link_address(LINK_HOP7), written);
    check(last_hit && last_crc == previous[23:0], "lookup in flight during a ring write lost its old record");
    ring_read(link_hop7);
    check(read_record == written, "ring write between hit and write-back: record advanced");

    // a write to another way of the set does not cancel it
    commit_with_ring(link_hop7, link_address(LINK_HOP7), record_chan_next(written), 32'd930000,
                     {link_hop7[7:2], link_hop7[1:0] + 2'd1}, 32'h0, 112'd0);
    ring_read(link_hop7);
    check(record_counter(read_record) == record_counter(written) + 16'd1, "write to another way cancelled the write-back");
    ring_access(2'd2, {link_hop7[7:2], link_hop7[1:0] + 2'd1}, 32'd0, 112'd0, 1'b0);

    // DR8: an insert of the same address between a hit and its write-back; the
    // lookup uses the fresh record's ch(1), so a surviving write-back would advance it
    @(negedge clk);
    lk_req = 1'b1;
    lk_commit = 1'b1;
    lk_link = link_sample;
    lk_aa = link_address(LINK_SAMPLE);
    lk_channel = link_channel(LINK_SAMPLE, 1);
    lk_frame = 32'd960000;
    @(negedge clk);
    lk_req = 1'b0;
    lk_commit = 1'b0;
    raise_insert(LINK_SAMPLE, 24'h555AAA, 12'd6, 32'd960000);
    finish_insert();
    wait_idle();
    ring_read(link_sample);
    check(record_counter(read_record) == 16'd0 && record_chan_event(read_record) == 6'd25 &&
          record_chan_next(read_record) == 6'd20, "insert between hit and write-back: record advanced");

    // Between lookup and commit. A lookup only reads. The commit re-reads the way by the link
    // index of its lookup, and only a way that still holds the address may change.

    // ring write of another address into the way: the commit misses and changes nothing
    ring_read(link_hop7);
    previous = read_record;
    lookup(link_address(LINK_HOP7), record_chan_next(previous), 32'd990000);
    check(got_hit && got_link == link_hop7, "hop 7 link not found before the ring write");
    written = previous;
    written[23:0] = 24'h3C3C3C;
    ring_access(2'd1, link_hop7, link_address(LINK_HOP7) ^ 32'h0010_0000, written, 1'b0);
    snapshot(table_before);
    misses_before = count_miss;
    hop_misses_before = count_hop_miss;
    commit(link_hop7, link_address(LINK_HOP7), record_chan_next(previous), 32'd990000);
    check(!got_hit && !got_parity_err, "commit hit a way rewritten for another address");
    wait_idle();
    snapshot(table_after);
    compare_tables(-1, "ring write before the commit");
    check(count_miss == misses_before + 1 && count_hop_miss == hop_misses_before,
          "cancelled commit not counted as one miss");

    // eviction of the way and an insert of another address into it: the commit misses
    ring_access(2'd1, link_hop7, link_address(LINK_HOP7), previous, 1'b0);
    lookup(link_address(LINK_HOP7), record_chan_next(previous), 32'd1020000);
    check(got_hit && got_link == link_hop7, "hop 7 link not found before the eviction");
    ring_access(2'd2, link_hop7, 32'd0, 112'd0, 1'b0);
    raise_insert(LINK_HOP7, 24'h5A5A5A, 12'd6, 32'd1020000);
    ins_aa = link_address(LINK_HOP7) ^ 32'h0010_0000;
    @(negedge clk);
    finish_insert();
    wait_idle();
    lookup(link_address(LINK_HOP7) ^ 32'h0010_0000, 6'd0, 32'd1020000);
    check(got_hit && got_link == link_hop7 && got_crc == 24'h5A5A5A, "insert did not take the evicted way");
    snapshot(table_before);
    commit(link_hop7, link_address(LINK_HOP7), record_chan_next(previous), 32'd1020000);
    check(!got_hit, "commit hit a way that an insert took over");
    wait_idle();
    snapshot(table_after);
    compare_tables(-1, "insert before the commit");
    ring_access(2'd1, link_hop7, link_address(LINK_HOP7), previous, 1'b0);

    // Resync of the link by another packet first. The held detection is the reply of the same
    // event, so its commit finds the record already on its channel and only resets the age.
    frame = 32'd960000 + 32'd3 * 32'd15000;
    check(link_channel(LINK_SAMPLE, 3) != link_channel(LINK_SAMPLE, 0) &&
          link_channel(LINK_SAMPLE, 3) != link_channel(LINK_SAMPLE, 1), "resync vectors");
    lookup(link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 3), frame + 32'd600);
    check(got_hit && got_link == link_sample && !got_hop_ok, "held detection of event 3");
    snapshot(table_before);
    resyncs_before = count_resync;
    detect_and_commit(link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 3), frame);
    wait_idle();
    check(count_resync == resyncs_before + 1, "first packet of event 3 did not resync");
    ring_read(link_sample);
    previous = read_record;
    check(record_counter(previous) == 16'd3, $sformatf("resync to event %0d", record_counter(previous)));
    commit(link_sample, link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 3), frame + 32'd600);
    check(got_hit && got_hop_ok, "held commit after the resync");
    wait_idle();
    snapshot(table_after);
    compare_tables(link_sample, "resync before the commit");
    check(count_resync == resyncs_before + 1, "held commit resynced again");
    check(table_after[link_sample][111:0] == previous, "held commit changed the resynced record");

    // Two channels detect the link at once, the second a copy that is never confirmed. Only the
    // confirmed one advances the link, and the copy's channel counts no hop miss.
    hop_misses_before = count_hop_miss;
    frame = 32'd960000 + 32'd4 * 32'd15000;
    lookup(link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 4), frame);
    check(got_hit && got_hop_ok, "event 4 on its channel");
    lookup(link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 4) ^ 6'd1, frame);
    check(got_hit && !got_hop_ok, "copy of event 4");
    commit(link_sample, link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 4), frame);
    wait_idle();
    ring_read(link_sample);
    check(record_counter(read_record) == 16'd4 && count_hop_miss == hop_misses_before,
          $sformatf("event 4 with a copy: counter %0d, %0d hop misses", record_counter(read_record),
          count_hop_miss - hop_misses_before));

    // Both detections of event 5 confirmed (the packet and its reply on the same channel):
    // their commits advance the link once
    frame = 32'd960000 + 32'd5 * 32'd15000;
    lookup(link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 5), frame);
    lookup(link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 5), frame + 32'd600);
    commit(link_sample, link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 5), frame);
    commit(link_sample, link_address(LINK_SAMPLE), link_channel(LINK_SAMPLE, 5), frame + 32'd600);
    wait_idle();
    ring_read(link_sample);
    check(record_counter(read_record) == 16'd5, $sformatf("event 5 twice: counter %0d", record_counter(read_record)));

    // A flipped record bit hit by a loud packet and by its copy. The lookups count nothing and
    // keep the way. The loud packet's commit counts one parity error and one eviction, and a
    // late commit of the copy finds the way gone and counts neither.
    evicts_before = count_evict;
    misses_before = count_miss;
    ring_access(2'd1, {set_of(32'h600D_CAFE), 2'd1}, 32'h600D_CAFE, pattern, 1'b1);
    lookup(32'h600D_CAFE, 6'd1, 32'd0);
    check(!got_hit && got_parity_err && got_link == {set_of(32'h600D_CAFE), 2'd1}, "parity error of the loud packet");
    lookup(32'h600D_CAFE, 6'd9, 32'd0);
    check(!got_hit && got_parity_err, "parity error of the copy");
    wait_idle();
    check(count_perr == 0 && count_evict == evicts_before && count_miss == misses_before,
          "lookups of a bad record counted");
    ring_read({set_of(32'h600D_CAFE), 2'd1});
    check(read_valid && read_parity_err, "lookup evicted a bad record");
    commit({set_of(32'h600D_CAFE), 2'd1}, 32'h600D_CAFE, 6'd1, 32'd0);
    check(!got_hit && got_parity_err, "parity error not reported at the commit");
    wait_idle();
    check(count_perr == 1 && count_evict == evicts_before + 1 && count_miss == misses_before + 1,
          $sformatf("loud packet's commit: %0d parity errors, %0d evictions, %0d misses", count_perr,
          count_evict - evicts_before, count_miss - misses_before));
    ring_read({set_of(32'h600D_CAFE), 2'd1});
    check(!read_valid, "way with a parity error still valid");
    commit({set_of(32'h600D_CAFE), 2'd1}, 32'h600D_CAFE, 6'd9, 32'd0);
    wait_idle();
    check(!got_hit && !got_parity_err && count_perr == 1 && count_evict == evicts_before + 1,
          "second commit of the bad record counted again");

    // an insert into a full set is dropped
    for (int crowd = 0; crowd < 3; crowd++) begin
      insert(LINK_CROWD + crowd, 24'h0000C0 + 24'(crowd), 12'd40, 32'd0);
    end
    check(count_drop == 0, "insert dropped previous the set was full");
    insert(LINK_CROWD + 3, 24'h0000C3, 12'd40, 32'd0);
    check(count_drop == 1, "insert into a full set not dropped");
    lookup(link_address(LINK_CROWD + 3), link_channel(LINK_CROWD + 3, 0), 32'd0);
    check(!got_hit, "dropped insert is in the table");

    // after seven age ticks without a hit every way may be replaced
    evicts_before = count_evict;
    cfg_age_tick = 16'd1;
    repeat (1_000_000) @(negedge clk);
    cfg_age_tick = 16'd0;
    wait_idle();
    insert(LINK_CROWD + 3, 24'h0000C3, 12'd40, 32'd0);
    check(count_evict == evicts_before + 1 && count_drop == 1, "aged-out way not replaced");
    lookup(link_address(LINK_CROWD + 3), link_channel(LINK_CROWD + 3, 0), 32'd0);
    check(got_hit && got_crc == 24'h0000C3, "replacing insert not found");

    // A core reset between lookup and commit. The reset and the tag clear that follows it empty
    // the table, so the commit misses and queues nothing.
    lookup(link_address(LINK_CROWD + 3), link_channel(LINK_CROWD + 3, 0), 32'd0);
    check(got_hit, "link before the core reset");
    link_sample = got_link;
    @(negedge clk);
    rst_n = 1'b0;
    request_cycles.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    tag_clear = 1'b1;
    @(negedge clk);
    tag_clear = 1'b0;
    while (!tag_clear_done) begin
      @(negedge clk);
    end
    misses_before = count_miss;
    commit(link_sample, link_address(LINK_CROWD + 3), link_channel(LINK_CROWD + 3, 0), 32'd0);
    @(negedge clk);
    check(!got_hit && !got_dropped && count_miss == misses_before + 1, "commit after a core reset");
    check(u_match.queue_count == 3'd0, "commit after a core reset queued a follow-up");
    wait_idle();

    repeat (10) @(negedge clk);
    check(request_cycles.size() == 0, "lookups without a response");
    $display("link_matcher: %0d cycles, %0d inserts, %0d resyncs, %0d evictions", cycle, count_insert, count_resync,
             count_evict);
    if (errors == 0) begin
      $display("BENCH PASS link_matcher");
    end else begin
      $display("BENCH FAIL link_matcher: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL link_matcher: time-out");
    $finish;
  end

endmodule
