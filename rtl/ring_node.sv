// Register ring node on ring_clk. Frames for other nodes pass from ring_in to ring_out
// through one register; a read or write for this node is handed to the core over a
// toggle handshake and answered with a response frame once the core acknowledges.
// A frame that cannot pass while a response or an earlier buffered frame is on the
// output waits in a one-frame buffer, and anything that does not fit is counted.

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        ring_up,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        drop_toggle,
  input  logic        ack_toggle,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata,
  input  logic        core_up
);

  localparam logic [1:0] ROUTE_SKIP   = 2'd0;
  localparam logic [1:0] ROUTE_LOCAL  = 2'd1;
  localparam logic [1:0] ROUTE_PASS   = 2'd2;
  localparam logic [1:0] ROUTE_BUFFER = 2'd3;

  localparam logic [1:0] OUT_IDLE     = 2'd0;
  localparam logic [1:0] OUT_PASS     = 2'd1;
  localparam logic [1:0] OUT_RESPONSE = 2'd2;
  localparam logic [1:0] OUT_BUFFER   = 2'd3;

  localparam logic [2:0] ACCESS_IDLE    = 3'd0;
  localparam logic [2:0] ACCESS_WAIT    = 3'd1;
  localparam logic [2:0] ACCESS_CONFIRM = 3'd2;
  localparam logic [2:0] ACCESS_READY   = 3'd3;
  localparam logic [2:0] ACCESS_SEND    = 3'd4;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Status from the core domain

  logic ack_sync;
  logic core_up_sync;

  sync_cell u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_cell u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // Frame receiver, working on the pins because forwarding takes exactly one cycle

  logic [2:0] rx_position;
  logic [1:0] rx_route;
  logic       rx_first;
  logic       rx_local;
  logic       rx_cut;
  logic       rx_done;
  logic [7:0] forward_byte;

  logic [1:0] out_source;
  logic [2:0] out_position;
  logic       out_free;
  logic [2:0] access_state;
  logic       response_ready;
  logic       buffer_full;
  logic       buffer_filling;
  logic       start_buffer;
  logic       start_response;
  logic       start_pass;
  logic [1:0] first_route;
  logic       drop_event;

  assign rx_first       = ring_in_valid && rx_position == 3'd0;
  assign rx_local       = !ring_in_data[7] && ring_in_data[5:0] == 6'd0;
  assign rx_cut         = !ring_in_valid && rx_position != 3'd0;
  assign rx_done        = ring_in_valid && rx_position == 3'd6;
  assign forward_byte   = ring_in_data[7] ? ring_in_data : {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};

  assign response_ready = access_state == ACCESS_READY;
  assign out_free       = out_source == OUT_IDLE || out_position == 3'd6;
  assign start_buffer   = out_free && buffer_full;
  assign start_response = out_free && !buffer_full && response_ready;
  assign start_pass     = out_free && !buffer_full && !response_ready && rx_first && !rx_local;

  always_comb begin
    first_route = ROUTE_SKIP;
    if (rx_local) begin
      first_route = access_state == ACCESS_IDLE ? ROUTE_LOCAL : ROUTE_SKIP;
    end else if (start_pass) begin
      first_route = ROUTE_PASS;
    end else if (!buffer_filling && (!buffer_full || start_buffer)) begin
      first_route = ROUTE_BUFFER;
    end
  end

  assign drop_event = (rx_first && first_route == ROUTE_SKIP) || (rx_cut && rx_route != ROUTE_SKIP);

  // The byte position has no reset, because the previous node can go on sending through a
  // ring reset of this one. It keeps the place of the frame in passage, whose rest is then
  // skipped, and an idle cycle on ring_in clears it after power-up.
  always_ff @(posedge clk) begin
    if (!ring_in_valid || rx_done) begin
      rx_position <= 3'd0;
    end else begin
      rx_position <= rx_position + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_route <= ROUTE_SKIP;
    end else if (rx_first) begin
      rx_route <= first_route;
    end
  end

  // The drop toggle belongs to the core's RING_DROP count and is cleared only with it, by the
  // core reset released on ring_clk. A ring reset leaves it alone, so a discard that has not
  // crossed yet when the ring is reset is still counted. While the ring is down ring_up is
  // low, and no frame is taken or discarded.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      drop_toggle <= 1'b0;
    end else begin
      drop_toggle <= drop_toggle ^ (ring_up && drop_event);
    end
  end

  // One-frame buffer

  logic [6:0][7:0] buffer_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full    <= 1'b0;
      buffer_filling <= 1'b0;
    end else begin
      if (rx_first && first_route == ROUTE_BUFFER) begin
        buffer_filling <= 1'b1;
      end else if (rx_cut || rx_done) begin
        buffer_filling <= 1'b0;
      end
      if (start_buffer) begin
        buffer_full <= 1'b0;
      end else if (rx_done && buffer_filling && rx_route == ROUTE_BUFFER) begin
        buffer_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_first && first_route == ROUTE_BUFFER) begin
      buffer_bytes[0] <= forward_byte;
    end else if (ring_in_valid && buffer_filling) begin
      buffer_bytes[rx_position] <= ring_in_data;
    end
  end

  // Command for this node and its handshake

  logic       ack_seen;
  logic [1:0] answer_status;
  logic [31:0] answer_data;
  logic        answer_read;
  logic [31:0] answer_word;
  logic [55:0] response_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state  <= ACCESS_IDLE;
      req_toggle    <= 1'b0;
      ack_seen      <= 1'b0;
      answer_status <= STATUS_OK;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          ack_seen <= ack_sync;
          if (rx_done && rx_route == ROUTE_LOCAL) begin
            if (core_up_sync) begin
              req_toggle   <= !req_toggle;
              access_state <= ACCESS_WAIT;
            end else begin
              answer_status <= STATUS_BUSY;
              access_state  <= ACCESS_READY;
            end
          end
        end

        ACCESS_WAIT: begin
          if (!core_up_sync) begin
            answer_status <= STATUS_ERROR;
            access_state  <= ACCESS_READY;
          end else if (ack_sync != ack_seen) begin
            ack_seen     <= ack_sync;
            access_state <= ACCESS_CONFIRM;
          end
        end

        // The acknowledge and the core status are synchronized separately, so a core
        // reset can show on the acknowledge one cycle before it shows on core_up
        ACCESS_CONFIRM: begin
          answer_status <= core_up_sync ? rsp_status : STATUS_ERROR;
          access_state  <= ACCESS_READY;
        end

        ACCESS_READY: begin
          if (start_response) begin
            access_state <= ACCESS_SEND;
          end
        end

        ACCESS_SEND: begin
          if (out_position == 3'd6) begin
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Payload registers are held while an access is outstanding and need no reset
  always_ff @(posedge clk) begin
    if (rx_first && first_route == ROUTE_LOCAL) begin
      req_write <= ring_in_data[6];
    end else if (ring_in_valid && rx_position != 3'd0 && rx_route == ROUTE_LOCAL && access_state == ACCESS_IDLE) begin
      {req_addr, req_wdata} <= {req_addr[7:0], req_wdata, ring_in_data};
    end
    if (access_state == ACCESS_CONFIRM) begin
      answer_data <= rsp_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_read <= 1'b0;
    end else if (access_state == ACCESS_CONFIRM) begin
      answer_read <= !req_write && core_up_sync && rsp_status == STATUS_OK;
    end else if (access_state == ACCESS_IDLE) begin
      answer_read <= 1'b0;
    end
  end

  assign answer_word    = answer_read ? answer_data : req_wdata;
  assign response_bytes = {answer_word[7:0], answer_word[15:8], answer_word[23:16], answer_word[31:24],
                           req_addr[7:0], req_addr[15:8], 6'b100000, answer_status};

  // Output register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_source     <= OUT_IDLE;
      out_position   <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (!out_free) begin
      out_position <= out_position + 3'd1;
      case (out_source)
        OUT_PASS: begin
          ring_out_valid <= ring_in_valid;
          ring_out_data  <= ring_in_valid ? ring_in_data : 8'h00;
          if (!ring_in_valid) begin
            out_source <= OUT_IDLE;
          end
        end
        OUT_RESPONSE: begin
          ring_out_data <= response_bytes[8*(out_position + 3'd1) +: 8];
        end
        default: begin
          ring_out_data <= buffer_bytes[out_position + 3'd1];
        end
      endcase
    end else begin
      out_position <= 3'd0;
      if (start_buffer) begin
        out_source     <= OUT_BUFFER;
        ring_out_valid <= 1'b1;
        ring_out_data  <= buffer_bytes[0];
      end else if (start_response) begin
        out_source     <= OUT_RESPONSE;
        ring_out_valid <= 1'b1;
        ring_out_data  <= response_bytes[7:0];
      end else if (start_pass) begin
        out_source     <= OUT_PASS;
        ring_out_valid <= 1'b1;
        ring_out_data  <= forward_byte;
      end else begin
        out_source     <= OUT_IDLE;
        ring_out_valid <= 1'b0;
        ring_out_data  <= 8'h00;
      end
    end
  end

endmodule
