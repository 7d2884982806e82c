// ----------------------------------------------------------------------------
// fdec_deint_read.sv
// Deinterleaver read side in codeword order
// ----------------------------------------------------------------------------
module fdec_deint_read
  import fdec_pkg::*;
(
  input  logic                  clk_dec,
  input  logic                  dec_rst_n,

  input  logic [1:0]            done_toggle,

  output logic [1:0]            read_bank,
  output logic [7:0]            read_addr,
  input  logic [31:0]           bank0_ram0_data,
  input  logic [31:0]           bank0_ram1_data,
  input  logic [31:0]           bank1_ram0_data,
  input  logic [31:0]           bank1_ram1_data,

  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_block_first,
  output logic [4*LLR_BITS-1:0] out_llr_level0,
  output logic [4*LLR_BITS-1:0] out_llr_level1,
  output logic [15:0]           out_fold_high
);

  // ==========================================================================
  // Completion detection
  // ==========================================================================

  logic [1:0] toggle_sync;
  logic [1:0] last_seen;
  logic [1:0] settle;
  logic       armed;
  logic [1:0] completion;

  fdec_sync u_sync0 (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     (done_toggle[0]),
    .q     (toggle_sync[0])
  );

  fdec_sync u_sync1 (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     (done_toggle[1]),
    .q     (toggle_sync[1])
  );

  // Track the synchronized levels through the first four cycles after reset
  // without acting on them, so that no completion from before the release
  // starts a read.
  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      settle    <= 2'd0;
      armed     <= 1'b0;
      last_seen <= 2'b00;
    end else begin
      last_seen <= toggle_sync;
      if (!armed) begin
        settle <= settle + 2'd1;
        armed  <= (settle == 2'd3);
      end
    end
  end

  assign completion = armed ? (toggle_sync ^ last_seen) : 2'b00;

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // The last address of a read counts as idle, so that back-to-back blocks,
  // whose completions are seen exactly 256 cycles apart, read without a gap.
  logic reader_free;
  logic start_read;

  assign reader_free = (read_bank == 2'b00) || (read_addr == 8'd255);
  assign start_read  = reader_free && (completion != 2'b00);

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      read_bank <= 2'b00;
      read_addr <= '0;
    end else if (start_read) begin
      read_bank <= completion[0] ? 2'b01 : 2'b10;
      read_addr <= '0;
    end else if (read_bank != 2'b00) begin
      read_addr <= read_addr + 8'd1;
      if (read_addr == 8'd255) begin
        read_bank <= 2'b00;
      end
    end
  end

  // ==========================================================================
  // SRAM output stage
  // ==========================================================================

  logic data_valid;
  logic data_bank;
  logic data_odd;
  logic data_first;
  logic data_block_first;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      data_valid       <= 1'b0;
      data_bank        <= 1'b0;
      data_odd         <= 1'b0;
      data_first       <= 1'b0;
      data_block_first <= 1'b0;
    end else begin
      data_valid       <= (read_bank != 2'b00);
      data_bank        <= read_bank[1];
      data_odd         <= read_addr[4];
      data_first       <= (read_addr[3:0] == 4'd0);
      data_block_first <= (read_addr == 8'd0);
    end
  end

  // ==========================================================================
  // Symbol order
  // ==========================================================================

  // SRAM c mod 2 holds positions 4k and 4k+1, the other SRAM 4k+2 and 4k+3
  logic [31:0]              ram0_word;
  logic [31:0]              ram1_word;
  logic [4*SYMBOL_BITS-1:0] symbols;

  assign ram0_word = data_bank ? bank1_ram0_data : bank0_ram0_data;
  assign ram1_word = data_bank ? bank1_ram1_data : bank0_ram1_data;
  assign symbols   = data_odd ? {ram0_word, ram1_word} : {ram1_word, ram0_word};

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Bits [1:0] of the folded sample do not change u, so they stop here
  logic [4*LLR_BITS-1:0] llr_level0;
  logic [4*LLR_BITS-1:0] llr_level1;
  logic [15:0]           fold_high;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      llr_level0[LLR_BITS*n +: LLR_BITS] = symbols[SYMBOL_BITS*n +: LLR_BITS];
      llr_level1[LLR_BITS*n +: LLR_BITS] = symbols[SYMBOL_BITS*n+LLR_BITS +: LLR_BITS];
      fold_high[4*n +: 4]                = symbols[SYMBOL_BITS*n+2*LLR_BITS+2 +: 4];
    end
  end

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      out_valid       <= 1'b0;
      out_first       <= 1'b0;
      out_block_first <= 1'b0;
      out_llr_level0  <= '0;
      out_llr_level1  <= '0;
      out_fold_high   <= '0;
    end else begin
      out_valid       <= data_valid;
      out_first       <= data_valid && data_first;
      out_block_first <= data_valid && data_block_first;
      out_llr_level0  <= llr_level0;
      out_llr_level1  <= llr_level1;
      out_fold_high   <= fold_high;
    end
  end

endmodule
