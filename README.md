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
rank's corrections. In both, each read lane's FIFO starts reading from the
rclk side's reset release, synchronized into clk_core, and each lane's
order queue holds 64 entries (specification, sections 2.2 and 3.2). Each
release is synthesized on its own and laid out in full on the outline,
pins and pin order of the released 1.0 layout, where 1.0 starts at 55.6%
and 1.1 at 56.1% utilization. Release 2.0, the 1.1 function in a new full
layout with its standard-cell area recovered and a smaller outline, is
planned and reviewed (specification, section 14) and not yet built.

The table names each release by the commit it was released at and by the
commit that builds it now, with the verdict of the sign-off command on a
clean checkout of that commit in release run V5 (runs/release_v5.rst),
under the release bars.

| Release | Released at | Built now from | Sign-off of a clean checkout, run V5 |
|---|---|---|---|
| 1.0 | 580b468 | ee68e97 | `SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| 1.1 | 3531aa4 | ee68e97 | `SIGNOFF PASS lathe_ras_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 2.0 | not built | planned (specification, section 14) | none |

The released commits still build the designs as they were released:
580b468 the 1.0 layout of run V1, and 272e5d3 the 1.1 layout as a
functional ECO on it (`make finish RELEASE=1.1`, runs V2 and V3). That ECO
stage adds registers only and cannot take a change of existing ones, so
its scripts (`flow/7_eco_insert.tcl`, `flow/7_eco_repair.tcl`,
`flow/eco/`) stay in the tree outside the build and CI, and run at
272e5d3. V5 ran in clones beside the locked files, so both configurations
ran the lock check. Neither release is tagged in the repository.

![Routed layout](doc/images/layout_final.png)

The picture shows the routed 1.0 layout of run L5, which V5 rebuilt equal
by digest, with its wiring left out. The standard cells are shaded by the
unit they connect to, the 15 macros are outlined and named, and the pin
groups are marked along each edge: the PHY lanes on the south edge, the
mesh on the north, the scheduler on the west and AXI4-Lite with the test
pins on the east. It is drawn by `scripts/layout_picture.py` from the final
DEF and netlist (`make picture`).

## Targets and results

The table gives each target of the requirements against the figures of
release run V5. Timing, slew, drop and power are the sign-off command's
unless the row names the per-lane report; the command takes the static
drop and the workload's power at SS (0.63 V, 100 C), where the
requirements set the drop target. Every layout figure rests on the macros'
typical views, so the figures are estimates.

| Target | Limit | 1.0, run V5 | 1.1, run V5 |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles), bench | 1.000 (2000 lines in 2000 cycles), bench |
| Read latency, last beat to mesh | <= 14 cycles | 12 cycles at the worst rclk phase (specification, section 2.1); the bench's latency run prints 11 | 12 cycles at the worst rclk phase; the bench prints 11 |
| Setup, every mode and corner | >= 0 | +77.1 ps (func, SS) | +57.6 ps (func, SS) |
| Hold, every mode and corner | >= 0 | +11.7 ps (func, FF; shift +18.2 ps) | +8.6 ps (shift, FF; func +10.3 ps) |
| clk_core insertion / skew over every sink, per-lane report | <= 350 / 80 ps | 283.4 / 35.1 ps at SS over 14,615 sinks, the divider's flop (65.3 ps) left out | 288.2 / 38.4 ps at SS over 14,771 sinks, the divider's flop (67.5 ps) left out |
| rclk insertion / skew to capture flops, per-lane report | <= 120 / 50 ps | a 116.4 / 9.0, b 100.7 / 8.9 ps at SS | a 112.5 / 7.0, b 103.8 / 8.3 ps at SS |
| Write-bit spread against wclk, per-lane report | <= 100 ps, every corner | SS 47.5 (a), 64.3 (b); TT 32.5, 43.2; FF 26.4, 31.9 ps | SS 58.9 (a), 73.8 (b); TT 41.9, 56.5; FF 32.6, 46.4 ps |
| Clock pin slew at TT | <= 60 ps | 49.4 ps (per-lane report 51.5 ps) | 55.9 ps (per-lane report 58.1 ps) |
| Starting utilization on the frozen outline | 56% +- 1 | 55.6% (9,926 um2 of standard cells after scan replacement) | 56.1% (10,070 um2) |
| SLVT share of cells | <= 32% | 4.1% (3,330 of 81,072 in the placed DEF) | 3.3% (2,688 of 80,269 in the placed DEF) |
| Static IR drop per rail at SS, 0.63 V | <= 2% (12.6 mV) | VDD 1.51% (9.50 mV), VSS 1.90% (11.96 mV); 3.10 and 0.64 mV left for the processor | VDD 1.61% (10.17 mV), VSS 1.90% (11.95 mV); 2.43 and 0.65 mV left for the processor |
| Power, workload run at SS | none | 137.4 mW | 137.5 mW |
| Size | planned 60,805 synthesized cells at the freeze (specification, section 1) | 64,653 synthesized; 99,912 standard cells in the final layout; cell area 12,704 um2 | 65,641 synthesized; 93,039 standard cells in the final layout; cell area 12,402 um2 |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,100 um2 (228.47 x 153.63 um, 1.487 to 1) | 35,100 um2, the outline of 1.0 |
| Routing | no violation | 0 opens, 0 shorts, 0 rule violations; DRC no marker in the 74 of 368 windows it ran; LVS pass | 0 opens, 0 shorts, 0 rule violations; DRC no marker in the 74 of 368 windows it ran; LVS pass |
| Lane crossings, own crossing report | bounded, no hold check | every pin of both lanes' crossing sets under the 800 ps bound, no hold path, both modes | the same |

The size is above the first estimate at every copy-window depth, and the
depth is set to 16, the accepted value nearest it (runs/sizing.rst). The
placed count adds the port buffers, the clock trees and the repairs.
Release 2.0 plans a die of 32,902 um2 for the 1.1 function (specification,
section 14.4), before the order queues of 64 entries.

## Status

Release 1.0: released at commit 580b468 and signed off by run V1
(runs/release_v1.rst). Run L5 laid it out again from the current netlist
on its frozen outline, pins and pin order (runs/repair_l1.rst). Run V5
built it from a clean checkout of commit ee68e97, its final database, DEF,
netlist and GDS equal to run L5's (`make release-equal`), with
`SIGNOFF PASS lathe_ras: 29 passed` under the release bars, the lock check passing over the locked
files, and every own check passing. Its RTL (`rtl/` but `ras_rd_lane.v` and
`ras_lane_ctl.v`, with `rtl/models/`) and constraints (`constraints/`)
are locked.

Release 1.1: `make finish RELEASE=1.1` applies `eco/lathe_ras_1v1.patch` to
a copy in `build/eco/src`, synthesizes it on its own, and lays it out by
the stages of 1.0 in `build/eco/pnr`, on 1.0's outline, pins and pin order.
Its sign-off configuration is `signoff/lathe_ras_eco.toml`, with the locked
limits and a frozen table that holds its ports, pins, pin order and outline
to the 1.0 layout. Run V5 built it from a clean checkout of commit ee68e97,
its layout equal to run L5's by digest, with `SIGNOFF PASS lathe_ras_eco: 30 passed` under the release
bars, and every own check passing. The command ran on 1.1 with `-j 30`
(`SIGNOFF_JOBS=30` now; runs/release_v5.rst), since at 6 it compiles two of
the six testbenches at a time.

`signoff/pending` holds no row of either release.

Closed in this work:
- Starting utilization: synthesis now maps the hold multiplexer in front
  of each register with an enable to OAI22xp5 or AOI22xp5 in place of
  AO32x1, which brings 1.0 to 55.6% and 1.1 to 56.1% on the frozen outline
  with the same registers (run U4 of runs U1 to U4,
  runs/utilization_u1.rst). The floorplan stage, the floorplan and scan
  check and the targets check fail on any figure more than one point from
  56%, and each rejects a bad input at 57.5% (`tests/cases/*_57_5*`).
- Crossing constraints: `constraints/func.sdc` and `shift.sdc` are the
  locked files, whose crossing set of each lane holds the reset-release
  synchronizer beside the seven pointer synchronizers. The own crossing
  report (`make crossing-report`, `scripts/crossing_report.tcl`) reads each
  release's final layout at SS in both modes and finds every pin of both
  sets under the 800 ps path delay from its lane's rclk, with no hold
  path; with the release pin taken out of the sets it fails.
- Both releases laid out again (run L5) and signed off from clean
  checkouts under the release bars (run V5).

Open:
- The latency run visits few rclk phases: its 50 ps steps are lost where
  the lane's rclk is low at the clk_core edge that writes them, so it
  prints 11 while the stage count gives 12 at the worst phase
  (specification, section 10.3).
- The static drop of VSS at SS leaves 0.64 mV (1.0) and 0.65 mV (1.1) of 12.6 mV to the processor's grid (integration notes, section 6.2).
- Mutant 23 of 1.0 survives (29 of 30 and 20 of 20 caught in run V5), with its reason in runs/mutants_m2.rst. Of the earlier draws of run M4, mutant 27 of seed 3 needs a hold plan that keeps entries 122 and 123 the two fullest, which is not written, mutant 4 of seed 2 is argued equivalent and not proved, and mutant 22 of seed 3 is equivalent only at zero delay.
- In 1.1, run V5's mutants caught 29 of 30 and 19 of 20: survivor 24 is
  1.0's mutant 23 in the patched copy, and control survivor 92 holds the
  configuration reset off the log's clear toggle in `ras_csr`
  (`clear_toggle_q`, a register of the 1.1 patch), which no run of the
  bench tells apart. A test for it is not written.
- The 1.1 clock-pin slew at TT is 55.9 ps by the sign-off command (58.1 ps
  by the per-lane report), within 4.1 ps of its 60 ps limit.
- DR-25 is reached for copy lines only; a scrub line held at the decoder output by its landing is not directed.
- The views ship one SPEF for every corner, because the kit's extraction
  rules hold one process model.
- The shift constraints of 1.0 and 1.1 give the PHY read inputs a window
  of 0 to 2,000 ps, where the specification (section 3.3) keeps their
  functional window; it is pessimistic and costs hold buffers. The
  constraints are locked, and release 2.0 brings them to the
  specification.
- Release 2.0 is planned and not built, and its area plan predates the
  order queues of 64 entries (576 flops) and the synthesis cell set of
  run U4.

Figures of both releases are from release run V5 (1.0 at commit ee68e97,
1.1 at ee68e97).

## Hand-off views

`make views` builds every view from the final layout into `build/views`,
checks them, and lists them in `build/views/MANIFEST` with each file's
size, SHA-256 and content. Each view is written in a layout tool session of
its own. The per-lane report comes from `make lane-report-final`, on which
`make views` depends. `make views RELEASE=1.1` builds the same files from
the 1.1 layout into `build/eco/views`, as run V5 did. Integration is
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
check of the placed netlist with the RTL. It passed in a clean clone of commit 52fe592, in an environment holding only PATH and an empty HOME, in 123 minutes on 15 cores beside the release runs of V5 (the 1.1 bench took 79 of them, within the 120 minutes that the 1.1 configuration's patience gives). Later commits change documents, run records and the Makefile's setting of the cores of a whole sign-off run, which CI does not use.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/lathe_ras.v` |
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | `build/pnr/1_floorplan.odb` to `build/pnr/6_final.odb`, with DEF; the last also the netlist and GDS |
| `make views` | hand-off views in `build/views` (above) |
| `make fpcheck`, `make targets`, `make reset-x` | floorplan and scan check, targets, four-state reset check |
| `make scan-flush`, `make lane-report-final`, `make crossing-report` | scan shift flush of the final netlist, per-lane report on the extracted layout, bound and hold relation of the lanes' crossing pins |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized or placed netlist with the RTL |
| `make bench`, `make early` | sign-off command runs of CI |
| `make eco-src`, `make eco-synth`, `make equivalence-eco` | the 1.1 patch applied to a copy in `build/eco/src`, its synthesis, and its proof against the patched RTL |
| `make RELEASE=1.1 finish` (and each stage with `RELEASE=1.1`) | the 1.1 layout from its own netlist on the 1.0 outline, `build/eco/pnr/1_floorplan.odb` to `6_final.odb` |
| `make release-equal` | the rebuilt layout of a release against its recorded digests, `runs/layout_1v0.sha256` or `runs/layout_1v1.sha256` |
| `make signoff` | both releases: for each, the whole sign-off command on its final layout (with `--release` when `signoff/pending` holds no row of its configuration; `SIGNOFF_FLAGS` adds others and `SIGNOFF_JOBS` sets its cores, 6 by default), then every own check; `make signoff-release RELEASE=1.1` runs one |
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
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `doc/` | specification (with the release 2.0 plan in section 14), interface, design review, integration notes |
| `runs/` | run table and records; `runs/probes_y1/` the combined RTL probe of the 2.0 plan |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files; `tools/mutants/` the equivalence jobs of surviving mutants |
