// ----------------------------------------------------------------------------
// fdec_chase_lrp.sv
// Five least reliable positions of a codeword
// ----------------------------------------------------------------------------
module fdec_chase_lrp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            group_first,
  input  logic [3:0]      group_index,
  input  logic [3:0][3:0] group_rel,
  output logic [4:0][5:0] lrp_pos,
  output logic [4:0][3:0] lrp_rel
);

  // The list is kept sorted by reliability, then position. An empty entry has
  // key 16, so that it sorts after every real reliability.
  logic [4:0][4:0] list_key;
  logic [4:0][5:0] list_pos;

  logic [4:0][4:0] held_key;
  logic [3:0][4:0] new_key;
  logic [3:0][5:0] new_pos;
  logic [3:0][4:0] new_ahead;
  logic [3:0][3:0] lane_ahead;
  logic [4:0][3:0] held_rank;
  logic [3:0][3:0] new_rank;
  logic [4:0][4:0] next_key;
  logic [4:0][5:0] next_pos;

  // Candidates of this group
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      held_key[i] = group_first ? 5'd16 : list_key[i];
    end
    for (int c = 0; c < 4; c++) begin
      new_key[c] = {1'b0, group_rel[c]};
      new_pos[c] = {group_index, 2'(c)};
    end
  end

  // Order against the list and within the group
  // A held entry has a lower position than any candidate, so it wins a tie.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 5; i++) begin
        new_ahead[c][i] = new_key[c] < held_key[i];
      end
      for (int a = 0; a < 4; a++) begin
        if (a < c) begin
          lane_ahead[c][a] = new_key[a] <= new_key[c];
        end else begin
          lane_ahead[c][a] = new_key[a] < new_key[c];
        end
      end
    end
  end

  // Rank in the merged order
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      held_rank[i] = 4'(i);
      for (int c = 0; c < 4; c++) begin
        held_rank[i] = held_rank[i] + 4'(new_ahead[c][i]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      new_rank[c] = 4'd0;
      for (int i = 0; i < 5; i++) begin
        new_rank[c] = new_rank[c] + 4'(!new_ahead[c][i]);
      end
      for (int a = 0; a < 4; a++) begin
        new_rank[c] = new_rank[c] + 4'(lane_ahead[c][a]);
      end
    end
  end

  // Entries of rank 0 to 4 stay
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      next_key[j] = 5'd0;
      next_pos[j] = 6'd0;
      for (int i = 0; i <= j; i++) begin
        if (held_rank[i] == 4'(j)) begin
          next_key[j] = next_key[j] | held_key[i];
          next_pos[j] = next_pos[j] | list_pos[i];
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (new_rank[c] == 4'(j)) begin
          next_key[j] = next_key[j] | new_key[c];
          next_pos[j] = next_pos[j] | new_pos[c];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_key <= '0;
      list_pos <= '0;
    end else begin
      list_key <= next_key;
      list_pos <= next_pos;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      lrp_pos[i] = list_pos[i];
      lrp_rel[i] = list_key[i][3:0];
    end
  end

endmodule
