.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and request outcomes
.. ----------------------------------------------------------------------------

=====================================
Lathe-RAS interface
=====================================

Lathe-RAS takes host reads and writes from the mesh, forwards them to the
channel's scheduler, moves line data to and from the PHY on two
source-synchronous lanes, and returns corrected read lines to the mesh.
Software sets it up and reads its counts over AXI4-Lite. This document gives
what is seen at the ports and registers, fully enough to verify from. Where
two requests can meet on one address or resource, it gives the outcome or
states that the order is free.

1 Ports
=======

The module header lists the ports in the order of the tables below. There
are no other ports.

1.1 Clocks, reset and test
--------------------------

The clock, reset and test ports are these.

==============  ===  =====  ============  =======================================================
Port            Dir  Width  Clock         Function
==============  ===  =====  ============  =======================================================
clk_core        in   1                    1.0 GHz reference, the memory clock divided by 4
rst_n           in   1      asynchronous  block reset, active low, asserted asynchronously
phase_sync      in   1      clk_core      a rising edge sets the phase of clk_cfg (section 7.3)
test_mode       in   1      static        1 in shift mode: divider bypassed, resets held inactive
scan_en         in   1      static        scan shift enable, also the clock gates' test enable
scan_in         in   20     chain         chains 0 to 15 on clk_core, 16 and 17 on rclk_a, 18 and 19 on rclk_b
scan_out        out  20     chain         chain outputs, constant 0 in the RTL and driven once the chains are stitched
==============  ===  =====  ============  =======================================================

1.2 Mesh
--------

The mesh ports are on clk_core. A command is taken at a clk_core edge at
which ``mesh_cmd_valid`` and ``mesh_cmd_ready`` are both high. A write's data
comes with its command in the same transfer. The read return has no ready,
and the mesh takes one line per cycle.

===============  ===  =====  ================================================================================
Port             Dir  Width  Function
===============  ===  =====  ================================================================================
mesh_cmd_valid   in   1      a command is offered
mesh_cmd_ready   out  1      the block takes a command, a flop output
mesh_cmd         in   48     [31:0] line address, [43:32] tag, [46:44] zero, [47] write
mesh_wdata       in   512    write data, valid with a write command
mesh_rsp_valid   out  1      a read line is returned, for one cycle
mesh_rsp_data    out  512    the line, each codeword corrected, or raw where it is uncorrectable (section 2)
mesh_rsp_tag     out  12     the tag of the host read
mesh_rsp_poison  out  1      the line is uncorrectable or was read from a poisoned copy
===============  ===  =====  ================================================================================

1.3 Scheduler
-------------

The scheduler ports are on clk_core. A command is taken at a clk_core edge
at which ``sch_cmd_valid`` and ``sch_cmd_ready`` are both high.

=================  ===  =====  =====================================================================
Port               Dir  Width  Function
=================  ===  =====  =====================================================================
sch_cmd_valid      out  1      a command is offered
sch_cmd_ready      in   1      the scheduler takes the command
sch_cmd_write      out  1      1 for a write
sch_cmd_addr       out  32     physical line address, after the remap to the spare rank
sch_cmd_tag        out  10     the read ID {3'b0, lane, id[5:0]} of a read, {4'b0, buffer, slot[4:0]} of a write
sch_ord_a_valid    in   1      an order entry for lane a
sch_ord_a_write    in   1      1 for a write entry
sch_ord_a_tag      in   10     the read ID, or the write's tag as sent
sch_ord_b_valid    in   1      as for lane a
sch_ord_b_write    in   1      as for lane a
sch_ord_b_tag      in   10     as for lane a
=================  ===  =====  =====================================================================

A read ID runs from 0 to 127. Bit 6 is the lane and equals
``sch_cmd_addr[0]``, and each lane has its own 64 IDs, so the scheduler sees
a lane's reads only with that lane's IDs. In a write tag, buffer 0 is the
write buffer and 1 the copy buffer of the lane that ``sch_cmd_addr[0]``
selects.

1.4 PHY lanes
-------------

Each lane has its own forwarded clocks. The letter x stands for a or b.

===============  ===  =====  =======  ==============================================================
Port             Dir  Width  Clock    Function
===============  ===  =====  =======  ==============================================================
rclk_x           in   1               read clock forwarded by the PHY, 1.0 GHz
phy_x_rd_data    in   320    rclk_x   one half of a read line
phy_x_rd_valid   in   1      rclk_x   high for exactly the two halves of each line
wclk_x           out  1               clk_core inverted, free-running
phy_x_wr_data    out  320    wclk_x   one half of a write line
phy_x_wr_valid   out  1      wclk_x   high for the two halves of a launched line
===============  ===  =====  =======  ==============================================================

Read data bits change 150 to 450 ps after their rclk rising edge at the pins
and are captured on the next rising edge. Write data is valid from 200 ps
before to 150 ps after each wclk rising edge at the pins. While no write
launches, ``phy_x_wr_data`` holds the last half launched, or 0 if no write has
launched since ``rst_n``, so it is qualified by ``phy_x_wr_valid``.

1.5 AXI4-Lite and interrupt
---------------------------

The AXI4-Lite ports and ``irq`` are timed against clk_cfg. The block has no
AXI clock input: the master runs on the fabric's half-rate clock, whose phase
``phase_sync`` gives to clk_cfg. The protection signals are not used and have
no ports.

=============  ===  =====  ===================================================
Port           Dir  Width  Function
=============  ===  =====  ===================================================
axi_aresetn    in   1      resets the AXI4-Lite interface alone, active low
axi_awvalid    in   1      write address channel
axi_awready    out  1
axi_awaddr     in   12
axi_wvalid     in   1      write data channel
axi_wready     out  1
axi_wdata      in   32
axi_wstrb      in   4
axi_bvalid     out  1      write response channel
axi_bready     in   1
axi_bresp      out  2      always OKAY
axi_arvalid    in   1      read address channel
axi_arready    out  1
axi_araddr     in   12
axi_rvalid     out  1      read data channel
axi_rready     in   1
axi_rdata      out  32
axi_rresp      out  2      always OKAY
irq            out  1      level, the enabled IRQ_STATUS bits ORed (section 3)
=============  ===  =====  ===================================================

2 Data formats
==============

The line address in ``mesh_cmd[31:0]`` and ``sch_cmd_addr`` is laid out as
below.

=========  ============================================================
Bits       Field
=========  ============================================================
[31:29]    rank
[28:6]     row and column
[5:1]      bank
[0]        lane (0 for lane a, 1 for lane b)
=========  ============================================================

A line is 512 data bits, eight codewords of eight data symbols. Data symbol i
of codeword c is ``data[64*c + 8*i +: 8]`` on the mesh. The first half of a
line holds codewords 0 to 3 and the second half codewords 4 to 7. On the PHY,
device d (0 to 9) carries ``phy[32*d +: 32]`` of a half, and byte
``phy[32*d + 8*k +: 8]`` is the symbol at code position d of codeword k of
the half. Positions 0 to 7 are data symbols and positions 8 and 9 the check
symbols. The PHY assembles these bytes from the device's nibbles over two
beats.

The code is over GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 and
alpha = 0x02. The syndromes of a codeword r_0 .. r_9 are S0, the sum of r_j,
and S1, the sum of r_j times alpha^j. The check symbols make both zero. A
codeword decodes as follows.

====================================  ========================================  ===================================
Syndromes                             No failed device                          Device f marked failed
====================================  ========================================  ===================================
S0 = S1 = 0                           clean                                     clean
S1 = S0 * alpha^j, one j in 0 to 9    corrected, r_j xor S0                     corrected only for j = f
anything else                         uncorrectable, data passed raw            uncorrectable, data passed raw
====================================  ========================================  ===================================

A line is uncorrectable if any codeword is, else corrected if any codeword was
corrected, else clean. A poisoned line is written with 0xFF xored into both
check symbols of every codeword, which gives S0 = 0 and S1 not 0, so it always
reads back uncorrectable.

3 Registers
===========

The registers are 32 bits wide at byte addresses of the AXI4-Lite space.
Address bits [1:0] are ignored. Unmapped addresses read 0 with OKAY and
ignore writes. A write changes only the bytes whose strobe is set. Fields not
listed read 0.

=============  ======================  ======  ============  ===================================================================
Address        Name                    Access  Reset         Fields
=============  ======================  ======  ============  ===================================================================
0x000          ID                      RO      0x4C52_0011   identification, [3:0] major and [7:4] minor release (0x01 in 1.0)
0x004          CTRL                    RW      0x0000_1D00   [0] scrub_enable, [1] spare_enable, [4:2] spare_rank, [12:8] rank_lines_log2
0x008          SCRUB_INTERVAL          RW      0x0000_1000   [23:0] clk_core cycles between scrub reads
0x00C          SCRUB_LIMIT             RW      0x1FFF_FFFF   [28:0] last line address the patrol reaches in each rank
0x010          STATUS                  RO      0             [1:0] spare_state (0 free, 1 copying, 2 holding), [6:4] spare_owner, [15:8] spare_pending
0x014          IRQ_STATUS              W1C     0             [0] migrate_done, [1] pending_set, [2] uncorrectable
0x018          IRQ_ENABLE              RW      0             the bits of IRQ_STATUS
0x01C          MIGRATE                 WO      0             [3] kick, [2:0] rank
0x020          CORRECTED_COUNT         RO      0             corrected lines of host, scrub and copy reads, saturating at 0xFFFF_FFFF
0x024          UNCORRECTABLE_COUNT     RO      0             uncorrectable lines of host, scrub and copy reads, saturating
0x028          ERROR_LOG               RO/W1C  0             [0] valid (W1C), [1] overflow (W1C), [2] source (0 scrub, 1 copy), [6:4] rank
0x02C          ERROR_LOG_ADDR          RO      0             [28:0] line address within the rank of the logged line, [31] valid as in ERROR_LOG
0x040 + 4r     THRESHOLD[r]            RW      0x0000_FFFF   [15:0] threshold of rank r
0x060 + 4r     ERASE[r]                RW      0             [4] valid, [3:0] failed device of rank r
0x080 + 4r     BOUNDARY[r]             RO      0             [29:0] lines of rank r migrated to the spare
0x0A0 + 4r     DEVICE_LOG[r]           RO/W1C  0             [3:0] device, [4] valid (W1C), [5] scattered (W1C), of physical rank r
0x400 + 4i     COUNT[i]                RO      0             [15:0] correctable count of rank and bank i = 32 * rank + bank
=============  ======================  ======  ============  ===================================================================

The fields act as follows.

* ``scrub_enable`` starts the patrol. Scrub reads walk line addresses 0 to
  SCRUB_LIMIT of ranks 0 to 7 in turn, one in flight, each at least
  SCRUB_INTERVAL cycles after the last and only in a cycle in which no host or
  copy command waits at H2. A scrub read already due when ``scrub_enable`` is
  cleared is still issued. The line after each scrub read is chosen when that
  read is granted, with the SCRUB_LIMIT then in force. Setting
  ``scrub_enable`` again resumes the walk at the next line, and ``rst_n``
  restarts it at rank 0, line 0.
* ``spare_enable`` allows migrations to ``spare_rank``. Clearing it holds
  back starts only, and a migration under way runs to its end.
  ``rank_lines_log2`` gives the rank size as 2^n lines (29 for the full
  rank, less for tests), and a value above 29 is taken as 29. Both
  ``spare_rank`` and ``rank_lines_log2`` must only be changed while
  spare_state is free.
* The total correctable count of physical rank r, over host, scrub and copy
  reads, crosses when it exceeds THRESHOLD[r]. The compare is registered, so
  a crossing acts a cycle after the total passes. At the reset threshold of
  0xFFFF no rank crosses, because totals saturate at 0xFFFF.
* A write to MIGRATE with byte 0 strobed and kick set kicks the named rank,
  which then acts as if it had crossed. A write without kick does nothing,
  and MIGRATE reads 0.
* A crossing or kick while ``spare_enable`` is 1 and the spare is free starts
  a migration of that rank (spare_state copying, spare_owner the rank).
  Otherwise it sets the rank's bit in spare_pending and the pending_set
  interrupt, and a pending rank starts once the spare is free and
  ``spare_enable`` is 1. A rank's pending bit clears when the rank starts.
  pending_set is set when a pending bit goes from 0 to 1, and not again
  while it stays set. The spare rank never starts, so its crossings and a
  kick naming it are ignored, and neither sets a pending bit. A crossing or
  kick of the rank that the spare is copying or holding is ignored too. When
  the last spare write has been granted, spare_state becomes holding, which
  lasts until ``rst_n``, and migrate_done is set.
* ERASE[r] with valid set marks device [3:0] (0 to 9) of physical rank r as
  failed, and every read of that rank is then decoded with that erasure. A
  change applies to each half line that reaches the decoder after it, so
  each half of a line in flight may be decoded with either value.
* BOUNDARY[r] counts the lines of rank r whose spare writes have been granted.
  Host commands to rank r below it go to ``spare_rank``. It reaches
  2^rank_lines_log2 when the migration ends, and has one bit more than a line
  address so that it never wraps.
* COUNT[i] returns the stored count plus the pending increments, saturating at
  0xFFFF, over host, scrub and copy reads. The count memory is not cleared
  after ``rst_n``, and a count reads 0 until its first write. A COUNT read is
  served in a count-port slot that comes once in 16 clk_core cycles, so its
  response takes longer than other registers', at most 16 clk_cfg cycles from
  the read address handshake to ``axi_rvalid``, from the first cycle after
  reset on.
* ERROR_LOG holds the first uncorrectable scrub or copy line since its valid
  bit was last cleared: the physical rank, the line address within the rank
  in ERROR_LOG_ADDR (address bits [28:0] of section 2), and whether a scrub
  or a copy read found it. A copy line is logged also when a merged host
  write replaces its data. Every later such line, while valid is set, sets
  overflow. Host reads are not logged, because their lines return poisoned
  to the requester. Writing 1 to valid empties the log for the next line,
  and writing 1 to overflow clears overflow. While valid is set, rank,
  source and address hold the logged line and only overflow can change.
  While valid is clear they keep their last values. ERROR_LOG_ADDR carries
  a copy of valid in bit 31, so each of the two registers shows whether its
  fields belong to a logged line, in whichever order they are read. The
  uncorrectable interrupt and UNCORRECTABLE_COUNT are unchanged by the log.
* DEVICE_LOG[r] follows the corrections of physical rank r over host, scrub
  and copy reads. A line corrected on one device j (every corrected codeword
  of the line corrected at position j) sets device to j and valid to 1, and
  sets scattered if valid was already set with another device. A line whose
  codewords are corrected at two or more positions sets scattered and leaves
  device and valid as they are. Clean and uncorrectable lines change
  nothing. Valid with scattered clear means that every single-device
  correction of the rank since the bits were last cleared was on that
  device. It names the device for ERASE[r] only together with the rank's
  correctable counts (COUNT, or a threshold crossing), because one soft
  error gives the same register value, and an erased device makes a later
  error on any other device of the rank uncorrectable. With scattered set,
  device is only the latest one seen. Writing 1 to valid or to scattered
  clears that bit, and device keeps its value.
* IRQ_STATUS bits are set by their events and cleared by writing 1. uncorrectable
  is set by any uncorrectable line, host, scrub or copy. ``irq`` is a flop
  that takes the OR of the IRQ_STATUS bits whose IRQ_ENABLE bit is set, so it
  follows them one clk_cfg cycle later.

4 Requests that meet
====================

4.1 Host commands, the copy window and the boundary
---------------------------------------------------

A line of the migrating rank is in the copy window from one cycle before its
copy read can be granted until its spare write is granted. The outcomes below
hold for any timing of the host command against the copy engine.

========================================================================  ==========================================================================================================
Case                                                                      Outcome
========================================================================  ==========================================================================================================
host command to a line below the boundary                                 sent to the same line of ``spare_rank``
host command at or above the boundary, line not in the window             sent to the line of the migrating rank
host write to a line in the window                                        merged into the line's copy-buffer slot, no scheduler command, poison cleared, later copy data for the slot discarded, the spare write carries the host data
host read to a line in the window                                         waits in H1 until the spare write is granted, then goes to the spare rank behind it and returns the copied or merged data
host read to a window line whose copy read is not yet granted             waits as above, and the copy read is granted, so the block never deadlocks
host write filling in H1 as its line enters the window                    compared again from the end of its fill, then merged as above, its write-buffer slot freed and no scheduler command sent
host command in H2 for the copy engine's next read line                   the copy read waits until the host command is granted, so the command goes first
host write in H1 or H2, or a merge pending, for the next spare write      the spare write waits until the write is granted or merged
host command reaching H1 in the cycle after a spare write grant           sees the new boundary and goes to the spare rank behind the spare write
two host commands to one line                                             kept in order through H1, H2 and the scheduler, so a read returns the data of every earlier write
========================================================================  ==========================================================================================================

A host read that waits in H1 holds every later mesh command behind it, and
``mesh_cmd_ready`` falls once the skid register is full. A command waiting in
H1 never holds a copy read, and the copy engine has its own path to the
arbiter, so the line the read waits for always leaves the window.

Host commands and copy-engine commands that both wait at the arbiter are
granted in turns, spare writes ahead of copy reads. Scrub commands are
granted only when neither has a command. Copy reads and spare writes are
each granted at most every second cycle.

4.2 Scrub write-back
--------------------

A scrub write-back goes to the physical line that was read, never remapped.
Its outcome against other writes to that line is given below.

===========================================================================  ======================================================
Case                                                                         Outcome
===========================================================================  ======================================================
host write granted between the scrub read's grant and the write-back's        write-back cancelled
spare write granted between the scrub read's grant and the write-back's       write-back cancelled
host or spare write granted after the write-back                              goes behind it in the line's order, so its data wins
scrub line clean or uncorrectable                                             no write-back
===========================================================================  ======================================================

4.3 Read return
---------------

Each lane completes at most one line every two cycles. When both lanes
complete a line in the same cycle, lane a's line is returned first and lane
b's in the next cycle. No line is dropped and ``mesh_rsp_valid`` is high for
at most one line per cycle. Lines return in the order in which they complete,
which need not be the order of the commands, and the mesh matches them by tag.

4.4 Buffer ports
----------------

Each write buffer and copy buffer has one port. A launch read-out always gets
it. A landing from the decoder (copy line or corrected scrub line) that finds
it taken stalls its lane's read pipeline for that cycle, and retries. A host
fill or merge takes only free cycles and waits in H1. A launch is therefore
never delayed and no landing is lost. Every spare write waits until its copy
read has landed or been discarded, so a copy-buffer slot is never reused while
its copy data is still on the way. Slot 31 of each write buffer is kept for
scrub write-backs.

4.5 Counts and AXI4-Lite count reads
------------------------------------

The two lanes can add to the same rank and bank in the same cycle, and both
increments are counted. While any pending increment holds 11 or more, a lane
holds each corrected line at its decoder output instead of losing the
increment, which delays the line's return and never drops it. A COUNT read
and an increment in the same cycle may be ordered either way, and the next
read includes the increment. A THRESHOLD write and a crossing in the same
cycle may use either threshold. Two crossings in the same cycle while the
spare is free start one migration, the lowest rank first, and the other rank
sets its pending bit in the next cycle. A kick that arrives in the cycle in
which another rank starts is dropped, and must be written again.

4.6 Error logs
--------------

The error logs are clk_core registers, written for each line that leaves its
lane's decoder output and read through AXI4-Lite. A line leaves the decoder
output exactly once, after any landing stall (section 4.4) or count hold
(section 4.5), in the cycle in which the counts take it. It enters the log
stage at the clk_core edge that ends that cycle, and it is logged at the
next clk_core edge, which ends the cycle called below the cycle in which the
line is to be logged. A line that is not held at the decoder output is
logged at E0 + 10, or E0 + 11 at the worst rclk phase, with E0 as section 6
defines it. A host line is therefore logged at the clk_core edge at which
``mesh_rsp_valid`` goes high for it, one edge before the mesh samples it. A
lane b line that waits a cycle behind lane a's (section 4.3) is logged one
edge before its ``mesh_rsp_valid`` goes high. Lines of both lanes that leave
in one cycle reach the logs in one cycle, where ERROR_LOG takes lane a's and
DEVICE_LOG takes both, as the table gives. The address logged for a scrub or
copy line is that line's own address within its rank. ERROR_LOG shows an
uncorrectable scrub or copy line from the cycle after it is logged, before
IRQ_STATUS can show the uncorrectable interrupt of the same line. Their
outcomes where events meet are given below.

==================================================================================  ==================================================================================================
Case                                                                                Outcome
==================================================================================  ==================================================================================================
uncorrectable scrub or copy line, ERROR_LOG valid clear                             the line is logged (valid 1, source, rank, address), overflow unchanged
uncorrectable scrub or copy line, ERROR_LOG valid set                               overflow set, the logged line kept
uncorrectable host line                                                             ERROR_LOG unchanged
both lanes complete an uncorrectable scrub or copy line in one cycle, valid clear   lane a's line is logged and overflow is set
both lanes complete an uncorrectable scrub or copy line in one cycle, valid set     overflow set
write of 1 to valid in the clk_core cycle in which a line is to be logged           the clear acts first, so the line is logged, valid stays 1 and overflow is unchanged, also where valid was set
write of 1 to overflow in the clk_core cycle in which overflow is to be set         overflow stays 1
line corrected on device j, DEVICE_LOG[r] valid clear                               device j, valid 1, scattered unchanged
line corrected on device j, DEVICE_LOG[r] valid set with device j                   unchanged
line corrected on device j, DEVICE_LOG[r] valid set with another device             device j, scattered set
line corrected at two or more positions                                             scattered set, device and valid unchanged
both lanes complete a corrected line of rank r in one cycle                         lane a's line is taken first, then lane b's, each as above
corrected line of rank r with ERASE[r] valid for device f                           every correction of the rank is at f, and the rows above apply with j = f
erased device f and one more failed device in one codeword                          the line is uncorrectable and changes no DEVICE_LOG, scrub and copy lines are logged in ERROR_LOG
write of 1 to a DEVICE_LOG[r] bit in the cycle in which a logged line sets it       the clear acts first, so the bit ends set
line that stalls at the decoder output for a landing or the count hold              logged once, in the cycle after the one in which it leaves, and the lanes' order applies
read whose data is taken at the clk_cfg edge that ends a log change's cycle         returns either the old or the new value, and a later read returns the new value
==================================================================================  ==================================================================================================

A write to ERROR_LOG or DEVICE_LOG[r] acts at exactly one clk_core edge,
the first after the clk_cfg edge at which other registers take a write
(section 4.8). Writes that follow each other as closely as the interface
allows each act once, also when ``phase_sync`` stretches a clk_cfg period.
A read takes the log registers at the clk_cfg edge at which its data is
loaded for ``axi_rvalid``.

4.7 Order entries and lane data
-------------------------------

Each lane pairs every line that reaches its decoder with the oldest read
entry not yet paired. Write entries do not take part in the pairing. A lane
holds a read entry for each of its 64 read IDs at once, so every entry that
section 5 allows to wait is kept. A line whose first half finds no read
entry waiting breaks the scheduler's obligations in section 5 and is
discarded. Entries and lane data that arrive in the quiet window after
``rst_n`` are discarded. Each lane looks up the context of a read ID in its
own table, using bits [5:0] of the entry's tag.

4.8 AXI4-Lite
-------------

The write address and data channels are taken independently, and the write
takes effect when both have been taken. A read and a write of the same
register in the same clk_cfg cycle may be ordered either way. A clear of an
IRQ_STATUS bit in the cycle in which its event sets it leaves the bit set.
Configuration registers are read by clk_core logic directly, and a field
takes effect for commands decided after the write.

5 Obligations of the system
===========================

The block relies on the following of the scheduler.

1. It keeps commands to the same ``sch_cmd_addr`` in the order received.
   Nothing else is assumed about order.
2. The read data of a read of lane x arrives on ``phy_x_rd_*`` as two
   consecutive rclk beats, first half then second half, with
   ``phy_x_rd_valid`` high for exactly those two beats.
3. For every read it sends one order entry on ``sch_ord_x`` (write 0, tag the
   read ID), sampled at the latest at the clk_core edge that ends the cycle
   in which the read's first half changes at the PHY pins, in the order of
   the read data on that lane.
4. For every write it sends one order entry (write 1, tag as sent) in some
   cycle t. Two write entries on one lane are at least two cycles apart.
5. It sends at most one order entry per lane per cycle, one per data transfer.
6. A lane's memory bus carries either read or write data of that lane, never
   both at once.
7. Its longest read return, from the ``sch_cmd`` handshake of a read to the
   last beat at the PHY pins, is 100 clk_core cycles.
8. ``rst_n`` resets its command queues too. A write queued before the reset
   would otherwise launch a buffer slot that the block has reused.

It relies on the following of the rest of the system.

* The PHY forwards rclk_x at the frequency of clk_core, both from the memory
  clock. rclk_x may stop while no read data is due. It runs from at least
  two rising edges before the edge that launches a line's first half until
  at least three after the edge that launches its second half. Section 7.1
  gives what a lane needs when rclk_x starts after ``rst_n``.
* The mesh takes a returned line in every cycle, uses ``mesh_cmd[46:44]`` = 0,
  and treats host reads outstanding at ``rst_n`` as lost. It does not
  address ``spare_rank`` while ``spare_enable`` is set, because a migration
  overwrites that rank.
* The top gives ``phase_sync`` pulses in the phase of the fabric's half-rate
  clock, during or after ``rst_n``. A pulse that changes the clk_cfg phase
  stretches one clk_cfg period to three clk_core cycles, and an interrupt
  event of the two clk_core cycles before the stretch can then be missed by
  IRQ_STATUS. The top therefore changes the phase only during ``rst_n`` or
  before software enables interrupts.
* The AXI4-Lite master is reset whenever ``rst_n`` is asserted, because
  ``rst_n`` also resets the AXI4-Lite interface.
* Software writes ERASE[r] only with devices 0 to 9.

6 Timing at the ports
=====================

The figures below are measured by the testbench at the ports.

===============  ===================  ==============================================================================
Figure           Limit                Definition
===============  ===================  ==============================================================================
read latency     14                   from the first clk_core edge at or after the rclk edge that launches a line's second half at the PHY pins, to the clk_core edge at which ``mesh_rsp_valid`` is sampled high for that line, without contention, over rclk phases of 0 to 1000 ps
read throughput  1.0                  read_cycles / read_lines over a window with both lanes streaming reads at full rate
write launch     exactly 4 (WR_LAT)   an order entry on the pins in cycle t gives the first half at ``phy_x_wr_*`` from clk_core edge t + 4 and the second from t + 5
===============  ===================  ==============================================================================

The rising wclk edge comes half a cycle after the launch edge, in the middle
of the data eye. A lane takes at most one write line every four cycles, and a
faster write stream holds ``mesh_cmd_ready`` low.

7 Resets
========

7.1 rst_n
---------

``rst_n`` resets the whole block, the AXI4-Lite interface and registers
included. Its assertion takes effect at once on every handshake output, and on
other flops at their next clock edge. clk_core logic leaves reset at the
second clk_core edge after ``rst_n`` rises, clk_cfg logic at the second
clk_cfg edge, and each lane's rclk side at the second edge of its rclk.
After clk_core logic leaves reset, a quiet window of 128 cycles discards
lane data and order entries, which is longer than the scheduler's longest
read return. Commands are taken and issued only once it has ended. The
count memory is not cleared, so counts are taken from the first cycle. The
ports behave as below.

=====================================  =====================================  ==========================================================
Port                                   While rst_n is low                     After release
=====================================  =====================================  ==========================================================
mesh_cmd_ready                         low at once                            low until the quiet window has ended
mesh_rsp_valid                         low at once                            low until a host read completes
sch_cmd_valid                          low at once                            low until the quiet window has ended
sch_ord_*                              ignored                                ignored in the quiet window
phy_x_rd_*                             ignored                                discarded in the quiet window
phy_x_wr_valid                         low from the next clk_core edge        low until the first write launches
phy_x_wr_data                          0 from the next clk_core edge          as in section 1.4
wclk_x                                 runs                                   runs
AXI4-Lite ready and valid outputs      low at once                            as after ``axi_aresetn`` (section 7.2)
irq                                    low from the next clk_cfg edge         low until an enabled bit is set
ERROR_LOG, DEVICE_LOG[r]               0 from the next clk_core edge          0 until a line is logged, lines in the quiet window are not
phase_sync                             kept, sets the clk_cfg phase           sets the clk_cfg phase
other outputs                          not qualified                          qualified by their valid
=====================================  =====================================  ==========================================================

A write cut by ``rst_n`` during its launch is abandoned, with the scheduler's
queues, and the buffer slots and read IDs are all free after release. Every
register returns to its reset value, every count and total reads 0, the spare
returns to free, and every boundary returns to 0.

rclk_x need not run while ``rst_n`` is low, and it may start at any time
after ``rst_n`` rises. Number the rising edges of rclk_x from the first one
after ``rst_n`` rises, whether rclk_x ran through the reset or starts
later. The lane's rclk side leaves reset at edge 2. It writes halves into
its FIFO again only after a beat sampled with ``phy_x_rd_valid`` low at edge
2 or later, so no line is framed from the halves of two lines. The first
half that a lane can take is therefore the one sampled at edge 3 (launched
at edge 2), with ``phy_x_rd_valid`` sampled low at edge 2. The FIFO is read
once the lane's release has crossed into clk_core, and no earlier than 7
clk_core cycles after clk_core logic leaves reset. The release crosses
before the first half taken can be read, so every line keeps the latency
of section 6 from the start of rclk_x on.

7.2 axi_aresetn
---------------

``axi_aresetn`` resets the AXI4-Lite interface alone. The registers, the
counts, the error logs, the interrupt and all clk_core logic keep running,
and lines that complete during it are logged. Its assertion takes
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` low at once. A write whose address and data were both taken
before the reset has taken effect, and its response is dropped. A read
outstanding at the reset is dropped, and a COUNT response that arrives after
it is recognized by its request tag and discarded, so it never answers a later
read. The interface leaves reset at the second clk_cfg edge after the later of
``axi_aresetn`` and ``rst_n`` rising. A request offered in the first clk_cfg
cycle after that is taken and answered normally.

7.3 phase_sync
--------------

``phase_sync`` is outside every reset and acts the same during ``rst_n`` and
after it. Let n be the first clk_core rising edge that samples ``phase_sync``
high after a low. clk_cfg then rises at clk_core edges n + 3, n + 5 and so
on. A pulse that changes the phase stretches one clk_cfg period to three
clk_core cycles without a glitch, and a pulse that matches the running phase
changes nothing. The AXI4-Lite ports follow clk_cfg, so the master must give
its pulse in the phase of its own half-rate clock.
