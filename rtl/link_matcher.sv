// Link table: tag and record SRAMs, the fixed-latency lookup pipeline and the
// background engine that shares the SRAMs with it.
// A lookup always wins its SRAM slots and answers exactly 7 cycles after lk_req.
// A lookup by address only reads. A commit re-reads one way by its link index,
// hits only while that way still holds the address, and queues the follow-up.
// Every other access (hop write-back, resync, age reset, insert, eviction, age
// scan, ring access, tag clear) is done one at a time by the background engine
// in cycles that no lookup claims. A way is rewritten by invalidating its tag,
// waiting until no lookup can still read its old record, writing the record and
// then the valid tag, and every queued result for that way is cancelled.

module link_matcher (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lk_req,
  input  logic         lk_commit,
  input  logic [7:0]   lk_link,
  input  logic [31:0]  lk_aa,
  input  logic [5:0]   lk_channel,
  input  logic [31:0]  lk_frame,
  output logic         lk_rsp_valid,
  output logic         lk_rsp_hit,
  output logic [7:0]   lk_rsp_link,
  output logic [23:0]  lk_rsp_crc_init,
  output logic         lk_rsp_hop_ok,
  output logic         lk_rsp_parity_err,
  output logic         lk_rsp_dropped,

  input  logic         ins_req,
  input  logic [31:0]  ins_aa,
  input  logic [23:0]  ins_crc_init,
  input  logic [36:0]  ins_chmap,
  input  logic [4:0]   ins_hop,
  input  logic         ins_csa2,
  input  logic [11:0]  ins_interval,
  input  logic [11:0]  ins_timeout,
  input  logic [31:0]  ins_frame,
  output logic         ins_ack,

  input  logic         lt_req,
  input  logic [1:0]   lt_op,
  input  logic [7:0]   lt_index,
  input  logic [31:0]  lt_wtag,
  input  logic [111:0] lt_wdata,
  input  logic         lt_inject_parity,
  output logic         lt_done,
  output logic [31:0]  lt_rtag,
  output logic         lt_rvalid_way,
  output logic [111:0] lt_rdata,
  output logic         lt_rparity_err,

  input  logic         tag_clear,
  output logic         tag_clear_done,
  input  logic [15:0]  cfg_age_tick,

  output logic         lk_miss_inc,
  output logic         hop_miss_inc,
  output logic         resync_ok_inc,
  output logic         lrec_perr_inc,
  output logic         evict_inc,
  output logic         insert_inc,
  output logic         ins_drop_inc
);

  typedef struct packed {
    logic [7:0]  anchor;
    logic [5:0]  chan_next;
    logic [5:0]  chan_event;
    logic [15:0] counter;
    logic [8:0]  interval;
    logic        csa_two;
    logic [4:0]  hop;
    logic [36:0] channel_map;
    logic [23:0] crc_init;
  } record_t;

  typedef struct packed {
    logic [1:0]  way_state;
    logic [2:0]  age;
    logic        valid;
    logic [25:0] tag;
  } way_t;

  localparam logic [1:0] KIND_AGE = 2'd0;
  localparam logic [1:0] KIND_REFRESH = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_INVALIDATE = 2'd2;

  // Bytes 9 to 13 of a record hold counter, channels and anchor (bits 76 to 111),
  // which sit in the second record word at data bits 55:20 and parity bits 62:58.
  localparam logic [63:0] DYNAMIC_MASK = 64'h7C_FF_FF_FF_FF_F0_00_00;

  // parity and packing

  function automatic logic [6:0] byte_parity(input logic [55:0] data);
    logic [6:0] parity;
    for (int index = 0; index < 7; index++) begin
      parity[index] = ^data[8 * index +: 8];
    end
    return parity;
  endfunction

  function automatic logic [63:0] pack_word(input logic [55:0] data, input logic invert);
    return {1'b0, byte_parity(data) ^ {7{invert}}, data};
  endfunction

  function automatic logic [5:0] set_of(input logic [31:0] address);
    return address[5:0] ^ address[11:6];
  endfunction

  // The anchor is frame bits [shift+7:shift], with shift = 9 + floor(log2(interval)),
  // so one anchor unit is 0.10 to 0.20 of the interval. A record without an
  // interval keeps frame bits [24:17], in units of 65.5 ms.
  function automatic logic [4:0] anchor_shift(input logic [8:0] interval);
    logic [4:0] shift;
    shift = (interval == 9'd0) ? 5'd17 : 5'd9;
    for (int index = 1; index < 9; index++) begin
      if (interval[index]) begin
        shift = 5'(9 + index);
      end
    end
    return shift;
  endfunction

  function automatic logic [7:0] anchor_of(input logic [24:0] frame, input logic [4:0] shift);
    logic [24:0] shifted;
    shifted = frame >> shift;
    return shifted[7:0];
  endfunction

  // The event counter of a CSA #1 record wraps at 65,527 (37 x 1,771) rather
  // than 65,536, so that hop x ((counter + 1) mod 37) stays the unmapped
  // channel across the wrap. Taking away 65,527 is adding 9 on 16 bits, so the
  // wrapped sum comes from a second adder beside the plain one.
  function automatic logic [15:0] counter_after(input logic [15:0] counter, input logic [5:0] steps,
                                                input logic csa_two);
    logic [16:0] wrapped;
    wrapped = {1'b0, counter} + {11'd0, steps} + 17'd9;
    if (!csa_two && wrapped[16]) begin
      return wrapped[15:0];
    end
    return counter + {10'd0, steps};
  endfunction

  // background engine states

  typedef enum logic [4:0] {
    IDLE,
    CLEAR,
    TAG_READ,
    TAG_WAIT,
    TAG_DATA,
    REC_READ,
    REC_WAIT,
    REC_DATA,
    DECIDE,
    INVALIDATE,
    SETTLE,
    REC_WRITE_FULL,
    TAG_WRITE_VALID,
    REC_WRITE_DYNAMIC,
    AGE_RESET,
    SCAN_WRITE,
    CSA_FIRST,
    CSA_SECOND,
    ADVANCE,
    RESYNC_SCALE,
    RESYNC_SUM,
    RESYNC_MARGIN,
    RESYNC_TRIAL,
    RESYNC_DIVIDE,
    RESYNC_CHOOSE,
    RESYNC_CHECK,
    RESYNC_NEXT,
    FINISH
  } engine_state_t;

  typedef enum logic [2:0] {
    OP_CLEAR,
    OP_RING,
    OP_FOLLOW,
    OP_INSERT,
    OP_SCAN
  } operation_t;

  localparam int STATE_COUNT = int'(FINISH) + 1;

  engine_state_t          state;
  engine_state_t          state_next;
  logic [STATE_COUNT-1:0] at;
  operation_t             operation;

  // SRAM inputs and outputs

  logic        tag_en;
  logic        tag_we;
  logic [5:0]  tag_addr;
  logic [63:0] tag_wdata0;
  logic [63:0] tag_wdata1;
  logic [63:0] tag_wmask0;
  logic [63:0] tag_wmask1;
  logic [63:0] tag_rdata0;
  logic [63:0] tag_rdata1;
  logic [63:0] tag_q0;
  logic [63:0] tag_q1;

  logic        rec_en;
  logic        rec_we;
  logic [7:0]  rec_addr;
  logic [63:0] rec_wdata0;
  logic [63:0] rec_wdata1;
  logic [63:0] rec_wmask0;
  logic [63:0] rec_wmask1;
  logic [63:0] rec_rdata0;
  logic [63:0] rec_rdata1;
  logic [63:0] rec_q0;
  logic [63:0] rec_q1;

  sram_1p_64x64 u_tag0 (
    .clk   (clk),
    .en    (tag_en),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata0),
    .wmask (tag_wmask0),
    .rdata (tag_rdata0)
  );

  sram_1p_64x64 u_tag1 (
    .clk   (clk),
    .en    (tag_en),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata1),
    .wmask (tag_wmask1),
    .rdata (tag_rdata1)
  );

  sram_1p_256x64 u_lrec0 (
    .clk   (clk),
    .en    (rec_en),
    .we    (rec_we),
    .addr  (rec_addr),
    .wdata (rec_wdata0),
    .wmask (rec_wmask0),
    .rdata (rec_rdata0)
  );

  sram_1p_256x64 u_lrec1 (
    .clk   (clk),
    .en    (rec_en),
    .we    (rec_we),
    .addr  (rec_addr),
    .wdata (rec_wdata1),
    .wmask (rec_wmask1),
    .rdata (rec_rdata1)
  );

  // Read data is registered every cycle with no enable in front of the flops.
  // A read's data is therefore in tag_q or rec_q only in the cycle after the
  // macro read, and the engine takes it in exactly that cycle.
  always_ff @(posedge clk) begin
    tag_q0 <= tag_rdata0;
    tag_q1 <= tag_rdata1;
    rec_q0 <= rec_rdata0;
    rec_q1 <= rec_rdata1;
  end

  // engine working state

  logic [5:0]  work_set;
  logic [1:0]  work_way;
  logic [25:0] work_tag;
  logic [5:0]  work_channel;
  logic [24:0] work_frame;
  logic [15:0] work_identifier;
  record_t     work_record;
  logic        work_valid_way;
  logic        work_parity_err;
  logic        work_evicts;
  logic        inject_held;
  logic [1:0]  ring_op;
  logic [1:0]  delay;
  logic [15:0] csa_counter;
  logic        csa_start;
  logic        csa_done;
  logic [5:0]  csa_channel;
  logic [3:0]  scan_valid;
  logic [11:0] scan_age;
  logic [5:0]  scan_set;
  logic        scan_pending;
  logic        clear_pending;
  logic        ring_pending;
  logic        tag_clear_seen;
  logic        lt_req_seen;
  logic [4:0]  shift;
  logic [8:0]  interval_held;
  logic [16:0] scale_low;
  logic [7:0]  units_since;
  logic [20:0] interval_frames;
  logic [26:0] elapsed;
  logic [5:0]  events;
  logic [15:0] resync_counter;

  logic [7:0]  work_link;
  assign work_link = {work_set, work_way};

  csa_unit u_csa (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (csa_start),
    .csa_two     (work_record.csa_two),
    .hop         (work_record.hop),
    .channel_map (work_record.channel_map),
    .counter     (csa_counter),
    .identifier  (work_identifier),
    .done        (csa_done),
    .channel     (csa_channel)
  );

  // engine requests

  logic        engine_tag_request;
  logic        engine_tag_write;
  logic [63:0] engine_tag_wdata0;
  logic [63:0] engine_tag_wdata1;
  logic [63:0] engine_tag_wmask0;
  logic [63:0] engine_tag_wmask1;
  logic        engine_rec_request;
  logic        engine_rec_write;
  logic [63:0] engine_rec_wdata0;
  logic [63:0] engine_rec_wdata1;
  logic [63:0] engine_rec_wmask0;
  logic [63:0] engine_rec_wmask1;
  logic        clearing;
  logic        lookup_take;
  logic        tag_grant;
  logic        rec_grant;
  logic        mark_valid;

  logic [127:0] way_write_data;
  logic [127:0] way_write_mask;
  way_t         new_way;

  always_comb begin
    new_way = '0;
    new_way.valid = 1'b1;
    new_way.tag = work_tag;
    way_write_data = '0;
    way_write_mask = '0;
    engine_tag_request = 1'b0;
    engine_tag_write = 1'b0;
    if (at[CLEAR]) begin
      engine_tag_request = 1'b1;
      engine_tag_write = 1'b1;
      way_write_mask = '1;
    end
    if (at[TAG_READ]) begin
      engine_tag_request = 1'b1;
    end
    if (at[INVALIDATE]) begin
      engine_tag_request = 1'b1;
      engine_tag_write = 1'b1;
      way_write_mask = {96'd0, 32'hFFFF_FFFF} << {work_way, 5'd0};
    end
    if (at[TAG_WRITE_VALID]) begin
      engine_tag_request = 1'b1;
      engine_tag_write = 1'b1;
      way_write_mask = {96'd0, 32'hFFFF_FFFF} << {work_way, 5'd0};
      way_write_data = {96'd0, new_way} << {work_way, 5'd0};
    end
    // A shift, not a part-select at 32 * work_way + 27, which Yosys read as an empty mask
    if (at[AGE_RESET]) begin
      engine_tag_request = 1'b1;
      engine_tag_write = 1'b1;
      way_write_mask = {125'd0, 3'b111} << {work_way, 5'd27};
    end
    if (at[SCAN_WRITE]) begin
      engine_tag_request = 1'b1;
      engine_tag_write = 1'b1;
      for (int way = 0; way < 4; way++) begin
        if (scan_valid[way]) begin
          way_write_mask[32 * way + 27 +: 3] = 3'b111;
          way_write_data[32 * way + 27 +: 3] = scan_age[3 * way +: 3] + 3'd1;
        end
      end
    end
  end

  assign engine_tag_wdata0 = way_write_data[63:0];
  assign engine_tag_wdata1 = way_write_data[127:64];
  assign engine_tag_wmask0 = way_write_mask[63:0];
  assign engine_tag_wmask1 = way_write_mask[127:64];

  assign engine_rec_request = at[REC_READ] || at[REC_WRITE_FULL] || at[REC_WRITE_DYNAMIC];
  assign engine_rec_write = at[REC_WRITE_FULL] || at[REC_WRITE_DYNAMIC];
  assign engine_rec_wdata0 = pack_word(work_record[55:0], inject_held);
  assign engine_rec_wdata1 = pack_word(work_record[111:56], inject_held);
  assign engine_rec_wmask0 = at[REC_WRITE_FULL] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'd0;
  assign engine_rec_wmask1 = at[REC_WRITE_FULL] ? 64'hFFFF_FFFF_FFFF_FFFF : DYNAMIC_MASK;

  // A tag clear holds the tag SRAMs for 64 cycles, so lookups meeting it are dropped.
  assign clearing = at[CLEAR];
  assign lookup_take = lk_req && !clearing;
  assign tag_grant = engine_tag_request && !lookup_take;

  // lookup stages 1 to 3

  logic        s1_valid;
  logic        s1_drop;
  logic        s1_commit;
  logic [1:0]  s1_way;
  logic [25:0] s1_tag;
  logic [5:0]  s1_set;
  logic [5:0]  s1_channel;
  logic [24:0] s1_frame;
  logic [3:0]  s1_stale;
  logic        s2_valid;
  logic        s2_drop;
  logic        s2_commit;
  logic [1:0]  s2_way;
  logic [25:0] s2_tag;
  logic [5:0]  s2_set;
  logic [5:0]  s2_channel;
  logic [24:0] s2_frame;
  logic [3:0]  s2_stale;
  logic        s3_valid;
  logic        s3_drop;
  logic        s3_commit;
  logic [1:0]  s3_way;
  logic [25:0] s3_tag;
  logic [5:0]  s3_set;
  logic [5:0]  s3_channel;
  logic [24:0] s3_frame;
  logic [3:0]  s3_stale;

  // lookup stages 4 to 6

  logic        s4_valid;
  logic        s4_drop;
  logic        s4_commit;
  logic        s4_hit;
  logic        s4_cancel;
  logic [7:0]  s4_link;
  logic [5:0]  s4_channel;
  logic [24:0] s4_frame;
  logic        s5_valid;
  logic        s5_drop;
  logic        s5_commit;
  logic        s5_hit;
  logic        s5_cancel;
  logic [7:0]  s5_link;
  logic [5:0]  s5_channel;
  logic [24:0] s5_frame;
  logic        s6_valid;
  logic        s6_drop;
  logic        s6_commit;
  logic        s6_hit;
  logic        s6_cancel;
  logic [7:0]  s6_link;
  logic [5:0]  s6_channel;
  logic [24:0] s6_frame;

  // cancel marks of a rewrite

  logic [3:0] mark_s1;
  logic [3:0] mark_s2;
  logic [3:0] mark_s3;

  assign mark_valid = at[INVALIDATE] && tag_grant;

  function automatic logic [3:0] mark_ways(input logic active, input logic [5:0] mark_set,
                                           input logic [1:0] mark_way, input logic [5:0] entry_set);
    logic [3:0] ways;
    ways = '0;
    if (active && mark_set == entry_set) begin
      ways[mark_way] = 1'b1;
    end
    return ways;
  endfunction

  assign mark_s1 = mark_ways(mark_valid, work_set, work_way, s1_set);
  assign mark_s2 = mark_ways(mark_valid, work_set, work_way, s2_set);
  assign mark_s3 = mark_ways(mark_valid, work_set, work_way, s3_set);

  // four-way compare, shared with the engine outside lookup cycles

  way_t [3:0] ways;
  logic [25:0] compare_tag;
  logic [3:0]  way_match;
  logic        any_match;
  logic [1:0]  match_way;

  assign ways[0] = tag_q0[31:0];
  assign ways[1] = tag_q0[63:32];
  assign ways[2] = tag_q1[31:0];
  assign ways[3] = tag_q1[63:32];
  assign compare_tag = s3_valid ? s3_tag : work_tag;

  always_comb begin
    match_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      way_match[way] = ways[way].valid && (ways[way].tag == compare_tag) && !(s3_valid && s3_commit && s3_way != 2'(way));
      if (way_match[way]) begin
        match_way = 2'(way);
      end
    end
  end

  assign any_match = |way_match;

  // CSA #2 channel identifier of the engine's way, from its tag and set
  logic [31:0] way_address;
  logic [15:0] way_identifier;

  way_t        work_entry;

  assign work_entry = ways[work_way];
  assign way_address = {work_entry.tag, work_entry.tag[5:0] ^ work_set};
  assign way_identifier = way_address[31:16] ^ way_address[15:0];

  // record check, shared with the engine outside lookup cycles

  record_t read_record;
  logic    read_parity_err;
  logic    channel_is_event;
  logic    channel_is_next;

  assign read_record = {rec_q1[55:0], rec_q0[55:0]};
  assign read_parity_err = |(byte_parity(rec_q0[55:0]) ^ rec_q0[62:56]) || |(byte_parity(rec_q1[55:0]) ^ rec_q1[62:56]);
  assign channel_is_event = (s6_channel == read_record.chan_event);
  assign channel_is_next = (s6_channel == read_record.chan_next);

  // lookup pipeline

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= lk_req;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  logic [5:0] lookup_set;

  assign lookup_set = lk_commit ? lk_link[7:2] : set_of(lk_aa);

  always_ff @(posedge clk) begin
    s1_drop <= clearing;
    s1_commit <= lk_commit;
    s1_way <= lk_link[1:0];
    s1_tag <= lk_aa[31:6];
    s1_set <= lookup_set;
    s1_channel <= lk_channel;
    s1_frame <= lk_frame[24:0];
    s1_stale <= 4'd0;

    s2_drop <= s1_drop;
    s2_commit <= s1_commit;
    s2_way <= s1_way;
    s2_tag <= s1_tag;
    s2_set <= s1_set;
    s2_channel <= s1_channel;
    s2_frame <= s1_frame;
    s2_stale <= s1_stale | mark_s1;

    s3_drop <= s2_drop;
    s3_commit <= s2_commit;
    s3_way <= s2_way;
    s3_tag <= s2_tag;
    s3_set <= s2_set;
    s3_channel <= s2_channel;
    s3_frame <= s2_frame;
    s3_stale <= s2_stale | mark_s2;

    s4_drop <= s3_drop;
    s4_commit <= s3_commit;
    s4_hit <= any_match && !s3_drop;
    s4_cancel <= |((s3_stale | mark_s3) & (4'b0001 << match_way));
    s4_link <= {s3_set, match_way};
    s4_channel <= s3_channel;
    s4_frame <= s3_frame;

    s5_drop <= s4_drop;
    s5_commit <= s4_commit;
    s5_hit <= s4_hit;
    s5_cancel <= s4_cancel || (mark_valid && s4_link == work_link);
    s5_link <= s4_link;
    s5_channel <= s4_channel;
    s5_frame <= s4_frame;

    s6_drop <= s5_drop;
    s6_commit <= s5_commit;
    s6_hit <= s5_hit;
    s6_cancel <= s5_cancel || (mark_valid && s5_link == work_link);
    s6_link <= s5_link;
    s6_channel <= s5_channel;
    s6_frame <= s5_frame;
  end

  // response

  logic rsp_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_commit <= 1'b0;
      lk_rsp_valid <= 1'b0;
      lk_rsp_hit <= 1'b0;
      lk_rsp_link <= 8'd0;
      lk_rsp_crc_init <= 24'd0;
      lk_rsp_hop_ok <= 1'b0;
      lk_rsp_parity_err <= 1'b0;
      lk_rsp_dropped <= 1'b0;
    end else begin
      rsp_commit <= s6_valid && s6_commit;
      lk_rsp_valid <= s6_valid;
      lk_rsp_hit <= s6_valid && s6_hit && !read_parity_err;
      lk_rsp_link <= s6_link;
      lk_rsp_crc_init <= read_record.crc_init;
      lk_rsp_hop_ok <= s6_valid && s6_hit && !read_parity_err && (channel_is_event || channel_is_next);
      lk_rsp_parity_err <= s6_valid && s6_hit && read_parity_err;
      lk_rsp_dropped <= s6_valid && s6_drop;
    end
  end

  // Only a commit counts. A lookup's parity error waits for the commit of a confirmed
  // detection, so that a copy of the packet neither counts it nor evicts the way, and a plain
  // miss at the lookup is no loss, because its address was in no way at the detection.
  assign lk_miss_inc = rsp_commit && !lk_rsp_hit && !lk_rsp_dropped;
  assign hop_miss_inc = rsp_commit && lk_rsp_hit && !lk_rsp_hop_ok;
  assign lrec_perr_inc = rsp_commit && lk_rsp_parity_err;

  // SRAM input registers
  // Write data and masks are loaded on every cycle, since a lookup slot never
  // writes. Only enable, write enable and address follow the grant, which keeps
  // the grant off the 256 data and mask flops of each macro pair.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_en <= 1'b0;
      tag_we <= 1'b0;
      tag_addr <= 6'd0;
      tag_wdata0 <= 64'd0;
      tag_wdata1 <= 64'd0;
      tag_wmask0 <= 64'd0;
      tag_wmask1 <= 64'd0;
    end else begin
      tag_wdata0 <= engine_tag_wdata0;
      tag_wdata1 <= engine_tag_wdata1;
      tag_wmask0 <= engine_tag_wmask0;
      tag_wmask1 <= engine_tag_wmask1;
      if (lookup_take) begin
        tag_en <= 1'b1;
        tag_we <= 1'b0;
        tag_addr <= lookup_set;
      end else if (tag_grant) begin
        tag_en <= 1'b1;
        tag_we <= engine_tag_write;
        tag_addr <= work_set;
      end else begin
        tag_en <= 1'b0;
        tag_we <= 1'b0;
      end
    end
  end

  assign rec_grant = engine_rec_request && !s3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_en <= 1'b0;
      rec_we <= 1'b0;
      rec_addr <= 8'd0;
      rec_wdata0 <= 64'd0;
      rec_wdata1 <= 64'd0;
      rec_wmask0 <= 64'd0;
      rec_wmask1 <= 64'd0;
    end else begin
      rec_wdata0 <= engine_rec_wdata0;
      rec_wdata1 <= engine_rec_wdata1;
      rec_wmask0 <= engine_rec_wmask0;
      rec_wmask1 <= engine_rec_wmask1;
      if (s3_valid) begin
        rec_en <= any_match && !s3_drop;
        rec_we <= 1'b0;
        rec_addr <= {s3_set, match_way};
      end else if (rec_grant) begin
        rec_en <= 1'b1;
        rec_we <= engine_rec_write;
        rec_addr <= work_link;
      end else begin
        rec_en <= 1'b0;
        rec_we <= 1'b0;
      end
    end
  end

  // follow-up queue

  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0] queue_cancel;
  logic [7:0]             queue_link [QUEUE_DEPTH];
  logic [5:0]             queue_channel [QUEUE_DEPTH];
  logic [24:0]            queue_frame [QUEUE_DEPTH];
  logic [1:0]             queue_kind [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;

  // A result that finds the queue full is lost, and the link then resyncs on a later packet.
  assign queue_push = s6_valid && s6_commit && s6_hit && !s6_drop && (queue_count != 3'(QUEUE_DEPTH));
  assign queue_pop = at[IDLE] && !clear_pending && !ring_pending && (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      queue_cancel <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (mark_valid && queue_link[entry] == work_link) begin
          queue_cancel[entry] <= 1'b1;
        end
      end
      if (queue_push) begin
        queue_cancel[queue_tail] <= s6_cancel || (mark_valid && s6_link == work_link);
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  logic queue_clk;

  // Enable covers every committed result at stage 6, a superset of queue_push
  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (s6_valid && s6_commit),
    .test_enable (1'b0),
    .gated_clk   (queue_clk)
  );

  // Queue entries have no reset, so that the reset does not gate their loads
  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue_link[queue_tail] <= s6_link;
      queue_channel[queue_tail] <= s6_channel;
      queue_frame[queue_tail] <= s6_frame;
      if (read_parity_err) begin
        queue_kind[queue_tail] <= KIND_EVICT;
      end else if (channel_is_event && !channel_is_next) begin
        queue_kind[queue_tail] <= KIND_AGE;
      end else begin
        queue_kind[queue_tail] <= KIND_REFRESH;
      end
    end
  end

  // age tick, cfg_age_tick milliseconds of 140,000 core cycles

  logic [17:0] millisecond_phase;
  logic [15:0] tick_count;
  logic        age_tick;
  logic        millisecond_end;
  logic        tick_clk;

  assign millisecond_end = (millisecond_phase == 18'd139_999);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      millisecond_phase <= 18'd0;
      age_tick <= 1'b0;
    end else begin
      age_tick <= 1'b0;
      if (millisecond_end) begin
        millisecond_phase <= 18'd0;
        if (cfg_age_tick != 16'd0 && tick_count + 16'd1 >= cfg_age_tick) begin
          age_tick <= 1'b1;
        end
      end else begin
        millisecond_phase <= millisecond_phase + 18'd1;
      end
    end
  end

  // Enable covers the last cycle of each millisecond
  clock_gate u_gate_tick (
    .clk         (clk),
    .enable      (millisecond_end),
    .test_enable (1'b0),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
    end else begin
      if (millisecond_end) begin
        if (cfg_age_tick == 16'd0) begin
          tick_count <= 16'd0;
        end else if (tick_count + 16'd1 >= cfg_age_tick) begin
          tick_count <= 16'd0;
        end else begin
          tick_count <= tick_count + 16'd1;
        end
      end
    end
  end

  // insert way choice: the same address, else a free way, else an aged-out one

  logic [1:0] free_way;
  logic       any_free;
  logic [1:0] stale_way;
  logic       any_stale;

  always_comb begin
    free_way = 2'd0;
    any_free = 1'b0;
    stale_way = 2'd0;
    any_stale = 1'b0;
    for (int way = 3; way >= 0; way--) begin
      if (!ways[way].valid) begin
        free_way = 2'(way);
        any_free = 1'b1;
      end
      if (ways[way].valid && ways[way].age == 3'd7) begin
        stale_way = 2'(way);
        any_stale = 1'b1;
      end
    end
  end

  // Without a stored interval the link's interval is above 638.75 ms. When
  // ch(e) equals ch(e+1), a packet at least 9 anchor units (590 ms) after the
  // anchor belongs to the next event, and an earlier one to event e.
  localparam logic [7:0] LONG_ADVANCE_UNITS = 8'd9;

  // follow-up channel checks against the record as read back

  logic on_event;
  logic on_next;
  logic advance_only;

  assign on_event = (work_channel == work_record.chan_event);
  assign on_next = (work_channel == work_record.chan_next);
  assign advance_only = on_next && !on_event;

  // next engine state

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (clear_pending) begin
          state_next = CLEAR;
        end else if (ring_pending) begin
          case (lt_op)
            RING_READ: state_next = TAG_READ;
            RING_WRITE: state_next = INVALIDATE;
            RING_INVALIDATE: state_next = INVALIDATE;
            default: state_next = FINISH;
          endcase
        end else if (queue_pop) begin
          if (queue_cancel[queue_head]) begin
            state_next = IDLE;
          end else if (queue_kind[queue_head] == KIND_EVICT) begin
            state_next = INVALIDATE;
          end else if (queue_kind[queue_head] == KIND_AGE) begin
            state_next = AGE_RESET;
          end else begin
            state_next = TAG_READ;
          end
        end else if (ins_req) begin
          state_next = CSA_FIRST;
        end else if (scan_pending) begin
          state_next = TAG_READ;
        end
      end
      CLEAR: begin
        if (work_set == 6'd63) begin
          state_next = FINISH;
        end
      end
      TAG_READ: begin
        if (tag_grant) begin
          state_next = TAG_WAIT;
        end
      end
      TAG_WAIT: begin
        if (delay == 2'd0) begin
          state_next = TAG_DATA;
        end
      end
      TAG_DATA: begin
        case (operation)
          OP_RING: state_next = REC_READ;
          OP_FOLLOW: state_next = REC_READ;
          OP_INSERT: begin
            if (any_match) begin
              state_next = INVALIDATE;
            end else if (any_free) begin
              state_next = REC_WRITE_FULL;
            end else if (any_stale) begin
              state_next = INVALIDATE;
            end else begin
              state_next = IDLE;
            end
          end
          default: state_next = SCAN_WRITE;
        endcase
      end
      REC_READ: begin
        if (rec_grant) begin
          state_next = REC_WAIT;
        end
      end
      REC_WAIT: begin
        if (delay == 2'd0) begin
          state_next = REC_DATA;
        end
      end
      REC_DATA: begin
        if (operation == OP_RING) begin
          state_next = FINISH;
        end else begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (work_parity_err) begin
          state_next = INVALIDATE;
        end else if (on_event && !on_next) begin
          state_next = AGE_RESET;
        end else if (work_record.interval != 9'd0 || on_event) begin
          state_next = RESYNC_SCALE;
        end else if (on_next) begin
          state_next = ADVANCE;
        end else begin
          state_next = AGE_RESET;
        end
      end
      ADVANCE: begin
        if (csa_done) begin
          state_next = REC_WRITE_DYNAMIC;
        end
      end
      RESYNC_SCALE: state_next = RESYNC_SUM;
      RESYNC_SUM: begin
        if (interval_held != 9'd0) begin
          state_next = RESYNC_MARGIN;
        end else if (units_since >= LONG_ADVANCE_UNITS) begin
          state_next = ADVANCE;
        end else begin
          state_next = AGE_RESET;
        end
      end
      RESYNC_MARGIN: state_next = RESYNC_TRIAL;
      RESYNC_TRIAL: state_next = RESYNC_DIVIDE;
      RESYNC_DIVIDE: begin
        if (!elapsed[26] && events != 6'd63) begin
          state_next = RESYNC_DIVIDE;
        end else begin
          state_next = RESYNC_CHOOSE;
        end
      end
      RESYNC_CHOOSE: begin
        if (on_event && events == 6'd0) begin
          state_next = AGE_RESET;
        end else if (on_next && events <= 6'd1) begin
          state_next = ADVANCE;
        end else if (events >= 6'd2) begin
          state_next = RESYNC_CHECK;
        end else begin
          state_next = AGE_RESET;
        end
      end
      RESYNC_CHECK: begin
        if (csa_done && csa_channel == work_channel) begin
          state_next = RESYNC_NEXT;
        end else if (csa_done && advance_only) begin
          state_next = ADVANCE;
        end else if (csa_done) begin
          state_next = AGE_RESET;
        end
      end
      RESYNC_NEXT: begin
        if (csa_done) begin
          state_next = REC_WRITE_DYNAMIC;
        end
      end
      CSA_FIRST: begin
        if (csa_done) begin
          state_next = CSA_SECOND;
        end
      end
      CSA_SECOND: begin
        if (csa_done) begin
          state_next = TAG_READ;
        end
      end
      INVALIDATE: begin
        if (tag_grant) begin
          if (operation == OP_INSERT || (operation == OP_RING && ring_op == RING_WRITE)) begin
            state_next = SETTLE;
          end else begin
            state_next = FINISH;
          end
        end
      end
      SETTLE: begin
        if (delay == 2'd0) begin
          state_next = REC_WRITE_FULL;
        end
      end
      REC_WRITE_FULL: begin
        if (rec_grant) begin
          state_next = TAG_WRITE_VALID;
        end
      end
      TAG_WRITE_VALID: begin
        if (tag_grant) begin
          state_next = FINISH;
        end
      end
      REC_WRITE_DYNAMIC: begin
        if (rec_grant) begin
          state_next = AGE_RESET;
        end
      end
      AGE_RESET: begin
        if (tag_grant) begin
          state_next = FINISH;
        end
      end
      SCAN_WRITE: begin
        if (scan_valid == 4'd0 || tag_grant) begin
          state_next = FINISH;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // The state is also kept one-hot in at[], loaded from the same next state, so
  // that the engine's wide registers and SRAM inputs are steered by a single flop
  // each rather than by a decode of the encoded state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      at <= STATE_COUNT'(1);
    end else begin
      state <= state_next;
      at <= STATE_COUNT'(1) << state_next;
    end
  end

  // background engine, control and pulses

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_evicts <= 1'b0;
      inject_held <= 1'b0;
      csa_start <= 1'b0;
      scan_set <= 6'd0;
      scan_pending <= 1'b0;
      clear_pending <= 1'b0;
      ring_pending <= 1'b0;
      tag_clear_seen <= 1'b0;
      lt_req_seen <= 1'b0;
      ins_ack <= 1'b0;
      lt_done <= 1'b0;
      tag_clear_done <= 1'b0;
      evict_inc <= 1'b0;
      insert_inc <= 1'b0;
      ins_drop_inc <= 1'b0;
      resync_ok_inc <= 1'b0;
    end else begin
      csa_start <= 1'b0;
      ins_ack <= 1'b0;
      lt_done <= 1'b0;
      tag_clear_done <= 1'b0;
      evict_inc <= 1'b0;
      insert_inc <= 1'b0;
      ins_drop_inc <= 1'b0;
      resync_ok_inc <= 1'b0;

      // requests on their rising edge
      tag_clear_seen <= tag_clear;
      lt_req_seen <= lt_req;
      if (tag_clear && !tag_clear_seen) begin
        clear_pending <= 1'b1;
      end
      if (lt_req && !lt_req_seen) begin
        ring_pending <= 1'b1;
      end
      if (age_tick && !scan_pending) begin
        scan_pending <= 1'b1;
        scan_set <= 6'd0;
      end

      if (at[IDLE]) begin
        inject_held <= 1'b0;
        work_evicts <= 1'b0;
        if (clear_pending) begin
          clear_pending <= 1'b0;
        end else if (ring_pending) begin
          ring_pending <= 1'b0;
          inject_held <= lt_inject_parity;
        end else if (queue_pop) begin
          work_evicts <= (queue_kind[queue_head] == KIND_EVICT);
        end else if (ins_req) begin
          ins_ack <= 1'b1;
          csa_start <= 1'b1;
        end
      end

      if (at[TAG_DATA] && operation == OP_INSERT) begin
        if (!any_match && !any_free) begin
          if (any_stale) begin
            work_evicts <= 1'b1;
          end else begin
            ins_drop_inc <= 1'b1;
          end
        end
      end

      if (at[DECIDE]) begin
        if (work_parity_err) begin
          work_evicts <= 1'b1;
        end else if (work_record.interval == 9'd0 && advance_only) begin
          csa_start <= 1'b1;
        end
      end

      if (at[RESYNC_SUM] && interval_held == 9'd0 && units_since >= LONG_ADVANCE_UNITS) begin
        csa_start <= 1'b1;
      end

      if (at[RESYNC_CHOOSE] && !(on_event && events == 6'd0)) begin
        if ((on_next && events <= 6'd1) || events >= 6'd2) begin
          csa_start <= 1'b1;
        end
      end

      if (at[RESYNC_CHECK]) begin
        if (csa_done && (csa_channel == work_channel || advance_only)) begin
          csa_start <= 1'b1;
        end
      end

      if (at[RESYNC_NEXT]) begin
        if (csa_done) begin
          resync_ok_inc <= 1'b1;
        end
      end

      if (at[CSA_FIRST]) begin
        if (csa_done) begin
          csa_start <= 1'b1;
        end
      end

      if (at[INVALIDATE]) begin
        if (tag_grant) begin
          evict_inc <= work_evicts;
        end
      end

      if (at[FINISH]) begin
        case (operation)
          OP_CLEAR: tag_clear_done <= 1'b1;
          OP_RING: lt_done <= 1'b1;
          OP_INSERT: insert_inc <= 1'b1;
          OP_SCAN: begin
            scan_set <= scan_set + 6'd1;
            if (scan_set == 6'd63) begin
              scan_pending <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // background engine, working registers

  logic engine_clk;

  // Enable covers every state but IDLE, and IDLE with any request waiting
  clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (!at[IDLE] || clear_pending || ring_pending || (queue_count != 3'd0) || ins_req || scan_pending),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_CLEAR;
      work_set <= 6'd0;
      work_way <= 2'd0;
      work_tag <= 26'd0;
      work_channel <= 6'd0;
      work_frame <= 25'd0;
      work_identifier <= 16'd0;
      work_record <= '0;
      work_valid_way <= 1'b0;
      work_parity_err <= 1'b0;
      ring_op <= RING_READ;
      delay <= 2'd0;
      csa_counter <= 16'd0;
      scan_valid <= 4'd0;
      scan_age <= 12'd0;
    end else begin
      if (at[IDLE]) begin
        if (clear_pending) begin
          operation <= OP_CLEAR;
          work_set <= 6'd0;
        end else if (ring_pending) begin
          operation <= OP_RING;
          ring_op <= lt_op;
          work_set <= lt_index[7:2];
          work_way <= lt_index[1:0];
          work_tag <= lt_wtag[31:6];
          work_record <= lt_wdata;
        end else if (queue_pop) begin
          operation <= OP_FOLLOW;
          work_set <= queue_link[queue_head][7:2];
          work_way <= queue_link[queue_head][1:0];
          work_channel <= queue_channel[queue_head];
          work_frame <= queue_frame[queue_head];
        end else if (ins_req) begin
          operation <= OP_INSERT;
          work_set <= set_of(ins_aa);
          work_tag <= ins_aa[31:6];
          work_identifier <= ins_aa[31:16] ^ ins_aa[15:0];
          work_record.crc_init <= ins_crc_init;
          work_record.channel_map <= ins_chmap;
          work_record.hop <= ins_hop;
          work_record.csa_two <= ins_csa2;
          work_record.interval <= (ins_interval > 12'd511) ? 9'd0 : ins_interval[8:0];
          work_record.counter <= 16'd0;
          work_frame <= ins_frame[24:0];
          csa_counter <= 16'd0;
        end else if (scan_pending) begin
          operation <= OP_SCAN;
          work_set <= scan_set;
        end
      end

      if (at[CLEAR]) begin
        work_set <= work_set + 6'd1;
      end

      // reads

      if (at[TAG_READ]) begin
        if (tag_grant) begin
          delay <= 2'd1;
        end
      end

      if (at[TAG_WAIT]) begin
        delay <= delay - 2'd1;
      end

      if (at[TAG_DATA]) begin
        case (operation)
          OP_RING: begin
            work_tag <= work_entry.tag;
            work_valid_way <= work_entry.valid;
          end
          OP_FOLLOW: begin
            work_identifier <= way_identifier;
          end
          OP_INSERT: begin
            if (any_match) begin
              work_way <= match_way;
            end else if (any_free) begin
              work_way <= free_way;
            end else if (any_stale) begin
              work_way <= stale_way;
            end
          end
          default: begin
            for (int way = 0; way < 4; way++) begin
              scan_valid[way] <= ways[way].valid && (ways[way].age != 3'd7);
              scan_age[3 * way +: 3] <= ways[way].age;
            end
          end
        endcase
      end

      if (at[REC_READ]) begin
        if (rec_grant) begin
          delay <= 2'd1;
        end
      end

      if (at[REC_WAIT]) begin
        delay <= delay - 2'd1;
      end

      if (at[REC_DATA]) begin
        work_record <= read_record;
        work_parity_err <= read_parity_err;
      end

      // hop write-back or resync from the record as it is now
      if (at[DECIDE]) begin
        if (!work_parity_err && work_record.interval == 9'd0 && advance_only) begin
          csa_counter <= counter_after(work_record.counter, 6'd2, work_record.csa_two);
        end
      end

      if (at[RESYNC_SUM] && interval_held == 9'd0 && units_since >= LONG_ADVANCE_UNITS) begin
        csa_counter <= counter_after(work_record.counter, 6'd2, work_record.csa_two);
      end

      if (at[ADVANCE]) begin
        if (csa_done) begin
          work_record.counter <= counter_after(work_record.counter, 6'd1, work_record.csa_two);
          work_record.chan_event <= work_record.chan_next;
          work_record.chan_next <= csa_channel;
          work_record.anchor <= anchor_of(work_frame, shift);
        end
      end

      if (at[RESYNC_CHOOSE] && !(on_event && events == 6'd0)) begin
        if (on_next && events <= 6'd1) begin
          csa_counter <= counter_after(work_record.counter, 6'd2, work_record.csa_two);
        end else if (events >= 6'd2) begin
          csa_counter <= resync_counter;
        end
      end

      if (at[RESYNC_CHECK]) begin
        if (csa_done) begin
          if (csa_channel == work_channel) begin
            csa_counter <= counter_after(resync_counter, 6'd1, work_record.csa_two);
          end else if (advance_only) begin
            csa_counter <= counter_after(work_record.counter, 6'd2, work_record.csa_two);
          end
        end
      end

      if (at[RESYNC_NEXT]) begin
        if (csa_done) begin
          work_record.counter <= resync_counter;
          work_record.chan_event <= work_channel;
          work_record.chan_next <= csa_channel;
          work_record.anchor <= anchor_of(work_frame, shift);
        end
      end

      // insert channels of events 0 and 1
      if (at[CSA_FIRST]) begin
        if (csa_done) begin
          work_record.chan_event <= csa_channel;
          work_record.anchor <= anchor_of(work_frame, shift);
          csa_counter <= 16'd1;
        end
      end

      if (at[CSA_SECOND]) begin
        if (csa_done) begin
          work_record.chan_next <= csa_channel;
        end
      end

      // writes

      if (at[INVALIDATE]) begin
        if (tag_grant) begin
          delay <= 2'd3;
        end
      end

      // A lookup that read the old tag reads the record up to 3 cycles after
      // the tag write, so the record is written only after that.
      if (at[SETTLE]) begin
        delay <= delay - 2'd1;
      end
    end
  end

  // resync arithmetic

  logic resync_clk;

  // Enable covers the five resync states that load these registers
  clock_gate u_gate_resync (
    .clk         (clk),
    .enable      (at[RESYNC_SCALE] || at[RESYNC_SUM] || at[RESYNC_MARGIN] || at[RESYNC_TRIAL] || at[RESYNC_DIVIDE]),
    .test_enable (1'b0),
    .gated_clk   (resync_clk)
  );

  always_ff @(posedge resync_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_low <= 17'd0;
      units_since <= 8'd0;
      interval_frames <= 21'd0;
      elapsed <= 27'd0;
      events <= 6'd0;
      resync_counter <= 16'd0;
    end else begin

      // With a known interval the events n since the anchor decide every
      // follow-up that the channels leave open. The interval in frames,
      // 2500 * I, is summed from shifted copies of I over two cycles. The time
      // since the anchor wraps at 256 anchor units, so only the unit count is
      // subtracted and the frame bits below one unit are copied.
      if (at[RESYNC_SCALE]) begin
        interval_frames <= {1'b0, interval_held, 11'd0} + {4'd0, interval_held, 8'd0};
        scale_low <= {1'b0, interval_held, 7'd0} + {2'd0, interval_held, 6'd0} + {6'd0, interval_held, 2'd0};
        units_since <= anchor_of(work_frame, shift) - work_record.anchor;
      end

      if (at[RESYNC_SUM]) begin
        interval_frames <= interval_frames + {4'd0, scale_low};
        elapsed <= {2'd0, ({17'd0, units_since} << shift) | (work_frame & ~(25'h1FF_FFFF << shift))};
      end

      // A margin of 1/16 interval lets a packet arrive a little before its
      // nominal anchor because of clock drift.
      if (at[RESYNC_MARGIN]) begin
        elapsed <= elapsed + {10'd0, interval_frames[20:4]};
      end

      // n is the count of further subtractions that leave elapsed non-negative.
      // Each cycle subtracts once and tests the sign of the registered value,
      // so the subtraction is the only logic in front of elapsed.
      if (at[RESYNC_TRIAL]) begin
        elapsed <= elapsed - {6'd0, interval_frames};
        events <= 6'd0;
      end

      if (at[RESYNC_DIVIDE]) begin
        resync_counter <= counter_after(work_record.counter, events, work_record.csa_two);
        if (!elapsed[26] && events != 6'd63) begin
          elapsed <= elapsed - {6'd0, interval_frames};
          events <= events + 6'd1;
        end
      end
    end
  end

  // Anchor shift and interval of the engine's record, copied next to the
  // resync arithmetic because work_record also runs to the register file.
  // Both follow the record one cycle late, which is still ahead of every use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 5'd9;
      interval_held <= 9'd0;
    end else begin
      shift <= anchor_shift(work_record.interval);
      interval_held <= work_record.interval;
    end
  end

  // ring read result, valid with lt_done

  assign lt_rtag = {work_tag, work_tag[5:0] ^ work_set};
  assign lt_rvalid_way = work_valid_way;
  assign lt_rdata = work_record;
  assign lt_rparity_err = work_parity_err;

endmodule
