// ----------------------------------------------------------------------------
// fdec_chase.sv
// Chase decoder of one coded bit level
// ----------------------------------------------------------------------------
module fdec_chase
  import fdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_chase_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [19:0] in_llr,
  output logic        out_valid,
  output logic        out_first,
  output logic [3:0]  out_bits,
  output logic        evt_valid,
  output logic        evt_corrected,
  output logic        evt_double
);

  // Group k of a codeword is loaded in cycle k + 1, counted from group 0 at
  // the input. Cycle 17 forms the metrics and the first two levels of the
  // least-metric tree, and cycle 18 finishes the tree and loads the decision.
  // Group k is corrected in cycle k + 19 and leaves in cycle k + 20, which is
  // CHASE_LATENCY. Each stage sits at a fixed distance from the last group,
  // and a codeword always arrives in 16 consecutive cycles, so the delay lines
  // need no enables across gaps.
  localparam int REL_STAGES  = 16;
  localparam int HARD_STAGES = 18;

  // --------------------------------------------------------------------------
  // Load stage
  // --------------------------------------------------------------------------

  logic [19:0] load_llr;
  logic        load_valid;
  logic        load_first;
  logic [3:0]  load_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_llr   <= '0;
      load_valid <= 1'b0;
      load_first <= 1'b0;
      load_group <= '0;
    end else begin
      load_llr   <= in_llr;
      load_valid <= in_valid;
      load_first <= in_valid && in_first;
      load_group <= (in_valid && in_first) ? 4'd0 : load_group + 4'd1;
    end
  end

  // Hard decisions and reliabilities
  logic [3:0]      load_hard;
  logic [3:0][3:0] load_rel;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      load_hard[n] = load_llr[5*n+4];
      load_rel[n]  = load_hard[n] ? 4'(-load_llr[5*n +: 4]) : load_llr[5*n +: 4];
    end
  end

  // Syndrome and parity of the hard word
  logic [5:0] group_syndrome;
  logic       group_parity;
  logic [5:0] syndrome;
  logic       parity;

  always_comb begin
    group_parity   = ^load_hard;
    group_syndrome = {group_parity ? load_group : 4'd0,
                      load_hard[2] ^ load_hard[3],
                      load_hard[1] ^ load_hard[3]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome <= '0;
      parity   <= 1'b0;
    end else if (load_first) begin
      syndrome <= group_syndrome;
      parity   <= group_parity;
    end else begin
      syndrome <= syndrome ^ group_syndrome;
      parity   <= parity ^ group_parity;
    end
  end

  // Least reliable positions
  logic [4:0][5:0] lrp_pos;
  logic [4:0][3:0] lrp_rel;

  fdec_chase_lrp u_lrp (
    .clk         (clk),
    .rst_n       (rst_n),
    .group_first (load_first),
    .group_index (load_group),
    .group_rel   (load_rel),
    .lrp_pos     (lrp_pos),
    .lrp_rel     (lrp_rel)
  );

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  logic [REL_STAGES:1][15:0] rel_line;
  logic [HARD_STAGES:1][3:0] hard_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_line  <= '0;
      hard_line <= '0;
    end else begin
      rel_line[1]  <= load_rel;
      hard_line[1] <= load_hard;
      for (int j = 2; j <= REL_STAGES; j++) begin
        rel_line[j] <= rel_line[j-1];
      end
      for (int j = 2; j <= HARD_STAGES; j++) begin
        hard_line[j] <= hard_line[j-1];
      end
    end
  end

  // Whole codeword while its patterns are evaluated
  logic [63:0][3:0] rel_table;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      for (int n = 0; n < 4; n++) begin
        rel_table[4*k+n] = rel_line[REL_STAGES-k][4*n +: 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pattern evaluation and decision
  // --------------------------------------------------------------------------

  logic eval_start;
  logic decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_start <= 1'b0;
      decide     <= 1'b0;
    end else begin
      eval_start <= load_valid && (load_group == 4'd15);
      decide     <= eval_start;
    end
  end

  logic [3:0] out_group;
  logic [3:0] out_flips;
  logic       corrected;
  logic       double;

  fdec_chase_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_chase_en (cfg_chase_en),
    .decide       (decide),
    .rel_table    (rel_table),
    .lrp_pos      (lrp_pos),
    .lrp_rel      (lrp_rel),
    .syndrome     (syndrome),
    .parity       (parity),
    .out_group    (out_group),
    .out_flips    (out_flips),
    .corrected    (corrected),
    .double       (double)
  );

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  logic streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      out_group <= '0;
    end else begin
      streaming <= decide || (streaming && (out_group != 4'd15));
      out_group <= decide ? 4'd0 : out_group + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_bits      <= '0;
      evt_corrected <= 1'b0;
      evt_double    <= 1'b0;
    end else begin
      out_valid     <= streaming;
      out_first     <= streaming && (out_group == 4'd0);
      out_bits      <= hard_line[HARD_STAGES] ^ out_flips;
      evt_corrected <= streaming && (out_group == 4'd0) && corrected;
      evt_double    <= streaming && (out_group == 4'd0) && double;
    end
  end

  assign evt_valid = out_first;

endmodule
