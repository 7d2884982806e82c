// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset from an unknown start
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD        = 7.5;
  localparam int  START_CYCLES  = 8;
  localparam int  RESET_CYCLES  = 32;
  localparam int  ACT_CYCLES    = 16;
  localparam int  AFTER_CYCLES  = 512;

  logic        clk_sym;
  logic        rst_sym_n;
  logic        pkt_valid;
  logic        pkt_sop;
  logic        pkt_eop;
  logic        pkt_error;
  logic        clk_pkt_out;
  logic [19:0] scan_out;

  logic [12:0] controls;
  string       names [13];
  int          unknown [13];
  int          samples;
  bit          checking;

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
    .pkt_valid       (pkt_valid),
    .pkt_sop         (pkt_sop),
    .pkt_eop         (pkt_eop),
    .pkt_error       (pkt_error),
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

  assign controls = {pkt_valid, pkt_sop, pkt_eop, pkt_error, clk_pkt_out,
                     dut.u_lane0.out_valid, dut.u_lane0.out_start,
                     dut.u_lane1.out_valid, dut.u_lane1.out_start,
                     dut.u_lane2.out_valid, dut.u_lane2.out_start,
                     dut.u_lane3.out_valid, dut.u_lane3.out_start};

  // Sampled a quarter period after each clk_sym edge, from ACT_CYCLES into
  // the reset to the end
  always @(clk_sym) begin
    if (checking) begin
      #(PERIOD / 4);
      samples++;
      foreach (names[index]) begin
        if ($isunknown(controls[12 - index])) begin
          unknown[index]++;
          if (unknown[index] <= 2) begin
            $display("%s is %b at %0.2f ns", names[index], controls[12 - index], $realtime);
          end
        end
      end
    end
  end

  initial begin
    names    = '{"pkt_valid", "pkt_sop", "pkt_eop", "pkt_error", "clk_pkt_out",
                 "u_lane0.out_valid", "u_lane0.out_start", "u_lane1.out_valid", "u_lane1.out_start",
                 "u_lane2.out_valid", "u_lane2.out_start", "u_lane3.out_valid", "u_lane3.out_start"};
    unknown  = '{default: 0};
    samples  = 0;
    checking = 1'b0;

    // Unknown start with the clock running
    rst_sym_n = 1'b1;
    repeat (START_CYCLES) @(posedge clk_sym);
    #(PERIOD / 3);
    $display("before reset: controls %b", controls);

    // Reset
    rst_sym_n = 1'b0;
    repeat (ACT_CYCLES) @(posedge clk_sym);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACT_CYCLES) @(posedge clk_sym);
    #(PERIOD / 3);
    rst_sym_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk_sym);
    checking = 1'b0;
    #PERIOD;

    // Verdict
    foreach (names[index]) begin
      $display("%18s  %5d of %5d samples unknown", names[index], unknown[index], samples);
    end
    foreach (names[index]) begin
      if (unknown[index] != 0) begin
        $error("RESET FAIL: %s is unknown after reset", names[index]);
      end
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
