.. ----------------------------------------------------------------------------
.. release_v5.rst  Release run of 1.0 and 1.1 on the layouts of run L5
.. ----------------------------------------------------------------------------

=========================================================================
Run V5: releases 1.0 and 1.1 signed off on the layouts of run L5
=========================================================================

Both releases were laid out again in run L5 (runs/repair_l1.rst), on the
netlists of synthesis U4 (runs/utilization_u1.rst) and the locked
constraints whose crossing sets hold each lane's reset-release
synchronizer. The layouts' figures moved, so run V5 first renewed them in
``runs/signoff.csv`` and then signed off each release from a clean clone
beside the locked files, under the release bars, so the lock check of both
configurations compared them. The environment held the machine's PATH and
an empty HOME, and each build folder started empty.

1 Record
========

The record and the release bars cannot be one run of the sign-off
command, so four runs with ``--only`` and ``--record`` on the L5 layouts in
the working tree (commit 3e91c4d, layouts equal by digest to those of a
clean clone) wrote the figures of both releases::

    lathe_ras      --only design,size,placement,routing,slack,exceptions,constrained --record
        PASS size, placement, design, slack, routing, exceptions, constrained
        figures: synth_cells=64638 cell_area_um2=12704 wire_length_um=1.5083e+06
                 setup_slack_ns=0.077076 hold_slack_ns=0.011711 timed_endpoints=84464
                 exceptions=20 excepted_endpoints=31380 max_delays_ns=13.8
    lathe_ras      --only power,ir --record
        PASS power, ir; figures: power_mw=137.37
    lathe_ras_eco  --only design,size,placement,routing,slack,exceptions,constrained --record
        PASS size, placement, design, slack, routing, exceptions, constrained
        figures: synth_cells=65626 cell_area_um2=12402 wire_length_um=1.5202e+06
                 setup_slack_ns=0.057591 hold_slack_ns=0.008557 timed_endpoints=85489
                 exceptions=20 excepted_endpoints=31790 max_delays_ns=13.8
    lathe_ras_eco  --only power,ir --record
        PASS power, ir; figures: power_mw=137.47

The bench figures (2000 lines in 2000 cycles, 11 cycles of latency) were
left as recorded, since the RTL and testbench did not change. The release
runs below started from commit ee68e97, which holds every renewed figure
but 1.1's power; that row (138.3 mW before, 137.5 mW now, within the
record's 2%) was committed after them.

2 Release runs
==============

* 1.0: a clone of commit ee68e97, by ``make signoff-release RELEASE=1.0``,
  which lays out 1.0, runs the sign-off command with the release bars
  (``signoff/pending`` holds no row) and then every own check.
* 1.1: a clone of the same commit, by ``make signoff-release
  RELEASE=1.1``, which lays out 1.0 (the start of its frozen check) and
  1.1, runs the sign-off command on 1.1 with the release bars and then
  every own check on 1.1.

The two ran side by side on 15 cores.

=================================  ======  ======
Step                               Start   End
=================================  ======  ======
1.0 layout, sign-off, own checks   05:37   07:33
1.1 layouts, sign-off at -j 6      05:38   08:24
1.1 sign-off at -j 30, own checks  08:13   09:54
=================================  ======  ======

3 Release 1.0
=============

The command's checks and its verdict line, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 534 s
    PASS  parasitics   3 of 3 items passed, 1221 s
    PASS  electrical   13 of 13 items passed, 1221 s
    PASS  slack        39 of 39 items passed, 1225 s
    PASS  corners      11 of 11 items passed, 1225 s
    PASS  rtl          7 of 7 items passed, 1500 s
    PASS  clocks       25 of 25 items passed, 2920 s
    PASS  exceptions   3 of 3 items passed, 2920 s
    PASS  constrained  19 of 19 items passed, 2920 s
    PASS  sdc          22 of 22 items passed, 2923 s
    PASS  equiv        6 of 6 items passed, 3020 s
    PASS  crossings    6 of 6 items passed, 3077 s
    PASS  macros       15 of 15 items passed, 3980 s
    PASS  power        5 of 5 items passed, 4077 s
    PASS  coverage     4 of 4 items passed, 4117 s
    PASS  bench        17 of 17 items passed, 4235 s
    PASS  ir           2 of 2 items passed, 5108 s
    PASS  routing      5 of 5 items passed, 5153 s
    PASS  gatesim      24 of 24 items passed, 5339 s
    PASS  drc          3 of 3 items passed, 5489 s
    PASS  mutants      2 of 2 items passed, 5626 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project's copies with the locked files. The
record check compared the run's figures with those of section 1. The
rebuilt layout equals run L5's by digest (``make release-equal``)::

    equal      build/pnr/6_final.odb
    equal      build/pnr/6_final.def
    equal      build/pnr/6_final.v
    equal      build/pnr/6_final.gds
    gds_digest: pass

Every own check passed, with every bad input caught: the floorplan and
scan check (15,628 scan flops on 20 chains, starting utilization 55.6%,
the 57.5% floorplan caught) and the floorplan stage's own bad input, the
targets (utilization 55.6%; SLVT 4.1%, 3,330 of 81,072 placed cells;
latency run 11 cycles; 2000 lines in 2000 cycles; the 57.5% outline
caught), the four-state reset check, the scan flush of the 20 chains, the
per-lane report, the crossing report and the views. The crossing report's
rows of the release synchronizers (``build/views/crossing_report.rpt``;
the seven pointer pins of each lane and mode are alike)::

    func  release u_rd_lane_a/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_a  bound 800.00 ps  slack 479.71 ps  hold paths 0  ok
    func  release u_rd_lane_b/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_b  bound 800.00 ps  slack 539.35 ps  hold paths 0  ok
    shift release u_rd_lane_a/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_a  bound 800.00 ps  slack 479.71 ps  hold paths 0  ok
    shift release u_rd_lane_b/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_b  bound 800.00 ps  slack 539.35 ps  hold paths 0  ok
    crossing report: every crossing pin bounded at 800.0 ps and without a hold check in func, shift

==================================  ====================================================
Figure                              1.0, run V5
==================================  ====================================================
setup                               +77.1 ps, func, SS (mesh_wdata[377] to u_host)
hold                                +11.7 ps, func, FF (+18.2 ps shift, FF)
clk_core insertion / skew, SS       283.4 / 35.1 ps over 14,615 sinks
rclk insertion / skew, SS           a 116.4 / 9.0 ps, b 100.7 / 8.9 ps
write-bit spread, SS / TT / FF      a 47.5 / 32.5 / 26.4 ps, b 64.3 / 43.2 / 31.9 ps
clock pin slew, TT                  49.4 ps (per-lane report 51.5 ps)
static drop at SS, VDD / VSS        9.50 mV (1.51%) / 11.96 mV (1.90%)
power on the workload at SS         137.4 mW
synthesized / final cells           64,653 (64,638 by the command) / 99,912
cell area                           12,704 um2
mutants                             29 of 30 (23 survives), 20 of 20
coverage                            lines 100%, branches 98.7%
DRC                                 74 of 368 windows, no marker
==================================  ====================================================

4 Release 1.1
=============

The sign-off command first ran through ``make signoff-release RELEASE=1.1``
at 6 cores (the Makefile's setting then). It hands each testbench compile
four cores and starts another run only once a core is free, so two of the
six 1.1 compiles ran at a time, each over an hour, and that run would have
ended after the session's landing time. At 08:13 the same command was
started in the same clone on the same layouts with ``-j 30``, which
compiled all six side by side, and the first run was stopped. The rows
below are those of the second run; ``make own-checks RELEASE=1.1`` then
ran in the clone.

The command's checks and its verdict line, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  macros       15 of 15 items passed, 167 s
    PASS  crossings    6 of 6 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  design       14 of 14 items passed, 362 s
    PASS  parasitics   3 of 3 items passed, 401 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  slack        39 of 39 items passed, 425 s
    PASS  corners      11 of 11 items passed, 433 s
    PASS  frozen       4 of 4 items passed, 557 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  rtl          7 of 7 items passed, 1810 s
    PASS  routing      5 of 5 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 1929 s
    PASS  exceptions   3 of 3 items passed, 2611 s
    PASS  clocks       25 of 25 items passed, 2612 s
    PASS  constrained  19 of 19 items passed, 2612 s
    PASS  sdc          22 of 22 items passed, 2616 s
    PASS  bench        17 of 17 items passed, 4828 s
    PASS  coverage     4 of 4 items passed, 4858 s
    PASS  mutants      2 of 2 items passed, 5131 s
    PASS  gatesim      24 of 24 items passed, 5261 s
    PASS  power        5 of 5 items passed, 5367 s
    PASS  ir           2 of 2 items passed, 5503 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lathe_ras_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the project's copies with the locked files, and the
frozen check held the ports, pins, pin order and outline to the 1.0 layout
built in the same clone. The record check compared the run's figures with
those of section 1 (1.1's power with its earlier row, 138.3 mW, within 2%).
The rebuilt layout equals run L5's by digest.

Every own check passed, with every bad input caught: the floorplan and
scan check and the floorplan stage's bad input (starting utilization
56.1%), the targets (SLVT 3.3%, 2,688 of 80,269 placed cells), the
four-state reset check on the patched RTL, the scan flush of the 20
chains, the per-lane report, the crossing report and the views. The
crossing report's rows of the release synchronizers::

    func  release u_rd_lane_a/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_a  bound 800.00 ps  slack 659.61 ps  hold paths 0  ok
    func  release u_rd_lane_b/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_b  bound 800.00 ps  slack 584.41 ps  hold paths 0  ok
    shift release u_rd_lane_a/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_a  bound 800.00 ps  slack 659.61 ps  hold paths 0  ok
    shift release u_rd_lane_b/u_rclk_ready_sync/stage1_q$_DFF_P_/D  rclk_b  bound 800.00 ps  slack 584.41 ps  hold paths 0  ok

==================================  ====================================================
Figure                              1.1, run V5
==================================  ====================================================
setup                               +57.6 ps, func, SS (write buffer a to encoder a)
hold                                +8.6 ps, shift, FF (+10.3 ps func, FF)
clk_core insertion / skew, SS       288.2 / 38.4 ps over 14,771 sinks
rclk insertion / skew, SS           a 112.5 / 7.0 ps, b 103.8 / 8.3 ps
write-bit spread, SS / TT / FF      a 58.9 / 41.9 / 32.6 ps, b 73.8 / 56.5 / 46.4 ps
clock pin slew, TT                  55.9 ps (per-lane report 58.1 ps)
static drop at SS, VDD / VSS        10.17 mV (1.61%) / 11.95 mV (1.90%)
power on the workload at SS         137.5 mW
synthesized / final cells           65,641 (65,626 by the command) / 93,039
cell area                           12,402 um2
mutants                             29 of 30 (24 survives), 19 of 20 (92 survives)
DRC                                 74 of 368 windows, no marker
==================================  ====================================================

Survivor 24 is 1.0's mutant 23 in the patched copy of ``ras_spare``.
Control survivor 92 holds the configuration reset off ``clear_toggle_q``
in ``ras_csr`` (line 304 of the patched RTL), the clk_cfg side of the log's
clear handshake that the 1.1 patch adds; no run of the bench tells it
apart, and a test for it is not written.


5 CI rehearsal
==============

A rehearsal of ``.ci/run`` on a clean clone of commit 52fe592 (in a folder
with no locked files beside it, as CI has), with only PATH and an empty
HOME, passed in 123 minutes beside the release runs: the 1.0 lock,
design, bench, coverage and mutant checks (lock not applicable there), the
1.1 design and bench checks (the bench in 4,756 s, within the 120 minutes
that patience 6 gives), the four-state reset check, synthesis, floorplan
and placement, the floorplan and scan check and the targets with their bad
inputs, the early run and the equivalence of the placed netlist.

6 Not checked
=============

* DRC ran on the 74 of 368 windows that the command draws in each release,
  and its 16 rules that stock blocks break too are not judged.
* Every layout figure rests on the macros' typical views.

