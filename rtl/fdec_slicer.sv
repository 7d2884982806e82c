// ----------------------------------------------------------------------------
// fdec_slicer.sv
// Modulo slicer and soft demapper, two samples
// ----------------------------------------------------------------------------
module fdec_slicer
  import fdec_pkg::*;
(
  input  logic                   clk_sym,
  input  logic                   sym_rst_n,
  input  logic                   cfg_invert,

  input  logic [SAMPLE_BITS-1:0] rx_sample_a,
  input  logic [SAMPLE_BITS-1:0] rx_sample_b,
  input  logic                   rx_block_start,

  output logic [SYMBOL_BITS-1:0] out_symbol_a,
  output logic [SYMBOL_BITS-1:0] out_symbol_b,
  output logic                   out_start
);

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // Position of a sample, level v at 64v. Negation is ~x + 1, folded into
  // the offset so that one adder serves both polarities.
  function automatic logic [SAMPLE_BITS-1:0] position(
    input logic [SAMPLE_BITS-1:0] sample,
    input logic                   invert
  );
    logic [SAMPLE_BITS-1:0] operand;
    logic [SAMPLE_BITS-1:0] offset;
    operand = invert ? ~sample : sample;
    offset  = invert ? 10'd481 : 10'd480;
    return operand + offset;
  endfunction

  function automatic logic [LLR_BITS-1:0] clamp_llr(input logic signed [9:0] diff);
    logic signed [9:0] quarter;
    quarter = diff >>> 2;
    if (quarter > 10'sd15) begin
      return 5'sd15;
    end
    if (quarter < -10'sd15) begin
      return -5'sd15;
    end
    return quarter[LLR_BITS-1:0];
  endfunction

  function automatic logic [LLR_BITS-1:0] llr_bit0(input logic [6:0] r);
    logic signed [9:0] d0;
    logic signed [9:0] d1;
    d0 = (r <= 7'd64) ? 10'(r) : 10'd128 - 10'(r);
    d1 = (r >= 7'd64) ? 10'(r) - 10'd64 : 10'd64 - 10'(r);
    return clamp_llr(d1 - d0);
  endfunction

  function automatic logic [LLR_BITS-1:0] llr_bit1(input logic [7:0] r);
    logic signed [9:0] d0;
    logic signed [9:0] d1;
    logic signed [9:0] to_64;
    logic signed [9:0] to_256;
    logic signed [9:0] to_128;
    logic signed [9:0] to_192;
    to_64  = (r >= 8'd64) ? 10'(r) - 10'd64 : 10'd64 - 10'(r);
    to_256 = 10'd256 - 10'(r);
    to_128 = (r >= 8'd128) ? 10'(r) - 10'd128 : 10'd128 - 10'(r);
    to_192 = (r >= 8'd192) ? 10'(r) - 10'd192 : 10'd192 - 10'(r);
    d0 = 10'(r);
    if (to_64 < d0) begin
      d0 = to_64;
    end
    if (to_256 < d0) begin
      d0 = to_256;
    end
    d1 = (to_128 < to_192) ? to_128 : to_192;
    return clamp_llr(d1 - d0);
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] demap(input logic [SAMPLE_BITS-1:0] p);
    return {p[9:4], llr_bit1(p[7:0]), llr_bit0(p[6:0])};
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [SAMPLE_BITS-1:0] sample_a_q;
  logic [SAMPLE_BITS-1:0] sample_b_q;
  logic                   start_q;

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sample_a_q <= '0;
      sample_b_q <= '0;
      start_q    <= 1'b0;
    end else begin
      sample_a_q <= rx_sample_a;
      sample_b_q <= rx_sample_b;
      start_q    <= rx_block_start;
    end
  end

  // ==========================================================================
  // Positions
  // ==========================================================================

  logic [SAMPLE_BITS-1:0] position_a;
  logic [SAMPLE_BITS-1:0] position_b;
  logic                   position_start;

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      position_a     <= '0;
      position_b     <= '0;
      position_start <= 1'b0;
    end else begin
      position_a     <= position(sample_a_q, cfg_invert);
      position_b     <= position(sample_b_q, cfg_invert);
      position_start <= start_q;
    end
  end

  // ==========================================================================
  // LLRs and folded samples
  // ==========================================================================

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      out_symbol_a <= '0;
      out_symbol_b <= '0;
      out_start    <= 1'b0;
    end else begin
      out_symbol_a <= demap(position_a);
      out_symbol_b <= demap(position_b);
      out_start    <= position_start;
    end
  end

endmodule
