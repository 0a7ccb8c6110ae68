.. ----------------------------------------------------------------------------
.. signoff_f3.rst  Whole sign-off run on the frozen RTL, recorded
.. ----------------------------------------------------------------------------

=================================================
Run F3: whole sign-off run on the frozen RTL
=================================================

``make finish`` rebuilt the layout from the frozen RTL of commit a692295
with the flow of commit 28ca267. The synthesized netlist and the final DEF
were equal, byte for byte apart from the DEF's header, to those of run F2.
The sign-off command then ran every check, in both modes at SS, TT and FF,
in 74 minutes at 8 jobs, and wrote its main figures to runs/signoff.csv:

    signoff run signoff/lathe_ras.toml --record -j 8 --out build/signoff/full

The verdict line:

    SIGNOFF FAIL lathe_ras (not signed off): 27 passed; failed: gatesim,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures are rows of the pending list that the run made stale:
"nothing fails under the pending row lathe_ras:gatesim: remove the row",
and the same for record. Every check of the design passed, the bench on the
synthesized and the final netlists from three random starts and from all
ones included. The two rows are removed from the pending list.

Lines of the report:

    PASS  slack     setup/func/SS: 0.041273 ns (at least 0),
                    u_wbuf_a/u_ram/u_macro/rd_out[217] to u_rs_enc_a/data_q[317]$_DFF_P_/D
    PASS  slack     hold/func/FF: 0.008448 ns (at least 0),
                    u_host/skid_wdata_q[76]$_DFF_P_/QN to u_sched/a_context_kind_q[4][0]$_DFFE_PP_/SI
    PASS  slack     hold/shift/SS: 0.031211 ns (at least 0)
    PASS  clocks    slew/func/TT: 48.624 ps (at most 60); 0 of 15018 pins over
    PASS  ir        drop/VDD: 1.2674 % (at most 2), 8.87 mV at hold20295 (217.269, 156.87)
    PASS  ir        drop/VSS: 1.5774 % (at most 2), 11 mV at u_rd_lane_b/u_fifo_ram_4/u_macro
    PASS  power     total: 142.5 mW on the run test=workload, mode func, corner TT
    PASS  coverage  lines 100 % (at least 90), 956 of 956 covered
    PASS  coverage  branches 98.655 % (at least 90), 440 of 446 covered
    PASS  mutants   all 100 % (at least 85), 30 of 30 caught
    PASS  mutants   control 95 % (at least 70), 19 of 20 caught
    PASS  drc       ran 258 rules (the deck ran on 75 of the die's 374 windows)
    PASS  lvs       7 of 7 items passed

The figures agree with run F2 on the same layout, but for the power, which
follows the workload: the bench's workload run was extended between the two
runs, and the power fell from 143.36 to 142.46 mW.

The own scripts ran on this layout: the scan shift flush passed all 20
chains of the final netlist, with its six bad inputs caught. The per-lane
report and the hand-off views were made on the identical layout of run F2
(build/views/lane_report.rpt), with every lane figure met at SS, TT and FF.

Not checked: DRC on the 299 windows the deck did not sample; the surviving
mutant (rtl/ras_spare.v:149, one pending-count compare of any_full stuck at
0) has no test that catches it.
