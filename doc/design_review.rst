.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=============================
Dolomite-FDEC Design Review
=============================

The faults below were found in the plan before design work began, R1 to R9 in
its review and R10 to R13 in a later reading of the plan against the
requirements. R14 came from the first synthesis, which changed the floorplan,
and was reviewed the same way. R15 to R22 came from the review of the new
clock plan, which moved the clock root into the channel between ``u_lane0``
and ``u_lane1``, before it was built. R23 to R29 came from the review of
the plan for shorter top trees, with the lane pins on trunks of their own
and the band on six taps, against a routed trial of it. R30 to R34 came
from the review of ECO 1 (release 1.2), its change and its plan, against
the routed trials of it, before the release build. From release 1.3 the
top is laid out from the RTL again, with no ECO, so R30 to R34 concern the
layout of release 1.2 only. Each was shown with a failing case and
is fixed in the specification or in the floorplan and clocking document, or
the row gives the reason for no fix, and each is covered by the named run of
the top-level testbench or by the named check.

The review of ECO 1 also worked the cases below through the change and found
no fault. A clear meets an event of LOCK_LOSSES, REARMS or a CW_EVENTS
counter (after its crossing into clk_pkt) and the patched RTL gives 1. The
events of REG_ERRORS, PACKETS, CRC_ERRORS, DROPS and ALIGN_ERRORS are
registered from the same word as the write under exclusive conditions, and
a dropped read needs a read access, so none meets its clear. A clear of a
counter at 0xFFFF gives 1 with an event and 0 without. A reset of the
clk_pkt domain, from rst_pkt_n or from rst_sym_n, clears the counters
asynchronously and wins in the cycle of a write. A read and a write cannot
fall in one cycle, and the next access comes at least two cycles later and
sees the new value. Every gate variant of the mapping gives
``clear & event | D_old``, with ``D_old`` at 0 on all 16 bits while the
clear is asserted, saturation included, and only functional D pins change,
so scan shift is untouched.

===  ==================================================  ========  ==================================================  ==============================
ID   Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  ==============================
R1   The skew budget gave all of the 0.6 ns limit to     high      Planned: insertion held to 2.5 ns. Built: the       Crossing report of
     physical skew. With 3.5 ns of insertion, about 3.2            dividers at a root in the u_lane0/u_lane1 channel,  check-crossings, early and
     ns of it unshared, the 5% OCV derate adds 0.32 ns,            reached from the clk_sym pin by one shared trunk,   late with OCV, slow and fast
     and a crossing from a clk_dec register in a lane              the lane pins on trunks of their own and a balance  (worst 0.443 ns slow in
     to a clk_pkt register at the top reached 0.92 ns              of the routed groups. Insertion is 3.89 ns, 0.96    release 1.1). Sign-off clocks
     at the slow corner.                                           ns of it shared, and the budget 0.50 ns (Floorplan  and slack checks.
                                                                   and Clocking, Clocks).

R2   rst_dec_n alone was released while a write toggle   high      After release the reader waits four cycles, loads   Runs reset_dec (toggle at 0
     was 1. The reader took the old toggle for a new               both last-seen values and only then looks for       and at 1, block start right
     completion, started bank 0 about 300 cycles late,             completions. A read starts only if the reader is    after release) and skew (early
     and the next block overwrote codewords 7 to 15                idle in the cycle in which the completion is seen,  block start).
     before they were read. Every later block failed in            and a completion seen during a read is skipped
     the same way.                                                 (specification, Deinterleaver Read).

R3   rst_sym_n alone stopped clk_dec and clk_pkt         high      rst_sym_n asserts the clk_dec and clk_pkt resets    Run reset_sym. Netlist reset
     without resetting their domains. After release the            as well. The divider stops after a whole period     simulation of the dividers
     reader resumed in a bank that was being rewritten,            with both clocks low and no runt pulse, is reset    (check-divider, both corners).
     a stale block left with out_start, and the top                four clk_sym cycles later, and restarts with both
     captured one lane word twice.                                 divided clocks rising on a clk_sym edge
                                                                   (specification, Clocks and Resets).

R4   In the shift mode the reset retiming registers of   high      Every region, the top included, forces its reset    Scan shift simulation through
     the top were scan registers that drove about 2,000            inactive with scan_mode after its retiming          every chain with an
     reset pins directly. A 0 shifted through them                 register (specification, Resets).                   alternating pattern
     cleared registers in the middle of the shift.                                                                     (check-scan-lane and
                                                                                                                       check-scan-top).

R5   rst_pkt_n was released between the block starts of  high      A block is accepted only when the starts of all     Runs skew (missing and early
     lane 0 and lane 3, four words apart. The merge                four lanes fall within 6 clk_pkt cycles of the      block start), reset_sym,
     then paired block k of one lane with block k+1 of             first. Otherwise it is dropped, counted in REARMS,  reset_dec and reset_pkt
     another, 124 words apart, and never recovered. A              and the merge re-arms. A lane whose out_valid       (release across the skew
     block start missing on one lane had the same                  falls during an accepted block, and a loss of       window).
     effect.                                                       lock, also drop the block (specification, Merge).

R6   Packets were packed on the line at byte             high      Packets are padded to whole words on the line,      Runs backpressure (two-word
     boundaries, but every packet started a new word at            with the CRC in bytes 12 to 15 of the last word,    packets with pkt_ready high,
     the output. With 72-byte packets the output needed            and leave the output exactly as on the line. The    no drop) and workload
     133 words per frame against 128 slots. The buffer             128 output slots of a frame carry at most 120 line  (payload_mbps at least 3,950,
     filled, packets were dropped, latency grew by up              words, which leaves room for status packets. The    latency_cycles at most 1,200).
     to 1,024 cycles, and the throughput figure counted            payload figure counts the bytes of data packets
     padding.                                                      only (specification, Packets and Output).

R7   A reset of a neighbour domain or a loss of lock     medium    The parser closes a cut-off packet with one more    Runs lockloss, reset_dec and
     cut a packet off in the middle of the output. The             word marked end and error, which its admission has  regs (register packet with a
     packet never got pkt_eop, and status packets                  reserved, so the output gives pkt_eop with          bad CRC).
     waited behind it indefinitely. A register packet              pkt_error. A register packet is held until its CRC
     also applied its write before its CRC was known.              has passed (specification, Packet Parsing and
                                                                   Register Access).

R8   The failure branch of the decoder (no valid         medium    The decoder has no failure branch. It reports       Runs errors (one, two and
     pattern) could never be taken, because a weight-1             corrected and double detected (hard word with a     three errors, counters read
     pattern always gives a valid single correction.               non-zero syndrome and even parity), which the       back by register packets) and
     Its counter was dead logic.                                   CW_EVENTS counters count (specification, Chase      chase.
                                                                   Decoder).

R9   The cell area of the top band was taken as 0.23     medium    The band is 340 um high and the bounding box about  Utilization check on the first
     mm2. At 19 um2 a cell, 13,000 cells need 0.247                3,600 by 2,770 um. The top also places in the       floorplan of each level
     mm2, and a band 330 um high started at 53.2%                  channel beneath the band, and starts at 48.6% over  (target check, make ci).
     utilization.                                                  both (Floorplan and Clocking, Area and
                                                                   Utilization).

R10  A bit error left uncorrected in the length field    high      At word 0 of every frame the offset is compared     Run align.
     of a header made the parser lose packet alignment             with the position of the next expected header. On
     for as long as the frame stayed locked, because               a mismatch the open packet is closed with an
     the offset in the frame header was never used                 error, ALIGN_ERRORS counts it, and parsing resumes
     while locked. High, because every later packet is             at the offset (specification, Packet Parsing).
     lost while the sync words stay correct.

R11  An asynchronous assertion of rst_dec_n or           high      rst_dec_n and rst_pkt_n are synchronized on both    Runs reset_dec and reset_pkt.
     rst_pkt_n alone cleared registers that a running              edges to their own running clock, so a domain in    Sign-off crossings check.
     neighbour domain samples as ordinary single-cycle             reset changes its outputs only on its own clock
     paths, which can leave the neighbour metastable.              edges (specification, Resets).
     High, because the running domain can be corrupted
     without any sign in RTL simulation.

R12  After rst_dec_n alone the toggle synchronizers      medium    The reader waits four cycles after release before   Run reset_dec with the toggle
     were cleared, and the reader loaded its last-seen             it loads the last-seen values (specification,       at 1.
     values from them before they had refilled. The                Deinterleaver Read).
     true toggle, arriving two cycles later, looked
     like a new completion of a bank that was already
     being overwritten. Medium, because one corrupted
     block leaves and the reader then falls back into
     step.

R13  A packet cut off at the output by rst_pkt_n alone   medium    The output port rule states that pkt_sop in an      Run reset_pkt.
     was never closed for the packet demultiplexer,                open packet closes the open packet as an error
     which then joined it to the next packet. Medium,              (specification, Output).
     because one malformed packet reaches the receiver
     for each such reset.

R14  The top synthesized to 17,798 logic cells and       medium    The top band is raised to 415.8 um (110 rows), so   Target check on the placed top
     0.38 mm2 with scan registers, against the plan's              the band starts at 52%. The bounding box becomes    (band 51.5%, channels 24.96
     13,000 cells and 0.25 mm2. In the planned 340 um              3,585.6 by 2,835 um, and channels stay at 24.96     and 26.46 um, record
     band it would have started at about 63%                       and 26.46 um (Floorplan and Clocking, Outline).     first_placement).
     utilization, against the specification's 52%.
     Medium, because routing and timing repair need
     the margin but no function is at risk.

R15  The plan clocked the divider's control registers    medium    The control registers stay on the balanced tree.    check-crossings (root rows);
     at the root tap. Their reset into top_phase_retime            The root's only outputs are clocks, and the         sign-off clocks.
     then crossed from the root with 2.59 ns of skew,              divider's enable and clear from the balanced tree
     and the top's clk_sym mean fell 1.6 ns, which                 are listed crossing exceptions.
     moved the port budgets.

R16  The output bus was said to hold because its data    medium    clk_pkt_out is taken from the band leaf nearest     check-flat-timing, func and
     left a whole tree after the forwarded clock. At               its pin. Both sides of its window are reported,     shift hold at fast.
     the fast corner the bus registers were clocked                and the bus keeps its hold through the delay gates
     0.47 ns before clk_pkt_out left.                              of hold repair.

R17  The divider estimate of 0.78 ns ignored the         medium    The data buffers stand beside their registers, and  Clock report after the tree;
     divider outputs' other loads: 170 and 247 um of               the counter's gates are placed in the root site.    crossing report.
     net with data buffers 99 and 154 um away.

R18  The band was budgeted at 0.25 ns/mm, a rate of      medium    The band is budgeted by its levels, and the         Clock report after the tree.
     single-sink trunks. Its branching tree took 0.56              insertion budget is 3.73 ns with 0.50 ns of skew.
     ns/mm, 0.38 ns behind the lanes.

R19  Root registers stitched among balanced ones would   low       The root registers run together in chain 16 behind  check-scan-top; shift hold at
     need about 0.9 ns of shift hold delay per link.               its first register.                                 fast.

R20  A sg13g2_buf_1 last step is not half a              low       No half step. The region means are budgeted 0.07    Crossing report after the ECO.
     sg13g2_buf_4 step (0.213 against 0.155 ns at a                ns apart, and the balance counts 0.14 ns a buffer
     lane pin).                                                    as measured.

R21  The root could not stand within 15 um: its          low       The site is snapped to 21 whole rows, and the root  Clock report after the tree.
     registers alone fill 30 um of rows, and the site's            fills about 60 um of them.
     edges were off the row grid.

R22  The second attempt counted TopMetal1 tracks at      low       None. That attempt was not built.                   None.
     2.28 um, against the kit's 3.28 um.

R23  The skew rows of the new budget added up to 0.55    medium    The group means and the routed balance step are     Crossing report of
     ns, not the 0.50 ns given as their total. The                 one row, half a buffer, and the derate row takes    check-crossings, slow and
     trial with six band taps reached 0.534 ns from                the longer unshared path (0.28 ns), for 0.50 ns     fast.
     clk_dec in u_lane3 to clk_pkt, and 0.523 ns on                (Floorplan and Clocking, Insertion and Skew
     clk_dec across the regions.                                   Budget). The taps were not kept (R25).

R24  The insertion budget of 3.72 ns had no row for the  medium    A row for the balance buffer and the measured       Latency table of the crossing
     routed balance buffer at the lane pins. Routed,               shared part give 3.85 ns, at most 4.0 ns. The       report, slow.
     the pins came out at 2.61 to 2.79 ns against 2.50             earlier aim of 3.73 ns is not met.
     ns, and the latest register at 3.972 ns.

R25  The six taps did not hold the band to 0.10 ns of    medium    The band stays on one tree, without the three       Clock report after the tree;
     physical skew. The far-west tap took 2,340 um and             clk_pkt registers at the inner corner, which have   clk_pkt rows of the crossing
     six buffers, the clock gates were moved up before             a group of their own (record clock_growth,          report.
     the taps were matched, and the routed balance                 attempts 2 and 5).
     sees the band as one group. The band's spread rose
     from 0.079 to 0.160 ns, clk_pkt skew from 0.342 to
     0.424 ns.

R26  With taps, clk_pkt_out came from a leaf of tap 3    medium    The taps were not kept, so the forwarded clock and  Routed func report after the
     while the bus registers hung on taps 1 to 3, about            the bus registers share the band's tree. Func hold  shift edits; check-flat-timing;
     1.2 ns of unshared clock, and pkt_data[57] had                is timed after the shift edits by the routed        sign-off timing.
     -0.140 ns of hold before repair. The shift                    report, the flat check and the sign-off.
     inverter pairs then take 0.47 to 0.55 ns of func
     hold at the slow corner.

R27  The plan had clk_sym arrive 0.03 ns after the       low       The hold need is stated from the measured fast      Fast hold columns of the
     divided clocks at the fast corner. It arrives                 skew, about 0.22 ns with the 50 ps uncertainty.     crossing report.
     first, up to 0.04 ns before them, and the worst
     fast hold skew was 0.198 ns.

R28  The flow set four taps where the plan had six, the  low       Lengths and gates corrected in the plan; the taps   Clock report after the tree.
     trunk lengths to u_lane1 and u_lane2 were 1,731               are gone from the flow, and the trials that used
     and 1,895 um against 1,704 and 1,868 um, and the              them are kept as a patch (runs/config).
     plan counted the clock gates in the band groups.

R29  The As Built figures and R1 quoted 3bb43c9.         low       Both give the figures of the release's sign-off     Crossing report of make
                                                                   run.                                                signoff.

R30  The ECO stage rewires 66 nets whose pins it does    medium    None in release 1.2. Holding every other net out    Rerouted-net count of the ECO
     not touch, 11 of them clock nets: the router's                of the router's session needs the held nets made    stage and the sign-off's
     repair passes move neighbours of the new wires.               special in a scratch session and the new wiring     nets_rerouted; crossing report
     The clk_sym trunk into u_clocks.u_sym_mux is 43 um            spliced back, which was not built in time. The      of make eco-checks; setup and
     shorter, the clk_sym tree root 34 um longer and               moved wires, their figures and the crossing         hold goals.
     the clk_dec lane trunk 22 um longer, now on Metal5            report's differences are recorded and listed as
     above the lane1 reset line (net5169), which gains             open, and the setup and hold goals are met.
     30 fF. Setup on the untouched path from
     u_resets.lane1_sym_retime to lockup_0_3_1 falls
     from +1.560 to +1.542 ns, 2 ps above its goal,
     fast hold from +0.096 to +0.092 ns, and the latest
     register moves from 3.888 to 3.906 ns. The frozen
     clock tree item compares cells, places and sinks,
     not wires, and passes.

R31  The upper row of spare groups (y 2,720 um) lay      low       The grid covers the band's rows below the SRAM      Spare placement of the ECO
     inside the SRAM placement blockages (y 2,676.69 to            blockages, and a spare takes only a run within 100  stage.
     2,823.66 um) in six of the eight columns, and each            um of its group point, else the stage fails
     spare took the nearest run of its width at any                (record eco1).
     distance. Spares stood up to 500 um from their
     group point, three tie nets spanned 760 to 800 um,
     and 173 band cells were more than 325 um from the
     nearest nor2 spare, the farthest 454 um.

R32  Registers are 15% of the band's cells and the       low       None. A spare register passes the frozen clock      Frozen check of the ECO's
     spare groups hold none, so a later fix that needs             tree only as an exception, and this ECO's           sign-off.
     a register cannot be made in metal alone. The                 exceptions are kept to what the change removes or
     trial's spare register was an sg13g2_dfrbpq_1,                moves. The plan states that a fix needing a
     while every register of the top is a scan register            register needs base layers.
     that check-scan-top counts.

R33  runs/signoff.csv had no fdec_eco1 rows, so the      low       The release's make signoff runs with                Record check of the ECO's
     record check of the ECO's sign-off ends in ERROR              SIGNOFF_ARGS=--record and its rows are committed.   sign-off.
     and the ECO'd top fails however the other checks
     end.

R34  Three ECO trials decided the plan (16 pins at a     low       Recorded with their failing lines and the changes   Run table and record eco1.
     fanout of 9, spare registers failing the frozen               that followed (record eco1).
     clock tree, DPL-0038 under a placement blockage)
     and stood only in commit messages.
===  ==================================================  ========  ==================================================  ==============================
