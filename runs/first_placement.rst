.. ----------------------------------------------------------------------------
.. first_placement.rst
.. First placement of the lane and the top
.. ----------------------------------------------------------------------------

===============
First Placement
===============

Both levels were taken through detailed placement by ``make lane`` and
``make top`` on commit b9cdb51 (``CHASE_PATTERNS`` = 32), four threads. The
top used the placed lane's early abstract. Clocks are ideal, and no clock
tree, hold repair or routing has been run.

Placed slack at the slow corner is shown below. The target is a worst slack
no lower than 5% of each period below zero.

===========  ======  ===========  =========  ===================================================
Clock        Level   Period (ns)  WNS (ns)   Worst path
===========  ======  ===========  =========  ===================================================
clk_sym      lane    7.5          +0.894     cfg_invert to u_slicer.position_a[9]
clk_dec      lane    15.0         +1.701     cfg_chase_en to u_chase0.u_select.flip_used[3]
clk_sym      top     7.5          +0.828     rx3_sample_a[6] to u_lane3
clk_dec      top     15.0         +2.628     scan path through a lockup latch
clk_pkt      top     30.0         +5.926     scan path through a lockup latch
clk_pkt_out  top     30.0         +16.002    u_output.pkt_data to pkt_data
===========  ======  ===========  =========  ===================================================

Register to register, the lane has +3.82 ns on clk_sym and +4.48 ns on
clk_dec (the decoders' final selection). The worst lane paths start at the
configuration inputs, which feed the slicer and the decoders without a local
register against a 4.0 ns input budget.

Utilization measured by the target check on the placed design is shown
below. The lane started at 47.9% from synthesis and SRAMs, and placement
buffering brought it to 51.0%.

=====================  ===========
Region                 Utilization
=====================  ===========
Lane, whole            51.0%
Lane, bank 0 channel   29.1%
Lane, bank 1 channel   35.7%
Lane, north            39.7%
Lane, east             30.0%
Top band               51.5%
Top channels           18.5%
=====================  ===========

Channels between partitions are 24.96 and 26.46 um, and every top sample pin
lies within 86.8 um of its lane pin. The top synthesized to 19,200 cells
against the planned 13,000, so the top band was raised from 340 um to
415.8 um to start near 52%, which gives a bounding box of 3,586 by 2,835 um.
Scan chains were stitched by location: the lane's hold 584, 584, 583 (clk_dec)
and 132 (clk_sym) registers, and the top's 920 (two lockup latches), 897, 897
and 897.

Not run: clock tree, hold and shift-mode repair, fast-corner timing,
routing and a whole sign-off run.
