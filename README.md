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
the device of each rank's corrections, as a functional ECO on the 1.0
layout. Its specification, design review, RTL patch, testbench and ECO
stages are in the repository; its ECO layout is not yet signed off (Status
below).

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 580b468 | first release | SIGNOFF PASS with the release bars, run V1 (runs/release_v1.rst) |
| 1.1 | not released | error logs, ERROR_LOG, ERROR_LOG_ADDR and DEVICE_LOG[r], as an ECO on 1.0 | open: the ECO layout is routed, its repair and sign-off are not done |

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

The table gives each target of the requirements against release 1.0's
figure from release run V1 (commit 580b468), which rebuilt the layout from
a clean checkout, and release 1.1's from its ECO run X7 (commit e170744),
which is not signed off. The 1.1 timing figures are the flow's own on its
extraction, not the sign-off command's. Every layout figure rests on the
macros' typical views, so the figures are estimates.

| Target | Limit | 1.0, run V1 | 1.1, run X7 (not signed off) |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles), bench | 1.000, bench of the patch |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases, bench | 11 cycles, bench of the patch |
| Setup, every mode and corner | >= 0 | +45.7 ps (func, SS), sign-off command | -228.1 ps (func, SS), error log paths; open |
| Hold, every mode and corner | >= 0 | +7.4 ps (shift, FF), sign-off command | +3.3 ps (FF, both modes) |
| clk_core insertion / skew | <= 350 / 80 ps | 276.3 / 23.1 ps at SS | 299.8 / 222.4 ps at SS; open |
| rclk insertion / skew to capture flops | <= 120 / 50 ps | a 119.9 / 6.7, b 109.6 / 8.6 ps at SS | a 117.2 / 4.5, b 109.6 / 8.6 ps at SS |
| Write-bit spread against wclk | <= 100 ps, every corner | SS 55.6 (a), 49.6 (b); TT 38.2, 35.3; FF 28.4, 27.0 ps | the same at SS, TT and FF |
| Clock pin slew at TT | <= 60 ps | 49.0 ps | 106.1 ps; open |
| Starting utilization | 56% | 56.4% on the outline frozen with the RTL | outline of 1.0 (floorplan check passes) |
| SLVT share of cells | <= 32% | 2.9% (2,144 of 74,568 in the placed DEF) | 6.9% (5,881 of 85,788 in the final DEF, clock trees and repairs included) |
| Static IR drop per rail | <= 2% | 1.22% VDD, 1.54% VSS at 142.6 mW | not run |
| Size | planned 60,805 synthesized cells at the freeze (specification, section 1) | 62,159 synthesized; 84,232 placed; cell area 12,027 um2 | 63,431 synthesized; 1,556 cells added by the ECO |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,100 um2 (228.47 x 153.63 um, 1.487 to 1) | 35,100 um2, outline frozen (sign-off frozen check) |
| Routing | no violation | 0 overflow, 0 router violations, 0 DRC markers, LVS pass | 0 overflow, 0 router violations; DRC and LVS not run |

The size is above the first estimate at every copy-window depth, and the
depth is set to 16, the accepted value nearest it (runs/sizing.rst). The
placed count adds the port buffers, the clock trees and the repairs.

## Status

Release 1.0: commit 580b468, signed off by run V1 (runs/release_v1.rst).
Its verdict line is `SIGNOFF PASS lathe_ras: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, with the release bars. The
layout closure that led to it is recorded in runs/closure_k1.rst. Its RTL
(`rtl/`, with `rtl/models/`) and constraints (`constraints/`) are locked,
and the lock check passes over the 30 locked files. `make RELEASE=1.0`
rebuilds its layout, which a clean clone of 784a307 reproduced in 18
minutes, equal to V1's (runs/release_v1.sha256); the 1.0 flow's inputs
have not changed since.

Release 1.1 (in work) adds ERROR_LOG, ERROR_LOG_ADDR and DEVICE_LOG[r]
(interface, sections 3 and 4.6; specification, sections 2.10 and 13) as a
functional ECO on the routed 1.0 layout. `make RELEASE=1.1 finish` applies
`eco/lathe_ras_1v1.patch` to a copy in `build/eco/src`, synthesizes it on
its own, and runs the ECO stages `flow/7_eco_insert.tcl` and
`flow/7_eco_repair.tcl` on `build/pnr/6_final.odb`, then the 1.0
finishing stage. Its sign-off configuration is
`signoff/lathe_ras_eco.toml`, with the locked limits, a frozen table on the
1.0 layout and goals on the ECO's size.

Closed in this work:
- The change is specified, reviewed before its RTL by a reviewer who had no
  part in it (DR-21 to DR-32 in doc/design_review.rst, each fixed in the
  plan), and written as an RTL patch of 155 new registers that keeps every
  1.0 register's function. The patched netlist (63,431 cells) is proved
  equal to the patched RTL (`make equivalence-eco`), and the four-state
  reset check passes on the patched RTL with its bad inputs caught.
- The ECO stage's run X7 (runs/eco_x1.rst) adds 1,556 cells, removes and
  moves none, resizes the 21 cells of lane a's read clock tree (run T1),
  and routes with no overflow and no router marker. On its layout the
  sign-off command's placement, structure and frozen checks of the 1.1
  configuration pass, the scan shift flush passes on all 20 chains with the
  155 new flops, and the floorplan and scan check passes.
- rclk_a: the cause of 119.9 ps is lane a's tree, with BUFx8 leaves, a root
  19 um from its pin and two long branches (runs/rclk_t1.rst). Resizing in
  place gives 116.8 ps on the 1.0 layout and 117.2 ps in X7. 110 ps needs
  a new top for lane a's tree at the next full build of the layout.
- Mutants 102 and 29 are now caught by the timing of the count hold in
  `count_drain`; the bench finds no read order that loses a count
  (specification, section 2.7). Seeds 2 and 3 give 24 and 26 of 30 and 19
  and 17 of 20 (runs/mutants_m2.rst).
- DRC of the 1.0 layout with four more seeds: 0 markers in each, about 217
  of the 368 windows over the five draws (runs/drc_d2.rst).
- The floorplan and scan check stays in OpenROAD, because the layout tool
  lacks a second database; tools/README.rst records the failure.

Open:
- Release 1.1 is not signed off and has no views. After repair, X7 misses
  setup by 228.1 ps at SS on 43 endpoints of the error log: the log picks
  its lane from the lanes' late line-leaves conditions, through logic that
  the ECO copies from the lane controllers. A register stage between the
  lanes and the log is the fix; it moves the logging by one cycle and
  changes the interface. The per-lane report on X7 misses clk_core skew
  (222.4 ps at SS, limit 80 ps) and clock pin slew (106.1 ps at TT, limit
  60 ps), because new flops load a few leaves, the clk_cfg ones four or
  more a leaf; a copy of each such leaf buffer beside the new flops is the
  fix. No whole sign-off run of the 1.1 configuration was made.
- The 1.1 testbench passes all twelve runs on the patched RTL, but two
  directed cases are not reached: the pair of uncorrectable copy lines on
  both lanes in one cycle with the log empty (DR-21, it landed a cycle
  apart in this seed) and an uncorrectable line logged once after a
  landing stall (DR-25). The mutants check of the 1.1 configuration passes
  (29 of 30, 19 of 20); of the four mutants drawn on the new logic, three
  are caught and one survives with its reason (runs/mutants_m2.rst).
- Mutant 23 survives, with its reason in runs/mutants_m2.rst; seed 2 draws
  24 of 30, under the bar of 26.
- rclk_a is 119.9 ps at SS in 1.0, 0.1 ps inside its limit (above).
- Hold in 1.0 is +7.4 ps, 1.0 ps under run F4's, on the mesh input paths.

Figures for 1.0 are from release run V1 (commit 580b468) and run F5 for
`runs/signoff.csv`; figures for 1.1 are from run X7 at commit e170744.

## Hand-off views

`make views` builds every view from the final layout into `build/views`,
checks them, and lists them in `build/views/MANIFEST` with each file's
size, SHA-256 and content. Each view is written in a layout tool session of
its own. The per-lane report comes from `make lane-report-final`, on which
`make views` depends. Integration is described in doc/integration.rst.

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
the equivalence check of the placed netlist with the RTL. It passed with an
empty HOME in a clean clone of commit bd04f35, the first with the 1.1
bench checks, in 45 minutes on 15 cores beside a mutants run (the 1.1
bench build took 20 of them), and of commit 59c66ca, before them, in 23
minutes. Earlier it passed in a clean clone of commit 5896caf in 18 minutes on 15 cores,
beside a flow run, and of commit 5c0768d in 22 minutes beside the
release rehearsal. It passed in a clean clone of the release commit 580b468
in 20 minutes, and of commit f16bb99, which adds only records and
documents, in 19 minutes.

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
