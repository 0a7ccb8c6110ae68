.. ----------------------------------------------------------------------------
.. release_v3.rst  Release run of 1.0 and 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

================================================
Run V3: releases 1.0 and 1.1 from commit 039f514
================================================

Both releases were built and signed off from a clean clone of commit
039f514, with an empty build folder, by the single command:

    make signoff

The clone stood beside the locked files, so the lock check of both
configurations compared them. The environment held the machine's PATH and
kit folders and an empty HOME. The command's run of 1.1 had not ended at
the session's stop, 155 minutes after it began, on 15 cores at 6 jobs,
beside the area audit, RTL probes and a CI rehearsal until 23:50. Most of
the 1.1 run went to four single-threaded compiles of the 1.1 testbench
(RTL coverage, the gate-level netlist, the mutants and the power
workload's activity), over 45 minutes each, the last two after the first
two:

=================================  ======  ======
Step                               Start   End
=================================  ======  ======
1.0 synthesis and layout           21:45   22:01
1.0 sign-off command               22:01   23:26
1.0 own checks                     23:26   23:38
1.1 patch, synthesis, ECO stages   23:38   23:42
1.1 sign-off command               23:42   stop
1.1 own checks, beside the run     01:21   01:35
1.1 own checks of the make run     stop    stop
=================================  ======  ======

Commit 039f514 is release 1.1's commit 3531aa4 with the testbench tasks of
runs M3 and M4, the patch regenerated around them (its RTL and model
hunks unchanged), the export of the kit folder to the layout tool, the
1.1 record of ``timed_endpoints`` (run Q2) and the equivalence row's new
reason (run Q1).

1 Release 1.0
=============

The command's verdict line, with the release bars:

    SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed over the 30 locked files. The rebuilt layout equals
V1's:

    equal      build/pnr/6_final.odb
    equal      build/pnr/6_final.def
    equal      build/pnr/6_final.v
    equal      build/pnr/6_final.gds
    gds_digest: pass

Every layout figure equals V1's (setup +45.7 ps, hold +7.4 ps, IR 1.22% and
1.54%). The workload's power is 141.8 mW against 142.6 mW in V1, since the
testbench gained tasks since, and the record check passes with it (within
2%). The mutants check caught 29 of 30 (mutant 23 survives as in V2, 15 set
aside) and 20 of 20. Every own check passed, with every bad input caught:
the floorplan and scan check, the targets (utilization 56.4%, SLVT 2.9%,
latency 11 cycles, 2000 lines in 2000 cycles), the four-state reset check,
the scan flush of the 20 chains, the per-lane report and the views.

2 Release 1.1
=============

The command's run of 1.1 had not ended at the session's stop. The checks that had ended:

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  design       14 of 14 items passed, 220 s
    PASS  frozen       5 of 5 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 580 s
    OPEN  equiv        5 of 6 items passed, 1044 s
    PASS  crossings    5 of 5 items passed, 6958 s
    PASS  rtl          7 of 7 items passed, 7376 s

The ECO layout is byte for byte that of V2: the final DEF (d3a07ab8...) and database (15dd3372...) have the same SHA-256, so its layout figures are V2's. The own checks of the ECO layout were started by hand in the same build folder while the command ran, from 01:21 to 01:35: ``make fpcheck reset-x scan-flush lane-report-final views RELEASE=1.1``. Each passed, with every bad input caught: the floorplan and scan check, the four-state reset check on the patched RTL, the scan flush of the 20 chains, the per-lane report and the views. The targets check and the rest of the command's checks did not run before the stop.

3 Not checked
=============

* DRC ran on the windows that the command samples; more draws of both
  layouts are in runs/drc_d2.rst and runs/drc_d3.rst.
* Timing, power and drop rest on the macros' typical-only views and are
  estimates. The gate-level bench and the activity for power come from
  runs without cell delays.
* The testbench's ``migrate`` run fails on some simulator seeds through two
  faults of the testbench (run N1); the command's seed passes, and the fix
  was not in this run.
