# Lathe-RAS

Lathe-RAS is the patrol-scrub and device-sparing engine for one DDR5-8000
channel. It sits between the channel's scheduler and PHY and the processor's
mesh, corrects every read line with a Reed-Solomon (10,8) code over GF(2^8)
(any one device, or a failed device as an erasure plus detection of one
more), patrols memory with scrub reads, counts correctable errors per rank
and bank, and migrates a failing rank to the spare rank while host traffic
continues. It is one flat level, `lathe_ras`, in ASAP7 at 1.0 GHz, with 15
SRAM macros and two source-synchronous lanes (320 bits each way) to the PHY.

The design is **not signed off**. The RTL, testbench, constraints and the
whole flow to GDS run at full size, and a first whole sign-off run on the
routed layout (run F1) gives SIGNOFF FAIL, with its misses listed in
`signoff/pending`.

![Routed layout](doc/images/layout_final.png)

The picture shows the routed layout of run F1 (flow commit 22d23dd): write
and copy buffers on the lanes' outer edges, the ten read FIFO macros over
their devices' pins along the south edge, and the count macro at the
centre. It is drawn by `scripts/layout_image.tcl` from the final DEF
(`IMAGE_DEF`) and scaled as `make image` does.

## Targets and results

The table gives each target of the requirements against the latest figure,
with the run that produced it. Clock and write-bit figures rest on placement
parasitics (the per-lane report has not yet run on the extracted layout),
and every figure rests on the macros' typical views, so they are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles) | bench `+test=workload`, RTL |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases | bench `+test=latency`, RTL |
| Setup, every mode and corner | >= 0 | +45.9 ps, routed and extracted | run F1 |
| Hold, every mode and corner | >= 0 | -32.8 ps in shift mode (PHY read inputs); -0.24 ps func at FF, **miss** | run F1 |
| clk_core insertion / skew | <= 350 / 80 ps | 280.3 / 26.2 ps at SS | run C2, per-lane report |
| rclk insertion / skew to capture flops | <= 120 / 50 ps | a 103.3 / 5.4, b 105.8 / 5.7 ps at SS | run C2, per-lane report |
| Write-bit spread against wclk | <= 100 ps, every corner | SS 39.8 (a), 58.1 (b); TT 29.5, 42.6; FF 23.7, 34.4 ps | run C2, per-lane report |
| Starting utilization | 56% | 56.0% | run P4, `make targets` |
| SLVT share of cells | <= 32% | 4.1% | run P4, `make targets` |
| Static IR drop per rail | <= 2% | 5.54% VDD, 5.22% VSS at 142.7 mW, **miss** | run F1 |
| Size | about 50,000 placed cells | 60,901 synthesized; cell area 11,832 um2 in a 35,111 um2 die | run F1 |
| Routing | no violation | 0 overflow, 0 router violations, 0 antennas; LVS pass; 5,944 V6 DRC markers, **miss** | run F1 |

Size is above the estimate at every copy-window depth, and the depth is set
to 16, the accepted value nearest it (runs/sizing.rst).

## Status

Closed:
- Specification, interface and design review table in `doc/`, with every
  review finding tied to its covering test or run.
- Protocol models of the copy window (`make model`, outside CI).
- Full RTL at full size, one module per file, and a self-checking testbench
  whose eleven runs pass; mutants are caught above the bars.
- Constraints for the functional and shift modes, synthesis at SS, floorplan,
  power grid, pins, macros, scan replacement and stitching (20 chains),
  placement, clock trees, routing and GDS, with setup met after extraction.
  `make finish` rebuilds the routed layout and its GDS from the committed
  files with no router violation (run R1).
- Equivalence of the placed netlist with the RTL, the floorplan and scan
  check, the four-state reset check and the target checks, all in CI.

Open (each with its figure in `signoff/pending`):
- From run F1: hold in shift mode on the PHY read inputs, static IR drop
  over the south-east FIFO band, V6 spacing in the grid's via arrays, port
  buffers, the write pins' extra drivers, three clock pins over the slew
  limit at TT, and the budgets of the rclk-domain scan ports.
- Coverage and netlist simulation on the fixed RTL (run F1 predates the
  scrub slot fix), the per-lane report on the extracted layout, the
  recorded figures in runs/signoff.csv, RTL freeze, and the hand-off views
  (abstract, Liberty, SPEF).
- Three mutants survive within the bars (28 of 30 and 19 of 20 caught):
  the write buffer's fill-half flop stuck at 0, the clk_cfg mux select stuck
  at 1, and the pending-count hold never raised. Each needs a better test.
- Known weakness: the scrub slot fault (two lanes freeing slots in one
  cycle) is caught only by a random phase of `+test=scrub`; no directed
  test aims at it.

Figures are from run F1 (flow commit 22d23dd, RTL of 08:38 before the
scrub slot fix) for the routed layout, run C2 (commit 4b7a454) for the
clocks and write bits, and the CI run of commit 2e2d9eb for the bench.

## Testing

The test command is:

    make ci

`.ci/run` installs what a fresh machine lacks and calls it. It runs, in
order: the sign-off command's lock, design, bench and mutant checks; the
four-state reset simulation and its bad inputs; synthesis, floorplan and
placement; the floorplan and scan check and its bad inputs; the target
checks (utilization, SLVT share, read latency, throughput) and their bad
inputs; the sign-off command's early run on the placed DEF; and the
equivalence check of the placed netlist with the RTL. It took 16 minutes
in a clean clone on 15 cores.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/lathe_ras.v` |
| `make floorplan`, `make place` | `build/pnr/1_floorplan.odb`, `build/pnr/2_place.odb` (and DEF) |
| `make fpcheck`, `make targets`, `make reset-x` | the project's own checks |
| `make eqcheck`, `make eqcheck-place` | equivalence of the synthesized or placed netlist with the RTL |
| `make bench`, `make early`, `make signoff` | sign-off command runs |
| `make image` | layout picture |
| `make model` | protocol models (needs the Debian package rumur) |

A stage is redone when the content of its inputs changes. `make cts` builds
the clock trees and `make lane-report` gives the per-lane report with its
bad inputs; neither is in CI yet.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the project's sign-off, and the open tools OpenROAD, Verilator and KLayout.
Synthesis, placement and routing, simulation and equivalence use the tools
named in `tools/README.rst`, which also gives their versions and which tool
runs each step. The sign-off command accepts one list of open items, so
`signoff/pending` holds them all and there is no `tb/pending`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the macros' simulation models |
| `tb/` | top-level testbench, four-state reset bench |
| `model/` | reference model for the bench, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, placement and clock tree stages |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files |
