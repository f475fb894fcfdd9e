// Core side of the ring handshake, with the configuration, link-table access and counters.
// A ring request is taken when its synchronized toggle differs from the last one seen,
// executed from core-domain copies of the held payload, and answered by toggling the
// acknowledge with the status and read data held beside it. The seen toggle follows
// the request toggle while the ring is down, for two cycles after it comes up, and
// until the core is up after its own reset, so that a reset of either side never
// looks like a new request.

module regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,

  input  logic         ring_up,
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         drop_toggle,
  output logic         ack_toggle,
  output logic [1:0]   rsp_status,
  output logic [31:0]  rsp_rdata,
  output logic         core_up,

  output logic         cfg_capture_en,
  output logic         cfg_learn_en,
  output logic [15:0]  cfg_age_tick,
  output logic         cfg_pkt_parity_inject,
  output logic         cfg_lrec_parity_inject,

  input  logic         fifo_flush,
  input  logic [31:0]  frame_count,

  output logic         lt_req,
  output logic [1:0]   lt_op,
  output logic [7:0]   lt_index,
  output logic [31:0]  lt_wtag,
  output logic [111:0] lt_wdata,
  output logic         lt_inject_parity,
  input  logic         lt_done,
  input  logic [31:0]  lt_rtag,
  input  logic         lt_rvalid_way,
  input  logic [111:0] lt_rdata,
  input  logic         lt_rparity_err,

  input  logic         smp_lost_inc,
  input  logic         det_drop_inc,
  input  logic         pkt_drop_inc,
  input  logic         ins_drop_inc,
  input  logic         lrec_perr_inc,
  input  logic         rec_sent_inc,
  input  logic         lk_miss_inc,
  input  logic         hop_miss_inc,
  input  logic         resync_ok_inc,
  input  logic         evict_inc,
  input  logic         insert_inc,
  input  logic         crc_bad_inc,
  input  logic         det_count_inc
);

  localparam logic [2:0] CORE_IDLE    = 3'd0;
  localparam logic [2:0] CORE_CONFIRM = 3'd1;
  localparam logic [2:0] CORE_EXECUTE = 3'd2;
  localparam logic [2:0] CORE_TABLE   = 3'd3;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'hB1EC_0001;

  // Ring-domain signals

  logic req_sync;
  logic ring_up_sync;
  logic drop_sync;
  logic [1:0] ring_up_delay;
  logic ring_live;

  sync_cell u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_cell u_sync_ring (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_up),
    .q     (ring_up_sync)
  );

  sync_cell u_sync_drop (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_up_delay <= '0;
      core_up       <= 1'b0;
    end else begin
      ring_up_delay <= {ring_up_delay[0], ring_up_sync};
      core_up       <= !init_busy;
    end
  end

  assign ring_live = ring_up_sync && ring_up_delay[0] && ring_up_delay[1];

  // Registers

  logic [1:0]        lt_status_word;
  logic [13:0]       count_pulse;
  logic [13:0][31:0] counter_value;
  logic              counter_hold;
  logic              drop_seen;
  logic              drop_change;

  assign lt_inject_parity = cfg_lrec_parity_inject;

  // Link-table result stage
  // The matcher stands about 2 mm east of here. Its result lands in these registers with
  // no logic in front, so the wire gets a whole cycle, and the sequencer uses it one cycle
  // later. The matcher's done pulse lasts one cycle and its result may change right after,
  // so the data is taken every cycle beside the pulse and not under its enable.
  logic         table_done;
  logic [31:0]  table_tag;
  logic         table_valid_way;
  logic [111:0] table_data;
  logic         table_parity_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done       <= 1'b0;
      table_tag        <= '0;
      table_valid_way  <= 1'b0;
      table_data       <= '0;
      table_parity_err <= 1'b0;
    end else begin
      table_done       <= lt_done;
      table_tag        <= lt_rtag;
      table_valid_way  <= lt_rvalid_way;
      table_data       <= lt_rdata;
      table_parity_err <= lt_rparity_err;
    end
  end

  // Access sequencer

  logic [2:0]  core_state;
  logic        req_seen;
  logic        abandoned;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_data;
  logic [31:0] read_value;
  logic [4:0]  read_source;
  logic [4:0]  address_source;
  logic        address_read;
  logic        address_write;
  logic        known_read;
  logic        known_write;
  logic        table_start;
  logic        table_read;

  // The address is taken when the request is first seen and decoded in CORE_CONFIRM, so the
  // read multiplexer in CORE_EXECUTE only sees a registered source code. Counters are 0 to 13.
  always_comb begin
    address_source = 5'd31;
    address_read   = 1'b1;
    case (command_addr)
      16'h0000: address_source = 5'd16;
      16'h0001: address_source = 5'd17;
      16'h0002: address_source = 5'd18;
      16'h0003: address_source = 5'd19;
      16'h0004: address_source = 5'd20;
      16'h0100: address_source = 5'd21;
      16'h0101: address_source = 5'd31;
      16'h0102: address_source = 5'd22;
      16'h0103: address_source = 5'd23;
      16'h0104: address_source = 5'd24;
      16'h0105: address_source = 5'd25;
      16'h0106: address_source = 5'd26;
      16'h0107: address_source = 5'd27;
      default: begin
        address_read = command_addr[15:4] == 12'h001 && command_addr[3:0] <= 4'hD;
        if (address_read) begin
          address_source = {1'b0, command_addr[3:0]};
        end
      end
    endcase
  end

  assign address_write = command_addr == 16'h0001 || command_addr == 16'h0003
                      || (command_addr[15:3] == 13'h0020 && command_addr[2:0] != 3'd7 && command_addr[2:0] != 3'd1);

  always_comb begin
    read_value = 32'd0;
    case (read_source)
      5'd16: read_value = ID_VALUE;
      5'd17: read_value = {22'd0, cfg_pkt_parity_inject, cfg_lrec_parity_inject, 5'd0, counter_hold, cfg_learn_en, cfg_capture_en};
      5'd18: read_value = {30'd0, fifo_flush, init_busy};
      5'd19: read_value = {16'd0, cfg_age_tick};
      5'd20: read_value = frame_count;
      5'd21: read_value = {24'd0, lt_index};
      5'd22: read_value = lt_wdata[31:0];
      5'd23: read_value = lt_wdata[63:32];
      5'd24: read_value = lt_wdata[95:64];
      5'd25: read_value = {16'd0, lt_wdata[111:96]};
      5'd26: read_value = lt_wtag;
      5'd27: read_value = {30'd0, lt_status_word};
      default: begin
        if (read_source <= 5'd13) begin
          read_value = counter_value[read_source[3:0]];
        end
      end
    endcase
  end
  assign table_start = core_state == CORE_EXECUTE && command_write && command_addr == 16'h0101
                    && command_data[31:2] == 30'd0 && command_data[1:0] != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state    <= CORE_IDLE;
      req_seen      <= 1'b0;
      abandoned     <= 1'b0;
      ack_toggle    <= 1'b0;
      command_write <= 1'b0;
      command_addr  <= '0;
      command_data  <= '0;
      read_source   <= 5'd31;
      known_read    <= 1'b0;
      known_write   <= 1'b0;
      lt_req        <= 1'b0;
      lt_op         <= '0;
      table_read    <= 1'b0;
    end else begin
      if (!ring_live || !core_up) begin
        req_seen <= req_sync;
      end

      case (core_state)
        // A request that the node sent just before it saw a core reset arrives during the
        // initialization. It has been answered with an error, so it must not run.
        CORE_IDLE: begin
          if (ring_live && core_up && req_sync != req_seen) begin
            command_addr <= req_addr;
            core_state   <= CORE_CONFIRM;
          end
        end

        // The request toggle and ring_up cross separately, so a ring reset can flip the
        // toggle one cycle before it drops ring_live; wait one cycle before believing it
        CORE_CONFIRM: begin
          if (ring_live) begin
            req_seen      <= req_sync;
            command_write <= req_write;
            command_data  <= req_wdata;
            read_source   <= address_source;
            known_read    <= address_read;
            known_write   <= address_write;
            core_state    <= CORE_EXECUTE;
          end else begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_EXECUTE: begin
          abandoned <= 1'b0;
          if (table_start) begin
            lt_req     <= 1'b1;
            lt_op      <= command_data[1:0] - 2'd1;
            table_read <= command_data[1:0] == 2'd1;
            core_state <= CORE_TABLE;
          end else begin
            ack_toggle <= !ack_toggle;
            core_state <= CORE_IDLE;
          end
        end

        CORE_TABLE: begin
          if (!ring_live) begin
            abandoned <= 1'b1;
          end
          if (table_done) begin
            lt_req     <= 1'b0;
            core_state <= CORE_IDLE;
            if (!abandoned && ring_live) begin
              ack_toggle <= !ack_toggle;
            end
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Response held beside the acknowledge
  // These have no reset on purpose. The node may be taking them after a real acknowledge
  // when a core reset arrives, and it sees that reset only two or three ring cycles later.
  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE && !table_start) begin
      rsp_status <= (command_write ? known_write : known_read) ? STATUS_OK : STATUS_UNKNOWN;
      rsp_rdata  <= read_value;
    end else if (core_state == CORE_TABLE && table_done && !abandoned && ring_live) begin
      rsp_status <= STATUS_OK;
      rsp_rdata  <= 32'd0;
    end
  end

  // Configuration and link-table staging registers

  logic write_strobe;

  assign write_strobe = core_state == CORE_EXECUTE && command_write;

  // Staging clock, running for a ring write and during a table access
  logic staging_clk;

  clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (write_strobe || core_state == CORE_TABLE || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_capture_en         <= 1'b1;
      cfg_learn_en           <= 1'b1;
      cfg_lrec_parity_inject <= 1'b0;
      cfg_pkt_parity_inject  <= 1'b0;
      counter_hold           <= 1'b0;
      cfg_age_tick           <= 16'd1000;
      lt_index               <= '0;
      lt_wtag                <= '0;
      lt_wdata               <= '0;
      lt_status_word         <= '0;
    end else begin
      if (write_strobe) begin
        case (command_addr)
          16'h0001: begin
            cfg_capture_en         <= command_data[0];
            cfg_learn_en           <= command_data[1];
            cfg_lrec_parity_inject <= command_data[8];
            cfg_pkt_parity_inject  <= command_data[9];
            counter_hold           <= command_data[2];
          end
          16'h0003: cfg_age_tick            <= command_data[15:0];
          16'h0100: lt_index                <= command_data[7:0];
          16'h0102: lt_wdata[31:0]          <= command_data;
          16'h0103: lt_wdata[63:32]         <= command_data;
          16'h0104: lt_wdata[95:64]         <= command_data;
          16'h0105: lt_wdata[111:96]        <= command_data[15:0];
          16'h0106: lt_wtag                 <= command_data;
          default: begin
          end
        endcase
      end
      if (core_state == CORE_TABLE && table_done && table_read) begin
        lt_wtag        <= table_tag;
        lt_wdata       <= table_data;
        lt_status_word <= {table_parity_err, table_valid_way};
      end
    end
  end

  // Event counters, cleared only by the core reset
  // The ring's drop toggle is cleared only by the core reset too, so every change of it is a
  // discard, also one that crosses after the ring has been reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen   <= 1'b0;
      drop_change <= 1'b0;
    end else begin
      drop_seen   <= drop_sync;
      drop_change <= drop_sync != drop_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= {det_count_inc, crc_bad_inc, drop_change, insert_inc, evict_inc, resync_ok_inc,
                      hop_miss_inc, lk_miss_inc, rec_sent_inc, lrec_perr_inc, ins_drop_inc,
                      pkt_drop_inc, det_drop_inc, smp_lost_inc};
    end
  end

  // Counter clock, running in a cycle with any count pulse unless the counters are held
  logic counter_clk;

  clock_gate u_gate_counters (
    .clk         (clk),
    .enable      ((|count_pulse || !rst_n) && !counter_hold),
    .test_enable (1'b0),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_value <= '0;
    end else begin
      for (int index = 0; index < 14; index++) begin
        if (count_pulse[index]) begin
          counter_value[index] <= counter_value[index] + 32'd1;
        end
      end
    end
  end

endmodule
