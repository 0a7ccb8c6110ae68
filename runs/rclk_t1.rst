.. ----------------------------------------------------------------------------
.. rclk_t1.rst  rclk_a insertion delay on the release layout
.. ----------------------------------------------------------------------------

====================================================
Run T1: rclk_a insertion delay on the release layout
====================================================

On the release layout (run V1), rclk_a reaches lane a's capture flops
119.9 ps after its pin at SS, 0.1 ps inside the 120 ps target, while rclk_b
reaches lane b's in 109.6 ps and run F4 had 99.9 ps on the 1.37 to 1
outline. The tree was read on the final database with the extraction of the
hold repair stage, one corner per session, as the per-lane report reads it.
That extraction gives the release figures exactly. Arrivals are late
arrivals at SS.

1 Cause
=======

No repair cell sits on the tree or on the port's net. The port drives one
load, the root buffer. Each of the 23 tree cells (root, two branches, 15
leaves and five FIFO macro copies) comes from the clock tree stage, with
the same master in the clock tree, routed and final databases. Only the
macro copies moved, by less than 1 um, when the routing stage legalized.
The hold repair stage moved rclk_a from 119.7 ps (routed layout) to
119.9 ps through rerouted neighbouring wires. The gap to lane b was
already there when the tree was built. The clock tree stage's own estimate
was 109.2 to 110.9 ps for rclk_a and 93.3 to 95.0 ps for rclk_b.

The latest path of each lane is given below, level by level. Wire is the
routed length of the net that a level drives, and its delay is taken to the
next pin on the path.

=====  ======================  ========  ================  ========  =======  ======  ======  =====
Lane   Level                   Master    Place (um)        Input ps  Cell ps  Wire    Loads   Wire
                                                                                um              ps
=====  ======================  ========  ================  ========  =======  ======  ======  =====
a      pin rclk_a              port      57.65, 0.00       0.0       n/a      24.2    1       20.7
a      clkbuf_0_rclk_a         BUFx16f   38.93, 5.40       20.7      27.0     76.4    2       4.9
a      clkbuf_1_1__f_rclk_a    BUFx12f   85.59, 1.62       52.7      25.3     86.8    11      2.7
a      clkbuf_leaf_10_rclk_a   BUFx8     85.48, 3.78       80.7      36.7     30.4    28      2.5
a      capture_data_q[217]     flop      81.54, 5.40       119.9
b      pin rclk_b              port      170.26, 0.00      0.0       n/a      14.3    1       16.1
b      clkbuf_0_rclk_b         BUFx16f   179.71, 4.86      16.1      27.8     107.5   4       5.7
b      clkbuf_2_2__f_rclk_b    BUFx12f   200.12, 11.34     49.6      24.7     65.2    6       5.1
b      clkbuf_leaf_9_rclk_b    BUFx6f    183.87, 5.94      79.3      28.6     40.9    15      1.7
b      capture_data_q[222]     flop      184.73, 18.36     109.6
=====  ======================  ========  ================  ========  =======  ======  ======  =====

Of the 10.3 ps between the lanes, the leaf cell takes 8.1 ps and the port
net 4.6 ps, and the rest of the path is 2.4 ps faster in lane a. Three
features of lane a's tree cause this.

- The leaves are BUFx8, where lane b's are BUFx6f. Lane a's 15 leaves take
  33.6 to 36.7 ps at 29 to 32 ps of input slew and 11 to 16 fF of load.
  Lane b's leaves at about the same slew and load take 27.5 to 28.9 ps.
- The root stands 19 um west of its pin. The port is modelled as driven by
  a BUFx2, so its 24.2 um of wire costs 4.6 ps more than lane b's 14.3 um
  and gives the root an input slew of 45.6 ps (36.5 ps in lane b). The
  rows of the flop band at the pin hold no free site for it (section 2).
- The root drives two branches, each with 87 to 90 um of wire, 9 or 11
  loads and 22 fF. Lane b's four branches have 41 to 65 um, 4 to 6 loads
  and 11 to 19 fF. Lane a's leaves therefore see 29 to 32 ps of input slew,
  against 18 to 31 ps in lane b.

The lane's FIFO macro clock pins hang on the branch nets through copies of
their nearest leaf, which are BUFx8 as well. They see their edge at
121.2 ps (macros 0 and 1) and at 125.9 to 126.6 ps (macros 2 to 4), against
111.7 to 119.7 ps in lane b. The records give F4's insertion (99.9 ps) but
not its tree, so its levels cannot be compared. The earlier tree runs C1
and C2 had 96.7 and 103.3 ps on placement parasitics.

2 Fix
=====

Two mends, trials A and B, were tried on a copy of the release layout. Each mended cell was
changed with every other cell locked and then legalized. The fillers were
refilled, the nets of the mended cells were routed again incrementally, and
the layout was extracted with the flow's rules. The mend is the procedure
``mend_read_clock`` in flow/eco/rclk_mend.tcl. It finds the root as the one
buffer on the port's net and takes as leaves the tree buffers that drive
only register or macro clock pins.

- Trial A moved the root to its pin and gave the leaves and macro copies BUFx6f.
  With the band full, the legalizer put the root 22 um from the pin, at
  (64.69, 16.20) in the channel between two FIFO macros. The port net grew
  to 27.0 um and the root net to 100.1 um, and rclk_a went to 132.1 ps. The
  move was dropped.
- Trial B resized in place, with a BUFx12f root and BUFx6f for the 15 leaves and
  five macro copies. The cells only grow narrower, so none moved. The 24
  touched nets were routed again with no overflow, no router violation and
  no antenna violation.

Before routing, sizes alone were tried on the release wires. The best
combination was trial B's, at 115.2 ps. The other combinations of root,
branch and leaf masters from BUFx6f to BUFx24 gave 115.3 to 129.4 ps.
Larger leaves and branches load the net above them with more input
capacitance, which takes back what their drive gains. After routing, trial B's root net is 86.2 um long (it was 76.4 um)
and rclk_a is 116.8 ps. The leaf delay falls to 28.6 to 32.4 ps. The leaf
inputs still see their edge at 81.4 to 85.3 ps, so no leaf size brings the
lane to 110 ps.

The per-lane report gave the figures below (ps) before and after trial B.

======  ==================  ==================  =========  ===========  ===========
Corner  rclk_a ins / skew   rclk_a ins / skew   rclk_b     spread a     spread b
        V1                  trial B             V1, B      V1, B        V1, B
======  ==================  ==================  =========  ===========  ===========
SS      119.9 / 6.7         116.8 / 4.4         109.6      55.6         49.6
TT      88.9 / 6.2          86.7 / 4.5          81.6       38.2         35.3
FF      72.6 / 6.2          71.2 / 5.0          66.7       28.4         27.0
======  ==================  ==================  =========  ===========  ===========

The clk_core figures moved by at most 0.1 ps, and the worst clock pin slew
stayed at 49.0 ps at TT. In the flow's own timing both layouts give the same worst slacks:

    SS  setup    43.3 ps  hold    30.8 ps
    FF  setup   223.1 ps  hold    11.9 ps
    shift SS  hold    29.0 ps
    shift FF  hold     6.6 ps

Within the rclk_a path group, hold at FF in shift mode fell from 12.2 to
9.9 ps (``u_rd_lane_a/capture_data_q[126]`` from its PHY input). Lane a's
FIFO macros now see their edge at 121.8 to 124.8 ps.

Trial B leaves 3.2 ps of margin at SS, not the 10 ps that were sought. Reaching
110 ps needs a new top for lane a's tree at the clock tree stage: room kept
for the root in the band at the pin, and four branches as in lane b, whose
top brings the leaf inputs to 74 to 81 ps. That is a change of the tree
stage and of the release layout, and was not made here.

3 Not checked
=============

* The sign-off command did not run on trial B. Its own extraction, with its cut
  resistances, was not made, and the figures above rest on the flow's
  extraction.
* DRC and LVS of trial B's layout, the scan shift flush of its netlist and
  equivalence did not run. The leaf and root swaps keep the function, and
  the router reported no violation.
* The hand-off views were not rebuilt from trial B.
* A new tree for lane a was not tried.

4 Outcome
=========

Trial B is applied in the release 1.1 ECO stage (flow/7_eco_insert.tcl),
which resizes the same 21 cells in place on the routed 1.0 layout. The
target of 110 ps needs a new top for lane a's tree, which is left for the
next full build of the layout and listed in the README.
