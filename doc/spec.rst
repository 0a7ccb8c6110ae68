.. ----------------------------------------------------------------------------
.. spec.rst  Lathe-RAS design specification
.. ----------------------------------------------------------------------------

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

The block is one flat level, ``lathe_ras``, in ASAP7 at 1.0 GHz, with 15 SRAM
macros. A flat level was chosen because one sign-off run of this size fits
the machine, and because a partition boundary would cross the two lanes,
which carry the tightest timing. The planned size is the synthesized count
at copy-window depth 16, 60,805 standard cells at the freeze, which is the
accepted depth nearest the first estimate of about 50,000. Every accepted
depth lies above that estimate because of the control logic (section 9).
The changes after the freeze bring it to 64,653 (section 12).

There are two lanes, one per subchannel of ten x4 devices. The lowest bit of
the line address selects the lane, so consecutive lines alternate lanes. A
640-bit line crosses the PHY as two 320-bit halves on consecutive cycles, and
each half holds four complete codewords, so every unit works on one half per
cycle. Each lane returns one corrected 64-byte line every two cycles, both
lanes at once, which is one line per cycle at the mesh.

The ports, registers and the outcome of every request that can meet another
on one address or resource are specified in "Lathe-RAS interface". The review
of this plan is kept in "Lathe-RAS design review".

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
C7        E0 + 9      correction, the decoder output
C8        E0 + 10     the lane's line register in ``ras_rsp`` takes the line with the held first half
C9        E0 + 11     lane arbitration and the ``mesh_rsp_*`` registers
mesh      E0 + 12     the mesh samples ``mesh_rsp_valid`` high
========  ==========  ===========================================================

The table gives the worst rclk phase, the one in which the launching rclk
edge falls at or just before a clk_core edge. E0 then follows it closely,
and the pointer change at R2 arrives at the first synchronizer flop just
after E0 + 2 (a late metastable resolution gives the same edge). At any
other phase C1 is E0 + 2. The read latency is therefore 12 core cycles at
the worst phase and 11 at the best, within the limit of 14. In a zero-delay
simulation only an rclk edge that coincides with a clk_core edge gives the
worst phase, because clk_core flops take the values from before a
coinciding rclk edge. The latency run measures the latency as defined in
"Lathe-RAS interface", section 6, and section 10.3 gives the result.

The figure holds without contention. A landing stall (section 2.6) or a
count hold (section 2.7) holds C1 to C7 of its lane for a cycle, and a lane
b line formed in the same cycle as a lane a line waits one cycle in C8.

2.2 Read IDs
------------

Every outstanding read holds a read ID, which is sent as the scheduler tag.
A read's data and its order entry always come back on the lane it was sent
to, so each lane has its own pool of 64 IDs and its own context table. Bit 6
of the ID is the lane, equal to ``sch_cmd_addr[0]``, and IDs on
``sch_cmd_tag`` run from 0 to 127. The ID is taken at the H2 grant and freed
when the line leaves C7.

The pool is sized from the round trip of one lane at full read rate. A lane
carries one line every two cycles, and every read must have its last beat at
the pins within 100 cycles of its ``sch_cmd`` handshake, so at most 50 of a
lane's reads lie between the handshake and the pins. At most 2 more wait in
the ``sch_cmd`` output and skid registers (section 2.5), and at most 6 lie
between the pins and the end of C7 (4 lines of FIFO occupancy, section 2.3,
and 2 in C4 to C7). That makes 58 of the 64. A read that finds the pool of
its lane empty waits in H2 and takes no grant.

Each lane controller keeps the read entries that wait for their lines in an
order queue of 64 entries behind a head register, which holds the oldest.
The scheduler may send an entry as early as the cycle after the read's
handshake, so every one of the lane's 64 IDs can wait at once, and the
queue never fills.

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
* A count hold (section 2.7) stops the read side for single cycles while a
  pending count is nearly full.

rclk and clk_core come from the same memory clock, so no rate difference
accumulates. The worst occupancy without count holds is 8 halves (4 lines),
after a reset too (section 3.2), which leaves 56 halves for them. The block has no flow control toward the PHY and needs none.

2.4 Host commands and the copy window
-------------------------------------

Host commands pass three clk_core stages. H0 registers the mesh command and
its write data at the north pins, with a skid register, so that
``mesh_cmd_ready`` is a flop output. H1 compares the command with the boundary
register of its rank and with every copy-window entry, and decides to forward
it (remapped to the spare rank below the boundary), to merge a write into the
copy buffer, or to hold a read. A host write first takes a write-buffer slot
and fills it, two halves on free port cycles. H2 is a two-entry queue of host
commands in front of the arbiter (section 2.5), which drives the registered
``sch_cmd_*`` outputs. The write data is registered three times, in H0, in
the skid register and in H1. H1 is the longest register-to-register path.

The copy engine migrates a rank in address order. A line is in the copy
window from one cycle before its copy read can be granted until its spare
write is granted. The rules below keep every host command's view of the
window and the boundary valid until its command is granted.

1. A line enters the window one cycle before its copy read can be granted,
   and only when a window entry and the line's copy-buffer slot are both
   free.
2. A copy read waits while a host command for its line is in H2 or moves
   from H1 into H2 in that cycle, and never for a command still in H1. A host
   read in H1 is compared with the window again in every cycle it waits. A
   host write decides in its first H1 cycle and then fills its write-buffer
   slot for at least two cycles, during which its line can enter the window
   and its copy read can be granted. The write is therefore compared with the
   window again in every cycle from the end of its fill until it moves to H2.
   If its line has entered the window, it gives up its write-buffer slot and
   merges under rule 3, so it never reaches the old rank behind the line's
   copy read.
3. A host read to a line in the window waits in H1 until the line leaves the
   window. A host write to a line in the window fills the line's copy-buffer
   slot and sets its merge mark in the decision cycle, and copy-read data
   that lands later for a marked slot is discarded. A landing in the
   decision cycle is overwritten by the merge, because a landing takes the
   port ahead of a fill.
4. A spare write waits until its copy read's data has landed or been
   discarded, while a merge is pending for its line, and while a host write
   for its line is in H1 or H2 or moves from H0 into H1 in that cycle.
5. The boundary register of the rank advances when each spare write is
   granted, and the line leaves the window at that grant. Its copy-buffer
   slot is freed when the spare write launches. The register has 30 bits,
   one more than a line address within the rank, so a finished rank stays
   remapped.
6. A scrub write-back goes to the physical line that was read. It is
   cancelled by any write granted at H2 to that physical line (host or spare
   write) from the grant of the scrub read on, including a grant in the cycle
   in which the write-back loses arbitration.
7. A copy line that decodes as uncorrectable sets the poison bit of its slot,
   which a host merge clears. Such a line is written to the spare with both
   check symbols of every codeword inverted (S0 zero, S1 not), so it reads
   back as uncorrectable.

The copy engine has its own path into the arbiter, so a waiting host read
never blocks the copy that releases it. Rules 2 and 4 compare with the copy
engine's next read and next write addresses, which are single registers. The
comparisons are registered, so each also covers the command that moves into
the compared stage in the cycle of the comparison.

2.5 Command arbitration
-----------------------

The arbiter grants at most one command per cycle from the host queue, the
copy engine (copy reads and spare writes) and the scrubber, by the rules
below.

1. Grants depend on registered state only and never on ``sch_cmd_ready``. A
   grant made while the output register is held waits in a skid register,
   and no grant is made while the skid register is full.
2. When the host queue and the copy engine both have a command, they take
   turns.
3. Within the copy engine a spare write goes before a copy read.
4. A scrub write-back, then a scrub read, is granted only in a cycle in which
   neither the host queue nor the copy engine has a command.
5. A read is granted only when the pool of its lane holds a free ID.
6. No command is granted in the quiet window after reset (section 3.2).

Copy reads and spare writes each go at most every second cycle, so the copy
engine moves at most 0.5 lines per cycle. The window bounds it further, as
section 9 derives.

2.6 Buffers and the write path
------------------------------

Each lane has a write buffer and a copy buffer, each one ``fakeram7_64x256``
of 32 lines with the two halves of a line at adjacent words. Slot 31 of each
write buffer is reserved for scrub write-backs, and slots 0 to 30 take host
writes from a free list. A copy line uses the copy-buffer slot given by its
bank bits (line address bits [5:1]). Each macro has one port, claimed in this
order:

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

2.7 Error counts
----------------

Correctable errors are counted per physical rank and bank in the
``fakeram7_256x32`` (8 ranks by 32 banks, 16-bit counts saturating at 0xFFFF)
and per rank in flops. Every read line is counted, whether a host, scrub or
copy read. A failed device gives one corrected line per cycle over both
lanes, while the single-port macro does one read-modify-write every two
cycles. The increments therefore collect first in a pending array in flops,
four bits per rank and bank, to which both lanes add in the same cycle. One
read-modify-write every two cycles drains the fullest pending entry, and
every eighth slot (one in 16 cycles) is kept for AXI4-Lite count reads, which
return the stored count plus the pending one. The search for the fullest
entry takes three cycles, so the entry drained in one slot is still in the
search for the next. That slot passes over it alone and may drain any other
entry, also when all pending counts lie in one rank.

The macro is not cleared after reset. Each word has a valid bit in flops (256
in all), cleared by reset and set by the word's first write, and a word whose
bit is clear reads as zero. A clear of 256 cycles after reset would keep the
drains off long enough for a stream of corrected lines to hold the lanes
until their FIFOs overflow. In shift mode the macro's enables are held off.

A flag is set while any pending entry holds 11 or more. While it is set, a
corrected line is held at its lane's decoder output, which stops the lane, so
no increment is lost. The flag is registered, so it acts one cycle late, and
the increments of two consecutive cycles can reach an entry that was 10 when
the flag last saw it. A lane completes at most one line every two cycles, so
these are at most two, and an entry reaches at most 12, within four bits.

The flag is seen at the ports through the read returns. While it is set, a
corrected line that ends at a decoder waits there, and each cycle it waits
delays the rest of its lane's lines by one cycle. An entry that alone holds
11 or more is the fullest, is the candidate three cycles later and is
drained in the fourth or fifth cycle, or two cycles later when a count read
takes that slot, and the flag falls two cycles after the drain. An entry
reaches 11 only while other entries, all below 11, look fuller to the
search. A search of read orders in the testbench, with both lanes adding to
the entry in the same cycles and a count read in its drain slot, found none
that takes it past 14 before its drain (15 with a count read in every
slot). This was a search, not a proof. A missing flag therefore loses no
count in the runs and shows as lines returned early, and a late drain as
lines returned late. The ``count_drain`` run drives one entry of every
group of eight in ranks 0 to 6 alone to 11 or more, with a count read in
its drain slot, and checks that every line returns in the cycle that this
rule gives.

2.8 Migration
-------------

The spare is free, copying rank r or holding rank r. Each rank's total is
compared with its threshold in a register, so a crossing takes effect a
cycle after the total passes the threshold. A rank is started when its
registered total exceeds its threshold or it is kicked through MIGRATE, the
spare is free and ``spare_enable`` is set. The lowest such rank starts first.
Otherwise the rank's pending bit is set and the interrupt is raised, and a
pending rank starts once the spare is free and ``spare_enable`` is set. The
spare rank never starts a migration, so its own counts and a kick naming it
are ignored, and the rank being copied or held is not made pending again. A
holding spare stays holding until ``rst_n``. A ``rank_lines_log2`` above 29
is taken as 29.

2.9 Scrub
---------

The scrubber issues a read when the arbiter has no host or copy command and
the programmed interval has elapsed. It walks line addresses 0 to the
programmed limit in every rank in turn, with one scrub in flight. A line
returned with a corrected error is written back through slot 31 under rule 6
of section 2.4. An uncorrectable scrub line is counted and never written
back.

2.10 Error logs
---------------

Release 1.1 adds two logs for firmware, in a clk_core module of their own,
``ras_err_log``. ERROR_LOG holds the first uncorrectable scrub or copy line
since firmware last cleared it, so that firmware can retire the page before
a host reads it. DEVICE_LOG[r] holds, for each physical rank, the device of
the last line corrected on a single device, so that firmware can tell one
failing device from scattered errors before it chooses a device for
ERASE[r]. The registers and the outcome wherever events meet are given in
"Lathe-RAS interface", sections 3 and 4.6.

Each log takes what the design already holds when a line leaves its lane's
decoder output, in the cycle in which the counts take it, through a log
stage of registers, so that the logs are written one clk_core edge after
the pending counts take the line, at the edge at which the totals take it:

* the physical rank, from the rank and bank that the lane's sideband carries
  beside the decoder for the counts,
* for a scrub line, the line address of the scrubber's one read in flight,
  which the scrubber keeps until the read's write-back is decided,
* for a copy line, the line address computed from the copy engine's next
  spare write address and the line's low six address bits (below),
* the device of each correction, from the decoder's hit flags.

The copy window holds consecutive lines, because copy reads enter it in
address order and spare writes leave it in the same order. Its oldest line
is the next spare write's line W, and a copy line L that leaves the decoder
output has not had its spare write granted (rule 4 of section 2.4), so W <=
L < W + 16. The sideband carries L's bank, which is also its copy-buffer
slot, and the lane gives L's lowest bit. So L = W + ((L[5:0] - W[5:0]) mod
64), a 6-bit subtract and a 29-bit add, which holds at every accepted window
depth up to 64. The window's own entries are not read, so the change puts
no load on the entry outputs that feed the H1 compare. ERROR_LOG takes
one line in a cycle, so one such adder serves both lanes, fed by the lane
whose line is logged, lane a first.

The log stage registers, at the clk_core edge that ends the cycle in
which a line leaves, for each lane the line's rank and bank (8 bits),
whether it is an uncorrectable copy line and whether an uncorrectable scrub
line (2), whether it is corrected on exactly one device or on more (2),
and that device's number (4), 32 flops in all. Its flops have no enable.
The core reset clears its eight condition flops, and its data flops, like
the decoder's, have no reset, since the logs read them only under a
condition flop. The logs take the scrubber's line address and the next
spare write's line W directly, a cycle after the line left. Both still
give the line's address then: the scrubber loads its next address no
earlier than two edges after its line leaves, and a copy line's own spare
write is granted no earlier than that either, so W <= L < W + 16 still
holds.

The stage exists for timing. A line leaves in the cycle in which its
lane's landing and count hold allow it, and that condition is late. In
run X7 a copy of it in the routed 1.0 layout arrived at 928.7 ps at SS, and
the lane select, the copy address and the device compares behind it missed
setup by 228.1 ps. Behind the stage, ERROR_LOG_ADDR is the 6-bit compare,
the 23-bit increment and the three-way address select from flops, and each
other log register one lane select and one update. ERROR_LOG shows an uncorrectable scrub or
copy line before IRQ_STATUS can show its uncorrectable interrupt, which
passes two clk_core flops in ``ras_spare`` before the clk_cfg register
block takes it.

W is the register that the host's H1 boundary compare reads, so the new
loads on its outputs lie on that compare's paths, and the 1.1 layout is
timed and repaired with them.

The decoder registers, beside its stage 3 data and under the same clock
gate, the OR of its four codewords' hit flags for each of the ten positions.
The lane controller keeps the first half's ten flags, and ORs them with the
second half's when the line leaves the decoder output. A line whose flags
hold exactly one position was corrected on that device.

The log registers are read through a register bank of their own in the
register block, which loads the value of a log register on a read of it,
0x0000_0010 on a read of ID, and 0 on every other read, and holds
otherwise. ``axi_rdata`` is the OR of that bank and the existing read data
register, which reads 0 at the log addresses and 0x4C52_0001 at ID. So ID
reads 0x4C52_0011 in release 1.1, and every register of release 1.0 keeps
its logic. The bank has 30 bits, [28:0] and [31], the only bits that a log
register or ID sets.

A write to a log register is decoded in the clk_cfg register block, which
toggles a flop for each such write. ``ras_err_log`` keeps the last toggle
state it has seen and clears at the clk_core edge at which the two differ,
with the bits to clear taken from 18 clk_cfg flops that the register block
loads with the toggle. A clear thus acts once for each write, one clk_core
edge after the clk_cfg edge at which other registers take the write,
whatever the clk_cfg phase. The clk_core update reads those flops rather
than the write address decode, because a clk_cfg launch arrives about 100
ps after clk_core's at SS, and the decode behind it missed setup by 196.9
ps in run X8. Only ``rst_n`` resets the toggle, and the core reset the flop
of the last state seen, so ``axi_aresetn`` never clears a log.

The new flops hold by enables rather than behind new clock gates, except
the decoder's, which share its stage 3 gate.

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

The divider ``u_clk_rst.div_q`` is an ordinary flop on clk_core, which toggles
on every edge and has no reset. The clk_cfg phase follows the fabric's
half-rate clock through ``phase_sync``, in place of a divider reset, as in
"New Method of SOC Clock Design Based on Hierarchical Mode", section 4.
``phase_sync`` is timed on clk_core and passes a two-flop synchronizer without
reset, and the rising edge of its output loads the divider.

Let n be the first clk_core rising edge that samples ``phase_sync`` high
after a low. The synchronizer output rises at n + 1, ``div_q`` is loaded low
at n + 2, and clk_cfg rises at n + 3, n + 5 and so on. A pulse that changes
the phase stretches one clk_cfg period to three clk_core cycles without a
glitch, and a pulse that matches the running phase changes nothing. Paths
between clk_core and clk_cfg are timed, not excepted.

Because clk_cfg is taken from a flop on clk_core, each clk_cfg rising edge
coincides with a clk_core edge. Every transfer from clk_core to clk_cfg is
either a pulse held for two clk_core cycles (an interrupt event or a count
response), which clk_cfg takes exactly once, or a status value (STATUS, the
totals, BOUNDARY) sampled by a register read. A status read may or may not see
a clk_core update made at the edge at which clk_cfg samples it, so its value
can be one clk_core cycle old. Verification must accept either value.

The block's synchronizers are listed below, each of two flops
(``ras_sync``). Signals cross from rclk_x into clk_core only at the first
two. Lane x stands for a and b.

=======================================================  ===============  ========  ===========================================
Synchronizer                                             From             To        Signal
=======================================================  ===============  ========  ===========================================
``u_rd_lane_x.g_write_ptr_sync[0..6].u_write_ptr_sync``  rclk_x           clk_core  Gray FIFO write pointer, 7 bits
``u_rd_lane_x.u_rclk_ready_sync``                        rclk_x           clk_core  the rclk side's reset release (section 3.2)
``u_clk_rst.u_phase_sync``                               ``phase_sync``   clk_core  the pulse that sets the clk_cfg phase
``u_clk_rst.u_core_rst_sync``                            ``rst_n``        clk_core  reset release
``u_clk_rst.u_cfg_rst_sync``                             ``rst_n``        clk_cfg   reset release
``u_rd_lane_x.u_rclk_rst_sync``                          ``rst_n``        rclk_x    reset release
``u_csr.u_axi_rst_sync``                                 ``axi_aresetn``  clk_cfg   AXI4-Lite reset release
=======================================================  ===============  ========  ===========================================

The kit has no clock mux cell, so ``ras_clock_mux`` is an AO22x2 with an
inverter for the select.

3.2 Resets
----------

``rst_n`` is asserted asynchronously and released through one synchronizer
per clock domain, each cleared by ``rst_n`` directly. clk_core logic leaves
reset at the second clk_core edge after ``rst_n`` rises, clk_cfg logic at the
second clk_cfg edge, and the rclk side of a lane at the second edge of its
rclk. ``axi_aresetn`` resets the AXI4-Lite interface alone, through its own
synchronizer on clk_cfg in ``ras_csr``, which ``test_mode`` holds inactive
like the others. Functional flops use synchronous resets, because no ASAP7
scan flop has an asynchronous reset, and every handshake output is gated by
its domain's asynchronously asserted reset.

After core reset a quiet window of 128 cycles, longer than the scheduler's
longest read return, discards lane data and order entries, and no command is
taken or granted until it has ended. The divider and the ``phase_sync``
synchronizer are outside every reset.

A lane's rclk may be stopped through ``rst_n`` and start at any time after
it, so the two sides of the read FIFO can leave reset far apart. The write
pointer is set to 0 at each rclk edge until the rclk side leaves reset, and
the read pointer is set to 0 by the core reset. The rclk side's release, the
output of ``u_rclk_rst_sync``, passes ``u_rclk_ready_sync`` into clk_core,
and the read side reads only once it is seen, and no earlier than 7 cycles
after the core reset. A stopped rclk leaves the write pointer at its value
from before the reset, and its step to 0 can change several Gray bits at
once. That step comes a whole rclk period ahead of the release, and the
constraints bound the pointer's crossing to 800 ps, so the
synchronized pointer shows 0 or a later count whenever the release is seen,
and the step is never taken as new entries. The release crosses ahead of
the first half's pointer step, so a lane started late reads its first line
with the latency of section 2.1. The 7 cycles after the core reset cover an
``rst_n`` pulse too short for ``u_rclk_ready_sync`` to see while rclk runs,
in which the write pointer's step to 0 settles within them. The rclk side writes again
only from a beat with ``phy_x_rd_valid`` low, which is a line boundary, and
both pointers start at 0, so a line is never framed from the halves of two
lines. Lines read in the quiet window are discarded. What each reset does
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

In shift mode every mesh, scheduler, AXI4-Lite, ``phase_sync``, ``rst_n`` and
scan port has input and output delays of 0 to 2.0 ns of the 10 ns period,
against clk_core or, for the lane chains, against the chain's rclk. The PHY
lanes keep their functional windows, and ``wclk_a`` and ``wclk_b`` have
output delays of 0 against clk_core.

3.4 Scan
--------

Every flop but the reset synchronizers is an SDFH scan flop, swapped in
before the outline is sized and stitched by location after the first global
placement. The reset synchronizers need an asynchronous clear, which no scan
flop has, and stay off the chains. Clock gates are ICGx1 cells behind
``ras_clock_gate``, with their test enable on ``scan_en``, so every register
is clocked in shift. Each chain stays in one clock domain, so no chain needs
a lockup latch. The chain lengths below are those of the first placed run.

=========  ========  ================================  ===========
Chains     Clock     Flops                             Length
=========  ========  ================================  ===========
0 to 15    clk_core  clk_core and clk_cfg flops        about 900
16, 17     rclk_a    capture flops and write pointer   168
18, 19     rclk_b    capture flops and write pointer   168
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

The floorplan stage derives the outline from the synthesized netlist after
scan replacement. The core area is the cell area plus the macro area over the
starting utilization of 56%. The core height is the height of that area at
1.5 to 1, rounded up to whole rows, and the width follows from the area in
whole sites. The core is never lower than the least core height of
section 5.2, which is 9.2 um below the height that the aspect gives. The die
adds a margin of 1.62 um on each side.

The outline is frozen with the RTL (section 12), and the locked limits hold
the die area to at most 35,200 um2. The floorplan stage takes the frozen
rows and sites as settings. It still derives the outline from the current
netlist for its log. Where the frozen outline leaves the starting
utilization more than one point from 56%, the stage stops, because the
outline must then be derived again; the floorplan check and the targets
check fail such a figure too. The table gives the derivation from the
frozen netlist.

==========================================================  =====================
Item (frozen RTL, depth 16)                                 Figure
==========================================================  =====================
synthesized cells, of which flops                           60,820, 15,018
standard cell area after scan replacement                   10,054 um2
4 x fakeram7_64x256 at 33.25 x 46.80 um                     6,224.4 um2
10 x fakeregfile_64x64 at 8.36 x 28.00 um                   2,340.8 um2
1 x fakeram7_256x32 at 8.36 x 42.00 um                      351.1 um2
core area at 56%                                            33,875 um2
core at 1.5 to 1                                            225.4 x 150.3 um
least core height (section 5.2)                             141.16 um
core, 557 rows of 4,171 sites                               225.23 x 150.39 um
die                                                         228.47 x 153.63 um
die area                                                    35,100 um2
die aspect                                                  1.487 to 1
==========================================================  =====================

The floorplan check accepts die aspects within 0.05 of 1.5.

The changes after the freeze (section 12) and the error logs of release 1.1
(section 13) add registers to the netlist that the outline was derived
from, and both releases are laid out on the frozen outline, with the pins
and pin order of 1.0. Synthesis maps the hold multiplexer in front of each
register with an enable to OAI22xp5 or AOI22xp5 (0.087 um2), the only two
of the smallest (xp) cells that it uses, which keeps both releases within
the band. The table gives the current netlists.

===============================================  ========================  ========================
Item                                             Release 1.0               Release 1.1
===============================================  ========================  ========================
synthesized cells, of which flops                64,653, 15,638            65,641, 15,843
standard cell area after scan replacement        9,926 um2                 10,070 um2
starting utilization on the frozen outline       55.6%                     56.1%
===============================================  ========================  ========================

5.2 Lane edge stack and least core height
-----------------------------------------

Each lane owns one half of the die, lane a the west half and lane b the east
half. At the lane's outer edge the following stand on top of each other, from
the south edge up, and set the least core height.

=========================================  ===========
Part                                       Height (um)
=========================================  ===========
flop band (16 rows)                        4.32
outer FIFO macro                           28.00
copy buffer                                46.80
write buffer                               46.80
north band (12 rows)                       3.24
keep-outs, 6 x 2.0 um                      12.00
total, the least core height               141.16
=========================================  ===========

The flop band holds the lane's 642 capture and launch flops with their enable
muxes and clock buffers. Every macro has a keep-out of 2.0 um, and the FIFO
macro's keep-out and the copy buffer's count twice between them. The FIFO
macro and the copy buffer are stacked from the south and the write buffer
from the north band down, so the 9.2 um that the aspect leaves lies between
the two buffers. The scheduler and AXI4-Lite pins need no room in the stack,
because they stand on M6 in front of the buffers, whose obstructions end at
M4 (section 5.4). The floorplan stage stops when the buffers' keep-outs
overlap.

5.3 Macro placement
-------------------

Every macro is placed R0, MX, MY or R180, which keep its pins on one vertical
edge, and never turned by a quarter.

* The five FIFO macros of a lane stand above the flop band, each centred over
  the pins of its two devices. They are placed MX or R180, which puts their
  read data at the top toward the decoder and their clock pins at the bottom
  next to the rclk tree. Neighbours face each other on a shared pin channel,
  and lane a's last macro faces lane b's first across the middle.
* The copy buffer and above it the write buffer of a lane stand on the lane's
  outer edge with their pins toward the die centre, MY in lane a and R0 in
  lane b.
* The count macro stands at the centre above the FIFO band, between the two
  decoders.
* The lane's decoder and encoder lie above its FIFO macros. The north band
  holds H0, the copy window, H1 and the ``mesh_rsp`` registers next to their
  pins, and the centre column carries the read return from both decoders to
  the north band. The CSR logic and the clk_cfg tree lie along the east edge.

5.4 Pins
--------

Pins are placed by interface as below, spread evenly over their span on free
tracks of their layer. Signals use M1 to M7, and M8 and M9 carry power only.
The pins on M6 take only tracks that clear the M6 power straps by the layer's
spacing, because their wires meet the straps where they enter the core.

========  ===================================================================================
Edge      Pins
========  ===================================================================================
south     ``phy_a_*`` in the west half and ``phy_b_*`` in the east half, grouped by device (device 0 at the west end of each lane), with the 32 read and 32 write bits of a device side by side, and ``rclk_x``, ``phy_x_rd_valid``, ``phy_x_wr_valid`` and ``wclk_x`` between devices 4 and 5, on M5
north     ``mesh_*`` with write and read data interleaved bit by bit, the command at the west end and ``clk_core`` at the middle, on M5
west      ``sch_*`` in front of lane a's copy and write buffers, on M6
east      ``axi_*`` and ``irq`` in front of lane b's copy and write buffers, on M6, and ``phase_sync``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` between the flop band and the copy buffer, on M4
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
database. clk_core is measured over every sink, the register and macro
clock pins; the divider's flop, on its early tap, is left out and its
arrival reported.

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

7.1 Grid
--------

The floorplan stage builds the grid from the strap tables of the flow
settings. The standard cell rows carry VDD and VSS rails on M1 and M2, and
straps on M5 to M9 cover the whole core, the macros included, because the
macros' obstructions end at M4. M3 and M4 carry no straps, so the rails reach
M5 through stacked vias. The core's rails and straps are listed below.
Spacing is the gap between the VDD and the VSS strap of a pair, and pitch
runs from one VDD strap to the next.

=====  ==========  ========  ========  ========  ==========================
Layer  Direction   Width     Spacing   Pitch     Role
=====  ==========  ========  ========  ========  ==========================
M1     horizontal  0.018 um            0.54 um   cell rails along the rows
M2     horizontal  0.018 um            0.54 um   cell rails along the rows
M5     vertical    0.120 um  0.072 um  5.4 um    rails and macro bars below
M6     horizontal  0.288 um  0.096 um  5.4 um    distribution
M7     vertical    0.544 um  0.096 um  21.6 um   distribution
M8     horizontal  1.600 um  1.000 um  10.8 um   distribution
M9     vertical    1.600 um  1.000 um  21.6 um   supply pins
=====  ==========  ========  ========  ========  ==========================

Every macro has its supplies on horizontal M4 bars across its width. The ten
FIFO macros draw most of the block's current (section 7.2), so each of them
and its 2.0 um keep-out gets straps of its own, which replace the core's
straps of the same layers there.

=====  ==========  ========  ========  ========
Layer  Direction   Width     Spacing   Pitch
=====  ==========  ========  ========  ========
M5     vertical    0.120 um  0.072 um  2.16 um
M6     horizontal  0.288 um  0.096 um  2.7 um
M7     vertical    0.544 um  0.096 um  5.4 um
=====  ==========  ========  ========  ========

Vias join M1 to M2, M2 to M5 and each strap layer to the next wherever they
cross, and the FIFO macros' M7 straps reach the core's M8 straps. The via
arrays from M6 to M7 and from M8 to M9 use a cut pitch of 0.078 um and
0.114 um in both directions, wider than the grid generator's default, because
the default breaks the kit's via spacing rules. The other macros get an M4
to M5 via array wherever a core M5 strap crosses a bar. The grids apply in
all four orientations, and the M1 and M2 rails stop at each macro's keep-out.

M8 carries no signal, so its pitch costs no routing track. M7 keeps its
signal tracks outside the FIFO band, where the lanes' signals run north.

The block's supply pins are its M9 straps, which run the full height of the
core, ten of each net. The static drop check feeds each net over these pins
alone. It takes every layer's resistance from the kit, whatever the flow sets
for M8 and M9.

7.2 Static drop
---------------

The limit is 2% of the 0.63 V supply at SS (100 C) on each rail, 12.6 mV.
The sign-off configuration sets the power corner to SS, so the workload's
power, its current and the drop are taken at SS. In the processor the
drops of the levels add, and the share that the block leaves to the levels
above is given in "Lathe-RAS integration notes", section 6.2.

The power check adds the specification's figures for the macros (4 mW for
each 64x256, 2 mW for each 64x64 and 1 mW for the 256x32) to each macro's own
power on the workload. That own power comes from the kit's typical-only
macro views, so the macro figures are estimates, and so is the part of the
drop that they cause. Each FIFO macro draws 7.65 mW, its own 5.65 mW and
the specification's 2 mW, about 11 mA into M4 bars 8.2 um long. The ten of
them take more than half the block's power in the band along the south
edge.

=======================  ========  =========
Load                     Estimate  Run F2
=======================  ========  =========
macros                   37 mW     107.24 mW
standard cells           50 mW     36.12 mW
total                    87 mW     143.36 mW
=======================  ========  =========

With the core grid alone, as in run F1, the drop reached 5.54% at the FIFO
macro at the east end of the band, most of it along the M6 straps to the next
M7 strap, 10.8 um away at a 21.6 um pitch. Run G1 compared grids by their
drop on that layout, and the grid of section 7.1 was taken from it. Run F2
measured the drop on its routed layout at the power of the workload run on
the final netlist, at TT and as a share of 0.7 V. Run V5 gives the drop of
the released layouts at SS.

====  ================  ====================================================  ======
Rail  Worst drop        Worst point                                           Run
====  ================  ====================================================  ======
VDD   9.02 mV (1.29%)   top rows of the north-east corner (217.3, 156.9 um)   F2
VSS   11.1 mV (1.58%)   ``u_rd_lane_b/u_fifo_ram_4`` (206.8, 21.9 um)         F2
VDD   9.50 mV (1.51%)   ``u_rd_lane_b/u_fifo_ram_2`` (170.6, 21.9 um)         V5
VSS   11.96 mV (1.90%)  ``u_rd_lane_a/u_fifo_ram_4`` (103.1, 21.9 um)         V5
====  ================  ====================================================  ======

Run V5's rows are release 1.0's layout on the 1.5 to 1 outline, at 137.4 mW
on the workload at SS. Release 1.1 draws 137.5 mW there, and its drop is
10.17 mV (1.61%) on VDD, at a macro clock buffer (28.6, 10.5 um), and
11.95 mV (1.90%) on VSS, at the same FIFO macro as 1.0.

8 Budgets
=========

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The port budgets
of the functional mode are the following. Section 3.3 gives those of the
shift mode.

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

In both modes every input and clock input is driven by a BUFx2_ASAP7_75t_R,
and every output carries 10 fF. The neighbouring mesh stop, scheduler and PHY
drive their signals from their own edge registers through short wires, and
BUFx2 is the weakest buffer such an edge would use, so input slews are
pessimistic rather than ideal. 10 fF covers about 45 um of M5 or M6 wire
(0.17 fF per um) and the receiving pin.

``rst_n`` and ``axi_aresetn`` are asynchronous and enter through their
synchronizers. ``test_mode`` and ``scan_en`` are constant in each mode. SLVT
cells are at most 32% of all cells, and section 7.2 gives the static drop
limit.

9 Sizing parameter
==================

``COPY_WINDOW_DEPTH`` is the number of copy lines in flight that every host
command is compared against in H1. It may be set from 16 to 64. A line stays
in the window for about 115 cycles (the read-ID life and the landing), so the
copy rate is at most depth / 115 lines per cycle, and never more than the 0.5
of section 2.5. The table gives each depth's synthesis at SS, with LVT flops,
RVT and LVT logic and no SLVT.

=====  ===============  ==============  ===============
Depth  Cells            Flops           Copy rate bound
=====  ===============  ==============  ===============
16     63,004           14,829          0.14 per cycle
32     65,296           15,341          0.28 per cycle
64     69,841           16,365          0.50 per cycle
=====  ===============  ==============  ===============

Each window entry costs about 142 cells, of which 32 are flops. The depth is
set to 16. The plan was to take the depth whose size lies nearest the
estimate of 50,000 cells, and every depth lies above it, so the smallest
is nearest. At depth 16 a rank of 2^29 lines is migrated in about 3.9 s of
an otherwise idle channel.

The design is larger than the estimate at every depth because of its control
logic, about 42,000 of the 65,000 cells at depth 32. The units that
contribute most at that depth are listed below, with rounded counts.

=========================================  ===========  ==========  =================================================================
Unit                                       Cells        Flops       Main content
=========================================  ===========  ==========  =================================================================
``ras_spare`` (u_spare)                    15,600       2,075       256 pending counts of 4 bits, the fullest-entry search, 256 valid bits, totals, copy engine
``ras_sched`` (u_sched)                    10,800       2,961       two context tables of 64 IDs in flops, two ID free lists, arbiter
``ras_copy_window`` (u_copy_window)        4,900        1,044       32 window entries and their compare
``ras_host`` (u_host)                      4,800        1,790       three 512-bit write data registers, H1, two write-slot free lists, H2 queue
``ras_lane_ctl`` (u_lane_ctl_a, _b)        2 x 2,000    2 x 439     order queue, pairing, decoder sideband and erase inputs, landing and stalls, write launch
=========================================  ===========  ==========  =================================================================

10 Verification
===============

10.1 Testbench runs
-------------------

The self-checking top-level testbench compares every mesh response, scheduler
command and PHY write with the reference model, and models the scheduler and
the PHY by the obligations in "Lathe-RAS interface", section 5. Each run is
selected with ``+test=NAME``. The runs below are those of release 1.1, from
the patch of section 13.1; the 1.0 bench lacks the error log cases and the
ID value 0x4C52_0011. Every 1.1 run ends by comparing ERROR_LOG,
ERROR_LOG_ADDR and every DEVICE_LOG[r] with the model.

================  ============================================================================================
Run               Coverage
================  ============================================================================================
workload          both lanes streaming reads at full rate with writes mixed in, prints read_lines and read_cycles (ratio at most 1.0), gives the activity for power, checks that wclk runs in every cycle
latency           one line at a time, clean and with a corrected error, on both lanes, with up to 20 rclk phase steps of 50 ps (section 10.3), prints read_latency_cycles (at most 14)
ecc               every single-device error, erasure with and without one more error, the poison signature, status and counts, DEVICE_LOG for one device, the same device, another device, two positions in one half and across the halves, both lanes in one cycle and under an erasure, clears of valid and scattered swept across the edge at which a line is logged, reads in the cycle in which a line changes it, ERROR_LOG unchanged by host lines
scrub             interval and walk, write-back of corrected lines, uncorrectable lines never written back, cancel by a host write and by a spare write to the same physical line, a scrub landing against a launch, the first uncorrectable line of a pass kept in ERROR_LOG and ERROR_LOG_ADDR with overflow for the later ones, clears of valid and overflow swept across the edge at which a scrub line is logged
migrate           threshold crossing and kick, a whole rank with a reduced rank size through its last line, boundary remap, poisoned copy lines and merges over them, a second crossing during and after a migration, read-to-write turnaround during a migration, copy-buffer slot reuse
migrate_race      host commands placed at a swept distance and delay from each copy read: a host write whose first H1 cycle comes just before its line enters the window, a host read to a window line before its copy read, a merge followed by a read, a merge ahead of late copy data, and a merge in the cycle of the spare write, uncorrectable copy lines logged with their address, pairs of uncorrectable copy lines on both lanes in one cycle with the log empty and full, DEVICE_LOG under an erasure
count_storm       a correctable error in every line on both lanes at full rate, counts equal to the model's and throughput held, count reads interleaved, a pile-up of pending counts on one rank pair, DEVICE_LOG read throughout the pile-up with the device alternating
count_drain       a failed device marked in one rank under both lanes' full-rate reads, in random order and in the orders that pile up one pending count against a drain every two and every four cycles, prints read_lines and read_cycles (ratio at most 1.0), counts equal to the model's, then both lanes reading in the same cycles with one entry of every group of eight in ranks 0 to 6 driven alone to the count hold of section 2.7, a count read in its drain slot, every line checked against the cycle that the hold gives, and the error logs checked after the held lines
reset_core        rst_n at several phases in mid-traffic, between the halves of a line, with queued writes, ``phase_sync`` inside the reset, an access in the first cycle after release, and rst_n while both logs hold lines with a log register as the first access after release
reset_axi         axi_aresetn alone in mid-traffic, with a count read outstanding, an access in the first cycle after release, and lines logged while it is asserted
csr               reset values and access types of every register, ID 0x4C52_0011, write-one-to-clear, byte strobes and read-only fields of the error logs, the interrupt, unmapped addresses
phase_sync        phase_sync during and after rst_n, the clk_cfg phase against the pulse, a pulse that matches the running phase, a DEVICE_LOG clear acting inside a stretched clk_cfg period
rclk_restart      a lane's rclk held without edges from power-up, through rst_n and the quiet window, or between bursts, each lane and both, then started with valid low at its first two edges under reads already waiting or sent at once, every line returned with its own tag and data
order_backlog     each order entry sent in the cycle after its read's handshake with the last beat 90 and 100 cycles after it, both lanes at one command a cycle and each lane alone at one read every two cycles, at least 40 entries of a lane waiting, every line returned with its own tag and data
================  ============================================================================================

In every run that makes an uncorrectable scrub or copy line, the bench
reads ERROR_LOG up to the uncorrectable interrupt and fails where IRQ_STATUS
shows the interrupt while ERROR_LOG valid is clear. ``migrate_race``
requires a pair of uncorrectable copy lines on both lanes in one cycle with
the log empty (DR-21), and uncorrectable copy lines held at the decoder
output by their landing (DR-25). For the second it places a spare write's
read-out of the copy buffer at five distances from each of ten such lines,
shows the stall at the ports by the delay of a host line that follows,
which must equal the delay that the buffer's port gives, and checks that
each line is logged once. ``reset_core``,
``reset_axi`` and ``phase_sync`` each act while a line is in the log stage,
with a log register as the first access after the reset or stretch.

10.2 Own scripts and model checking
-----------------------------------

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every one of the 20 chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* the floorplan check, which holds the placed design and the flow's settings
  to utilization, keep-outs, pin sides, macro orientations, the least core
  height of section 5.2, the aspect, the chains and the routing layers,
* the per-lane report, which gives the rclk insertion delay, the capture skew
  and the write-bit spread against wclk per lane and corner from the extracted
  database.

The block is one level, so no flat timing across a hierarchy is needed.

The copy-window protocol is model-checked with two Murphi models, run by
``make model``. One works at the level of messages, at the smallest size at
which requests collide, and treats a message that a state does not expect as
an error. The other follows H0, H1, H2 and the copy engine cycle by cycle with
all their tables and only the stalls and bypasses stated in section 2.4. Both
check ownership, data, order and deadlock. What the models leave out is
listed with them.

Both models found that a copy read that waits only for a same-line host
command in H2 loses a write. A host write decided in its first H1 cycle that
its line was outside the window, and while it filled for two cycles the line
entered the window and its copy read was granted. The write then reached the
old rank behind the copy read. The models close this with another remedy, in
which the copy read also waits while a same-line host write is in H1 (never
for a host read there, which would deadlock). The design closes it instead by
comparing the write with the window again from the end of its fill, under rule
2 of section 2.4. The models do not contain this re-decision, so the
``migrate_race`` run covers it with host writes placed one at a time at a
swept distance and delay from a copy read.

The models also fixed these decisions, which section 2.4 states: a waiting
host read is compared again in every cycle, the merge mark is set in the
decision cycle, a window entry is freed at the spare write grant and its
copy-buffer slot at the spare write launch, a line enters the window only
when both are free, the scrub cancel counts every write granted from the
scrub read's grant on, and a merge clears the slot's poison bit.

Sign-off runs the testbench on the RTL and the netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, the electrical limits, placement, routing, the power grid, static IR
drop, DRC and LVS.

10.3 Measured results
---------------------

The figures below were measured so far. The testbench figures are from the
RTL, with all fourteen runs passing.

==================================  ===================================  ====================================================
Figure                              Result                               Run
==================================  ===================================  ====================================================
read latency, worst rclk phase      12 cycles (limit 14)                 stage count of section 2.1
read latency, latency run           11 cycles (limit 14)                 RTL testbench, ``+test=latency``, largest over the phases it visits on both lanes
read throughput                     2000 lines in 2000 cycles            RTL testbench, ``+test=workload``
decoder register-to-register        894 ps of 1000 ps                    synthesis of the decoder alone at SS
==================================  ===================================  ====================================================

The latency run counts from the edge that "Lathe-RAS interface", section
6, defines, the first clk_core edge at or after the rclk edge that launches
a line's second half. The one difference is that it counts an rclk edge up
to 1 ps after a clk_core edge from that clk_core edge, and so prints one
cycle more at such a phase. It prints the largest latency over the phases
that it visits. Its 50 ps phase steps are written at a clk_core edge, and a
step is lost where the lane's rclk is low at that edge, which is at phases
below 500 ps. A lane whose random starting phase lies below 500 ps
therefore keeps it, and one above steps up to the first phase past a
clk_core edge and keeps that. The 11 that sign-off records as
bench_read_latency_cycles is the latency at the phases that its seed
visited, none of which puts an rclk edge on a clk_core edge, and not the
worst phase of section 2.1.

The static drop of runs F2 and V1 is given in section 7.2, and the
per-lane figures of the extracted layout in the per-lane report (section 11
and runs/release_v1.rst).

11 Hand-off views
=================

``make views`` writes the views of the final layout into ``build/views``,
each in a layout tool session of its own on the routed database, and then
checks them. The files are listed below.

==============================  =============================================================================
File                            Content
==============================  =============================================================================
``lathe_ras.odb``               routed database of the finishing stage
``lathe_ras.gds``               final layout stream of the finishing stage
``lathe_ras.v``                 routed netlist without tap, filler and decap cells
``lathe_ras.lef``               abstract with every pin on its layer and each used layer blocked over the die
``lathe_ras_ss.lib`` (tt, ff)   timing model of one corner
``lathe_ras.spef``              extracted parasitics, for every corner
``lathe_ras.sdc``               functional constraints as the timer applies them to the final layout
``lathe_ras_shift.sdc``         scan shift constraints, written in the same way
``lathe_ras_pins.csv``          pin order: port, direction, edge, layer and pin centre in um
``lane_report.rpt``             per-lane report on the extracted layout, from ``make lane-report-final``
``views_check.rpt``             result of the views check
``MANIFEST``                    every view with its size, SHA-256 and content
==============================  =============================================================================

The pin order lists the south edge first, then east, north and west. South
and north pins run from west to east, east and west pins from south to north.

The parasitics are extracted with the kit's extraction rules. These hold one
process model, so one extraction serves every corner and one SPEF is shipped.
Extractions in an SS and in an FF session of the F4 layout gave the same
total capacitance and resistance on every net. The views stage stops if the
rules ever hold more than one model.

The clock tree stage moves each write port onto a driver of its own and
renames the launch flop's net, which kept the port's name, so no inner net
carries a port's name. A Verilog reader would take such a net for the port.
Every session that writes or reads the views still renames any it finds to
``net_`` followed by the port bit with its brackets replaced, so that the
netlist, the SPEF files and the constraints always use the same names.

The hand-off constraints are written by the timer, not copied. Each mode's
committed constraints are read on the final layout after the SS parasitics,
and the result is written out with every object named. The port budgets
therefore refer to the register nearest the mean clock arrival at SS, and the
files need neither the committed port groups nor the sign-off command's
helper.

Each timing model is written in a session that has only its corner's
libraries and parasitics loaded, because a generated clock's latency mixes
the corners loaded together, and the FF model would then carry the SS
clock-to-output. The models are written from the functional constraints
without the ``set_driving_cell`` line, because the model would otherwise count
the input driver into every arc and the top adds its own. They contain the
derates of those constraints. The model writer leaves out exceptions given
with ``-to``. Here these are only those of the Gray pointer crossings, which
run between registers inside the block, so no arc of the model changes.

The models carry the lane budgets. Every read bit has setup and hold arcs
against its own ``rclk_x``. Every write bit has clock-to-output arcs from
``clk_core``, and ``wclk_x`` is a clock output with an inverting arc from
``clk_core``, because a Liberty model holds no generated clock. The top
defines ``wclk_x`` as a clock generated from ``clk_core`` and inverted on the
block's pin, as ``lathe_ras.sdc`` does on the port, and times the write bits
against it.

The check reads the abstract back and compares it with the pin order, pin by
pin. It then times each model in a bench that holds the block alone, under
the clocks, the lane budgets of section 8 and the loads taken line by line
from the functional constraints, one corner a session. Every read bit must
be timed against its own rclk within the read windows, and every write bit
against its own wclk within the write window. It fails where a view is
missing or empty, where an arc is missing or a lane budget is missed, or
where the FF clock-to-output of a lane's write bits or of its wclk is not
below the SS one. Each bad input must fail by its own fault.

12 RTL freeze
=============

The RTL is frozen at ``COPY_WINDOW_DEPTH`` 16 together with the outline of
section 5.1, a die of 228.47 x 153.63 um (35,100 um2). The outline was first
frozen at 219.19 x 160.11 um (1.37 to 1), where the least core height still
counted a pin gap between the buffers, and was brought to 1.5 to 1 at the
same area once the side pins moved to M6. The bench's runs then
reach 100% of the RTL's lines and 98.7% of its branches (limit 90%), which is
checked on every landing. The branches left are saturation arms of the error
counts, which need 65,535 or 2^32 corrected lines.

After the freeze an RTL change needs a reason from a sign-off report, a
review finding or a failing test. The reason is written in the change's
commit and in a record under runs/. A change that moves the outline is
derived again in section 5.1.

Two changes followed the freeze. The ``count_drain`` run failed on the
frozen RTL, because the fullest-entry search of ``ras_spare`` drained only
every fourth cycle when all pending counts lay in one group of 64 (run D1).
The fix keeps the drain at one every two cycles. The second mends two
faults of the read lanes, each on inputs that the interface allows. A lane
whose rclk was stopped through ``rst_n`` returned stale FIFO words as
lines, and a read order entry that arrived while 33 waited was dropped. The
read side of each lane's FIFO starts from the rclk side's synchronized
reset release (section 3.2), and each order queue holds 64 entries (section
2.2). The ``rclk_restart`` and ``order_backlog`` runs cover both. Synthesis
gives 64,653 cells, which start at 55.6% on the frozen outline (section
5.1).

13 Release 1.1
==============

Release 1.1 adds the error logs of section 2.10 to release 1.0. It is built
from the 1.0 sources with one patch applied, synthesized on its own and laid
out in full by the stages of 1.0, on the outline, pins and pin order of 1.0.
The patch is applied to a copy, so the 1.0 sources stay as they are and
``make`` still builds release 1.0.

13.1 Patch and netlist
----------------------

The RTL and testbench change is one patch, ``eco/lathe_ras_1v1.patch``,
which make applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/eco/src``. The patched RTL is synthesized on its own with the
synthesis script of 1.0, in which registers keep their RTL names, into
``build/eco/synth``. That netlist is the reference of the sign-off's
equivalence check of the final 1.1 netlist. The sign-off's RTL comparison
holds the final netlist to the patched RTL itself, and ``make
equivalence-eco`` proves the patched netlist equal to the patched RTL.

The patch adds the registers below, and every other register keeps its
function.

=====================================  ==========  ===============  ===========================================
Registers                              Flops       Clock            Unit
=====================================  ==========  ===============  ===========================================
device flags of stage 3, per lane      2 x 10      stage 3 gate     ``ras_rs_dec``
first half's device flags, per lane    2 x 10      clk_core         ``ras_lane_ctl``
log stage, both lanes                  2 x 16      clk_core         ``ras_err_log``
ERROR_LOG and ERROR_LOG_ADDR           35          clk_core         ``ras_err_log``
DEVICE_LOG, 8 ranks                    48          clk_core         ``ras_err_log``
clear toggle, seen                     1           clk_core         ``ras_err_log``
clear toggle                           1           clk_cfg          ``ras_csr``
bits to clear                          18          clk_cfg          ``ras_csr``
log read data                          30          clk_cfg          ``ras_csr``
total                                  205
=====================================  ==========  ===============  ===========================================

The logic beside them is the read multiplexer of the log registers (about
350 cells), the log and device updates of both lanes (about 300), the copy
line's address (about 80), the clear decode and the device flag ORs (about
80) and the hold multiplexers of the new flops (about 135). Section 5.1
gives the synthesized size of both releases.

13.2 Layout
-----------

``make finish RELEASE=1.1`` lays out the patched netlist in
``build/eco/pnr`` by the stages, settings and constraints of 1.0, from the
floorplan to the final GDS. The floorplan stage takes the frozen rows and
sites of section 5.1, and the ports are those of 1.0, so the pin placement
gives the pins and pin order of 1.0. Placement, clock trees, repair and
routing are built anew for the 1.1 netlist. On the frozen outline 1.1 starts
at 56.1%, within the band of section 5.1.

The sign-off configuration ``signoff/lathe_ras_eco.toml`` includes the
locked limits of 1.0. Its frozen table holds the ports, pins, pin order and
outline to the routed 1.0 layout, because 1.1 takes the place of 1.0 in the
processor's floorplan, and it has no goals of its own. The project's own
checks run on the 1.1 floorplan, placement and final layout as on those of
1.0. ``make release-equal`` holds the rebuilt layout of each release to its
recorded digest list, ``runs/layout_1v0.sha256`` for 1.0 and
``runs/layout_1v1.sha256`` for 1.1.

The ECO stage scripts, ``flow/7_eco_insert.tcl``, ``flow/7_eco_repair.tcl``
and ``flow/eco/``, stay in the tree outside the build and CI. They inserted
the 1.1 change into the routed 1.0 database, and commit 272e5d3 builds 1.1
that way (``make finish RELEASE=1.1`` there). They add registers only and
hold every 1.0 cell, so they cannot take a change of existing registers
such as the read-lane repair.

14 Release 2.0 area plan
========================

Release 2.0 carries the function of release 1.1 (the error logs of section
2.10) in a new full build of the layout, with the standard-cell area
recovered at its causes and the outline shrunk with it. The 15 macros, every
target of the requirements and the testbench of release 1.1 stay as they
are. This section gives the audit that the plan rests on, the changes with
their savings and costs, the outline, and the tests and runs that will show
each change. Until 2.0 is built, the figures of the plan are estimates from
the audit.

14.1 Audit
----------

The audit measured a full build of the 1.1 function on the current flow
(run A1): the 1.1 patch applied to the RTL, synthesized and laid out by the
1.0 stages in a build folder of its own. Release 1.0's layout of run V2 is
given beside it. Cells are counted by ``scripts/area_audit.py`` from the
synthesized netlist, the placed DEF and the final DEF, with each master's
LEF footprint. A register, macro or clock gate belongs to the unit of its
name, any other cell to the unit that owns most of the registers and
macros its output reaches first, tree cells to the unit of their sinks and
hold buffers to the unit at the end of their chain. Tap, filler and decap
cells are left out. The standard cells of each kind are given below (cells
and um2).

==============  ===============  ================  ================  ================
Kind            A1 synthesis     A1 placement      A1 final          1.0 final (V2)
==============  ===============  ================  ================  ================
registers       15,259  4,450.7  15,259  5,662.1   15,259  5,675.1   15,054  5,599.7
inverters       16,067    726.5  15,778    724.2   15,690    718.9   15,185    700.1
logic           32,081  4,050.5  32,600  4,078.9   32,492  4,066.0   31,668  3,989.2
clock gates         17      4.5      17      4.5       17      4.5       17      4.5
buffers             99     21.4       5      0.4      402     30.5      404     29.5
port buffers         0        0   2,573    189.1    2,573    189.0    2,573    187.9
scan_en tree         0        0   1,331    125.3    1,343    138.2    1,278    131.4
clock tree           3      0.3       3      0.3      663    100.9      708    101.4
repair               0        0   9,783    659.2   10,249    677.6    9,024    624.7
hold buffers         0        0       0        0   13,543  1,101.2    8,321    658.3
total           63,526  9,253.8  77,349 11,444.0   92,231 12,701.9   84,232 12,026.7
==============  ===============  ================  ================  ================

Registers grow by 1,211 um2 from synthesis to placement, where every flop
becomes its scan twin. The standard-cell area after scan replacement, from
which the floorplan stage sizes the core (section 5.1), is therefore 10,465
um2 for the 1.1 function, and with the macros' 8,916 um2 it would need a
core of 34,610 um2 at 56%, above 1.0's. The units with most area in the
final layout of A1 are these (um2).

=================  =========  =======  =======  =======  ========  =======
Unit               Registers  Logic    Inv      Hold     Other     Total
=================  =========  =======  =======  =======  ========  =======
u_spare            796.6      1,280.2  134.6    41.7     181.5     2,434.6
u_sched            1,162.7    461.4    142.2    43.2     138.1     1,947.7
u_host             690.1      247.5    84.5     226.9    198.9     1,447.9
u_rsp              774.9      77.6     65.4     146.8    137.4     1,202.1
u_rs_dec_a and b   701.8      454.6    43.2     96.9     74.5      1,371.0
u_rs_enc_a and b   236.4      544.9    4.3      28.2     52.9      866.6
u_lane_ctl_a, b    335.5      372.7    52.1     22.2     75.8      858.3
u_rd_lane_a and b  276.2      52.1     34.2     293.8    72.5      728.8
u_wr_lane_a and b  234.0      74.9     56.5     6.9      117.6     490.0
u_csr              152.0      109.8    23.1     83.0     25.4      393.3
other units        314.9      390.2    79.0     111.5    66.1      961.6
total              5,675.1    4,066.0  718.9    1,101.2  1,140.7   12,701.9
=================  =========  =======  =======  =======  ========  =======

The cells and area of every unit at the three points are these (the
section's tables by unit and kind at each point are in the run record of
A1).

=============  =========  =======  =========  ========  =========  ========
Unit           Synthesis  um2      Placement  um2       Final      um2
=============  =========  =======  =========  ========  =========  ========
u_cbuf_a             812     90.9        877     105.9        899     108.2
u_cbuf_b             816     91.0        902     104.2      1,215     132.2
u_clk_rst             18      3.4         32       4.7         59       7.0
u_copy_window      1,422    247.0      1,757     315.2      1,887     327.8
u_csr              1,849    251.0      2,153     307.0      3,160     393.3
u_err_log            707     90.7        744     102.6        813     108.1
u_host             5,876    877.9      8,543   1,204.8     11,364   1,447.9
u_lane_ctl_a       2,351    339.3      2,752     406.0      2,990     422.3
u_lane_ctl_b       2,385    340.3      3,065     423.4      3,254     436.1
u_rd_lane_a          863    139.2      1,598     211.6      3,368     362.1
u_rd_lane_b          866    139.4      1,587     211.9      3,397     366.7
u_rs_dec_a         2,954    519.5      3,453     632.5      4,156     691.7
u_rs_dec_b         2,950    520.5      3,358     628.4      3,923     679.3
u_rs_enc_a         2,026    367.2      2,346     412.6      2,591     436.4
u_rs_enc_b         2,062    372.6      2,461     422.5      2,513     430.2
u_rsp              4,193    769.6      5,876   1,042.3      7,743   1,202.1
u_sched           10,612  1,524.8     11,850   1,883.6     12,739   1,947.7
u_scrub              456     62.2        484      71.6        537      75.9
u_spare           16,579  2,056.3     18,536   2,368.7     19,341   2,434.6
u_wbuf_a             560     59.3        604      65.6        908      90.0
u_wbuf_b             560     58.8        609      63.0      1,084     104.8
u_wr_lane_a        1,289    165.0      1,817     223.2      2,097     244.4
u_wr_lane_b        1,289    165.3      1,857     225.2      2,107     245.6
top                   31      2.4         88       7.3         86       7.7
total             63,526  9,253.8     77,349  11,444.0     92,231  12,701.9
=============  =========  =======  =========  ========  =========  ========

The largest register groups are the spare's pending counts (1,024 flops,
387 um2), the scheduler's context tags (two of 768), the six 512-bit
groups of the host's write data (H0, skid, H1) and the read return (lane
a and lane b lines, ``mesh_rsp``), the decoders' three 256-bit data stages
in each lane, and the encoders' and lanes' 320-bit registers.

14.2 Changes and their savings
------------------------------

Each item of the audit is judged below: what the function needs, the change,
its saving and its cost. The testbench of 1.1 is held as it is, and it is
cycle-exact at the ports: an RTL probe that brought lane a's lines to the
mesh one cycle earlier failed four of its twelve runs (``ecc``, ``scrub``,
``migrate_race``, ``count_drain``) beyond the ``migrate`` failure that the
unmodified 1.1 RTL shows (run N1). Every change taken
therefore keeps the timing of 1.1 at the ports. Each was tried as an RTL
probe on a scratch copy of the 1.1 RTL (run Y1): it passed the held
testbench, all twelve runs with seed 1 but ``migrate``, which fails the same
way on the unmodified 1.1 RTL (run N1), and was synthesized with the
project's script. The savings are those of synthesis, before scan
replacement, against the 1.1 RTL's 63,541 cells and 17,960.7 um2 with
macros.

**a. Read context and read selects.** Each lane keeps 64 entries of 22
bits (kind 2, mesh tag 12, rank 3, bank 5), 2,816 flops and 1,050 um2 in
all. The pool needs 58 of the 64 IDs (section 2.2), every field is read
(the rank at the order entry for the erasure input, the rest at the head
for the line's return and its count), and no macro may be added, so the
flops stay. Each entry is written through an enable multiplexer per bit,
which synthesis builds from two cells (about 0.16 um2 a bit). In 2.0 each
entry has its own clock gate through ``ras_clock_gate`` instead, and so do
each entry of the lane controllers' order queues and the line address of
each copy window entry: 208 gates on 3,920 flops. Seven more gates take
402 flops of the scheduler's output and skid registers, the host's two H2
queue entries, the lane controllers' sideband stages and the CSR write
data. Only flops with no reset and no writer but their own entry's write
are gated, so the window's valid, landed and merge bits keep their logic
and ``rst_n`` still clears them. These counts are those of the probe, on
order queues of 32 entries. The order queues of section 2.2 hold 64, which
makes 272 gates on 4,560 flops, and the area figures of this plan do not
yet include the 64 added entries (576 flops). The CSR read data stays as it
is, because its enable comes from a clk_core flop, and a gate on it failed
``count_storm``. Saving: 620.3 um2 (568.1 for the three named groups).
Cost: 215 more gated clocks on leaves of the register tree, each timed for
its enable by the clock gating checks; 69 nets that each drive up to 128
flop inputs, which the layout buffers. The synthesis estimate of the
context's rank lookup into the order queue fell from -74 to -226 ps with
ideal clocks, before any repair. The two 64-to-1 selects of each lane (169
and 181 um2 in A1) read entries in the order that the scheduler returns,
which is free, so they stay.

**b. Read return and host write data.** ``u_rsp`` holds each lane's first
half (256), each lane's line (512) and ``mesh_rsp`` (512). Lane a's line
register only holds the line for the cycle in which ``mesh_rsp`` takes it,
and the first half stays in its own register through that cycle, since the
next first half loads at the same edge. In 2.0 lane a's line register keeps
the second half alone, with the tag and poison. Lane b keeps its full line
register, because at a meeting its line waits a cycle while its next first
half may arrive. Saving: 93.6 um2. Cost: none at the ports.

The host registers the write data three times: in H0, in the skid register
and in H1. The skid register is needed only so that ``mesh_cmd_ready`` can
be a flop output. In 2.0 the skid keeps the command alone, and H0's data
register, clocked by the skid's gate, loads ``mesh_wdata`` directly: a write
taken into H0 finds its data there, and a write taken into the skid parks
it there, since the read in H0 leaves it unused. ``mesh_cmd_ready`` for the
next cycle is set at each edge from the state after it: low when the skid
is full, and also when H0 holds a write and H1 holds a command. So an edge
that loads the data register never meets a write whose data is still in
it: a write in H0 under ready high has H1 free and moves on at that edge,
and a write parked in the skid keeps ready low until it has left H0. A
monitor of the register in all twelve runs found no write overwritten.
Saving: 248.3 um2. Cost: ready falls for each write that waits in H0
behind a busy H1, and the write bit at the pins reaches ``ready_q`` beside
``mesh_cmd_valid``. Writes have no throughput requirement, and a stream of
reads is not affected. H1 stays, because a write fills its slot over two
free port cycles while H0 takes the next command.

**c. Pending counts.** The 256 entries of four bits are what the function
needs: one per rank and bank, and four bits because an entry reaches at
most 12 under the flag rule of section 2.7. The search for the fullest
entry stays, because the bound of the count hold rests on it. The pending
value is read twice through 256-to-1 selects, once for the drain and once
for a count read, in different slots of the count port. In 2.0 both take
one select, indexed as the port's access index is, which also removes the
4-flop drain register and one of two 16-bit adders that formed the same
sum. Saving: 123.2 um2. Cost: none at the ports.

**d. Inverters.** ASAP7's flops have only a QN output, so 11,307 of the
15,690 inverters of A1 are driven by a register, 9,401 inverters drive only
logic, and 6,084 registers feed only inverters. A synthesis trial of the
1.1 RTL with the register polarity left free gave the netlist of A1 again:
63,541 instances, of which 15 are macros, and 17,960.7 um2 with the macros
at their Liberty area of 8,706.9 um2, so 9,253.8 um2 of standard cells in
both. The mapping saves nothing here with the current synthesis script, and
the plan takes no saving from it beyond the inverters of removed registers,
which the probes' figures include.

**e. Encoder register.** WR_LAT is 4 (section 2.6): the order entry
register, the buffer read, the encoder register and the launch flop.
Removing the encoder register would put the buffer macro's read, the check
symbols and the wire to the launch band in one cycle. In A1 the encoder
register had 64 ps (lane a) and 90 ps (lane b) of setup slack at SS, and
the launch flops 200 and 188 ps behind it, so the two paths together would
miss by hundreds of picoseconds. The register stays.

**f. Decoder stages.** The decoder carries the data half through three
256-bit registers (syndromes, location, correction). In 2.0 location (the
comparison of S1 with S0 times each of ten powers) and correction (an AND
and an XOR per bit) are one stage, and one more read request register
stands ahead of the FIFO read, so that every line leaves the decoder and
reaches the ports in the same cycle as in 1.1 (the latency run prints 11
cycles, the workload 2000 lines in 2000 cycles). Landing stalls and count
holds hold every stage as before, and the lane controller's sideband loses
one stage. Saving: 268.2 um2 and 712 registers. Cost: a deeper stage. In A1
the location stage had 134 ps of setup slack at SS in lane a and 171 ps in
lane b, and the correction stage 371 and 453 ps. The synthesis estimate
with ideal clocks fell from -74 to -132 ps. A probe that looked kind, tag
and bank up from the context table at the decoder output, instead of
carrying them, saved 39.0 um2 and put a 64-to-1 lookup in front of the
lane's run signal, and is not taken.

**g. Hold repair.** A1 holds 13,543 hold buffers (1,101 um2), 1.0 8,321
(658 um2). Each buffer chain was grouped by the worst FF hold path through
it, and the path's bare slack computed with the buffers' delay taken out.
The groups, their cause and the fix are these. No fix changes a port
budget.

=============================  =======  =============================================  =====================================================  ======
Group                          Buffers  Cause                                          Fix                                                    Saving
=============================  =======  =============================================  =====================================================  ======
scan links on one clock        5,729    chains stitched by place before the tree, so   chains stitched again after the tree, each hop from    5,550
                                        a hop goes to a flop on a later leaf           a later leaf to an earlier or the same one
                                        (13 to 34 ps of skew); 4,427 placed by the
                                        30 ps margin of the routing stage
read lane ports (shift mode)   1,868    the shift constraints give the PHY read        the PHY read inputs keep their functional window in    1,868
                                        inputs 0 to 2,000 ps against the lane's        shift, as section 3.3 specifies (the constraint is
                                        flops, where section 3.3 keeps the             brought to the specification, not a budget changed)
                                        functional window of 150 to 450 ps
capture flops to FIFO macros   1,387    each FIFO write clock hangs on a copy of a     the write clock driven from the branch net, one leaf   970 to
                                        leaf, 13 ps after the capture flops, against   level earlier (about 20 ps at FF)                      1,360
                                        the macro's 50 ps hold
mesh inputs to H0 and skid     1,823    H0 and skid gates hang a level below the root  the gates of H0 and the skid fed from the root net by  1,100 to
                                        and clock 10 to 15 ps after the register       a two-level subtree, 20 to 25 ps before the mean,      1,260
                                        mean that the mesh budget refers to            less the H0 to H1 paths that the earlier launch then
                                                                                       brings near hold (about 560)
registers to buffer macros     1,132    the buffer macros clock 27 ps after the        the buffer macros' clock pins on their branch nets     1,125
                                        flops that feed them, against a 50 ps hold
clk_core and clk_cfg           1,186    hold is repaired at FF in a session that also  FF hold repaired in a session of that corner alone,    about
                                        holds SS, where clk_cfg takes SS latency up    with SS setup checked after it in its own session;     1,000
                                        to its divider (about 110 ps late); chains     each chain's clk_cfg flops stitched next to each
                                        hop between clk_core and clk_cfg flops 443     other, so that a chain crosses at most twice (in
                                        times                                          shift both run on clk_core, so no lockup latch)
other register paths           275      25 ps of leaf skew                             none found at the clock; the routing stage keeps its   0
                                                                                       30 ps margin
=============================  =======  =============================================  =====================================================  ======

The other 143 buffers lie on the other inputs, the scan ports and no worst
path. The fixes leave about 1,400 to 2,000 buffers, so the plan holds at
most 2,500 hold buffers (about 200 um2) as a goal of its own. The routing
stage keeps its margin of 30 ps, because no figure yet shows that its
estimate agrees with the sign-off extraction within less. Hold buffers are
placed after the outline is sized, so this item lowers the final density
and not the die.

**h. Floorplan.** The core margin is 1.62 um (six rows) on each side. It
holds no ring, strap end or cell, only the pins' access from the die edge,
where the pins stand on M4 to M6 above the rows. 2.0 takes 1.08 um (four
rows), which saves about 400 um2 of die at the same core. Every macro has a
keep-out of 2.0 um on each side, 2,768 um2 of the core, and the keep-outs
of the FIFO macros and the copy buffers leave strips of 0.1 um. In 2.0 the
keep-out is 2.0 um on the pin edge and 1.0 um on the others, which frees
about 914 um2 of rows (the buffers' outer edges stand on the core edge).
The placed density of A1 was 85 to 102% in the north and south bands and
27 to 50% in the lane interiors, where the decoders and encoders stand.

**i. Read clock trees.** Lane a's tree has a BUFx16f root, two BUFx12f
branches on nets of 75 and 82 um with 9 and 11 loads, and BUFx8 leaves,
whose input slew (28 to 32 ps) makes them 3 ps slower than lane b's, which
has four branches. A1 gives 105.4 to 111.7 ps to lane a's capture flops at
SS and 100.0 to 106.1 ps to lane b's. In 2.0 each lane's tree has a top of
four branches of at most 50 um and six loads, as lane b's has, estimated
at 106 to 108 ps for lane a, and the FIFO write clocks take the branch nets
(item g), which adds load to them. The goal is 110 ps at SS to every
capture flop of each lane, with the skew limit of 50 ps.

**Power.** The 1.1 layout of release run V2 drew 142.9 mW in the
workload by the sign-off power check, of which 107.2 mW in the macros, 18.1 mW in registers,
10.4 mW in logic and 7.2 mW in the clock trees. The changes remove 1,484
registers (10% of them) and stop the clock at 4,322 flops between their
writes, whose clock pins draw power in every cycle now, and remove most of
the hold buffers (item g). The plan estimates 3 to 5 mW less at the
same workload, which the sign-off power check of 2.0 will give; no item
adds power beyond its clock gates.

14.3 Read path registers
------------------------

The path from a line's last beat to ``mesh_rsp`` has these registers in
1.1 and in 2.0. Both have as many clk_core registers as the stages of
section 2.1, so the latency is 12 cycles at the worst rclk phase in both.
The testbench's ``latency`` run printed 11 for 1.1 and for the 2.0 probe
(section 10.3).

=================================  ==========  ==========  ==========
Register                           Clock       1.1         2.0
=================================  ==========  ==========  ==========
capture flops                      rclk_x      yes         yes
FIFO write                         rclk_x      yes         yes
write pointer, two synchronizers   clk_core    yes         yes
read request                       clk_core    one         two (item f)
macro read                         clk_core    yes         yes
syndromes                          clk_core    yes         yes
location                           clk_core    yes         no (item f)
correction (decoder output)        clk_core    yes         yes
line (lane a: second half only)    clk_core    yes         yes (item b)
``mesh_rsp``                       clk_core    yes         yes
latency, worst phase                           12          12
latency run figure                             11          11
=================================  ==========  ==========  ==========

14.4 Outline
------------

The outline follows from section 5.1 with the changes above. All four
changes together were synthesized as one probe, which saved 12,654 cells,
1,484 registers and 1,284.2 um2, 46.3 um2 less than the sum of the single
probes, and passed the held testbench as each one did. The 1,484 removed
registers lose their scan twins' extra area as well. The table gives the
derivation.

==============================================  ===============
Item                                            Figure
==============================================  ===============
standard cells after scan replacement, A1       10,465 um2
synthesis saving of items a, b, c and f         1,284 um2
scan replacement saving of 1,484 registers      118 um2
standard cells after scan replacement, 2.0      9,063 um2
macros                                          8,916 um2
core at 56%                                     32,106 um2
core, 542 rows of 4,063 sites                   219.40 x 146.34 um
least core height (section 5.2, keep-outs 2.0)  141.16 um
die, margin 1.08 um                             221.56 x 148.50 um
die area                                        32,902 um2
die aspect                                      1.492 to 1
==============================================  ===============

The 542 rows of 4,063 sites are frozen as floorplan settings once the
first 2.0 synthesis confirms the estimate, as the 1.0 outline was. That
outline stays within one point of 56% for 8,743 to 9,385 um2 of standard
cells. Without item f the cells would come to about 9,388 um2, just above
the band, so item f is needed. With the margin of 1.62 um the die would be
33,303 um2, so item h's margin is needed too. The configuration of 2.0
holds the die at most 32,950 um2, 6.1% below 1.0's 35,100 um2; the locked
outline goal of 35,200 um2 stays. The least core height keeps the stack of
section 5.2 with 5.2 um to spare. The pins keep their edges and their
order, and only their positions move with the shorter edges: each south
lane puts its 644 pins (320 read and 320 write bits, two valids,
``rclk_x`` and ``wclk_x``) over about 109 um instead of 113, one pin in
about 3.5 of the M5 tracks of 0.048 um.

14.5 Goals of the 2.0 configuration
-----------------------------------

The sign-off configuration of 2.0 includes the locked limits and holds
these goals of its own, each from the plan above with the margin given.

==================  ================  ===========================================================
Figure              Goal              Derivation
==================  ================  ===========================================================
die_area_um2        at most 32,950    section 14.4
core_area_um2       at most 32,150    section 14.4
synth_cells         at most 52,500    50,872 standard cells of the combined probe, plus 3%
cell_area_um2       at most 10,950    A1's 12,702 less 1,402 and about 900 of hold buffers, plus 5%
read latency        at most 14        unchanged limit; 12 at the worst phase as in 1.1, and the bench figure is expected to stay 11
==================  ================  ===========================================================

Hold buffers (at most 2,500) and the rclk insertion of each lane (at most
110 ps at SS) are held by the project's own checks (``make audit`` and the
per-lane report), since the sign-off command gives no such figure.

14.6 Timing of the changed paths
--------------------------------

The changed paths and the margin that A1 shows on them at SS (flow
extraction) are these. Each is checked at the placement stage of the first
2.0 build before any other change is judged.

* Decoder stage of item f: the location stage had 134 ps (lane a) and
  171 ps (lane b), and the correction stage 371 and 453 ps. The correction
  adds an AND, an XOR and the fanout of each hit flag to eight bits,
  estimated at 60 to 90 ps.
* Read context of item a: the rank lookup into the order queue, which the
  probes' synthesis estimate puts at -224 to -226 ps before repair, and the 69
  nets of up to 128 loads. The lookup had 147 ps (lane a) and 142 ps
  (lane b) at the order queue's rank registers in A1.
* Host: H0's data register is loaded from the pins under the skid's gate,
  whose enable now also takes ``mesh_cmd[47]``. The mesh write data had
  60 ps of setup slack in A1, and the earlier H0 clock of item g takes 20 to
  25 ps of it.
* Clock gates of item a: each enable from the write decode of its entry,
  registered in the cycle before. The scheduler output gate takes
  ``sch_cmd_ready``, and the sideband gates the lane's run signal, which
  are late and are checked first.

Hold at FF is judged with the fixes of item g on the same placement, with
the H0 to H1 paths listed apart (item g).

14.7 Tests and runs
-------------------

The testbench of 1.1 stays as it is. The table gives the run or check that
will show each change.

=======  ============================================================  ===========================================================
Item     What shows it                                                 Figure
=======  ============================================================  ===========================================================
a        every run of the testbench; ``reset_core`` (``rst_n`` with a   215 gates, no enable multiplexer on the gated groups
         migration in flight); equivalence of the synthesized
         netlist with the RTL; sign-off clock gating checks
b        ``workload`` (2000 lines in 2000 cycles, and its task that     1.000 cycle per line, latency run 11 (12 at the worst phase)
         sends writes to every write slot), ``latency``,
         ``count_drain``, ``migrate_race``
c        ``csr`` and ``count_drain`` (count reads in drain slots)       counts equal the model's
f        ``ecc``, ``count_drain``, ``latency``; setup at SS at the      latency run 11 (12 at the worst phase), setup met
         placement of the first build
g        the hold repair report of the layout run, and                 at most 2,500 hold buffers
         ``make audit`` on the final DEF
h        the floorplan check and the early run on the placed DEF        die, margin, keep-outs, aspect
i        the per-lane report                                            at most 110 ps at SS per lane
outline  the floorplan stage's utilization band and sign-off goals     56% +- 1 point, die at most 32,950 um2
=======  ============================================================  ===========================================================

Three cases that the review worked have no run in the held testbench:
three host writes in consecutive cycles behind a busy H1, two writes behind
a read that waits in H1 for a window line (both for the ready rule of item
b), and a lane a line every three cycles against a full lane b. They are
written as directed cases once 2.0 passes the held testbench, in a change
of the testbench of its own, which also takes the fix of run N1.

The first 2.0 build (run B1) runs the held testbench on the 2.0 RTL, then
is judged at placement: utilization, the changed paths' setup and the trial
route's overflow. The full layout then follows with the flow changes of
item g and the tree of item i, and the release run signs off 2.0 from a
clean checkout, as for 1.0 and 1.1.
