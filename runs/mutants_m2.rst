.. ----------------------------------------------------------------------------
.. mutants_m2.rst  Surviving mutants of release 1.0 and two more draws
.. ----------------------------------------------------------------------------

==================================================
Run M2: surviving mutants of release 1.0
==================================================

The mutants check of release 1.0 (run V1, seed 1) left three survivors, all
in the pending counts of ``ras_spare``: mutant 102 holds the compare of
entry 66 with 11 at 0, mutant 29 applies the second-stage pass-over of
group 27 in every cycle instead of in drain slots alone, and mutant 23 takes
node 1 of group 9 in the search of the drained group (the runner) from entry
9 instead of entry 73. Two more draws on the release testbench, with seeds 2
and 3, missed the bar of 26 of 30, with 22 and 25 caught. All runs here are
on the locked RTL, with the testbench changed in ``tb/`` only.

Cause
-----

Each of the three changes which entry a drain slot takes, or leaves out the
flag for one entry. The drain moves the whole pending value of the entry it
names, and a COUNT read adds the pending value to the stored one, so neither
reaches the counts. The drain order is seen at the ports only through the
count hold, which delays the read returns of both lanes. The old
``count_hold`` part of ``count_drain`` steered entry 66 to 12 from the read
returns and predicted drains, but nothing checked when the lanes were held.

The specification expects a lost count when both lanes add to an entry that
alone holds 11 or more and a count read takes its drain slot. The bench's
copy of the search (below) was used to look for that case. An entry is
drained in the first slot in which it is the fullest three cycles earlier,
and to reach a higher count before that slot it needs other entries, still
below 11, that look fuller at every earlier slot. With both lanes adding to
it in the same cycles and a count read in its slot, the highest count found
for entry 66 with its compare left out was 14 (15 with a count read in every
slot) over 8000 pairs of reads, against the 16 that a loss needs. No count
is lost, so the new case checks the timing of the hold instead.

Fix
---

``count_hold`` was rewritten. The bench keeps a cycle-by-cycle copy of the
pending counts, the three search stages, the runner and the count-port slot,
with equal counts going to the lower entry as in the design. A scratch probe
that compared this copy with the RTL in every cycle of the run found no
difference in 13,186 cycles (the probe is not part of the testbench).

* ``rclk_b`` is moved onto the phase of ``rclk_a`` while both lanes are
  idle, and a new scheduler policy (``sch_paired``) issues reads only to both
  lanes at once, so each pair of reads counts in one cycle, away from the
  drain slots.
* A pair of clean lines measures the cycles from a push to the counts.
* The plan spreads the reads so that the last entries in play collect the
  most. Late in each round it tries, in a second copy, pairs of reads onto
  the target with a COUNT read in one of the next two count-port slots, and
  takes the first pour in which the target alone holds 11 or more and the
  count read takes the slot in which it would be drained. Rank 7 is kept
  clean and fills the pair that starts each round.
* The case runs for one entry of every group of eight in ranks 0 to 6,
  ``8 g + (g + 2) mod 8``, which places entry 66 in group 8, 121 in group 15
  and 221 in group 27.
* Every pair must count in exactly its planned cycle. A pair counted early
  means the lanes were not held while the entry held 11 or more, and a pair
  counted late means the entry was drained after the slot that follows the
  count read. All 256 counts are then checked against the model.

``count_drain`` also reads 18 lines with line address bits 20 to 28 set,
for a survivor of seed 3 that no run with low addresses could see.

The run still passes on the RTL. Its cases hold the lanes for 1 to 5 cycles
each. Run alone in the scratch build, the mutants give::

    mutant 102: BENCH FAIL ... count hold: lines counted up to 3 cycles early,
      so the lanes were not held while entry 66 held 11 or more
    mutant 29:  BENCH FAIL ... count hold: lines counted up to 2 cycles late,
      so entry 221 was drained after its slot
    mutant 23:  BENCH PASS

Results
-------

The draws were made with the commands below, seeds 2 and 3 once on the
release testbench and once on the new one. Seed 1 on the release testbench
is run V1. The mutants of each seed are numbered within that seed.

    signoff run signoff/lathe_ras.toml --only mutants -j 4 --out build/signoff/mut_base
    signoff run signoff/lathe_ras.toml --only mutants --seed 2 -j 4 --out build/signoff/mut_seed2
    signoff run signoff/lathe_ras.toml --only mutants --seed 3 -j 4 --out build/signoff/mut_seed3

The table gives the caught mutants of each draw, with the bars in the
headings.

===========================  ==============  ==============  ==============  ==============
Draw                         All, release    All, new        Control,        Control, new
                             bench (26/30)   bench           release bench   bench (14/20)
===========================  ==============  ==============  ==============  ==============
seed 1 (run V1)              28 of 30        29 of 30        19 of 20        20 of 20
seed 2                       22 of 30        24 of 30        18 of 20        19 of 20
seed 3                       25 of 30        26 of 30        17 of 20        17 of 20
===========================  ==============  ==============  ==============  ==============

The new case caught 102 and 29 of seed 1, the search mutants 23 and 24 and
the compare of entry 121 (97) of seed 2, and the high address lines caught
mutant 1 of seed 3, a stuck address bit 28 at ``sch_cmd_addr``. The
design, testbench and coverage checks passed with the twelve runs:

    signoff run signoff/lathe_ras.toml --only design,bench,coverage --out build/signoff/bench_s4 -j 4
    SIGNOFF PARTIAL lathe_ras (not signed off): 3 passed

=====================================  ==============  ==============
Figure                                 Release 1.0     New bench
=====================================  ==============  ==============
Bench runs passing                     12 of 12        12 of 12
Simulation of the twelve runs          7.5 s           10.3 s
``count_drain`` alone                  2.2 s           4.4 s
Line coverage                          100.0%          100.0%
Branch coverage                        98.67%          98.67%
=====================================  ==============  ==============

The simulation time is the command's ``rtl_simulation_s``, and the time of
``count_drain`` its own wall time. The new figures were taken beside a
mutants run on the same machine, the release figures in run V1.

Survivors
---------

The survivors on the new testbench, with their cause. Run M3
(runs/mutants_m3.rst) later gave the causes of those marked not analysed,
and new tasks of the testbench kill six of them.

=====  =======  ======================================================  ================================================================
Seed   Mutant   Change                                                  Cause
=====  =======  ======================================================  ================================================================
1      23       runner reads entry 9 for entry 73                       seen only if entry 73 alone holds 11 or more when a mate of its
                                                                        group is drained first, so that it can only come through the
                                                                        runner; the plan found no such state in 4000 pairs at four phases
2      1        lane B's slot release also frees lane A's slot          not analysed
2      4        ``request_seen_q`` stuck at 1                           by inspection the request tag changes with every COUNT request,
                                                                        so the seen bit matters only for a request that starts without a
                                                                        new tag; not analysed further
2      12       one node of lane A's free-slot tree inverted            not analysed
2      17       clk_cfg multiplexer select held at 0 at its inverter    changes the divider bypass of shift mode only, which no run of
                                                                        this testbench enters
2      18       scrub slot freed by every lane B free                   not analysed
2      27       reset value of one ``first_value_q`` reads 2            by inspection, one drain slot after ``rst_n`` drains an empty
                                                                        entry and writes a zero count to a word that reads zero, in the
                                                                        quiet window, so no port changes
2      103      read slot taken in both phases of slot 7                seen only for a COUNT request that first appears in the second
                                                                        cycle of slot 7 while a drain writes the memory; not analysed
3      20       clk_cfg multiplexer input held at 0                     shift-mode clock input only, as 17 of seed 2
3      22       count memory clocked on the falling edge                not analysed
3      27       one first-stage compare ignores bit 2                   changes the drain order in one group, and only while a count
                                                                        compared there has bit 2 set; no case met it during a hold
3      30       flag compare of entry 243 reads entry 115               entry 243 is in rank 7, which the case keeps clean; a pass with
                                                                        another rank as filler would reach it
3      90       rank total takes lane B increments of every rank        not analysed; needs a threshold test with corrected lines of
                                                                        other ranks on lane B
3      102      ``h1_fill`` held at 1                                   not analysed
3      105      rank total misses lane A increments                     not analysed; as 90
=====  =======  ======================================================  ================================================================

Not checked
-----------

The gate-level runs of the sign-off command (gatesim) were not run with the
new case, which runs the netlists for about 3,000 more cycles than before.
Seed 2 still misses the bar of the all draw (24 of 30). The survivors marked
not analysed need their own cases, and the timing check of the new case
rests on the bench's copy of the search, which follows the RTL's order for
equal counts.

Release 1.1
-----------

The mutants check of the 1.1 configuration, on the patched RTL and the 1.1
bench, ran with the default seed:

    signoff run signoff/lathe_ras_eco.toml --only mutants -j 6 --out build/signoff/mut_eco

It caught 29 of 30 and 19 of 20 (bars 26 and 14) in 26 minutes. Four of
the 50 mutants fell on the new logic, and three of them were caught: a
rank compare of the device log (``ecc``... caught by ``phase_sync``), the
copy-error term of ``a_error`` and the device update's enable. The fourth,
mutant 92, survives: it holds the register block's clear toggle out of its
reset. After ``rst_n`` the toggle may then differ from the log's seen flop,
and one clear acts at the first clk_core edge after the release, on logs
that the reset has just emptied, in the quiet window in which no line is
logged. No port sees it. The other survivor, mutant 24, is a constant bit
of the runner search in ``ras_spare``, of the kind described above.
