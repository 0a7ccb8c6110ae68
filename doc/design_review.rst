.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their tests
.. ----------------------------------------------------------------------------

=====================================
Lathe-RAS design review
=====================================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported the faults they could show. A second review of the
plan, by reading alone, found DR-13 to DR-17. The model check of the
copy-window protocol found DR-18, DR-19 came up in the work on the RTL, and
DR-20 in a reading of the RTL after its freeze. Every finding is listed
below with its failing case, severity, fix and the check that covers it: a
testbench run named by its ``+test`` argument, the model check
(``make model``) or a layout check (the floorplan check or the per-lane
report).

2 Findings
==========

The findings and their fixes are these.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A failed device in a rank under a full read stream gives one corrected
       line per cycle over both lanes, but the single-port count macro does one
       read-modify-write per two cycles, so counts are lost or reads stall.
     - serious
     - Increments collect in a pending array of four bits per rank and bank,
       to which both lanes add, drained fullest first every two cycles. Every
       eighth slot serves AXI4-Lite reads, which add the pending value. Counts
       saturate. While any pending count is nearly full, a lane holds its
       corrected line instead of losing the increment.
     - ``+test=count_storm``
   * - DR-2
     - A host write is in H1 while its line is not yet in the copy window, and
       H2 grants the line's copy read in the same cycle. The write goes to the
       old rank behind the copy read and is lost. The same gap lies between a
       merge and its spare write, and before a scrub write-back.
     - serious
     - A line enters the window one cycle before its copy read can be granted.
       Copy reads and spare writes wait for same-line host commands ahead of
       them. The scrub cancel is checked at the H2 grant.
     - ``make model``, ``+test=migrate_race``, ``+test=scrub``
   * - DR-3
     - During a migration a copy line lands in the copy buffer in the cycles in
       which a spare write's launch must read the same macro, and neither can
       move. A scrub landing meets a host launch in the write buffer alike.
     - serious
     - A launch always gets the port. A landing that finds it taken stalls its
       lane's read pipeline for the cycle. Host fills and merges wait in H1.
     - ``+test=migrate``, ``+test=scrub``
   * - DR-4
     - With a device of the migrating rank marked failed, a line with the
       erasure and one more error is copied raw and re-encoded, and then reads
       clean from the spare.
     - serious
     - A poison bit per copy-buffer slot, cleared by a host merge, and a
       poison signature (S0 zero, S1 not) in every codeword of such a line.
     - ``+test=migrate``
   * - DR-5
     - Rank 2 migrates completely, then rank 5 crosses its threshold and is
       copied over the spare, so reads of rank 2 return rank 5's data.
     - serious
     - The spare is free, copying or holding. A crossing starts a migration
       only when it is free, and otherwise sets a pending bit and the
       interrupt. The spare rank's own counts never start one.
     - ``+test=migrate``
   * - DR-6
     - A synchronously reset ready output stays high through the first edge
       after ``rst_n`` asserts, so the mesh counts a transfer that the block
       drops. After release the rclk side can start between the halves of a
       line, and stale order entries pair with new data.
     - serious
     - Handshake outputs are gated by the asynchronously asserted reset. A
       quiet window after release discards lane data and order entries. The
       rclk side writes its FIFO again only from a beat with
       ``phy_x_rd_valid`` low, and the FIFO read pointer follows the
       synchronized write pointer, bit 0 cleared, until the release has
       crossed.
     - ``+test=reset_core``
   * - DR-7
     - The boundary register wraps after the last line of a rank of 2^29
       lines and returns the finished rank to the failing one.
     - minor
     - The boundary has one more bit, so a finished rank stays remapped.
     - ``+test=migrate``
   * - DR-8
     - A ``phase_sync`` pulse during ``rst_n`` is lost if its synchronizer is
       reset, and the divider keeps its power-up phase.
     - minor
     - The synchronizer and the divider are outside every reset.
     - ``+test=phase_sync``, ``+test=reset_core``
   * - DR-9
     - ``axi_aresetn`` with a count read outstanding lets the old response
       answer the next read.
     - minor
     - A request tag drops responses from before the reset.
     - ``+test=reset_axi``
   * - DR-10
     - With wclk tapped at the branch, the launch sub-tree and clock-to-output
       lie on the data side only, and the wclk edge comes 190 to 260 ps late at
       SS.
     - minor
     - wclk is driven from the launch flops' own leaf clock.
     - per-lane report
   * - DR-11
     - The lane's edge stack (flop band, one FIFO macro, copy and write
       buffers) is about 130 um tall in a core of about 139 um, which leaves
       little for the scheduler and AXI4-Lite pin gap.
     - minor
     - The floorplan stage derives the least core height from the edge stack
       and its keep-outs, and makes the core taller and narrower where the
       1.5 to 1 outline is lower. The buffers always stand stacked. The
       scheduler and AXI4-Lite pins stand on M6 in front of the buffers, so
       the stack needs no pin gap, and the 1.5 to 1 core of 150.39 um holds
       the 141.16 um stack.
     - floorplan check (aspect within 0.05 of 1.5, core height against the
       stack)
   * - DR-12
     - The rule "R0 or MY only" was wrong. MX and R180 also keep the pins on
       one vertical edge, and they put the FIFO read data toward the decoder.
     - minor
     - R0, MX, MY and R180 are allowed, and the FIFO macros are placed MX or
       R180.
     - floorplan check
   * - DR-13
     - A host read to a line that has entered the window waits in H1, while
       the line's copy read waits for the host command in H1, so neither moves
       and the block deadlocks.
     - serious
     - The copy read never waits for a command in H1. A host read there is
       compared with the window again in every cycle. Host writes in H1 are
       covered by DR-18.
     - ``make model``, ``+test=migrate_race``
   * - DR-14
     - A scrub reads a spare-rank line before the copy engine writes it, and
       its write-back lands after the spare write, so the freshly migrated
       line gets old data.
     - serious
     - The write-back is cancelled by any write granted at H2 to the same
       physical line, spare writes included, and always goes to the physical
       rank that was read.
     - ``+test=scrub``, ``make model``
   * - DR-15
     - A merge frees a copy-buffer slot by letting its spare write go, the
       slot is reused, and the late copy-read data for the old line lands in
       it.
     - serious
     - Every spare write waits until its copy read has landed or been
       discarded.
     - ``+test=migrate``
   * - DR-16
     - The forwarded write clock stops whenever the launch flops are clock
       gated, so the PHY loses wclk between writes.
     - serious
     - The launch flops and wclk run free, and the data is held by enable
       muxes.
     - ``+test=workload``, per-lane report
   * - DR-17
     - After ``rst_n`` an old write still queued in the scheduler sends its
       order entry and launches a buffer slot that the block has reused.
     - serious
     - None in the block. ``rst_n`` is specified to reset the scheduler's
       command queues as well, as an obligation of the system stated in the
       interface.
     - ``+test=reset_core``
   * - DR-18
     - Both models lose a write when a copy read waits only for a same-line
       host command in H2. A host write decides in its first H1 cycle that
       its line is outside the window and fills for two cycles. Meanwhile
       the line enters the window and its copy read is granted, because H2
       is empty. The write then goes to the old rank behind the copy read,
       and is lost once the boundary passes the line.
     - serious
     - In the models the copy read also waits while a same-line host write
       is in H1, and never for a host read there. In the RTL a host write in
       H1 is compared with the window again from the end of its fill, and
       merges into the copy buffer if its line has entered. The copy-read
       check also covers a command moving from H1 into H2 in that cycle.
     - ``make model``, ``+test=migrate_race``
   * - DR-19
     - After ``rst_n`` the count memory was cleared word by word for 256
       cycles, with the drains held off. A stream of corrected lines then
       filled the pending counts, and the count hold kept the lanes stopped
       until their read FIFOs overflowed.
     - serious
     - No clear. Each count word has a valid bit in flops, cleared by reset,
       and reads as zero until its first write.
     - ``+test=reset_core``, ``+test=count_storm``
   * - DR-20
     - A failed device in one rank puts every pending count in one group of
       64 of the fullest-count search. The last stage passed over the whole
       group of the entry drained in the slot before, so only every second
       slot drained, one count in four cycles. Reads ordered to pile the
       increments on one bank then set the count hold again and again, and
       after the read FIFO had taken up the held cycles, lines came back
       with wrong data.
     - serious
     - The second stage passes over the drained entry's group of eight, and
       the fullest of that group's other seven entries, searched from the
       pending counts, joins the last stage. Every slot can then drain.
     - ``+test=count_drain``
