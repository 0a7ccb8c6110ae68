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
flow through placement are complete at full size; a trial clock tree has
been built and meets its targets on placement parasitics; routing, GDS and
the whole sign-off run are still open.

![Placed layout](doc/images/layout_place.png)

The picture shows run P4 (commit f7e9743): write and copy buffers on the
lanes' outer edges, the ten read FIFO macros over their devices' pins along
the south edge, and the count macro at the centre. It is made by
`make image`.

## Targets and results

The table gives each target of the requirements against the latest figure,
with the run that produced it. Figures before routing rest on placement
parasitics and on the macros' typical views, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles) | bench `+test=workload`, RTL |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases | bench `+test=latency`, RTL |
| Setup at SS, func mode | >= 0 | +69.4 ps placed (ideal clocks); +37.6 ps after the clock tree | runs P5, C2 |
| Hold at SS and FF | >= 0 | +23.2 ps (SS), +5.0 ps (FF) after the clock tree | run C2 |
| clk_core insertion / skew | <= 350 / 80 ps | 280.3 / 26.2 ps at SS | run C2, per-lane report |
| rclk insertion / skew to capture flops | <= 120 / 50 ps | a 103.3 / 5.4, b 105.8 / 5.7 ps at SS | run C2, per-lane report |
| Write-bit spread against wclk | <= 100 ps, every corner | SS 39.8 (a), 58.1 (b); TT 29.5, 42.6; FF 23.7, 34.4 ps | run C2, per-lane report |
| Starting utilization | 56% | 56.0% | run P4, `make targets` |
| SLVT share of cells | <= 32% | 4.1% | run P4, `make targets` |
| Static IR drop per rail | <= 2% | not analysed yet | |
| Size | about 50,000 placed cells | 60,950 synthesized, 76,387 placed with taps and buffers | run P4 |
| Routing overflow | 0 | 984 tracks in the trial global route after placement | run P5 |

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
  power grid, pins, macros, scan replacement and stitching (20 chains), and
  placement within the period at SS.
- Equivalence of the placed netlist with the RTL, the floorplan and scan
  check, the four-state reset check and the target checks, all in CI.

Open (each with its figure in `signoff/pending`):
- Routing, GDS and the whole sign-off run in both modes at every corner.
- Every clock and write-bit figure above rests on placement parasitics; the
  per-lane report has still to be run on the extracted database.
- The trial global route after placement still overflows by 984 tracks.
- Static IR drop, power, coverage, crossings listing and the hand-off views
  (abstract, Liberty, SPEF).

Figures are from commit 2e2d9eb (placement) and 4b7a454 (clock tree, run
on the RTL of commit d1e88b8); the bench figures are from the CI run of
commit d1e88b8.

## Testing

The test command is:

    make ci

`.ci/run` installs what a fresh machine lacks and calls it. It runs, in
order: the sign-off command's lock, design, bench and mutant checks; the
four-state reset simulation and its bad inputs; synthesis, floorplan and
placement; the floorplan and scan check and its bad inputs; the target
checks (utilization, SLVT share, read latency, throughput) and their bad
inputs; the sign-off command's early run on the placed DEF; and the
equivalence check of the placed netlist with the RTL. It takes about 30
minutes on 15 cores.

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
