.. ----------------------------------------------------------------------------
.. release_v1.rst  Release 1.0 sign-off run from a clean checkout
.. ----------------------------------------------------------------------------

==================================================
Run V1: release 1.0
==================================================

Release 1.0 was built and signed off from a clean clone of the repository,
with an empty build folder linked in, by the single command:

    make signoff

It synthesized the RTL, ran every layout stage to the GDS (floorplan,
placement, clock trees, routing, the hold repair on the extracted layout,
finish), ran the whole sign-off command with its release bars, since
signoff/pending is empty, and then every own check. The clone started at
commit 1b96228, the last change to any source, script or setting. While
synthesis and layout ran, it was fast-forwarded to commit 580b468, which
adds only the figures of run F5 to runs/signoff.csv; the command reads
that file in its last check, so the run is that of commit 580b468. The
layout is byte for byte that of run E2. The whole run took 89
minutes on 15 cores at 6 jobs, beside other work.

1 Verdict
=========

The command's verdict line:

    SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with the release bars: lock, design, bench (12 runs),
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals (die area
35,100 um2 against at most 35,200 um2) and record (every figure within 2%
of run F5's). The five not applicable are as before: nothing is frozen, the
kit has no antenna rules, no view is rebuilt, there is no hardened block,
and no fault is listed.

2 Figures
=========

The table gives the main figures of the run against the limits and
against run F4, the last sign-off on the 1.37 to 1 outline.

==================================  ==================  ===================  ==================
Figure                              Limit               V1                   F4
==================================  ==================  ===================  ==================
setup slack, worst mode and corner  >= 0                +45.7 ps (func SS)   +41.3 ps
hold slack, worst mode and corner   >= 0                +7.4 ps (shift FF)   +8.4 ps
hold slack, functional mode, FF     >= 0                +8.1 ps              +8.4 ps
static drop, VDD / VSS              <= 2%               1.22% / 1.54%        1.27% / 1.58%
power on the workload, TT           n/a                 142.6 mW             142.5 mW
synthesized cells                   <= 150,000          62,159               60,805
placed cells                        n/a                 84,232               83,450
cell area                           n/a                 12,027 um2           11,925 um2
die                                 <= 35,200 um2       35,100 um2           35,094 um2
die aspect                          1.5 +- 0.05         1.487                1.37
signal wire                         n/a                 1.506 m              1.461 m
router violations, DRC, LVS         none                0, 0 markers, pass   0, 0, pass
==================================  ==================  ===================  ==================

The worst setup path runs from the write buffer macro of lane b
(``u_wbuf_b/u_ram/u_macro``) into the lane's encoder, and rests on the
macro's typical view. The worst hold paths run from the mesh input ports
into the host's first registers:

    0.0074 Startpoint: mesh_cmd[4] (input port clocked by clk_core) Endpoint: u_host/h0_cmd_q[4]$_DFF_P_

3 Own checks
============

Every own script passed on the layout, with every bad input caught (39
in all):

=====================  =====================================================================
Check                  Result
=====================  =====================================================================
floorplan and scan     utilization 56.4%, die 228.5 x 153.6 um at 1.487 to 1, 15,044 scan flops on 20 chains; 7 bad inputs caught
targets                utilization 56.4%, SLVT 2.9% (2,144 of 74,568), latency 11 cycles, 2000 lines in 2000 cycles; bad inputs caught
four-state reset       no control output unknown after reset; 5 bad inputs caught
scan shift flush       20 of 20 chains of the final netlist; 6 bad inputs caught
per-lane report        every figure within its target at SS, TT and FF (below); 5 bad inputs caught
hand-off views         views check passed at SS, TT and FF, MANIFEST written; 8 bad inputs caught
=====================  =====================================================================

The per-lane report on the extracted layout gave the figures below, in ps.

=======  ====================  =========  =========  =========  ======
Corner   clk_core ins / skew   rclk a     rclk b     spread a   spread b
=======  ====================  =========  =========  =========  ======
SS       276.3 / 23.1          119.9      109.6      55.6       49.6
TT       211.8 / 23.2          88.9       81.6       38.2       35.3
FF       178.7 / 24.7          72.6       66.7       28.4       27.0
=======  ====================  =========  =========  =========  ======

The limits are 350 / 80 ps for clk_core, 120 ps of rclk insertion to the
capture flops (skew 50 ps, here at most 8.6 ps) and 100 ps of write-bit
spread against wclk. rclk_a at SS is 0.1 ps inside its limit. The clock
pin slew at TT is 49.0 ps (limit 60 ps).

4 Not checked
=============

* DRC ran on the windows that the command samples, not on the whole die.
* The gate-level bench and the activity for power come from runs without
  cell delays.
* Timing, power and drop rest on the macros' typical-only views and are
  estimates.
* The hand-off models were timed alone in a bench, not in a top.
