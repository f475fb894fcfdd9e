// Register ring host: drives ring_in and collects every frame that leaves on ring_out

module ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  localparam int ResponseTimeout = 1000;

  localparam logic [1:0] OpRead = 2'b00;
  localparam logic [1:0] OpWrite = 2'b01;
  localparam logic [1:0] OpResponse = 2'b10;

  localparam logic [1:0] StatusDone = 2'd0;
  localparam logic [1:0] StatusBusy = 2'd1;
  localparam logic [1:0] StatusError = 2'd2;

  int     failures = 0;
  longint cycle = 0;

  // Frames are kept packed, byte 0 in bits [55:48]
  logic [55:0] received_frames [$];
  longint      received_cycles [$];
  logic [55:0] assembling;
  int          byte_count = 0;
  longint      first_byte_cycle;

  // Frames waiting for the driver, with the bytes to send (7, or fewer for a cut frame)
  // and whether valid stays high into the next frame
  logic [55:0] send_frames [$];
  int          send_bytes [$];
  bit          send_joined [$];
  int          frames_queued = 0;
  int          frames_sent = 0;
  longint      last_sent_cycle = 0;
  event        frame_queued;
  event        frame_sent;

  function automatic void fail(string reason);
    $display("BENCH FAIL ring: %s (at %0.3f us)", reason, $realtime / 1000.0);
    failures++;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      StatusDone: return "done";
      StatusBusy: return "busy";
      StatusError: return "error";
      default: return "unknown address";
    endcase
  endfunction

  // Output monitor. A ring reset that falls and rises between two edges still cuts the
  // frame on ring_out, so it is remembered until the next edge.
  bit reset_pulse = 1'b0;

  always @(negedge ring_rst_n) begin
    reset_pulse = 1'b1;
  end

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (!ring_rst_n || reset_pulse) begin
      if (out_valid) begin
        fail("ring_out_valid high while ring_rst_n is low");
      end
      byte_count = 0;
      reset_pulse = 1'b0;
    end else if (out_valid) begin
      if (byte_count == 0) begin
        first_byte_cycle = cycle;
      end
      assembling = {assembling[47:0], out_data};
      byte_count++;
      if (byte_count == 7) begin
        received_frames.push_back(assembling);
        received_cycles.push_back(first_byte_cycle);
        byte_count = 0;
      end
    end else if (byte_count != 0) begin
      fail($sformatf("ring_out_valid fell after %0d bytes of a frame", byte_count));
      byte_count = 0;
    end
  end

  // Frame driver. Bytes change on the falling edge, half a cycle from the node's sampling
  // edge, so the byte order never depends on the simulator's event order. The first byte of
  // a frame queued just after a rising edge is sampled on the next rising edge.

  initial begin
    logic [55:0] frame;
    int bytes;
    bit joined;
    in_valid = 1'b0;
    in_data = 8'h00;
    forever begin
      while (frames_queued == frames_sent) begin
        @(frame_queued);
      end
      frame = send_frames.pop_front();
      bytes = send_bytes.pop_front();
      joined = send_joined.pop_front();
      for (int k = 0; k < bytes; k++) begin
        @(negedge ring_clk);
        if (k == 0) begin
          last_sent_cycle = cycle;
        end
        in_valid = 1'b1;
        in_data = frame[55 - 8 * k -: 8];
      end
      if (!joined || send_frames.size() == 0) begin
        @(negedge ring_clk);
        in_valid = 1'b0;
        in_data = 8'h00;
      end
      frames_sent++;
      -> frame_sent;
    end
  end

  task automatic send(input logic [55:0] frame, input bit joined = 1'b0, input int bytes = 7);
    int ticket;
    send_frames.push_back(frame);
    send_bytes.push_back(bytes);
    send_joined.push_back(joined);
    frames_queued++;
    -> frame_queued;
    ticket = frames_queued;
    while (frames_sent < ticket) begin
      @(frame_sent);
    end
  endtask

  // Queues frames that must follow each other with valid held high
  function automatic void queue_joined(logic [55:0] frame, bit joined);
    send_frames.push_back(frame);
    send_bytes.push_back(7);
    send_joined.push_back(joined);
    frames_queued++;
    -> frame_queued;
  endfunction

  task automatic flush();
    while (frames_sent < frames_queued) begin
      @(frame_sent);
    end
  endtask

  task automatic wait_frame(input int timeout, output logic [55:0] frame, output longint stamp,
                            output bit arrived);
    for (int waited = 0; waited < timeout && received_frames.size() == 0; waited++) begin
      @(posedge ring_clk);
    end
    arrived = received_frames.size() != 0;
    frame = arrived ? received_frames.pop_front() : '0;
    stamp = arrived ? received_cycles.pop_front() : 0;
  endtask

  function automatic void expect_idle(string when);
    while (received_frames.size() != 0) begin
      fail($sformatf("unexpected frame %014h on ring_out %s", received_frames.pop_front(), when));
      void'(received_cycles.pop_front());
    end
  endfunction

  // Register access. Verilator expands a task at every call, so one server process owns
  // the command, the wait for the response and its checks, and the tasks below only post.

  localparam int KindAccess = 0;
  localparam int KindForward = 1;

  typedef struct {
    int          kind;
    logic [55:0] frame;
    logic [55:0] expected_frame;
    logic [1:0]  expected_status;
    logic [31:0] expected_value;
    bit          judged;
    bit          compare;
    int          timeout;
    string       name;
  } request_t;

  request_t    requests [$];
  int          requests_posted = 0;
  int          requests_done = 0;
  logic [1:0]  result_status;
  logic [31:0] result_data;
  bit          result_answered;
  event        request_posted;
  event        request_done;

  function automatic bit check_response(logic [55:0] frame, logic [55:0] command);
    logic [15:0] address = command[47:32];
    if (frame[55:54] != OpResponse || frame[53:50] != 4'd0) begin
      fail($sformatf("frame %014h came back for a command to 0x%04h, expected a response", frame, address));
      return 1'b0;
    end
    if (frame[47:32] != address) begin
      fail($sformatf("response echoes address 0x%04h for an access to 0x%04h", frame[47:32], address));
    end
    if (command[55:54] == OpWrite && frame[49:48] == StatusDone && frame[31:0] != command[31:0]) begin
      fail($sformatf("write response to 0x%04h echoes 0x%08h, written 0x%08h", address, frame[31:0],
                     command[31:0]));
    end
    return 1'b1;
  endfunction

  function automatic void judge(request_t request);
    logic [15:0] address = request.frame[47:32];
    if (!result_answered) begin
      fail($sformatf("no response to an access of %s (0x%04h)", request.name, address));
    end else if (result_status != request.expected_status) begin
      fail($sformatf("access of %s (0x%04h) answered %s, expected %s", request.name, address,
                     status_name(result_status), status_name(request.expected_status)));
    end else if (request.compare && result_data != request.expected_value) begin
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", request.name, address, result_data,
                     request.expected_value));
    end
  endfunction

  function automatic void judge_forward(request_t request, bit arrived, logic [55:0] seen, longint stamp);
    if (!arrived) begin
      fail($sformatf("frame %014h was not forwarded", request.frame));
    end else if (seen != request.expected_frame) begin
      fail($sformatf("frame %014h forwarded as %014h, expected %014h", request.frame, seen, request.expected_frame));
    end else if (stamp != last_sent_cycle + 1) begin
      fail($sformatf("frame %014h forwarded after %0d cycles, expected 1", request.frame, stamp - last_sent_cycle));
    end
  endfunction

  initial begin
    request_t request;
    logic [55:0] frame;
    longint stamp;
    bit arrived;
    forever begin
      while (requests_posted == requests_done) begin
        @(request_posted);
      end
      request = requests.pop_front();
      expect_idle(request.kind == KindForward ? "before a frame to forward" : "before a command");
      send(request.frame);
      wait_frame(request.timeout, frame, stamp, arrived);
      if (request.kind == KindForward) begin
        judge_forward(request, arrived, frame, stamp);
      end else begin
        result_answered = arrived && check_response(frame, request.frame);
        result_status = frame[49:48];
        result_data = frame[31:0];
        if (request.judged) begin
          judge(request);
        end
      end
      requests_done++;
      -> request_done;
    end
  end

  function automatic int post(int kind, logic [55:0] frame, logic [55:0] expected_frame, logic [1:0] status,
                              logic [31:0] value, bit judged, bit compare, int timeout, string name);
    request_t request;
    request.kind = kind;
    request.frame = frame;
    request.expected_frame = expected_frame;
    request.expected_status = status;
    request.expected_value = value;
    request.judged = judged;
    request.compare = compare;
    request.timeout = timeout;
    request.name = name;
    requests.push_back(request);
    requests_posted++;
    -> request_posted;
    return requests_posted;
  endfunction

  task automatic complete(input int ticket);
    while (requests_done < ticket) begin
      @(request_done);
    end
  endtask

  task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data,
                        output bit answered, input int timeout = ResponseTimeout);
    complete(post(KindAccess, {op, 6'd0, address, data}, '0, StatusDone, '0, 1'b0, 1'b0, timeout, ""));
    status = result_status;
    read_data = result_data;
    answered = result_answered;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    complete(post(KindAccess, {OpRead, 6'd0, address, 32'h0}, '0, StatusDone, '0, 1'b1, 1'b0, ResponseTimeout,
                  "a register"));
    data = result_data;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    complete(post(KindAccess, {OpWrite, 6'd0, address, data}, '0, StatusDone, '0, 1'b1, 1'b0, ResponseTimeout,
                  "a register"));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    complete(post(KindAccess, {OpRead, 6'd0, address, 32'h0}, '0, StatusDone, expected, 1'b1, 1'b1,
                  ResponseTimeout, name));
  endtask

  task automatic expect_status(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] expected);
    complete(post(KindAccess, {op, 6'd0, address, data}, '0, expected, '0, 1'b1, 1'b0, ResponseTimeout,
                  "a register"));
  endtask

  // Forwarding: a frame sent in must leave one cycle later as given
  task automatic expect_forward(input logic [55:0] frame, input logic [55:0] expected);
    complete(post(KindForward, frame, expected, StatusDone, '0, 1'b1, 1'b0, 64, ""));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

endmodule
