.. ----------------------------------------------------------------------------
.. integration.rst  Integration of the block into the processor
.. ----------------------------------------------------------------------------

=====================================
Lathe-RAS integration notes
=====================================

1 Design
========

Lathe-RAS is the patrol-scrub and device-sparing engine of one DDR5-8000
channel, and the processor carries twelve instances, one per channel. Each
is one flat block, ``lathe_ras``, in ASAP7 at 1.0 GHz with 15 SRAM macros,
with the PHY on its south edge, the mesh north, the scheduler west and
AXI4-Lite east. "Lathe-RAS specification", section 5.1, gives the outline,
and "Lathe-RAS interface" the ports and registers.

Both releases are laid out on the outline, pins and pin order of release
1.0. The routed 1.0 layout of release run V5 is signed off, with the
results below, and section 11.1 gives those of 1.1. The layout figures rest
on the macros' typical-only views and are estimates (section 9).

===========================  =====================================  ===========
Figure                       Result                                 Run
===========================  =====================================  ===========
sign-off verdict             SIGNOFF PASS, release bars, 29 passed  V5
setup slack, func, SS        +77.1 ps                               V5
hold slack, func, FF         +11.7 ps                               V5
hold slack, shift, FF        +18.2 ps (+40.5 ps at SS)              V5
read latency, worst phase    12 clk_core cycles (limit 14)          RTL stages
read throughput              2000 lines in 2000 cycles              RTL bench
===========================  =====================================  ===========

The read latency is the count of the RTL's stages at the worst rclk phase
("Lathe-RAS specification", section 2.1). The RTL bench's latency run
prints 11, because none of the rclk phases that it visits puts an rclk edge
on a clk_core edge (the same document, section 10.3).

2 Hand-off views
================

2.1 Building the views
----------------------

``make finish`` builds the routed database and its GDS. ``make views``
writes each view from it in a separate layout tool session at 4 threads,
adds the per-lane report of ``make lane-report-final``, checks them, and
lists them in ``MANIFEST`` with each file's size and SHA-256. The files land
in ``build/views`` and are listed below.

==============================  ==========================================================
File                            Use
==============================  ==========================================================
``lathe_ras.odb``               routed database of the finishing stage
``lathe_ras.gds``               final layout stream of the finishing stage
``lathe_ras.lef``               abstract for placement and routing of the top (section 7)
``lathe_ras_ss.lib`` (tt, ff)   timing model of one corner (section 2.2)
``lathe_ras.v``                 routed netlist without tap, filler and decap cells
``lathe_ras.spef``              extracted parasitics for flat timing with the netlist, every corner
``lathe_ras.sdc``               functional constraints as applied to the final layout
``lathe_ras_shift.sdc``         scan shift constraints, written in the same way
``lathe_ras_pins.csv``          pin order (section 7.2)
``lane_report.rpt``             per-lane report on the extracted layout
``views_check.rpt``             result of the views check
``MANIFEST``                    every view with its size, SHA-256 and content
==============================  ==========================================================

The kit's extraction rules hold one process model, so one extraction and
one SPEF serve SS, TT and FF. Inner nets that carried a port's bit name are
renamed to ``net_`` and the bit, brackets replaced, in the netlist, the SPEF
and the constraints alike. The constraint files are written by the timer
with all objects named and stand alone. Their port budgets refer to the
register nearest the mean clock arrival at SS.

The models carry the lane budgets. Every read bit has setup and hold arcs
against its own ``rclk_x``. Every write bit has clock-to-output arcs from
``clk_core``, and ``wclk_x`` is a clock output with an inverting arc from
``clk_core``, because a Liberty model holds no generated clock. The top
defines ``wclk_x`` as a clock generated from ``clk_core`` and inverted on the
block's pin, as ``lathe_ras.sdc`` does on the port, and times the write bits
against it.

The views check compares the abstract with the pin order, pin by pin, and
times each model alone under the clocks, lane budgets and loads of the
functional constraints, one corner a session. Every read bit must be timed
against its own rclk within the read windows, and every write bit against
its own wclk within the write window. It fails where a view is missing or
empty, an arc is missing, a lane budget is missed, or the FF clock-to-output
of a lane is not below the SS one.

2.2 Timing models and corners
-----------------------------

Each model is written in a session that holds only its corner's libraries
and parasitics, from the functional constraints without their
``set_driving_cell`` line, so the top adds its drivers. The models
contain the derates of those constraints (5% on cells and wires, 10% on the
macros), and derating their arcs again at the top counts the variation
twice. They leave out the Gray pointer exceptions, which lie inside the
block and change no arc. The models serve the analyses below.

=====================  ===================  ==================================================
Model                  Corner               Analysis at the top
=====================  ===================  ==================================================
``lathe_ras_ss.lib``   SS, 0.63 V, 100 C    setup, and hold at SS
``lathe_ras_ff.lib``   FF                   hold
``lathe_ras_tt.lib``   TT                   typical timing, with no timing limit signed off
=====================  ===================  ==================================================

The models hold the functional mode only. Shift-mode timing and flat
analysis use the netlist, SPEF and constraint files.

3 Clocks
========

3.1 clk_core
------------

clk_core is the memory clock divided by 4, at 1.0 GHz, and enters at the
middle of the north edge, from which a trunk runs to the die centre and
balanced branches spread. The budgets of the mesh, scheduler and
``phase_sync`` ports count from the mean clk_core arrival at the block's
registers. The insertion delay below is the latest arrival, and the mean
lies within the skew before it. The top must therefore clock the
neighbours' edge registers at that arrival, or take the difference out of
the budgets of section 5.1. The timing models carry the insertion delay in
their arcs. The tree figures from the extracted layout are given below.

=========================  ======  ======  ========  =====
Figure                     Corner  Limit   Measured  Run
=========================  ======  ======  ========  =====
clk_core insertion delay   SS      350 ps  283.4 ps  V5
clk_core skew              SS      80 ps   35.1 ps   V5
clock-pin slew             TT      60 ps   51.5 ps   V5
=========================  ======  ======  ========  =====

The insertion and skew are taken over every clk_core sink: 14,600 register
clock pins and the 15 macro clock pins (ten FIFO read clocks, four buffer
macros and the count macro). The latest sink at SS is a register of the
host's write skid (``u_host/skid_wdata_q``). Clock gates are not sinks,
and the divider's flop hangs on an early tap by design, at 65.3 ps at SS,
and is left out. The figures at TT and FF, for clk_core and both rclk, met
the same limits (run V5) and stand in ``lane_report.rpt``
(runs/release_v5.rst).

3.2 clk_cfg and phase_sync
--------------------------

clk_cfg clocks the AXI4-Lite interface, the registers and ``irq`` at
500 MHz. The divider flop ``u_clk_rst.div_q`` makes it from clk_core, and
the constraints define it at the clock mux ``u_clk_rst.u_cfg_mux``. The
block has no AXI clock input. The master runs on the fabric's half-rate
clock, and the AXI4-Lite budgets count from the mean clk_cfg arrival. Paths
between clk_core and clk_cfg are timed inside the block and need no
exception at the top.

The divider has no reset, and ``phase_sync`` sets its phase in place of one.
The pin passes a two-flop synchronizer without reset on clk_core, and the
rising edge of its output loads the divider. Let n be the first clk_core
rising edge that samples ``phase_sync`` high after a low. clk_cfg then rises
at edges n + 3, n + 5 and so on. A pulse launched from a top register at
clk_core edge p arrives within its budget of 500 ps and is first sampled at
p + 1, so clk_cfg rises at p + 4, in the phase of p.

The top must launch the pulse from a register on clk_core, at an edge at
which the fabric's half-rate clock rises, and take it low again before the
next pulse. It may give the pulse during ``rst_n`` or after it, and must
give one after power-up before the first AXI4-Lite transfer, because
clk_cfg runs at an undefined phase until then.

The top must not give a pulse in the other phase. Such a pulse moves
clk_cfg off the master's clock, stretching one clk_cfg period to three
clk_core cycles without a glitch, and the AXI4-Lite budgets no longer hold
after it. A pulse that matches the running phase changes nothing, so
repeated pulses in the right phase are harmless. ``phase_sync`` resets no
logic and cannot stand in for a reset.

3.3 Lane clocks
---------------

Each lane x (a or b) has a read clock rclk_x, forwarded by the PHY with the
read data at 1.0 GHz from the memory clock and asynchronous to clk_core and
to the other lane. Read data crosses into clk_core only through the lane's
FIFO macros, the Gray write pointer and the synchronizer of the lane's
reset release, so the top declares rclk_a, rclk_b and clk_core
asynchronous to each other and needs no other exception. The PHY may stop
rclk_x between reads and through ``rst_n``, within the obligation of
"Lathe-RAS interface", section 5.

The write clock wclk_x is clk_core inverted, driven through an inverter from
the leaf clock of the lane's launch flops. It runs between writes and during
``rst_n``. Its port is bounded to the clk_core edge at the clk_core pin, and
the PHY sees it only through the write bits. Section 5.1 gives the windows
of the lane data against both clocks. They hold at the block's pins, and a
difference between the top's wire of a bit and that of its lane's clock
moves them at the PHY, so the top routes each lane's bits and clocks as one
matched group.

The per-lane report on the extracted layout gives the figures below.

=================================  ======  ======  ========  ========  =====
Figure                             Corner  Limit   Lane a    Lane b    Run
=================================  ======  ======  ========  ========  =====
rclk insertion to capture flops    SS      120 ps  116.4 ps  100.7 ps  V5
skew among the capture flops       SS      50 ps   9.0 ps    8.9 ps    V5
write-bit spread against wclk      SS      100 ps  47.5 ps   64.3 ps   V5
write-bit spread against wclk      TT      100 ps  32.5 ps   43.2 ps   V5
write-bit spread against wclk      FF      100 ps  26.4 ps   31.9 ps   V5
=================================  ======  ======  ========  ========  =====

4 Resets
========

4.1 rst_n
---------

``rst_n`` resets the whole block, the AXI4-Lite interface and the registers
included. Its assertion takes the handshake outputs low at once. clk_core
logic leaves reset at the second clk_core edge after ``rst_n`` rises,
clk_cfg logic at the second clk_cfg edge, and each lane's rclk side at the
second edge of its rclk, which need not run during the reset. "Lathe-RAS
interface", section 7.1, gives the first beat that a lane takes after it.

A quiet window of 128 clk_core cycles follows, in which lane data and order
entries are discarded and no command is taken or issued. Queued writes are
abandoned and outstanding host reads get no response. The registers, the
spare and the boundaries return to their reset values, and each count reads
0 until its first write. The divider, the ``phase_sync`` synchronizer and
both wclk keep running.

4.2 axi_aresetn
---------------

``axi_aresetn`` resets the AXI4-Lite interface alone. The registers, the
counts, ``irq`` and all clk_core logic keep running. Its assertion takes the
AXI4-Lite ready and valid outputs low at once. A write whose address and
data were both taken has taken effect, and its response is dropped. An
outstanding read is dropped. The interface leaves reset at the second
clk_cfg edge after the later of ``axi_aresetn`` and ``rst_n`` rises, and a
request in the first clk_cfg cycle after that is answered normally.
"Lathe-RAS interface", section 7, gives each port's behaviour in both resets.

4.3 Obligations around reset
----------------------------

Both resets are asserted asynchronously and released through the block's
synchronizers, so the top may release them at any time. Inside the block
the path from ``rst_n`` to its synchronizers is held to 1.0 ns and that from
``axi_aresetn`` to 2.0 ns, without a hold relation. The top and the
neighbours must meet the following:

* The top must reset the scheduler's command queues whenever it asserts
  ``rst_n``. A write still queued would otherwise launch a buffer slot that
  the block has reused, and the block has no remedy of its own for this
  ("Lathe-RAS design review", DR-17).
* Reads that the scheduler issued before the reset can still return data and
  order entries. The quiet window discards them, because it is longer than
  the scheduler's longest read return of 100 clk_core cycles.
* The mesh must treat host reads outstanding at ``rst_n`` as lost.
* The AXI4-Lite master must be reset whenever ``rst_n`` is asserted, because
  ``rst_n`` also resets the interface.
* ``test_mode`` must be low in functional operation, because it holds the
  resets inactive.

5 Ports
=======

5.1 Port budgets
----------------

The top must meet the functional-mode budgets below. An input delay is the
time after the reference edge at which the top's driver and wire deliver
the signal at the pin, and its minimum is the earliest change. An output
delay is the time that the top's wire and the receiving register need after
the pin before the next reference edge, and a minimum of 0 means that the
pin holds its value until the reference edge. Mean arrivals are those at
the block's registers (section 3.1).

===================================  ===========================  ============  ============
Ports                                Reference                    Input (ps)    Output (ps)
===================================  ===========================  ============  ============
``mesh_*``                           clk_core, mean arrival       0 to 550      0 to 550
``sch_*``                            clk_core, mean arrival       0 to 400      0 to 400
``phase_sync``                       clk_core, mean arrival       0 to 500
``axi_*``, ``irq``                   clk_cfg, mean arrival        0 to 1000     0 to 1000
``phy_x_rd_*``                       rclk_x at the pin            150 to 450
``phy_x_wr_*``                       wclk_x at the pin                          -150 to 200
``wclk_a``, ``wclk_b``               clk_core at the pin                        0 to 0
``scan_in``, ``scan_out`` [15:0]     clk_core, mean arrival       0 to 500      0 to 500
``scan_in``, ``scan_out`` [19:16]    rclk of the chain, mean      0 to 500      0 to 500
``rst_n``, ``scan_en``               clk_core, mean arrival       0
===================================  ===========================  ============  ============

Read bits change 150 to 450 ps after the rclk rising edge at the pins and
are captured on the next rising edge. Write bits are valid from 200 ps
before to 150 ps after the wclk rising edge. ``test_mode`` is constant in
each mode and has no budget. The block meets its side of these budgets at SS
and FF within the slacks of section 1 (run V5). The slacks of the
port paths alone are not in the run records, and the models give them.

5.2 Drivers and loads
---------------------

Each input and clock input is timed with a BUFx2_ASAP7_75t_R driver, and
each output with a load of 10 fF, which covers about 45 um of M5 or M6 wire
at 0.17 fF per um and the receiving pin. The top must drive each input at
least as strongly and load each output with no more. A neighbour farther
away needs a buffer at the top, counted in the budget.

5.3 Obligations of the neighbours
---------------------------------

The block relies on its neighbours as below. "Lathe-RAS interface",
section 5, states each obligation in full.

=========  ====================================================================================
Neighbour  Obligation
=========  ====================================================================================
mesh       takes a returned line in any cycle, because ``mesh_rsp_valid`` has no ready
mesh       drives ``mesh_cmd[46:44]`` with 0 and matches returned lines by their tag
mesh       does not address ``spare_rank`` while ``spare_enable`` is set
scheduler  keeps commands to the same ``sch_cmd_addr`` in the order received
scheduler  sends each read's order entry on its lane, in data order, by the deadline of
           rule 3 of "Lathe-RAS interface", section 5
scheduler  sends one order entry per write, write entries of a lane at least two cycles apart
scheduler  sends at most one order entry per lane and cycle
scheduler  brings each read's last beat to the PHY within 100 cycles of its handshake
scheduler  carries read or write data on a lane's bus, not both at once
scheduler  resets its command queues with ``rst_n`` (section 4.3)
PHY        forwards rclk_x at the clk_core frequency, from the memory clock
PHY        runs rclk_x for the edges before and after each line that "Lathe-RAS interface",
           section 5, gives, and may stop it otherwise
PHY        delivers a read as two consecutive rclk beats, first half first, with
           ``phy_x_rd_valid`` high for those two beats only
PHY        takes ``phy_x_wr_data`` on the wclk rising edge, qualified by its valid
=========  ====================================================================================

A write order entry on the pins in clk_core cycle t puts the line's first
half on ``phy_x_wr_*`` from clk_core edge t + 4 and the second from t + 5.
A lane takes at most one write line every four cycles.

6 Power
=======

6.1 Supply pins
---------------

The supply pins VDD and VSS are the block's M9 straps. They run vertically
over the full core height, 1.6 um wide, with a gap of 1.0 um between the
VDD and the VSS strap of a pair and a pitch of 21.6 um from one VDD strap to
the next, ten of each net on the 228.47 x 153.63 um die. The M8 to M5
straps and the M1 and M2 rails below them are internal ("Lathe-RAS
specification", section 7.1). The top connects its grid to all M9 straps,
because the static drop check feeds each net over these pins alone.

6.2 Static drop and the share above the block
---------------------------------------------

The limit is 2% of the 0.63 V supply at SS (100 C) on each rail, 12.6 mV.
In the processor the drops of the levels add, so the processor's grid, from
its supply to the block's M9 pins, may drop only what the block leaves. The
table gives the block's drop at SS on the power of the workload and the
share of 12.6 mV that remains.

====  =================  ====================================  =================  =====
Rail  Block drop         Worst point                           Left for the top   Run
====  =================  ====================================  =================  =====
VDD   9.50 mV (1.51%)    ``u_rd_lane_b/u_fifo_ram_2``          3.10 mV (0.49%)    V5
VSS   11.96 mV (1.90%)   ``u_rd_lane_a/u_fifo_ram_4``          0.64 mV (0.10%)    V5
====  =================  ====================================  =================  =====

The power behind these figures is 137.4 mW on the workload at SS (run
V5), about 218 mA per instance at 0.63 V. The macros' share
adds the requirement's 4 mW per 64x256, 2 mW per 64x64 and 1 mW for the
256x32 to their typical power, so the power and the drop are estimates.

7 Abstract and pins
===================

7.1 Abstract
------------

The abstract blocks each layer in use, M1 to M9, over the whole die but at
the pins, so the top routes neither signals nor power over the block. The
signal pins lie at the die edge, and the supply pins are the M9 straps of
section 6.1. Inside the block signals use M1 to M7, and M8 and M9 carry
power only.

7.2 Pin order
-------------

Pins are grouped by edge and interface as below. The pin order view,
``lathe_ras_pins.csv``, gives each pin's layer and position, "Lathe-RAS
specification", section 5.4, their placement rules, and section 5.1 of the
same document the outline.

======  ========================================================================  =====
Edge    Pins                                                                      Count
======  ========================================================================  =====
south   ``phy_a_*`` in the west half and ``phy_b_*`` in the east half, grouped    1,288
        by device with device 0 at the west end of each lane and the 32 read
        and 32 write bits of a device side by side, and ``rclk_x``,
        ``phy_x_rd_valid``, ``phy_x_wr_valid`` and ``wclk_x`` between
        devices 4 and 5
north   ``mesh_*`` with the command at the west end, write and read data          1,089
        interleaved bit by bit, and the response's valid, tag and poison at
        the east end, and ``clk_core`` at the middle
west    ``sch_*``                                                                 69
east    ``axi_*`` and ``irq``, and in a separate group ``phase_sync``,            152
        ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
======  ========================================================================  =====

Each lane's five FIFO macros stand over the pins of their devices, so the
PHY must present its devices in the same order. The view lists the 2,598
signal pins with port, direction, edge, layer and centre in um, the south
edge first, then east, north and west. South and north pins run from west
to east, and east and west pins from south to north.

8 Scan and test
===============

Each flop but the reset synchronizers is a scan flop on one of 20 chains,
and the clock gates open on ``scan_en``. A chain stays in one clock domain
and needs no lockup latch. The lengths below are those of the first placed
run, and those of the final netlist are not recorded.

=========  ==================================  ========  ===========
Chains     Ports                               Clock     Length
=========  ==================================  ========  ===========
0 to 15    ``scan_in``, ``scan_out`` [15:0]    clk_core  about 900
16, 17     ``scan_in``, ``scan_out`` [17:16]   rclk_a    168
18, 19     ``scan_in``, ``scan_out`` [19:18]   rclk_b    168
=========  ==================================  ========  ===========

Shift runs at 100 MHz on clk_core, rclk_a and rclk_b, each driven from its
pin, with ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses the
divider, so the clk_cfg flops run on clk_core, and holds the resets
inactive. The tester drives and samples each port within 2.0 ns of the
10 ns period, against the mean arrival of clk_core or, for chains 16 to 19
and the read lanes, of the lane's rclk. ``wclk_a`` and ``wclk_b`` are bounded
to the clk_core edge. The scan flop has an inverted output only, so each
chain inverts at every stage, and the patterns must allow for it.

In functional operation ``test_mode`` is tied low, and ``scan_en`` is held
low and changes only while the clocks are stopped. The scan shift
simulation passed all 20 chains of the final netlist in run V5.

9 Estimates
===========

The macros have typical timing views only. Sign-off derates their delays by
10%, and a figure that rests on them is an estimate. That covers the timing,
power and drop figures of this document, and these most directly:

* the setup paths that start at a write buffer macro's output, within
  3.2 ps of the worst path in 1.0 (``u_wbuf_a/u_ram/u_macro``, +80.3 ps
  against +77.1 ps from the mesh write data port, run V5) and the worst
  path of 1.1, and the arcs of the timing models that pass a macro,
* the power and static drop of section 6, most of which the macros draw.

10 Open items
=============

The block is signed off in release run V5. The items below remain open.

* One mutant in the fullest-entry search survives (29 of 30 and 20 of 20
  caught with the rewritten count_drain run). The drain order is seen at
  the ports only through the timing of the count hold.
* Hold is +11.7 ps at FF in functional mode (+18.2 ps in shift mode).
* rclk_a reaches lane a's capture flops 116.4 ps after the pin at SS,
  3.6 ps inside its 120 ps target.
* The static drop of VSS at SS leaves 0.64 mV of 12.6 mV to the
  processor's grid (section 6.2).
* DRC ran on the windows that the command samples, 74 of 368 in run V5,
  with no marker.

11 Release 1.1
==============

Release 1.1 adds three registers for firmware, in addresses that 1.0 leaves
unmapped, and raises ID to 0x4C52_0011. It is laid out in full from its own
netlist on the outline of 1.0, with the ports, pins and pin order of 1.0, so
the abstract and the pin order of section 7 hold for it. Its placement,
clock trees and routing are its own. ``make views RELEASE=1.1`` builds its
views from its final database into ``build/eco/views``, in the same files
and sessions as those of section 2, and checks them. Its status is given in
section 11.1.

The registers are listed below. "Lathe-RAS interface", sections 3 and 4.6,
gives their fields and outcomes.

=============  ==============  ======  ==================================================
Address        Name            Access  Use by firmware
=============  ==============  ======  ==================================================
0x028          ERROR_LOG       RO/W1C  first uncorrectable scrub or copy line: rank, source
0x02C          ERROR_LOG_ADDR  RO      its line address, with valid in bit 31
0x0A0 + 4r     DEVICE_LOG[r]   RO/W1C  device of rank r's last single-device correction
=============  ==============  ======  ==================================================

Firmware reads ERROR_LOG on the uncorrectable interrupt, retires the page
of the logged line, and clears valid. It chooses a device for ERASE[r]
from DEVICE_LOG[r] only together with the rank's counts, because a single
soft error also sets valid with scattered clear.

A line is logged one clk_core edge after it leaves its lane's decoder
output, so ERROR_LOG holds an uncorrectable scrub or copy line before
IRQ_STATUS can show its interrupt. "Lathe-RAS interface", section 4.6,
gives the clk_core edge at which a line is logged and the one at which a
write of 1 to a log bit acts. Only ``rst_n`` clears the logs, and
``axi_aresetn`` leaves them as they are.

11.1 Status of release 1.1
--------------------------

The layout figures of both releases are given below, from the sign-off
command for slack, drop and power, and from the per-lane report for the
clock trees, over every clk_core sink, and the clock-pin slew.

================================  ========================  ========================
Figure                            1.0                       1.1
================================  ========================  ========================
sign-off verdict, release bars    PASS, 29 passed           PASS, 30 passed
setup, worst mode and corner      +77.1 ps, func, SS        +57.6 ps, func, SS
hold, worst mode and corner       +11.7 ps, func, FF        +8.6 ps, shift, FF
clock pin slew at TT (per-lane)   51.5 ps                   58.1 ps
clk_core insertion at SS          283.4 ps                  288.2 ps
clk_core skew at SS               35.1 ps                   38.4 ps
rclk_a insertion at SS            116.4 ps                  112.5 ps
static drop at SS, VDD / VSS      1.51% / 1.90%             1.61% / 1.90%
power on the workload at SS       137.4 mW                  137.5 mW
starting utilization              55.6%                     56.1%
================================  ========================  ========================

Both releases start within the band of 56% +- 1 point on the frozen
outline ("Lathe-RAS specification", section 5.1). The figures are those of
release run V5, which signed off each release from a clean checkout under
the release bars. The worst VDD point of 1.1 is a macro clock buffer in
the south-west corner (28.6, 10.5 um), 10.17 mV; its VSS point is that of
1.0, and it leaves 0.65 mV of 12.6 mV to the processor's grid. The 1.1
clock-pin slew at TT is 55.9 ps by the sign-off command and 58.1 ps by the
per-lane report, inside its 60 ps limit. In 1.1 the mutant that holds the
configuration reset off the log's clear toggle (``ras_csr``) survives the
bench, and a test for it is not written.
