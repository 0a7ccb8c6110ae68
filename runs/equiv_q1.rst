.. ----------------------------------------------------------------------------
.. equiv_q1.rst  Equivalence check of release 1.1 with raised patience
.. ----------------------------------------------------------------------------

==================================================
Run Q1: equivalence of release 1.1 at patience 4
==================================================

The sign-off command's equivalence check compares the ECO's final netlist
with the patched RTL synthesized on its own. It left registers undecided on
every run of the 1.1 configuration, and a different number each time. The
check was run once more on V2's layout with the configuration's
``patience`` raised from its default to 4, from the root of a clone of
commit f3221e6 whose build folder links to V2's, with nothing else changed:

    signoff run signoff/lathe_ras_eco.toml --only equiv -j 4 --out build/signoff/eqv_p4

It took 648 s. Its verdict was the same item open, with 33 registers left:

    OPEN  equiv        5 of 6 items passed, 648 s
            error registers: 33 of 15259 registers' next states are undecided: u_rs_enc_a.data_q[266], ...

1 Runs compared
===============

The table gives each run of the check on the 1.1 configuration, with what
its solver log shows. The solver is given a conflict limit of 50,000 on
every run, and patience scales only the wall time it is given.

=======  ==========  ==========  ==============================  =========================================================
Run      Patience    Undecided   Solver log                      Registers
=======  ==========  ==========  ==============================  =========================================================
X7       default     176         not kept                        not kept, the decoders' syndrome trees by the row of then
V2       default     97          empty, no remainder written     2 of u_rs_dec_a, 4 of u_rs_dec_b, 51 of u_rs_enc_a, 40 of u_rs_enc_b
Q1       4           33          ends with DONE, remainder kept  17 of u_rs_enc_a.data_q, 16 of u_rs_enc_b.data_q
=======  ==========  ==========  ==============================  =========================================================

In V2 the solver ran for 19 minutes beside DRC draws and was stopped by the
check's time-out before it wrote its result, so the count there rests on
the time-out. In Q1 it ran alone for 9 minutes and ended by itself, so the
33 are what the conflict limit leaves. They are these check-symbol bits of
the encoders' output registers (bits 256 to 319 hold the two check
symbols of each codeword):

* ``u_rs_enc_a.data_q``: 266, 267, 268, 274, 275, 276, 282, 283, 284, 298,
  299, 306, 307, 308, 314, 315, 316
* ``u_rs_enc_b.data_q``: 258, 259, 266, 267, 274, 275, 282, 283, 290, 291,
  298, 299, 306, 307, 314, 315

The ECO left the encoders of the 1.0 layout as they were, so the final
netlist carries 1.0's synthesis of their GF(2^8) XOR trees, while the
compared netlist is the patched RTL's own synthesis, which built the same
sums in another order. The solver finds no internal points to match between
two such trees and gives up at the conflict limit, which raised patience
does not change.

2 Outcome
=========

Not every register is decided, so the configuration keeps the default
patience and the equivalence item stays a ``tool:`` row in signoff/pending,
whose reason now gives these counts, registers and the patience tried. The
project's own proof of the final netlist against the patched RTL (``make
equivalence-eco-final``) stands in for it, as before.

3 Not run
=========

No other patience was tried, and the solver's conflict limit cannot be set
from the configuration. The 1.0 configuration, whose equivalence check
passes, was not run again here.
