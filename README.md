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
1.0 layout. Its specification, design review, RTL patch, testbench, ECO
stages and views are in the repository, and its release run is V2
(Status below).

The releases are named by commit in the table below.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 580b468 | first release | SIGNOFF PASS with the release bars, run V1 (runs/release_v1.rst); rebuilt equal by run V2 |
| 1.1 | 3531aa4 | error logs ERROR_LOG, ERROR_LOG_ADDR and DEVICE_LOG[r], as an ECO on 1.0 | SIGNOFF OPEN in run V2 on the equivalence tool row and the then unwritten record; the record is now written (Status, runs/release_v2.rst) |

Neither release is tagged in the repository. The 1.0 layout rebuilt from
a clean clone equals V1's: the final database, DEF and netlist by SHA-256
and the GDS by a digest without the stream's dates (`make release-equal`,
runs/release_v1.sha256).

![Routed layout](doc/images/layout_final.png)

The picture shows the routed layout of release run V1 with its wiring left out.
The standard cells are shaded by the unit they connect to, the 15 macros are
outlined and named, and the pin groups are marked along each edge: the PHY
lanes on the south edge, the mesh on the north, the scheduler on the west
and AXI4-Lite with the test pins on the east. It is drawn by
`scripts/layout_picture.py` from the final DEF and netlist (`make picture`).

## Targets and results

The table gives each target of the requirements against the figures of
release run V2, which rebuilt both releases from a clean checkout of
commit 3531aa4. The 1.0 figures equal those of run V1. Timing, slew and
drop are the sign-off command's unless the row names the per-lane report.
Every layout figure rests on the macros' typical views, so the figures are
estimates.

| Target | Limit | 1.0, runs V1 and V2 | 1.1, run V2 |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles), bench | 1.000 (2000 lines in 2000 cycles), bench |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases, bench | 11 cycles, bench |
| Setup, every mode and corner | >= 0 | +45.7 ps (func, SS) | +42.1 ps (func, SS), W to the host's H1 registers (DR-42) |
| Hold, every mode and corner | >= 0 | +7.4 ps (shift, FF) | +7.3 ps (func, FF) |
| clk_core insertion / skew, per-lane report | <= 350 / 80 ps | 276.3 / 23.1 ps at SS | 278.8 / 31.9 ps at SS |
| rclk insertion / skew to capture flops, per-lane report | <= 120 / 50 ps | a 119.9 / 6.7, b 109.6 / 8.6 ps at SS | a 117.2 / 4.5, b 109.6 / 8.6 ps at SS |
| Write-bit spread against wclk, per-lane report | <= 100 ps, every corner | SS 55.6 (a), 49.6 (b); TT 38.2, 35.3; FF 28.4, 27.0 ps | SS 55.5, 49.6; TT 38.1, 35.3; FF 28.4, 27.0 ps |
| Clock pin slew at TT | <= 60 ps | 49.0 ps | 47.4 ps (per-lane report 49.1 ps) |
| Starting utilization | 56% | 56.4% on the outline frozen with the RTL | outline of 1.0 (floorplan check passes) |
| SLVT share of cells | <= 32% | 2.9% (2,144 of 74,568 in the placed DEF) | 6.9% (5,913 of 85,944 in the final DEF, clock trees and repairs included) |
| Static IR drop per rail | <= 2% | 1.22% VDD, 1.54% VSS at 142.6 mW | 1.22% VDD, 1.54% VSS at 142.9 mW |
| Size | planned 60,805 synthesized cells at the freeze (specification, section 1) | 62,159 synthesized; 84,232 placed; cell area 12,027 um2 | 63,526 synthesized; 85,944 placed; cell area 12,233 um2 |
| Size of the ECO (specification, section 13.3) | at most 2,200 cells added, 0 moved, 21 resized, 6,000 nets rerouted | n/a | 1,712 added, 0 moved, 21 resized, 3,596 nets rerouted |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,100 um2 (228.47 x 153.63 um, 1.487 to 1) | 35,100 um2, outline frozen (sign-off frozen check) |
| Routing | no violation | 0 overflow, 0 router violations, 0 DRC markers, LVS pass | 0 overflow, 0 router violations, 0 DRC markers, LVS pass |

The size is above the first estimate at every copy-window depth, and the
depth is set to 16, the accepted value nearest it (runs/sizing.rst). The
placed count adds the port buffers, the clock trees and the repairs.

## Status

Release 1.0: commit 580b468, signed off by run V1 (runs/release_v1.rst),
`SIGNOFF PASS lathe_ras: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, with the release bars. Run V2 rebuilt it from a
clean clone, its layout equal to V1's by checksum, with SIGNOFF PASS and
28 passed, since the lock check has no locked copy beside a clone and was
run in the working tree, where it passes.
Its RTL (`rtl/`, with `rtl/models/`) and constraints (`constraints/`) are
locked, and the lock check passes over the 30 locked files.

Release 1.1: `make RELEASE=1.1 finish` applies `eco/lathe_ras_1v1.patch`
to a copy in `build/eco/src`, synthesizes it on its own, and runs the ECO
stages `flow/7_eco_insert.tcl` and `flow/7_eco_repair.tcl` on the routed
1.0 database, then the 1.0 finishing stage. Its sign-off configuration is
`signoff/lathe_ras_eco.toml`, with the locked limits, a frozen table on the
1.0 layout and goals on the ECO's size. Release run V2
built it from a clean clone of commit 3531aa4, its layout byte for byte
that of runs X10 and X11, with the verdict `SIGNOFF OPEN lathe_ras_eco:
27 passed; open: equiv, record; not applicable: lock, antenna, rebuilt,
levels, faults`. Both open items are in `signoff/pending`: the command's
equivalence check leaves 97 of 15,259 registers undecided (a `tool:` row,
for which `make equivalence-eco-final` proves the final netlist equal to
the patched RTL), and runs/signoff.csv had no 1.1 figures before this run, which
a release run cannot write. A run of its own with `--record` on V2's
layout has since written them, and the record row is removed, so the
equivalence row is the one open item (runs/release_v2.rst, section 3). Every own check passed
on the ECO layout (runs/release_v2.rst).

Closed in this work:
- The change is specified (specification, sections 2.10 and 13;
  interface, sections 3 and 4.6), reviewed before its RTL by a reviewer
  who had no part in it (DR-21 to DR-32 in the design review), and the
  timing amendment after run X7 by a second one (DR-33 to DR-44). The
  patch adds 205 registers and keeps every 1.0 register's function. The
  patched netlist is proved equal to the patched RTL (`make
  equivalence-eco`), and so is the ECO's final netlist (`make
  equivalence-eco-final`).
- The 1.1 bench passes its twelve runs with a directed run for every row
  of the new tables, each reset alone with the logs, and the register
  reads, DR-21 and DR-25 included. The
  mutants check of V2 caught 29 of 30 and 19 of 20; of the survivors,
  mutant 24 is the runner search bit of `ras_spare` described in
  runs/mutants_m2.rst, and control mutant 93 holds the clear toggle out
  of its reset, which no port sees (runs/mutants_m2.rst, release 1.1).
- The ECO stage (runs X8 to X11, runs/eco_x8.rst) adds 1,712 cells, moves
  and removes none, resizes the 21 cells of lane a's read clock tree, and
  copies 24 clock leaf buffers beside their originals for the new flops.
- rclk_a: the cause of 119.9 ps is lane a's tree, with BUFx8 leaves, a root
  19 um from its pin and two long branches (runs/rclk_t1.rst). Resizing in
  place gives 117.2 ps in 1.1.
- Mutants 102 and 29 of 1.0 are caught by the timing of the count hold in
  `count_drain` (runs/mutants_m2.rst). Of the two further draws, every
  survivor has its cause (run M3, runs/mutants_m3.rst). Five new
  testbench tasks kill six of the fourteen. Of the others, three are
  equivalent, two act in scan shift only and one changes no port after
  reset. Seed 2 now catches 27 of 30 and seed 3 26 of 30 (bar 26).
- DRC of the 1.0 layout with four more seeds: 0 markers in each, about 217
  of the 368 windows over the five draws (runs/drc_d2.rst). DRC of
  the 1.1 layout with four more seeds: 0 markers in each, 208 of the 368
  windows over the five draws (runs/drc_d3.rst).
- The floorplan and scan check stays in OpenROAD, because the layout tool
  lacks a second database; tools/README.rst records the failure.
- Releases are named by commit in the table above; none is tagged.

Open:
- Release 1.1 is not signed off: the command's equivalence check of the
  patched netlist leaves 97 registers of the decoders' syndrome trees
  undecided (tool row, retried with the command's 1.6d), and own
  equivalence stands in for it.
- rclk_a is 117.2 ps at SS in 1.1 against the 110 ps asked. Less needs a
  new top for lane a's tree at the next full build of the layout.
- Mutant 23 of 1.0 survives, with its reason in runs/mutants_m2.rst.
  Mutants 27 and 30 of seed 3 need cases that are not written (a drain
  order change during a hold, a filler rank other than 7). The three
  equivalent mutants of run M3 are argued from the RTL, not proved,
  and the task that kills mutant 1 of seed 2 depends on the copy front's
  timing (three of its six rounds reach the case).
- DR-25 is reached for copy lines only; a scrub line held at the decoder
  output by its landing is not directed. Up to six leaf buffer copies
  hang on one frozen parent net; the stage reports the count but bounds it
  by no limit (DR-35).
- The views ship one SPEF for every corner, because the kit's extraction
  rules hold one process model.

Figures for 1.0 are from release run V1 (commit 580b468), repeated by run
V2; figures for 1.1 are from release run V2 at commit 3531aa4.

## Hand-off views

`make views` builds every view from the final layout into `build/views`,
checks them, and lists them in `build/views/MANIFEST` with each file's
size, SHA-256 and content. Each view is written in a layout tool session of
its own. The per-lane report comes from `make lane-report-final`, on which
`make views` depends. `make views RELEASE=1.1` builds the same files from
the ECO database into `build/eco/views`, as run V2 did. Integration is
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
clean clone of commit 98e7763, in an environment holding only PATH and an
empty HOME, in 64 minutes on 15 cores beside release run V2 and DRC draws
(the 1.1 bench took 38 of them), and of commit f3dc8d2 in 59 minutes. The
same rehearsal of commit 3531aa4 stopped at the
floorplan, because the layout tool read the kit's folder from the
environment, and f3dc8d2 exports make's default to it. Earlier it passed
in a clean clone of commit bd04f35, the first with the 1.1 bench checks, in
45 minutes (the 1.1 bench build took 20 of them), and of the release
commit 580b468 in 20 minutes.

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
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files |
