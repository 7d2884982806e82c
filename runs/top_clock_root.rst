.. ----------------------------------------------------------------------------
.. top_clock_root.rst
.. Top clock root in the u_lane0/u_lane1 channel
.. ----------------------------------------------------------------------------

=============================================
Top Clock Root in the u_lane0/u_lane1 Channel
=============================================

The routed top of a4cc9c4 met the crossing skew limit
of 0.6 ns by 6 ps (0.594 ns, ``clk_sym`` from the top to ``u_lane3``). Only
the ``clk_sym`` pin and its multiplexer (0.24 ns) were shared by the
crossings, and every tree left the root at the inner corner through the
channel between ``u_lane0`` and ``u_lane1``, about 2.4 mm longer than the
straight route. This work moves the root into that channel and shares the
trunk from the pin (Dolomite-FDEC Floorplan and Clocking, section 6.1). The
aim was at most 0.55 ns of skew on every domain and crossing at the slow
corner.

Runs 1 to 5 were made with ``make top-routed THREADS=6`` in a build of their own,
followed by ``make check-crossings`` and ``make check-flat-timing`` on three
threads each, on 2026-12-21. The lane was not rebuilt. A run took 6 to
8 minutes to the routed views, and the two checks about 1.5 minutes side by
side.

1. Runs
=======

Run 1 built the root as the floorplan document describes it: the site
blocked at the floorplan, the shared ``clk_sym`` and ``scan_clk`` trunk with
``sg13g2_buf_16`` repeaters, ``sg13g2_buf_16`` branches, strong tree cells
and the divider registers beside their buffers. The worst skew fell to
0.527 ns, but three results broke:

- Flat func setup missed by 2.446 ns on the sample inputs, which carried
  seven delay gates (5 ns) each. The port budgets count from the mean
  ``clk_sym`` arrival, and in the top's own session, where the lanes are
  timing views, six of its twelve ``clk_sym`` registers are the control
  registers at the root tap, 3.3 ns early. Hold repair took that mean as
  real (525 hold buffers at the tree, 334 at global route).
- Func hold at ``clk_pkt_out`` missed by 0.316 ns (slow) and 0.161 ns
  (fast). From the root, 1.44 mm from its pin, the forwarded edge left about
  2 ns before the band's registers were clocked, and shift hold at the port
  then took 23 inverter pairs, which made it later than the bus data in
  func.
- Global routing left 411 tracks of overflow on 149 gcell edges, 10 of
  them short of tracks, at the inner corner (133% near (1,195.2,
  1,152.0)), where the delay gates of the samples stood. Detailed routing
  ended clean.

.. code-block:: text

   [INFO GRT-9011] Tightest area (1195.2, 1152.0) (1224.0, 1180.8) um: 133% of what detailed routing can fill
   pkt_data[107] (output)                  4.922    4.606   -0.316 (VIOLATED)
   u_lane1/u_slicer.sample_a_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.886   13.332   -2.446 (VIOLATED)

The top's stages now read the constraints with the control registers' clock
pins cut from the root, so that the mean is that of the balanced registers,
as it is flat. ``clk_pkt_out`` is taken from the leaf net of the band's tree
nearest its pin, and its buffer stays at the root while the trees are
built. The root registers run together in scan chain 16, so that the chain
enters and leaves the root tap once.

Run 2 stopped in the ECO, whose chain for an early band could not be put in
front of the ``clk_pkt`` branch, which is kept from repair. Its ``clk_sym``
and ``clk_dec`` trees had also come out up to 0.9 ns later than run 1's,
with the lockup latches of chain 16, 1.9 and 2.6 mm from the root, among the
builder's sinks. Kept on the multiplexers instead, in a trial on the same
placement, their wire loaded them, and the ``clk_dec`` branch left the root
at 3.69 ns instead of 1.94 ns. The latches are now taken off their clock
while the trees are built and hung on the nearest leaf net of their tree
after, and with that run 3's trees matched run 1's. The cause of run 2's
later trees was not isolated further.

Run 3 met the aim (0.545 ns), but the crossing check failed the path from
``u_clocks.u_run_sync.stage1`` to ``lockup_0_3_1/D``. The root's run closed
the ``clk_sym`` part of the chain, so its last register fed the lockup latch
on the balanced tree, 1.9 ns of hold skew on a path that only shift uses.
Flat shift hold at ``clk_pkt_out`` also missed by 9 ps at the fast corner,
because flat the lanes' registers join the mean and move it 0.11 ns later
than the top's session sees it. The root's run now follows the first
register of the ``clk_sym`` part, so that it leaves into a scan input, and
the forwarded clock's pairs aim 0.11 ns above the hold margin.

Run 4 met every crossing (its first ECO stopped where a chain at the
``clk_dec`` multiplexer's scan input met the trunk net, which is kept from
repair, and was run again once the chain could free it). Its worst skew was
0.567 ns, over the aim, and flat func hold missed by 46 ps on the packet bus
at the fast corner after five pairs. Routed, the band came out 0.27 ns later
against the lanes than estimated, as in runs 1 and 3 (0.26 and 0.27 ns), and
every lane pin took two or three balance buffers. The band is now matched
0.27 ns early at the tree, and func hold repair counts 0.25 ns of hold
uncertainty on ``clk_pkt_out`` for the pairs that follow it.

Run 5 met the aim and every check below.

2. Results
==========

The figures below come from the crossing reports at both corners (slow and
fast) and from the flat timing check. Skew is the skew of each clock across
the regions, root aside. Run 2 reached no routed views.

=============================  ================  ===============  ================  ==============  =============
Figure (slow / fast, ns)       a4cc9c4           Run 1            Run 3             Run 4           Run 5
=============================  ================  ===============  ================  ==============  =============
clk_sym skew                   0.594 / 0.221     0.527 / 0.192    0.545 / 0.173     0.567 / 0.166   0.467 / 0.168
clk_dec skew                   0.589 / 0.207     0.509 / 0.217    0.538 / 0.207     0.523 / 0.189   0.507 / 0.201
clk_pkt skew                   0.546 / 0.184     0.447 / 0.174    0.441 / 0.165     0.440 / 0.167   0.414 / 0.159
Worst crossing                 0.594 / 0.254     0.527 / 0.223    0.545 / 0.219     0.567 / 0.225   0.480 / 0.194
Insertion, latest register     4.347 / 1.732     4.484 / 1.844    4.434 / 1.814     4.398 / 1.790   4.216 / 1.728
Pessimism removal credit       0.022 / 0.009     0.097 / 0.041    0.096 / 0.040     0.095 / 0.040   0.095 / 0.040
Root crossings                 1 over the limit  met              1 over the limit  met             met
Flat func setup                                  -2.446 / 1.345   0.502 / 2.524     0.081 / 2.336   0.461 / 2.387
Flat func hold                                   -0.316 / -0.161  0.263 / 0.072     0.004 / -0.046  0.323 / 0.106
Flat shift setup                                 6.446 / 7.070    5.679 / 6.858     6.470 / 7.085   6.393 / 7.046
Flat shift hold                                  0.278 / 0.064    0.122 / -0.009    0.279 / 0.069   0.317 / 0.090
Packet bus hold, func                            -0.316 / -0.161  0.263 / 0.072     0.004 / -0.046  0.472 / 0.152
clk_pkt_out hold, shift                          0.278 / 0.064    0.122 / -0.009    0.279 / 0.069   0.317 / 0.090
Global route overflow, tracks                    411 (10 short)   171 (0 short)     192 (0 short)   179 (0 short)
Router violations                                0                0                 0               0
Root multiplexer fanout (8)                      10               9                 9               9
=============================  ================  ===============  ================  ==============  =============

a4cc9c4 was checked with the new crossing check. Its root
row is the path from the control registers, then on the balanced tree, into
the divider (3.9 ns of setup skew). Its flat timing was not run again.

Run 5's trees are kept, with the control registers back on the balanced
tree (section 4). At the slow corner its lane registers are reached at 3.61 to
4.22 ns and the band's at 3.66 to 4.17 ns, from a shared path of 1.00 ns,
against 0.24 ns in a4cc9c4. The routed report of the top gave
setup +0.438 ns and hold +0.140 ns over both corners in func, and +8.101 and
+0.140 ns in shift.

3. Sign-off and Open
====================

``make check-divider`` passed its 65 cases on the synthesized netlists and on
the routed ones at both corners, with the divider's reset released 6.45 ns
(slow) and 7.19 ns (fast) before the next ``clk_dec`` edge at
``u_resets.top_phase_retime``. The sign-off's timing groups were run on the
routed top of run 5 with ``signoff run signoff/fdec.toml --only
slack,clocks,electrical,crossings -j 6 --out build/so_clk`` (4 minutes 19
seconds):

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 49 s
   FAIL  electrical   13 of 19 items passed, 119 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_clocks.u_sym_mux.u_cell/X 9 (at most 8)
   PASS  slack        45 of 45 items passed, 120 s
   FAIL  clocks       10 of 13 items passed, 257 s
           fail port_skew/func/slow_1p08V_125C/clk_sym: 1.6489 ns (at most 0.5),
                u_resets.lane2_sym_retime$_DFF_PP0_/CLK at 3.932, mean 2.283; 1 of 1 port registers over
   figures: period_ns=7.5 setup_slack_ns=0.82598 hold_slack_ns=0.065092
   SIGNOFF FAIL fdec (not signed off): 2 passed; failed: clocks, electrical

Both failures come from the divider's control registers on the root tap,
not from the trees. The ``clk_sym`` multiplexer drives the eight root
registers and the ``clk_sym`` branch, a fanout of 9 against the library's
limit of 8 (the fanout items fail in both modes at every corner). The
sign-off times the top with the lane as its timing views, so the ``clk_sym``
mean is taken over the top's own twelve registers, six of them 3.3 ns early
on the root tap, and the balanced port register lies 1.65 ns (slow),
1.07 ns (typical) and 0.76 ns (fast) from it. a4cc9c4 had two
root registers, both dividers, which the mean leaves out. A buffer on the
root tap would end the fanout miss, but the crossing check finds the root
registers by the multiplexer's own output net. Section 4 takes the control
registers off the root tap, which ends both.

``make check-scan-top`` traced chain 16 with 919 registers and two lockup
latches, the root registers at positions 2 to 9, and shifted every chain of
the routed netlists with the slow corner's delays without a wrong bit
(1,838 bits on chain 16). Attempts 2 and 3 of the
clock plan (the root beneath the band's central gap, and the old topology
made compact) were not built, since the first met the aim. The insertion
(4.216 ns) is 0.49 ns over the budget of 3.73 ns, in the band's routed leaf
nets and the balance that follows them. The offset by which the band is
matched early rests on three runs, and the margins of the forwarded clock
on one.

4. Control Registers Back on the Balanced Tree
==============================================

Runs 1 to 5 were made on the inputs of the commit that put the control
registers on the root tap, with the changes above uncommitted. That commit
was not kept. Runs 6 to 8 were made in the project's own build with ``make
top-routed THREADS=8`` (about four minutes each) and ``make check-crossings
check-flat-timing``, on the inputs of the commit that adds this record. They
keep run 5's root, trunks and trees, and take the divider's control
registers off the root tap again. Only the two divider registers are
clocked there, as before this work. The divider's enable and clear then run
from balanced registers into the root, which the crossing check holds as
listed exceptions (checks README, section 2.2), and the ``clk_sym``
multiplexer drives three loads.

In run 6 the clock tree stage placed the control registers in the root site
with the counter's gates. There they formed a leaf of their own on the
balanced tree that arrived 0.15 ns after the top's other ``clk_sym``
registers, and the ``clk_sym`` skew across the regions came to 0.557 ns. In
run 7 they stay where placement put them: 0.554 ns, because the lanes'
``clk_sym`` pins each took three balance buffers for 0.31 to 0.35 ns and
lay 0.06 ns after the reference. One buffer of the chain took 0.135 to
0.145 ns in front of a lane pin, against the 0.13 ns the balance assumed.
Run 8 counts 0.14 ns a buffer.

============================  ==============  ==============  ==============
Figure (slow / fast, ns)      Run 6           Run 7           Run 8
============================  ==============  ==============  ==============
clk_sym skew                  0.557 / -       0.554 / -       0.455 / 0.200
clk_dec skew                  0.520 / -       0.507 / -       0.505 / 0.190
clk_pkt skew                  0.470 / -       0.411 / -       0.411 / 0.156
Worst crossing                0.556 / -       0.554 / -       0.521 / 0.211
Insertion, latest register    4.644 / -       4.283 / -       4.283 / 1.749
Flat func setup, slow         1.425           1.908           1.936
Flat func hold, slow / fast   0.323 / 0.072   0.323 / 0.104   0.323 / 0.104
Flat shift hold, fast         0.042           0.106           0.085
============================  ==============  ==============  ==============

Run 8 is kept. Its worst crossing is ``clk_sym`` to ``clk_dec`` inside
``u_lane2`` (0.521 ns), whose ``clk_dec`` pin took one balance buffer for
0.089 ns. The root's crossings are the 12 listed paths of the divider's
enable and clear, 3.184 ns of setup skew at the slow corner. The sign-off's
timing groups pass on the routed top (``signoff run signoff/fdec.toml
--only slack,clocks,electrical,crossings -j 6``, 4 minutes 36 seconds):

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 54 s
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        45 of 45 items passed, 129 s
   PASS  clocks       13 of 13 items passed, 274 s
   figures: period_ns=7.5 setup_slack_ns=1.8206 hold_slack_ns=0.028888

The hold slack of 29 ps is smaller than the 84 ps of a4cc9c4. The crossings
of runs 6 and 7 were not checked at the fast corner.

