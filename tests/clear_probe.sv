// ----------------------------------------------------------------------------
// clear_probe.sv
// Cycles of register accesses and counter events
// ----------------------------------------------------------------------------
// Not part of the testbench: it reaches inside the design. Simulate it with
// the RTL and fdec_tb, with clear_probe as the top and the testbench's
// plusargs. Each line names the word whose register access arrives in that
// clk_pkt cycle, so a write meets an event when both print on one line.
`timescale 1ns / 1ps

module clear_probe;

  fdec_tb tb ();

  // Frames are counted at the parser input from the first one it sees, so a
  // block that the merge drops before its word 0 shifts the count.
  int frame        = -1;
  int access_frame = -1;
  int access_word  = 0;

  string place;

  always @(posedge tb.dut.u_regs.clk) begin
    place = access_frame < 0 ? "no word" : $sformatf("frame %0d word %0d", access_frame, access_word);
    if (tb.dut.u_regs.reg_access || tb.dut.u_regs.evt_lock_loss || tb.dut.u_regs.evt_rearm
        || tb.dut.u_regs.evt_reg_error || |tb.dut.u_regs.lane_corrected || |tb.dut.u_regs.lane_double)
      $display("probe: clk_sym %0d, %s, access %0b write %0b address %02h tag %04h, lock loss %0b rearm %0b reg error %0b corrected %02h double %02h",
               tb.sym_edge, place,
               tb.dut.u_regs.reg_access, tb.dut.u_regs.reg_write, tb.dut.u_regs.reg_address, tb.dut.u_regs.reg_tag,
               tb.dut.u_regs.evt_lock_loss, tb.dut.u_regs.evt_rearm, tb.dut.u_regs.evt_reg_error,
               tb.dut.u_regs.lane_corrected, tb.dut.u_regs.lane_double);

    // The word parsed in this cycle gives its access in the next one
    if (tb.dut.u_packet.in_valid && tb.dut.u_packet.in_first)
      frame++;
    access_frame = tb.dut.u_packet.in_valid ? frame : -1;
    access_word  = tb.dut.u_packet.word_index;
  end

endmodule
