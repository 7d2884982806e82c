// ----------------------------------------------------------------------------
// fdec_lane_out.sv
// Lane output words and events on pkt_phase
// ----------------------------------------------------------------------------
module fdec_lane_out (
  input  logic        clk_dec,
  input  logic        dec_rst_n,
  input  logic        pkt_phase,

  input  logic        in_valid,
  input  logic        in_block_first,
  input  logic [15:0] in_symbols,

  input  logic [1:0]  evt_valid,
  input  logic [1:0]  evt_corrected,
  input  logic [1:0]  evt_double,

  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data,
  output logic [1:0]  sts_corrected,
  output logic [1:0]  sts_double
);

  // ==========================================================================
  // Phase alignment
  // ==========================================================================

  // A block whose first group arrives in a pkt_phase cycle goes through one
  // extra register, so that every word closes in a pkt_phase cycle. The
  // choice holds for the whole block. Reads that change it are at least one
  // idle cycle apart, so the extra register never holds a group of the
  // other block.
  logic        late;
  logic        late_now;
  logic        extra_valid;
  logic        extra_block_first;
  logic [15:0] extra_symbols;

  assign late_now = in_block_first ? pkt_phase : late;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      late              <= 1'b0;
      extra_valid       <= 1'b0;
      extra_block_first <= 1'b0;
      extra_symbols     <= '0;
    end else begin
      late              <= late_now;
      extra_valid       <= in_valid;
      extra_block_first <= in_block_first;
      extra_symbols     <= in_symbols;
    end
  end

  logic        group_valid;
  logic        group_block_first;
  logic [15:0] group_symbols;

  assign group_valid       = late_now ? extra_valid       : in_valid;
  assign group_block_first = late_now ? extra_block_first : in_block_first;
  assign group_symbols     = late_now ? extra_symbols     : in_symbols;

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic        held_valid;
  logic        held_block_first;
  logic [15:0] held_symbols;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      held_valid       <= 1'b0;
      held_block_first <= 1'b0;
      held_symbols     <= '0;
    end else if (!pkt_phase) begin
      held_valid       <= group_valid;
      held_block_first <= group_block_first;
      held_symbols     <= group_symbols;
    end
  end

  logic word_valid;

  assign word_valid = held_valid && group_valid;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data  <= '0;
    end else if (pkt_phase) begin
      out_valid <= word_valid;
      out_start <= word_valid && held_block_first;
      out_data  <= word_valid ? {group_symbols, held_symbols} : 32'd0;
    end
  end

  // ==========================================================================
  // Codeword events
  // ==========================================================================

  logic [1:0] new_corrected;
  logic [1:0] new_double;
  logic [1:0] pending_corrected;
  logic [1:0] pending_double;

  assign new_corrected = evt_valid & evt_corrected;
  assign new_double    = evt_valid & evt_double;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      pending_corrected <= 2'b00;
      pending_double    <= 2'b00;
      sts_corrected     <= 2'b00;
      sts_double        <= 2'b00;
    end else if (pkt_phase) begin
      pending_corrected <= 2'b00;
      pending_double    <= 2'b00;
      sts_corrected     <= pending_corrected | new_corrected;
      sts_double        <= pending_double | new_double;
    end else begin
      pending_corrected <= pending_corrected | new_corrected;
      pending_double    <= pending_double | new_double;
    end
  end

endmodule
