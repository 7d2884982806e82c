.. ----------------------------------------------------------------------------
.. lane_route.rst
.. Lane clock trees, routing and first whole sign-off
.. ----------------------------------------------------------------------------

==================================================
Lane Clock Trees, Routing and First Whole Sign-off
==================================================

The lane was taken from its placement to GDS by ``make lane-routed`` on
2026-12-20 (commit b9cdb51 with the clock tree, routing and view stages in
the work tree), four threads, in 1 min 22 s for all stages, the three
corners' views and both routed timing reports. ``signoff run
signoff/fdec_lane.toml`` then ran whole on that build in 32 minutes with
four cores.

1. Clock Trees
==============

Each clock is built as its own tree from its pin at the north-east corner,
with clusters of eight sinks, repeaters at most 400 um apart and trunks on
Metal4 and Metal5 under a rule of double width and spacing (106 trunk nets).
The first tree, on the platform's clock wire estimate, put a repeater every
150 um and chained up to 20 levels. Estimating clock wires as the trunk
layer, to which the trunks are held, cut the depth to 10 and 8. The trees
came out within half a buffer of each other, so no buffer was needed to
match them.

===================  ===================  ===================
Slow corner          First tree           Final, routed
===================  ===================  ===================
clk_sym insertion    1.099 to 1.104 ns    1.036 to 1.126 ns
clk_dec insertion    1.743 to 1.766 ns    0.948 to 1.050 ns
Tree depth           15 and 20            10 and 8
===================  ===================  ===================

The final insertion at each corner, from the routed report
(``make lane-routed-timing``), is shown below. Spread is the largest minus
the smallest late arrival, derates included.

=========  ======  =========  =========  =========  ==========
Clock      Corner  Min (ns)   Mean (ns)  Max (ns)   Spread (ns)
=========  ======  =========  =========  =========  ==========
clk_sym    slow    1.036      1.049      1.126      0.090
clk_dec    slow    0.948      0.976      1.050      0.102
clk_sym    fast    0.442      0.446      0.466      0.024
clk_dec    fast    0.407      0.417      0.452      0.045
=========  ======  =========  =========  =========  ==========

Both clocks stay within the lane's budget of 1.2 ns from its pins
(Dolomite-FDEC Floorplan and Clocking, section 6.2). Their means differ by
73 ps at the slow corner. Sign-off gives a clock skew of 0.132 ns.

2. Routing
==========

Global routing with adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and
above ended with two gcell edges over the adjusted capacity, both with free
tracks, and no antenna violation. Detailed routing ended with no violation
after five iterations, and repaired 17 antenna violations on the way. The
routed repair inserted 84 hold buffers (220 in all since the tree), and its
checks found no routing or antenna violation.

3. Sign-off
===========

The first whole run was stopped after the lane was rebuilt underneath it.
Its DRC had then found no marker in the main rules and in five of the six
extra-rule decks, and the sixth had not finished after 40 minutes on one
core, so the extra rules were left out of later runs, as a release run leaves them out
above 10,000 cells. That run also asked for the lane's two clock crossings
to be listed, which ``[[crossing]]`` entries now do.

The second whole run failed only the mutants and the record, which needs a
first run with ``--record``. The third, with ``--record`` and the mutants in
``signoff/pending``, gave ``SIGNOFF OPEN`` and wrote ``runs/signoff.csv``.
The stage scripts then took their tool's own commands from a file of their
own, and ``make lane-routed`` gave the same database, netlist, abstract and
timing views, byte for byte, and a GDS of the same layout, now written
without time stamps. The fourth whole run, on that build, gave ``SIGNOFF
OPEN`` in 27 minutes: 28 checks passed, the record among them, and the
mutants are open. Its report is in ``lane_signoff.txt``, and its figures are
shown below.

==================  ======  ==========  ========  =========
Mode                Corner  Setup (ns)  TNS (ns)  Hold (ns)
==================  ======  ==========  ========  =========
func                slow    +0.925      0         +0.312
func                typ     +1.971      0         +0.177
func                fast    +2.427      0         +0.103
shift               slow    +25.171     0         +0.312
shift               typ     +26.538     0         +0.177
shift               fast    +27.296     0         +0.103
==================  ======  ==========  ========  =========

Router violations and DRC markers were 0, cell area 313,410 um2 at a
utilisation of 51.7%, wire length 1.18 m, power 19.2 mW and static drop
0.12% (limit 2%). Clock latency was 1.019 ns and clock skew 0.132 ns at the
slow corner.

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 1594 s
           fail all: 33.333 % (at least 85), 10 of 30 caught (1 others proved equivalent)
           fail control: 45 % (at least 70), 9 of 20 caught (1 others proved equivalent, 1 set aside)

The mutants are the bench's. The kit's extra DRC rules and its density
rules were not run.
