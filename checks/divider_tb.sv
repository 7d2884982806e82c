// ----------------------------------------------------------------------------
// divider_tb.sv
// Divided clocks across clk_sym resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module divider_tb;

  localparam real PERIOD       = 7.5;
  localparam real TOLERANCE    = 0.25;
  localparam real ALIGNMENT    = PERIOD / 4;
  localparam int  START_CYCLES = 32;
  localparam int  AFTER_CYCLES = 40;
  localparam int  LENGTHS [8]  = '{1, 2, 3, 5, 8, 16, 17, 40};

  logic        clk_sym;
  logic        rst_sym_n;
  logic        clk_pkt_out;
  logic [19:0] scan_out;
  int          failures;

  // Clock
  initial begin
    clk_sym = 1'b0;
    forever #(PERIOD / 2) clk_sym = ~clk_sym;
  end

  fdec dut (
    .clk_sym         (clk_sym),
    .rst_sym_n       (rst_sym_n),
    .rst_dec_n       (1'b1),
    .rst_pkt_n       (1'b1),
    .rx0_sample_a    (10'd0),
    .rx0_sample_b    (10'd0),
    .rx0_block_start (1'b0),
    .rx1_sample_a    (10'd0),
    .rx1_sample_b    (10'd0),
    .rx1_block_start (1'b0),
    .rx2_sample_a    (10'd0),
    .rx2_sample_b    (10'd0),
    .rx2_block_start (1'b0),
    .rx3_sample_a    (10'd0),
    .rx3_sample_b    (10'd0),
    .rx3_block_start (1'b0),
    .pkt_data        (),
    .pkt_valid       (),
    .pkt_sop         (),
    .pkt_eop         (),
    .pkt_error       (),
    .pkt_empty       (),
    .pkt_type        (),
    .pkt_ready       (1'b1),
    .clk_pkt_out     (clk_pkt_out),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end
  end

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  // Each clock at the clock pin of a register that it drives, where the
  // trees are balanced: clk_sym and clk_dec in lane 0, clk_pkt in the band.
  // The forwarded copy on clk_pkt_out leaves later by the shift-mode delay
  // of its branch, so only its phases are judged.
  wire sym_clock = dut.u_lane0.\u_slicer.sample_a_q[0]$_DFF_PN0_ .CLK;
  wire dec_clock = dut.u_lane0.\u_lane_out.out_data[29]$_DFFE_PN0P_ .CLK;
  wire pkt_clock = dut.\u_output.pkt_valid$_DFFE_PP0P_ .CLK;

  int  sym_rises;
  real sym_rise_time;

  always @(posedge sym_clock) begin
    sym_rises++;
    sym_rise_time = $realtime;
  end

  // Phase lengths of one divided clock over the current case. A low phase
  // longer than normal is a stop, and the rise that ends it the restart.
  class divided_clock;
    string name;
    real   half;
    real   last_edge;
    bit    known;
    real   shortest_high;
    real   shortest_low;
    real   longest_high;
    real   stop_length;
    bit    restarted;
    real   restart_offset;
    int    restart_edge;
    int    rise_edges [int];

    function new(string clock_name, real half_period);
      name = clock_name;
      half = half_period;
      known = 1'b0;
      clear();
    endfunction

    function void clear();
      shortest_high  = 1.0e9;
      shortest_low   = 1.0e9;
      longest_high   = 0.0;
      stop_length    = 0.0;
      restarted      = 1'b0;
      restart_offset = 0.0;
      restart_edge   = -1;
      rise_edges.delete();
    endfunction

    // Offset from the nearest clk_sym rise and that rise's number
    function void nearest_rise(output real offset, output int edge_number);
      offset = $realtime - sym_rise_time;
      edge_number = sym_rises;
      if (offset > PERIOD / 2) begin
        offset = offset - PERIOD;
        edge_number = sym_rises + 1;
      end
    endfunction

    function void take(logic level);
      real length;
      real offset;
      int  edge_number;
      if ($isunknown(level)) begin
        known = 1'b0;
        return;
      end
      length = $realtime - last_edge;
      last_edge = $realtime;
      if (!known) begin
        known = 1'b1;
        return;
      end
      if (level == 1'b1) begin
        nearest_rise(offset, edge_number);
        rise_edges[edge_number] = 1;
        if (length > half + TOLERANCE) begin
          stop_length    = (length > stop_length) ? length : stop_length;
          restarted      = 1'b1;
          restart_offset = offset;
          restart_edge   = edge_number;
        end else begin
          shortest_low = (length < shortest_low) ? length : shortest_low;
        end
      end else begin
        shortest_high = (length < shortest_high) ? length : shortest_high;
        longest_high  = (length > longest_high) ? length : longest_high;
      end
    endfunction
  endclass

  divided_clock dec;
  divided_clock pkt;
  divided_clock forwarded;

  initial begin
    dec = new("clk_dec", PERIOD);
    pkt = new("clk_pkt", 2 * PERIOD);
    forwarded = new("clk_pkt_out", 2 * PERIOD);
  end

  always @(dec_clock) dec.take(dec_clock);
  always @(pkt_clock) pkt.take(pkt_clock);
  always @(clk_pkt_out) forwarded.take(clk_pkt_out);

  // ==========================================================================
  // Divider reset into the phase register
  // ==========================================================================

  // The divider's reset leaves the root and clears top_phase_retime on the
  // balanced clk_dec tree. Its recovery and removal are not timed, because
  // clk_dec is stopped whenever that reset changes. Each change at the
  // register must therefore lie at least half a clk_sym period from every
  // rising edge of the register's own clock.
  wire phase_reset = dut.\u_resets.top_phase_retime$_DFF_PP0_ .RESET_B;
  wire phase_clock = dut.\u_resets.top_phase_retime$_DFF_PP0_ .CLK;

  real phase_clock_rise;
  real phase_reset_change;
  real phase_gap;
  int  phase_changes;
  bit  phase_watch;

  initial begin
    phase_clock_rise   = -1.0e9;
    phase_reset_change = -1.0e9;
    phase_watch        = 1'b0;
  end

  task automatic clear_phase();
    phase_gap     = 1.0e9;
    phase_changes = 0;
  endtask

  always @(posedge phase_clock) begin
    phase_clock_rise = $realtime;
    if (phase_watch && $realtime - phase_reset_change < phase_gap) begin
      phase_gap = $realtime - phase_reset_change;
    end
  end

  always @(phase_reset) begin
    if (phase_watch && !$isunknown(phase_reset)) begin
      phase_reset_change = $realtime;
      phase_changes++;
      if ($realtime - phase_clock_rise < phase_gap) begin
        phase_gap = $realtime - phase_clock_rise;
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic judge(string phase, string position, int length);
    string faults;
    faults = "";
    if (!dec.restarted || !pkt.restarted) begin
      faults = {faults, " no stop and restart"};
    end
    if (dec.restart_edge != pkt.restart_edge) begin
      faults = {faults, " first rises on different clk_sym edges"};
    end
    if (dec.restart_offset > ALIGNMENT || dec.restart_offset < -ALIGNMENT ||
        pkt.restart_offset > ALIGNMENT || pkt.restart_offset < -ALIGNMENT) begin
      faults = {faults, " first rise away from clk_sym"};
    end
    if (dec.shortest_high < PERIOD - TOLERANCE || dec.longest_high > PERIOD + TOLERANCE ||
        pkt.shortest_high < 2 * PERIOD - TOLERANCE || pkt.longest_high > 2 * PERIOD + TOLERANCE) begin
      faults = {faults, " high phase cut or stretched"};
    end
    if (dec.shortest_low < PERIOD - TOLERANCE || pkt.shortest_low < 2 * PERIOD - TOLERANCE) begin
      faults = {faults, " low phase cut"};
    end
    if (!forwarded.restarted || forwarded.shortest_high < 2 * PERIOD - TOLERANCE ||
        forwarded.longest_high > 2 * PERIOD + TOLERANCE || forwarded.shortest_low < 2 * PERIOD - TOLERANCE) begin
      faults = {faults, " clk_pkt_out phase cut, stretched or not restarted"};
    end
    foreach (pkt.rise_edges[edge_number]) begin
      if (!dec.rise_edges.exists(edge_number)) begin
        faults = {faults, " clk_pkt rose without clk_dec"};
        break;
      end
    end
    if (phase_watch && (phase_changes < 2 || phase_gap < PERIOD / 2)) begin
      faults = {faults, " divider reset changed near a clk_dec edge at the phase register"};
    end
    if (dec_clock !== 1'b1 && dec_clock !== 1'b0 || pkt_clock !== 1'b1 && pkt_clock !== 1'b0 ||
        clk_pkt_out !== 1'b1 && clk_pkt_out !== 1'b0) begin
      faults = {faults, " clock unknown"};
    end
    $display("%5s  %8s  %6d  %7.1f  %7.3f  %7.3f  %6s  %6.2f  %6.2f  %6.2f  %6.2f  %7.2f  %s",
             phase, position, length, dec.stop_length / PERIOD, dec.restart_offset, pkt.restart_offset,
             (dec.restart_edge == pkt.restart_edge) ? "yes" : "no",
             dec.shortest_high, dec.shortest_low, pkt.shortest_high, pkt.shortest_low, phase_gap,
             (faults == "") ? "pass" : {"FAIL", faults});
    if (faults != "") begin
      failures++;
    end
  endtask

  initial begin
    failures  = 0;
    sym_rises = 0;
    rst_sym_n = 1'b0;

    $display("phase  position  length  stopped  dec_rise  pkt_rise  same    dec_hi  dec_lo  pkt_hi  pkt_lo  rst_gap  result");
    $display("                cycles   cycles   ns        ns        edge    ns      ns      ns      ns      ns");

    // From the unknown start
    #1;
    dec.clear();
    pkt.clear();
    forwarded.clear();
    clear_phase();
    repeat (START_CYCLES) @(posedge clk_sym);
    #(PERIOD / 3);
    rst_sym_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk_sym);
    judge("start", "-", START_CYCLES);

    // Assertion in each counter state, after a clk_sym rise or fall
    foreach (LENGTHS[length_index]) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int position = 0; position < 2; position++) begin
          @(posedge pkt_clock);
          #(PERIOD / 4);
          repeat ((phase + 3) % 4 + 1) @(posedge sym_clock);
          #((position == 0) ? 1.0 : PERIOD / 2 + 1.0);
          dec.clear();
          pkt.clear();
          forwarded.clear();
          clear_phase();
          phase_watch = 1'b1;
          rst_sym_n = 1'b0;
          #(LENGTHS[length_index] * PERIOD);
          rst_sym_n = 1'b1;
          repeat (AFTER_CYCLES) @(posedge clk_sym);
          judge($sformatf("%0d", phase), (position == 0) ? "rise+1" : "fall+1", LENGTHS[length_index]);
        end
      end
    end

    // Verdict
    if (failures != 0) begin
      $error("DIVIDER FAIL: %0d cases", failures);
    end
    $display("DIVIDER DONE");
    $finish;
  end

endmodule
