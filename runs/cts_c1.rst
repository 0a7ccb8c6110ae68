.. ----------------------------------------------------------------------------
.. cts_c1.rst  First clock tree
.. ----------------------------------------------------------------------------

==========================
Run C1: first clock tree
==========================

The clock tree stage was run on a placed database of run P3 (r2) at 4
threads, in 2 min 3 s, and the per-lane report on its result in 31 s. The
figures rest on placement parasitics, not on an extracted layout, and the
macros' timing on their typical views.

The tree was built in one pass with a skew bound of 30 ps, a slew bound of
70 ps, clusters of 32, half the non-default rule on the trunk, clock wires
estimated on M5, and SLVT buffers. The 25 macro clock pins were taken off
before the tree and each hung after it on a copy of its nearest ungated leaf
buffer. Moving the tree from LVT to SLVT buffers took clk_core insertion
from 322 to 284 ps and rclk_b from 129 to 108 ps at SS, and setup from -22.8
to +16.9 ps.

The per-lane report gave the figures below (ps).

======  ===================  ===================  ===================  ============  ============
Corner  clk_core ins / skew  rclk_a ins / skew    rclk_b ins / skew    wclk_a spr.   wclk_b spr.
======  ===================  ===================  ===================  ============  ============
SS      283.7 / 46.6         96.7 / 3.8           108.4 / 3.4          109.5 (miss)  113.4 (miss)
TT      216.7 / 40.4         72.6 / 3.8           80.4 / 2.8           66.7          75.4
FF      182.5 / 39.7         59.3 / 3.9           65.5 / 2.6           43.4          61.4
======  ===================  ===================  ===================  ============  ============

Setup after repair was +16.9 ps at SS and +151.2 ps at FF. Hold missed on
the wclk ports only (-16.3 and -10.2 ps at SS, -22.2 and -12.8 ps at FF),
because the ports' minimum output delay counts from the clk_core mean while
the wclk inverter hangs on a launch leaf that arrives slightly before it.
Hold repair added 5,691 buffers.

The write-bit spread at SS comes from the flop-to-pin paths and not from the
tree. The stage also stopped at its last check on 16 input ports that drive
nothing (reserved command bits, the AXI4-Lite byte offset and the upper tag
bits), which the placement stage had passed. clk_cfg arrived 152 ps after
the clk_core mean. These four points are the work that follows.
