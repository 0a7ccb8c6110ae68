=====================================
Lathe-RAS specification
=====================================

1 Design
========

Lathe-RAS is the patrol-scrub and device-sparing engine of one DDR5-8000
channel. It sits between the channel's scheduler and PHY on one side and the
processor's mesh on the other. Every read line is corrected with a
Reed-Solomon (10,8) code over GF(2^8), memory is patrolled with scrub reads,
correctable errors are counted per rank and bank, and a failing rank is
migrated to the spare rank while host traffic continues.

The block is one flat level, ``lathe_ras``, in ASAP7 at 1.0 GHz. It holds
about 50,000 placed standard cells and 15 SRAM macros. A flat level was chosen
because one sign-off run of this size fits the machine, and because a
partition boundary would cross the two lanes, which carry the tightest timing.

There are two lanes, one per subchannel of ten x4 devices. The lowest bit of
the line address selects the lane, so consecutive lines alternate lanes. A
640-bit line crosses the PHY as two 320-bit halves on consecutive cycles, and
each half holds four complete codewords, so every unit works on one half per
cycle. Each lane returns one corrected 64-byte line every two cycles, both
lanes at once, which is one line per cycle at the mesh.

The ports, registers and the outcome of every request that can meet another
on one address or resource are specified in "Lathe-RAS interface". The review of
this plan is kept in "Lathe-RAS design review".

2 Data flow
===========

2.1 Read path and latency
-------------------------

The read path is staged as below. R stages are on the lane's rclk, C stages on
clk_core. Edges are counted from E0, the first clk_core edge at or after the
rclk edge that launches the line's second half at the PHY pins.

========  ==========  ===========================================================
Stage     Edge        Work
========  ==========  ===========================================================
launch    before E0   the PHY launches the second half (changes 150 to 450 ps later)
R1        rclk + 1    capture flops take the half at the pins
R2        rclk + 2    the half is written into the five FIFO macros and the Gray write pointer advances
C1        E0 + 3      first synchronizer flop of the write pointer
C2        E0 + 4      second synchronizer flop
C3        E0 + 5      read request register (address and enable of the FIFO macros)
C4        E0 + 6      macro read register, ``out_valid`` of the lane
C5        E0 + 7      syndromes
C6        E0 + 8      error location and classification
C7        E0 + 9      correction, and the line is formed with the held first half
C8        E0 + 10     lane arbitration and the ``mesh_rsp_*`` registers
mesh      E0 + 11     the mesh samples ``mesh_rsp_valid`` high
========  ==========  ===========================================================

The worst rclk phase is the one in which the launching rclk edge falls at or
just before a clk_core edge. E0 then follows it closely, and the pointer
change at R2 arrives at the first synchronizer flop just after E0 + 2 (a late
metastable resolution gives the same edge). At any other phase C1 is E0 + 2.
The read latency is therefore 11 core cycles at the worst phase and 10 at the
best, within the limit of 14 with 3 cycles to spare. The latency run measures
it over a sweep of rclk phases as defined in "Lathe-RAS interface",
section 6.

The figure holds without contention. A landing stall (section 2.5) or a
count hold (section 2.6) holds C1 to C7 of its lane for a cycle, and a line that completes in the same cycle as
one of the other lane waits one cycle in C8.

2.2 Read IDs
------------

Every outstanding read holds a read ID, which is sent as the scheduler tag.
The ID is taken at the H2 grant and freed when the line leaves C7. Its life is
at most 1 cycle to the ``sch_cmd`` handshake, 100 cycles of the scheduler's
longest read return and 10 cycles from E0 to the end of C7, so 111 cycles.
The command port issues at most one read per cycle, which is also the full
read rate of both lanes together, so at most 111 IDs are in use. The pool
holds 128 (7 bits of the 10-bit tag), and a read that finds it empty waits in
H2.

2.3 Read FIFO depth
-------------------

Each lane's FIFO holds 64 halves, which is 32 lines, in five
``fakeregfile_64x64`` macros (one per device pair). Five macros are the
fewest that hold a 320-bit half, and 64 words is their depth, so the depth
costs nothing. The occupancy it must absorb is small:

* In steady streaming a half waits from R2 until C3, at most 4 halves.
* A landing stall holds the read side for one cycle. Only a launch read-out
  takes a buffer port from a landing, a launch takes 2 cycles, and write
  entries on one lane are at least 2 cycles apart. Every write also removes
  two read-data cycles from the lane, because the lane's memory bus carries
  reads or writes and never both. Only the writes launched but not yet on the
  bus (at most 2 in the 4 cycles of WR_LAT) add to the occupancy, at most 4
  halves.

* A count hold (section 2.6) stops the read side for single cycles, and only
  in rare patterns once the count memory has been cleared.

rclk and clk_core come from the same memory clock, so no rate difference
accumulates. The worst occupancy is 8 halves (4 lines), which leaves 56
halves for count holds. The
block has no flow control toward the PHY and needs none.

2.4 Host commands and the copy window
-------------------------------------

Host commands pass three clk_core stages. H0 registers the mesh command and
its write data at the north pins, with a skid register, so that
``mesh_cmd_ready`` is a flop output. H1 compares the command with the boundary
register of its rank and with every copy-window entry, and decides to forward
it (remapped to the spare rank below the boundary), to merge a write into the
copy buffer, or to hold a read. A host write first takes a write-buffer slot
and fills it. H2 arbitrates among host, copy-engine and scrub commands and
drives the registered ``sch_cmd_*`` outputs. H1 is the longest
register-to-register path.

The copy engine migrates a rank in address order. A line is in the copy
window from one cycle before its copy read can be granted until its spare
write is granted. The rules below keep every host command's view of the
window and the boundary valid until its command is granted.

1. A line enters the window one cycle before its copy read can be granted.
2. A copy read waits while a host command for its line is in H2, and while a
   host write for its line is in H1. It never waits for a host read in H1,
   which itself waits for the window, to avoid a deadlock. The write case is
   needed because a write's H1 decision is taken once, when its slot is
   chosen, and the line can enter the window while the write is still filling
   its slot.
3. A host read to a line in the window waits in H1 until the line leaves the
   window. A host write to a line in the window fills the line's copy-buffer
   slot and sets its merge mark, and copy-read data that lands later for a
   marked slot is discarded.
4. A spare write waits until its copy read's data has landed or been
   discarded, while a merge is pending for its line, and while a host write
   for its line is in H1 or H2.
5. The boundary register of the rank advances when each spare write is
   granted, and the line leaves the window at that grant. The register has 30
   bits, one more than a line address within the rank, so a finished rank
   stays remapped.
6. A scrub write-back goes to the physical line that was read. It is cancelled
   by any write granted at H2 to that physical line (host or spare write)
   between the grant of the scrub read and the grant of the write-back.
7. A copy line that decodes as uncorrectable sets the poison bit of its slot,
   which a host merge clears. Such a line is written to the spare with both
   check symbols of every codeword inverted (S0 zero, S1 not), so it reads
   back as uncorrectable.

The copy engine has its own path into the H2 arbiter, so a waiting host read
never blocks the copy that releases it. Rules 2 and 4 compare with the copy
engine's next read and next write addresses, which are single registers.

2.5 Buffers and the write path
------------------------------

Each lane has a write buffer and a copy buffer, each one ``fakeram7_64x256``
of 32 lines with the two halves of a line at adjacent words. Slot 31 of each
write buffer is reserved for scrub write-backs, and slots 0 to 30 take host
writes. Each macro has one port, claimed in this order:

1. a launch read-out, whose bus slot is fixed,
2. a landing from the decoder (copy line or corrected scrub line), which
   stalls its lane's read pipeline for the cycle when the port is taken,
3. a host fill or merge, which waits in H1.

A written line takes the port for two cycles to fill and two to launch, so a
lane sustains one write line every four cycles at most, and both lanes one
line every two cycles. Writes have no throughput requirement, and a faster
write stream holds ``mesh_cmd_ready`` low.

A write is launched from the scheduler's order entry. The entry is on the pins
in cycle t, and the first half leaves the launch flops at clk_core edge t + 4,
the second at t + 5. WR_LAT is 4: the order entry input register, the buffer
read, the encoder register and the launch flop. The launch flops run on the
free-running clk_core and hold their data through enable muxes, so wclk never
stops. A buffer slot is freed when its order entry is taken.

2.6 Error counts and sparing
----------------------------

Correctable errors are counted per rank and bank in the ``fakeram7_256x32``
(8 ranks by 32 banks, 16-bit counts saturating at 0xFFFF) and per rank in
flops. A failed device gives one corrected line per cycle over both lanes,
while the single-port macro does one read-modify-write every two cycles. The
increments therefore collect first in a pending array in flops, four bits per
rank and bank, to which both lanes add in the same cycle. One
read-modify-write every two cycles drains the fullest pending entry, and every
eighth slot is kept for AXI4-Lite count reads, which return the stored count
plus the pending one. A lane whose pending entry for the line's rank and bank
holds 14 or more holds its read pipeline for a cycle instead of losing the
increment. After core reset the macro is cleared word by word (256 cycles)
before the first drain, and no command is taken until the clear has ended.
In shift mode its enables are held off.

A rank whose total passes its threshold starts a migration when the spare is
free. The spare is free, copying rank r or holding rank r. A crossing while
the spare is taken sets the rank's pending bit and raises the interrupt, and
the spare rank's own counts never start a migration.

2.7 Scrub
---------

The scrubber issues a read when the H2 arbiter has no host or copy command and
the programmed interval has elapsed. It walks line addresses 0 to the
programmed limit in every rank in turn, with one scrub in flight. A line
returned with a corrected error is written back through the reserved slot
under rule 6. An uncorrectable scrub line is counted and never written back.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below as the constraints name them.

============  ===========================================  ==========  ===========================================
Clock         Source                                       Period      Relation
============  ===========================================  ==========  ===========================================
clk_core      port ``clk_core``                            1.0 ns      reference
clk_cfg       output of ``u_clk_rst.u_cfg_mux``            2.0 ns      clk_core divided by 2, timed with it
rclk_a        port ``rclk_a``                              1.0 ns      asynchronous to clk_core and rclk_b
rclk_b        port ``rclk_b``                              1.0 ns      asynchronous to clk_core and rclk_a
wclk_a        port ``wclk_a``                              1.0 ns      clk_core inverted, generated
wclk_b        port ``wclk_b``                              1.0 ns      clk_core inverted, generated
============  ===========================================  ==========  ===========================================

The divider flop ``u_clk_rst.div_q`` toggles on every clk_core edge and has
no reset. The clk_cfg phase follows the fabric's half-rate clock through
``phase_sync``, in place of a divider reset, as in "New Method of SOC Clock
Design Based on Hierarchical Mode", section 4. ``phase_sync`` is timed on
clk_core and passes a two-flop synchronizer without reset. Its rising edge
loads the divider, so that clk_cfg rises two clk_core edges after the
synchronized pulse. If n is the first clk_core edge that samples
``phase_sync`` high, the synchronized pulse rises at n + 1 and clk_cfg rises
at n + 3, n + 5 and so on. A pulse that matches the running phase changes
nothing. Paths between clk_core and clk_cfg are timed, not excepted.

3.2 Resets
----------

``rst_n`` is asserted asynchronously and released through one synchronizer
per clock domain (clk_core, clk_cfg, and the rclk side of each lane).
clk_core logic leaves reset at the second clk_core edge after ``rst_n``
rises, clk_cfg logic at the second clk_cfg edge. ``axi_aresetn`` resets the
AXI4-Lite interface alone. Functional flops use synchronous resets, because
no ASAP7 scan flop has an asynchronous reset, and every handshake output is
gated by its domain's asynchronously asserted reset. After core reset a quiet
window of 128 cycles, longer than the scheduler's longest read return,
discards lane data and order entries, and commands are taken only after both
the quiet window and the count clear have ended. The rclk side of a lane is
released only while ``phy_x_rd_valid`` is low, and the FIFO read pointer
starts at the synchronized write pointer, so a line is never framed from the
halves of two lines. The divider and the ``phase_sync`` synchronizer are
outside every reset. What each reset does
alone, and what every port does during and after it, is specified in
"Lathe-RAS interface", section 7.

3.3 Modes
---------

Timing is signed off in the two modes below.

=======  ====================================================================
Mode     Setting
=======  ====================================================================
func     all clocks as in section 3.1, ``test_mode`` and ``scan_en`` low
shift    clk_core, rclk_a and rclk_b at 10 ns (100 MHz), ``test_mode`` and ``scan_en`` high, the divider bypassed so clk_cfg flops run on clk_core, every reset held inactive
=======  ====================================================================

In shift mode ``scan_in`` and ``scan_out`` have input and output delays of 0
to 4.0 ns against the clock of their chain. Every other port keeps its
functional budget in nanoseconds.

3.4 Scan
--------

Every flop but the reset synchronizers is an SDFH scan flop, swapped in and
stitched by location after the first global placement. The reset
synchronizers need an asynchronous clear, which no scan flop has, and stay
off the chains. Clock gates are ICGx1 cells behind ``ras_clock_gate``, with
their test enable on ``scan_en``, so every register is clocked in shift. Each
chain stays in one clock domain, so no chain needs a lockup latch. The chain
lengths below rest on the first estimate of 12,000 flops.

=========  ========  ================================  ===========
Chains     Clock     Flops                             Length
=========  ========  ================================  ===========
0 to 15    clk_core  clk_core and clk_cfg flops        about 710
16, 17     rclk_a    capture flops and write pointer   about 165
18, 19     rclk_b    capture flops and write pointer   about 165
=========  ========  ================================  ===========

SDFHx1 has only an inverted output, so each chain inverts at every stage. The
scan shift simulation accounts for this.

4 Memories
==========

The 15 macros are listed below with their sizes from the kit's abstracts.

==================================  ==================  ===============  ==================================
Instance                            Macro               Size (um)        Use
==================================  ==================  ===============  ==================================
u_rd_lane_x.u_fifo_ram_0..4         fakeregfile_64x64   8.36 x 28.00     read FIFO, devices 2k and 2k+1
u_wbuf_x.u_ram                      fakeram7_64x256     33.25 x 46.80    write buffer of lane x
u_cbuf_x.u_ram                      fakeram7_64x256     33.25 x 46.80    copy buffer of lane x
u_spare.u_count_ram                 fakeram7_256x32     8.36 x 42.00     correctable counts
==================================  ==================  ===============  ==================================

The macros have typical timing views only, so sign-off derates them by 10%,
and every figure that rests on them is an estimate. The kit ships no usable
simulation model for them, so the project has its own. Their pins lie on one
vertical edge on M4 and their obstructions cover M1 to M4.

5 Floorplan
===========

5.1 Outline
-----------

Starting utilization is the area of the synthesized, scan-replaced cells plus
the macros over the core area, and is 56%. The core is 1.5 to 1. The table
holds the first estimate, which the first synthesis replaces.

==========================================================  =====================
Item (first estimate)                                       Figure
==========================================================  =====================
standard cells, 12,000 flops and 30,000 logic cells         7,300 um2
4 x fakeram7_64x256 at 33.25 x 46.80 um                     6,224.4 um2
10 x fakeregfile_64x64 at 8.36 x 28.00 um                   2,340.8 um2
1 x fakeram7_256x32 at 8.36 x 42.00 um                      351.1 um2
cells and macros                                            16,216.3 um2
core at 56%                                                 28,958 um2
core on the row grid, 3,860 sites by 515 rows               208.44 x 139.05 um
utilization on that core                                    55.95%
die, 2.16 um margin on each side                            212.76 x 143.37 um
==========================================================  =====================

5.2 Lane edge stack and minimum core height
-------------------------------------------

Each lane owns one half of the die, lane a the west half and lane b the east
half. At the lane's outer edge the following stand on top of each other, from
the south edge up.

=========================================  ===========
Part                                       Height (um)
=========================================  ===========
flop band (24 rows)                        6.48
outer FIFO macro                           28.00
channel above the FIFO macro (4 rows)      1.08
copy buffer                                46.80
pin gap (40 rows)                          10.80
write buffer                               46.80
total                                      139.96
=========================================  ===========

The flop band holds the lane's 642 capture and launch flops with their enable
muxes and clock buffers, about 400 um2 of cells, at 60% over the lane's width
of 104 um.

The pin gap takes the 107 AXI4-Lite pins (east) or the 69 scheduler pins
(west). At three-track spacing on M4 (0.144 um) and M6 (0.192 um) the edge
holds 12.15 pins per um, so 107 pins need 8.8 um, and 1.0 um of clearance to
each macro gives 10.8 um.

The buffers are stacked when the core is at least 140.0 um high. At the 56%
outline that needs at least 7,540 um2 of cells. Below that height the copy
and write buffers of a lane stand side by side in the lane's upper half, with
the pin gap between the FIFO macro and the buffers, which needs 93.2 um. The
first estimate gives 139.05 um, so the buffers stand side by side until the
first synthesis shows more cell area. The floorplan check holds the core to
the height of the arrangement in use.

5.3 Macro placement
-------------------

Every macro is placed R0, MX, MY or R180, which keep its pins on one vertical
edge, and never turned by a quarter.

* The five FIFO macros of a lane stand above the flop band, each over the pins
  of its two devices. They are placed MX or R180, which puts their read data
  at the top toward the decoder and their clock pins at the bottom next to
  the rclk tree. Macros 0 and 1, and 2 and 3, face each other on a shared pin
  channel (R180 on the west, MX on the east).
* The copy and write buffers of a lane stand on the lane's outer edge with
  their pins toward the die centre: MY or R180 in lane a, R0 or MX in lane b.
* The count macro stands at the centre above the FIFO band, between the two
  decoders.
* The lane's decoder and encoder lie above its FIFO macros. The north band
  holds H0, the copy window, H1 and the ``mesh_rsp`` registers next to their
  pins, and the centre column carries the read return from both decoders to
  the north band. The CSR logic and the clk_cfg tree lie along the east edge.

5.4 Pins
--------

Pins are placed by interface as below. Signals use M1 to M7, and M8 and M9
carry power only.

========  ===================================================================================
Edge      Pins
========  ===================================================================================
south     ``phy_a_*`` in the west half and ``phy_b_*`` in the east half, grouped by device (device 0 at the west end of each lane), with the 32 read and 32 write bits of a device side by side, and ``rclk_x``, ``wclk_x``, ``phy_x_rd_valid`` and ``phy_x_wr_valid`` at the middle of the lane, on M5
north     ``mesh_*`` and ``clk_core`` at the middle, on M5 with M7 where the pitch needs it
west      ``sch_*`` in the pin gap of lane a, on M4 and M6
east      ``axi_*`` in the pin gap of lane b, ``irq``, ``phase_sync``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` beside the flop band, on M4 and M6
========  ===================================================================================

6 Clock trees
=============

clk_core enters at the middle of the north edge and runs a trunk to the die
centre, from which it spreads in balanced branches, as the pre-mesh H-tree of
"A Hybrid Clock Tree Design Method Combining Clock Mesh and H-tree",
section 3.3, without the mesh. The SRAM clock pins are taken off the macro
tree and hung on the register tree. The divider is fed from an early tap, so
that clk_cfg reaches its flops near the mean clk_core arrival.

Each rclk drives a local tree along its lane's flop band and the write clocks
of the lane's FIFO macros. Each wclk is driven through ``ras_clock_inv`` from
the leaf clock of its lane's launch flops, so the whole clock path but the
inverter is common to the data and the forwarded clock.

The tree targets below are measured by the per-lane report on the extracted
database.

===================================================  =======================
Target                                               Limit
===================================================  =======================
clk_core insertion delay                             350 ps
clk_core skew                                        80 ps
rclk insertion to a lane's capture flops             120 ps
skew among a lane's capture flops                    50 ps
spread of a lane's write bits against wclk, pins     100 ps at every corner
===================================================  =======================

At the capture flops, with rclk insertion I, hold needs the input path
delay to be at least I + 8 ps + t_hold - 150 ps, which is below zero for I up
to 120 ps, so the capture inputs need no hold buffers. Setup leaves about
500 ps for the input path. At the write pins the rising wclk edge comes half a
cycle after the launch edge, so with the launch path delay D (clock-to-output
and wire) and the wclk path delay W, data is valid from 200 ps before to
150 ps after the edge when D - W lies between -350 and +300 ps.

7 Power grid
============

The grid has the layers below. The block's supply pins are its M9 straps.

=====  ==========  =========  ============================  ====================================
Layer  Direction   Width      Pitch (VDD and VSS pair)      Role
=====  ==========  =========  ============================  ====================================
M1     rows        0.018 um   0.54 um                       cell rails
M2     rows        0.018 um   0.54 um                       cell rails
M5     vertical    0.12 um    5.4 um, 2.16 um over FIFOs    to the rails and the macros' M4 pins
M6     horizontal  0.288 um   5.4 um                        mesh
M7     vertical    0.544 um   10.8 um                       mesh
M8     horizontal  1.6 um     10.8 um                       mesh
M9     vertical    1.6 um     10.8 um                       supply pins
=====  ==========  =========  ============================  ====================================

The power used for static IR drop is estimated below at the typical supply of
0.7 V. The cell figure is an estimate, which the power check's workload
figure replaces.

=========================================  ========
Load                                       Power
=========================================  ========
4 x 64x256 at 4 mW                         16 mW
10 x 64x64 at 2 mW                         20 mW
1 x 256x32 at 1 mW                         1 mW
standard cells (estimate)                  50 mW
total, 124 mA on each rail                 87 mW
=========================================  ========

The limit is 2% per rail, 14 mV. The block is one level, so the whole limit
is its own. The FIFO macros are the densest load (2 mW on 234 um2, 12 uA per
um2 against 3.6 for the cells), which is why M5 is denser over them. The
estimate below is for the worst point, a FIFO macro in the south band, with
the upper layers at twice the die's mean density.

=============================================  ============  ===========
Part of the path                               Estimate      Budget
=============================================  ============  ===========
M9 pins, M8 straps and their vias              0.8 mV        3 mV
M7 straps and their vias                       1.5 mV        3 mV
M6 and M5 straps                               1.3 mV        3 mV
vias from M5 to the rails or macro pins        0.5 mV        2 mV
M1 and M2 rails                                0.2 mV        1 mV
reserve                                                      2 mV
total                                          4.3 mV        14 mV
=============================================  ============  ===========

8 Budgets
=========

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The port budgets
are the following.

==============  ============================  ==================  =====================================
Ports           Reference                     Input delay         Output delay
==============  ============================  ==================  =====================================
mesh_*          clk_core, mean arrival        0 to 550 ps         0 to 550 ps
sch_*           clk_core, mean arrival        0 to 400 ps         0 to 400 ps
axi_*, irq      clk_cfg, mean arrival         0 to 1.0 ns         0 to 1.0 ns
phase_sync      clk_core, mean arrival        0 to 500 ps
phy_x_rd_*      rclk_x at the pin             150 to 450 ps
phy_x_wr_*      wclk_x at the pin                                 valid 200 ps before to 150 ps after the edge
==============  ============================  ==================  =====================================

Every input and clock input is driven by a BUFx2_ASAP7_75t_R, and every
output carries 10 fF. The neighbouring mesh stop, scheduler and PHY drive
their signals from their own edge registers through short wires, and BUFx2
is the weakest buffer such an edge would use, so input slews are pessimistic
rather than ideal. 10 fF covers about 45 um of M5 or M6 wire (0.17 fF per um)
and the receiving pin.

``rst_n`` and ``axi_aresetn`` are asynchronous and enter through their
synchronizers. ``test_mode`` and ``scan_en`` are constant in each mode. Static
IR drop is at most 2% on each rail, and SLVT cells are at most 32% of all
cells.

9 Sizing parameter
==================

``COPY_WINDOW_DEPTH`` is the number of copy lines in flight that every host
command is compared against in H1. It is planned at 32 and may be set from 16
to 64. It is set once, after the first synthesis, to the value whose placed
cell count lies nearest 50,000. Each entry holds about 40 flops and a 32-bit
compare of about 45 cells. A line stays in the window for about 115 cycles
(the read-ID life and the landing), so the copy rate is at most depth / 115
lines per cycle, and never more than the copy buffers' 0.5. The table is
completed from the first synthesis.

=====  ====================  ===============  ===================  ==================
Depth  Window cells (est.)   Copy rate bound  Placed cells         Flops
=====  ====================  ===============  ===================  ==================
16     1,360                 0.14 per cycle   first synthesis      first synthesis
32     2,720                 0.28 per cycle   first synthesis      first synthesis
64     5,440                 0.50 per cycle   first synthesis      first synthesis
=====  ====================  ===============  ===================  ==================

At depth 32 a rank of 2^29 lines is migrated in about 1.9 s of an otherwise
idle channel.

10 Verification
===============

10.1 Testbench runs
-------------------

The self-checking top-level testbench compares every mesh response, scheduler
command and PHY write with the reference model, and models the scheduler and
the PHY by the obligations in "Lathe-RAS interface", section 5. Each run is
selected with ``+test=NAME``.

================  ============================================================================================
Run               Coverage
================  ============================================================================================
workload          both lanes streaming reads at full rate with writes mixed in, prints read_lines and read_cycles (ratio at most 1.0), gives the activity for power, checks that wclk runs in every cycle
latency           one line at a time over a sweep of rclk phases, prints read_latency_cycles (at most 14, expected 11)
ecc               every single-device error, erasure with and without one more error, the poison signature, status and counts
scrub             interval and walk, write-back of corrected lines, uncorrectable lines never written back, cancel by a host write and by a spare write to the same physical line, a scrub landing against a launch
migrate           threshold crossing and kick, a whole rank with a reduced rank size through its last line, boundary remap, poisoned copy lines and merges over them, a second crossing during and after a migration, read-to-write turnaround during a migration, copy-buffer slot reuse
migrate_race      a host write to the next copy line in the cycle of its copy read grant, a host write filling in H1 as its line enters the window, a merge in the cycle of the spare write, a host read to a window line before its copy read, the model checkers' counterexamples
count_storm       a correctable error in every line on both lanes at full rate, counts equal to the model's and throughput held, count reads interleaved, saturation
reset_core        rst_n at several phases in mid-traffic, between the halves of a line, with queued writes, and an access in the first cycle after release
reset_axi         axi_aresetn alone in mid-traffic, with a count read outstanding, and an access in the first cycle after release
csr               reset values and access types of every register, write-one-to-clear, the interrupt, unmapped addresses
phase_sync        phase_sync during and after rst_n, the clk_cfg phase against the pulse, a pulse that matches the running phase
================  ============================================================================================

10.2 Own scripts and model checking
-----------------------------------

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every one of the 20 chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* the floorplan check, which holds the placed design and the flow's settings
  to utilization, keep-outs, pin sides, macro orientations, the core height
  of section 5.2, the chains and the routing layers,
* the per-lane report, which gives the rclk insertion delay, the capture skew
  and the write-bit spread against wclk per lane and corner from the extracted
  database.

The block is one level, so no flat timing across a hierarchy is needed.

The copy-window protocol is model-checked with two Murphi models, run by
``make model``. One works at the level of messages, at the smallest size at
which requests collide, and treats a message that a state does not expect as
an error. The other follows H1, H2 and the copy engine cycle by cycle with
all their tables and only the stalls and bypasses stated in section 2.4. Both
check ownership, data, order and deadlock. Rule 2 of section 2.4 comes from
them, because without its write case the message model loses a write. Each
counterexample is a case of the ``migrate_race`` run.

Sign-off runs the testbench on the RTL and the netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, the electrical limits, placement, routing, the power grid, static IR
drop, DRC and LVS.
