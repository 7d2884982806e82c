.. ----------------------------------------------------------------------------
.. fifth_signoff.rst
.. make signoff of e91975b with the new top trees, and the release runs
.. ----------------------------------------------------------------------------

=========================
Fifth Run of make signoff
=========================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran on a clean clone of
commit e91975b with an empty build folder on 2026-12-22 from 03:43 to
06:31 UTC. It is the first whole run with the top's new clock trees: the
lane clock pins on trunks of their own, the band on one tree without the
three ``clk_pkt`` registers at the inner corner, and every group matched
as one family (record clock_growth). The RTL, the testbench, the lane and
the top's placement are those of release 1.0 (0de1211). Both levels were
rebuilt to GDS and views in ten minutes. Their DEF and GDS files are
byte-identical to those of the project's own build of the same commit, on
which the release runs of section 4 and the extra-rule run below were made.

A first start on a clean clone of 8e2378a, with the lane trunks alone
(attempt 1 of record clock_growth), was stopped during its build, when
attempt 5 had given lower skews.

1. Results
==========

===================  ==================================================================
Part                 Result
===================  ==================================================================
lane-routed          Built: routed func setup +1.217 ns (clk_sym, slow), hold
                     +0.114 ns (clk_sym, fast); shift hold +0.101 ns (fast)
top-routed           Built: routed func setup +1.681 ns (clk_sym, slow), hold +0.126 ns
                     (clk_pkt_out, fast); shift hold +0.147 ns (fast)
floorplan-report     Passed: L of 7.331 mm2 in 3,585.60 x 2,835.00 um, lanes 51.0%,
                     band 51.7%, channels 24.96 and 26.46 um
handoff              Built: 12 files a level; both abstracts passed the outline
                     check, whose four faulty copies failed
checks               All passed (below)
lane-signoff         **SIGNOFF PASS fdec_lane**: 29 passed, 03:53 to 04:35
                     (excerpt in ``lane_signoff_e91975b.txt``)
top-signoff          **SIGNOFF OPEN fdec**: 29 passed, drc open only on the six
                     'tool:' rows of the density windows that the notch cuts,
                     04:35 to 06:31 (excerpt in ``top_signoff_e91975b.txt``)
===================  ==================================================================

The project's checks gave the figures below.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-scan-lane,     Every chain of both routed netlists shifted with the slow
check-scan-top       corner's delays without a wrong bit (chain 16: 920 registers)
check-reset-x        No output or lane handshake unknown after reset, at zero delay
                     and with the routed delays
check-divider        65 of 65 cases at zero delay and at the slow and fast corners
                     (tables in ``divider_reset_e91975b.txt``)
check-flat-timing    func setup +1.634 ns (slow), hold +0.106 ns (fast); shift
                     setup +6.996 ns (slow), hold +0.106 ns (fast)
check-crossings      Latest register 3.888 ns after the clk_sym pin (slow); worst
                     skew of a clock across the regions 0.413 ns (clk_sym, slow), of
                     a crossing 0.443 ns (clk_dec from ``u_lane0`` into clk_pkt at
                     the top, slow); 0.173 ns at the fast corner; 12 root paths held
                     as listed exceptions (report in ``crossings_e91975b.txt``)
check-antenna        31 rules, 0 markers on the merged top; probes 7, 7 and 0
check-equiv-top      Equivalent, lanes and SRAMs as black boxes
check-lef-outline    Both abstracts pass; four faulty copies fail
check-liberty-top    Every port within 0.15 ns of the flat top at both corners;
                     packet outputs' hold through the model +0.041 ns (slow) and
                     -0.010 ns (fast), credit of the shared clock path 0.310 and
                     0.132 ns
check-window-density Every window of the top passes over its part inside the outline;
                     lowest 25.53% (Metal3, window at 1600, 400); the probe at 10%
                     cover failed six rules
check-fill-bound     Grounded fill costs at most 50 ps of setup at the top and 97 ps
                     in the lane (shift), and at most 12 ps of hold; no negative
                     slack; grounded fill raises the top's capacitance by 6.8%
===================  ==================================================================

2. The Top's Sign-off
=====================

Every check of the top passed but drc: slack over both modes and all
corners (setup +1.560 ns, hold +0.096 ns), IR drop (0.09%, 1.1 mV), power
(93.3 mW on the workload at the typical corner, the lanes included), LVS
with the lanes as black boxes that the lane's run passed, levels, the
outline goals, bench, gatesim, coverage and mutants.

.. code-block:: text

   OPEN  drc          3 of 9 items passed, 6981 s
           fail rule/AFil.g2: 13 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00.' at (2400.00, 800.00) in fdec,
                (3185.60, 1200.00) in fdec, (3185.60, 800.00) in fdec and 10 more
                [open: tool: the PDK's density deck decides each window ...]
           (M1Fil.h to M5Fil.h the same, in the same 13 windows)

The deck marks all 13 windows that the notch cuts, on each of the six
rules, as in release 1.0. Its own report of those 78 windows, in
``drc/density.lyrdb`` of the run, gives for each the area of the window
inside the outline, the layer's area there and a ratio from 25.53% (Metal3,
window 1600, 400 to 2400, 1200) to 52.88% (Metal4), with a gap of 0.000 to
the limit of 25% on every one. ``check-window-density`` gives the same
lowest figure. The lowest window fell from 27.66% in release 1.0. It holds
only 8,448 um2 of the outline, in the margin along the notch, where the new
trunk to ``u_lane3`` runs; the change was not traced further. It stays above
the limit. The pending rows now give these figures.

The worst static drop of release 1.0, 4.5 mV, stood at a buffer of the
old ``clk_sym`` tree at the inner corner, where the builder had placed 110
buffers for 13 registers and 4 lane pins. With the lane trunks that
cluster is gone, and the worst drop is 1.1 mV.

3. Figures against Release 1.0
==============================

The table compares this run with ``make signoff`` of 0de1211 (record
fourth_signoff). Power is the sign-off's, on the workload at the typical
corner. The clock network's power is the sign-off's own clock figure, and
``flow/clock_network.py --power`` sums the power check's instance table
over every buffer, inverter, clock gate and root multiplexer on the top's
clock paths as a second count. The top's own cells are the whole block
less its macros (the four lanes at 19.25 mW each and the four SRAMs); the
lanes' clock networks did not change.

=======================================  ==================  ==================
Figure                                   0de1211             e91975b
=======================================  ==================  ==================
Latest register after the clk_sym pin    4.904 ns            3.888 ns
(slow)
Latest register (fast)                   2.007 ns            1.580 ns
Skew of a clock across the regions,      0.562, 0.206 ns     0.413, 0.159 ns
slow and fast
Worst crossing skew, slow and fast       0.543, 0.224 ns     0.443, 0.173 ns
Lane setup, hold (sign-off)              +0.925, +0.103 ns   +0.925, +0.103 ns
Top setup, hold (sign-off)               +1.191, +0.072 ns   +1.560, +0.096 ns
Flat setup, hold (checks)                +1.494, +0.082 ns   +1.634, +0.106 ns
Top clock network power (sign-off)       5.931 mW            3.895 mW
Top clock network power, cells           5.920 mW, 938       3.884 mW, 824
(clock_network.py)
Top's own cells, clock network's share   14.17 mW, 41.9%     12.11 mW, 32.2%
Whole block power, clock network's       95.37 mW, 6.2%      93.31 mW, 4.2%
share
Top IR drop                              0.38% (4.5 mV)      0.09% (1.1 mV)
Timing model hold credit, slow and fast  0.449, 0.176 ns     0.310, 0.132 ns
Packet outputs' hold through the model,  -0.140, -0.090 ns   +0.041, -0.010 ns
slow and fast
Top cell area                            441,527 um2         432,644 um2
Lowest window density inside the L       27.66%              25.53%
=======================================  ==================  ==================

``runs/signoff.csv`` holds this run's figures (``--record``).

4. Release Runs and Extra Rules
===============================

``signoff run --release`` ran at both levels on the project's own build of
e91975b, whose files equal those of the clean clone above, and the kit's
extra DRC rules on its top with the configuration of record top_drc. The
lane did not change from 0de1211, whose extra-rule run (record top_drc,
section 7) stood for it.

=====================================  =============  ==================================================
Run                                    Time (UTC)     Result
=====================================  =============  ==================================================
``signoff run signoff/fdec_lane.toml   04:37-05:17    **SIGNOFF PASS fdec_lane**, 30 passed, record
--release -j 4 --out                                  compared with ``runs/signoff.csv`` within 2%
build/lane/release``                                  (excerpt in ``lane_release_e91975b.txt``)
``signoff run                          04:37-05:25    PASS drc, 3 of 3 items, 2,900 s: no marker in any
runs/config/fdec_extra_rules.toml                     of the 862 rules
--only drc -j 4 -D
lane_signoff=build/lane/extra``
``signoff run signoff/fdec.toml        06:09-07:52    **SIGNOFF FAIL fdec**, 30 passed, drc failed on the
--release -j 4 -D                                     six density window rules alone; record compared
lane_signoff=build/lane/release``                     within 2% (excerpt in ``top_release_e91975b.txt``)
=====================================  =============  ==================================================

A release run holds every item to its bar and allows no open item, so the
six 'tool:' rows that leave the top's ordinary run OPEN fail it. Every other
check of the top passed, LVS and levels with the lane's release run as the
lane's record. The top's release run was started at 06:09, before ``make
signoff`` had written the top's new figures into ``runs/signoff.csv`` at
06:31; the file was replaced in the working tree then, and the run's
record check, made at its end, passed against the new figures (17 of 17
items). Release 1.1 is made from this database without SIGNOFF PASS of the
top, as release 1.0 was, and the README says that the top is not signed
off.

The surviving mutants of both release runs are those that the verification
plan lists with their verdicts (Surviving Mutants): top all 13, all 30 and
control 100; lane all 20, all 28, control 109 and control 110, the same as
in release 1.0.

5. Not Run or Not Judged
========================

* The top is not signed off: its drc stays OPEN on the six 'tool:' rows
  (section 2), which ``check-window-density`` stands in for.
* The lane's extra DRC rules were not run again, since its layout is that
  of 0de1211, on which they passed.
* The insertion misses the earlier aim of 3.73 ns by 0.16 ns. It meets the
  limit of 5.1 ns and the project's target of 4.0 ns (record clock_growth).
* ``make ci`` passed in CI's own environment on a clean clone of 3ba64b2
  in 14 minutes 19 seconds, with the lane's sign-off running beside it, and
  on one of 8694506, which records this run's sign-off figures, in 13
  minutes 42 seconds beside the top's release run.

6. Repeat on Another Machine
============================

``make signoff`` (``THREADS=4``, without ``--record``) ran again on a clean
clone of commit abbe5cb, which changes nothing of the design, the flow or
the layout against e91975b, with an empty build folder on a newly set up
machine, on 2026-12-22 from 08:33 to 11:10 UTC. It tried the six 'tool:'
rows of the top once more.

======================  =============================================================
Part                    Result
======================  =============================================================
Lane                    SIGNOFF PASS (30 passed; record 16 of 16 items against
                        ``runs/signoff.csv``)
Top                     SIGNOFF OPEN (30 passed; drc open on the six 'tool:' rows
                        alone, each with the same 13 windows that the notch cuts;
                        record 17 of 17 items)
Top figures             setup +1.560 ns, hold +0.096 ns, power 93.31 mW, cell area
                        432,644 um2, the same as in sections 1 and 3
Project checks          every check passed; the crossing report equals
                        ``crossings_e91975b.txt`` line for line below its header,
                        and the divider tables equal ``divider_reset_e91975b.txt``
Window density          lowest window 25.53% (Metal3) over its part inside the
                        outline, as in section 2
======================  =============================================================

The density deck still counts the notch as empty, so the 'tool:' rows
stand, with this run named in their reasons. ``make ci`` passed in CI's own
environment on a clean clone of abbe5cb in 12 minutes 19 seconds, with
this run's build beside it.

Excerpt of the top's run (``build/top/signoff.log``)::

    OPEN  drc          3 of 9 items passed, 6619 s
            fail rule/AFil.g2: 13 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (2400.00, 800.00) in fdec, (3185.60, 1200.00) in fdec, (3185.60, 800.00) in fdec and 10 more [open: tool: ...]
            (M1Fil.h to M5Fil.h the same, 13 windows each)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN fdec (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
