.. ----------------------------------------------------------------------------
.. eco_x1.rst  First runs of the release 1.1 ECO stage
.. ----------------------------------------------------------------------------

==================================================
Runs X1 to X7: the release 1.1 ECO stage
==================================================

The ECO stage puts the patched netlist's 155 new registers and the copies
of their fan-in cones, about 1,500 cells, into the routed 1.0 layout and
routes them. The first runs placed each new cell at the centroid of the
pins it connects and routed incrementally. Every run here started from
the same 1.0 database and patched netlist, at 4 to 8 threads.

1 Cause
=======

X1 stopped at the incremental global route with 879 tracks of overflow,
spread over every layer with at most 8 tracks on one edge. With the check
set aside, the detailed route started at 12,410 markers and stalled between
2,400 and 3,000 after 16 iterations. The markers lay in x 120 to 160 um, y
100 to 140 um, the region of the read return, the decoders and the register
block, where the centroids of the log logic fall.

The cells were not crowded. The standard cell density there is 36 to 59%
in 20 um bins, and 224 new cells in the two densest 10 um bins stayed below
70%. Spreading them by density alone (X2: 10 um bins at 45%, 20 um bins at
55%) started at 13,600 to 17,800 markers and stalled near 2,000. The
region is short of routes, not of sites.

2 Fixes tried
=============

The table gives each run, its placement and route, and the markers of the
detailed route.

=====  ==========================================================  ===================================
Run    Placement and route                                         Markers
=====  ==========================================================  ===================================
X1     centroids, incremental global route                         879 tracks over; 12,410 to 2,400
X2     bins at 45% (10 um) or 55% (20 um)                          17,800 or 13,600 to about 2,000
X3     no new cell in x 100 to 165, y 90 to 150 um, 55% outside    10,000 to 297 at 14 iterations,
                                                                   41 to 89 at 56 and stalled
X4     as X3 with lower layers held back in the global route, or   worse: 1,844 after 9; 8,363 after a
       the nets at the markers ripped up between calls             rip-up round
X5     as X3, the whole layout routed globally                     0 tracks over; 2,166 after 8, when
                                                                   the router stopped (DRT-9910)
X6     as X5, with the router called again while it gains          0 after the second call
X7     as X6, then the global placer around a blockage of the      2,655 to 0 in the first call
       region
=====  ==========================================================  ===================================

A whole global route of the layout, in place of the incremental one, had
no overflow (X5). The router keeps the existing wires and routes the nets
without one. It ends a call once its count stops falling, and its message
says that a further call goes on from the wires it left (DRT-9910). Called
again, it closed the route (X6): 2,166 markers after the first call, then
1,121 falling to 41 and to 0 in the second.

In X3, X5 and X6 the remaining markers lay at the east edge of the kept
region (x 160 to 170, y 110 to 120 um), where the cells pushed out of it
gather. The bins were filled one cell at a time, so the gates of one cone
also ended far apart: the first repair of X6 found setup at -1,629.7 ps at
SS, through ten gates of the device log's update with 250 to 500 ps of
slew.

X7 keeps the region and the bins, and then lets the global placer spread
the new cells over the held layout, with a placement blockage over the
region that is taken out again. The cones stay together. The whole global
route had no overflow, and the router closed in its first call, from 2,655
markers to 0 in 14 iterations. The stage as committed at e170744 is that
of X7.

3 Results of X7
===============

The stage's report (``build/eco/pnr/reports/7_eco_summary.rpt``) gives
the change:

=============================  =======
Item                           X7
=============================  =======
new registers                  155
copied gates                   1,029
changed outputs                30
cells added                    1,556
cells removed                  0
cells resized (rclk_a tree)    21
cells moved                    0
fill cells that gave way       1,747
nets routed again              2,085
=============================  =======

Setup and hold from the flow's extraction, in ps:

=================  =====================  ==============
Figure             as inserted            after repair
=================  =====================  ==============
func SS setup      -584.4                 -228.1
func SS hold       -190.0                 +12.4
func FF hold       -113.1                 +3.3
shift SS hold      -153.5                 +22.3
shift FF hold      -97.3                  +3.3
=================  =====================  ==============

Repair added 23 buffers for slew and 349 hold buffers. It left setup at
-228.1 ps on 43 endpoints, all in the error log's address and device
registers. The worst path runs from lane a's order valid flop through
ten gates that the ECO copied from the lane controller to form the
lane's line-leaves condition and the lane select, and then to
``u_err_log/error_addr_q[19]``:

    u_lane_ctl_a/ord_valid_q  QN   398.0 ps
    eco_cell_586 AO221x1           677.1 ps (fanout 5, slew 227.6 ps)
    eco_cell_770 AO33x2            928.7 ps (fanout 14)
    eco_cell_956 INVx1            1294.9 ps (slew 290.9 ps)
    u_err_log/error_addr_q[19]/D  1426.2 ps, required 1198.1 ps

Synthesis gave these paths +18 to +54 ps with its own wire estimate. The
resizer, on the extracted wires and with every 1.0 net held, made no
change: each step it tried was taken back as not worth its area. The
cause is in the RTL: the log selects its lane from the lanes' late
line-leaves conditions, which arrive 450 to 600 ps into the cycle, and
the copies of that logic lie between the lanes and the log. A register
stage between the lanes and the log, which moves the logging by one
clk_core cycle, is the fix; it changes the interface's timing of the logs
and is not made here.

The own checks on X7's final layout gave:

* scan shift flush: 20 of 20 chains pass, 15,199 flops (155 new), with the
  bad inputs caught;
* floorplan and scan check: pass, with the bad inputs caught;
* per-lane report: rclk_a 117.2 ps at SS (119.9 ps in 1.0), skew 4.5 ps;
  rclk_b and the write spreads as in 1.0; but clk_core skew 222.4 ps at SS
  (limit 80) and a clock pin slew of 106.1 ps at TT (limit 60).

The clock misses come from the new flops' clock pins. The clk_cfg tree
has few leaves, so 31 new clk_cfg flops went four or more to a leaf
(``clknet_leaf_5__016751_`` reaches 134 ps of slew at SS), and new flops
that the placer put some way from their leaf load it with a long wire
(``u_lane_ctl_b/first_devices_q`` on two clk_core leaves, 115 ps). A copy
of the leaf buffer beside each group of new flops, fed from the leaf's
own parent, is the fix; it is not made here.

The sign-off command's placement, structure and frozen checks of the
ECO configuration pass on X7's layout (``--only``, not a whole run).

4 Not checked
=============

* The kept region was found from the markers of these runs and is a
  setting of the stage, not derived from a congestion map.
* The runs before X7 stopped at or after the first route; only X6 and X7
  have timing.
* No whole sign-off run was made on X7's layout, and the views of 1.1 were
  not built.
* The ECO stage's report names the default synthesized netlist where it
  means the patched one; the figures are the patched netlist's.
