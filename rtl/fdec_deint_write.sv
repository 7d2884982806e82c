// ----------------------------------------------------------------------------
// fdec_deint_write.sv
// Deinterleaver write side, pair counter and banks
// ----------------------------------------------------------------------------
module fdec_deint_write
  import fdec_pkg::*;
(
  input  logic                   clk_sym,
  input  logic                   sym_rst_n,

  input  logic [SYMBOL_BITS-1:0] in_symbol_a,
  input  logic [SYMBOL_BITS-1:0] in_symbol_b,
  input  logic                   in_start,

  output logic [1:0]             write_bank,
  output logic [7:0]             ram0_addr,
  output logic [31:0]            ram0_data,
  output logic [7:0]             ram1_addr,
  output logic [31:0]            ram1_data,
  output logic [31:0]            write_mask,

  output logic [1:0]             done_toggle
);

  // ==========================================================================
  // Pair counter
  // ==========================================================================

  logic       active;
  logic       bank;
  logic [8:0] pair;
  logic [8:0] pair_now;
  logic       write_now;
  logic       last_now;

  assign pair_now  = in_start ? 9'd0 : pair;
  assign write_now = in_start || active;
  assign last_now  = active && !in_start && (pair == 9'(BLOCK_PAIRS - 1));

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      active <= 1'b0;
      bank   <= 1'b0;
      pair   <= '0;
    end else if (in_start) begin
      active <= 1'b1;
      pair   <= 9'd1;
    end else if (active) begin
      pair <= pair + 9'd1;
      if (last_now) begin
        active <= 1'b0;
        bank   <= !bank;
      end
    end
  end

  // ==========================================================================
  // Write registers
  // ==========================================================================

  // Pair j carries position j div 8 of codewords 2(j mod 8) and 2(j mod 8)+1.
  // With m = j div 16, sample a goes to SRAM m mod 2 and sample b to the
  // other one, both at word m div 2 of their codeword, half j div 8 mod 2.
  logic [SYMBOL_BITS-1:0] ram0_symbol;
  logic [SYMBOL_BITS-1:0] ram1_symbol;
  logic                   upper_half;
  logic                   last_write;

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      write_bank  <= 2'b00;
      ram0_addr   <= '0;
      ram0_symbol <= '0;
      ram1_symbol <= '0;
      upper_half  <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      write_bank  <= {write_now && bank, write_now && !bank};
      ram0_addr   <= {pair_now[2:0], pair_now[4], pair_now[8:5]};
      ram0_symbol <= pair_now[4] ? in_symbol_b : in_symbol_a;
      ram1_symbol <= pair_now[4] ? in_symbol_a : in_symbol_b;
      upper_half  <= pair_now[3];
      last_write  <= last_now;
    end
  end

  assign ram1_addr  = {ram0_addr[7:5], !ram0_addr[4], ram0_addr[3:0]};
  assign ram0_data  = {ram0_symbol, ram0_symbol};
  assign ram1_data  = {ram1_symbol, ram1_symbol};
  assign write_mask = {{16{upper_half}}, {16{!upper_half}}};

  // ==========================================================================
  // Completion toggles
  // ==========================================================================

  // Flip in the cycle in which the last pair reaches the SRAM, so that the
  // level never runs ahead of the data.
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      done_toggle <= 2'b00;
    end else if (last_write) begin
      done_toggle <= done_toggle ^ write_bank;
    end
  end

endmodule
