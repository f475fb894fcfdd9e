// 40-channel Bluetooth LE capture engine, top level

module ble_capture (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready
);

  // The chains are stitched after synthesis, so the scan pins have no RTL logic yet
  assign scan_out = 8'b0;

  // Resets

  logic core_reset_n;
  logic smp_reset_n;
  logic ring_reset_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Core reset, one stage for each unit
  // The synchronized reset reached 9,500 flops across the strip in one
  // cycle and missed recovery by 0.66 ns. Each unit takes its own copy,
  // released one cycle later, and all of them release together. The stages
  // carry a keep attribute, so synthesis leaves nine registers and each
  // reset tree is placed with its unit.
  logic init_reset_n;
  logic fifo_reset_n;
  logic pfb_reset_n;
  logic dft_reset_n;
  logic demod_reset_n;
  logic match_reset_n;
  logic learn_reset_n;
  logic recb_reset_n;
  logic regs_reset_n;

  reset_stage u_rst_init  (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(init_reset_n));
  reset_stage u_rst_fifo  (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(fifo_reset_n));
  reset_stage u_rst_pfb   (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(pfb_reset_n));
  reset_stage u_rst_dft   (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(dft_reset_n));
  reset_stage u_rst_demod (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(demod_reset_n));
  reset_stage u_rst_match (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(match_reset_n));
  reset_stage u_rst_learn (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(learn_reset_n));
  reset_stage u_rst_recb  (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(recb_reset_n));
  reset_stage u_rst_regs  (.clk(core_clk), .rst_n_in(core_reset_n), .test_mode(test_mode), .rst_n_out(regs_reset_n));

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_reset_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Core reset on the sample and ring clocks, for the toggles of SMP_LOST and RING_DROP.
  // They are cleared together with the counters and survive a reset of their own domain.
  logic smp_count_reset_n;
  logic ring_count_reset_n;

  reset_sync u_rst_smp_count (
    .clk       (smp_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_count_reset_n)
  );

  reset_sync u_rst_ring_count (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_count_reset_n)
  );

  // Initialization and configuration

  logic        init_busy;
  logic        pfb_enable;
  logic        dl_clear;
  logic        cs_clear;
  logic        tag_clear;
  logic        dl_clear_done;
  logic        cs_clear_done;
  logic        tag_clear_done;

  logic        cfg_capture_en;
  logic        cfg_learn_en;
  logic [15:0] cfg_age_tick;
  logic        cfg_pkt_parity_inject;
  logic        cfg_lrec_parity_inject;

  init_seq u_init (
    .clk            (core_clk),
    .rst_n          (init_reset_n),
    .init_busy      (init_busy),
    .pfb_enable     (pfb_enable),
    .dl_clear       (dl_clear),
    .cs_clear       (cs_clear),
    .tag_clear      (tag_clear),
    .dl_clear_done  (dl_clear_done),
    .cs_clear_done  (cs_clear_done),
    .tag_clear_done (tag_clear_done)
  );

  // Sample input and FIFO

  logic        sample_valid;
  logic [15:0] sample_data;
  logic        sample_take;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_restart;
  logic        fifo_rd_en;
  logic        fifo_flush;
  logic        smp_lost_inc;

  smp_capture u_smp (
    .clk          (smp_clk),
    .rst_n        (smp_reset_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .take         (sample_take),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  sample_fifo u_fifo (
    .wr_clk         (smp_clk),
    .wr_rst_n       (smp_reset_n),
    .wr_count_rst_n (smp_count_reset_n),
    .wr_valid       (sample_valid),
    .wr_data        (sample_data),
    .wr_take        (sample_take),
    .rd_clk         (core_clk),
    .rd_rst_n       (fifo_reset_n),
    .fifo_release   (pfb_enable),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_valid  (fifo_rd_valid),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_restart   (fifo_restart),
    .fifo_flush     (fifo_flush),
    .smp_lost_inc   (smp_lost_inc)
  );

  // Filter bank and DFT

  logic        dft_ready;
  logic        pfb_valid;
  logic [5:0]  pfb_branch;
  logic [15:0] pfb_re;
  logic [15:0] pfb_im;
  logic [31:0] pfb_frame;
  logic [31:0] frame_count;

  pfb_filter u_pfb (
    .clk           (core_clk),
    .rst_n         (pfb_reset_n),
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

  logic        ch_valid;
  logic [5:0]  ch_index;
  logic [15:0] ch_re;
  logic [15:0] ch_im;
  logic [31:0] ch_frame;

  dft40 u_dft (
    .clk        (core_clk),
    .rst_n      (dft_reset_n),
    .test_mode  (test_mode),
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

  // Demodulator and link table

  logic         lk_req;
  logic         lk_commit;
  logic [7:0]   lk_link;
  logic [31:0]  lk_aa;
  logic [5:0]   lk_channel;
  logic [31:0]  lk_frame;
  logic         lk_rsp_valid;
  logic         lk_rsp_hit;
  logic [7:0]   lk_rsp_link;
  logic [23:0]  lk_rsp_crc_init;
  logic         lk_rsp_hop_ok;
  logic         lk_rsp_parity_err;
  logic         lk_rsp_dropped;

  logic         pk_start;
  logic [5:0]   pk_channel;
  logic [31:0]  pk_aa;
  logic [31:0]  pk_frame;
  logic [7:0]   pk_link;
  logic         pk_adv;
  logic         pk_hop_ok;
  logic         pk_hit;
  logic         pk_byte_valid;
  logic [7:0]   pk_byte;
  logic         pk_end;
  logic         pk_crc_ok;

  logic         det_drop_inc;
  logic         crc_bad_inc;
  logic         det_count_inc;

  demod u_demod (
    .clk               (core_clk),
    .rst_n             (demod_reset_n),
    .ch_valid          (ch_valid),
    .ch_index          (ch_index),
    .ch_re             (ch_re),
    .ch_im             (ch_im),
    .ch_frame          (ch_frame),
    .cfg_capture_en    (cfg_capture_en),
    .cs_clear          (cs_clear),
    .cs_clear_done     (cs_clear_done),
    .lk_req            (lk_req),
    .lk_commit         (lk_commit),
    .lk_link           (lk_link),
    .lk_aa             (lk_aa),
    .lk_channel        (lk_channel),
    .lk_frame          (lk_frame),
    .lk_rsp_valid      (lk_rsp_valid),
    .lk_rsp_hit        (lk_rsp_hit),
    .lk_rsp_link       (lk_rsp_link),
    .lk_rsp_crc_init   (lk_rsp_crc_init),
    .lk_rsp_hop_ok     (lk_rsp_hop_ok),
    .lk_rsp_parity_err (lk_rsp_parity_err),
    .lk_rsp_dropped    (lk_rsp_dropped),
    .pk_start          (pk_start),
    .pk_channel        (pk_channel),
    .pk_aa             (pk_aa),
    .pk_frame          (pk_frame),
    .pk_link           (pk_link),
    .pk_adv            (pk_adv),
    .pk_hop_ok         (pk_hop_ok),
    .pk_hit            (pk_hit),
    .pk_byte_valid     (pk_byte_valid),
    .pk_byte           (pk_byte),
    .pk_end            (pk_end),
    .pk_crc_ok         (pk_crc_ok),
    .det_drop_inc      (det_drop_inc),
    .crc_bad_inc       (crc_bad_inc),
    .det_count_inc     (det_count_inc)
  );

  logic         ins_req;
  logic [31:0]  ins_aa;
  logic [23:0]  ins_crc_init;
  logic [36:0]  ins_chmap;
  logic [4:0]   ins_hop;
  logic         ins_csa2;
  logic [11:0]  ins_interval;
  logic [11:0]  ins_timeout;
  logic [31:0]  ins_frame;
  logic         ins_ack;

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

  logic         lk_miss_inc;
  logic         hop_miss_inc;
  logic         resync_ok_inc;
  logic         lrec_perr_inc;
  logic         evict_inc;
  logic         insert_inc;
  logic         ins_drop_inc;
  logic         match_drop_inc;
  logic         learn_drop_inc;

  link_matcher u_match (
    .clk               (core_clk),
    .rst_n             (match_reset_n),
    .lk_req            (lk_req),
    .lk_commit         (lk_commit),
    .lk_link           (lk_link),
    .lk_aa             (lk_aa),
    .lk_channel        (lk_channel),
    .lk_frame          (lk_frame),
    .lk_rsp_valid      (lk_rsp_valid),
    .lk_rsp_hit        (lk_rsp_hit),
    .lk_rsp_link       (lk_rsp_link),
    .lk_rsp_crc_init   (lk_rsp_crc_init),
    .lk_rsp_hop_ok     (lk_rsp_hop_ok),
    .lk_rsp_parity_err (lk_rsp_parity_err),
    .lk_rsp_dropped    (lk_rsp_dropped),
    .ins_req           (ins_req),
    .ins_aa            (ins_aa),
    .ins_crc_init      (ins_crc_init),
    .ins_chmap         (ins_chmap),
    .ins_hop           (ins_hop),
    .ins_csa2          (ins_csa2),
    .ins_interval      (ins_interval),
    .ins_timeout       (ins_timeout),
    .ins_frame         (ins_frame),
    .ins_ack           (ins_ack),
    .lt_req            (lt_req),
    .lt_op             (lt_op),
    .lt_index          (lt_index),
    .lt_wtag           (lt_wtag),
    .lt_wdata          (lt_wdata),
    .lt_inject_parity  (lt_inject_parity),
    .lt_done           (lt_done),
    .lt_rtag           (lt_rtag),
    .lt_rvalid_way     (lt_rvalid_way),
    .lt_rdata          (lt_rdata),
    .lt_rparity_err    (lt_rparity_err),
    .tag_clear         (tag_clear),
    .tag_clear_done    (tag_clear_done),
    .cfg_age_tick      (cfg_age_tick),
    .lk_miss_inc       (lk_miss_inc),
    .hop_miss_inc      (hop_miss_inc),
    .resync_ok_inc     (resync_ok_inc),
    .lrec_perr_inc     (lrec_perr_inc),
    .evict_inc         (evict_inc),
    .insert_inc        (insert_inc),
    .ins_drop_inc      (match_drop_inc)
  );

  conn_learner u_learn (
    .clk           (core_clk),
    .rst_n         (learn_reset_n),
    .cfg_learn_en  (cfg_learn_en),
    .pk_start      (pk_start),
    .pk_channel    (pk_channel),
    .pk_frame      (pk_frame),
    .pk_adv        (pk_adv),
    .pk_byte_valid (pk_byte_valid),
    .pk_byte       (pk_byte),
    .pk_end        (pk_end),
    .pk_crc_ok     (pk_crc_ok),
    .ins_req       (ins_req),
    .ins_aa        (ins_aa),
    .ins_crc_init  (ins_crc_init),
    .ins_chmap     (ins_chmap),
    .ins_hop       (ins_hop),
    .ins_csa2      (ins_csa2),
    .ins_interval  (ins_interval),
    .ins_timeout   (ins_timeout),
    .ins_frame     (ins_frame),
    .ins_ack       (ins_ack),
    .ins_drop_inc  (learn_drop_inc)
  );

  // A full set and a busy learner capture both count as a dropped insert
  assign ins_drop_inc = match_drop_inc | learn_drop_inc;

  // Packet buffer and record output

  logic pkt_drop_inc;
  logic rec_sent_inc;

  record_builder u_recb (
    .clk                   (core_clk),
    .rst_n                 (recb_reset_n),
    .init_busy             (init_busy),
    .cfg_pkt_parity_inject (cfg_pkt_parity_inject),
    .pk_start              (pk_start),
    .pk_channel            (pk_channel),
    .pk_aa                 (pk_aa),
    .pk_frame              (pk_frame),
    .pk_link               (pk_link),
    .pk_adv                (pk_adv),
    .pk_hop_ok             (pk_hop_ok),
    .pk_hit                (pk_hit),
    .pk_byte_valid         (pk_byte_valid),
    .pk_byte               (pk_byte),
    .pk_end                (pk_end),
    .pk_crc_ok             (pk_crc_ok),
    .rec_valid             (rec_valid),
    .rec_data              (rec_data),
    .rec_last              (rec_last),
    .rec_ready             (rec_ready),
    .pkt_drop_inc          (pkt_drop_inc),
    .rec_sent_inc          (rec_sent_inc)
  );

  // Register ring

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
    .rst_n          (ring_reset_n),
    .count_rst_n    (ring_count_reset_n),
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

  regfile u_regs (
    .clk                    (core_clk),
    .rst_n                  (regs_reset_n),
    .init_busy              (init_busy),
    .ring_up                (ring_up),
    .req_toggle             (req_toggle),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .drop_toggle            (drop_toggle),
    .ack_toggle             (ack_toggle),
    .rsp_status             (rsp_status),
    .rsp_rdata              (rsp_rdata),
    .core_up                (core_up),
    .cfg_capture_en         (cfg_capture_en),
    .cfg_learn_en           (cfg_learn_en),
    .cfg_age_tick           (cfg_age_tick),
    .cfg_pkt_parity_inject  (cfg_pkt_parity_inject),
    .cfg_lrec_parity_inject (cfg_lrec_parity_inject),
    .fifo_flush             (fifo_flush),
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
    .smp_lost_inc           (smp_lost_inc),
    .det_drop_inc           (det_drop_inc),
    .pkt_drop_inc           (pkt_drop_inc),
    .ins_drop_inc           (ins_drop_inc),
    .lrec_perr_inc          (lrec_perr_inc),
    .rec_sent_inc           (rec_sent_inc),
    .lk_miss_inc            (lk_miss_inc),
    .hop_miss_inc           (hop_miss_inc),
    .resync_ok_inc          (resync_ok_inc),
    .evict_inc              (evict_inc),
    .insert_inc             (insert_inc),
    .crc_bad_inc            (crc_bad_inc),
    .det_count_inc          (det_count_inc)
  );

endmodule
