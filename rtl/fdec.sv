// ----------------------------------------------------------------------------
// fdec.sv
// PAM-16 frame decoder top level
// ----------------------------------------------------------------------------
module fdec
  import fdec_pkg::*;
(
  // Clock and domain resets
  input  logic         clk_sym,
  input  logic         rst_sym_n,
  input  logic         rst_dec_n,
  input  logic         rst_pkt_n,

  // Lane 0 samples
  input  logic [9:0]   rx0_sample_a,
  input  logic [9:0]   rx0_sample_b,
  input  logic         rx0_block_start,

  // Lane 1 samples
  input  logic [9:0]   rx1_sample_a,
  input  logic [9:0]   rx1_sample_b,
  input  logic         rx1_block_start,

  // Lane 2 samples
  input  logic [9:0]   rx2_sample_a,
  input  logic [9:0]   rx2_sample_b,
  input  logic         rx2_block_start,

  // Lane 3 samples
  input  logic [9:0]   rx3_sample_a,
  input  logic [9:0]   rx3_sample_b,
  input  logic         rx3_block_start,

  // Packet output
  output logic [127:0] pkt_data,
  output logic         pkt_valid,
  output logic         pkt_sop,
  output logic         pkt_eop,
  output logic         pkt_error,
  output logic [3:0]   pkt_empty,
  output logic [2:0]   pkt_type,
  input  logic         pkt_ready,
  output logic         clk_pkt_out,

  // Test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Clocks and resets
  logic                  clk_sym_root;
  logic                  clk_dec;
  logic                  clk_pkt;
  logic                  pkt_phase;
  logic                  divider_rst_n;
  logic                  top_sym_rst_n;
  logic                  top_phase_rst_n;
  logic                  top_pkt_rst_n;
  logic [3:0]            lane_sym_rst_n;
  logic [3:0]            lane_dec_rst_n;

  // Lane outputs
  logic [3:0]            lane_valid;
  logic [3:0]            lane_start;
  logic [3:0][31:0]      lane_data;
  logic [3:0][1:0]       lane_corrected;
  logic [3:0][1:0]       lane_double;
  logic                  cfg_chase_en;
  logic [3:0]            cfg_invert;

  // Line side
  logic                  blk_valid;
  logic                  blk_start;
  logic [3:0][31:0]      blk_data;
  logic                  merge_drop;
  logic                  sts_merge_ok;
  logic [3:0][1:0]       evt_corrected;
  logic [3:0][1:0]       evt_double;
  logic                  gear_valid;
  logic                  gear_first;
  logic [127:0]          gear_data;
  logic                  gear_drop;
  logic                  desc_valid;
  logic                  desc_first;
  logic [127:0]          desc_data;
  logic                  desc_drop;
  logic                  frm_valid;
  logic                  frm_first;
  logic [127:0]          frm_data;
  logic                  frm_locked;
  logic                  frm_cut;
  logic                  evt_lock_loss;

  // Packet side
  logic [8:0]            free_words;
  logic                  wr_en;
  logic [127:0]          wr_data;
  logic [1:0]            wr_mark;
  logic                  reserve_en;
  logic [7:0]            reserve_words;
  logic                  release_en;
  logic [7:0]            release_words;
  logic                  reg_access;
  logic                  reg_write;
  logic [7:0]            reg_address;
  logic [15:0]           reg_tag;
  logic [31:0]           reg_data;
  logic                  evt_packet;
  logic                  evt_crc_error;
  logic                  evt_drop;
  logic                  evt_reg_error;
  logic                  evt_align_error;
  logic                  rd_available;
  logic                  rd_en;
  logic [127:0]          rd_data;
  logic [1:0]            rd_mark;
  logic                  reply_valid;
  logic [127:0]          reply_header;
  logic [127:0]          reply_word;
  logic                  reply_sent;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  fdec_clocks u_clocks (
    .clk_sym       (clk_sym),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .sym_rst_n     (top_sym_rst_n),
    .phase_rst_n   (top_phase_rst_n),
    .divider_rst_n (divider_rst_n),
    .clk_sym_root  (clk_sym_root),
    .clk_dec       (clk_dec),
    .clk_pkt       (clk_pkt),
    .clk_pkt_out   (clk_pkt_out),
    .pkt_phase     (pkt_phase)
  );

  fdec_resets u_resets (
    .clk_sym         (clk_sym_root),
    .clk_dec         (clk_dec),
    .clk_pkt         (clk_pkt),
    .scan_mode       (scan_mode),
    .rst_sym_n       (rst_sym_n),
    .rst_dec_n       (rst_dec_n),
    .rst_pkt_n       (rst_pkt_n),
    .divider_rst_n   (divider_rst_n),
    .lane0_sym_rst_n (lane_sym_rst_n[0]),
    .lane0_dec_rst_n (lane_dec_rst_n[0]),
    .lane1_sym_rst_n (lane_sym_rst_n[1]),
    .lane1_dec_rst_n (lane_dec_rst_n[1]),
    .lane2_sym_rst_n (lane_sym_rst_n[2]),
    .lane2_dec_rst_n (lane_dec_rst_n[2]),
    .lane3_sym_rst_n (lane_sym_rst_n[3]),
    .lane3_dec_rst_n (lane_dec_rst_n[3]),
    .top_sym_rst_n   (top_sym_rst_n),
    .top_phase_rst_n (top_phase_rst_n),
    .top_pkt_rst_n   (top_pkt_rst_n)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  fdec_lane u_lane0 (
    .clk_sym        (clk_sym_root),
    .clk_dec        (clk_dec),
    .sym_rst_n      (lane_sym_rst_n[0]),
    .dec_rst_n      (lane_dec_rst_n[0]),
    .pkt_phase      (pkt_phase),
    .rx_sample_a    (rx0_sample_a),
    .rx_sample_b    (rx0_sample_b),
    .rx_block_start (rx0_block_start),
    .out_valid      (lane_valid[0]),
    .out_start      (lane_start[0]),
    .out_data       (lane_data[0]),
    .cfg_chase_en   (cfg_chase_en),
    .cfg_invert     (cfg_invert[0]),
    .sts_corrected  (lane_corrected[0]),
    .sts_double     (lane_double[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  fdec_lane u_lane1 (
    .clk_sym        (clk_sym_root),
    .clk_dec        (clk_dec),
    .sym_rst_n      (lane_sym_rst_n[1]),
    .dec_rst_n      (lane_dec_rst_n[1]),
    .pkt_phase      (pkt_phase),
    .rx_sample_a    (rx1_sample_a),
    .rx_sample_b    (rx1_sample_b),
    .rx_block_start (rx1_block_start),
    .out_valid      (lane_valid[1]),
    .out_start      (lane_start[1]),
    .out_data       (lane_data[1]),
    .cfg_chase_en   (cfg_chase_en),
    .cfg_invert     (cfg_invert[1]),
    .sts_corrected  (lane_corrected[1]),
    .sts_double     (lane_double[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  fdec_lane u_lane2 (
    .clk_sym        (clk_sym_root),
    .clk_dec        (clk_dec),
    .sym_rst_n      (lane_sym_rst_n[2]),
    .dec_rst_n      (lane_dec_rst_n[2]),
    .pkt_phase      (pkt_phase),
    .rx_sample_a    (rx2_sample_a),
    .rx_sample_b    (rx2_sample_b),
    .rx_block_start (rx2_block_start),
    .out_valid      (lane_valid[2]),
    .out_start      (lane_start[2]),
    .out_data       (lane_data[2]),
    .cfg_chase_en   (cfg_chase_en),
    .cfg_invert     (cfg_invert[2]),
    .sts_corrected  (lane_corrected[2]),
    .sts_double     (lane_double[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  fdec_lane u_lane3 (
    .clk_sym        (clk_sym_root),
    .clk_dec        (clk_dec),
    .sym_rst_n      (lane_sym_rst_n[3]),
    .dec_rst_n      (lane_dec_rst_n[3]),
    .pkt_phase      (pkt_phase),
    .rx_sample_a    (rx3_sample_a),
    .rx_sample_b    (rx3_sample_b),
    .rx_block_start (rx3_block_start),
    .out_valid      (lane_valid[3]),
    .out_start      (lane_start[3]),
    .out_data       (lane_data[3]),
    .cfg_chase_en   (cfg_chase_en),
    .cfg_invert     (cfg_invert[3]),
    .sts_corrected  (lane_corrected[3]),
    .sts_double     (lane_double[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // ==========================================================================
  // Line side
  // ==========================================================================

  fdec_merge u_merge (
    .clk            (clk_pkt),
    .rst_n          (top_pkt_rst_n),
    .lane_valid     (lane_valid),
    .lane_start     (lane_start),
    .lane_data      (lane_data),
    .lane_corrected (lane_corrected),
    .lane_double    (lane_double),
    .lock_loss      (evt_lock_loss),
    .blk_valid      (blk_valid),
    .blk_start      (blk_start),
    .blk_data       (blk_data),
    .drop           (merge_drop),
    .merge_ok       (sts_merge_ok),
    .sts_corrected  (evt_corrected),
    .sts_double     (evt_double)
  );

  fdec_gear u_gear (
    .clk        (clk_pkt),
    .rst_n      (top_pkt_rst_n),
    .drop       (merge_drop),
    .blk_valid  (blk_valid),
    .blk_start  (blk_start),
    .blk_data   (blk_data),
    .gear_valid (gear_valid),
    .gear_first (gear_first),
    .gear_data  (gear_data),
    .gear_drop  (gear_drop)
  );

  // A drop moves down the line side one stage a cycle behind the words read
  // before it, so it discards and cuts nothing of a block already read.
  fdec_descramble u_descramble (
    .clk        (clk_pkt),
    .rst_n      (top_pkt_rst_n),
    .drop       (gear_drop),
    .gear_valid (gear_valid),
    .gear_first (gear_first),
    .gear_data  (gear_data),
    .desc_valid (desc_valid),
    .desc_first (desc_first),
    .desc_data  (desc_data),
    .desc_drop  (desc_drop)
  );

  fdec_framer u_framer (
    .clk           (clk_pkt),
    .rst_n         (top_pkt_rst_n),
    .drop          (desc_drop),
    .desc_valid    (desc_valid),
    .desc_first    (desc_first),
    .desc_data     (desc_data),
    .frm_valid     (frm_valid),
    .frm_first     (frm_first),
    .frm_data      (frm_data),
    .frm_locked    (frm_locked),
    .frm_cut       (frm_cut),
    .evt_lock_loss (evt_lock_loss)
  );

  // ==========================================================================
  // Packet side
  // ==========================================================================

  fdec_packet u_packet (
    .clk             (clk_pkt),
    .rst_n           (top_pkt_rst_n),
    .frm_valid       (frm_valid),
    .frm_first       (frm_first),
    .frm_data        (frm_data),
    .frm_locked      (frm_locked),
    .frm_cut         (frm_cut),
    .free_words      (free_words),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .wr_mark         (wr_mark),
    .reserve_en      (reserve_en),
    .reserve_words   (reserve_words),
    .release_en      (release_en),
    .release_words   (release_words),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_tag         (reg_tag),
    .reg_data        (reg_data),
    .evt_packet      (evt_packet),
    .evt_crc_error   (evt_crc_error),
    .evt_drop        (evt_drop),
    .evt_reg_error   (evt_reg_error),
    .evt_align_error (evt_align_error)
  );

  fdec_regs u_regs (
    .clk             (clk_pkt),
    .rst_n           (top_pkt_rst_n),
    .scan_en         (scan_en),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_tag         (reg_tag),
    .reg_data        (reg_data),
    .evt_packet      (evt_packet),
    .evt_crc_error   (evt_crc_error),
    .evt_drop        (evt_drop),
    .evt_reg_error   (evt_reg_error),
    .evt_align_error (evt_align_error),
    .evt_rearm       (merge_drop),
    .evt_lock_loss   (evt_lock_loss),
    .sts_locked      (frm_locked),
    .sts_merge_ok    (sts_merge_ok),
    .lane_corrected  (evt_corrected),
    .lane_double     (evt_double),
    .cfg_chase_en    (cfg_chase_en),
    .cfg_invert      (cfg_invert),
    .reply_valid     (reply_valid),
    .reply_header    (reply_header),
    .reply_word      (reply_word),
    .reply_sent      (reply_sent)
  );

  fdec_buffer u_buffer (
    .clk           (clk_pkt),
    .rst_n         (top_pkt_rst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_mark       (wr_mark),
    .reserve_en    (reserve_en),
    .reserve_words (reserve_words),
    .release_en    (release_en),
    .release_words (release_words),
    .free_words    (free_words),
    .rd_available  (rd_available),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_mark       (rd_mark)
  );

  fdec_output u_output (
    .clk          (clk_pkt),
    .rst_n        (top_pkt_rst_n),
    .rd_available (rd_available),
    .rd_en        (rd_en),
    .rd_data      (rd_data),
    .rd_mark      (rd_mark),
    .reply_valid  (reply_valid),
    .reply_header (reply_header),
    .reply_word   (reply_word),
    .reply_sent   (reply_sent),
    .pkt_data     (pkt_data),
    .pkt_valid    (pkt_valid),
    .pkt_sop      (pkt_sop),
    .pkt_eop      (pkt_eop),
    .pkt_error    (pkt_error),
    .pkt_empty    (pkt_empty),
    .pkt_type     (pkt_type),
    .pkt_ready    (pkt_ready)
  );

  // Top chains are stitched after placement
  assign scan_out[19:16] = 4'b0000;

endmodule
