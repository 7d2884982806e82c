// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Each chain takes an alternating pattern for its length, then the
// complement for its length again. The two equal bits at the seam show a
// chain that is longer or shorter than its length by any even number, and
// the alternation shows one that is off by an odd number.
module scan_shifter #(
  parameter int CHAINS = 4
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;

  int lengths [CHAINS];
  int errors  [CHAINS];
  int checked [CHAINS];
  int longest;
  string path;

  function automatic logic pattern_bit(int chain, int position);
    logic alternating;
    alternating = logic'((position + chain) % 2);
    if (position < lengths[chain]) begin
      return alternating;
    end
    return ~alternating;
  endfunction

  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;

    // Chain lengths
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths file");
    end
    $readmemh(path, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] < 1) begin
        $fatal(1, "chain %0d has no length in %s", chain, path);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    // Shift
    #(PERIOD / 4);
    for (int edge_index = 0; edge_index < 3 * longest; edge_index++) begin
      foreach (lengths[chain]) begin
        scan_in[chain] = (edge_index < 2 * lengths[chain]) ? pattern_bit(chain, edge_index) : 1'b0;
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 4);

      // After edge k the last register holds the bit that entered at edge
      // k - length + 1
      foreach (lengths[chain]) begin
        int position;
        position = edge_index - lengths[chain] + 1;
        if (position >= 0 && position < 2 * lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, position)) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d: bit %0d is %b after %0d edges, %b expected", chain, position,
                       scan_out[chain], edge_index + 1, pattern_bit(chain, position));
            end
          end
        end
      end
    end

    // Verdict
    foreach (lengths[chain]) begin
      $display("chain %2d  %4d registers  %4d bits checked  %4d wrong", chain, lengths[chain],
               checked[chain], errors[chain]);
    end
    foreach (lengths[chain]) begin
      if (errors[chain] != 0) begin
        $error("SCAN FAIL: chain %0d lost its pattern", chain);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Lane
// ----------------------------------------------------------------------------

// The top's scan muxes give both lane clocks scan_clk in shift, and its
// reset gates hold both lane resets inactive.
module scan_lane_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shifter #(.CHAINS(4)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  fdec_lane dut (
    .clk_sym        (scan_clk),
    .clk_dec        (scan_clk),
    .sym_rst_n      (1'b1),
    .dec_rst_n      (1'b1),
    .pkt_phase      (1'b0),
    .rx_sample_a    (10'd0),
    .rx_sample_b    (10'd0),
    .rx_block_start (1'b0),
    .out_valid      (),
    .out_start      (),
    .out_data       (),
    .cfg_chase_en   (1'b0),
    .cfg_invert     (1'b0),
    .sts_corrected  (),
    .sts_double     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module scan_top_tb;

  logic        scan_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        clk_sym;
  logic        reset_ports_n;
  int          reset_pulses;

  scan_shifter #(.CHAINS(20)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // clk_sym keeps running, since the clk_sym mux must hold it off
  initial begin
    clk_sym = 1'b0;
    forever #3.75 clk_sym = ~clk_sym;
  end

  // With +resets_low the reset ports are held asserted through the shift,
  // as a chip's reset controller may hold them in test. scan_mode must then
  // keep every register of the chains free of its clear.
  initial begin
    reset_ports_n = !$test$plusargs("resets_low");
  end

  fdec dut (
    .clk_sym         (clk_sym),
    .rst_sym_n       (reset_ports_n),
    .rst_dec_n       (reset_ports_n),
    .rst_pkt_n       (reset_ports_n),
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
    .pkt_ready       (1'b0),
    .clk_pkt_out     (),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end
  end

  // The lane resets leave the top behind the retiming registers, which shift
  // zeros as part of chain 16. Their gates must hold every lane reset high
  // from the first shift edge on. The netlist settles from its unknown start
  // before that edge, through the delays of the reset nets.
  initial begin
    reset_pulses = 0;
    @(posedge scan_clk);
    if ((dut.u_lane0.sym_rst_n & dut.u_lane0.dec_rst_n & dut.u_lane1.sym_rst_n & dut.u_lane1.dec_rst_n &
         dut.u_lane2.sym_rst_n & dut.u_lane2.dec_rst_n & dut.u_lane3.sym_rst_n & dut.u_lane3.dec_rst_n) !== 1'b1) begin
      reset_pulses++;
      $error("a lane reset was not at its inactive level at the first shift edge");
    end
    forever begin
      @(dut.u_lane0.sym_rst_n or dut.u_lane0.dec_rst_n or dut.u_lane1.sym_rst_n or dut.u_lane1.dec_rst_n or
        dut.u_lane2.sym_rst_n or dut.u_lane2.dec_rst_n or dut.u_lane3.sym_rst_n or dut.u_lane3.dec_rst_n);
      if ((dut.u_lane0.sym_rst_n & dut.u_lane0.dec_rst_n & dut.u_lane1.sym_rst_n & dut.u_lane1.dec_rst_n &
           dut.u_lane2.sym_rst_n & dut.u_lane2.dec_rst_n & dut.u_lane3.sym_rst_n & dut.u_lane3.dec_rst_n) !== 1'b1) begin
        reset_pulses++;
        if (reset_pulses <= 3) begin
          $error("a lane reset left its inactive level at %0.1f ns during the shift", $realtime);
        end
      end
    end
  end

  final begin
    $display("lane reset pins left their inactive level %0d times", reset_pulses);
  end

endmodule
