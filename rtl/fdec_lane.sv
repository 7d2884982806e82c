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

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
