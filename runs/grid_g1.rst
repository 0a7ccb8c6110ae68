.. ----------------------------------------------------------------------------
.. grid_g1.rst  Power grid trial over the FIFO band
.. ----------------------------------------------------------------------------

=======================================
Run G1: power grid over the FIFO band
=======================================

Run F1 missed the static drop limit of 2% by far: "drop/VDD: 5.5374 % (at
most 2), 38.8 mV at u_rd_lane_b/u_fifo_ram_4/u_macro". A sign-off run of
the ir group on the layout rebuilt from commit 5bfcdd3 read 5.64% at the same
macro. The FIFO macros draw 7.65 mW each in that run (5.65 mW of their own
on the workload and the 2 mW of the specification), about 11 mA into M4
bars 8.2 um long.

The run's sheet resistances (M5 0.463, M6 0.38, M7 0.401 ohm a square; V4
and V5 11.8 ohm a cut) put most of the drop on the M6 straps between the
macro and the next M7 strap, up to 10.8 um away at a 21.6 um pitch, and on
the one or two M5 straps that cross each macro. The cells of the band and of
the north-east corner, east of the last M7 strap, reached 14 to 31 mV.

The grid of that routed layout was taken out and built again in several
forms, and the drop on VDD was computed by OpenROAD's analyze_power_grid with
the instance powers, sheet resistances and M9 feed points of that sign-off
run. Signal wires were left as they were, so the figures show the grid alone.

=======  ==============================  =====================================  ========
Variant  Core straps M7 / M8 pitch (um)  Grid over each FIFO macro              VDD drop
=======  ==============================  =====================================  ========
A        21.6 / 21.6                     none (the grid of run F1)              5.64%
B        10.8 / 10.8                     none                                   2.62%
E        21.6 / 21.6                     M5 2.16, M6 2.7, M7 2.7                2.03%
F        10.8 / 10.8                     M5 2.16, M6 2.7                        1.76%
H        21.6 / 10.8                     M5 2.16, M6 2.7, M7 5.4                1.30%
G        10.8 / 10.8                     M5 2.16, M6 2.7, M7 5.4                1.01%
D        10.8 / 10.8                     M5 2.16, M6 2.7, M7 2.7                0.94%
=======  ==============================  =====================================  ========

Variant H was taken (commit 28ca267). M8 carries no signal, so its pitch
costs no tracks, and M7 keeps its pitch outside the FIFO band, where the
signals of the lanes run north. Its worst point moves from the FIFO band to
the north-east corner of the core (9 mV), and the FIFO macros stay within
7.2 mV. Variants G and D gain a further 0.3% for twice the M7 straps over the
whole die.

The sign-off command's own figure for the new grid comes from the layout
built with it (run F2).
