.. ----------------------------------------------------------------------------
.. eco_x8.rst  ECO runs on the amended 1.1 plan
.. ----------------------------------------------------------------------------

==================================================
Runs X8 to X10: log stage and leaf buffer copies
==================================================

Run X7 missed setup by 228.1 ps at SS in the error log and missed the clock
pin slew and clk_core skew limits on leaves loaded by new flops
(runs/eco_x1.rst). The plan was amended with a log stage and copies of
leaf buffers (specification, sections 2.10 and 13; design review, section
4). X8 to X10 ran the ECO stages on release run V1's layout with the
patched RTL of the amendment, taken from a scratch tree and synthesized on
its own, at 8 threads. Their figures are the flow's own unless marked.

1 Runs
======

X8 staged 90 flops, the lanes' conditions and data and also the scrubber's
line and W, and copied leaf buffers at the centres of their groups. Setup
moved to the clear path: the clk_core clear of the logs read the clk_cfg
write address decode, launched about 100 ps late by the clk_cfg tree.

::

    u_csr/write_address[3]  QN        503.4 ps  (clk_cfg tree 316.7 ps)
    eco_cell_616 AND4x1               871.2 ps
    load_slew57278 BUFx12f            1137.0 ps  (fanout 39)
    u_err_log/error_addr_q[18]/D      1360.6 ps, required 1163.7 ps

X9 took the review's findings (32 stage flops, W and the scrubber's line
read directly, copies beside their leaf buffers, direct clock pins only
within 5 um) and 18 clk_cfg flops for the bits to clear (DR-44). Setup
fell to -36.6 ps, on the copy address behind W's low bits, where
INVx1 and AO332x1 copies drove 14 to 15 fF. The repair resized one cell:
the stage locked every cell, the new ones too, and the resizer leaves a
locked cell's size alone.

X10 repeated X9's repair with only the 1.0 cells locked. The resizer then
sized 12 cells for setup and 30 for hold, and setup came to +19.8 ps.

======================  ==========  ==========  ==========
Figure                  X8          X9          X10
======================  ==========  ==========  ==========
new registers           245         205         205
cells added             1,711       1,719       1,712
cells resized (1.0)     21          21          21
leaf buffer copies      36          24          24
func SS setup, ps       -196.9      -36.6       +19.8
func FF hold, ps        +6.8        +10.8       +10.8
shift FF hold, ps       +6.0        +6.8        +6.8
======================  ==========  ==========  ==========

2 Sign-off checks on X10
========================

The sign-off command's slack, electrical and clocks checks were run on
X10's final layout with a scratch copy of the ECO configuration that
names X10's files (``--only slack,electrical,clocks``, 4 jobs). All three
pass:

::

    PASS  electrical   13 of 13 items passed, 894 s
    PASS  slack        39 of 39 items passed, 897 s
    PASS  clocks       25 of 25 items passed, 3648 s
    figures: period_ns=1 setup_slack_ns=0.042133 hold_slack_ns=0.007318

The worst setup path, +42.1 ps at SS, runs from W's flop
``u_spare/boundary_q[0]`` to the host's H1 registers, where 1.0 had +45.7
ps: the logs' loads on W cost the boundary compare about 4 ps (DR-42).
The worst hold, +7.3 ps at FF, is the 1.0 mesh input path to
``u_host/h0_cmd_q``. The clock pin slew at TT is 47.4 ps, and the port
skew of clk_core 10.1 ps at SS. The per-lane report on X10 gives clk_core
insertion 278.8 ps and skew 31.9 ps at SS (X7: 299.8 and 222.4 ps), and
a pin slew of 49.1 ps at TT (X7: 106.1 ps). Of the 24 copies, at most six
hang on one parent net.

3 Run X11
========

X11 ran the committed patch (c1238e4) through ``make RELEASE=1.1
finish``. Its patched netlist and final DEF are byte for byte X10's
(SHA-256 a8c968d7... and d3a07ab8...), so X10's sign-off figures hold for
it. Commit 410b7cf then changed only the stage report, to name the patched netlist.

4 Not checked
=============

* X8 to X10 used the amended RTL from a scratch tree, before its bench
  was final. The committed patch and the stages were run again as X11.
* Only slack, electrical and clocks were run on X10, not a whole sign-off.
