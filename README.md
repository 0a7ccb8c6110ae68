# Lathe-RAS

Lathe-RAS is the patrol-scrub and device-sparing engine for one DDR5-8000
channel. It sits between the channel's scheduler and PHY and the processor's
mesh, corrects every read line with a Reed-Solomon (10,8) code over GF(2^8)
(any one device, or a failed device as an erasure plus detection of one
more), patrols memory with scrub reads, counts correctable errors per rank
and bank, and migrates a failing rank to the spare rank while host traffic
continues. It is one flat level, `lathe_ras`, in ASAP7 at 1.0 GHz, with 15
SRAM macros and two source-synchronous lanes (320 bits each way) to the PHY.

Release 1.0 is the layout in production. Release 1.1 adds two logs for
firmware, the first uncorrectable scrub or copy line and the device of each
rank's corrections. Both now carry the repair of the read lanes: a lane
whose rclk was stopped through `rst_n` returned stale FIFO words as lines,
and a read order entry that arrived while 33 waited was dropped. Each
release was laid out again from its own synthesized netlist on the outline,
pins and pin order of the released 1.0 layout. Release 2.0, the 1.1
function in a new full layout with its standard-cell area recovered and a
smaller outline, is planned and reviewed (specification, section 14) and
not yet built.

The table names each release by the commit it was released at and by the
commit that builds it now, with what the sign-off command gave for it from
a clean checkout of that commit in release run V4 (runs/release_v4.rst).

| Release | Released at | Built now from | Sign-off of a clean checkout, run V4 |
|---|---|---|---|
| 1.0 | 580b468 | be86768, with the read-lane repair | `SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the release bars |
| 1.1 | 3531aa4 | 7e85992, with the read-lane repair, laid out in full | not ended at the stop, run with `--record`: 19 checks passed, none failed; coverage, power, ir and routing passed in runs of their own (Status) |
| 2.0 | not built | planned (specification, section 14) | none |

The released commits still build the designs without the repair: 580b468
the 1.0 layout of run V1, and 272e5d3 the 1.1 layout as a functional ECO on
it (`make finish RELEASE=1.1`, runs V2 and V3). That ECO stage cannot take
the repair, which changes existing registers, so its scripts
(`flow/7_eco_insert.tcl`, `flow/7_eco_repair.tcl`, `flow/eco/`) stay in the
tree outside the build and CI, and run at 272e5d3. V4 ran in a clone beside
the locked files, so both configurations ran the lock check. Neither
release is tagged in the repository.

![Routed layout](doc/images/layout_final.png)

The picture shows the routed 1.0 layout of run L2, which V4 rebuilt equal
by digest, with its wiring left out. The standard cells are shaded by the
unit they connect to, the 15 macros are outlined and named, and the pin
groups are marked along each edge: the PHY lanes on the south edge, the
mesh on the north, the scheduler on the west and AXI4-Lite with the test
pins on the east. It is drawn by `scripts/layout_picture.py` from the final
DEF and netlist (`make picture`).

## Targets and results

The table gives each target of the requirements against the figures of
release run V4, which built 1.0 from a clean checkout of commit be86768 and 1.1 from one of 7e85992. Timing, slew, drop and power are the
sign-off command's unless the row names the per-lane report; the command
takes the static drop and the workload's power at SS (0.63 V, 100 C), where
the requirements set the drop target. Every layout figure rests on the
macros' typical views, so the figures are estimates.

| Target | Limit | 1.0, run V4 | 1.1, run V4 |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles), bench | 1.000 (2000 lines in 2000 cycles), bench |
| Read latency, last beat to mesh | <= 14 cycles | 12 cycles at the worst rclk phase (specification, section 2.1); the bench's latency run prints 11 | 12 cycles at the worst rclk phase; the bench prints 11 |
| Setup, every mode and corner | >= 0 | +54.7 ps (func, SS) | +82.3 ps (func, SS) |
| Hold, every mode and corner | >= 0 | +9.6 ps (shift, FF) | +23.3 ps (func and shift, FF) |
| clk_core insertion / skew over every sink, per-lane report | <= 350 / 80 ps | 278.0 / 39.1 ps at SS over 14,615 sinks, the divider's flop (67.0 ps) left out | 283.6 / 35.7 ps at SS over 14,771 sinks, the divider's flop (66.5 ps) left out |
| rclk insertion / skew to capture flops, per-lane report | <= 120 / 50 ps | a 117.5 / 11.7, b 110.2 / 11.0 ps at SS | a 111.9 / 10.6, b 113.4 / 9.9 ps at SS |
| Write-bit spread against wclk, per-lane report | <= 100 ps, every corner | SS 53.8 (a), 62.1 (b); TT 38.5, 44.9; FF 30.2, 35.0 ps | SS 70.7 (a), 63.7 (b); TT 52.9, 46.8; FF 41.8, 37.2 ps |
| Clock pin slew at TT | <= 60 ps | 45.2 ps (per-lane report 46.8 ps) | per-lane report 52.0 ps |
| Starting utilization | 56% | 57.5% on the frozen outline, a listed miss (Status) | 58.0%, a listed miss |
| SLVT share of cells | <= 32% | 3.9% (3,040 of 78,335 in the placed DEF) | 3.5% (2,782 of 79,279 in the placed DEF) |
| Static IR drop per rail at SS, 0.63 V | <= 2% (12.6 mV) | VDD 1.51% (9.52 mV), VSS 1.90% (12.0 mV); 3.08 and 0.64 mV left for the processor | VDD 1.51% (9.51 mV), VSS 1.90% (11.95 mV); 3.09 and 0.65 mV left for the processor |
| Power, workload run at SS | none | 137.7 mW | 138.3 mW |
| Size | planned 60,805 synthesized cells at the freeze (specification, section 1) | 64,689 synthesized; 95,096 placed; cell area 13,029 um2 | 65,701 synthesized; 96,349 placed; cell area 13,230 um2 |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,100 um2 (228.47 x 153.63 um, 1.487 to 1) | 35,100 um2, the outline of 1.0 |
| Routing | no violation | 0 overflow, 0 router violations, 0 DRC markers, LVS pass | 0 router violations, LVS pass; the DRC check had not ended |

The size is above the first estimate at every copy-window depth, and the
depth is set to 16, the accepted value nearest it (runs/sizing.rst). The
placed count adds the port buffers, the clock trees and the repairs.
Release 2.0 plans a die of 32,902 um2 for the 1.1 function (specification,
section 14.4), before the order queues of 64 entries.

## Status

Release 1.0: released at commit 580b468 and signed off by run V1
(runs/release_v1.rst). It now carries the read-lane repair and is laid out
again on its frozen outline, pins and pin order. Run V4 built it from a
clean checkout of commit be86768, its final database, DEF, netlist and GDS
equal to run L2's (`make release-equal`), with `SIGNOFF PASS lathe_ras: 29 passed` under the
release bars, the lock check passing over the locked files, and every own
check passing. Its RTL (`rtl/` but
`ras_rd_lane.v` and `ras_lane_ctl.v`, with `rtl/models/`) and constraints
(`constraints/`) are locked.

Release 1.1: `make finish RELEASE=1.1` applies `eco/lathe_ras_1v1.patch` to
a copy in `build/eco/src`, synthesizes it on its own, and lays it out by
the stages of 1.0 in `build/eco/pnr`, on 1.0's outline, pins and pin order.
Its sign-off configuration is `signoff/lathe_ras_eco.toml`, with the locked
limits and a frozen table that holds its ports, pins, pin order and outline
to the 1.0 layout. Run V4 built it from a clean checkout of commit 7e85992,
its layout equal to run L4's by digest. The 1.1 figures of
`runs/signoff.csv` had to be written anew for the new layout, and a record
run and a release run cannot be one run, so V4 ran the sign-off command on
1.1 with `--record`, which judges every check but the record itself,
without the release bars; `signoff/pending` holds no row of 1.1. At the stop, 19 checks of the main run had passed (lock, placement, size, grid, structure, design, crossings, frozen, equiv, lvs, parasitics, electrical, slack, corners, rtl, exceptions, clocks, constrained, sdc), none had failed, and bench, mutants, gatesim, macros, drc, goals and record had not ended; runs with `--only` passed coverage, power, ir and routing, and wrote the new 1.1 figures of `runs/signoff.csv` (runs/release_v4.rst). Every own check of 1.1 passed. A run
of 1.1 under the release bars against the new record is still to be made.

Closed in this work:
- Read lanes (specification, sections 2.2 and 3.2; interface, sections 4.7,
  5 and 7.1). A lane's read side now starts from the rclk side's reset
  release, synchronized into clk_core (`u_rclk_ready_sync`), with its read
  pointer at 0, so a lane whose rclk is stopped through `rst_n` no longer
  reads stale FIFO words; and each lane's order queue holds 64 entries, so
  no read entry that the interface lets wait is dropped. The `reset_core`
  run now stops rclk_b from power-up, stops each lane through `rst_n`, in
  the quiet window and between bursts, and restarts each lane at its
  earliest edge under 48 streaming lines held to the latency limit; the
  `latency` run ends with order entries sent in the cycle after each
  handshake and returns at 90 and 100 cycles, with 45 to 50 entries of a
  lane waiting. Both fail on the RTL before the repair and pass on 1.0 and
  1.1. A review of the repair found that a lane started late read its first
  burst 5 cycles late, 16 cycles against the limit of 14 (DR-58), and the
  read side now starts as soon as the release is seen (11 cycles). Both
  releases were laid out again (runs L1 and L2, runs/repair_l1.rst): the
  1.1 ECO stage cannot take a change of existing registers, and on the new
  1.0 layout it left setup at -262 ps, so 1.1 is laid out in full.
- The static drop is judged at SS, 0.63 V, 100 C, against 2% of 0.63 V
  (12.6 mV): the sign-off configuration sets the power corner to SS, and
  the specification (section 7.2), the integration notes (section 6.2) and
  the targets below give the block's drop and the share left for the
  processor from 12.6 mV.
- The per-lane report measures clk_core insertion and skew over every
  clock sink: the registers and the 15 macro clock pins (ten FIFO read
  clocks, four buffer macros, the count macro), clock gates left out, and
  the divider flop on its early tap named with its arrival.
- Documents: the read latency is 12 cycles at the worst rclk phase and 11
  at the best, with the line register in the stage table (specification,
  section 2.1); the log edge of a host line, poisoned read data, scrub,
  ERASE, spare_enable and pending rules, the order entry deadline as an
  edge, stopped read clocks and the spare rank's addressing (interface).
- The 1.1 equivalence check passes on the full layout, so its `tool:` row
  left `signoff/pending`, which is now empty. The migrate run's two
  testbench faults (run N1) are mended.
- The closing run of 1.0 under the release bars (release run V4,
  runs/release_v4.rst).

Open:
- Starting utilization: 57.5% (1.0) and 58.0% (1.1) on the frozen outline,
  against 56% +- 1. The order queues of 64 entries and the 1.1 logs came
  after the outline was derived, and an outline derived again at 56% would
  exceed the locked die goal of 35,200 um2 and move every pin of a block
  that the processor's floorplan holds. Both figures are listed in
  `signoff/misses`, so the floorplan stage, the floorplan check and the
  targets check print them as misses and fail at any other figure.
- The latency run visits few rclk phases: its 50 ps steps are lost where
  the lane's rclk is low at the clk_core edge that writes them, so it
  prints 11 while the stage count gives 12 at the worst phase
  (specification, section 10.3).
- The locked constraints time the new crossing of the rclk reset release
  into clk_core as a path between rclk_x and clk_core, and their comment
  says that only the Gray pointers cross. The repair relies only on the
  release arriving after the pointer's step to 0, which any delay keeps.
- Mutant 23 of 1.0 survives (run V4), with its reason in runs/mutants_m2.rst. Of the earlier draws of run M4, mutant 27 of seed 3 needs a hold plan that keeps entries 122 and 123 the two fullest, which is not written, mutant 4 of seed 2 is argued equivalent and not proved, and mutant 22 of seed 3 is equivalent only at zero delay.
- DR-25 is reached for copy lines only; a scrub line held at the decoder output by its landing is not directed.
- The views ship one SPEF for every corner, because the kit's extraction
  rules hold one process model.
- The shift constraints of 1.0 and 1.1 give the PHY read inputs a window
  of 0 to 2,000 ps, where the specification (section 3.3) keeps their
  functional window; it is pessimistic and costs hold buffers. The
  constraints are locked, and release 2.0 brings them to the
  specification.
- Release 2.0 is planned and not built, and its area plan predates the
  order queues of 64 entries (576 flops).

Figures of both releases are from release run V4 at commit 7e85992.

## Hand-off views

`make views` builds every view from the final layout into `build/views`,
checks them, and lists them in `build/views/MANIFEST` with each file's
size, SHA-256 and content. Each view is written in a layout tool session of
its own. The per-lane report comes from `make lane-report-final`, on which
`make views` depends. `make views RELEASE=1.1` builds the same files from
the 1.1 layout into `build/eco/views`, as run V4 did. Integration is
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
reset simulation and its bad inputs; synthesis, floorplan and placement;
the floorplan and scan check and its bad inputs; the target checks
(utilization, SLVT share, read latency, throughput) and their bad inputs;
the sign-off command's early run on the placed DEF; and the equivalence
check of the placed netlist with the RTL. It passed in a clean clone of commit 7e85992, in an environment holding only PATH and an empty HOME, in 96 minutes on 15 cores beside release run V4 (the 1.1 bench took 66 of them). An earlier rehearsal, of commit 9d96dd3, stopped at the 1.1 bench's compile time-out of 60 minutes on the loaded machine, and the 1.1 configuration sets patience since (6 now, 120 minutes). Later commits change the 1.1 configuration's patience, documents and run records.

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
| `make RELEASE=1.1 finish` (and each stage with `RELEASE=1.1`) | the 1.1 layout from its own netlist on the 1.0 outline, `build/eco/pnr/1_floorplan.odb` to `6_final.odb` |
| `make release-equal` | the rebuilt layout of a release against its recorded digests, `runs/layout_1v0.sha256` or `runs/layout_1v1.sha256` |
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
| `flow/` | layout stages from floorplan to finish, the hold ECO, the hand-off views; the 1.1 ECO stages of commit 272e5d3 (`7_eco_*.tcl`, `flow/eco/`), outside the build |
| `eco/` | the release 1.1 RTL and testbench patch and its design file |
| `scripts/` | own checks and helpers; `scripts/audit/` the area, hold and floorplan audit |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`), listed misses of the own checks (`misses`) |
| `doc/` | specification (with the release 2.0 plan in section 14), interface, design review, integration notes |
| `runs/` | run table and records; `runs/probes_y1/` the combined RTL probe of the 2.0 plan |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files; `tools/mutants/` the equivalence jobs of surviving mutants |
