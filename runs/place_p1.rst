.. ----------------------------------------------------------------------------
.. place_p1.rst  First placement of the full netlist
.. ----------------------------------------------------------------------------

===============================
Run P1: first full placement
===============================

The first synthesized netlist (66,743 cells, 15,006 flops, depth 32) was
taken through the floorplan and placement stages at 4 threads, with the
functional constraints plus the clock-mux arc that the constraints later
took in (commit d182040). Floorplan took 9 s and placement 2 min 9 s.

The outline came out at a core of 223.29 x 156.87 um (56.0% starting
utilization) in a die of 226.53 x 160.11 um. The least core height of
156.7 um, set by the lane's edge stack, gave an aspect of 1.41.

The worst paths at SS after placement were these.

==========  ===================================================  ===========
Slack (ps)  Path                                                  Cause
==========  ===================================================  ===========
-104.5      u_lane_ctl_a/queue_head_q -> side_tag_q, line_tag_q   RTL, 24 levels
-53.8       u_wbuf_a/u_ram/u_macro -> u_rs_enc_a/data_q           macro distance
-37.9       u_spare/pending_q -> group_index_q                    RTL, search
-34.8       u_cbuf_b/launch_out_valid_q -> u_rs_enc_b/data_q      select fanout
==========  ===================================================  ===========

A trial global route overflowed by 13,678 tracks, mostly on M3, M5 and M7.
Thirteen scan_en leaves missed the slew limit at a fanout of 24.

The order-queue lookup was pipelined in the lane control, the count search
shortened, and the scan_en tree rebuilt (run P2). The SDC took in the
clock-mux arc, without which check_setup stopped the floorplan stage.
