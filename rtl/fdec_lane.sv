// ----------------------------------------------------------------------------
// fdec_lane.sv
// One lane: slicer, deinterleaver, Chase decoders
// ----------------------------------------------------------------------------
module fdec_lane
  import fdec_pkg::*;
(
  // Clocks, resets and phase
  input  logic        clk_sym,
  input  logic        clk_dec,
  input  logic        sym_rst_n,
  input  logic        dec_rst_n,
  input  logic        pkt_phase,

  // Samples from the equalizer
  input  logic [9:0]  rx_sample_a,
  input  logic [9:0]  rx_sample_b,
  input  logic        rx_block_start,

  // Decoded symbols to the top
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data,

  // Configuration
  input  logic        cfg_chase_en,
  input  logic        cfg_invert,

  // Codeword events
  output logic [1:0]  sts_corrected,
  output logic [1:0]  sts_double,

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Slicer
  // ==========================================================================

  logic [SYMBOL_BITS-1:0] sliced_a;
  logic [SYMBOL_BITS-1:0] sliced_b;
  logic                   sliced_start;

  fdec_slicer u_slicer (
    .clk_sym        (clk_sym),
    .sym_rst_n      (sym_rst_n),
    .cfg_invert     (cfg_invert),
    .rx_sample_a    (rx_sample_a),
    .rx_sample_b    (rx_sample_b),
    .rx_block_start (rx_block_start),
    .out_symbol_a   (sliced_a),
    .out_symbol_b   (sliced_b),
    .out_start      (sliced_start)
  );

  // ==========================================================================
  // Deinterleaver write
  // ==========================================================================

  logic [1:0]  write_bank;
  logic [7:0]  write_ram0_addr;
  logic [31:0] write_ram0_data;
  logic [7:0]  write_ram1_addr;
  logic [31:0] write_ram1_data;
  logic [31:0] write_mask;
  logic [1:0]  done_toggle;

  fdec_deint_write u_deint_write (
    .clk_sym     (clk_sym),
    .sym_rst_n   (sym_rst_n),
    .in_symbol_a (sliced_a),
    .in_symbol_b (sliced_b),
    .in_start    (sliced_start),
    .write_bank  (write_bank),
    .ram0_addr   (write_ram0_addr),
    .ram0_data   (write_ram0_data),
    .ram1_addr   (write_ram1_addr),
    .ram1_data   (write_ram1_data),
    .write_mask  (write_mask),
    .done_toggle (done_toggle)
  );

  // ==========================================================================
  // Deinterleaver banks
  // ==========================================================================

  logic [1:0]  read_bank;
  logic [7:0]  read_addr;
  logic [31:0] bank0_ram0_data;
  logic [31:0] bank0_ram1_data;
  logic [31:0] bank1_ram0_data;
  logic [31:0] bank1_ram1_data;

  fdec_sram_2p u_bank0_ram0 (
    .a_clk   (clk_sym),
    .a_write (write_bank[0]),
    .a_addr  (write_ram0_addr),
    .a_data  (write_ram0_data),
    .a_mask  (write_mask),
    .b_clk   (clk_dec),
    .b_read  (read_bank[0]),
    .b_addr  (read_addr),
    .b_data  (bank0_ram0_data)
  );

  fdec_sram_2p u_bank0_ram1 (
    .a_clk   (clk_sym),
    .a_write (write_bank[0]),
    .a_addr  (write_ram1_addr),
    .a_data  (write_ram1_data),
    .a_mask  (write_mask),
    .b_clk   (clk_dec),
    .b_read  (read_bank[0]),
    .b_addr  (read_addr),
    .b_data  (bank0_ram1_data)
  );

  fdec_sram_2p u_bank1_ram0 (
    .a_clk   (clk_sym),
    .a_write (write_bank[1]),
    .a_addr  (write_ram0_addr),
    .a_data  (write_ram0_data),
    .a_mask  (write_mask),
    .b_clk   (clk_dec),
    .b_read  (read_bank[1]),
    .b_addr  (read_addr),
    .b_data  (bank1_ram0_data)
  );

  fdec_sram_2p u_bank1_ram1 (
    .a_clk   (clk_sym),
    .a_write (write_bank[1]),
    .a_addr  (write_ram1_addr),
    .a_data  (write_ram1_data),
    .a_mask  (write_mask),
    .b_clk   (clk_dec),
    .b_read  (read_bank[1]),
    .b_addr  (read_addr),
    .b_data  (bank1_ram1_data)
  );

  // ==========================================================================
  // Deinterleaver read
  // ==========================================================================

  logic                  group_valid;
  logic                  group_first;
  logic                  group_block_first;
  logic [4*LLR_BITS-1:0] llr_level0;
  logic [4*LLR_BITS-1:0] llr_level1;
  logic [15:0]           fold_high;

  fdec_deint_read u_deint_read (
    .clk_dec         (clk_dec),
    .dec_rst_n       (dec_rst_n),
    .done_toggle     (done_toggle),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .bank0_ram0_data (bank0_ram0_data),
    .bank0_ram1_data (bank0_ram1_data),
    .bank1_ram0_data (bank1_ram0_data),
    .bank1_ram1_data (bank1_ram1_data),
    .out_valid       (group_valid),
    .out_first       (group_first),
    .out_block_first (group_block_first),
    .out_llr_level0  (llr_level0),
    .out_llr_level1  (llr_level1),
    .out_fold_high   (fold_high)
  );

  // ==========================================================================
  // Chase decoders
  // ==========================================================================

  logic       chase0_valid;
  logic [3:0] chase0_bits;
  logic [3:0] chase1_bits;
  logic [1:0] evt_valid;
  logic [1:0] evt_corrected;
  logic [1:0] evt_double;

  fdec_chase u_chase0 (
    .clk           (clk_dec),
    .rst_n         (dec_rst_n),
    .cfg_chase_en  (cfg_chase_en),
    .in_valid      (group_valid),
    .in_first      (group_first),
    .in_llr        (llr_level0),
    .out_valid     (chase0_valid),
    .out_first     (),
    .out_bits      (chase0_bits),
    .evt_valid     (evt_valid[0]),
    .evt_corrected (evt_corrected[0]),
    .evt_double    (evt_double[0])
  );

  fdec_chase u_chase1 (
    .clk           (clk_dec),
    .rst_n         (dec_rst_n),
    .cfg_chase_en  (cfg_chase_en),
    .in_valid      (group_valid),
    .in_first      (group_first),
    .in_llr        (llr_level1),
    .out_valid     (),
    .out_first     (),
    .out_bits      (chase1_bits),
    .evt_valid     (evt_valid[1]),
    .evt_corrected (evt_corrected[1]),
    .evt_double    (evt_double[1])
  );

  // ==========================================================================
  // Re-slicer
  // ==========================================================================

  logic        resliced_valid;
  logic        resliced_block_first;
  logic [15:0] resliced_symbols;

  fdec_reslice u_reslice (
    .clk_dec         (clk_dec),
    .dec_rst_n       (dec_rst_n),
    .in_fold_high    (fold_high),
    .in_block_first  (group_block_first),
    .bits_valid      (chase0_valid),
    .bits_level0     (chase0_bits),
    .bits_level1     (chase1_bits),
    .out_valid       (resliced_valid),
    .out_block_first (resliced_block_first),
    .out_symbols     (resliced_symbols)
  );

  // ==========================================================================
  // Lane output
  // ==========================================================================

  fdec_lane_out u_lane_out (
    .clk_dec        (clk_dec),
    .dec_rst_n      (dec_rst_n),
    .pkt_phase      (pkt_phase),
    .in_valid       (resliced_valid),
    .in_block_first (resliced_block_first),
    .in_symbols     (resliced_symbols),
    .evt_valid      (evt_valid),
    .evt_corrected  (evt_corrected),
    .evt_double     (evt_double),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_data       (out_data),
    .sts_corrected  (sts_corrected),
    .sts_double     (sts_double)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
