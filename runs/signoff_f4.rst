.. ----------------------------------------------------------------------------
.. signoff_f4.rst  Whole sign-off run with the cleaned pending list
.. ----------------------------------------------------------------------------

==================================================
Run F4: whole sign-off run, SIGNOFF PASS
==================================================

Run F3's layout (flow commit 28ca267, RTL commit a692295) was signed off
again in full, with the pending list of commit 423aa11, from which the rows
that F3 made stale (gatesim and record) were removed. The command ran every
check in both modes at SS, TT and FF, in 89 minutes at 6 jobs beside a CI
run, and recorded its main figures:

    signoff run signoff/lathe_ras.toml --record -j 6 --out build/signoff/full2

The verdict line:

    SIGNOFF PASS lathe_ras: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal those of run F3 (runs/signoff.csv is unchanged): setup
+41.3 ps, hold +8.4 ps, power 142.46 mW, cell area 11,925 um2 in a
35,094 um2 die, 1.461 m of signal wire. The own scripts' results on this
layout are those given in run F3's record.

Not checked: DRC on the 299 windows the deck did not sample, as in F3.
