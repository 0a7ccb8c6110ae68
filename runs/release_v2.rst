.. ----------------------------------------------------------------------------
.. release_v2.rst  Release 1.1 sign-off run from a clean checkout
.. ----------------------------------------------------------------------------

==================================================
Run V2: release 1.1, with 1.0 rebuilt
==================================================

Both releases were built and signed off from a clean clone of commit
3531aa4, with an empty build folder, by the single command:

    make signoff

It synthesized the 1.0 RTL and ran every 1.0 layout stage to the GDS, ran
the whole sign-off command on the 1.0 configuration with its release bars
and every own check, release-equal among them. It then applied the 1.1
patch to a copy, synthesized the patched RTL, ran the ECO stages on the
routed 1.0 database and the finishing stage, and ran the whole sign-off
command on the 1.1 configuration and every own check on the ECO layout.
The 1.1 configuration had two open items in signoff/pending, so it ran
without the release bars. The environment held the machine's PATH and kit
folders and an empty HOME. The run took 300 minutes on 15 cores at 6
jobs, beside a CI rehearsal, mutant draws and DRC draws:

=================================  ======  ======
Step                               Start   End
=================================  ======  ======
1.0 synthesis and layout           10:13   10:31
1.0 sign-off command               10:31   11:55
1.0 own checks                     11:55   12:08
1.1 patch, synthesis, ECO stages   12:08   12:13
1.1 sign-off command               12:13   14:59
1.1 own checks                     14:59   15:12
=================================  ======  ======

Commits after 3531aa4 change no input of either layout: f3dc8d2 exports
make's default kit folder to the layout tool, and 98e7763 adds testbench
tasks (runs/mutants_m3.rst) and regenerates the patch around them, with
its RTL hunks unchanged.

1 Release 1.0
=============

The command's verdict line:

    SIGNOFF PASS lathe_ras: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that has no copy of the locked
files beside it. It was run in the working tree on the same RTL and
constraints, where it passes over the 30 locked files
(``signoff run signoff/lathe_ras.toml --only lock``). Every figure equals
run V1's, and the record check passes against runs/signoff.csv. The
mutants check caught 29 of 30 and 20 of 20, where V1 caught 28 and 19, since
the testbench has changed since V1 (runs/mutants_m2.rst).

The rebuilt layout equals V1's:

    equal      build/pnr/6_final.odb
    equal      build/pnr/6_final.def
    equal      build/pnr/6_final.v
    equal      build/pnr/6_final.gds
    gds_digest: pass

Every own check passed, with every bad input caught: the floorplan and
scan check, the targets (utilization 56.4%, SLVT 2.9%, latency 11 cycles,
2000 lines in 2000 cycles), the four-state reset check, the scan shift
flush of the 20 chains, the per-lane report (figures of V1) and the views.

2 Release 1.1
=============

The command's verdict line:

    SIGNOFF OPEN lathe_ras_eco (not signed off): 27 passed; open: equiv, record; not applicable: lock, antenna, rebuilt, levels, faults

Both open items are listed in signoff/pending. The equivalence check
left 97 of 15,259 registers' next states undecided, all in the decoders'
syndrome XOR trees (176 on run X7), which synthesis of the patched RTL
built otherwise than 1.0's. It stays a ``tool:`` row, and the
project's own proof of the final netlist against the patched RTL stands in
for it. The record check failed because runs/signoff.csv held no row of
the 1.1 configuration; the figures were recorded afterwards by a run of
their own (section 3). Every other check passed, among them frozen (no
change to ports, pins, pin order, outline or placement), goals (the ECO's
size), clocks, slack, electrical, gatesim, mutants, DRC and LVS.

::

    error registers: 97 of 15259 registers' next states are undecided: u_rs_dec_a.stage1_syndrome[27], ...
    setup/func/SS 0.042133 ns (at least 0), u_spare/boundary_q[0]$_DFFE_PP_/QN to u_host/h2_addr_q[0][29]$_DFFE_PP_/D
    hold/func/FF 0.007318 ns (at least 0), mesh_cmd[4] to u_host/h0_cmd_q[4]$_DFF_P_/D

The worst setup path runs from W's flop to the host's H1 registers, where
the logs' loads on W cost about 4 ps against 1.0 (DR-42). The worst hold
path is the 1.0 mesh input path. The mutants check's survivors are mutant
24, the runner search bit of ``ras_spare`` (runs/mutants_m2.rst), and
control mutant 93, which holds the register block's clear toggle out of its
reset, where no port sees the difference (runs/mutants_m2.rst, section on
release 1.1).

The table gives the main figures against the limits and against release
1.0 in the same run.

==================================  ==================  ===================  ==================
Figure                              Limit               1.1                  1.0
==================================  ==================  ===================  ==================
setup slack, worst mode and corner  >= 0                +42.1 ps (func SS)   +45.7 ps (func SS)
hold slack, worst mode and corner   >= 0                +7.3 ps (func FF)    +7.4 ps (shift FF)
hold slack, shift mode, FF          >= 0                +7.7 ps              +7.4 ps
static drop, VDD / VSS              <= 2%               1.22% / 1.54%        1.22% / 1.54%
power on the workload, TT           n/a                 142.9 mW             142.6 mW
synthesized cells                   <= 150,000          63,526               62,159
placed cells                        n/a                 85,944               84,232
cell area                           n/a                 12,233 um2           12,027 um2
signal wire                         n/a                 1.522 m              1.506 m
cells added, moved, resized         2,200, 0, 21        1,712, 0, 21         n/a
nets rerouted                       <= 6,000            3,596                n/a
frozen ports to placement           no change           0 changes            n/a
router violations, DRC, LVS         none                0, 0 markers, pass   0, 0, pass
mutants caught, all / control       26 / 14 of 30 / 20  29 / 19              29 / 20
==================================  ==================  ===================  ==================

The ECO layout was rebuilt here byte for byte as in runs X10 and X11: the
patched netlist and the final DEF have the SHA-256 a8c968d7... and
d3a07ab8... A second copy of V2's build folder, in which make redid the
patch, its synthesis and the ECO stages, gave the same DEF.

Every own script ran on the ECO layout with ``RELEASE=1.1``:

=====================  =====================================================================
Check                  Result
=====================  =====================================================================
floorplan and scan     pass, on the 1.0 outline; bad inputs caught
targets                utilization 56.4% (1.0 outline), SLVT 6.9% (5,913 of 85,944), latency 11 cycles, 2000 lines in 2000 cycles; bad inputs caught
four-state reset       pass on the patched RTL; 5 bad inputs caught
scan shift flush       20 of 20 chains, 15,249 flops, the 205 new ones included; 6 bad inputs caught
per-lane report        every figure within its target at SS, TT and FF (below); bad inputs caught
hand-off views         views check passed at SS, TT and FF, MANIFEST written; bad inputs caught
final netlist proof     ``make equivalence-eco-final``: equivalent to the patched RTL in functional mode (on a copy of V2's build folder)
=====================  =====================================================================

The per-lane report on the extracted ECO layout gave the figures below, in
ps, with 1.0's in parentheses where they differ.

=======  ============================  ==============  =========  =========  =========
Corner   clk_core ins / skew           rclk a          rclk b     spread a   spread b
=======  ============================  ==============  =========  =========  =========
SS       278.8 / 31.9 (276.3 / 23.1)   117.2 (119.9)   109.6      55.5       49.6
TT       212.3 / 26.2 (211.8 / 23.2)   86.8 (88.9)     81.6       38.1       35.3
FF       178.8 / 25.7 (178.7 / 24.7)   71.1 (72.6)     66.7       28.4       27.0
=======  ============================  ==============  =========  =========  =========

The clock pin slew at TT is 49.1 ps (limit 60 ps) over 15,274 pins.

The views of 1.1 were built from the ECO database in ``build/eco/views``.
The MANIFEST gives each file's size and SHA-256 (shortened here). The pin
order is byte for byte 1.0's.

::

    lathe_ras.odb          211,093,188  15dd33728a597cb6...
    lathe_ras.gds          149,823,192  8f4091455425e9fc...
    lathe_ras.lef              421,880  8e476812e2a89d51...
    lathe_ras_ss.lib         7,123,246  a9f3ba037d638f7a...
    lathe_ras_tt.lib         7,097,036  1e1b5c8fcca148ac...
    lathe_ras_ff.lib         7,159,261  4308080428b04797...
    lathe_ras.v             10,685,151  5cc2dd703cc9c597...
    lathe_ras.spef         227,447,683  dce8f85a74f7edc3...
    lathe_ras.sdc              973,660  98c2089a2d3d41d7...
    lathe_ras_shift.sdc      1,154,740  be76dd4022652e43...
    lathe_ras_pins.csv         123,261  57c27de1d27ae1ce...
    lane_report.rpt              2,706  4fadc23eb93e0358...
    views_check.rpt              5,340  568d9af311426a21...

rclk_a is 117.2 ps at SS against the 110 ps that the change asked for; the
resizing of lane a's tree in place is all that the frozen placement allows,
and the next full build needs a new top for that tree (runs/rclk_t1.rst).

3 Record
========

The command refuses ``--record`` in a release run, and its record check
wants a row of the configuration in runs/signoff.csv. The figures of 1.1
are therefore written by a run of their own on V2's layout, from a second
clone of 3531aa4 whose build folder links to V2's:

    signoff run signoff/lathe_ras_eco.toml --only design,bench,size,placement,frozen,routing,power,slack,exceptions,goals --record -j 4

It passed all ten checks with V2's figures and wrote 16 figures of
lathe_ras_eco to runs/signoff.csv, and its record check then failed only
because nothing failed under the record row of signoff/pending, which was
removed with the rows committed::

    fail pending/*: nothing fails under the pending row lathe_ras_eco:record: remove the row
    note: 16 figures were written to runs/signoff.csv, not compared

The timed endpoint count (82,569 in V2) comes from the ``constrained``
check, which that run left out, so the record check of a whole run of the
1.1 configuration still failed on it:

    FAIL  record       17 of 18 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

A second run of the same kind (run Q2), from a clone of f3221e6 whose
build folder links to V2's, recorded that check alone:

    signoff run signoff/lathe_ras_eco.toml --only constrained --record -j 4 --out build/signoff/record

It passed 19 of 19 items in 3,740 s and wrote the one figure,
``timed_endpoints`` 82,569, so the record of 1.1 now holds every figure
that a whole run compares. The 1.0 rows were left as they were.

4 Not checked
=============

* The lock check was run in the working tree, not in the clone.
* DRC ran on the windows that the command samples; four more draws of the
  1.1 layout are in runs/drc_d3.rst.
* Timing, power and drop rest on the macros' typical-only views and are
  estimates. The gate-level bench and the activity for power come from
  runs without cell delays.
* The testbench tasks of commit 98e7763 came after this run: the 1.0
  bench with them passed the command's bench, coverage and mutants checks
  in CI, and the 1.1 bench with them its bench check, but neither gatesim
  nor the 1.1 mutants check has run with them.
