# Lathe-RAS

Lathe-RAS is the patrol-scrub and device-sparing engine for one DDR5-8000
channel. It sits between the channel's scheduler and PHY and the processor's
mesh, corrects every read line with a Reed-Solomon (10,8) code over GF(2^8)
(any one device, or a failed device as an erasure plus detection of one
more), patrols memory with scrub reads, counts correctable errors per rank
and bank, and migrates a failing rank to the spare rank while host traffic
continues. It is one flat level, `lathe_ras`, in ASAP7 at 1.0 GHz, with 15
SRAM macros and two source-synchronous lanes (320 bits each way) to the PHY.

Release 1.0 is signed off. The release run V1 rebuilt every result from a
clean checkout (commit 580b468) with `make signoff`: the sign-off command,
with its release bars and an empty list of open items, gives SIGNOFF PASS,
and every own script passes on the same layout (runs/release_v1.rst). The
outline is 1.5 to 1, and the weaknesses that remain are listed under Status.

![Routed layout](doc/images/layout_final.png)

The picture shows the routed layout of release run V1 with its wiring left out.
The standard cells are shaded by the unit they connect to, the 15 macros are
outlined and named, and the pin groups are marked along each edge: the PHY
lanes on the south edge, the mesh on the north, the scheduler on the west
and AXI4-Lite with the test pins on the east. It is drawn by
`scripts/layout_picture.py` from the final DEF and netlist (`make picture`).

## Targets and results

The table gives each target of the requirements against the figure of the
release run V1 (commit 580b468), which rebuilt the layout from a clean
checkout, unless another source is named. Every layout figure rests on the
macros' typical views, so the figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles) | bench `+test=workload`, `make targets` |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases | bench `+test=latency`, `make targets` |
| Setup, every mode and corner | >= 0 | +45.7 ps (func, SS), routed and extracted; F4 had +41.3 ps | sign-off command |
| Hold, every mode and corner | >= 0 | +7.4 ps (shift mode, FF; +8.1 ps in functional mode); F4 had +8.4 ps | sign-off command |
| clk_core insertion / skew | <= 350 / 80 ps | 276.3 / 23.1 ps at SS | per-lane report on the extracted layout |
| rclk insertion / skew to capture flops | <= 120 / 50 ps | a 119.9 / 6.7, b 109.6 / 8.6 ps at SS | per-lane report |
| Write-bit spread against wclk | <= 100 ps, every corner | SS 55.6 (a), 49.6 (b); TT 38.2, 35.3; FF 28.4, 27.0 ps | per-lane report |
| Starting utilization | 56% | 56.4% on the outline frozen with the RTL | `make targets` |
| SLVT share of cells | <= 32% | 2.9% (2,144 of 74,568 placed) | `make targets` |
| Static IR drop per rail | <= 2% | 1.22% VDD, 1.54% VSS at 142.6 mW | sign-off command |
| Size | planned 60,805 synthesized cells at the freeze (specification, section 1) | 62,159 synthesized after the drain fix; 84,232 placed; cell area 12,027 um2 | sign-off command |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,100 um2 (228.47 x 153.63 um, 1.487 to 1) | sign-off command |
| Outline aspect | about 1.5 to 1 | 1.487 to 1 (floorplan check: 1.5 +- 0.05) | `make fpcheck` |
| Routing | no violation | 0 overflow, 0 router violations, 0 DRC markers, LVS pass | sign-off command |

The size is above the first estimate at every copy-window depth, and the
depth is set to 16, the accepted value nearest it (runs/sizing.rst). The
placed count adds the port buffers, the clock trees and the repairs.

## Status

Release 1.0: commit 580b468, tagged v1.0, signed off by run V1
(runs/release_v1.rst). Its verdict line is `SIGNOFF PASS lathe_ras: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the
release bars. The layout closure that led to it is recorded in
runs/closure_k1.rst (runs P7 to F5).

RTL freeze: the RTL is frozen at `COPY_WINDOW_DEPTH` 16, with the outline
of a 228.47 x 153.63 um die (35,100 um2, 557 rows of 4,171 sites) derived in
the specification (section 5.1), which the floorplan stage takes as its
settings. One change followed the freeze: the drain of the pending counts,
whose new bench run failed on the frozen RTL (runs/drain_d1.rst, commit
a1429c4). It added 1,369 synthesized cells, and the frozen outline holds
them at 56.4% starting utilization.

Closed:
- Specification, interface, design review table and integration notes in
  `doc/`, with every review finding tied to its covering test or run.
- Protocol models of the copy window (`make model`, outside CI).
- Full RTL at full size, one module per file, and a self-checking testbench
  of twelve runs covering 100% of the lines and 98.7% of the branches;
  mutants are caught above the bars (28 of 30, 19 of 20).
- Constraints for the functional and shift modes, synthesis at SS,
  floorplan at 1.5 to 1 with the scheduler and AXI4-Lite pins on M6 over
  the buffer macros, power grid, pins, macros, scan replacement and
  stitching (20 chains), port buffers, placement, clock trees, repair of
  both modes toward a 40 ps setup margin, routing, hold repair on the
  extracted routed layout (stage 4_eco) and GDS. `make finish` rebuilds
  the routed layout from the committed files, byte for byte.
- The trial global route after placement, at the routing stage's layer
  share, leaves no overflow (runs/closure_k1.rst).
- SIGNOFF PASS in release run V1, with the release bars: the bench on RTL
  and on the synthesized and final netlists, coverage, mutants, setup and
  hold in both modes at SS, TT and FF, clocks, electrical limits,
  constraints, exceptions, structure, crossings, equivalence, RTL
  comparison, placement, macros, grid, routing, power, static drop, DRC,
  LVS, the outline goal and the record of run F5 (`runs/signoff.csv`).
- The project's own scripts on the same layout: the scan shift flush of all
  20 chains (`make scan-flush`), the per-lane report on the extracted layout
  at SS, TT and FF (`make lane-report-final`), the four-state reset check,
  the floorplan and scan check, the target checks and the views check, each
  with bad inputs that it catches.
- Hand-off views (`make views`, below) and integration notes
  (doc/integration.rst).

Open (signoff/pending is empty; these are weaknesses):
- Mutant 102 survives within the bars: entry 66's compare with 11 in the
  pending-count flag stuck at 0. The `count_drain` run drives entry 66 to
  12 and raises the count hold, but an entry alone at 11 or more is drained
  three to four cycles later and holds at most 15, so the missing hold
  loses no count and no run fails (specification, section 2.7). Mutants 23
  and 29 in the fullest-entry search survive for the same reason: the order
  of drains is seen at the ports only through the hold.
- rclk_a insertion to lane a's capture flops is 119.9 ps at SS against the
  120 ps target; F4 had 99.9 ps on the 1.37 to 1 outline.
- DRC ran on the windows that the command samples (`--seed` draws others).
- Hold is +7.4 ps, 1.0 ps under run F4's +8.4 ps on the earlier outline,
  while setup rose from +41.3 to +45.7 ps. The worst hold paths run from the
  mesh input ports, which the sign-off command reads about 4 ps below the
  flow's own figure; an ECO hold margin of 16 ps gave +9.8 ps but put
  rclk_a's insertion 0.1 ps over its target (run E3).

Figures are from release run V1 (commit 580b468, a clean rebuild of the
layout of run E2) for the layout, timing, power and own scripts, run F5 for
`runs/signoff.csv`, and the bench of the same run for throughput and
latency. The integration notes (doc/integration.rst) carry the same figures.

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
checks; the four-state reset simulation and its bad inputs; synthesis,
floorplan and placement; the floorplan and scan check and its bad inputs;
the target checks (utilization, SLVT share, read latency, throughput) and
their bad inputs; the sign-off command's early run on the placed DEF; and
the equivalence check of the placed netlist with the RTL. It passed with an
empty HOME in a clean clone of commit 5896caf in 18 minutes on 15 cores,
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
| `make signoff` | the whole sign-off command on the final layout (with `--release` when `signoff/pending` is empty; `SIGNOFF_FLAGS` adds others), then every own check |
| `make picture`, `make image` | picture of the routed layout for this README; picture of the placed design |
| `make model` | protocol models (needs the Debian package rumur) |

A stage is redone when the content of its inputs changes. `make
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
| `flow/` | layout stages from floorplan to finish, the hold ECO, and the hand-off views |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files |
