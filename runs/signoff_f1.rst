.. ----------------------------------------------------------------------------
.. signoff_f1.rst  First whole sign-off run on a routed layout
.. ----------------------------------------------------------------------------

==========================================
Run F1: first whole sign-off run
==========================================

The RTL of 08:38 (before the scrub slot fix of commit 8157b46) was taken
through every stage of the flow at 6 threads with the stage scripts of
commit 22d23dd: floorplan 8 s, placement 90 s, clock trees 150 s, routing
121 s and the finishing stage with its GDS 25 s. The global route ended
with no overflow after repair, the detailed route with no violation, and
the antenna check with none. The sign-off command then ran in full on that
layout, in both modes at SS, TT and FF, in 62 minutes.

Its main figures were these.

==========================  ==============================
Figure                      Value
==========================  ==============================
Synthesized cells           60,901
Die / core area             35,111 / 33,892 um2
Cell area                   11,832 um2
Signal wire length          1.457 m
Setup slack, extracted      +45.9 ps
Hold slack, worst           -32.8 ps (shift mode)
Power on the workload       142.67 mW
Static drop, VDD / VSS      5.54 / 5.22 %
==========================  ==============================

These checks passed: lock, design, size, crossings, exceptions,
constrained and goals, and, with nothing failing under their pending rows,
antenna, placement, grid, LVS, equivalence, parasitics, corners, RTL
comparison, power, macros and routing. The misses are below, with a line
of the report for each.

- bench, mutants, gatesim and coverage: "patrol stopped after mixed host
  traffic: 0 scrub reads in 600 idle cycles". The RTL of the run predates
  the scrub slot fix; the CI run of commit 2e2d9eb passes every bench run
  and the mutants check on the fixed RTL. Coverage and gatesim were not
  judged on the fixed RTL.
- structure: "471 nets with drivers that can fight not listed:
  phy_a_wr_data[0], ...". The write pins' own drivers added by the clock
  tree stage share their nets with another driver.
- electrical: "670 ports meet logic with no buffer or pad between". The
  flow buffers no input or output port.
- slack: hold in shift mode "-0.032849 ns, phy_a_rd_data[167] to
  u_rd_lane_a/capture_data_q[167]", 540 endpoints at SS; the flow repairs
  hold in the functional mode only. Functional hold at FF missed by 0.24 ps
  on two endpoints (mesh_cmd[7] to u_host/skid_cmd_q[7]).
- ir: "drop/VDD: 5.5374 % (at most 2), 38.8 mV at
  u_rd_lane_b/u_fifo_ram_4/u_macro". The grid is too sparse over the FIFO
  band in the south-east corner.
- drc: "5944 of 'Min. spacing between V6 : 45nm'" in the grid's via arrays,
  which need a wider cut pitch between M6 and M7.
- clocks: "slew/func/TT: 61.205 ps (at most 60),
  u_copy_window/line_q[4][24]/CLK; 3 of 15018 pins over".
- sdc: the rclk-domain scan ports scan_in[16..19] and scan_out[16..19]
  count from clk_core's mean in functional mode, about 0.1 ns off their own
  clock's mean.
- record: runs/signoff.csv does not exist yet.

Each miss stands in signoff/pending with its figure. Not run: the per-lane
report on the extracted database.
