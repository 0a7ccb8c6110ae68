.. ----------------------------------------------------------------------------
.. utilization_u1.rst  Runs U1 to U4: the starting utilization on the frozen outline
.. ----------------------------------------------------------------------------

==============================================================
Runs U1 to U4: starting utilization on the frozen outline
==============================================================

Requirement 8 sets a starting utilization of 56%, and the floorplan stage,
the floorplan and scan check and the targets check hold it to 56% +- 1
point. The outline, pins and die of the released 1.0 layout stay (557 rows
of 4,171 sites, core 33,872 um2, macros 8,916 um2), so the band is one of
standard-cell area after scan replacement: at most 10,391 um2 (57%) and at
least 9,714 um2 (55%).

With the order queues of 64 entries each, release 1.0 started at 57.5%
(10,553 um2) and 1.1 at 58.0% (10,730 um2). These runs tried to bring the
standard cells back into the band without changing a port or a register,
and without undoing either read-lane repair. Each is a synthesis of the
RTL at commit c89cb1c with the locked constraints of this work
(`tools/synth.tcl` with one change each), with the figures of the
synthesis: its cell area without the macros, plus 0.0729 um2 for each
flop's scan twin (SDFHx1 against DFFHQNx1), over the frozen core. The
floorplan stage gives the same figure to 0.1 point (57.5% and 58.0% at the
start, 55.6% and 56.1% for U4). Worst slack is the synthesis estimate with
ideal clocks and fan-out wires, before any repair: U0, the flow's cell set
of the released layouts, reads -119.5 ps by it in 1.0, where the layout of
run L2 ended at +54.7 ps.

Every run keeps the same registers (15,638 in 1.0), as the register policy
of the synthesis script keeps them by name.

1 Runs
======

=====  =================================================  =======  =========  =======  =========
Run    Change to the synthesis                            1.0 %    1.0 WNS    1.1 %    1.1 WNS
=====  =================================================  =======  =========  =======  =========
U0     none: the flow's cell set, as released             57.48    -119.5     58.00    -75.4
U1a    ``-goal area`` (area pays more beside the clock)   57.45    -82.1      57.90    -220.1
U1b    ``-effort high``                                   57.48    -119.5     58.08    -91.1
U1c    ``-more_forms``                                    57.48    -119.5     58.00    -75.4
U2     every xp cell allowed                              54.49    -556.7     54.90    -788.3
U3a    xp5, xp67 and x1p5 cells allowed, not xp33 and     54.97    -109.2     55.38    -253.6
       below
U3b    the xp5 and xp67 forms of INV, NAND2, NOR2,        55.34    -177.4     55.74    -164.2
       AOI21, OAI21, AOI22 and OAI22
U4     OAI22xp5 and AOI22xp5 alone                        55.63    -105.0     56.05    -84.7
=====  =================================================  =======  =========  =======  =========

U1: the synthesis's own area levers. The area goal saved 8 um2 in 1.0 and
33 um2 in 1.1; high effort kept the medium build in 1.0 (FLOW-047) and
grew 1.1; ``-more_forms`` changed nothing. The cell area is in the
registers (15,626 DFFHQNx1, 4,557 um2), the inverters on their QN outputs
(15,063 INVx1, 659 um2) and the hold multiplexers in front of the
registers with an enable (10,153 AO32x1, 1,184 um2), none of which these
options reach.

U2: the smallest cells, which the flow's cell set leaves out because they
crowd the pin tracks. The standard cells fell by about 1,010 um2, below
the band's lower edge in 1.0 (54.5%), and the synthesis drove fan-outs of
up to 13 pins from NOR2xp33 cells (-557 ps in 1.0, -788 ps in 1.1 by the
estimate).

U3: the xp cells of the stronger drives only. U3a lands 1.0 at 54.97%,
just under the band, with -254 ps in 1.1; U3b lands both inside the band
but with -177 and -164 ps, from NAND2xp5 and NOR2xp67 cells on wide
selects.

U4: the two cells that take the hold multiplexer of a register with an
enable, D = en ? d : q, which the flow's set maps to AO32x1 (0.117 um2).
OAI22xp5 and AOI22xp5 (0.087 um2) have the same five pins and drive only
the flop's D pin, so the weak drive costs no fan-out: the estimate stays
at -105 and -85 ps. 1.0 starts at 55.6% and 1.1 at 56.1%, with 16,579
OAI22xp5 and 1,386 AOI22xp5 cells in 1.0, where U0 had 10,153 AO32x1
and 3,706 OA332x1 (2,316 and 310 are left). U4 is the change made (`tools/synth.tcl`).

2 Layout of U4
==============

Both releases were laid out in full from their U4 netlists by the 1.0
stages on the frozen outline, pins and pin order (run L5 in
runs/repair_l1.rst). The router ended with no violation in either, so the
denser pins of the OAI22xp5 cells did not cost routability here.

3 Not tried
===========

* Clock gating of the order queues' entries (an ICG for each 10-bit entry
  in place of ten hold multiplexers) was not tried: it would change the
  clock tree and the crossings of the released layout, and U4 reached the
  band without it.
* A smaller outline was not tried: the die, pins and pin order of the
  released 1.0 layout stay.
