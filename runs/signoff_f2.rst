.. ----------------------------------------------------------------------------
.. signoff_f2.rst  Sign-off of the layout and timing groups after the fixes
.. ----------------------------------------------------------------------------

=================================================
Run F2: layout and timing groups after the fixes
=================================================

The misses of run F1 were fixed in the flow and the constraints (commits
3c4ed93, 9ce035e and 28ca267), and the layout was built again from
synthesis at 4 threads: floorplan 10 s, placement 92 s, clock trees 289 s,
routing 278 s and the finishing stage 35 s (runs P6, C3 and R2 of the run
table). ``make finish`` on the committed files gave the same DEF, byte for
byte apart from its header.

The sign-off command then ran every group that reads the layout or its
timing, in 72 minutes at 8 jobs:

    signoff run signoff/lathe_ras.toml -D stage=../pnr_t2/6_final --only
    placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
    parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
    structure,crossings,equiv,rtl,size

Every check passed. Those of F1's misses failed only with "nothing fails
under the pending row ...: remove the row", and the rows were removed. The
function group (bench, coverage, mutants, gatesim) and record were not run
here, because the bench was being extended at the time.

===================================  =================  ==================
Figure                               Run F1             Run F2
===================================  =================  ==================
Setup slack, worst (func SS)         +45.9 ps           +41.3 ps
Hold slack, worst                    -32.8 ps (shift)   +8.4 ps (FF)
Hold, shift mode at SS               -32.8 ps           +31.2 ps
Ports with no buffer                 670                0
Write-pin nets with two drivers      471                0
Clock-pin slew at TT                 61.2 ps            48.6 ps
Static drop VDD / VSS                5.54 / 5.22%       1.29 / 1.58%
V6 spacing markers                   5,944              0
Power on the workload                142.67 mW          143.36 mW
Cell area                            11,832 um2         11,925 um2
Placed cells (no fill or taps)       n/a                83,450
Signal wire length                   1.457 m            1.461 m
===================================  =================  ==================

Lines of the report:

    PASS  slack   hold/func/FF: 0.008448 ns (at least 0),
          u_host/skid_wdata_q[76]$_DFF_P_/QN to
          u_sched/a_context_kind_q[4][0]$_DFFE_PP_/SI
    PASS  slack   setup/func/SS: 0.041273 ns (at least 0),
          u_wbuf_a/u_ram/u_macro/rd_out[217] to u_rs_enc_a/data_q[317]$_DFF_P_/D
    PASS  clocks  slew/func/TT: 48.624 ps (at most 60)
    PASS  ir      drop/VDD: 1.2891 % (at most 2), 9.02 mV at hold20295 (217.269, 156.87)
    PASS  ir      drop/VSS: 1.5787 % (at most 2), 11.1 mV at
                  u_rd_lane_b/u_fifo_ram_4/u_macro (206.842, 21.912)
    PASS  drc     ran 258 rules (0 markers outside the 16 rules that stock
                  blocks break too; the deck ran on 75 of the die's 374 windows)

The static drop matches the estimate of run G1 (1.30% on VDD). Its worst
point on VDD moved from the FIFO band to the top rows of the north-east
corner, east of the last M7 strap. The FIFO macros still set the VSS figure.

The placed design holds 83,450 cells against 60,805 synthesized: the port
buffers (2,569), the clock trees, and the repairs of slew and of hold in
both modes.

Not checked in this run: DRC on the 299 windows the deck did not sample
(the command draws them; --seed gives others), and the function group on
the netlists of this layout.
