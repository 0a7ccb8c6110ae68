.. ----------------------------------------------------------------------------
.. audit_a1.rst  Area audit of the 1.1 function in a full layout
.. ----------------------------------------------------------------------------

==================================================
Run A1: full layout of the 1.1 function for the audit
==================================================

The area plan of release 2.0 (specification, section 14) rests on a full
layout of release 1.1's function on the current flow. A clean clone of
commit f3221e6 had the 1.1 patch applied to its ``rtl/``, ``model/`` and
``tb/``, and ``rtl/ras_err_log.v`` added to its design file, and was built
by the 1.0 stages in a build folder of its own:

    make build/pnr/6_final.gds

The build took 17 minutes and ended without error. Its figures, from the
flow's own reports (not the sign-off command), are these.

==============================  ==============  ==============
Figure                          A1              1.0 (V2)
==============================  ==============  ==============
synthesized cells               63,526          62,159
placed standard cells           77,349          74,568
final standard cells            92,231          84,232
final standard-cell area        12,702 um2      12,027 um2
hold buffers                    13,543          8,321
setup at SS, func               +60.2 ps        n/a
hold at SS / FF, func           +36.8 / +19.0   n/a
hold at FF, shift               -0.5 ps         n/a
router violations               0               0
==============================  ==============  ==============

The flow's last stage left shift hold at FF 0.5 ps short on its own
extraction, which the audit did not pursue, and A1 was not signed off.

1 Measurements
==============

``scripts/audit/area_audit.py`` counted cells and area by unit and kind on
A1's synthesized netlist, placed DEF and final DEF, and on V2's placed and
final DEF of 1.0 (``make audit`` runs it on a build's own layout). Each
took 6 to 15 s. Its totals equal the flow's: 63,541 instances and 15,259
flops in the netlist, 74,568 placed cells in 1.0, the hold repair counts
of the stage logs (8,321 and 13,544, one later removed) and
``report_design_area`` at each stage. Each bad input in
``tests/cases/audit/`` stops it with its own message.

The hold buffers were grouped by ``scripts/audit/hold_chains.py`` and
``hold_groups.py`` from the worst FF hold path through each chain
(``bulk_paths.tcl``, one mode a session, on the flow's extraction), and
the clock arrivals by ``clock_arrivals.tcl``, one corner a session. The
read clock trees and the floorplan were read from the DEF by
``rclk_tree.py`` and ``floorplan.py``. Section 14 of the specification
gives the results.

A synthesis of the 1.1 RTL with the register polarity left free (the
synthesis script's same-polarity rule taken out, on a scratch copy) gave
the same netlist: 63,541 cells and 17,960.7 um2 with macros.

2 Findings beyond the plan
==========================

* A1 has 5,222 more hold buffers than 1.0. Its routing stage's hold repair
  reached its 30 ps margin (7,278 buffers for 9,138 endpoints), where 1.0's
  stopped short of it and left 2,194 to the hold ECO stage.
* The shift constraints give the PHY read inputs a window of 0 to 2,000 ps,
  where the specification (section 3.3) keeps their functional window in
  shift. All 1,868 hold buffers on A1's read ports come from it. The 1.0
  and 1.1 constraints are locked and keep it.
* The repair stages time SS and FF in one session, in which clk_cfg takes
  the SS latency up to its divider at FF too, about 110 ps late. Hold was
  repaired against that edge on clk_core to clk_cfg paths.

3 Not run
=========

The sign-off command and the per-lane report were not run on A1. The
savings of the plan are estimates from these figures: no layout without
hold buffers and none of the changes of section 14 was built. Every figure
that involves a macro rests on the macros' typical-only views.
