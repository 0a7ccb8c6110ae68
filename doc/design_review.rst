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

3 Review of release 1.1
=======================

The plan of release 1.1 (specification, sections 2.10 and 13, and the
interface's new registers and outcomes) was reviewed before its RTL by a
reviewer who had no part in it and had only the requirements and the
changed sections. The findings and their fixes are these. The bench runs
named hold the directed cases.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-21
     - One read port on the copy window, lane a first, serves both lanes.
       Lane a's corrected copy line and lane b's uncorrectable copy line
       leave their decoders in one cycle, and lane a's entry is read, so
       lane a's address is logged for lane b's line.
     - medium
     - The lane whose line is logged, lane a first among lanes with an
       uncorrectable scrub or copy line, feeds the address.
     - ``+test=migrate_race``, which counts the pair with the log empty and
       fails without one (reached once in the simulator and in Verilator)
   * - DR-22
     - The plan read the copy line's address from its window entry with a
       16 to 1 select of 29 bits, about 480 cells, loading the entry
       outputs that feed the H1 compare. The window holds consecutive lines
       from the next spare write's line, so the address follows from that
       line and the line's low six bits.
     - medium
     - L = W + ((L[5:0] - W[5:0]) mod 64), about 80 cells, no load on the
       window (specification, section 2.10).
     - ``+test=migrate_race``
   * - DR-23
     - ERROR_LOG_ADDR is read first while the log is empty, a line is then
       logged, and ERROR_LOG is read with valid set, so an old address is
       paired with the new rank. Overflow also changes while valid is set.
     - medium
     - ERROR_LOG_ADDR[31] carries valid. Rank, source and address hold while
       valid is set, and only overflow changes.
     - ``+test=scrub``, ``+test=csr``
   * - DR-24
     - With one edge-detect flop for every clear, a second log write on the
       next clk_cfg edge but one is never seen, and a stretched clk_cfg
       period gives a clear at two edges.
     - medium
     - A clk_cfg toggle per log write and a clk_core flop of the last toggle
       seen. The clear acts once per write, one clk_core edge after the
       other registers take it.
     - ``+test=csr``, ``+test=phase_sync``
   * - DR-25
     - An uncorrectable copy line that stalls for its landing is at the
       decoder output for two cycles and could be logged twice, setting
       overflow, and the lanes' order for DEVICE_LOG depended on the cycle
       taken.
     - medium
     - A line is logged exactly once, in the cycle in which it leaves the
       decoder output, as the counts take it.
     - ``+test=migrate_race`` places a spare write's read-out against each
       of ten uncorrectable copy lines, measures the stall at the ports by
       a host line that follows, and checks that each line is logged once
       (six stalls, three a lane); scrub lines stalled by a host write
       launch are not directed
   * - DR-26
     - Two rows of the interface's error log table gave different outcomes
       for a correction at an erased device held against another device.
     - low
     - The erasure row applies the other rows with j = f.
     - ``+test=ecc``
   * - DR-27
     - The interface named the device in DEVICE_LOG with scattered clear as
       the one to erase, which one soft error also gives, and an erased
       device makes a later error on another device uncorrectable.
     - medium
     - The interface states what firmware can conclude, and that the counts
       must support an erasure.
     - documentation
   * - DR-28
     - The plan removed the old drivers of the changed ``axi_rdata`` ports,
       which breaks the rule that 1.0 cells stay and can remove more than
       one cell a bit where repair buffered the path.
     - medium
     - The new OR gate takes the port buffer's old input net as one input, so
       no 1.0 cell is left without load and none is removed.
     - sign-off ``frozen`` of the ECO configuration
   * - DR-29
     - The ECO's final netlist was compared only with the patched netlist,
       so a synthesis fault in the new logic would not be found.
     - medium
     - The sign-off's RTL comparison holds the final netlist to the patched
       RTL, and ``make equivalence-eco`` proves the patched netlist.
     - sign-off ``rtl``, ``make equivalence-eco``
   * - DR-30
     - The plan's read bank had 32 bits where 30 are ever set, gave no added
       area, and left open which utilization band applies to the ECO.
     - low
     - 30 bank bits and ports, about 210 um2 and 57.0% stated, and the band
       of section 5.1 applies to the 1.0 outline alone.
     - ECO stage report
   * - DR-31
     - 135 new flops hold by enables where clock gating applies
       throughout, with no reason and no count of the hold multiplexers.
     - low
     - The reason is stated (a new gate would add a branch to the frozen
       tree) and the multiplexers are counted.
     - specification, section 2.10
   * - DR-32
     - Outside the change: a ``phase_sync`` pulse that changes the clk_cfg
       phase stretches a period to three clk_core cycles, and a two-cycle
       interrupt event in the cycles before it is missed by IRQ_STATUS.
     - low
     - No RTL change, because the 1.0 RTL is frozen. The interface states the
       obligation that the top changes the phase only during ``rst_n`` or
       before interrupts are enabled.
     - documentation

4 Review of the release 1.1 timing amendment
============================================

Run X7 missed setup in the logs and the clock limits on its new flops, so
the plan was amended with a log stage and copies of clock leaf buffers
(specification, sections 2.10 and 13). A second reviewer, who had no part in
the change, read the amended sections, the requirements and the 1.0 RTL,
and worked cases cycle by cycle. The RTL of the amendment was drafted in a
scratch tree meanwhile, and the findings were applied to it before it
entered the patch. DR-33 and DR-44 come from the ECO runs, not from the
review, and DR-44's fix was not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-33
     - Run X7: the logs chose the lane, formed the copy address and compared
       devices behind each lane's line-leaves condition, which the ECO's
       copy delivered at 928.7 ps, and missed setup by 228.1 ps at SS.
     - high
     - A log stage of 16 flops a lane. The logs are written one
       edge later, and the interface's section 4.6 defines the logging
       cycle as the one after the line leaves.
     - ECO run X9 setup; every bench run of the 1.1 configuration
   * - DR-34
     - The first amendment staged the scrubber's line and W as well (58
       flops). The scrubber loads its next line, and a copy line's own spare
       write is granted, two edges after the line leaves at the earliest, so
       both still give the line's address a cycle later.
     - medium
     - The logs read both directly in the logging cycle.
     - ``+test=scrub``, ``+test=migrate_race`` (address of every logged line)
   * - DR-35
     - Leaf buffer copies at their groups' centres load the frozen parent
       net with a long stub, delaying the parent's other leaves, where 1.0
       hold has 7.4 ps at FF and the repair holds every 1.0 net.
     - medium
     - Each copy is placed beside the leaf buffer it copies, and the stage
       reports the copies on each parent net.
     - sign-off ``slack`` (hold at FF) and ``clocks`` of the ECO run
   * - DR-36
     - Two new pins 30 um from a leaf with 49 ps of slew take it to about 68
       ps at TT, so a bound on the pin count alone is not enough.
     - medium
     - A new pin goes on an existing leaf only within 5 um of its registers.
     - per-lane report (clock pin slew at TT) on the ECO layout
   * - DR-37
     - The clause on leaves driven by a clock gate or the clk_cfg
       multiplexer never applies, since every 1.0 leaf is driven by a
       buffer, and read literally it would clock flops ahead of a root.
     - low
     - The clause is removed, and the stage stops on a leaf that a buffer
       does not drive.
     - ECO stage (``7_eco_clock.rpt``)
   * - DR-38
     - Interface section 4.6 kept the leaving cycle in the stall row and
       in the DEVICE_LOG clear row, gave the address as internal state, and
       the specification compared the logs with the totals wrongly.
     - medium
     - Every row uses the logging cycle, the address is the line's own, and
       the comparison names the pending counts.
     - ``+test=csr``, ``+test=count_drain``
   * - DR-39
     - The ECO configuration kept cells_added at 2,000 where the plan gives
       2,200.
     - medium
     - The configuration's goal is 2,200 (specification, section 13.3).
     - sign-off ``goals`` of the ECO run
   * - DR-40
     - The utilization of 56.4% is the synthesized figure, and the routed
       1.0 layout stands at 62.3%.
     - low
     - Both figures are given, before and after the change.
     - ECO stage report
   * - DR-41
     - The stage's reason cited the 1.0 net's arrival, not the ECO copy's,
       and left out the address logic behind the stage.
     - low
     - The reason cites X7's copy and names the logic behind the stage.
     - specification, section 2.10
   * - DR-42
     - W is the register that the host's H1 boundary compare reads, and the
       logs add loads on its outputs that the ECO's repair does not touch.
     - low
     - Stated. No tap buffer is added, because the sign-off setup of the
       ECO run on the H1 paths decides whether one is needed.
     - sign-off ``slack`` of the ECO run
   * - DR-43
     - Which reset clears the clk_cfg clear toggle was not stated. Were it
       ``axi_aresetn``, a reset after an odd number of log writes would
       clear the logs.
     - low
     - Only ``rst_n`` resets the toggle, as the RTL has it, and the
       specification says so.
     - ``+test=reset_axi``
   * - DR-44
     - Run X8: the clk_core clear read the clk_cfg write address decode,
       launched about 100 ps late by the clk_cfg tree, and missed setup by
       196.9 ps at SS.
     - high
     - 18 clk_cfg flops load the bits to clear with the toggle, so the
       clear reads flops and acts at the same edge as before.
     - ECO run X9 setup; ``+test=csr``, ``+test=phase_sync``

5 Review of the release 2.0 area plan
=====================================

The area plan of release 2.0 (specification, section 14) was reviewed
before any RTL change by a reviewer who had no part in it and read only the
requirements, the specification and the interface. The reviewer worked
cases through it with arithmetic and a cycle model of the read return. The
plan was then fixed, and the changes that the fixes left were tried as RTL
probes on a scratch copy of the 1.1 RTL against the 1.1 testbench held as
it is (run Y1, specification section 14.2). DR-45 to DR-57 are the review's
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-45
     - Lane a with a line every three cycles meets every lane b line. The
       planned hold of lane b's pipeline at each meeting slows lane b to
       one line per three cycles, and its FIFO passes 64 halves at about
       cycle 172.
     - high
     - Lanes are no longer held for the arbitration. Lane a's line register
       keeps the second half alone and lane b keeps its line register, so
       every line leaves in the cycle it leaves in 1.1 (probe P5 passes the
       held testbench). A variant that took lane a's line from the decoder
       output directly (probe P1) failed four runs of the held testbench
       and is not taken (run Y1).
     - ``+test=workload``, ``+test=count_drain``; probe P5
   * - DR-46
     - After a count hold both lanes' lines leave their decoder outputs in
       one cycle, and the planned registered hold, formed a stage ahead,
       misses the meeting, so ``mesh_rsp`` loses a line.
     - high
     - The fix of DR-45, which needs no prediction.
     - ``+test=count_drain``
   * - DR-47
     - Three writes in consecutive cycles behind a busy H1: the planned
       ready rule acts a cycle late, and the third write's data would park
       in the H0 data register that still holds the second's.
     - high
     - ``mesh_cmd_ready`` is set at each edge from the state after it: low
       when the skid is full, or when H0 holds a write and H1 a command.
       Probe P2 ran the twelve runs with a monitor of the data register and
       found no write overwritten.
     - probe P2; directed cases in a later change of the testbench
       (specification, section 14.7)
   * - DR-48
     - A lane b line held a cycle at its decoder output is counted and
       logged a cycle later than in 1.1, so a DEVICE_LOG clear in that
       cycle gives another register value for the same port traffic.
     - medium
     - The fix of DR-45: no line is held for the arbitration, so counts and
       logs keep the timing of 1.1.
     - ``+test=ecc``, ``+test=csr``
   * - DR-49
     - Section 2.1 counts three stages between the macro read and
       ``mesh_rsp``, the audit four, so the plan's latency of 9 rests on
       one of two readings, and no changed path was timed.
     - medium
     - A register table of the read path for 1.1 and 2.0 (section 14.3).
       The decoder change keeps every line's timing at the ports with one
       more read request stage (probe P3, latency 11), and the margins of
       A1 on each changed path are given (section 14.6).
     - ``+test=latency``; setup at SS at the placement of the first build
   * - DR-50
     - Moving the H0 clock 30 to 40 ps earlier to save the mesh input hold
       buffers brings the 512 H0 to H1 data paths as near hold.
     - medium
     - The saving counts those paths (1,100 to 1,260 buffers), and hold at
       FF of the first build lists them apart.
     - hold at FF of the first build; ``make audit``
   * - DR-51
     - A copy window entry whose valid bit were behind its new clock gate
       would keep its state through ``rst_n``, and a later host read to its
       line would wait for good.
     - medium
     - Only flops with no reset and no writer but their entry's write are
       gated; valid, landed and merge bits keep their own logic.
     - ``+test=reset_core``
   * - DR-52
     - Two hold fixes did not act at the clock: a lower routing margin for
       the register paths with leaf skew, and FF repair without a view of
       SS setup. Lockup latches went against section 3.4.
     - low
     - The routing margin stays at 30 ps and that group's saving is taken as
       none. FF repair in its own session is followed by an SS setup check
       in its own session. No lockup latch is needed, because clk_cfg flops
       run on clk_core in shift.
     - sign-off hold and setup of the 2.0 layout
   * - DR-53
     - The die and core goals left 14 um2 of cell margin, and re-deriving
       the outline with a larger cell area broke them.
     - low
     - The outline's rows and sites are frozen as settings once the first
       2.0 synthesis confirms the estimate, and the goals follow from them.
     - floorplan stage band; sign-off goals of 2.0
   * - DR-54
     - Section 14.6 named ``every_write_slot``, which is not one of the
       twelve runs.
     - low
     - It is a task of the ``workload`` run, which the section now names.
     - ``+test=workload``
   * - DR-55
     - The keep-outs of item h free about 914 um2, not 1,300.
     - low
     - Corrected.
     - floorplan check
   * - DR-56
     - The synthesis trial with free register polarity seemed 209 um2
       smaller than A1.
     - low
     - Both are 63,541 instances with the macros at their Liberty area of
       8,706.9 um2, so 9,253.8 um2 of standard cells in each; the text says
       so.
     - synthesis reports
   * - DR-57
     - A south lane has 644 pins, not 642.
     - low
     - Corrected; one pin in about 3.6 M5 tracks.
     - floorplan check (pins per side)

6 Review of the read-lane repair
================================

The repair of the read lanes (specification, sections 2.2, 2.3 and 3.2;
interface, sections 5 and 7.1) was reviewed by a reviewer who had no part
in it and read the requirements, the specification, the interface and the
change to ``ras_rd_lane`` and ``ras_lane_ctl``. The reviewer worked a
stopped rclk from power-up, through ``rst_n`` and between bursts against
every start time, short and long ``rst_n`` pulses, metastability at the
write pointer's step to 0, the order queue at 64 entries, scan and a start
from random values, and ran a unit bench of the lane and of the queue.
DR-58 and DR-59 are the findings, and the change was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-58
     - A lane's rclk starts through ``rst_n`` with reads due, the first
       half at the earliest rclk edge that the interface allows, and lines
       follow without a gap. The read side waited 7 cycles after the rclk
       side's release had crossed, so every line of the burst left 5 cycles
       late, 16 cycles from last beat to the mesh against the limit of 14.
     - medium
     - The release gates the read directly, and the 7 cycles count from the
       core reset only. The write pointer steps to 0 a whole rclk period
       before the release, within the bound of its crossing, so the
       synchronized pointer is 0 or later whenever the release is seen.
     - ``rclk_restart`` (each lane started at its second edge with 48
       lines streaming, every line held to 14 cycles: 16 before the fix,
       11 after)
   * - DR-59
     - The read ID count of section 2.2 took 4 lines of FIFO occupancy,
       while section 2.3 gave up to 7 after a reset.
     - low
     - With DR-58's fix the occupancy after a reset is that of steady
       streaming, 8 halves, and both sections say so.
     - reading the documents
