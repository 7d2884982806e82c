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

endmodule
