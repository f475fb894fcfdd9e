// The demodulator runs one state-update pass per channel sample, all passes the same length.
// A pass reads the 64-bit word of its channel and sample phase, turns the phase step over one
// symbol, less the carrier offset that the word holds, into a bit, and either searches for
// preamble and access address or dewhitens, runs CRC-24 and assembles bytes. Each word keeps its
// own offset estimate and stores its angle with the estimate added, so the next pass gets the
// corrected step from a single subtraction. A detecting pass looks its address up and merges the answer into
// its own write-back twelve cycles later, where a miss returns to search and anything else
// becomes a candidate holding its link index. Two symbols later the candidate is dropped if
// another channel holds the same address at least 30 dB louder, and otherwise committed by
// that index.

module demod #(
  parameter int LOOKUP_LATENCY = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ch_valid,
  input  logic [5:0]  ch_index,
  input  logic [15:0] ch_re,
  input  logic [15:0] ch_im,
  input  logic [31:0] ch_frame,

  input  logic        cfg_capture_en,
  input  logic        cs_clear,
  output logic        cs_clear_done,

  output logic        lk_req,
  output logic        lk_commit,
  output logic [7:0]  lk_link,
  output logic [31:0] lk_aa,
  output logic [5:0]  lk_channel,
  output logic [31:0] lk_frame,
  input  logic        lk_rsp_valid,
  input  logic        lk_rsp_hit,
  input  logic [7:0]  lk_rsp_link,
  input  logic [23:0] lk_rsp_crc_init,
  input  logic        lk_rsp_hop_ok,
  input  logic        lk_rsp_parity_err,
  input  logic        lk_rsp_dropped,

  output logic        pk_start,
  output logic [5:0]  pk_channel,
  output logic [31:0] pk_aa,
  output logic [31:0] pk_frame,
  output logic [7:0]  pk_link,
  output logic        pk_adv,
  output logic        pk_hop_ok,
  output logic        pk_hit,
  output logic        pk_byte_valid,
  output logic [7:0]  pk_byte,
  output logic        pk_end,
  output logic        pk_crc_ok,

  output logic        det_drop_inc,
  output logic        crc_bad_inc,
  output logic        det_count_inc
);

  // Pass stages, counted in clock edges from the input register
  localparam int READ_STAGE = 6;
  localparam int DETECT_STAGE = 10;
  localparam int MERGE_STAGE = DETECT_STAGE + LOOKUP_LATENCY + 2;
  localparam int WRITE_STAGE = DETECT_STAGE + 12;
  localparam int LAST = WRITE_STAGE - 1;

  localparam logic [31:0] ADV_AA = 32'h8E89BED6;
  localparam logic [23:0] ADV_CRC_INIT = 24'h555555;
  localparam logic [23:0] CRC_POLY = 24'h00065B;

  localparam logic [1:0] MODE_SEARCH = 2'b00;
  localparam logic [1:0] MODE_RECEIVE = 2'b01;
  localparam logic [1:0] MODE_ENDING = 2'b10;
  localparam logic [1:0] MODE_CANDIDATE = 2'b11;

  // A copy is at least 20 quarter octaves (30.1 dB) below a loud detection of its address
  localparam logic [7:0] COPY_MARGIN = 8'd20;

  // State word
  //   all modes   [7:0] angle plus offset, [9:8] mode
  //   search      [47:10] last 38 bits, newest in 47, [53:48] strong decisions in a row,
  //               [58:54] offset, [62:59] previous step, [63] step moved
  //   candidate   [17:10] link index, [49:18] address, [56:50] level, [57] first wait done,
  //               later second header bit, [58] first header bit, [59] lookup dropped,
  //               [63:60] offset in 8 units. From the detection to the merge, [59:57] and
  //               [11:10] carry the search step history {previous step, step moved}.
  //   receive     [33:10] crc, [40:34] whitening, [48:41] byte behind a marker bit,
  //               [57:49] bytes left, [62:58] offset, [63] last vote up
  localparam int WORD_BITS = 64;

  // Offsets are signed codes of 4 units of 1/256 turn, 8 units in a candidate. A limit of 40
  // units still covers the 38.4 of 150 kHz, and keeps the corrected first preamble step (46
  // plus 38.4 plus the error of a limit on the wrong side) below 128, where it would wrap.
  localparam logic signed [4:0] OFFSET_LOW = -5'sd10;
  localparam logic signed [4:0] OFFSET_HIGH = 5'sd10;

  // Bytes left before the length is known
  localparam logic [8:0] LEFT_FIRST = 9'h1FF;
  localparam logic [8:0] LEFT_LENGTH = 9'h1FE;

  // Initialization clear
  logic       clearing;
  logic       clear_seen;
  logic       clear_last;
  logic [5:0] clear_channel;
  logic       clear_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_seen <= 1'b0;
      clear_last <= 1'b0;
      clear_channel <= '0;
      clear_phase <= 1'b0;
      cs_clear_done <= 1'b0;
    end else begin
      clear_seen <= cs_clear;
      clear_last <= 1'b0;
      cs_clear_done <= clear_last;
      if (cs_clear && !clear_seen && !clearing) begin
        clearing <= 1'b1;
        clear_channel <= '0;
        clear_phase <= 1'b0;
      end else if (clearing) begin
        clear_phase <= ~clear_phase;
        if (clear_phase) begin
          clear_channel <= clear_channel + 6'd1;
        end
        if (clear_phase && clear_channel == 6'd39) begin
          clearing <= 1'b0;
          clear_last <= 1'b1;
        end
      end
    end
  end

  // Frame numbers, one register per sample phase. A pass lives for fewer than 40 cycles, so
  // the register of its phase still holds its frame when it needs it, and 32 bits need not
  // travel down the pipeline. Every commit and start comes from the second wait pass of a
  // candidate, two symbols after the sample that completed the access address, so lk_frame
  // and pk_frame take the frame number less 4. Only commits use lk_frame. The subtraction runs
  // in its own cycle, because a pass reads its result 10 cycles after the frame register loads
  // at the earliest.
  logic [31:0] frame_even;
  logic [31:0] frame_odd;
  logic [31:0] detection_even;
  logic [31:0] detection_odd;

  always_ff @(posedge clk) begin
    if (ch_valid && !ch_frame[0]) begin
      frame_even <= ch_frame;
    end
    if (ch_valid && ch_frame[0]) begin
      frame_odd <= ch_frame;
    end
    detection_even <= frame_even - 32'd4;
    detection_odd <= frame_odd - 32'd4;
  end

  // Pass control
  logic [LAST:0] valid_stage;
  logic [5:0]    channel_stage [0:LAST];
  logic          phase_stage   [0:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST-1:0], ch_valid & ~clearing};
    end
  end

  always_ff @(posedge clk) begin
    channel_stage[0] <= ch_index;
    phase_stage[0] <= ch_frame[0];
    for (int stage = 1; stage <= LAST; stage++) begin
      channel_stage[stage] <= channel_stage[stage-1];
      phase_stage[stage] <= phase_stage[stage-1];
    end
  end

  // Phase angle and level
  logic [7:0] angle;
  logic [6:0] level;

  demod_phase u_phase (
    .clk   (clk),
    .re    (ch_re),
    .im    (ch_im),
    .angle (angle),
    .level (level)
  );

  // State word read
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic [31:0] rd_data_low;
  logic [31:0] rd_data_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= valid_stage[READ_STAGE-1];
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= {1'b0, phase_stage[READ_STAGE-1], channel_stage[READ_STAGE-1]};
  end

  // State word write
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [63:0] wr_data_q;

  sram_2p_256x32 u_cs0 (
    .clk     (clk),
    .rd_en   (rd_en_q),
    .rd_addr (rd_addr_q),
    .rd_data (rd_data_low),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q[31:0]),
    .wr_mask ({32{1'b1}})
  );

  sram_2p_256x32 u_cs1 (
    .clk     (clk),
    .rd_en   (rd_en_q),
    .rd_addr (rd_addr_q),
    .rd_data (rd_data_high),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q[63:32]),
    .wr_mask ({32{1'b1}})
  );

  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= {rd_data_high, rd_data_low};
  end

  // The two loudest recent held detections, age 7 when empty or expired
  localparam int LOUD_ENTRIES = 2;

  logic [31:0] loud_aa    [LOUD_ENTRIES];
  logic [6:0]  loud_level [LOUD_ENTRIES];
  logic [2:0]  loud_age   [LOUD_ENTRIES];
  logic        copy_of    [LOUD_ENTRIES];

  // Discriminate over one symbol. The stored angle already holds the offset estimate.
  logic [7:0]           angle_step;
  logic                 step_weak;
  logic [4:0]           previous_code;
  logic                 symbol_bit;
  logic                 symbol_weak;
  logic [7:0]           symbol_step;
  logic [7:0]           symbol_previous;
  logic [WORD_BITS-1:0] symbol_word;
  logic [6:0]           symbol_level;
  logic                 symbol_copy;

  assign angle_step = angle - read_word[7:0];

  // Weak from -12 to +11
  assign step_weak = (angle_step[7:4] == 4'b0000 && angle_step[3:0] < 4'd12) ||
                     (angle_step[7:4] == 4'b1111 && angle_step[3:0] >= 4'd4);

  // Previous step of a search word, 8 q + 4 around +48 after a 1 and -48 after a 0
  assign previous_code = {read_word[62], read_word[62:59]} + (read_word[47] ? 5'sd6 : -5'sd6);

  always_comb begin
    for (int entry = 0; entry < LOUD_ENTRIES; entry++) begin
      copy_of[entry] = loud_age[entry] != 3'd7 && read_word[49:18] == loud_aa[entry] &&
                       {1'b0, loud_level[entry]} >= {1'b0, read_word[56:50]} + COPY_MARGIN;
    end
  end

  always_ff @(posedge clk) begin
    symbol_bit <= ~angle_step[7];
    symbol_weak <= step_weak;
    symbol_step <= angle_step;
    symbol_previous <= {previous_code, 3'b100};
    symbol_word <= {read_word[WORD_BITS-1:8], angle};
    symbol_level <= level;
    symbol_copy <= copy_of[0] || copy_of[1];
  end

  // Channel context, one busy flag per channel while a packet is received
  logic [39:0] busy;
  logic        channel_busy;

  assign channel_busy = busy[channel_stage[DETECT_STAGE-1]];

  // Search
  logic [1:0]  symbol_mode;
  logic        receiving;
  logic        ending;
  logic        searching;
  logic [37:0] shift_next;
  logic [5:0]  strong_run;
  logic [5:0]  strong_next;
  logic        strong_window;
  logic [4:0]  preamble_want;
  logic        preamble_ok;
  logic        advert_aa;
  logic        advert_word;
  logic        advert_channel;
  logic        detect;

  assign symbol_mode = symbol_word[9:8];
  assign receiving = symbol_mode == MODE_RECEIVE;
  assign ending = symbol_mode == MODE_ENDING;
  assign searching = symbol_mode == MODE_SEARCH;

  assign shift_next = {symbol_bit, symbol_word[47:11]};

  // A sample phase that sits near the symbol centres can still match by luck, with phase
  // steps close to zero at every bit change. We only let a phase detect when none of the last
  // 35 steps lies between -12 and +11 (of 256), so that the better phase owns it. The first five
  // preamble steps are left out because the offset estimate may still be settling on them.
  assign strong_run = symbol_word[53:48];
  assign strong_next = symbol_weak ? 6'd0 : (strong_run == 6'd63 ? 6'd63 : strong_run + 6'd1);
  assign strong_window = strong_run >= 6'd34 && !symbol_weak;

  // Last five preamble bits
  assign preamble_want = shift_next[6] ? 5'h0A : 5'h15;
  assign preamble_ok = shift_next[5:1] == preamble_want;
  assign advert_aa = shift_next[37:6] == ADV_AA;
  assign advert_word = symbol_word[49:18] == ADV_AA;
  assign advert_channel = channel_stage[DETECT_STAGE-1] >= 6'd37;
  assign detect = valid_stage[DETECT_STAGE-1] && searching && preamble_ok && strong_window && cfg_capture_en && !channel_busy;

  // Offset estimate, first half. A search pass whose last three bits alternate moves the
  // estimate to the midpoint of its step and the previous one, by half that distance when it
  // is below 32 and not at all below 8. Three equal bits across a change of 42 or more, after a
  // change of 16 or more, mean an estimate far off on a preamble, and the whole midpoint is
  // taken.
  logic signed [8:0] step_change;
  logic signed [8:0] step_sum;
  logic signed [7:0] pair;
  logic              pair_far;
  logic              pair_wide;
  logic              pair_near;
  logic              same_bits;
  logic              alternating;
  logic              jump;
  logic signed [7:0] move_next;
  logic signed [7:0] estimate_move;
  logic signed [7:0] estimate_step;
  logic              estimate_moved;
  logic              vote_up;
  logic              vote_down;

  assign step_change = $signed({symbol_step[7], symbol_step}) - $signed({symbol_previous[7], symbol_previous});
  assign step_sum = $signed({symbol_step[7], symbol_step}) + $signed({symbol_previous[7], symbol_previous});
  assign pair = step_sum[8:1];
  assign pair_far = pair > 8'sd16 || pair < -8'sd16;
  assign pair_wide = pair >= 8'sd32 || pair <= -8'sd32;
  assign pair_near = pair < 8'sd8 && pair > -8'sd8;
  assign same_bits = symbol_bit == symbol_word[47] && symbol_word[47] == symbol_word[46];
  assign alternating = symbol_bit != symbol_word[47] && symbol_word[47] != symbol_word[46];
  assign jump = same_bits && (step_change >= 9'sd42 || step_change <= -9'sd42) && symbol_word[63] && pair_far;

  always_comb begin
    if (jump) begin
      move_next = pair;
    end else if (alternating && !pair_near) begin
      move_next = pair_wide ? pair : pair >>> 1;
    end else begin
      move_next = '0;
    end
  end

  // Receive votes. A long run step or a short isolated step tells the side that the estimate
  // lags on.
  always_ff @(posedge clk) begin
    estimate_move <= move_next;
    estimate_step <= $signed(symbol_step) - (symbol_bit ? 8'sd48 : -8'sd48);
    estimate_moved <= step_change >= 9'sd16 || step_change <= -9'sd16;
    vote_up <= symbol_bit ? $signed(symbol_step) >= 8'sd72 : $signed(symbol_step) >= -8'sd20;
    vote_down <= symbol_bit ? $signed(symbol_step) < 8'sd20 : $signed(symbol_step) < -8'sd72;
  end

  // Receive one bit. The byte is shifted in behind a marker bit, so it is complete when the
  // marker has reached bit 0.
  logic [23:0] crc;
  logic [6:0]  white;
  logic [7:0]  byte_bits;
  logic        data_bit;
  logic        feedback;
  logic [23:0] crc_next;
  logic [6:0]  white_next;

  assign crc = symbol_word[33:10];
  assign white = symbol_word[40:34];
  assign byte_bits = symbol_word[48:41];

  assign data_bit = symbol_bit ^ white[0];
  assign feedback = data_bit ^ crc[23];
  assign crc_next = {crc[22:0], 1'b0} ^ ({24{feedback}} & CRC_POLY);
  assign white_next = {white[0], white[6:4], white[3] ^ white[0], white[2:1]};

  // Candidate wait. The first two header bits are dewhitened here with the first two bits of
  // the channel's whitening sequence, which are channel[0] and channel[1].
  logic       candidate;
  logic       waited;
  logic       copy_pass;
  logic       confirm;
  logic [5:0] pass_channel;
  logic       header_bit;

  assign candidate = valid_stage[DETECT_STAGE-1] && symbol_mode == MODE_CANDIDATE;
  assign waited = symbol_word[57];
  assign copy_pass = candidate && symbol_copy;
  assign confirm = candidate && !symbol_copy && waited;
  assign pass_channel = channel_stage[DETECT_STAGE-1];
  assign header_bit = symbol_bit ^ (waited ? pass_channel[1] : pass_channel[0]);

  // Detection register
  logic [WORD_BITS-1:0] detect_word;
  logic                 detected;
  logic                 confirmed;
  logic                 copied;
  logic                 byte_done;
  logic                 ending_detected;
  logic                 advert_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 1'b0;
      confirmed <= 1'b0;
      copied <= 1'b0;
      byte_done <= 1'b0;
      ending_detected <= 1'b0;
      lk_req <= 1'b0;
      lk_commit <= 1'b0;
    end else begin
      detected <= detect;
      confirmed <= confirm;
      copied <= copy_pass;
      byte_done <= valid_stage[DETECT_STAGE-1] && receiving && byte_bits[0];
      ending_detected <= valid_stage[DETECT_STAGE-1] && ending;
      lk_req <= (detect && !(advert_aa && advert_channel)) || (confirm && !(advert_word && advert_channel) && !symbol_word[59]);
      lk_commit <= confirm;
    end
  end

  // Next word. Ending words are kept, and candidate words only take their header bits. A
  // detection writes the candidate layout at once and carries its search estimate in [63:59]
  // to the second half, which writes the candidate's estimate in 8 units.
  always_ff @(posedge clk) begin
    lk_frame <= phase_stage[DETECT_STAGE-1] ? detection_odd : detection_even;
    lk_link <= symbol_word[17:10];
    advert_pass <= detect ? advert_aa && advert_channel : advert_word && advert_channel;
    if (receiving) begin
      detect_word <= {symbol_word[63:49], data_bit, byte_bits[7:1], white_next, crc_next, symbol_word[9:0]};
    end else if (searching && detect) begin
      detect_word <= {symbol_word[58:54], 2'b00, symbol_level, shift_next, 2'b00, MODE_CANDIDATE, symbol_word[7:0]};
    end else if (searching) begin
      detect_word <= {symbol_word[63:54], strong_next, shift_next, MODE_SEARCH, symbol_word[7:0]};
    end else if (ending) begin
      detect_word <= symbol_word;
    end else begin
      detect_word <= {symbol_word[63:59], waited ? symbol_word[58] : header_bit, waited ? header_bit : 1'b1, symbol_word[56:0]};
    end
  end

  assign lk_aa = detect_word[49:18];
  assign lk_channel = channel_stage[DETECT_STAGE];

  // Offset estimate, second half. A detecting pass moves its estimate as a search pass would,
  // and the candidate takes it in 8 units, rounded, so a miss returns with the estimate and
  // step history of a search pass. Window matches on noise come in runs at the start of a
  // preamble, and an estimate held still on them came too late for the preamble check.
  logic signed [4:0] estimate_before;
  logic signed [7:0] move_rounded;
  logic signed [5:0] move_units;
  logic signed [6:0] offset_sum;
  logic signed [4:0] search_offset;
  logic signed [6:0] candidate_sum;
  logic signed [5:0] candidate_half;
  logic signed [3:0] candidate_offset;
  logic signed [8:0] kept_step;
  logic signed [5:0] kept_code;
  logic signed [3:0] kept_previous;
  logic signed [4:0] receive_offset;
  logic signed [4:0] receive_next;
  logic              vote_next;

  assign move_rounded = estimate_move + 8'sd2;
  assign move_units = move_rounded[7:2];
  assign estimate_before = detected ? detect_word[63:59] : detect_word[58:54];
  assign offset_sum = $signed({{2{estimate_before[4]}}, estimate_before}) + $signed({move_units[5], move_units});
  assign search_offset = offset_sum > 7'sd10 ? OFFSET_HIGH : offset_sum < -7'sd10 ? OFFSET_LOW : offset_sum[4:0];
  assign candidate_sum = $signed({{2{estimate_before[4]}}, estimate_before}) + $signed({move_units[5], move_units}) + 7'sd1;
  assign candidate_half = candidate_sum[6:1];
  assign candidate_offset = candidate_half > 6'sd5 ? 4'sd5 : candidate_half < -6'sd5 ? -4'sd5 : candidate_half[3:0];
  assign kept_step = estimate_step - $signed({move_units, 2'b00});
  assign kept_code = kept_step[8:3];
  assign kept_previous = kept_code > 6'sd7 ? 4'sd7 : kept_code < -6'sd8 ? -4'sd8 : kept_code[3:0];

  assign receive_offset = detect_word[62:58];
  assign vote_next = vote_up ? 1'b1 : vote_down ? 1'b0 : detect_word[63];

  always_comb begin
    receive_next = receive_offset;
    if (vote_up && detect_word[63] && receive_offset < OFFSET_HIGH) begin
      receive_next = receive_offset + 5'sd1;
    end else if (vote_down && !detect_word[63] && receive_offset > OFFSET_LOW) begin
      receive_next = receive_offset - 5'sd1;
    end
  end

  logic [WORD_BITS-1:0] estimated_word;

  always_comb begin
    estimated_word = detect_word;
    if (detect_word[9:8] == MODE_SEARCH) begin
      estimated_word[63:54] = {estimate_moved, kept_previous, search_offset};
    end else if (detect_word[9:8] == MODE_RECEIVE) begin
      estimated_word[63:58] = {vote_next, receive_next};
    end else if (detected) begin
      estimated_word[63:57] = {candidate_offset, kept_previous[3:1]};
      estimated_word[11:10] = {kept_previous[0], estimate_moved};
    end
  end

  // Byte count. Before the length byte the count runs from LEFT_FIRST down to LEFT_LENGTH.
  logic [7:0] completed_byte;
  logic [8:0] bytes_left;
  logic       length_byte;
  logic       last_byte;
  logic [8:0] left_next;

  assign completed_byte = detect_word[48:41];
  assign bytes_left = detect_word[57:49];
  assign length_byte = bytes_left == LEFT_LENGTH;
  assign last_byte = bytes_left == 9'd1;
  assign left_next = length_byte ? {1'b0, completed_byte} + 9'd3 : bytes_left - 9'd1;

  logic [WORD_BITS-1:0] word_stage    [DETECT_STAGE+1:LAST];
  logic                 detect_stage  [DETECT_STAGE+1:MERGE_STAGE-1];
  logic                 confirm_stage [DETECT_STAGE+1:MERGE_STAGE-1];
  logic                 copy_stage    [DETECT_STAGE+1:MERGE_STAGE-1];
  logic                 byte_stage    [DETECT_STAGE+1:MERGE_STAGE-1];
  logic                 ending_stage  [DETECT_STAGE+1:MERGE_STAGE-1];
  logic                 crc_ok_stage  [DETECT_STAGE+1:MERGE_STAGE-1];
  logic                 advert_stage  [DETECT_STAGE+1:MERGE_STAGE-1];

  // Merge the lookup result. The response crosses the strip from the matcher, so it is
  // registered here before it steers the 64-bit merge.
  localparam int RESPONSE_STAGE = MERGE_STAGE - 1;

  logic        response_valid;
  logic        response_hit;
  logic [7:0]  response_link;
  logic [23:0] response_crc_init;
  logic        response_hop_ok;
  logic        response_parity_err;
  logic        response_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_hit <= lk_rsp_hit;
    response_link <= lk_rsp_link;
    response_crc_init <= lk_rsp_crc_init;
    response_hop_ok <= lk_rsp_hop_ok;
    response_parity_err <= lk_rsp_parity_err;
    response_dropped <= lk_rsp_dropped;
  end

  // The receive word starts with the two header bits of the wait already through the
  // whitening and CRC registers
  function automatic logic [23:0] crc_step(input logic [23:0] value, input logic bit_in);
    return {value[22:0], 1'b0} ^ ({24{bit_in ^ value[23]}} & CRC_POLY);
  endfunction

  function automatic logic [6:0] white_step(input logic [6:0] value);
    return {value[0], value[6:4], value[3] ^ value[0], value[2:1]};
  endfunction

  logic                 advert_response;
  logic                 link_found;
  logic                 response_lost;
  logic                 held;
  logic                 plain_miss;
  logic                 start;
  logic                 abandon;
  logic [23:0]          crc_init;
  logic [1:0]           header_bits;
  logic [23:0]          crc_two;
  logic [6:0]           white_two;
  logic [WORD_BITS-1:0] receive_word;
  logic [WORD_BITS-1:0] candidate_word;
  logic [WORD_BITS-1:0] search_word;
  logic [WORD_BITS-1:0] idle_word;
  logic [WORD_BITS-1:0] merged_word;

  assign advert_response = advert_stage[RESPONSE_STAGE];
  assign link_found = response_valid && response_hit && !response_dropped && !response_parity_err;
  assign response_lost = !response_valid || response_dropped;

  // Detecting pass. Everything but a plain miss is held as a candidate, so that a parity error
  // or a dropped lookup is counted only once the copy check has passed.
  assign held = detect_stage[RESPONSE_STAGE] && (advert_response || response_lost || response_hit || response_parity_err);
  assign plain_miss = detect_stage[RESPONSE_STAGE] && !held;
  assign candidate_word = {word_stage[RESPONSE_STAGE][63:60], !advert_response && response_lost, 2'b00,
                           word_stage[RESPONSE_STAGE][56:18], advert_response ? 8'd0 : response_link,
                           word_stage[RESPONSE_STAGE][9:0]};

  // A miss goes back to search with the bits it has, so the window one bit later can still
  // detect on the next pass. Any strong run of 34 or more detects alike, so 40 stands in for
  // the run that the candidate word overwrote. The offset comes back from the candidate's, and
  // the step history from the bits that carried it. A match on noise at the start of a
  // preamble under an estimate far off must not clear that history, or the jump comes too late.
  assign search_word = {word_stage[RESPONSE_STAGE][10], word_stage[RESPONSE_STAGE][59:57],
                        word_stage[RESPONSE_STAGE][11], word_stage[RESPONSE_STAGE][63:60], 1'b0, 6'd40,
                        word_stage[RESPONSE_STAGE][49:12],
                        MODE_SEARCH, word_stage[RESPONSE_STAGE][7:0]};

  // Second wait pass, answered by the commit
  assign start = confirm_stage[RESPONSE_STAGE] && (advert_response || link_found);
  assign abandon = (confirm_stage[RESPONSE_STAGE] && !start) || copy_stage[RESPONSE_STAGE] || plain_miss;
  assign crc_init = advert_response ? ADV_CRC_INIT : response_crc_init;
  assign header_bits = {word_stage[RESPONSE_STAGE][57], word_stage[RESPONSE_STAGE][58]};
  assign crc_two = crc_step(crc_step(crc_init, header_bits[0]), header_bits[1]);
  assign white_two = white_step(white_step({1'b1, channel_stage[RESPONSE_STAGE]}));
  assign receive_word = {1'b0, word_stage[RESPONSE_STAGE][63:60], 1'b0, LEFT_FIRST, header_bits, 6'b100000, white_two,
                         crc_two, MODE_RECEIVE, word_stage[RESPONSE_STAGE][7:0]};
  assign idle_word = {{(WORD_BITS-10){1'b0}}, MODE_SEARCH, word_stage[RESPONSE_STAGE][7:0]};

  // Loud-detection table. A detection enters it at its merge, and only when it is held as a
  // candidate, because a plain miss (often the window one bit early) commits nothing and would
  // otherwise push out the real address. It takes an expired entry, or else replaces the quieter
  // entry when it is louder. An entry expires 7 frames after it was written, so a candidate meets
  // a louder held detection from four frames before its own to its last wait pass, four frames
  // after it. The quieter entry is kept in a register, so that a replace needs only one level
  // compare.
  logic [31:0] held_aa;
  logic [6:0]  held_level;
  logic        frame_start;
  logic        quieter;
  logic        victim;
  logic        replace;
  logic        louder_than [LOUD_ENTRIES];

  assign held_aa = word_stage[RESPONSE_STAGE][49:18];
  assign held_level = word_stage[RESPONSE_STAGE][56:50];
  assign frame_start = ch_valid && ch_index == 6'd0;

  always_comb begin
    for (int entry = 0; entry < LOUD_ENTRIES; entry++) begin
      louder_than[entry] = loud_age[entry] == 3'd7 || held_level > loud_level[entry];
    end
  end

  assign victim = loud_age[0] == 3'd7 ? 1'b0 : loud_age[1] == 3'd7 ? 1'b1 : quieter;
  assign replace = held && louder_than[victim];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quieter <= 1'b0;
      for (int entry = 0; entry < LOUD_ENTRIES; entry++) begin
        loud_age[entry] <= 3'd7;
      end
    end else begin
      if (replace) begin
        quieter <= louder_than[!victim] ? !victim : victim;
      end
      for (int entry = 0; entry < LOUD_ENTRIES; entry++) begin
        if (cs_clear && !clear_seen) begin
          loud_age[entry] <= 3'd7;
        end else if (replace && int'(victim) == entry) begin
          loud_age[entry] <= 3'd0;
        end else if (frame_start && loud_age[entry] != 3'd7) begin
          loud_age[entry] <= loud_age[entry] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LOUD_ENTRIES; entry++) begin
      if (replace && int'(victim) == entry) begin
        loud_aa[entry] <= held_aa;
        loud_level[entry] <= held_level;
      end
    end
  end

  always_comb begin
    if (start) begin
      merged_word = receive_word;
    end else if (held) begin
      merged_word = candidate_word;
    end else if (plain_miss) begin
      merged_word = search_word;
    end else if (ending_stage[RESPONSE_STAGE] || abandon) begin
      merged_word = idle_word;
    end else begin
      merged_word = word_stage[RESPONSE_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (byte_done) begin
      word_stage[DETECT_STAGE+1] <= {estimated_word[63:58], left_next, estimated_word[48:10],
                                     last_byte ? MODE_ENDING : MODE_RECEIVE, estimated_word[7:0]};
    end else begin
      word_stage[DETECT_STAGE+1] <= estimated_word;
    end
    crc_ok_stage[DETECT_STAGE+1] <= detect_word[33:10] == 24'd0;
    for (int stage = DETECT_STAGE + 2; stage < MERGE_STAGE; stage++) begin
      crc_ok_stage[stage] <= crc_ok_stage[stage-1];
    end
    advert_stage[DETECT_STAGE+1] <= advert_pass;
    for (int stage = DETECT_STAGE + 2; stage < MERGE_STAGE; stage++) begin
      advert_stage[stage] <= advert_stage[stage-1];
    end
    for (int stage = DETECT_STAGE + 2; stage <= LAST; stage++) begin
      if (stage == MERGE_STAGE) begin
        word_stage[stage] <= merged_word;
      end else begin
        word_stage[stage] <= word_stage[stage-1];
      end
    end
  end

  // A completed byte leaves at the merge and gets its marker back at the write register. The
  // delay starts from pk_byte_valid, which is the flag of the merge stage.
  logic byte_written [MERGE_STAGE+1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = MERGE_STAGE + 1; stage <= LAST; stage++) begin
        byte_written[stage] <= 1'b0;
      end
    end else begin
      byte_written[MERGE_STAGE+1] <= pk_byte_valid;
      for (int stage = MERGE_STAGE + 2; stage <= LAST; stage++) begin
        byte_written[stage] <= byte_written[stage-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = DETECT_STAGE + 1; stage < MERGE_STAGE; stage++) begin
        detect_stage[stage] <= 1'b0;
        confirm_stage[stage] <= 1'b0;
        copy_stage[stage] <= 1'b0;
        byte_stage[stage] <= 1'b0;
        ending_stage[stage] <= 1'b0;
      end
    end else begin
      detect_stage[DETECT_STAGE+1] <= detected;
      confirm_stage[DETECT_STAGE+1] <= confirmed;
      copy_stage[DETECT_STAGE+1] <= copied;
      byte_stage[DETECT_STAGE+1] <= byte_done;
      ending_stage[DETECT_STAGE+1] <= ending_detected;
      for (int stage = DETECT_STAGE + 2; stage < MERGE_STAGE; stage++) begin
        detect_stage[stage] <= detect_stage[stage-1];
        confirm_stage[stage] <= confirm_stage[stage-1];
        copy_stage[stage] <= copy_stage[stage-1];
        byte_stage[stage] <= byte_stage[stage-1];
        ending_stage[stage] <= ending_stage[stage-1];
      end
    end
  end

  // Packet bus and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_start <= 1'b0;
      pk_byte_valid <= 1'b0;
      pk_end <= 1'b0;
      det_count_inc <= 1'b0;
      crc_bad_inc <= 1'b0;
      det_drop_inc <= 1'b0;
    end else begin
      pk_start <= start;
      pk_byte_valid <= byte_stage[RESPONSE_STAGE];
      pk_end <= ending_stage[RESPONSE_STAGE];
      det_count_inc <= start;
      crc_bad_inc <= ending_stage[RESPONSE_STAGE] && !crc_ok_stage[RESPONSE_STAGE];
      det_drop_inc <= confirm_stage[RESPONSE_STAGE] && !advert_response && response_lost;
    end
  end

  always_ff @(posedge clk) begin
    pk_crc_ok <= crc_ok_stage[RESPONSE_STAGE];
    pk_aa <= word_stage[RESPONSE_STAGE][49:18];
    pk_frame <= phase_stage[RESPONSE_STAGE] ? detection_odd : detection_even;
    pk_link <= advert_response ? 8'd0 : response_link;
    pk_adv <= advert_response;
    pk_hop_ok <= !advert_response && response_hop_ok;
    pk_hit <= !advert_response;
  end

  assign pk_channel = channel_stage[MERGE_STAGE];
  assign pk_byte = word_stage[MERGE_STAGE][48:41];

  // Context update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (cs_clear && !clear_seen) begin
      busy <= '0;
    end else if (held) begin
      busy[channel_stage[RESPONSE_STAGE]] <= 1'b1;
    end else if (ending_stage[RESPONSE_STAGE] || abandon) begin
      busy[channel_stage[RESPONSE_STAGE]] <= 1'b0;
    end
  end

  // Write-back, the clear takes the port while it runs. The stored angle carries the offset
  // estimate of the word as written.
  logic [7:0] stored_offset;

  always_comb begin
    case (word_stage[LAST][9:8])
      MODE_SEARCH: stored_offset = {word_stage[LAST][58], word_stage[LAST][58:54], 2'b00};
      MODE_CANDIDATE: stored_offset = {word_stage[LAST][63], word_stage[LAST][63:60], 3'b000};
      default: stored_offset = {word_stage[LAST][62], word_stage[LAST][62:58], 2'b00};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= valid_stage[LAST] || clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      wr_addr_q <= {1'b0, clear_phase, clear_channel};
      wr_data_q <= '0;
    end else begin
      wr_addr_q <= {1'b0, phase_stage[LAST], channel_stage[LAST]};
      wr_data_q <= {word_stage[LAST][63:49], byte_written[LAST] ? 8'h80 : word_stage[LAST][48:41],
                    word_stage[LAST][40:8], word_stage[LAST][7:0] + stored_offset};
    end
  end

endmodule
