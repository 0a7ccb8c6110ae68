.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

=====================
Lathe-RAS layout runs
=====================

Every layout run that decided something is listed below, with the stage it
reached and its figures at SS in functional mode. Setup figures before the
clock tree are with ideal clocks and placement parasitics; overflow is that
of the trial global route at the end of placement. A figure the run did
not reach is marked n/a. Each run has a record of its own, named in the last
column.

======  =======  ===========  =======  ========  =======  ========  =====  ===========  ==============
Run     Commit   Stage        WNS ps   TNS ps    Hold ps  Overflow  DRC    Cell area    Record
======  =======  ===========  =======  ========  =======  ========  =====  ===========  ==============
S1      9e8b376  synthesis    n/a      n/a       n/a      n/a       n/a    17,681 um2   sizing.rst
P1      b08b484  placement    -104.5   -828.6    n/a      13,678    n/a    n/a          place_p1.rst
P2-v5   7de028c  placement    -89.7    -20,118   n/a      9,043     n/a    n/a          place_p2.rst
P3-r2   945e950  placement    +44.6    0.0       n/a      4,336     n/a    n/a          place_p3.rst
P3-r12  174c6e9  placement    +34.9    0.0       n/a      4,365     n/a    n/a          place_p3.rst
P4      f7e9743  placement    +43.7    0.0       n/a      972       n/a    11,049 um2   place_p4.rst
P5      2e2d9eb  placement    +69.4    0.0       n/a      984       n/a    n/a          place_p5.rst
C1      5d2d4a0  clock tree   +16.9    0.0       -16.3    n/a       n/a    n/a          cts_c1.rst
C2      4b7a454  clock tree   +37.6    0.0       +5.0     n/a       n/a    11,714 um2   cts_c2.rst
F1      22d23dd  sign-off     +45.9    0.0       -32.8    0         5,944  11,832 um2   signoff_f1.rst
R1      b88ff9d  routing      +26.7    0.0       -1.7     0         0      n/a          route_r1.rst
G1      5bfcdd3  power grid   n/a      n/a       n/a      n/a       n/a    n/a          grid_g1.rst
P6      28ca267  placement    +67.4    0.0       n/a      763       n/a    n/a          signoff_f2.rst
C3      28ca267  clock tree   +32.3    0.0       +5.0     n/a       n/a    n/a          signoff_f2.rst
R2      28ca267  routing      +34.0    0.0       +9.3     0         0      n/a          signoff_f2.rst
F2      f64fe61  sign-off     +41.3    0.0       +8.4     0         0      11,925 um2   signoff_f2.rst
F3      7fee3e8  sign-off     +41.3    0.0       +8.4     0         0      11,925 um2   signoff_f3.rst
F4      423aa11  sign-off     +41.3    0.0       +8.4     0         0      11,925 um2   signoff_f4.rst
D1      5cf9d7f  bench        n/a      n/a       n/a      n/a       n/a    n/a          drain_d1.rst
P7      8910607  placement    +39.4    0.0       n/a      0         n/a    11,232 um2   closure_k1.rst
C4      8910607  clock tree   +16.3    0.0       +6.2     n/a       n/a    11,786 um2   closure_k1.rst
C5      3389681  clock tree   +62.8    0.0       +4.1     n/a       n/a    11,619 um2   closure_k1.rst
R3      3389681  routing      +89.6    0.0       +0.7     0         0      n/a          closure_k1.rst
R4      a9f45ba  routing      +94.9    0.0       +14.4    0         0      n/a          closure_k1.rst
P8      f7807bc  placement    +49.3    0.0       n/a      0         n/a    11,321 um2   closure_k1.rst
C6      f7807bc  clock tree   +51.2    0.0       +4.7     n/a       n/a    11,714 um2   closure_k1.rst
R5      f7807bc  routing      +45.6    0.0       +6.1     0         0      n/a          closure_k1.rst
R6      f7807bc  routing      +22.2    0.0       +18.5    0         0      n/a          closure_k1.rst
E1      76306f7  ECO          +45.6    0.0       +11.7    0         0      n/a          closure_k1.rst
W1      5c0768d  release      n/a      n/a       n/a      n/a       n/a    n/a          closure_k1.rst
E2      1b96228  ECO          +43.3    0.0       +11.9    0         0      n/a          closure_k1.rst
F5      1b96228  sign-off     +45.7    0.0       +7.4     0         n/a    12,027 um2   closure_k1.rst
E3      1b96228  ECO          +41.8    0.0       +9.8     0         0      n/a          closure_k1.rst
V1      580b468  release      +45.7    0.0       +7.4     0         0      12,027 um2   release_v1.rst
T1      784a307  clock tree   +43.3    0.0       +11.9    0         0      n/a          rclk_t1.rst
M2      38b797c  bench        n/a      n/a       n/a      n/a       n/a    n/a          mutants_m2.rst
D2      784a307  DRC          n/a      n/a       n/a      n/a       0      n/a          drc_d2.rst
X1      614cb8e  ECO route    n/a      n/a       n/a      879       12410  n/a          eco_x1.rst
X6      614cb8e  ECO repair   -1629.7  n/a       -49.8    0         0      n/a          eco_x1.rst
X7      e170744  ECO          -228.1   -4511.2   +3.3     0         0      n/a          eco_x1.rst
X8      266fdd3  ECO          -196.9   -3377.5   +6.0     0         0      n/a          eco_x8.rst
X9      266fdd3  ECO          -36.6    -106.1    +6.8     0         0      n/a          eco_x8.rst
X10     6d09254  ECO          +42.1    0.0       +7.3     0         0      n/a          eco_x8.rst
X11     c1238e4  ECO          +42.1    0.0       +7.3     0         0      n/a          eco_x8.rst
M3      98e7763  bench        n/a      n/a       n/a      n/a       n/a    n/a          mutants_m3.rst
V2      3531aa4  release      +42.1    0.0       +7.3     0         0      12,233 um2   release_v2.rst
D3      3531aa4  DRC          n/a      n/a       n/a      n/a       0      n/a          drc_d3.rst
Q1      f3221e6  equivalence  n/a      n/a       n/a      n/a       n/a    n/a          equiv_q1.rst
Q2      f3221e6  record       n/a      n/a       n/a      n/a       n/a    n/a          release_v2.rst
A1      f3221e6  final        +60.2    0.0       -0.5     0         0      12,702 um2   audit_a1.rst
M4      61412bb  bench        n/a      n/a       n/a      n/a       n/a    n/a          mutants_m4.rst
N1      61412bb  bench        n/a      n/a       n/a      n/a       n/a    n/a          bench_n1.rst
L1      470e77f  final        +47.5    0.0       +10.1    0         0      n/a          repair_l1.rst
L1-eco  470e77f  ECO repair   -262.2   -6372.5   -53.2    1         n/a    n/a          repair_l1.rst
L1-1v1  470e77f  final        +48.7    0.0       +14.5    0         0      n/a          repair_l1.rst
L2      d8e5c10  final        +39.7    0.0       +1.1     0         0      n/a          repair_l1.rst
L2-1v1  d8e5c10  final        +73.3    0.0       +10.8    0         0      n/a          repair_l1.rst
L3-1v1  76c57b5  final        +64.0    0.0       +14.5    0         0      n/a          repair_l1.rst
L4-1v1  691f71b  final        +63.9    0.0       +14.5    0         0      n/a          repair_l1.rst
V4      be86768  release      +54.7    0.0       +9.6     0         0      13,029 um2   release_v4.rst
V4-1v1  7e85992  record       +82.3    0.0       +23.3    0         n/a    13,230 um2   release_v4.rst
Y1      61412bb  synthesis    n/a      n/a       n/a      n/a       n/a    n/a          probes_y1.rst
V3      039f514  release      +45.7    0.0       +7.4     0         0      12,027 um2   release_v3.rst
U4      3e91c4d  synthesis    -105.0   n/a       n/a      n/a       n/a    9,926 um2    utilization_u1.rst
L5      3e91c4d  final        +70.7    0.0       +14.1    0         0      n/a          repair_l1.rst
L5-1v1  3e91c4d  final        +46.1    0.0       +8.3     0         0      n/a          repair_l1.rst
V5      ee68e97  release      +77.1    0.0       +11.7    0         0      12,704 um2   release_v5.rst
V5-1v1  ee68e97  release      +57.6    0.0       +8.6     0         0      12,402 um2   release_v5.rst
======  =======  ===========  =======  ========  =======  ========  =====  ===========  ==============

Cell area is the placed standard-cell area without macros (synthesis area
for S1, macros included). Hold is the worst of SS and FF. For F1 to F5 and V1 the figures are the
sign-off command's, on the extracted layout, and DRC counts the deck's
markers outside the rules that stock blocks break too. For R1 and R2 the
figures are the routing stage's own and DRC counts router markers, as for
R3 to R6, E1 and E2, whose setup and hold are on the flow's extraction; for
E3 they are the sign-off command's slack check, and F5 ran the checks that
give the recorded figures on E2's layout. R6 and E3 changed only
a setting, which was not kept, and W1 stopped before the command's checks.
G1
compares power grids on one routed layout and has no timing figures. T1
resized lane a's read clock tree on a copy of V1's layout (flow's figures).
M2, M3, D2 and D3 have no layout of their own. X1 to X7 are the 1.1 ECO stage on
V1's layout, with the flow's figures: X1's DRC column is the router's
markers at its first iteration after the overflow was set aside, X6's
setup and hold are before repair (its repair route stopped on an overflow of 4
tracks), and X7's figures are after repair. X8 to X11 are the ECO stage
of the amended plan: X8 and X9 with the flow's figures after repair, on
RTL from a scratch tree; X10 with the sign-off command's slack check, run
alone; X11 is the committed patch and stage, whose layout equals X10's.
V2 is the release run of 1.1, which also rebuilt 1.0 equal to V1; its row
gives the 1.1 figures of the sign-off command. D3 drew four more DRC
samples of V2's 1.1 layout. Q1 ran the equivalence check of 1.1 on V2's layout
with raised patience, and Q2 recorded the 1.1 figure of the constrained
check on the same layout. A1 laid out the 1.1 function in full on the
current flow for the area audit of release 2.0, with the flow's figures
(hold is shift mode at FF). M4 and N1 ran the testbench alone: the
mutant cases and proofs of the third draw, and the 1.1 migrate run over
simulator seeds. Y1 tried the changes of the 2.0 plan as RTL probes in
the simulator and synthesis. V3 is the release run of commit 039f514; its
row gives 1.0's figures, and its run of 1.1 had not ended at the stop. L1 laid out the first form of the
read-lane repair in 1.0 (L1), tried the 1.1 ECO stage on it (L1-eco, its
figures before the repair that stopped) and laid 1.1 out in full (L1-1v1);
L2 built both releases of the repair's final form from a clean clone, L3
1.1 again with its port buffer of rst_n put back, and L4 with one net's
slew repaired in the hold ECO stage. The
hold of the L rows is the worst of both modes at FF, from the flow. V4 is the release run
of 1.0 (be86768) and the record run of 1.1 (7e85992), with the sign-off
command's figures; its 1.1 run had not ended at the stop. U4 is the
synthesis whose hold multiplexers take OAI22xp5 and AOI22xp5, the last of
runs U0 to U4 on the starting utilization; its row gives 1.0's estimate and
standard cells after scan replacement (1.1: -84.7 ps, 10,070 um2). L5 laid
both releases out on the U4 netlists and the locked constraints, and V5 is
the release run of both from clean clones of commit ee68e97, under the
release bars, with the sign-off command's figures.
