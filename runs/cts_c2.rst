.. ----------------------------------------------------------------------------
.. cts_c2.rst  Clock tree with equal write paths
.. ----------------------------------------------------------------------------

===============================================
Run C2: clock tree with equal write paths
===============================================

Run C1 left four faults: the write-bit spread at SS, hold on the wclk
ports, a stop on unread inputs at the stage's last check, and clk_cfg 152
ps after the clk_core mean. This run took the RTL of the CI run of commit
d1e88b8 (60,950 cells) through placement and the clock tree stage of commit
4b7a454 with `make lane-report`.

The causes and fixes were these.

- The write bits came from launch flops up to 35 um from their pins, in
  three Vt flavours, some behind a port buffer and some not. Each write pin
  now has one launch flop master (SDFHx1, SLVT) in the rows above it and its
  own inverter driver at the pin, and these cells are held in place through
  repair.
- The wclk ports had a minimum output delay counted from the clk_core
  register mean, while the wclk inverter hangs on a launch leaf that arrives
  slightly before it. Each port is the source of its own generated clock,
  and the PHY sees it only through the write bits, so the ports are now
  bounded from the clk_core pin.
- After the tree the mean-arrival helper adds a reference pin, and the
  layout tool then counts an input with no loads as an unconstrained
  endpoint. The stage lists the 18 unread inputs and passes them; any other
  warning still stops it.
- The divider now takes its clock from a buffer on the root net and sits
  beside the clock mux.

The per-lane report gave the figures below (ps), on placement parasitics.

======  ===================  ===================  ===================  ===========  ===========
Corner  clk_core ins / skew  rclk_a ins / skew    rclk_b ins / skew    wclk_a spr.  wclk_b spr.
======  ===================  ===================  ===================  ===========  ===========
SS      280.3 / 26.2         103.3 / 5.4          105.8 / 5.7          39.8         58.1
TT      215.8 / 25.1         77.9 / 5.2           79.4 / 4.5           29.5         42.6
FF      182.2 / 26.2         64.1 / 5.2           65.4 / 3.7           23.7         34.4
======  ===================  ===================  ===================  ===========  ===========

The worst clock-pin slew at TT is 53.4 ps against the limit of 60 ps (69.6
ps in run C1, on the divider's clock pin). After repair, setup at SS is
+37.6 ps and hold +23.2 ps; at FF setup is +214.6 ps and hold +5.0 ps, TNS 0
at both. Hold repair added 4,255 buffers, and the design area is 20,630 um2
(61% of the core). A run one corner at a time gave FF hold +2.3 ps, which
is thin.

Not run: routing and extraction, so every figure above is an estimate. The
reference register of the port budgets can be a macro clock pin in the
stage's two-corner session (about 8 ps off the mean at SS); the sign-off
command's helper picks a flop.
