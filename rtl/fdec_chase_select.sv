// ----------------------------------------------------------------------------
// fdec_chase_select.sv
// Test pattern metrics and winning correction
// ----------------------------------------------------------------------------
module fdec_chase_select
  import fdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_chase_en,
  input  logic             decide,
  input  logic [63:0][3:0] rel_table,
  input  logic [4:0][5:0]  lrp_pos,
  input  logic [4:0][3:0]  lrp_rel,
  input  logic [5:0]       syndrome,
  input  logic             parity,
  input  logic [3:0]       out_group,
  output logic [3:0]       out_flips,
  output logic             corrected,
  output logic             double
);

  // --------------------------------------------------------------------------
  // Pattern list
  // --------------------------------------------------------------------------

  // Bit i of a mask selects LRPi. Within a weight, lexicographic order of the
  // LRP indices is the descending order of the bit-reversed mask.
  function automatic logic [4:0] pattern_mask(int index);
    int          count;
    logic [4:0]  reversed;
    count = 0;
    pattern_mask = 5'd0;
    for (int weight = 0; weight <= 5; weight++) begin
      for (int value = 31; value >= 0; value--) begin
        if ($countones(5'(value)) == weight) begin
          if (count == index) begin
            for (int bit_index = 0; bit_index < 5; bit_index++) begin
              reversed[bit_index] = 1'(value >> (4 - bit_index));
            end
            pattern_mask = reversed;
          end
          count++;
        end
      end
    end
  endfunction

  // LRP index of the slot-th member of a pattern
  function automatic int pattern_member(int index, int slot);
    logic [4:0] mask;
    int         count;
    mask = pattern_mask(index);
    count = 0;
    pattern_member = -1;
    for (int i = 0; i < 5; i++) begin
      if (mask[i]) begin
        if (count == slot) begin
          pattern_member = i;
        end
        count++;
      end
    end
  endfunction

  // Index of the unit-th pattern of a weight parity, or -1
  function automatic int class_member(int odd_weight, int unit);
    int count;
    count = 0;
    class_member = -1;
    for (int p = 0; p < CHASE_PATTERNS; p++) begin
      if (($countones(pattern_mask(p)) % 2) == odd_weight) begin
        if (count == unit) begin
          class_member = p;
        end
        count++;
      end
    end
  endfunction

  // Position of a pattern within its weight parity
  function automatic int class_place(int index);
    class_place = 0;
    for (int p = 0; p < index; p++) begin
      if (($countones(pattern_mask(p)) % 2) == ($countones(pattern_mask(index)) % 2)) begin
        class_place++;
      end
    end
  endfunction

  function automatic int class_count(int odd_weight);
    class_count = 0;
    for (int p = 0; p < CHASE_PATTERNS; p++) begin
      if (($countones(pattern_mask(p)) % 2) == odd_weight) begin
        class_count++;
      end
    end
  endfunction

  function automatic int max_int(int a, int b);
    max_int = (a > b) ? a : b;
  endfunction

  localparam int PATTERNS     = CHASE_PATTERNS;
  localparam int INDEX_BITS   = $clog2(PATTERNS);
  localparam int LEVELS       = INDEX_BITS;
  localparam int LEAVES       = 1 << LEVELS;
  localparam int EARLY_LEVELS = 2;
  localparam int LATE_LEVELS  = LEVELS - EARLY_LEVELS;
  localparam int FINALISTS    = LEAVES >> EARLY_LEVELS;
  localparam int SLOTS        = $countones(pattern_mask(PATTERNS - 1));
  localparam int UNITS        = max_int(class_count(0), class_count(1));
  localparam int KEY_BITS     = 8;

  // --------------------------------------------------------------------------
  // Metrics
  // --------------------------------------------------------------------------

  logic [PATTERNS-1:0][5:0] pattern_extra_pos;
  logic [PATTERNS-1:0]      pattern_extra;
  logic [PATTERNS-1:0][6:0] pattern_base;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
    localparam logic [4:0] MASK = pattern_mask(p);

    always_comb begin
      pattern_extra_pos[p] = syndrome;
      pattern_base[p]      = 7'd0;
      for (int i = 0; i < 5; i++) begin
        if (MASK[i]) begin
          pattern_extra_pos[p] = pattern_extra_pos[p] ^ lrp_pos[i];
          pattern_base[p]      = pattern_base[p] + 7'(lrp_rel[i]);
        end
      end
      pattern_extra[p] = parity ^ (^MASK);
    end
  end

  // Only the patterns whose weight parity differs from the hard word's parity
  // take the extra flip, so an even and an odd pattern share one lookup.
  logic [UNITS-1:0][3:0] unit_rel;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int EVEN = class_member(0, u);
    localparam int ODD  = class_member(1, u);

    logic [5:0] unit_pos;

    always_comb begin
      if (ODD < 0 || (EVEN >= 0 && parity)) begin
        unit_pos = pattern_extra_pos[max_int(EVEN, 0)];
      end else begin
        unit_pos = pattern_extra_pos[max_int(ODD, 0)];
      end
      unit_rel[u] = rel_table[unit_pos];
    end
  end

  // A pattern whose extra flip lands on one of its own positions never wins.
  // The pattern without that position gives the same word and metric, is
  // valid and has a lower index. Such a pattern keeps the larger metric here.
  logic [PATTERNS-1:0][KEY_BITS-1:0] pattern_key;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_key
    localparam int UNIT = class_place(p);

    logic       valid;
    logic [6:0] metric;

    always_comb begin
      valid  = pattern_extra[p] || (pattern_extra_pos[p] == 6'd0);
      metric = pattern_base[p] + (pattern_extra[p] ? 7'(unit_rel[UNIT]) : 7'd0);
      pattern_key[p] = {!valid, metric};
    end
  end

  // Codeword at the decision, one cycle later
  logic [4:0][5:0] hold_pos;
  logic [5:0]      hold_syndrome;
  logic            hold_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pos      <= '0;
      hold_syndrome <= '0;
      hold_parity   <= 1'b0;
    end else begin
      hold_pos      <= lrp_pos;
      hold_syndrome <= syndrome;
      hold_parity   <= parity;
    end
  end

  // --------------------------------------------------------------------------
  // Least metric, lower index on a tie
  // --------------------------------------------------------------------------

  logic [EARLY_LEVELS:0][LEAVES-1:0][KEY_BITS-1:0]      early_key;
  logic [EARLY_LEVELS:0][LEAVES-1:0][INDEX_BITS-1:0]    early_index;
  logic [FINALISTS-1:0][KEY_BITS-1:0]                   finalist_key;
  logic [FINALISTS-1:0][INDEX_BITS-1:0]                 finalist_index;
  logic [LATE_LEVELS:0][FINALISTS-1:0][KEY_BITS-1:0]    late_key;
  logic [LATE_LEVELS:0][FINALISTS-1:0][INDEX_BITS-1:0]  late_index;
  logic [INDEX_BITS-1:0]                                win_index;

  // Unused leaves carry the largest key and so never win
  always_comb begin
    early_key   = '1;
    early_index = '0;
    for (int p = 0; p < LEAVES; p++) begin
      if (p < PATTERNS) begin
        early_key[0][p] = pattern_key[p];
      end
      early_index[0][p] = INDEX_BITS'(p);
    end
    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int n = 0; n < (LEAVES >> (level + 1)); n++) begin
        if (early_key[level][2*n+1] < early_key[level][2*n]) begin
          early_key[level+1][n]   = early_key[level][2*n+1];
          early_index[level+1][n] = early_index[level][2*n+1];
        end else begin
          early_key[level+1][n]   = early_key[level][2*n];
          early_index[level+1][n] = early_index[level][2*n];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalist_key   <= '0;
      finalist_index <= '0;
    end else begin
      for (int n = 0; n < FINALISTS; n++) begin
        finalist_key[n]   <= early_key[EARLY_LEVELS][n];
        finalist_index[n] <= early_index[EARLY_LEVELS][n];
      end
    end
  end

  always_comb begin
    late_key      = '1;
    late_index    = '0;
    late_key[0]   = finalist_key;
    late_index[0] = finalist_index;
    for (int level = 0; level < LATE_LEVELS; level++) begin
      for (int n = 0; n < (FINALISTS >> (level + 1)); n++) begin
        if (late_key[level][2*n+1] < late_key[level][2*n]) begin
          late_key[level+1][n]   = late_key[level][2*n+1];
          late_index[level+1][n] = late_index[level][2*n+1];
        end else begin
          late_key[level+1][n]   = late_key[level][2*n];
          late_index[level+1][n] = late_index[level][2*n];
        end
      end
    end
    win_index = late_index[LATE_LEVELS][0];
  end

  // --------------------------------------------------------------------------
  // Winning correction
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][5:0] slot_pos;
  logic [SLOTS-1:0]      slot_used;
  logic                  win_odd;

  always_comb begin
    slot_pos  = '0;
    slot_used = '0;
    win_odd   = hold_parity;
    for (int p = 0; p < PATTERNS; p++) begin
      if (win_index == INDEX_BITS'(p)) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (pattern_member(p, s) >= 0) begin
            slot_pos[s]  = hold_pos[pattern_member(p, s)];
            slot_used[s] = 1'b1;
          end
        end
        win_odd = hold_parity ^ (^pattern_mask(p));
      end
    end
  end

  logic [SLOTS-1:0][5:0] flip_pos;
  logic [SLOTS-1:0]      flip_used;
  logic [5:0]            flip_syndrome;
  logic                  flip_extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_pos      <= '0;
      flip_used     <= '0;
      flip_syndrome <= '0;
      flip_extra    <= 1'b0;
      corrected     <= 1'b0;
      double        <= 1'b0;
    end else if (decide) begin
      flip_pos      <= slot_pos;
      flip_used     <= slot_used & {SLOTS{cfg_chase_en}};
      flip_syndrome <= hold_syndrome;
      flip_extra    <= win_odd && cfg_chase_en;
      corrected     <= (win_odd || (win_index != '0)) && cfg_chase_en;
      double        <= (hold_syndrome != 6'd0) && !hold_parity;
    end
  end

  // Flips within the output group
  logic [5:0] win_extra_pos;

  always_comb begin
    win_extra_pos = flip_syndrome;
    for (int s = 0; s < SLOTS; s++) begin
      if (flip_used[s]) begin
        win_extra_pos = win_extra_pos ^ flip_pos[s];
      end
    end
    for (int n = 0; n < 4; n++) begin
      out_flips[n] = flip_extra && (win_extra_pos == {out_group, 2'(n)});
      for (int s = 0; s < SLOTS; s++) begin
        out_flips[n] = out_flips[n] ^ (flip_used[s] && (flip_pos[s] == {out_group, 2'(n)}));
      end
    end
  end

endmodule
