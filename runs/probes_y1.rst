.. ----------------------------------------------------------------------------
.. probes_y1.rst  RTL probes of the release 2.0 area plan
.. ----------------------------------------------------------------------------

==================================================
Run Y1: RTL probes for the release 2.0 area plan
==================================================

The area plan of release 2.0 (specification, section 14) holds the 1.1
testbench as it is. Each change that the review left was tried as an RTL
probe: a scratch copy of the 1.1 RTL (commit 61412bb's RTL with the 1.1
patch applied) was changed, all twelve testbench runs were made in the
simulator with seed 1 (``migrate`` also with seeds 2 and 3), and the RTL was
synthesized with the project's script. No probe was laid out. The combined
change is kept as ``runs/probes_y1/all.diff``, against the 1.1-patched
``rtl/``; it is evidence for the plan, not the RTL of 2.0.

1 Results
=========

The table gives each probe. The saving is that of synthesis, before scan
replacement, against the 1.1 RTL's 63,541 cells, 15,259 registers and
17,960.7 um2 with macros. ``migrate`` fails on the unmodified 1.1 RTL with
seeds 1 and 3 (run N1), and a probe is judged by whether it adds a failure.

=====  ==============================================  ========================  ======  =========  =======
Probe  Change                                          Testbench                 Cells   Registers  Saving
=====  ==============================================  ========================  ======  =========  =======
P1     lane a's line to ``mesh_rsp`` from the decoder  fails ``ecc``,            n/a     n/a        n/a
       output                                          ``scrub``,
                                                       ``migrate_race``,
                                                       ``count_drain``
P2     host skid keeps the command; data parks in H0;  passes                    61,972  14,747     248.3
       ready rule
P3     location and correction in one stage, one more  passes; latency 11        62,085  14,547     268.2
       read request stage
P4     sideband kind, tag and bank looked up at the    passes                    63,248  15,107     39.0
       decoder output
P5     lane a's line register keeps the second half    passes                    63,070  15,003     93.6
P6     a clock gate per entry of the context, order    passes                    55,070  n/a        620.3
       queues, window addresses, and seven more
       groups
P7     one pending count select for drain and count    passes                    62,303  n/a        123.2
       read
P67    P6 and P7                                       passes                    54,321  n/a        720.4
PALL   P2, P3, P5 and P67                              passes                    50,887  13,775     1,284.2
=====  ==============================================  ========================  ======  =========  =======

P1's first failures show that the testbench holds the cycle from a line's
count to the mesh:

    ecc: device 2 on lane a and 7 on lane b in one cycle: register 0b0 reads 00000032, expected 00000037
    count_drain: count hold: lines counted up to 1 cycles early, so the lanes were not held while entry 2 held 11 or more

A gate on the CSR read data failed ``count_storm`` (``COUNT 128 reads 0 at
the other clk_cfg phase``), because its enable comes from a clk_core flop,
and is left out of P6. In P2 and PALL a monitor of H0's data register
checked every write in the twelve runs (2,880 writes, 523 of them parked
in the skid) and found none overwritten. PALL gives 2000 lines in 2000
cycles and 11 cycles for all 80 lines of the latency run, as 1.1 does. Its
``migrate`` failures are those of P2, which moves the host traffic's
timing and so the run from one of the two 1.1 failures to the other.

The synthesis estimates with ideal clocks are worse than 1.1's (-74 ps):
-132 ps for P3 on the merged decoder stage and -224 to -226 ps for P6 and
PALL on the context's rank lookup into the order queue, where the mapping
now uses weaker drivers. They are estimates before placement and repair.

2 Merges in PALL
================

P3 and P67 both change the lane controllers' sideband. P3 went in first and
leaves two sideband stages, and the gate of P67 (enabled by the lane's run
signal) was written over those two by hand, so it covers 58 flops a lane
instead of 87, and ``side_valid_q`` keeps its reset and enable. P2 and P67
touch other lines of the host. PALL has 230 clock gates.

3 Not run
=========

No probe was placed, extracted or signed off, and none was checked for
equivalence, scan, the four-state reset or clock gating. Only ``migrate``
ran with seeds other than 1. The directed cases that the review asks for
(section 14.7 of the specification) were not written.
