// ----------------------------------------------------------------------------
// fdec_resets.sv
// Reset synchronizers and per-region retiming
// ----------------------------------------------------------------------------
module fdec_resets (
  // Clock roots and test mode
  input  logic clk_sym,
  input  logic clk_dec,
  input  logic clk_pkt,
  input  logic scan_mode,

  // Reset ports
  input  logic rst_sym_n,
  input  logic rst_dec_n,
  input  logic rst_pkt_n,

  // Divider held at 3
  input  logic divider_rst_n,

  // Lane regions
  output logic lane0_sym_rst_n,
  output logic lane0_dec_rst_n,
  output logic lane1_sym_rst_n,
  output logic lane1_dec_rst_n,
  output logic lane2_sym_rst_n,
  output logic lane2_dec_rst_n,
  output logic lane3_sym_rst_n,
  output logic lane3_dec_rst_n,

  // Top region
  output logic top_sym_rst_n,
  output logic top_phase_rst_n,
  output logic top_pkt_rst_n
);

  logic sym_port_n;
  logic sym_sync_n;
  logic sym_held_n;
  logic dec_sync_n;
  logic pkt_sync_n;

  logic lane0_sym_retime;
  logic lane0_dec_retime;
  logic lane1_sym_retime;
  logic lane1_dec_retime;
  logic lane2_sym_retime;
  logic lane2_dec_retime;
  logic lane3_sym_retime;
  logic lane3_dec_retime;
  logic top_sym_retime;
  logic top_phase_retime;
  logic top_pkt_retime;

  // clk_sym reset, held inactive in test like every other reset net, since
  // the synchronizer's registers are on a scan chain
  assign sym_port_n = rst_sym_n | scan_mode;

  fdec_sync u_sym_sync (
    .clk   (clk_sym),
    .rst_n (sym_port_n),
    .d     (1'b1),
    .q     (sym_sync_n)
  );

  // The synchronizers and retiming registers below are cleared from this
  // net, so it is forced inactive in shift like the region resets.
  assign sym_held_n = sym_sync_n | scan_mode;

  // clk_dec and clk_pkt resets
  fdec_sync u_dec_sync (
    .clk   (clk_dec),
    .rst_n (sym_held_n),
    .d     (rst_dec_n),
    .q     (dec_sync_n)
  );

  fdec_sync u_pkt_sync (
    .clk   (clk_pkt),
    .rst_n (sym_held_n),
    .d     (rst_pkt_n),
    .q     (pkt_sync_n)
  );

  // Lane 0 retiming
  always_ff @(posedge clk_sym or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane0_sym_retime <= 1'b0;
    end else begin
      lane0_sym_retime <= 1'b1;
    end
  end

  always_ff @(posedge clk_dec or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane0_dec_retime <= 1'b0;
    end else begin
      lane0_dec_retime <= dec_sync_n;
    end
  end

  // Lane 1 retiming
  always_ff @(posedge clk_sym or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane1_sym_retime <= 1'b0;
    end else begin
      lane1_sym_retime <= 1'b1;
    end
  end

  always_ff @(posedge clk_dec or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane1_dec_retime <= 1'b0;
    end else begin
      lane1_dec_retime <= dec_sync_n;
    end
  end

  // Lane 2 retiming
  always_ff @(posedge clk_sym or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane2_sym_retime <= 1'b0;
    end else begin
      lane2_sym_retime <= 1'b1;
    end
  end

  always_ff @(posedge clk_dec or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane2_dec_retime <= 1'b0;
    end else begin
      lane2_dec_retime <= dec_sync_n;
    end
  end

  // Lane 3 retiming
  always_ff @(posedge clk_sym or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane3_sym_retime <= 1'b0;
    end else begin
      lane3_sym_retime <= 1'b1;
    end
  end

  always_ff @(posedge clk_dec or negedge sym_held_n) begin
    if (!sym_held_n) begin
      lane3_dec_retime <= 1'b0;
    end else begin
      lane3_dec_retime <= dec_sync_n;
    end
  end

  // Top retiming
  always_ff @(posedge clk_sym or negedge sym_held_n) begin
    if (!sym_held_n) begin
      top_sym_retime <= 1'b0;
    end else begin
      top_sym_retime <= 1'b1;
    end
  end

  // pkt_phase follows the divided clocks, so its reset is the divider's own.
  // That reset asserts only once the clocks have stopped low and releases
  // before they restart, so this register releases on a clk_pkt edge.
  always_ff @(posedge clk_dec or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      top_phase_retime <= 1'b0;
    end else begin
      top_phase_retime <= 1'b1;
    end
  end

  always_ff @(posedge clk_pkt or negedge sym_held_n) begin
    if (!sym_held_n) begin
      top_pkt_retime <= 1'b0;
    end else begin
      top_pkt_retime <= pkt_sync_n;
    end
  end

  // Inactive in shift
  assign lane0_sym_rst_n = lane0_sym_retime | scan_mode;
  assign lane0_dec_rst_n = lane0_dec_retime | scan_mode;
  assign lane1_sym_rst_n = lane1_sym_retime | scan_mode;
  assign lane1_dec_rst_n = lane1_dec_retime | scan_mode;
  assign lane2_sym_rst_n = lane2_sym_retime | scan_mode;
  assign lane2_dec_rst_n = lane2_dec_retime | scan_mode;
  assign lane3_sym_rst_n = lane3_sym_retime | scan_mode;
  assign lane3_dec_rst_n = lane3_dec_retime | scan_mode;
  assign top_sym_rst_n   = top_sym_retime   | scan_mode;
  assign top_phase_rst_n = top_phase_retime | scan_mode;
  assign top_pkt_rst_n   = top_pkt_retime   | scan_mode;

endmodule
