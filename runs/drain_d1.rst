.. ----------------------------------------------------------------------------
.. drain_d1.rst  Count drain rate after the RTL freeze
.. ----------------------------------------------------------------------------

==================================================
Run D1: count drain rate
==================================================

The specification calls for a drain of the fullest pending count in every
read-modify-write slot of the count memory, one slot every two cycles. Read
against it, the frozen RTL (commit 5cf9d7f) drained only every second slot
when all pending counts lay in one group of 64 of the fullest-count search.
That is the usual case of a failed device in one rank, because ranks 2k and
2k + 1 share a group. The ``count_drain`` run was added to measure it. It
marks device 6 of rank 2 failed and reads rank 2 on both lanes at full rate,
first in random order and then in the orders that pile the increments on one
bank against a drain every two and every four cycles. Each part measures a
window of 2000 cycles and then checks every count of the rank against the
model.

On the frozen RTL the run failed in its last part:

    piled up against a drain every 4 cycles: 1946 lines in 2000 cycles
    BENCH FAIL at 7693.000 ns, cycle 7688: read of line 4000a4be tag 2182:
    data differs from the model

From that line on, every read returned wrong data. A probe in a scratch copy
of the frozen RTL (not part of the project) showed the count hold in action
elsewhere too: the ``count_storm`` run, which already piled counts on ranks 4
and 5, raised one count to 11 and held the lanes for 46 cycles, with no fault
because its piles are short.

Cause
-----

The search is three stages of registers, so the candidate for a slot is
taken from the pending counts of three cycles before. The entry drained in
one slot is still in the search for the next. The last stage passed over it
by zeroing its whole group of 64, which left nothing to drain when the other
three groups were empty. One count was then drained in four cycles against
one increment a cycle. In the piled order one count passed 11, the hold
stopped both lanes for a cycle each time, and the read FIFO took up the held
halves, since the block has no flow control toward the PHY. Once the held
cycles passed what the FIFO leaves for holds (56 halves, "Lathe-RAS
specification", section 2.3), lines came back with wrong data.

Fix
---

The exclusion moved to the second stage, which now passes over the drained
entry's group of eight only. In the drain slot the fullest of that group's
other seven entries is searched from the pending counts themselves and kept
in ``runner_value_q`` and ``runner_index_q``. The last stage takes it when it
is larger than the four groups' best. The next slot therefore sees every
entry but the one just drained. The candidate's group is also kept decoded
in ``candidate_group_q``, so that the second-stage mask and the runner's
group select start from flops. Every existing register keeps its name and
function, apart from the last stage's compare with ``last_drain_q``, which is
gone.

``ras_spare`` was synthesized alone at SS, 1.0 GHz with 30 ps uncertainty and
400 ps on its ports (a setting of this check, not the project's
constraints). The slacks are the synthesis tool's estimates of the layout.

=====================================  ==============  ==============
Figure                                 Frozen RTL      Fixed RTL
=====================================  ==============  ==============
Cells                                  14,540          15,655
Registers                              2,093           2,129
Area                                   2,176 um2       2,312 um2
Worst register-to-register slack       +10.9 ps        +16.3 ps
Worst path into the new registers      n/a             +18.3 ps
=====================================  ==============  ==============

The worst register path before the fix was the first stage's (pending count
to ``first_index_q``). After it, the worst runs from ``candidate_group_q``
into the second stage. A first version that compared ``candidate_index_q``
with each group instead of the decoded register estimated +1.7 ps and 16,118
cells, and was dropped.

Results
-------

The testbench runs before and after the fix are these. The pending count
maxima come from the probe. Before the fix the run stopped at its first
fault, so its largest count is known only from the lines lost to holds.

=====================================================  =====================  =====================
Run                                                    Frozen RTL             Fixed RTL
=====================================================  =====================  =====================
``count_drain``, random order                          2000 in 2000 cycles    2000 in 2000 cycles
``count_drain``, piled against a drain every 2 cycles  2000 in 2000 cycles    2000 in 2000 cycles
``count_drain``, piled against a drain every 4 cycles  1946 in 2000, fails    2000 in 2000 cycles
``count_drain``, largest pending count                 11 or more (held)      7
``count_storm``, largest pending count, held cycles    11, 46                 6, 0
=====================================================  =====================  =====================

With the fix no run sets the count hold. The compare of one entry with 11
(``rtl/ras_spare.v``, the ``any_full`` loop, entry 66) was already a
surviving mutant, and it stays one: run by hand on a scratch copy of the
fixed RTL with that compare stuck at 0, every run passed, and piles aimed at
entry 66 over 8 to 256 entries took it to 6 at most.

Sign-off checks
---------------

The design, bench, coverage and mutants checks of the sign-off command ran
on the fixed RTL with the twelve runs:

    signoff run signoff/lathe_ras.toml --only lock,design,bench,coverage,mutants -j 4

========================================  ==============  ==============
Figure                                    Frozen RTL      Fixed RTL
========================================  ==============  ==============
Bench runs passing                        11 of 11        12 of 12
Line coverage                             100.0%          100.0%
Branch coverage                           98.65%          98.67%
Mutants caught, all (bar 26 of 30)        30 of 30        28 of 30
Mutants caught, control (bar 14 of 20)    19 of 20        19 of 20
========================================  ==============  ==============

The fix changed the draw of the first 30 mutants. Two of the new ones
survive, both in the search: the second-stage mask enabled in every cycle
instead of in drain slots alone (``drain_take`` stuck at 1), and one read
of the drained group's search taken from the entry 64 away. Each only
changes which entry a slot drains. A count read adds the pending value, so
the drain order reaches the ports only through the count hold, which no run
reaches. The control survivor is the compare of entry 66 with 11, as before.
The specification, section 2.7, states this.

Not checked here: synthesis of the whole design, the layout, equivalence and
the netlist simulations on the fixed RTL.
