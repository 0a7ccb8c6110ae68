.. ----------------------------------------------------------------------------
.. mutants_m3.rst  Causes and tests for the survivors of seeds 2 and 3
.. ----------------------------------------------------------------------------

==================================================
Run M3: survivors of seeds 2 and 3
==================================================

Run M2 left survivors of the mutant draws with seeds 2 and 3 whose cause
was not analysed (runs/mutants_m2.rst). The two draws were run again on the
testbench of commit 3531aa4 and gave the same survivors and caught counts:
1, 4, 12, 17, 18, 27 and 103 for seed 2, and 20, 22, 27, 30, 90, 102 and
105 for seed 3. The changes below are the command's own wording,
shortened. Four of them differ from the wording of the M2 table: mutant 18
of seed 2 holds the whole lane b term of ``scrub_slot_free`` at 1, so the
slot reads as freed in every cycle, mutants 90 and 105 of seed 3 act only
in the branch that adds 2 when both lanes count in the same cycle, and only
in rank 3's instance of the loop over ranks, and mutant 102 of seed 3 drops
the valid and write terms of ``h1_fill`` rather than holding it at 1.

1 Survivors
-----------

The survivors on the testbench of commit 3531aa4, with their cause:

=====  =======  ======================================================  ================================================================
Seed   Mutant   Change                                                  Cause
=====  =======  ======================================================  ================================================================
2      1        ``h1_lane`` stuck at 0 in ``slot_release_a``, so        Seen only when a lane b write that is already filled meets its
                every slot release also frees ``h1_slot_q`` in          line in the copy window (it merges and gives its slot back) while
                lane a                                                  lane a's slot of the same number holds a write whose order entry
                                                                        has not gone. No run gives a lane b release at all (migrate_race
                                                                        gives two, both on lane a, where the mutant acts as the design).
2      4        ``request_seen_q`` stuck at 1                           Equivalent. ``count_req_valid`` rises only at the clk_cfg edge at
                                                                        which ``count_id_q`` steps (both under ``count_issue`` with
                                                                        ``axi_live``), so the first cycle of every request already has a
                                                                        tag other than ``request_seen_id_q``, and after rst_n the clk_cfg
                                                                        side leaves reset later than the spare.
2      12       ``node_valid[9]`` of ``u_host.u_slots_a`` inverted      Slots 18 and 19 of lane a read as taken while either is free, so
                (the pair of slots 18 and 19)                           once slots 0 to 17 are taken the search skips them, and they are
                                                                        never used: lane a has 29 host slots, not 31. Only the back
                                                                        pressure changes, and the workload's pressure phase printed 29
                                                                        slots for lane a without checking the figure.
2      17       clk_cfg multiplexer select held at 0 at its inverter    changes the divider bypass of shift mode only, which no run of
                                                                        this testbench enters (as in M2)
2      18       lane b term of ``scrub_slot_free`` stuck at 1, so       The patrol reads on while its write-back still waits for its
                ``LAUNCH`` always ends after one cycle                  order entry, which harms only if the next corrected line lands in
                                                                        the same lane's slot 31 first. Every run's scrub limit gives an
                                                                        even number of lines per rank, so scrub lines alternate lanes and
                                                                        the held write-back has gone before the patrol is back on its lane.
2      27       reset value of one ``first_value_q`` reads 2            by inspection, one drain slot after ``rst_n`` drains an empty
                                                                        entry and writes a zero count to a word that reads zero, in the
                                                                        quiet window, so no port changes (as in M2)
2      103      ``phase_q`` stuck at 0 in ``read_slot``, so slot 7      A request first seen in the even cycle of slot 7 is read at once
                is a read slot in both its cycles                       in the odd cycle, while the drain of that slot writes the memory,
                                                                        and returns the drained word's stored count. In every run the
                                                                        clk_cfg edges put the first cycle of a count request in the odd
                                                                        cycle (921 requests, none even), because no run reads counts after
                                                                        a phase_sync pulse or reset that moves clk_cfg against the slots.
3      20       clk_cfg multiplexer input held at 0                     shift-mode clock input only, as 17 of seed 2 (as in M2)
3      22       count memory clocked on the falling edge                Equivalent at zero delay. The macro's inputs come from clk_core
                                                                        flops, static mode pins and its own read data of the cycle before,
                                                                        so the falling edge samples what the next rising edge would, and
                                                                        the read data is used only in the next cycle, in which the macro
                                                                        does no read.
3      27       one first-stage compare ignores bit 2                   changes the drain order in one group, and only while a count
                                                                        compared there has bit 2 set; no case met it during a hold (as in
                                                                        M2)
3      30       flag compare of entry 243 reads entry 115               entry 243 is in rank 7, which the case keeps clean; a pass with
                                                                        another rank as filler would reach it (as in M2)
3      90       ``b_rank_q == rank`` stuck at 1 in rank 3's             Needs a lane a line of rank 3 and a lane b line of another rank
                both-lanes branch of ``rank_total_q``, so rank 3        counted in the same cycle, and then a threshold near rank 3's
                takes 2 when lane a counts for it and lane b for any    total. Such cycles occur only in count_storm and count_drain,
                rank                                                    where rank 3's threshold stays 0xFFFF. In migrate, the only run
                                                                        with a threshold for rank 3 (2), its total comes out exact.
3      102      ``h1_valid_q & h1_write_q`` stuck at 1 in ``h1_fill``   Equivalent. ``h1_state_q`` enters ``WRITE_FILL`` only by
                                                                        ``slot_alloc`` on a valid write, and ``h1_accept`` stays low while
                                                                        it is there, so that write stays in H1 until the state moves on
                                                                        to ``WRITE_FILLED``; every accept and reset load ``WRITE_NEW``.
3      105      ``a_rank_q == rank`` stuck at 0 in rank 3's             Two rank 3 lines counted in the same cycle add 1 instead of 2.
                both-lanes branch of ``rank_total_q``, so such a pair   Such pairs are many in count_storm and count_drain, where rank 3's
                of rank 3 lines adds 1                                  threshold stays 0xFFFF. In migrate rank 3 crosses its threshold of
                                                                        2 in the same cycle as without the mutant.
=====  =======  ======================================================  ================================================================

2 Directed tests
----------------

Each cause that names a stimulus was checked by a directed test, added
to the testbench of release 1.0. It changes
``tb/lathe_ras_tb.sv`` (a per-lane hold of host write entries,
``sch_host_write_hold``, cleared by ``default_policy``) and
``tb/lathe_ras_tests.svh`` (the tasks below). No run is added, so the design
description's list of twelve runs stays as it is.

The table below gives each new task, the run that calls it and what it
kills. Every mutant was applied by hand to its own copy of ``rtl/`` and run
in the simulator with its seeds 1, 2 and 3.

===========================  ============  ========  =====================================================================
Task                         Run           Mutant    First failure with the mutant, simulator seed 1
===========================  ============  ========  =====================================================================
``merge_after_fill``         migrate_race  2: 1      write tag 010 on lane 0 reused before its order entry
``every_write_slot``         workload      2: 12     only 29 of 31 writes of lane 0 reached the scheduler while it held
                                                     every write
``scrub_held_writeback``     scrub         2: 18     patrol read 12 more lines while its write-back waited for its order
                                                     entry
``count_reads_other_phase``  count_storm   2: 103    COUNT 136 reads 52 at the other clk_cfg phase while rank 3 drains,
                                                     model 33
``rank_totals``              count_drain   3: 90     STATUS with each rank's threshold equal to its total reads 00000800,
                                                     expected 00000000
``rank_totals``              count_drain   3: 105    STATUS with each rank's threshold one below its total reads
                                                     00007700, expected 00007f00
===========================  ============  ========  =====================================================================

``merge_after_fill`` sweeps six distances from the copy front. On the
unmutated RTL three of its six rounds gave a lane b slot release after a
fill, with lane a's slot of that number taken (a scratch probe counted
them). ``rank_totals`` sets each rank's threshold equal to the model's total
after count_hold and then one below it, with the spare disabled and moved to
rank 7, and compares the pending bits of STATUS after each step. A first draft set even ranks one below and odd ranks equal
to their total, and so missed mutant 105, which undercounts rank 3 alone,
in the command's seed 3 run (the hand-made copy had killed it only because
the mutant had been applied to every rank). The table gives the final version.

3 Runs
------

The commands below were run from the root of a clean clone of commit
3531aa4, one sign-off run at a time, with ``-j 3``.

::

    signoff run signoff/lathe_ras.toml --only mutants --seed 2 -j 3 --out build/signoff/mut_seed2
    signoff run signoff/lathe_ras.toml --only mutants --seed 3 -j 3 --out build/signoff/mut_seed3
    signoff run signoff/lathe_ras.toml --only bench -j 3 --out build/signoff/bench_tasks
    signoff run signoff/lathe_ras.toml --only mutants --seed 2 -j 3 --out build/signoff/mut_seed2_tasks
    signoff run signoff/lathe_ras.toml --only mutants --seed 3 -j 3 --out build/signoff/mut_seed3_tasks

The first two ran on the testbench of 3531aa4 and the last three with the
new tasks added. The last three were run twice, and the figures are
those of the final tasks. The first draft of ``rank_totals`` gave 27 of 30
and 20 of 20 for seed 2, and 26 of 30 and 18 of 20 for seed 3, with mutant
105 surviving. The caught counts are the following, with the bars
in the headings.

==========  ==================  ==================  ==================  ==================
Draw        All, 3531aa4        All, new tasks      Control, 3531aa4    Control, new tasks
            bench (26/30)                           bench (14/20)
==========  ==================  ==================  ==================  ==================
seed 2      24 of 30 (FAIL)     27 of 30            19 of 20            20 of 20
seed 3      26 of 30            26 of 30            17 of 20            19 of 20
==========  ==================  ==================  ==================  ==================

On the bench of 3531aa4 the command proved mutant 0 of each seed and control
mutant 109 of seed 2 equivalent, and set aside 19 and 20 (seed 2) and 19 and
21 (seed 3) as changes of idle RAM pins or scan mode. Seed 2 took 1009 s and
seed 3 948 s. With the new tasks the bench check passed all 17 items in 371 s
(read latency 11 cycles, 2000 lines in 2000 cycles).

The causes rest on the RTL and on scratch runs in the simulator (seed 1, all twelve
runs) with probes added to a copy of the testbench. The probes gave the
figures quoted above, and also found the three rules behind the equivalent
mutants held in every cycle of the twelve runs: ``h1_state_q`` was
``WRITE_FILL`` only with a valid write in H1, no count request started with
its previous tag, and the count memory did no read in any of the 14,910
cycles that used its read data.

4 Not run
---------

The equivalence of mutant 4 of seed 2 and mutants 22 and 102 of seed 3 is
argued from the RTL and was not proved by any tool. Mutant 22 is
equivalent only at zero delay: in a layout the falling-edge clock would add
half-cycle paths into and out of the macro. The gate-level runs (gatesim),
coverage and the other sign-off checks were not run with the new tasks in this run. The
hand-applied copies of the mutants ran in the simulator only; in Verilator the
mutants ran only within the command's draws. The seed 1
survivors and mutants 17, 27 of seed 2 and 20, 27, 30 of seed 3 were not
analysed again here; their causes are those of run M2. ``merge_after_fill``
depends on the copy front's timing, and only three of its six rounds give
the release that mutant 1 needs, so a change of the copy engine's rate could
leave it with none. The task does not report that case itself.
