// Unit testbench for ring_node, regfile and init_seq with a ring host model

`timescale 1ns / 1ps

module ring_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic ring_rst_pin = 1'b0;

  always #3.571 core_clk = ~core_clk;
  always #20.0  ring_clk = ~ring_clk;

  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_rst_core (.clk(core_clk), .rst_n_in(core_rst_pin), .test_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync u_rst_ring (.clk(ring_clk), .rst_n_in(ring_rst_pin), .test_mode(1'b0), .rst_n_out(ring_rst_n));

  logic ring_count_rst_n;

  reset_sync u_rst_ring_count (.clk(ring_clk), .rst_n_in(core_rst_pin), .test_mode(1'b0), .rst_n_out(ring_count_rst_n));

  // Ring node

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_up;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        drop_toggle;
  logic        ack_toggle;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        core_up;

  ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .count_rst_n    (ring_count_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_up        (ring_up),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .drop_toggle    (drop_toggle),
    .ack_toggle     (ack_toggle),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata),
    .core_up        (core_up)
  );

  // Wires to the core with a settable delay each, so that a ring reset can reach the two
  // synchronizers on either side of a core edge
  realtime ring_up_delay = 0.0;
  realtime drop_delay = 0.0;
  logic    ring_up_wire = 1'b0;
  logic    drop_wire = 1'b0;

  always @(ring_up) begin
    ring_up_wire <= #(ring_up_delay) ring_up;
  end

  always @(drop_toggle) begin
    drop_wire <= #(drop_delay) drop_toggle;
  end

  // Core side

  logic         init_busy;
  logic         pfb_enable;
  logic         dl_clear;
  logic         cs_clear;
  logic         tag_clear;
  logic         dl_clear_done = 1'b0;
  logic         cs_clear_done = 1'b0;
  logic         tag_clear_done = 1'b0;

  logic         cfg_capture_en;
  logic         cfg_learn_en;
  logic [15:0]  cfg_age_tick;
  logic         cfg_pkt_parity_inject;
  logic         cfg_lrec_parity_inject;
  logic [31:0]  frame_count = 32'h1234_5678;

  logic         lt_req;
  logic [1:0]   lt_op;
  logic [7:0]   lt_index;
  logic [31:0]  lt_wtag;
  logic [111:0] lt_wdata;
  logic         lt_inject_parity;
  logic         lt_done = 1'b0;
  logic [31:0]  lt_rtag = '0;
  logic         lt_rvalid_way = 1'b0;
  logic [111:0] lt_rdata = '0;
  logic         lt_rparity_err = 1'b0;

  logic         pkt_drop_inc = 1'b0;
  logic         det_count_inc = 1'b0;

  init_seq u_init (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .init_busy      (init_busy),
    .pfb_enable     (pfb_enable),
    .dl_clear       (dl_clear),
    .cs_clear       (cs_clear),
    .tag_clear      (tag_clear),
    .dl_clear_done  (dl_clear_done),
    .cs_clear_done  (cs_clear_done),
    .tag_clear_done (tag_clear_done)
  );

  regfile u_regs (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .init_busy              (init_busy),
    .ring_up                (ring_up_wire),
    .req_toggle             (req_toggle),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .drop_toggle            (drop_wire),
    .ack_toggle             (ack_toggle),
    .rsp_status             (rsp_status),
    .rsp_rdata              (rsp_rdata),
    .core_up                (core_up),
    .cfg_capture_en         (cfg_capture_en),
    .cfg_learn_en           (cfg_learn_en),
    .cfg_age_tick           (cfg_age_tick),
    .cfg_pkt_parity_inject  (cfg_pkt_parity_inject),
    .cfg_lrec_parity_inject (cfg_lrec_parity_inject),
    .fifo_flush             (1'b0),
    .frame_count            (frame_count),
    .lt_req                 (lt_req),
    .lt_op                  (lt_op),
    .lt_index               (lt_index),
    .lt_wtag                (lt_wtag),
    .lt_wdata               (lt_wdata),
    .lt_inject_parity       (lt_inject_parity),
    .lt_done                (lt_done),
    .lt_rtag                (lt_rtag),
    .lt_rvalid_way          (lt_rvalid_way),
    .lt_rdata               (lt_rdata),
    .lt_rparity_err         (lt_rparity_err),
    .smp_lost_inc           (1'b0),
    .det_drop_inc           (1'b0),
    .pkt_drop_inc           (pkt_drop_inc),
    .ins_drop_inc           (1'b0),
    .lrec_perr_inc          (1'b0),
    .rec_sent_inc           (1'b0),
    .lk_miss_inc            (1'b0),
    .hop_miss_inc           (1'b0),
    .resync_ok_inc          (1'b0),
    .evict_inc              (1'b0),
    .insert_inc             (1'b0),
    .crc_bad_inc            (1'b0),
    .det_count_inc          (det_count_inc)
  );

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 12) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Units that answer the initialization and link-table requests

  int clear_delay = 90;
  int table_delay = 20;
  int table_requests = 0;
  logic [1:0]   table_op;
  logic [7:0]   table_index;
  logic [111:0] table_wdata;
  logic [31:0]  table_wtag;

  always @(posedge core_clk) begin
    if (dl_clear) begin
      fork
        begin
          repeat (40) @(posedge core_clk);
          dl_clear_done <= 1'b1;
          @(posedge core_clk);
          dl_clear_done <= 1'b0;
        end
      join_none
    end
    if (cs_clear) begin
      fork
        begin
          repeat (clear_delay) @(posedge core_clk);
          cs_clear_done <= 1'b1;
          @(posedge core_clk);
          cs_clear_done <= 1'b0;
        end
      join_none
    end
    if (tag_clear) begin
      fork
        begin
          repeat (64) @(posedge core_clk);
          tag_clear_done <= 1'b1;
          @(posedge core_clk);
          tag_clear_done <= 1'b0;
        end
      join_none
    end
  end

  logic lt_req_seen = 1'b0;

  always @(posedge core_clk) begin
    lt_req_seen <= lt_req;
    if (lt_req && !lt_req_seen) begin
      table_requests++;
      table_op    = lt_op;
      table_index = lt_index;
      table_wdata = lt_wdata;
      table_wtag  = lt_wtag;
      fork
        begin
          repeat (table_delay) @(posedge core_clk);
          lt_rtag        <= {table_wtag[31:8], table_index};
          lt_rdata       <= {table_wdata[111:8], table_index};
          lt_rvalid_way  <= 1'b1;
          lt_rparity_err <= table_index[0];
          lt_done        <= 1'b1;
          @(posedge core_clk);
          lt_done <= 1'b0;
        end
      join_none
    end
  end

  // Request monitor
  // Every access that the core executes must match one request that the node issued after
  // the last core reset, taken at the toggle level that the request set. A toggle that a
  // reset flips does not count as a request.
  bit          request_pending = 1'b0;
  logic        request_level;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  int          requests_issued = 0;
  int          requests_executed = 0;

  always @(req_toggle) begin
    if (ring_rst_n === 1'b1) begin
      request_pending = 1'b1;
      request_level   = req_toggle;
      request_write   = req_write;
      request_addr    = req_addr;
      request_data    = req_wdata;
      requests_issued++;
    end
  end

  always @(negedge core_rst_n) begin
    request_pending = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && u_regs.core_state == 3'd2) begin
      requests_executed++;
      if (!request_pending || u_regs.req_seen !== request_level) begin
        fail($sformatf("core executed %s %04h without a request from the node",
                       u_regs.command_write ? "write" : "read", u_regs.command_addr));
      end else if (u_regs.command_write !== request_write || u_regs.command_addr !== request_addr
                   || (request_write && u_regs.command_data !== request_data)) begin
        fail($sformatf("core executed %b %04h %08h, the node asked for %b %04h %08h", u_regs.command_write,
                       u_regs.command_addr, u_regs.command_data, request_write, request_addr, request_data));
      end
      request_pending = 1'b0;
    end
  end

  // Ring output monitor

  int          ring_cycle = 0;
  logic [55:0] out_frames [$];
  int          out_starts [$];
  logic [55:0] out_shift;
  int          out_count = 0;
  int          out_start = 0;
  int          out_cuts = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid) begin
      if (out_count == 0) begin
        out_start = ring_cycle;
      end
      out_shift[8*out_count +: 8] = ring_out_data;
      out_count++;
      if (out_count == 7) begin
        out_frames.push_back(out_shift);
        out_starts.push_back(out_start);
        out_count = 0;
      end
    end else if (out_count != 0) begin
      out_cuts++;
      out_count = 0;
    end
  end

  // Host driver

  int in_starts [$];

  function automatic logic [55:0] frame_of(input logic [1:0] op, input logic [5:0] hop,
                                           input logic [15:0] addr, input logic [31:0] data);
    return {data[7:0], data[15:8], data[23:16], data[31:24], addr[7:0], addr[15:8], op, hop};
  endfunction

  // Drives one frame from just after a rising edge and leaves ring_in as it is
  task automatic drive_frame(input logic [55:0] frame, input int length = 7);
    in_starts.push_back(ring_cycle + 1);
    for (int index = 0; index < length; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*index +: 8];
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic send_frame(input logic [55:0] frame, input int length = 7);
    @(posedge ring_clk);
    #1;
    drive_frame(frame, length);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic get_frame(output logic [55:0] frame, output int start, input int limit = 400);
    int waited = 0;
    while (out_frames.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (out_frames.size() == 0) begin
      fail("no frame on ring_out");
      frame = 'x;
      start = -1;
    end else begin
      frame = out_frames.pop_front();
      start = out_starts.pop_front();
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        input logic [1:0] want_status, input logic [31:0] want_data, input logic check_data = 1'b1);
    logic [55:0] frame;
    logic [55:0] response;
    int start;
    frame = frame_of({1'b0, write}, 6'd0, addr, data);
    send_frame(frame);
    get_frame(response, start);
    if (response[7:0] !== {6'b100000, want_status} || response[23:8] !== frame[23:8]) begin
      fail($sformatf("%s %04h: response %014h, expected status %0d", write ? "write" : "read", addr, response, want_status));
    end else if (check_data && response[55:24] !== frame_of(2'b00, 6'd0, 16'd0, want_data)[55:24]) begin
      fail($sformatf("%s %04h: data bytes %08h, expected %08h", write ? "write" : "read", addr,
                     response[55:24], frame_of(2'b00, 6'd0, 16'd0, want_data)[55:24]));
    end
  endtask

  // Counter hold reference
  // A CTRL write takes effect on the counters from the events of its execute cycle on. An
  // event is an increment input that is high at a rising edge of core_clk.
  logic hold_expected = 1'b0;
  int   pkt_drop_expected = 0;
  int   det_count_expected = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      hold_expected = 1'b0;
      pkt_drop_expected = 0;
      det_count_expected = 0;
    end else begin
      if (u_regs.core_state == 3'd2 && u_regs.command_write && u_regs.command_addr == 16'h0001) begin
        hold_expected = u_regs.command_data[2];
      end
      if (!hold_expected) begin
        pkt_drop_expected += pkt_drop_inc;
        det_count_expected += det_count_inc;
      end
    end
  end

  // Events on every cycle for PKT_DROP and on random cycles for DET_COUNT
  bit event_stream = 1'b0;

  always @(posedge core_clk) begin
    if (event_stream) begin
      pkt_drop_inc <= 1'b1;
      det_count_inc <= 1'($urandom_range(0, 1));
    end
  end

  task automatic stop_events();
    event_stream = 1'b0;
    pkt_drop_inc <= 1'b0;
    det_count_inc <= 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic check_counts();
    access(1'b0, 16'h0012, 32'h0, 2'd0, 32'(pkt_drop_expected));
    access(1'b0, 16'h001D, 32'h0, 2'd0, 32'(det_count_expected));
  endtask

  function automatic int count_drops();
    return int'(u_regs.counter_value[11]);
  endfunction

  task automatic wait_core_ready();
    int waited = 0;
    while ((init_busy || !u_ring.core_up_sync) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail("initialization did not finish");
    end
  endtask

  initial begin
    logic [55:0] frame;
    logic [55:0] response;
    int start;
    int latency;

    if ($test$plusargs("trace")) begin
      $dumpfile("ring_tb.fst");
      $dumpvars(0, ring_tb);
    end

    // Resets, then an access while the core initializes
    #100;
    core_rst_pin = 1'b1;
    ring_rst_pin = 1'b1;
    repeat (3) @(posedge ring_clk);
    access(1'b0, 16'h0000, 32'h0, 2'd1, 32'h0);
    wait_core_ready();

    // Plain reads and writes
    access(1'b0, 16'h0000, 32'h0, 2'd0, 32'hB1EC_0001);
    access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0003);
    access(1'b0, 16'h0003, 32'h0, 2'd0, 32'd1000);
    access(1'b0, 16'h0004, 32'h0, 2'd0, 32'h1234_5678);
    access(1'b0, 16'h0002, 32'h0, 2'd0, 32'h0);
    access(1'b1, 16'h0001, 32'h0000_0302, 2'd0, 32'h0000_0302);
    if (cfg_capture_en !== 1'b0 || cfg_learn_en !== 1'b1 || cfg_pkt_parity_inject !== 1'b1 || cfg_lrec_parity_inject !== 1'b1) begin
      fail("CTRL bits not at the configuration outputs");
    end
    access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0302);
    access(1'b1, 16'h0003, 32'h0001_0BB8, 2'd0, 32'h0001_0BB8);
    access(1'b0, 16'h0003, 32'h0, 2'd0, 32'h0000_0BB8);
    access(1'b0, 16'h0005, 32'h0, 2'd3, 32'h0, 1'b0);
    access(1'b0, 16'h001E, 32'h0, 2'd3, 32'h0, 1'b0);
    access(1'b1, 16'h0000, 32'h1, 2'd3, 32'h1);
    access(1'b1, 16'h0101, 32'h7, 2'd3, 32'h7);

    // Latency of a read, last command byte to first response byte
    send_frame(frame_of(2'b00, 6'd0, 16'h0000, 32'h0));
    latency = ring_cycle;
    get_frame(response, start);
    latency = start - latency;
    $display("read latency: %0d ring_clk cycles from the last command byte to the first response byte", latency);

    // Counters
    repeat (5) begin
      @(posedge core_clk);
      pkt_drop_inc <= 1'b1;
      @(posedge core_clk);
      pkt_drop_inc <= 1'b0;
    end
    det_count_inc <= 1'b1;
    repeat (3) @(posedge core_clk);
    det_count_inc <= 1'b0;
    repeat (4) @(posedge core_clk);
    access(1'b0, 16'h0012, 32'h0, 2'd0, 32'd5);
    access(1'b0, 16'h001D, 32'h0, 2'd0, 32'd3);
    access(1'b0, 16'h0010, 32'h0, 2'd0, 32'd0);
    check_counts();

    // Counter hold, with events in every cycle across the writes that set and clear it
    event_stream = 1'b1;
    repeat (20) @(posedge core_clk);
    access(1'b1, 16'h0001, 32'h0000_0306, 2'd0, 32'h0000_0306);
    access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0306);
    check_counts();
    repeat (50) @(posedge core_clk);
    check_counts();
    access(1'b1, 16'h0001, 32'h0000_0302, 2'd0, 32'h0000_0302);
    repeat (30) @(posedge core_clk);
    stop_events();
    check_counts();

    // Link-table write and read through the staging registers
    access(1'b1, 16'h0100, 32'h0000_00A5, 2'd0, 32'h0000_00A5);
    access(1'b1, 16'h0102, 32'h0302_0100, 2'd0, 32'h0302_0100);
    access(1'b1, 16'h0103, 32'h0706_0504, 2'd0, 32'h0706_0504);
    access(1'b1, 16'h0104, 32'h0B0A_0908, 2'd0, 32'h0B0A_0908);
    access(1'b1, 16'h0105, 32'hFFFF_0D0C, 2'd0, 32'hFFFF_0D0C);
    access(1'b1, 16'h0106, 32'hCAFE_F00D, 2'd0, 32'hCAFE_F00D);
    access(1'b0, 16'h0105, 32'h0, 2'd0, 32'h0000_0D0C);
    table_delay = 60;
    access(1'b1, 16'h0101, 32'h2, 2'd0, 32'h2);
    if (table_op !== 2'd1 || table_index !== 8'hA5 || table_wtag !== 32'hCAFE_F00D
        || table_wdata !== 112'h0D0C_0B0A_0908_0706_0504_0302_0100 || lt_inject_parity !== 1'b1) begin
      fail("link-table write request does not carry the staged fields");
    end
    access(1'b1, 16'h0101, 32'h1, 2'd0, 32'h1);
    if (table_op !== 2'd0) begin
      fail("link-table read has the wrong operation");
    end
    access(1'b0, 16'h0102, 32'h0, 2'd0, 32'h0302_01A5);
    access(1'b0, 16'h0106, 32'h0, 2'd0, 32'hCAFE_F0A5);
    access(1'b0, 16'h0107, 32'h0, 2'd0, 32'h0000_0003);
    access(1'b1, 16'h0101, 32'h3, 2'd0, 32'h3);
    if (table_op !== 2'd2 || table_requests != 3) begin
      fail("link-table invalidate not issued once");
    end
    table_delay = 20;

    // Forwarding: hop count less one, one cycle later, responses unchanged
    frame = frame_of(2'b00, 6'd3, 16'h0042, 32'h1122_3344);
    send_frame(frame);
    get_frame(response, start);
    if (response !== frame_of(2'b00, 6'd2, 16'h0042, 32'h1122_3344) || start != in_starts[$] + 1) begin
      fail($sformatf("forwarded read %014h at +%0d", response, start - in_starts[$]));
    end
    frame = frame_of(2'b10, 6'd2, 16'h0042, 32'h5566_7788);
    send_frame(frame);
    get_frame(response, start);
    if (response !== frame || start != in_starts[$] + 1) begin
      fail("response frame not forwarded unchanged");
    end
    frame = frame_of(2'b11, 6'd0, 16'h0001, 32'h0);
    send_frame(frame);
    get_frame(response, start);
    if (response !== frame) begin
      fail("reserved frame not forwarded unchanged");
    end
    frame = frame_of(2'b01, 6'd1, 16'h0001, 32'h0);
    send_frame(frame);
    get_frame(response, start);
    if (response !== frame_of(2'b01, 6'd0, 16'h0001, 32'h0)) begin
      fail("forwarded write does not carry hop 0");
    end
    if (cfg_capture_en !== 1'b0) begin
      fail("a forwarded write changed a register");
    end

    // Response behind a frame in passage, later frames delayed through the buffer
    start = count_drops();
    table_delay = 600;
    send_frame(frame_of(2'b01, 6'd0, 16'h0101, 32'h1));
    repeat (8) @(posedge ring_clk);
    send_frame(frame_of(2'b00, 6'd0, 16'h0000, 32'h0));
    repeat (10) @(posedge ring_clk);
    if (out_frames.size() != 0) begin
      fail("response or frame sent for a command while one was outstanding");
    end
    @(posedge ring_clk);
    #1;
    for (int index = 0; index < 24; index++) begin
      drive_frame(frame_of(2'b00, 6'd5, 16'(index), 32'(index * 3)));
      if (index % 5 == 4) begin
        ring_in_valid = 1'b0;
        repeat (index % 7) @(posedge ring_clk);
        #1;
      end
    end
    ring_in_valid = 1'b0;
    repeat (30) @(posedge ring_clk);
    if (out_frames.size() != 25 || out_cuts != 0) begin
      fail($sformatf("%0d frames and %0d cuts after the response race, expected 25 and 0", out_frames.size(), out_cuts));
    end
    begin
      int forwarded = 0;
      int delayed = 0;
      bit answered = 1'b0;
      while (out_frames.size() != 0) begin
        get_frame(frame, latency);
        if (frame[7:0] === 8'h80 && frame[23:8] === 16'h0101) begin
          answered = 1'b1;
        end else if (frame !== frame_of(2'b00, 6'd4, 16'(forwarded), 32'(forwarded * 3))) begin
          fail($sformatf("forwarded frame %0d is %014h", forwarded, frame));
          forwarded++;
        end else begin
          delayed += (latency != in_starts[forwarded + in_starts.size() - 24] + 1) ? 1 : 0;
          forwarded++;
        end
      end
      if (!answered || forwarded != 24 || delayed == 0) begin
        fail($sformatf("response %0d, %0d frames forwarded, %0d of them delayed", answered, forwarded, delayed));
      end
      $display("buffered forwarding: %0d of 24 frames left late behind the response", delayed);
    end
    repeat (20) @(posedge core_clk);
    if (count_drops() != start + 1) begin
      fail($sformatf("RING_DROP rose by %0d, expected 1", count_drops() - start));
    end
    table_delay = 20;

    // A cut frame is discarded and counted
    start = count_drops();
    send_frame(frame_of(2'b00, 6'd0, 16'h0000, 32'h0), 4);
    send_frame(frame_of(2'b00, 6'd2, 16'h0000, 32'h0), 3);
    repeat (30) @(posedge ring_clk);
    if (out_frames.size() != 0 || count_drops() != start + 2 || out_cuts != 1) begin
      fail($sformatf("cut frames: %0d frames out, %0d drops, %0d cut on ring_out", out_frames.size(),
                     count_drops() - start, out_cuts));
    end
    access(1'b0, 16'h001B, 32'h0, 2'd0, 32'(count_drops()));

    // Core reset in mid-access gives status error, then busy, then execution. A long
    // initialization keeps the next command inside it at either synchronizer delay.
    table_delay = 400;
    clear_delay = 300;
    access(1'b1, 16'h0001, 32'h0000_0007, 2'd0, 32'h0000_0007);
    send_frame(frame_of(2'b01, 6'd0, 16'h0101, 32'h1));
    repeat (10) @(posedge ring_clk);
    #3;
    core_rst_pin = 1'b0;
    #30;
    core_rst_pin = 1'b1;
    get_frame(response, start);
    if (response[7:0] !== 8'h82) begin
      fail($sformatf("access met by a core reset answered %02h, expected 82", response[7:0]));
    end
    table_delay = 20;
    access(1'b0, 16'h0000, 32'h0, 2'd1, 32'h0);
    wait_core_ready();
    clear_delay = 90;
    access(1'b0, 16'h0012, 32'h0, 2'd0, 32'd0);
    access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0003);

    // The reset cleared counter_hold, so the counters count again
    event_stream = 1'b1;
    repeat (40) @(posedge core_clk);
    stop_events();
    check_counts();
    repeat (2000) @(posedge core_clk);
    if (lt_req !== 1'b0) begin
      fail("link-table request left over from before the core reset");
    end

    // Core reset while the ring is idle, after a write that must not be replayed,
    // for both values of the request toggle; access at the first ring edge after it
    for (int round = 0; round < 2; round++) begin
      start = table_requests;
      access(1'b1, 16'h0101, 32'h1, 2'd0, 32'h1);
      if (round == 1) begin
        access(1'b0, 16'h0000, 32'h0, 2'd0, 32'hB1EC_0001);
      end
      access(1'b1, 16'h0001, 32'h0000_0300, 2'd0, 32'h0000_0300);
      @(posedge ring_clk);
      #2;
      core_rst_pin = 1'b0;
      #100;
      core_rst_pin = 1'b1;
      @(posedge core_clk);
      @(posedge core_clk);
      access(1'b0, 16'h0000, 32'h0, 2'd1, 32'h0);
      wait_core_ready();
      access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0003);
      if (table_requests != start + 1) begin
        fail("a request was replayed after the core reset");
      end
    end

    // Core reset swept across the acknowledge of a read. The answer is either an error or
    // the value read, never a cleared response word taken as valid.
    for (int step = 0; step < 26; step++) begin
      logic [55:0] command;
      command = frame_of(2'b00, 6'd0, 16'h0000, 32'h0);
      fork
        send_frame(command);
        begin
          @(ack_toggle);
          #(1.3 + 5.0 * step);
          core_rst_pin = 1'b0;
          #20;
          core_rst_pin = 1'b1;
        end
      join
      get_frame(response, start);
      if (response[7:0] === 8'h80) begin
        if (response[55:24] !== frame_of(2'b00, 6'd0, 16'd0, 32'hB1EC_0001)[55:24]) begin
          fail($sformatf("read of ID with a core reset %0d ns after the acknowledge answered done with %014h",
                         1 + 5 * step, response));
        end
      end else if (response[7:0] !== 8'h82) begin
        fail($sformatf("read of ID with a core reset %0d ns after the acknowledge answered %02h",
                       1 + 5 * step, response[7:0]));
      end
      wait_core_ready();
    end

    // Short core reset swept across the request of a write to CTRL. Whatever the answer,
    // the reset leaves CTRL at its reset value, so the write never lands after it.
    for (int step = 0; step < 26; step++) begin
      fork
        send_frame(frame_of(2'b01, 6'd0, 16'h0001, 32'h0000_0300));
        begin
          @(posedge ring_clk);
          #(160.0 + 6.0 * step);
          core_rst_pin = 1'b0;
          #20;
          core_rst_pin = 1'b1;
        end
      join
      get_frame(response, start);
      if (response[7:0] !== 8'h80 && response[7:0] !== 8'h81 && response[7:0] !== 8'h82) begin
        fail($sformatf("write of CTRL met by a core reset answered %02h", response[7:0]));
      end
      wait_core_ready();
      repeat (3) @(posedge ring_clk);
      if (cfg_capture_en !== 1'b1 || cfg_learn_en !== 1'b1 || cfg_pkt_parity_inject !== 1'b0) begin
        fail($sformatf("CTRL keeps a write that met a core reset %0d ns from its last byte (status %0d)",
                       6 * step - 120, response[1:0]));
      end
    end

    // Ring reset in mid-access: no response, no replay, next access works
    table_delay = 100;
    start = table_requests;
    send_frame(frame_of(2'b01, 6'd0, 16'h0101, 32'h1));
    repeat (4) @(posedge ring_clk);
    #3;
    ring_rst_pin = 1'b0;
    #50;
    ring_rst_pin = 1'b1;
    // First edge at which the node is out of reset is the third rising edge after the pin
    @(posedge ring_clk);
    #1;
    access(1'b0, 16'h0000, 32'h0, 2'd0, 32'hB1EC_0001);
    repeat (200) @(posedge ring_clk);
    if (out_frames.size() != 0) begin
      fail("stray frame after the ring reset");
    end
    if (table_requests != start + 1) begin
      fail($sformatf("%0d link-table requests after the ring reset, expected 1", table_requests - start));
    end
    access(1'b0, 16'h0003, 32'h0, 2'd0, 32'd1000);
    table_delay = 20;

    // Ring reset while idle with the request toggle at 1, at several phases of core_clk
    start = requests_executed;
    for (int round = 0; round < 16; round++) begin
      access(1'b1, 16'h0003, 32'(200 + round), 2'd0, 32'(200 + round));
      if (req_toggle !== 1'b1) begin
        access(1'b0, 16'h0000, 32'h0, 2'd0, 32'hB1EC_0001);
      end
      repeat (2) @(posedge ring_clk);
      #(1.0 + 0.45 * round);
      ring_rst_pin = 1'b0;
      #45;
      ring_rst_pin = 1'b1;
      repeat (3) @(posedge ring_clk);
    end
    access(1'b0, 16'h0003, 32'h0, 2'd0, 32'd215);

    // Ring reset of an idle ring with the drop toggle at 1. The toggle reaches the core 0.1 ns
    // before a core edge and ring_up 0.1 ns after it in order 0, and the other way round in order 1.
    // A frame lost to the reset is not a discarded frame, so RING_DROP must not move in either order.
    for (int order = 0; order < 2; order++) begin
      for (int frame_count = 0; frame_count < 2 && drop_toggle !== 1'b1; frame_count++) begin
        send_frame(frame_of(2'b00, 6'd0, 16'h0000, 32'h0), 4);
        repeat (30) @(posedge ring_clk);
      end
      if (drop_toggle !== 1'b1) begin
        fail("drop toggle not at 1 after two cut frames");
      end
      start = count_drops();
      access(1'b0, 16'h001B, 32'h0, 2'd0, 32'(start));
      repeat (10) @(posedge ring_clk);
      ring_up_delay = order == 0 ? 0.2 : 0.0;
      drop_delay = order == 0 ? 0.0 : 0.2;
      @(posedge core_clk);
      #7.042;
      ring_rst_pin = 1'b0;
      #45;
      ring_rst_pin = 1'b1;
      repeat (3) @(posedge ring_clk);
      ring_up_delay = 0.0;
      drop_delay = 0.0;
      if (count_drops() != start) begin
        fail($sformatf("RING_DROP rose by %0d at a ring reset in order %0d", count_drops() - start, order));
      end
      access(1'b0, 16'h001B, 32'h0, 2'd0, 32'(start));
    end

    // A frame cut after its third byte and a ring reset 0.5 to 12.5 ns after the edge that
    // discards it, with ring_up reaching the core first and then the drop toggle first.
    // Every discard must be counted.
    for (int order = 0; order < 2; order++) begin
      ring_up_delay = order == 0 ? 0.0 : 3.0;
      drop_delay = order == 0 ? 3.0 : 0.0;
      for (int step = 0; step <= 20; step++) begin
        start = count_drops();
        send_frame(frame_of(2'b00, 6'd0, 16'h0002, 32'h0), 3);
        @(posedge ring_clk);
        #(0.5 + 0.6 * step);
        ring_rst_pin = 1'b0;
        #100;
        ring_rst_pin = 1'b1;
        repeat (3) @(posedge ring_clk);
        if (count_drops() != start + 1) begin
          fail($sformatf("RING_DROP rose by %0d for a discard %0.1f ns before a ring reset in order %0d",
                         count_drops() - start, 0.5 + 0.6 * step, order));
        end
      end
      ring_up_delay = 0.0;
      drop_delay = 0.0;
    end

    // Ring reset in each handshake phase
    for (int delay = 0; delay < 12; delay++) begin
      send_frame(frame_of(2'b01, 6'd0, 16'h0003, 32'(100 + delay)));
      repeat (delay / 3) @(posedge ring_clk);
      #(1 + (delay % 3) * 11);
      ring_rst_pin = 1'b0;
      #45;
      ring_rst_pin = 1'b1;
      repeat (3) @(posedge ring_clk);
      out_frames.delete();
      out_starts.delete();
      access(1'b0, 16'h0000, 32'h0, 2'd0, 32'hB1EC_0001);
    end
    if (out_cuts > 12) begin
      fail("ring_out cut more often than the ring resets explain");
    end

    repeat (20) @(posedge ring_clk);
    if (out_frames.size() != 0) begin
      fail("unexpected frames at the end");
    end
    $display("%0d requests issued, %0d executed", requests_issued, requests_executed);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
