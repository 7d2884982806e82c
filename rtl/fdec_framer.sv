// ----------------------------------------------------------------------------
// fdec_framer.sv
// Frame sync check and lock
// ----------------------------------------------------------------------------
module fdec_framer
  import fdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Merge drop behind the descrambler's words
  input  logic         drop,

  // Descrambled frame words
  input  logic         desc_valid,
  input  logic         desc_first,
  input  logic [127:0] desc_data,

  // Frame words to the packet logic
  output logic         frm_valid,
  output logic         frm_first,
  output logic [127:0] frm_data,
  output logic         frm_locked,
  output logic         frm_cut,

  // Lock lost
  output logic         evt_lock_loss
);

  logic       check;
  logic       sync_ok;
  logic       good_seen;
  logic [1:0] bad_run;
  logic       gain;
  logic       loss;

  // Sync check at word 0
  assign check   = desc_valid & desc_first;
  assign sync_ok = (desc_data[63:0] == SYNC_PATTERN);
  assign gain    = ~frm_locked & check & sync_ok & good_seen;
  assign loss    = frm_locked & check & ~sync_ok & (bad_run == 2'd2);

  // Lock state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_locked <= 1'b0;
      good_seen  <= 1'b0;
      bad_run    <= '0;
    end else if (frm_locked) begin
      if (loss) begin
        frm_locked <= 1'b0;
        bad_run    <= '0;
      end else if (check) begin
        bad_run    <= sync_ok ? 2'd0 : bad_run + 2'd1;
      end
    end else begin
      if (gain) begin
        frm_locked <= 1'b1;
        good_seen  <= 1'b0;
      end else if (drop) begin
        good_seen  <= 1'b0;
      end else if (check) begin
        good_seen  <= sync_ok;
      end
    end
  end

  // Word output and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid     <= 1'b0;
      frm_first     <= 1'b0;
      frm_data      <= '0;
      frm_cut       <= 1'b0;
      evt_lock_loss <= 1'b0;
    end else begin
      frm_valid     <= desc_valid;
      frm_first     <= desc_valid & desc_first;
      frm_cut       <= (frm_locked & drop) | loss;
      evt_lock_loss <= loss;
      frm_data      <= desc_data;
    end
  end

endmodule
