.. ----------------------------------------------------------------------------
.. place_p4.rst  Placement of the depth-16 netlist with lane read IDs
.. ----------------------------------------------------------------------------

==========================================================
Run P4: placement with read IDs split by lane, depth 16
==========================================================

The netlist of the RTL with the copy-window depth at 16 and the read IDs
and context tables split by lane (60,950 cells, 15,018 flops) was placed
with the stage scripts of commit 174c6e9 in a clean clone, as CI runs them.
The placement stage stopped with "scan_en reaches _083566_ (AND3x1) through
a cell the placer added".

The RTL uses scan_en as a function input as well: an inverter of it gates
the count macro's enables in shift mode. Timing-driven placement had rebuilt
that inverter, and the stage, which took every inverter on the scan_en net
for one of the placer's own, walked through it. The stage now records the
loads behind any synthesized buffer, takes only buffers off the net, and
keeps inverters as loads of the new tree (commit f7e9743).

The table below compares this run with the best of run P3 (depth 32, one
context table for both lanes).

=====================  ==========  ==========
Figure                 P3 (r12)    P4
=====================  ==========  ==========
Synthesized cells      65,296      60,950
WNS at SS              +34.9 ps    +43.7 ps
TNS at SS              0.0         0.0
Trial route overflow   4,365       972
Placed utilization     59%         59%
SLVT share             3.9%        4.1%
=====================  ==========  ==========

The overflow fell to a quarter once each lane control had its own context
table, which removed the read multiplexers that crossed lane a's half of the
die. The floorplan check, the target checks for utilization and SLVT share,
and the equivalence of the placed netlist with the RTL passed on this run.
The worst paths are now the spare unit's fullest-entry search (+43.7 ps) and
its access logic (+53.1 ps).
