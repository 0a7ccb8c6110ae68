# Lathe-RAS

Lathe-RAS is the patrol-scrub and device-sparing engine for one DDR5-8000
channel. It sits between the channel's scheduler and PHY and the processor's
mesh, corrects every read line with a Reed-Solomon (10,8) code over GF(2^8)
(any one device, or a failed device as an erasure plus detection of one
more), patrols memory with scrub reads, counts correctable errors per rank
and bank, and migrates a failing rank to the spare rank while host traffic
continues. It is one flat level, `lathe_ras`, in ASAP7 at 1.0 GHz, with 15
SRAM macros and two source-synchronous lanes (320 bits each way) to the PHY.

Release 1.0 is signed off and is the layout in production. Release 1.1
adds two logs for firmware, the first uncorrectable scrub or copy line and
the device of each rank's corrections, as a functional ECO on the routed
1.0 layout. Release 2.0, the 1.1 function in a new full layout with its
standard-cell area recovered and a smaller outline, is planned and
reviewed (specification, section 14) and not yet built.

The table names each release by the commit it was released at and by the
commit that builds it now, with what the sign-off command gave for it from
a clean checkout of that commit in release run V3 (runs/release_v3.rst).

| Release | Released at | Built now from | Sign-off of a clean checkout, run V3 |
|---|---|---|---|
| 1.0 | 580b468 | 039f514, layout equal to V1's by checksum | `SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the release bars |
| 1.1 | 3531aa4 | 039f514, its RTL hunks those of 3531aa4 | not finished at the session's stop (02:25 UTC): the checks that had ended passed, but for the equivalence tool row; V2 gave `SIGNOFF OPEN lathe_ras_eco: 27 passed; open: equiv, record` (the record is written since) |
| 2.0 | not built | planned (specification, section 14) | none |

V3 ran in a clone beside the locked files, so both configurations ran the
lock check. Commits after 039f514 add the 2.0 plan, the audit scripts,
the run records and this README, and change no input of either layout or
of their sign-off. Neither release is tagged in the repository.

![Routed layout](doc/images/layout_final.png)

The picture shows the routed layout of release run V1 with its wiring left out.
The standard cells are shaded by the unit they connect to, the 15 macros are
outlined and named, and the pin groups are marked along each edge: the PHY
lanes on the south edge, the mesh on the north, the scheduler on the west
and AXI4-Lite with the test pins on the east. It is drawn by
`scripts/layout_picture.py` from the final DEF and netlist (`make picture`).

## Targets and results

The table gives each target of the requirements against the figures of
release run V3, which built both releases from a clean checkout of commit
039f514. The 1.0 layout figures equal those of runs V1 and V2; the power,
which follows the testbench's workload, is V3's. V3 rebuilt the 1.1 layout
byte for byte equal to V2's, and its run of the sign-off command on 1.1 had
not ended at the session's stop, so the 1.1 figures are V2's on that same
layout (the bench figures V2's too). Timing, slew, drop and
power are the sign-off command's unless the row names the per-lane report.
Every layout figure rests on the macros' typical views, so the figures are
estimates.

| Target | Limit | 1.0, run V3 (039f514) | 1.1, runs V2 (3531aa4) and V3 (039f514), one layout |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles), bench | 1.000 (2000 lines in 2000 cycles), bench |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases, bench | 11 cycles, bench |
| Setup, every mode and corner | >= 0 | +45.7 ps (func, SS) | +42.1 ps (func, SS) |
| Hold, every mode and corner | >= 0 | +7.4 ps (shift, FF) | +7.3 ps (func, FF) |
| clk_core insertion / skew, per-lane report | <= 350 / 80 ps | 276.3 / 23.1 ps at SS | 278.8 / 31.9 ps at SS |
| rclk insertion / skew to capture flops, per-lane report | <= 120 / 50 ps | a 119.9 / 6.7, b 109.6 / 8.6 ps at SS | a 117.2 / 4.5, b 109.6 / 8.6 ps at SS |
| Write-bit spread against wclk, per-lane report | <= 100 ps, every corner | SS 55.6 (a), 49.6 (b); TT 38.2, 35.3; FF 28.4, 27.0 ps | SS 55.5, 49.6; TT 38.1, 35.3; FF 28.4, 27.0 ps |
| Clock pin slew at TT | <= 60 ps | 47.4 ps (per-lane report 49.0 ps) | 47.4 ps (per-lane report 49.1 ps) |
| Starting utilization | 56% | 56.4% on the outline frozen with the RTL | outline of 1.0 (floorplan check passes) |
| SLVT share of cells | <= 32% | 2.9% (2,144 of 74,568 in the placed DEF) | 6.9% (5,913 of 85,944 in the final DEF, clock trees and repairs included) |
| Static IR drop per rail | <= 2% | 1.22% VDD, 1.54% VSS | 1.22% VDD, 1.54% VSS |
| Power, workload run at TT | none | 141.8 mW | 142.9 mW (V2; V3 had not reached it at the stop) |
| Size | planned 60,805 synthesized cells at the freeze (specification, section 1) | 62,159 synthesized; 84,232 placed; cell area 12,027 um2 | 63,526 synthesized; 85,944 placed; cell area 12,233 um2 |
| Size of the ECO (specification, section 13.3) | at most 2,200 cells added, 0 moved, 21 resized, 6,000 nets rerouted | n/a | 1,712 added, 0 moved, 21 resized, 3,596 nets rerouted |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,100 um2 (228.47 x 153.63 um, 1.487 to 1) | 35,100 um2, outline frozen (sign-off frozen check) |
| Routing | no violation | 0 overflow, 0 router violations, 0 DRC markers, LVS pass | 0 overflow, 0 router violations, 0 DRC markers, LVS pass |

The size is above the first estimate at every copy-window depth, and the
depth is set to 16, the accepted value nearest it (runs/sizing.rst). The
placed count adds the port buffers, the clock trees and the repairs.
Release 2.0 plans a die of 32,902 um2 for the 1.1 function (specification,
section 14.4).

## Status

Release 1.0: released at commit 580b468 and signed off by run V1
(runs/release_v1.rst). Run V3 built it again from a clean checkout of
commit 039f514, its final database, DEF, netlist and GDS equal to V1's
(`make release-equal`), with `SIGNOFF PASS lathe_ras: 29 passed` under the
release bars, the lock check passing over the 30 locked files, and every
own check passing. Its RTL (`rtl/`, with `rtl/models/`) and constraints
(`constraints/`) are locked.

Release 1.1: `make RELEASE=1.1 finish` applies `eco/lathe_ras_1v1.patch`
to a copy in `build/eco/src`, synthesizes it on its own, and runs the ECO
stages `flow/7_eco_insert.tcl` and `flow/7_eco_repair.tcl` on the routed
1.0 database, then the 1.0 finishing stage. Its sign-off configuration is
`signoff/lathe_ras_eco.toml`, with the locked limits, a frozen table on the
1.0 layout and goals on the ECO's size. Run V3's sign-off of 1.1 had not finished at the session's stop (02:25 UTC); the checks that had ended passed, but for the equivalence tool row (runs/release_v3.rst).
The command's run of 1.1 had not ended when the session stopped. By then 10 checks had passed (lock, placement, size, grid, structure, design, frozen, lvs, crossings, rtl), rebuilt, antenna were not applicable, equiv was open on its `tool:` row (33 of 15,259 registers undecided, as in run Q1) and none had failed. The checks still running waited on single-threaded compiles of the 1.1 testbench (coverage, gate-level, mutants, and the power workload's activity). The ECO layout is byte for byte that of V2 (final DEF and database by SHA-256), so the 1.1 layout figures in the table are V2's and hold for V3. The own checks of the ECO layout ran in the same build beside the run and passed (runs/release_v3.rst). Release 1.1's closing run is therefore not complete and is to be repeated.

Closed in this work:
- The record of 1.1 holds every figure that a whole run compares: the
  first record run left out `timed_endpoints`, which comes from the
  `constrained` check, and run Q2 recorded it (runs/release_v2.rst,
  section 3). V3's record check passed for 1.0; its 1.1 run had not reached
  the record check at the stop.
- The equivalence check was run once with `patience = 4` (run Q1,
  runs/equiv_q1.rst). Its solver then ended by itself and left the same 33
  registers undecided, the encoders' check-symbol bits, at its conflict
  limit, which patience does not raise; V2's 97 had come from its
  time-out. The configuration keeps the default, and the tool row gives
  the counts and registers of every run.
- Mutants (run M4, runs/mutants_m4.rst): `hold_rank7` kills mutant 30 of
  seed 3, which now catches 27 of 30. Mutant 102 of seed 3 is proved equal
  to the RTL by the equivalence tool.
- The 1.1 change is specified (specification, sections 2.10 and 13;
  interface, sections 3 and 4.6) and was reviewed before its RTL (DR-21 to
  DR-44). The patched netlist and the ECO's final netlist are proved equal
  to the patched RTL (`make equivalence-eco`, `make equivalence-eco-final`).
- Release 2.0 is planned: an area audit of the 1.1 function laid out in
  full (run A1, runs/audit_a1.rst), the changes with their savings, costs
  and RTL probes (run Y1, runs/probes_y1.rst), the outline of 32,902 um2
  and the goals (specification, section 14), reviewed by a reviewer who
  had no part in it, with DR-45 to DR-57 and the plan fixed.
- The floorplan and scan check stays in OpenROAD, because the layout tool
  lacks a second database; tools/README.rst records the failure.
- Releases are named by commit in the table above; none is tagged.

Open:
- Release 1.1 is not signed off: the sign-off command's equivalence check leaves 33 registers of the encoders undecided at its solver's conflict limit with the default patience and with patience 4 (runs Q1 and V3). The `tool:` row stays, and own equivalence stands in for it. V3's run of 1.1 did not end before the session's stop.
- The 1.1 testbench's `migrate` run fails on some simulator seeds (1, 3,
  4 and 8 of the current testbench in the simulator, others in Verilator)
  through two faults of the testbench, not of the RTL: a remapped host read
  taken for the patrol's read, and the patrol left running into the
  end-of-run check (run N1, runs/bench_n1.rst). The sign-off command's seed
  passes. The five-line fix waits for the next change of the testbench.
- rclk_a is 117.2 ps at SS in 1.1 against the 110 ps asked; release 2.0's
  plan gives lane a a top of four branches (specification, section 14.2,
  item i).
- Mutant 27 of seed 3 needs a hold plan that keeps entries 122 and 123 the
  two fullest, which is not written. Mutant 4 of seed 2 is argued
  equivalent and not proved, and mutant 22 of seed 3 is equivalent only at
  zero delay. Mutant 23 of 1.0 survives, with its reason in
  runs/mutants_m2.rst, and the task that kills mutant 1 of seed 2 depends
  on the copy front's timing.
- DR-25 is reached for copy lines only; a scrub line held at the decoder
  output by its landing is not directed. Up to six leaf buffer copies
  hang on one frozen parent net; the stage reports the count but bounds it
  by no limit (DR-35).
- The views ship one SPEF for every corner, because the kit's extraction
  rules hold one process model.
- The shift constraints of 1.0 and 1.1 give the PHY read inputs a window
  of 0 to 2,000 ps, where the specification (section 3.3) keeps their
  functional window; it is pessimistic and cost 1,583 hold buffers in 1.0.
  The constraints are locked, and release 2.0 brings them to the
  specification.
- Release 2.0 is planned and not built: the first build (run B1) and its
  release run follow.

Figures of 1.0 are from release run V3 at commit 039f514 and equal V1's
(commit 580b468) but for the power. Figures of 1.1 are from release run V2
at commit 3531aa4, on the layout that V3 rebuilt equal to it.

## Hand-off views

`make views` builds every view from the final layout into `build/views`,
checks them, and lists them in `build/views/MANIFEST` with each file's
size, SHA-256 and content. Each view is written in a layout tool session of
its own. The per-lane report comes from `make lane-report-final`, on which
`make views` depends. `make views RELEASE=1.1` builds the same files from
the ECO database into `build/eco/views`, as runs V2 and V3 did. Integration is
described in doc/integration.rst.

| File | Content |
|---|---|
| `lathe_ras.odb` | routed database of the final layout |
| `lathe_ras.gds` | layout stream, macros as empty cells |
| `lathe_ras.lef` | abstract, each pin on its layer and each used layer blocked over the die |
| `lathe_ras_ss.lib`, `lathe_ras_tt.lib`, `lathe_ras_ff.lib` | timing models at SS (0.63 V, 100 C), TT and FF |
| `lathe_ras.v` | routed netlist without tap, filler and decap cells |
| `lathe_ras.spef` | extracted parasitics for every corner |
| `lathe_ras.sdc`, `lathe_ras_shift.sdc` | functional and scan shift constraints as applied to the final layout |
| `lathe_ras_pins.csv` | pin order, with direction, edge, layer and pin centre |
| `lane_report.rpt` | per-lane report on the extracted layout at SS, TT and FF |
| `views_check.rpt` | result of the views check |

The kit's extraction rules hold one process model, so one extraction serves
every corner and a single SPEF is shipped for SS, TT and FF.

The models carry the lane budgets. The read inputs `phy_x_rd_*` have setup
and hold arcs against `rclk_x`. The write outputs `phy_x_wr_*` have
clock-to-output arcs from `clk_core`, and `wclk_x` is a clock output with an
inverting arc from `clk_core`, because Liberty cannot hold a generated
clock. The top therefore defines `wclk_x` as a generated clock on the
block's pin (source `clk_core`, inverted), as `lathe_ras.sdc` does on the
port, and times the write bits against it. The views check reads the
abstract back against the pin order and times each model alone, one corner
a session, against the read and write windows; each bad input in
`tests/cases/views_check_*.tcl` must fail it by its own fault.

## Testing

The test command is:

    make ci

`.ci/run` installs what a fresh machine lacks and calls it. It runs, in
order: the sign-off command's lock, design, bench, coverage and mutant
checks of release 1.0; its lock, design and bench checks of release 1.1,
after applying the patch to a copy (`make bench-eco`); the four-state
reset simulation and its bad inputs; synthesis,
floorplan and placement; the floorplan and scan check and its bad inputs;
the target checks (utilization, SLVT share, read latency, throughput) and
their bad inputs; the sign-off command's early run on the placed DEF; and
the equivalence check of the placed netlist with the RTL. It passed in a
clean clone of commit 6fd58fa, in an environment holding only PATH and an
empty HOME, in 76 minutes on 15 cores beside release run V3 (the 1.1
bench took 49 of them), and earlier of commit 98e7763 in 64 minutes beside
release run V2. Later commits change documents and run records only. The
rehearsal of commit 3531aa4 stopped at the floorplan, because the layout
tool read the kit's folder from the environment, and f3dc8d2 exports
make's default to it.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/lathe_ras.v` |
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | `build/pnr/1_floorplan.odb` to `build/pnr/6_final.odb`, with DEF; the last also the netlist and GDS |
| `make views` | hand-off views in `build/views` (above) |
| `make fpcheck`, `make targets`, `make reset-x` | floorplan and scan check, targets, four-state reset check |
| `make scan-flush`, `make lane-report-final` | scan shift flush of the final netlist, per-lane report on the extracted layout |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized or placed netlist with the RTL |
| `make bench`, `make early` | sign-off command runs of CI |
| `make eco-src`, `make eco-synth`, `make equivalence-eco` | the 1.1 patch applied to a copy in `build/eco/src`, its synthesis, and its proof against the patched RTL |
| `make RELEASE=1.1 eco`, `make RELEASE=1.1 finish` | the ECO stages on the 1.0 layout, `build/eco/pnr/7_eco_insert.odb` and `4_eco.odb`, then the final database, netlist and GDS |
| `make release-equal` | the rebuilt 1.0 layout against run V1's checksums |
| `make signoff` | both releases: for each, the whole sign-off command on its final layout (with `--release` when `signoff/pending` holds no row of its configuration; `SIGNOFF_FLAGS` adds others), then every own check; `make signoff-release RELEASE=1.1` runs one |
| `make audit` | cells and area by unit and kind of the placed and final DEF in `build/audit` (run A1), and the script's bad inputs |
| `make picture`, `make image` | picture of the routed layout for this README; picture of the placed design |
| `make model` | protocol models (needs the Debian package rumur) |

Every own check runs on either release with `RELEASE=1.1` (`make
scan-flush RELEASE=1.1` and so on). A stage is redone when the content of
its inputs changes. `make
lane-report` gives the per-lane report on the clock tree database with
estimated wires. A release run cannot record its figures, so
`runs/signoff.csv` is written beforehand by a run of its own with
`--record`.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the project's sign-off, and the open tools OpenROAD, Verilator, KLayout and
ImageMagick. Synthesis, placement and routing, simulation and equivalence
use the tools named in `tools/README.rst`, which also gives their versions
and which tool runs each step. The sign-off command accepts one list of
open items, so `signoff/pending` holds them all and there is no
`tb/pending`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the macros' simulation models |
| `tb/` | top-level testbench, four-state reset bench, scan flush bench |
| `model/` | reference model for the bench, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | layout stages from floorplan to finish, the hold ECO, the hand-off views, and the 1.1 ECO stages (`7_eco_*.tcl`, `flow/eco/`) |
| `eco/` | the release 1.1 RTL and testbench patch and its design file |
| `scripts/` | own checks and helpers; `scripts/audit/` the area, hold and floorplan audit |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (with the release 2.0 plan in section 14), interface, design review, integration notes |
| `runs/` | run table and records; `runs/probes_y1/` the combined RTL probe of the 2.0 plan |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files; `tools/mutants/` the equivalence jobs of surviving mutants |
