.. ----------------------------------------------------------------------------
.. mutants_m4.rst  Cases and proofs for the survivors left by run M3
.. ----------------------------------------------------------------------------

==================================================
Run M4: survivors of seed 3, and three proofs
==================================================

Run M3 left seed 3 of the mutant draws at 26 of 30, its bar, with mutants
27 and 30 needing cases that the testbench lacked, and argued mutant 4 of
seed 2 and mutants 22 and 102 of seed 3 equivalent from the RTL without a
proof. The mutated lines were read from the draws' own output.

=======  ====================================================================  ===================================================
Mutant   Mutated line                                                          Effect
=======  ====================================================================  ===================================================
3: 27    ``{pending_q[123][3], pending_q[123][2] & ~on[27],                    the first-stage compare of group 15 (entry 123
         pending_q[123][1:0]} > pending_q[122]``                               against 122) drops bit 2 of entry 123
3: 30    ``pending_q[{1'h1 ^ on[30], 7'h73}]`` in ``any_full``                 the flag term of entry 243 reads entry 115
=======  ====================================================================  ===================================================

1 Cases
=======

``hold_rank7`` repeats the count hold of ``count_drain`` for one entry of
each group of rank 7 (entries 225, 234, 243 and 252), with rank 0 as the
clean filler, and then reads every count against the model. The filler rank
of the hold plan became a setting, 7 by default, so the 28 cases of
``count_hold`` are unchanged, and the hold's set-up became a task of its
own. With mutant 30 applied by hand, ``count_drain`` fails in the simulator
with seeds 1, 2 and 3 and in Verilator with seed 1:

    count hold: lines counted up to 3 cycles early, so the lanes were not held while entry 243 held 11 or more

No case was kept for mutant 27. Its compare decides the winner of group 15
only while entry 123 holds 4 to 7 and entry 122 lies less than 4 below, and
that winner reaches a drain only when group 15 is not the group being
drained and beats every other group. In the hold plans the target passes 4
to 7 within about two pairs while fuller entries hold the drain. A scratch
case for every entry of group 15 passed with and without the mutant, and a
scratch copy of the bench's drain model driven with about 16,000 random
orders changed the drain order once, with no count past 4, so no hold
followed. A case needs a plan that keeps entries 122 and 123 the two
fullest, 123 at 5 to 7, while the pile is high enough for a late drain of
123 to reach 11. It was not written.

From the root of a clone with the new task, one after the other:

    signoff run signoff/lathe_ras.toml --only bench -j 3 --out build/signoff/bench_cases
    signoff run signoff/lathe_ras.toml --only mutants --seed 3 -j 3 --out build/signoff/mut_seed3_cases

The bench check passed 17 of 17 items in 458 s (2000 lines in 2000
cycles, latency 11). The mutants check with seed 3 passed in 1,008 s:

==========  ======================  ======================
Draw        Run M3 (bench 98e7763)  Run M4 (hold_rank7)
==========  ======================  ======================
all         26 of 30                27 of 30
control     19 of 20                19 of 20
==========  ======================  ======================

Only mutant 30 changed its verdict. Mutants 20, 22 and 27 and control
mutant 102 survive; mutant 0 was proved equivalent by the command, and 19
and 21 set aside, as in M3. The 1.1 patch was regenerated around the new
task with its RTL and model hunks unchanged, and its count hold check kept.

2 Proofs
========

Each of the three mutants was applied as one changed line to a copy of
``rtl/`` of commit f3221e6, whose RTL equals the draws' input, and both
copies were synthesized with the project's script. The equivalence tool
then compared the unmutated RTL's reference with the mutant's netlist in
functional mode (``scan_en`` and ``test_mode`` held at 0), from a reset of
``rst_n`` and ``axi_aresetn`` with every clock running. Only a proof
counts. On the whole design the tool gave no answer within its budget of
20 to 40 minutes for mutants 4 and 102, so those jobs were repeated with
the units outside each claim as black boxes, whose outputs are free in both designs and whose inputs are
compared. A proof with boxes holds for any behaviour of the boxed units; a
difference with boxes says nothing of the design. The jobs are in
``tools/mutants`` (tools/README.rst, section 5).

=======  =============================  =====================  ==============================================
Mutant   Units kept                     Result                 Reading
=======  =============================  =====================  ==============================================
3: 102   top, ras_clk_rst, ras_host     proved, both ways      equal to the RTL in functional mode after reset
                                        (191 s, 187 s)
3: 22    whole design                   differs (237 s)        at the count macro's clock pin, which the
                                                               mutant inverts
3: 22    as for 4, RAM as its model     no answer (1,720 s)    the model's registers are paired by name and
                                                               their clocks differ; no relation found across
                                                               the half cycle
2: 4     top, ras_clk_rst, ras_csr,     no answer (1,360 s)    synthesis drops ``request_seen_q``, and the 11
         ras_spare                                             next states that rest on it stay undecided
=======  =============================  =====================  ==============================================

Mutant 102 is therefore equivalent. Mutant 22 is not equivalent as a
netlist, since it clocks the macro on the other edge, and its equivalence
at zero delay is argued, not proved. Mutant 4 is argued, not proved.

3 Not run
=========

No mutant netlist was proved against its own RTL, so each result assumes
that synthesis kept the function. Shift mode, the reset rounds themselves
and clock or reset glitches were not compared. Mutant 102 was proved with
every unit but the host boxed, which its argument allows. The seed 2 draw,
coverage, the gate-level runs and the 1.1 mutants check were not run with
``hold_rank7`` in this run; release run V3 runs them.
