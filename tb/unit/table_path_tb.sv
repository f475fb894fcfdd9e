// Register file and link matcher together, the ring side driven directly: the link-table result stage

`timescale 1ns / 1ps

module table_path_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.571 clk = ~clk;

  logic         init_busy = 1'b1;
  logic         ring_up = 1'b0;
  logic         req_toggle = 1'b0;
  logic         req_write = 1'b0;
  logic [15:0]  req_addr = '0;
  logic [31:0]  req_wdata = '0;
  logic         ack_toggle;
  logic [1:0]   rsp_status;
  logic [31:0]  rsp_rdata;
  logic         core_up;
  logic         cfg_capture_en, cfg_learn_en, cfg_pkt_parity_inject, cfg_lrec_parity_inject;
  logic [15:0]  cfg_age_tick;

  logic         lt_req;
  logic [1:0]   lt_op;
  logic [7:0]   lt_index;
  logic [31:0]  lt_wtag;
  logic [111:0] lt_wdata;
  logic         lt_inject_parity;
  logic         lt_done;
  logic [31:0]  lt_rtag;
  logic         lt_rvalid_way;
  logic [111:0] lt_rdata;
  logic         lt_rparity_err;

  logic         tag_clear = 1'b0;
  logic         tag_clear_done;

  logic         ins_req = 1'b0;
  logic [31:0]  ins_aa = 32'h5A5A_1234;
  logic         ins_ack;
  logic         lk_rsp_valid, lk_rsp_hit, lk_rsp_hop_ok, lk_rsp_parity_err, lk_rsp_dropped;
  logic [7:0]   lk_rsp_link;
  logic [23:0]  lk_rsp_crc_init;
  logic lk_miss_inc, hop_miss_inc, resync_ok_inc, lrec_perr_inc, evict_inc, insert_inc, ins_drop_inc;

  regfile u_regs (
    .clk(clk), .rst_n(rst_n), .init_busy(init_busy),
    .ring_up(ring_up), .req_toggle(req_toggle), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .drop_toggle(1'b0), .ack_toggle(ack_toggle), .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata), .core_up(core_up),
    .cfg_capture_en(cfg_capture_en), .cfg_learn_en(cfg_learn_en), .cfg_age_tick(cfg_age_tick),
    .cfg_pkt_parity_inject(cfg_pkt_parity_inject), .cfg_lrec_parity_inject(cfg_lrec_parity_inject),
    .fifo_flush(1'b0), .frame_count(32'd0),
    .lt_req(lt_req), .lt_op(lt_op), .lt_index(lt_index), .lt_wtag(lt_wtag), .lt_wdata(lt_wdata),
    .lt_inject_parity(lt_inject_parity), .lt_done(lt_done), .lt_rtag(lt_rtag),
    .lt_rvalid_way(lt_rvalid_way), .lt_rdata(lt_rdata), .lt_rparity_err(lt_rparity_err),
    .smp_lost_inc(1'b0), .det_drop_inc(1'b0), .pkt_drop_inc(1'b0), .ins_drop_inc(1'b0),
    .lrec_perr_inc(1'b0), .rec_sent_inc(1'b0), .lk_miss_inc(1'b0), .hop_miss_inc(1'b0),
    .resync_ok_inc(1'b0), .evict_inc(1'b0), .insert_inc(1'b0), .crc_bad_inc(1'b0), .det_count_inc(1'b0)
  );

  link_matcher u_match (
    .clk(clk), .rst_n(rst_n),
    .lk_req(1'b0), .lk_commit(1'b0), .lk_link(8'd0), .lk_aa(32'd0), .lk_channel(6'd0), .lk_frame(32'd0),
    .lk_rsp_valid(lk_rsp_valid), .lk_rsp_hit(lk_rsp_hit), .lk_rsp_link(lk_rsp_link),
    .lk_rsp_crc_init(lk_rsp_crc_init), .lk_rsp_hop_ok(lk_rsp_hop_ok),
    .lk_rsp_parity_err(lk_rsp_parity_err), .lk_rsp_dropped(lk_rsp_dropped),
    .ins_req(ins_req), .ins_aa(ins_aa), .ins_crc_init(24'hC0FFEE), .ins_chmap(37'h1F_FFFF_FFFF),
    .ins_hop(5'd7), .ins_csa2(1'b0), .ins_interval(12'd40), .ins_timeout(12'd100), .ins_frame(32'd0),
    .ins_ack(ins_ack),
    .lt_req(lt_req), .lt_op(lt_op), .lt_index(lt_index), .lt_wtag(lt_wtag), .lt_wdata(lt_wdata),
    .lt_inject_parity(lt_inject_parity), .lt_done(lt_done), .lt_rtag(lt_rtag),
    .lt_rvalid_way(lt_rvalid_way), .lt_rdata(lt_rdata), .lt_rparity_err(lt_rparity_err),
    .tag_clear(tag_clear), .tag_clear_done(tag_clear_done), .cfg_age_tick(16'd0),
    .lk_miss_inc(lk_miss_inc), .hop_miss_inc(hop_miss_inc), .resync_ok_inc(resync_ok_inc),
    .lrec_perr_inc(lrec_perr_inc), .evict_inc(evict_inc), .insert_inc(insert_inc), .ins_drop_inc(ins_drop_inc)
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // pulse and request bookkeeping
  int done_count = 0;
  int rise_count = 0;
  int last_done_cycle = -1;
  int last_ack_cycle = -1;
  int last_lt_fall = -1;
  logic lt_req_d = 1'b0;
  logic ack_d = 1'b0;
  always @(posedge clk) begin
    lt_req_d <= lt_req;
    ack_d <= ack_toggle;
    if (rst_n) begin
      if (lt_done) begin
        done_count++;
        last_done_cycle = cycle;
      end
      if (lt_req && !lt_req_d) rise_count++;
      if (!lt_req && lt_req_d) last_lt_fall = cycle;
      if (ack_toggle != ack_d) last_ack_cycle = cycle;
    end
  end

  logic done_d1 = 1'b0, done_d2 = 1'b0;
  always @(posedge clk) begin
    done_d1 <= lt_done;
    done_d2 <= done_d1;
    if (done_d1 || done_d2)
      $display("  cycle %0d after done: matcher state %0d, lt_rtag %08h, lt_rdata[23:0] %06h, table_tag %08h, table_done %0d",
               cycle, u_match.state, lt_rtag, lt_rdata[23:0], u_regs.table_tag, u_regs.table_done);
  end

  task automatic initialize();
    init_busy = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    tag_clear = 1'b1;
    @(negedge clk);
    tag_clear = 1'b0;
    while (!tag_clear_done) @(negedge clk);
    @(negedge clk);
    init_busy = 1'b0;
    repeat (4) @(negedge clk);
    ring_up = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  logic [1:0]  got_status;
  logic [31:0] got_data;

  task automatic send(input logic write, input logic [15:0] address, input logic [31:0] data);
    req_write = write;
    req_addr = address;
    req_wdata = data;
    @(negedge clk);
    req_toggle = !req_toggle;
  endtask

  task automatic wait_ack(output bit ok);
    int timeout;
    logic start;
    start = ack_toggle;
    timeout = 0;
    ok = 1'b0;
    while (ack_toggle == start && timeout < 3000) begin
      @(negedge clk);
      timeout++;
    end
    ok = ack_toggle != start;
    got_status = rsp_status;
    got_data = rsp_rdata;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    bit ok;
    send(write, address, data);
    wait_ack(ok);
    if (!ok) fail($sformatf("no acknowledge for %s %04h", write ? "write" : "read", address));
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    access(1'b0, address, 32'd0);
    if (got_status != 2'd0 || got_data !== expected)
      fail($sformatf("%s: read %04h gave status %0d data %08h, expected %08h", what, address, got_status, got_data, expected));
  endtask

  // way 1 of set 3, address hashes to set 3
  localparam logic [7:0]  INDEX = 8'd13;
  localparam logic [31:0] ADDRESS = 32'hA5B6_C003;  // [5:0]=3 ^ [11:6]=0 -> 3
  logic [111:0] record = 112'h1234_5678_9ABC_DEF0_1357_9BDF_2468;

  task automatic write_way();
    access(1'b1, 16'h0100, {24'd0, INDEX});
    access(1'b1, 16'h0106, ADDRESS);
    access(1'b1, 16'h0102, record[31:0]);
    access(1'b1, 16'h0103, record[63:32]);
    access(1'b1, 16'h0104, record[95:64]);
    access(1'b1, 16'h0105, {16'd0, record[111:96]});
    access(1'b1, 16'h0101, 32'd2);
  endtask

  task automatic scribble();
    access(1'b1, 16'h0106, 32'hDEAD_BEEF);
    access(1'b1, 16'h0102, 32'h0);
    access(1'b1, 16'h0103, 32'h0);
    access(1'b1, 16'h0104, 32'h0);
    access(1'b1, 16'h0105, 32'h0);
  endtask

  task automatic check_readback(input string what);
    expect_read(16'h0106, ADDRESS, what);
    expect_read(16'h0102, record[31:0], what);
    expect_read(16'h0103, record[63:32], what);
    expect_read(16'h0104, record[95:64], what);
    expect_read(16'h0105, {16'd0, record[111:96]}, what);
    expect_read(16'h0107, 32'd1, what);
  endtask

  int latency;
  int start_cycle;
  bit ok;
  int rises_before, dones_before;

  initial begin
    initialize();
    if (!(set_hash(ADDRESS) == INDEX[7:2])) fail("bench address does not hash to the index set");

    // 1. write and read back with a quiet matcher
    write_way();
    scribble();
    start_cycle = cycle;
    access(1'b1, 16'h0101, 32'd1);
    $display("quiet read: lt_req fall at %0d, done pulse at %0d, ack at %0d", last_lt_fall, last_done_cycle, last_ack_cycle);
    if (last_lt_fall != last_done_cycle + 2) fail("lt_req does not fall two cycles after the done pulse");
    if (last_ack_cycle != last_done_cycle + 2) fail("ack is not two cycles after the done pulse");
    check_readback("quiet read");

    // 2. an insert waits behind the ring read and changes the working record right after done
    scribble();
    send(1'b1, 16'h0101, 32'd1);
    fork
      begin
        while (!(lt_req && u_match.state != 0)) @(negedge clk);
        ins_req = 1'b1;
        while (!ins_ack) @(negedge clk);
        $display("insert taken at cycle %0d", cycle);
        ins_req = 1'b0;
      end
    join_none
    wait_ack(ok);
    if (!ok) fail("no acknowledge for read behind insert");
    repeat (3) @(negedge clk);
    $display("read with insert behind: done at %0d, insert ack pulse seen, ack at %0d", last_done_cycle, last_ack_cycle);
    check_readback("read with insert behind");
    repeat (200) @(negedge clk);

    // 3. back to back table commands at core speed: request toggled in the ack cycle
    rises_before = rise_count;
    dones_before = done_count;
    scribble();
    send(1'b1, 16'h0101, 32'd1);
    wait_ack(ok);
    send(1'b1, 16'h0101, 32'd1);
    wait_ack(ok);
    if (!ok) fail("second back-to-back read not acknowledged");
    send(1'b1, 16'h0101, 32'd1);
    wait_ack(ok);
    if (!ok) fail("third back-to-back read not acknowledged");
    repeat (3) @(negedge clk);
    check_readback("back to back");
    if (rise_count - rises_before != 3 || done_count - dones_before != 3)
      fail($sformatf("back to back: %0d rises and %0d done pulses for 3 commands", rise_count - rises_before, done_count - dones_before));

    // 4. ring down at each cycle around the done pulse
    begin
      int base;
      // measure latency from command toggle to done
      scribble();
      send(1'b1, 16'h0101, 32'd1);
      base = cycle;
      wait_ack(ok);
      latency = last_done_cycle - base;
      $display("toggle to done: %0d cycles", latency);
      repeat (10) @(negedge clk);
      for (int offset = -4; offset <= 4; offset++) begin
        logic ack_before;
        int down_cycle;
        scribble();
        ack_before = ack_toggle;
        send(1'b1, 16'h0101, 32'd1);
        base = cycle;
        while (cycle < base + latency + offset) @(negedge clk);
        ring_up = 1'b0;
        req_toggle = 1'b0;
        down_cycle = cycle;
        repeat (20) @(negedge clk);
        $display("ring down at done%0d: done at %0d, ack %s (at %0d), lt_req fall at %0d, state %0d",
                 offset, last_done_cycle - down_cycle, ack_toggle != ack_before ? "sent" : "none",
                 last_ack_cycle - down_cycle, last_lt_fall - down_cycle, u_regs.core_state);
        if (ack_toggle != ack_before && last_ack_cycle > down_cycle + 3)
          fail("acknowledge after the regfile saw the ring down");
        if (lt_req) fail("lt_req still high after abandon");
        ring_up = 1'b1;
        repeat (6) @(negedge clk);
        // the next command must run and read the way back
        access(1'b1, 16'h0101, 32'd1);
        check_readback($sformatf("after ring down at done%0d", offset));
      end
    end

    // 5. core reset at each cycle around the done pulse
    begin
      int base;
      for (int offset = -4; offset <= 4; offset++) begin
        logic ack_before;
        write_way();
        scribble();
        ack_before = ack_toggle;
        send(1'b1, 16'h0101, 32'd1);
        base = cycle;
        while (cycle < base + latency + offset) @(negedge clk);
        rst_n = 1'b0;
        ring_up = 1'b0;
        #1;
        if (lt_req !== 1'b0 || u_regs.table_done !== 1'b0 || lt_done !== 1'b0 || u_match.lt_req_seen !== 1'b0 || u_match.ring_pending !== 1'b0)
          fail("core reset left table handshake state");
        req_toggle = 1'b0;
        initialize();
        // table cleared: read shows invalid way
        access(1'b1, 16'h0100, {24'd0, INDEX});
        access(1'b1, 16'h0101, 32'd1);
        expect_read(16'h0107, 32'd0, $sformatf("after core reset at done%0d", offset));
        write_way();
        scribble();
        access(1'b1, 16'h0101, 32'd1);
        check_readback($sformatf("after core reset at done%0d", offset));
      end
    end

    $display("%0d lt_req rises, %0d done pulses", rise_count, done_count);
    if (rise_count != done_count + 5) fail("rises and done pulses differ by other than the 5 resets before done");
    if (errors == 0) $display("BENCH PASS table_path");
    else $display("BENCH FAIL table_path: %0d errors", errors);
    $finish;
  end

  function automatic logic [5:0] set_hash(input logic [31:0] address);
    return address[5:0] ^ address[11:6];
  endfunction

endmodule
