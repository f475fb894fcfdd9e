// Four-state check: after each reset, no control output of ble_capture is unknown

`timescale 1ns / 1ps

module xcheck_tb;

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        rec_ready = 1'b1;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;

  always #3.571 core_clk = ~core_clk;
  always #6.25 smp_clk = ~smp_clk;
  always #20 ring_clk = ~ring_clk;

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
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_ready      (rec_ready)
  );

  // samples
  always @(posedge smp_clk) begin
    smp_i <= $random;
    smp_q <= $random;
  end

  // output checks, armed a few cycles after each reset releases
  int errors = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  always @(negedge core_clk) begin
    if (core_armed) begin
      if ($isunknown(rec_valid) || $isunknown(scan_out)) begin
        errors++;
        $display("XCHECK FAIL %0t: rec_valid %b scan_out %b", $time, rec_valid, scan_out);
      end
      if (rec_valid === 1'b1 && ($isunknown(rec_last) || $isunknown(rec_data))) begin
        errors++;
        $display("XCHECK FAIL %0t: rec_last %b rec_data %h", $time, rec_last, rec_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $display("XCHECK FAIL %0t: ring_out_valid %b", $time, ring_out_valid);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        errors++;
        $display("XCHECK FAIL %0t: ring_out_data %h", $time, ring_out_data);
      end
      // The receive byte position has no reset and is set by an idle cycle on ring_in. An
      // unknown position would pass the output checks, since an unknown condition takes the
      // else branch in simulation.
      if ($isunknown(dut.u_ring.rx_position)) begin
        errors++;
        $display("XCHECK FAIL %0t: ring byte position %b", $time, dut.u_ring.rx_position);
      end
    end
  end

  // one ring frame: read of the ID register
  task automatic ring_read_id();
    logic [7:0] frame [7];
    frame = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  initial begin
    #100;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    core_armed = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_armed = 1'b1;
    repeat (300) @(posedge core_clk);
    ring_read_id();
    repeat (2000) @(posedge core_clk);

    // each reset alone
    core_armed = 1'b0;
    core_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    core_armed = 1'b1;
    repeat (600) @(posedge core_clk);
    smp_rst_n = 1'b0;
    #50;
    smp_rst_n = 1'b1;
    repeat (600) @(posedge core_clk);
    ring_armed = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_armed = 1'b1;
    ring_read_id();
    repeat (600) @(posedge core_clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
