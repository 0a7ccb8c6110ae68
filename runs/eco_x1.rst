.. ----------------------------------------------------------------------------
.. eco_x1.rst  First runs of the release 1.1 ECO stage
.. ----------------------------------------------------------------------------

==================================================
Runs X1 to X6: routing the release 1.1 ECO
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
X6     as X5, with the router called again while it gains         0 after the second call
=====  ==========================================================  ===================================

A whole global route of the layout, in place of the incremental one, had
no overflow (X5). The router keeps the existing wires and routes the nets
without one. It ends a call once its count stops falling, and its message
says that a further call goes on from the wires it left (DRT-9910). Called
again, it closed the route (X6): 2,166 markers after the first call, then
1,121 falling to 41 and to 0 in the second.

In X3, X5 and X6 the remaining markers lay at the east edge of the kept
region (x 160 to 170, y 110 to 120 um), where the cells pushed out of it
gather. A lower density beside it gave an overflow of 6 tracks or a slower
route, and was not kept.

3 Stage as kept
===============

The stage keeps the new cells out of x 100 to 165, y 90 to 150 um, fills
10 um bins to 55% at most, routes the whole layout globally and calls the
router up to six times while its count falls. Run X6 ran the stage as
committed.

4 Not checked
=============

* The kept region was found from the markers of these runs and is a
  setting of the stage, not derived from a congestion map.
* The runs before X6 stopped at the first route and have no timing.
