# Lathe-RAS

Lathe-RAS is the patrol-scrub and device-sparing engine for one DDR5-8000
channel. It sits between the channel's scheduler and PHY and the processor's
mesh, corrects every read line with a Reed-Solomon (10,8) code over GF(2^8)
(any one device, or a failed device as an erasure plus detection of one
more), patrols memory with scrub reads, counts correctable errors per rank
and bank, and migrates a failing rank to the spare rank while host traffic
continues. It is one flat level, `lathe_ras`, in ASAP7 at 1.0 GHz, with 15
SRAM macros and two source-synchronous lanes (320 bits each way) to the PHY.

The whole sign-off run F4 on the routed layout of the frozen RTL gives
SIGNOFF PASS: every check of the sign-off command passes, and the project's
own scripts pass on the same layout. The open items that remain are the
project's own (see Status). The RTL is frozen.

![Routed layout](doc/images/layout_final.png)

The picture shows the routed layout of run F2 (flow commit 28ca267): write
and copy buffers on the lanes' outer edges, the ten read FIFO macros with
their own denser straps over their devices' pins along the south edge, and
the count macro at the centre. It is drawn by `scripts/layout_image.tcl`
from the final DEF (`IMAGE_DEF`) and scaled as `make image` does.

## Targets and results

The table gives each target of the requirements against the latest figure,
with the run that produced it. Every figure rests on the macros' typical
views, so the figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput, both lanes | <= 1.0 cycle per line | 1.000 (2000 lines in 2000 cycles) | bench `+test=workload`, RTL, `make targets` |
| Read latency, last beat to mesh | <= 14 cycles | 11 cycles over 20 rclk phases | bench `+test=latency`, RTL, `make targets` |
| Setup, every mode and corner | >= 0 | +41.3 ps (func, SS), routed and extracted | run F3 |
| Hold, every mode and corner | >= 0 | +8.4 ps (func and shift, FF) | run F3 |
| clk_core insertion / skew | <= 350 / 80 ps | 286.8 / 28.5 ps at SS | run F2, per-lane report on the extracted layout |
| rclk insertion / skew to capture flops | <= 120 / 50 ps | a 99.9 / 5.2, b 102.0 / 7.1 ps at SS | run F2, per-lane report |
| Write-bit spread against wclk | <= 100 ps, every corner | SS 49.6 (a), 65.8 (b); TT 33.7, 41.8; FF 26.8, 29.8 ps | run F2, per-lane report |
| Starting utilization | 56% | 56.0% | run P6, `make targets` |
| SLVT share of cells | <= 32% | 3.9% | run P6, `make targets` |
| Static IR drop per rail | <= 2% | 1.27% VDD, 1.58% VSS at 142.5 mW | run F3 |
| Size | planned 60,805 synthesized cells (section 1 of the specification) | 60,805 synthesized, 83,450 placed; cell area 11,925 um2 in a 35,094 um2 die | runs F2, F3 |
| Die area (outline goal of the locked limits) | <= 35,200 um2 | 35,094 um2 (219.19 x 160.11 um) | run F3 |
| Routing | no violation | 0 overflow, 0 router violations, 0 DRC markers, LVS pass | run F3 |

Size is above the estimate at every copy-window depth, and the depth is set
to 16, the accepted value nearest it (runs/sizing.rst). The placed count
adds the port buffers, the clock trees and the repairs.

## Status

RTL freeze: the RTL is frozen at `COPY_WINDOW_DEPTH` 16, with the outline
of a 219.19 x 160.11 um die (35,094 um2) derived in the specification
(section 5.1). A later RTL change needs a reason from a report, a review or
a failing test, written in its commit and in `runs/`.

Closed:
- Specification, interface and design review table in `doc/`, with every
  review finding tied to its covering test or run.
- Protocol models of the copy window (`make model`, outside CI).
- Full RTL at full size, one module per file, and a self-checking testbench
  of eleven runs covering 100% of the lines and 98.7% of the branches, with
  directed tests for the scrub slot fault of commit 8157b46 and for two
  former mutant survivors; mutants are caught above the bars.
- Constraints for the functional and shift modes, synthesis at SS, floorplan,
  power grid, pins, macros, scan replacement and stitching (20 chains), port
  buffers, placement, clock trees, repair of both modes, routing and GDS.
  `make finish` rebuilds the routed layout of run F2 from the committed
  files, byte for byte.
- SIGNOFF PASS in run F4, and every check of the sign-off command on that
  layout in run F3 before it: the bench
  on RTL and on the synthesized and final netlists, coverage, mutants,
  setup, hold in both modes, clocks, electrical limits, constraints,
  structure, crossings, equivalence, RTL comparison, placement, macros, grid,
  routing, power, static drop, DRC and LVS. Its main figures are recorded in
  `runs/signoff.csv`.
- The project's own scripts on that layout: the scan shift flush of all 20
  chains (`make scan-flush`), the per-lane report on the extracted layout
  (`make lane-report-final`), the four-state reset check, the floorplan and
  scan check, and the target checks, each with bad inputs that it catches.
- Hand-off views (`make views`): abstract, one timing model per corner, SPEF,
  constraints of both modes, netlist, GDS and pin order.

Open (the project's own items in `signoff/pending`, and weaknesses):
- The trial global route at the end of placement, which CI runs, leaves 763
  tracks over capacity on 752 gcell edges; the routing stage ends with none.
- One mutant survives within the bars (30 of 30 and 19 of 20 caught): one
  of the 256 pending-count compares of `ras_spare` stuck low. The other
  counts kept alongside it raise the hold in every test so far.
- Weakness found by reading the RTL, not yet run: when every pending count
  lies in one group of 64 of the fullest-count search (ranks 4 and 5, say),
  a drain follows only every fourth cycle, where the specification states
  one every second. The hold still protects the counts; a storm on such a
  rank pair may lose throughput. The bench's storms span two groups.

Figures are from runs F3 and F4 (layout of flow commit 28ca267 and RTL
commit a692295, checked at commits 7fee3e8 and 423aa11) for the layout and
timing, run F2 for the
per-lane report on the same layout, run P6 for the placement targets, and the CI run
of commit 7fee3e8 for the bench (coverage 100% of lines, 98.7% of branches).

## Testing

The test command is:

    make ci

`.ci/run` installs what a fresh machine lacks and calls it. It runs, in
order: the sign-off command's lock, design, bench, coverage and mutant
checks; the four-state reset simulation and its bad inputs; synthesis,
floorplan and placement; the floorplan and scan check and its bad inputs;
the target checks (utilization, SLVT share, read latency, throughput) and
their bad inputs; the sign-off command's early run on the placed DEF; and
the equivalence check of the placed netlist with the RTL. It passed in 25
minutes in a clean clone of commit 7fee3e8 on 15 cores, beside a whole
sign-off run.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/lathe_ras.v` |
| `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | `build/pnr/1_floorplan.odb` to `build/pnr/6_final.odb`, with DEF; the last also the netlist and GDS |
| `make views` | hand-off views in `build/views`: LEF, Liberty per corner, SPEF, SDC of both modes, netlist, GDS, pin order |
| `make fpcheck`, `make targets`, `make reset-x` | floorplan and scan check, targets, four-state reset check |
| `make scan-flush`, `make lane-report-final` | scan shift flush of the final netlist, per-lane report on the extracted layout |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized or placed netlist with the RTL |
| `make bench`, `make early` | sign-off command runs of CI |
| `make signoff` | the whole sign-off command on the final layout, then every own check |
| `make image` | layout picture |
| `make model` | protocol models (needs the Debian package rumur) |

A stage is redone when the content of its inputs changes. `make
lane-report` gives the per-lane report on the clock tree database with
estimated wires.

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
| `tb/` | top-level testbench, four-state reset bench, scan flush bench |
| `model/` | reference model for the bench, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | layout stages from floorplan to finish, and the hand-off views |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | tool-specific files |
