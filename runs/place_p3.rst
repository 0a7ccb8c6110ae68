.. ----------------------------------------------------------------------------
.. place_p3.rst  Setup repair after placement, routability
.. ----------------------------------------------------------------------------

=================================================
Run P3: setup repair after placement, routability
=================================================

The netlist of 06:53 (65,296 cells, 15,341 flops, depth 32) was placed with
one change at a time. Results repeat exactly for one seed and thread count,
but a small change moved WNS by 20 ps and the overflow by up to three
times, so settings were compared over seeds 1 to 4.

The table below gives the runs that decided something.

=====  ==================================================  ====  =======  ========  ========
Run    Change                                              Seed  WNS ps   TNS ps    Overflow
=====  ==================================================  ====  =======  ========  ========
r0     stage scripts at 0a48ea7                            1     -59.2    -144.1    7,051
r1     chains end on a flop that drives no port            1     -80.0    -2,387.1  4,110
r2     r1 and repair_timing -setup after repair_design     1     +44.6    0.0       4,336
r4     r2                                                  2     +22.1    0.0       7,203
r3     r1 and padding on the context and pending cones     1     -30.3    -95.8     11,000
r6     r2 and the count macro moved up to the pin gap      1     +43.3    0.0       34,784
r8     r2 and 45% partial blockage over the two tables     1     +53.4    0.0       7,645
r14    r2 and the context table in a region at the middle  1     +30.1    0.0       87,962
r12    r2, routability-driven with a target of 0.85        1     +34.9    0.0       4,365
=====  ==================================================  ====  =======  ========  ========

Setup repair after the placement's repair_design (commit 945e950) took WNS
from -80.0 to +44.6 ps for 1.0% more cell area. Routability-driven placement
with a target of 0.85 (commit 174c6e9) brought the mean overflow over four
seeds from 8,662 to 5,260 tracks, with WNS between +32.5 and +40.9 ps.
Padding, moving the count macro and regions all made the overflow worse and
were not kept.

The remaining band lies in lane a, between the copy buffer and the count
macro. It is mostly the read multiplexers of the scheduler's context table,
which fed both lane controls. The read IDs were split by lane in the RTL
afterwards (commit 61defea), which gives each lane control a table of its
own. Not run here: the clock tree and routing.
