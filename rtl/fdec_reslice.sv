// ----------------------------------------------------------------------------
// fdec_reslice.sv
// Upper bits from folded samples and corrected bits
// ----------------------------------------------------------------------------
module fdec_reslice
  import fdec_pkg::*;
(
  input  logic        clk_dec,
  input  logic        dec_rst_n,

  input  logic [15:0] in_fold_high,
  input  logic        in_block_first,

  input  logic        bits_valid,
  input  logic [3:0]  bits_level0,
  input  logic [3:0]  bits_level1,

  output logic        out_valid,
  output logic        out_block_first,
  output logic [15:0] out_symbols
);

  localparam int DELAY_BITS = 17;

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // Folded bits wait as long as the decoders
  logic [DELAY_BITS-1:0] delay_line [CHASE_LATENCY];
  logic [DELAY_BITS-1:0] delayed;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      for (int stage = 0; stage < CHASE_LATENCY; stage++) begin
        delay_line[stage] <= '0;
      end
    end else begin
      delay_line[0] <= {in_block_first, in_fold_high};
      for (int stage = 1; stage < CHASE_LATENCY; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end
  end

  assign delayed = delay_line[CHASE_LATENCY-1];

  // ==========================================================================
  // Symbol values
  // ==========================================================================

  // With F = f div 4, u = ((f - 4b + 8) mod 64) div 16 = ((F - b + 2) mod 16) div 4
  logic [15:0] symbols;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [1:0] low_bits;
      logic [1:0] upper_bits;
      low_bits   = {bits_level1[n], bits_level0[n]};
      upper_bits = 2'((delayed[4*n +: 4] - {2'b00, low_bits} + 4'd2) >> 2);
      symbols[4*n +: 4] = {upper_bits, low_bits};
    end
  end

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      out_valid       <= 1'b0;
      out_block_first <= 1'b0;
      out_symbols     <= '0;
    end else begin
      out_valid       <= bits_valid;
      out_block_first <= bits_valid && delayed[DELAY_BITS-1];
      out_symbols     <= symbols;
    end
  end

endmodule
