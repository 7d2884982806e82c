// ----------------------------------------------------------------------------
// fdec_clocks.sv
// Clock dividers, scan clock muxes and packet phase
// ----------------------------------------------------------------------------
module fdec_clocks (
  // Clock ports
  input  logic clk_sym,
  input  logic scan_clk,
  input  logic scan_mode,

  // Top region resets
  input  logic sym_rst_n,
  input  logic phase_rst_n,

  // Divider held at 3
  output logic divider_rst_n,

  // Clock roots
  output logic clk_sym_root,
  output logic clk_dec,
  output logic clk_pkt,
  output logic clk_pkt_out,

  // Phase of clk_pkt on clk_dec
  output logic pkt_phase
);

  logic       run;
  logic [3:0] settle_delay;
  logic       advance;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       dec_level;
  logic       pkt_level;
  logic       dec_divided;
  logic       pkt_divided;

  // clk_sym root
  fdec_clock_mux u_sym_mux (
    .clk_func  (clk_sym),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_sym_root)
  );

  // The top clk_sym reset asserts asynchronously, so it is synchronized
  // before it can stop the divider.
  fdec_sync u_run_sync (
    .clk   (clk_sym_root),
    .rst_n (1'b1),
    .d     (sym_rst_n),
    .q     (run)
  );

  // These stages carry no reset because they delay the reset itself. The
  // counter is cleared four cycles after it was told to stop, by which time
  // it has reached 3, and it settles from any start state. It stays at 3
  // until the stop has left every stage, so that a short stop cannot restart
  // it just before the clear.
  always_ff @(posedge clk_sym_root) begin
    settle_delay <= {settle_delay[2:0], run};
  end

  assign divider_rst_n = settle_delay[3] | scan_mode;

  // Divider
  assign count      = ~{pkt_level, dec_level};
  assign count_next = count + 2'd1;
  assign advance    = (run & (&settle_delay)) | (count != 2'd3);

  // Each level register holds the inverse of its counter bit, so both
  // divided clocks come straight from a register and rise together on 3 to 0.
  always_ff @(posedge clk_sym_root or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      dec_level <= 1'b0;
      pkt_level <= 1'b0;
    end else if (advance) begin
      dec_level <= ~count_next[0];
      pkt_level <= ~count_next[1];
    end
  end

  // clk_dec root
  fdec_clock_buf u_dec_buf (
    .clk_in  (dec_level),
    .clk_out (dec_divided)
  );

  fdec_clock_mux u_dec_mux (
    .clk_func  (dec_divided),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_dec)
  );

  // clk_pkt root and forwarded copy
  fdec_clock_buf u_pkt_buf (
    .clk_in  (pkt_level),
    .clk_out (pkt_divided)
  );

  fdec_clock_mux u_pkt_mux (
    .clk_func  (pkt_divided),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_pkt)
  );

  fdec_clock_buf u_pkt_out_buf (
    .clk_in  (clk_pkt),
    .clk_out (clk_pkt_out)
  );

  // The reset releases on the first clk_dec edge after the clocks restart,
  // which is a clk_pkt edge, so the reset value 1 starts the toggle in phase.
  // rst_dec_n alone leaves it running.
  always_ff @(posedge clk_dec or negedge phase_rst_n) begin
    if (!phase_rst_n) begin
      pkt_phase <= 1'b1;
    end else begin
      pkt_phase <= ~pkt_phase;
    end
  end

endmodule
