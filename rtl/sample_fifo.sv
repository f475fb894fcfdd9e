// Sample FIFO from smp_clk to core_clk, 16 entries with Gray pointers
//
// A reset of either side puts both sides into flush, and each side clears its pointer only after
// the other side has shown, through a synchronized state flop, that it no longer samples it.
// The core side leaves the flush last and pulses fifo_restart, and the first sample taken after
// that is branch 0 of a frame.

module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_count_rst_n,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  output logic        wr_take,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        fifo_release,
  input  logic        fifo_rd_en,
  output logic        fifo_rd_valid,
  output logic [15:0] fifo_rd_data,
  output logic        fifo_restart,
  output logic        fifo_flush,
  output logic        smp_lost_inc
);

  localparam logic [2:0] WAIT_CYCLES = 3'd7;
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;
  localparam logic [3:0] CLEAR_AT = 4'd11;
  localparam logic [3:0] LEAVE_AT = 4'd15;

  function automatic logic [4:0] gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [15:0] storage [16];

  // Write side state, one flop per state so that every crossing leaves a flop
  logic       wait_state;
  logic       settle_state;
  logic       clear_state;
  logic       run_state;
  logic [2:0] state_count;
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic       lost_toggle;

  // Core side
  logic       hold;
  logic [3:0] leave_count;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic       lost_seen;

  // Write side synchronizers
  logic       hold_sync;
  logic [4:0] rd_gray_sync;

  sync_cell u_hold_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (hold),
    .q     (hold_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_gray_sync
    sync_cell u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

  // Core side synchronizers
  logic       wait_sync;
  logic       clear_sync;
  logic       lost_sync;
  logic [4:0] wr_gray_sync;

  sync_cell u_wait_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wait_state),
    .q     (wait_sync)
  );

  sync_cell u_clear_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (clear_state),
    .q     (clear_sync)
  );

  sync_cell u_lost_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (lost_toggle),
    .q     (lost_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_wr_gray_sync
    sync_cell u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  // Write side flush handshake
  logic wait_done;
  logic settle_done;
  logic wr_clear;
  logic full;
  logic write;

  assign wait_done = state_count == WAIT_CYCLES;
  assign settle_done = state_count == SETTLE_CYCLES;
  assign wr_clear = (wait_state && wait_done && hold_sync) || (run_state && hold_sync);
  assign full = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign write = run_state && wr_valid && !full;
  assign wr_take = run_state;

  // After its own reset the write side waits before it trusts hold_sync, because the
  // synchronizer shows its reset value and then a hold level that may already be stale
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wait_state   <= 1'b1;
      settle_state <= 1'b0;
      clear_state  <= 1'b0;
      run_state    <= 1'b0;
      state_count  <= 3'd0;
    end else begin
      if (wait_state) begin
        if (!wait_done) begin
          state_count <= state_count + 3'd1;
        end else if (hold_sync) begin
          wait_state   <= 1'b0;
          settle_state <= 1'b1;
          state_count  <= 3'd0;
        end
      end

      if (settle_state) begin
        state_count <= state_count + 3'd1;
        if (settle_done) begin
          settle_state <= 1'b0;
          clear_state  <= 1'b1;
        end
      end

      if (clear_state && !hold_sync) begin
        clear_state <= 1'b0;
        run_state   <= 1'b1;
      end

      if (run_state && hold_sync) begin
        run_state    <= 1'b0;
        settle_state <= 1'b1;
        state_count  <= 3'd0;
      end
    end
  end

  // Pointers have no reset on purpose: a reset must not change a value that the other domain
  // may be sampling, so they are cleared only inside the handshake
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write) begin
      wr_bin  <= wr_bin + 5'd1;
      wr_gray <= gray(wr_bin + 5'd1);
    end
  end

  // The lost toggle belongs to the core's SMP_LOST count and is cleared only with it, by the
  // core reset released on wr_clk. A sample reset leaves it alone, so a loss that has not
  // crossed yet when the flush begins is still counted.
  always_ff @(posedge wr_clk or negedge wr_count_rst_n) begin
    if (!wr_count_rst_n) begin
      lost_toggle <= 1'b0;
    end else if (run_state && wr_valid && full) begin
      lost_toggle <= ~lost_toggle;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_bin[3:0]] <= wr_data;
    end
  end

  // Core side flush handshake
  logic leave_ready;
  logic rd_clear;
  logic read;

  assign leave_ready = clear_sync && !wait_sync && fifo_release;
  assign rd_clear = hold && leave_ready && (leave_count == CLEAR_AT);
  assign fifo_rd_valid = !hold && (rd_gray != wr_gray_sync);
  assign fifo_rd_data = storage[rd_bin[3:0]];
  assign fifo_flush = hold;
  assign read = fifo_rd_en && fifo_rd_valid;

  // The core leaves the flush only after the write side has shown a cleared pointer for
  // LEAVE_AT cycles in a row; the read pointer is cleared four cycles before hold falls,
  // so that it has settled in the write side's synchronizers first
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      hold         <= 1'b1;
      leave_count  <= 4'd0;
      fifo_restart <= 1'b0;
    end else begin
      fifo_restart <= 1'b0;
      if (hold) begin
        if (!leave_ready) begin
          leave_count <= 4'd0;
        end else if (leave_count == LEAVE_AT) begin
          hold         <= 1'b0;
          leave_count  <= 4'd0;
          fifo_restart <= 1'b1;
        end else begin
          leave_count <= leave_count + 4'd1;
        end
      end else if (wait_sync && !clear_sync) begin
        hold <= 1'b1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (read) begin
      rd_bin  <= rd_bin + 5'd1;
      rd_gray <= gray(rd_bin + 5'd1);
    end
  end

  // Overflow events cross as a toggle, and every change is a lost sample
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      lost_seen    <= 1'b0;
      smp_lost_inc <= 1'b0;
    end else begin
      lost_seen    <= lost_sync;
      smp_lost_inc <= lost_sync != lost_seen;
    end
  end

endmodule
