// Unit testbench of the sample front end: smp_capture, sample_fifo, pfb_filter and dft40

`timescale 1ns / 1ps

module frontend_tb #(
  parameter int TAPS = 5
);

  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_CASES = 8;
  localparam int CASE_TIMEOUT_NS = 60000;

  // Clocks: 80 MHz and 140 MHz with an odd phase between them
  logic smp_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #1.3;
    forever #6.25 smp_clk = ~smp_clk;
  end

  always #3.571 core_clk = ~core_clk;

  // Resets through the block's synchronizers
  logic smp_rst_pin = 1'b0;
  logic core_rst_pin = 1'b0;
  logic smp_rst_n;
  logic core_rst_n;

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  logic smp_count_rst_n;

  reset_sync u_rst_smp_count (
    .clk       (smp_clk),
    .rst_n_in  (core_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (smp_count_rst_n)
  );

  // Device under test
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        take;
  logic        sample_valid;
  logic [15:0] sample_data;
  logic        pfb_enable;
  logic        fifo_rd_en;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_restart;
  logic        fifo_flush;
  logic        smp_lost_inc;
  logic        dl_clear;
  logic        dl_clear_done;
  logic        dft_ready;
  logic        pfb_valid;
  logic [5:0]  pfb_branch;
  logic [15:0] pfb_re;
  logic [15:0] pfb_im;
  logic [31:0] pfb_frame;
  logic [31:0] frame_count;
  logic        ch_valid;
  logic [5:0]  ch_index;
  logic [15:0] ch_re;
  logic [15:0] ch_im;
  logic [31:0] ch_frame;

  smp_capture u_smp (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .take         (take),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  sample_fifo u_fifo (
    .wr_clk         (smp_clk),
    .wr_rst_n       (smp_rst_n),
    .wr_count_rst_n (smp_count_rst_n),
    .wr_valid       (sample_valid),
    .wr_data        (sample_data),
    .wr_take        (take),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_rst_n),
    .fifo_release   (pfb_enable),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_valid  (fifo_rd_valid),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_restart   (fifo_restart),
    .fifo_flush     (fifo_flush),
    .smp_lost_inc   (smp_lost_inc)
  );

  pfb_filter #(
    .TAPS (TAPS)
  ) u_pfb (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pfb_enable    (pfb_enable),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_restart  (fifo_restart),
    .fifo_rd_en    (fifo_rd_en),
    .dl_clear      (dl_clear),
    .dl_clear_done (dl_clear_done),
    .dft_ready     (dft_ready),
    .pfb_valid     (pfb_valid),
    .pfb_branch    (pfb_branch),
    .pfb_re        (pfb_re),
    .pfb_im        (pfb_im),
    .pfb_frame     (pfb_frame),
    .frame_count   (frame_count)
  );

  dft40 u_dft (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .pfb_valid  (pfb_valid),
    .pfb_branch (pfb_branch),
    .pfb_re     (pfb_re),
    .pfb_im     (pfb_im),
    .pfb_frame  (pfb_frame),
    .dft_ready  (dft_ready),
    .ch_valid   (ch_valid),
    .ch_index   (ch_index),
    .ch_re      (ch_re),
    .ch_im      (ch_im),
    .ch_frame   (ch_frame)
  );

  // Initialization after a core reset, as init_seq does it
  logic [3:0] init_count;
  logic       init_started;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_count   <= 4'd0;
      init_started <= 1'b0;
      dl_clear     <= 1'b0;
      pfb_enable   <= 1'b0;
    end else begin
      dl_clear <= 1'b0;
      if (init_count != 4'd15) begin
        init_count <= init_count + 4'd1;
      end else if (!init_started) begin
        init_started <= 1'b1;
        dl_clear     <= 1'b1;
      end
      if (dl_clear_done) begin
        pfb_enable <= 1'b1;
      end
    end
  end

  // Vectors
  string       vectors;
  logic [15:0] samples [MAX_SAMPLES];
  logic [31:0] expected [MAX_SAMPLES];
  logic [31:0] info [1 + MAX_CASES];
  int          case_count;
  int          case_first [MAX_CASES];
  int          case_length [MAX_CASES];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/frontend";
    end
    for (int index = 0; index <= MAX_CASES; index++) begin
      info[index] = 32'hFFFF_FFFF;
    end
    $readmemh({vectors, "/info.hex"}, info);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/expected.hex"}, expected);
    case_count = int'(info[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: cannot read %s/info.hex", vectors);
      $finish;
    end
    for (int index = 0; index < case_count; index++) begin
      case_length[index] = int'(info[1 + index]);
      case_first[index] = (index == 0) ? 0 : case_first[index-1] + case_length[index-1];
    end
  end

  // Sample driver: the case starts again at sample 0 whenever the FIFO starts taking samples
  int   current_case = 0;
  bit   feeding = 1'b0;
  int   next_sample = 0;
  logic take_seen = 1'b0;

  bit          counting = 1'b0;
  logic [15:0] sample_count = 16'd0;

  // A count in place of the case makes every sample unique for the FIFO scoreboard
  always @(negedge smp_clk) begin
    if (feeding && take && !take_seen) begin
      next_sample = 0;
    end
    take_seen <= take;
    if (counting) begin
      sample_count   <= sample_count + 16'd1;
      {smp_i, smp_q} <= sample_count;
    end else if (feeding && take && next_sample < case_length[current_case]) begin
      {smp_i, smp_q} <= samples[case_first[current_case] + next_sample];
      next_sample = next_sample + 1;
    end else begin
      {smp_i, smp_q} <= 16'd0;
    end
  end

  // Frame numbering: the first branch 0 after a FIFO restart opens frame 0 of the case
  logic [31:0] base_frame = 32'd0;
  bit          base_pending = 1'b0;
  int          skip_frames = 0;

  always @(posedge core_clk) begin
    if (fifo_restart) begin
      base_pending <= 1'b1;
    end else if (base_pending && pfb_valid && pfb_branch == 6'd0) begin
      base_frame   <= pfb_frame;
      base_pending <= 1'b0;
    end
  end

  // Checker
  int    errors = 0;
  int    frames_checked = 0;
  int    lost_pulses = 0;
  int    lost_samples = 0;
  int    case_frames_done = 0;
  bit    case_done = 1'b0;
  int    expected_index = 0;
  logic  last_valid = 1'b0;

  always @(posedge core_clk) begin
    int frame_offset;
    int position;
    if (smp_lost_inc) begin
      lost_pulses = lost_pulses + 1;
    end

    // A core reset may cut a frame short
    if (!core_rst_n) begin
      expected_index = 0;
    end

    if (ch_valid) begin
      if (int'(ch_index) != expected_index || (ch_index != 6'd0 && !last_valid)) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("%t channel order broken: index %0d, expected %0d", $realtime, ch_index, expected_index);
        end
      end
      expected_index = (ch_index == 6'd39) ? 0 : int'(ch_index) + 1;
      frame_offset = int'(ch_frame - base_frame);
      if (feeding && !base_pending && frame_offset >= skip_frames
          && frame_offset < case_length[current_case] / 40) begin
        position = case_first[current_case] + 40 * frame_offset + int'(ch_index);
        if ({ch_re, ch_im} !== expected[position]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("%t case %0d frame %0d channel %0d: got %h %h, expected %h %h", $realtime,
                     current_case, frame_offset, ch_index, ch_re, ch_im,
                     expected[position][31:16], expected[position][15:0]);
          end
        end
        if (ch_index == 6'd39) begin
          frames_checked = frames_checked + 1;
          case_frames_done = frame_offset + 1;
          if (frame_offset == case_length[current_case] / 40 - 1) begin
            case_done = 1'b1;
          end
        end
      end
    end
    last_valid <= ch_valid;
  end

  // Samples that met a full FIFO, each of which must give one smp_lost_inc pulse
  realtime last_core_edge = 0.0;
  realtime last_loss = -1.0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  always @(posedge smp_clk) begin
    if (smp_rst_n === 1'b1 && u_fifo.run_state === 1'b1 && sample_valid === 1'b1 && u_fifo.full === 1'b1) begin
      lost_samples = lost_samples + 1;
      last_loss = $realtime;
    end
  end

  // FIFO scoreboard
  // Every sample that the core reads must be the oldest one written since the write side last
  // cleared its pointer. While a side runs, the pointer that it sees through its synchronizers
  // must be one that the other side really held in the last 60 ns. A mix of old and new bits
  // means that a clear or a reset reached a synchronizer in use.
  localparam realtime POINTER_WINDOW = 60.0;

  logic [15:0] fifo_model [$];
  int          fifo_errors = 0;
  int          fifo_reads = 0;
  logic [4:0]  wr_gray_values [$];
  realtime     wr_gray_ends [$];
  logic [4:0]  rd_gray_values [$];
  realtime     rd_gray_ends [$];

  always @(u_fifo.wr_gray) begin
    wr_gray_values.push_back(u_fifo.wr_gray);
    wr_gray_ends.push_back(-1.0);
    if (wr_gray_values.size() > 1) begin
      wr_gray_ends[wr_gray_ends.size() - 2] = $realtime;
    end
    if (wr_gray_values.size() > 32) begin
      void'(wr_gray_values.pop_front());
      void'(wr_gray_ends.pop_front());
    end
  end

  always @(u_fifo.rd_gray) begin
    rd_gray_values.push_back(u_fifo.rd_gray);
    rd_gray_ends.push_back(-1.0);
    if (rd_gray_values.size() > 1) begin
      rd_gray_ends[rd_gray_ends.size() - 2] = $realtime;
    end
    if (rd_gray_values.size() > 32) begin
      void'(rd_gray_values.pop_front());
      void'(rd_gray_ends.pop_front());
    end
  end

  function automatic bit held_recently(logic [4:0] value, logic [4:0] values [$], realtime ends [$]);
    for (int index = values.size() - 1; index >= 0; index--) begin
      if (ends[index] >= 0.0 && ends[index] < $realtime - POINTER_WINDOW) begin
        return 1'b0;
      end
      if (values[index] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge smp_clk) begin
    if (u_fifo.wr_clear) begin
      fifo_model.delete();
    end else if (u_fifo.write) begin
      fifo_model.push_back(u_fifo.wr_data);
    end
    if (smp_rst_n === 1'b1 && u_fifo.run_state === 1'b1
        && !held_recently(u_fifo.rd_gray_sync, rd_gray_values, rd_gray_ends)) begin
      fifo_errors++;
      $display("%t write side sees read pointer %b, which the core did not hold", $realtime, u_fifo.rd_gray_sync);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && u_fifo.read) begin
      fifo_reads++;
      if (fifo_model.size() == 0) begin
        fifo_errors++;
        $display("%t core read %h from an empty FIFO", $realtime, fifo_rd_data);
      end else if (fifo_model.pop_front() !== fifo_rd_data) begin
        fifo_errors++;
        $display("%t core read %h out of order", $realtime, fifo_rd_data);
      end
    end
    if (core_rst_n === 1'b1 && u_fifo.hold === 1'b0
        && !held_recently(u_fifo.wr_gray_sync, wr_gray_values, wr_gray_ends)) begin
      fifo_errors++;
      $display("%t core sees write pointer %b, which the write side did not hold", $realtime, u_fifo.wr_gray_sync);
    end
  end

  // No control output is unknown once its domain has left reset
  int unknown_controls = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && (^{fifo_rd_valid, fifo_rd_en, fifo_restart, fifo_flush, smp_lost_inc,
                                      dl_clear_done, dft_ready, pfb_valid, ch_valid}) === 1'bx) begin
      unknown_controls = unknown_controls + 1;
    end
    if (ch_valid === 1'b1 && (^{ch_index, ch_re, ch_im, ch_frame}) === 1'bx) begin
      unknown_controls = unknown_controls + 1;
    end
  end

  always @(posedge smp_clk) begin
    if (smp_rst_n === 1'b1 && (^{take, sample_valid}) === 1'bx) begin
      unknown_controls = unknown_controls + 1;
    end
  end

  // Scenario
  task automatic reset_both();
    feeding = 1'b0;
    #23.7;
    smp_rst_pin = 1'b0;
    #11.1;
    core_rst_pin = 1'b0;
    #95.3;
    core_rst_pin = 1'b1;
    #17.9;
    smp_rst_pin = 1'b1;
  endtask

  task automatic run_case(input int number, input int mid_reset);
    realtime start;
    current_case = number;
    reset_both();
    case_done = 1'b0;
    case_frames_done = 0;
    skip_frames = 0;
    feeding = 1'b1;
    start = $realtime;

    // Reset one domain alone in the middle of the case
    if (mid_reset != 0) begin
      wait (case_frames_done >= 5 || $realtime - start > CASE_TIMEOUT_NS);
      #31.4;
      if (mid_reset == 1) begin
        core_rst_pin = 1'b0;
        #40.3;
        core_rst_pin = 1'b1;
      end else begin
        // The filter history keeps the old samples, so the first TAPS - 1 frames are not compared
        skip_frames = TAPS - 1;
        smp_rst_pin = 1'b0;
        #40.3;
        smp_rst_pin = 1'b1;
      end
      case_done = 1'b0;
    end

    wait (case_done || $realtime - start > CASE_TIMEOUT_NS);
    if (!case_done) begin
      errors = errors + 1;
      $display("%t case %0d timed out after %0d frames", $realtime, number, case_frames_done);
    end
    #200;
    $display("case %0d done: %0d frames compared, mid reset %0d", number, case_frames_done - skip_frames, mid_reset);
  endtask

  // Resets of each side alone and of both, overlapping, at many pointer values and phases.
  // Only the FIFO scoreboard and the control outputs are checked here.
  task automatic reset_storm();
    int reads_before;
    int restarts = 0;
    reset_both();
    counting = 1'b1;
    for (int round = 0; round < 36; round++) begin
      reads_before = fifo_reads;
      wait (!fifo_flush);
      #(97.0 + 13.3 * (round % 11) + 0.71 * round);
      case (round % 3)
        0: begin
          smp_rst_pin = 1'b0;
          #(20.0 + 3.1 * (round % 5));
          smp_rst_pin = 1'b1;
        end
        1: begin
          core_rst_pin = 1'b0;
          #(9.0 + 2.3 * (round % 7));
          core_rst_pin = 1'b1;
        end
        default: begin
          smp_rst_pin = 1'b0;
          #(4.4 * (round % 9));
          core_rst_pin = 1'b0;
          #(15.0 + 1.9 * (round % 4));
          smp_rst_pin = 1'b1;
          #(2.6 * (round % 6));
          core_rst_pin = 1'b1;
        end
      endcase

      // A second reset of the write side while the core waits to leave the flush
      if (round % 4 == 3) begin
        wait (clear_seen_by_core());
        #(7.0 * (round % 5) + 3.3);
        smp_rst_pin = 1'b0;
        #25.0;
        smp_rst_pin = 1'b1;
      end
      wait (!fifo_flush);
      restarts++;
      #300;
      if (fifo_reads == reads_before) begin
        errors = errors + 1;
        $display("%t no samples read after reset round %0d", $realtime, round);
      end
    end
    counting = 1'b0;
    $display("reset storm: %0d restarts, %0d samples read in all", restarts, fifo_reads);
  endtask

  // Samples lost at a full FIFO, then a sample reset a few ns after the edge that lost the
  // last of them. The core's reads are held off until the FIFO has been full for four samples
  // and a loss falls less than a quarter of a core period after a core_clk edge, where a
  // synchronizer may take the reset's flush state one edge before the lost toggle. The delay
  // steps by 0.3 ns from 0.1 to 7.6 ns, one core period, and every lost sample must be
  // counted once.
  task automatic lost_before_smp_reset();
    realtime delay;
    int lost_before;
    int uncounted = 0;
    reset_both();
    counting = 1'b1;
    for (int step = 0; step <= 25; step++) begin
      delay = 0.1 + 0.3 * step;
      wait (!fifo_flush);
      #(211.0 + 3.7 * step);
      lost_before = lost_samples;
      force u_fifo.fifo_rd_en = 1'b0;
      do begin
        @(posedge smp_clk);
        #0.01;
      end while (lost_samples < lost_before + 4 || last_loss != $realtime - 0.01
                 || last_loss - last_core_edge >= 1.78);
      #(delay - 0.01);
      smp_rst_pin = 1'b0;
      release u_fifo.fifo_rd_en;
      #37.5;
      smp_rst_pin = 1'b1;
      wait (!fifo_flush);
      #100;
      if (lost_pulses != lost_samples) begin
        errors = errors + 1;
        $display("%t %0d samples lost and %0d counted, sample reset %0.1f ns after the last loss", $realtime,
                 lost_samples, lost_pulses, delay);
        uncounted = uncounted + lost_samples - lost_pulses;
        lost_pulses = lost_samples;
      end
    end
    counting = 1'b0;
    $display("losses before a sample reset: %0d samples lost, %0d of them not counted", lost_samples, uncounted);
  endtask

  function automatic bit clear_seen_by_core();
    return u_fifo.clear_sync === 1'b1;
  endfunction

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

  initial begin
    #1;
    for (int number = 0; number < case_count; number++) begin
      run_case(number, number % 3);
    end
    reset_storm();
    if (lost_pulses != 0) begin
      errors = errors + 1;
      $display("sample FIFO reported %0d lost samples before the losses were provoked", lost_pulses);
    end
    lost_before_smp_reset();
    if (unknown_controls != 0) begin
      errors = errors + 1;
      $display("%0d cycles with an unknown control output", unknown_controls);
    end
    if (fifo_errors != 0 || fifo_reads == 0) begin
      errors = errors + fifo_errors + 1;
      $display("sample FIFO scoreboard: %0d errors in %0d reads", fifo_errors, fifo_reads);
    end
    $display("%0d frames compared, %0d samples read from the FIFO, %0d errors", frames_checked, fifo_reads, errors);
    if (errors == 0 && frames_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
