.. ----------------------------------------------------------------------------
.. audit_a1.rst  Area audit of the 1.1 function in a full layout
.. ----------------------------------------------------------------------------

=====================================================
Run A1: full layout of the 1.1 function for the audit
=====================================================

The area plan of release 2.0 (specification, section 14) rests on a full
layout of release 1.1's function on the current flow. A clean clone of
commit f3221e6 had the 1.1 patch applied to its ``rtl/``, ``model/`` and
``tb/``, and ``rtl/ras_err_log.v`` added to its design file, and was built
by the 1.0 stages in a build folder of its own:

    make build/pnr/6_final.gds

The build took 17 minutes and ended without error. Its figures, from the
flow's own reports (not the sign-off command), are these.

==============================  ==============  ==============
Figure                          A1              1.0 (V2)
==============================  ==============  ==============
synthesized cells               63,526          62,159
placed standard cells           77,349          74,568
final standard cells            92,231          84,232
final standard-cell area        12,702 um2      12,027 um2
hold buffers                    13,543          8,321
setup at SS, func               +60.2 ps        n/a
hold at SS / FF, func           +36.8 / +19.0   n/a
hold at FF, shift               -0.5 ps         n/a
router violations               0               0
==============================  ==============  ==============

The flow's last stage left shift hold at FF 0.5 ps short on its own
extraction, which the audit did not pursue, and A1 was not signed off.

1 Measurements
==============

``scripts/audit/area_audit.py`` counted cells and area by unit and kind on
A1's synthesized netlist, placed DEF and final DEF, and on V2's placed and
final DEF of 1.0 (``make audit`` runs it on a build's own layout). Each
took 6 to 15 s. Its totals equal the flow's: 63,541 instances and 15,259
flops in the netlist, 74,568 placed cells in 1.0, the hold repair counts
of the stage logs (8,321 and 13,544, one later removed) and
``report_design_area`` at each stage. Each bad input in
``tests/cases/audit/`` stops it with its own message.

The hold buffers were grouped by ``scripts/audit/hold_chains.py`` and
``hold_groups.py`` from the worst FF hold path through each chain
(``bulk_paths.tcl``, one mode a session, on the flow's extraction), and
the clock arrivals by ``clock_arrivals.tcl``, one corner a session. The
read clock trees and the floorplan were read from the DEF by
``rclk_tree.py`` and ``floorplan.py``. Section 14 of the specification
gives the results.

A synthesis of the 1.1 RTL with the register polarity left free (the
synthesis script's same-polarity rule taken out, on a scratch copy) gave
the same netlist: 63,541 cells and 17,960.7 um2 with macros.

2 Findings beyond the plan
==========================

* A1 has 5,222 more hold buffers than 1.0. Its routing stage's hold repair
  reached its 30 ps margin (7,278 buffers for 9,138 endpoints), where 1.0's
  stopped short of it and left 2,194 to the hold ECO stage.
* The shift constraints give the PHY read inputs a window of 0 to 2,000 ps,
  where the specification (section 3.3) keeps their functional window in
  shift. All 1,868 hold buffers on A1's read ports come from it. The 1.0
  and 1.1 constraints are locked and keep it.
* The repair stages time SS and FF in one session, in which clk_cfg takes
  the SS latency up to its divider at FF too, about 110 ps late. Hold was
  repaired against that edge on clk_core to clk_cfg paths.

3 Not run
=========

The sign-off command and the per-lane report were not run on A1. The
savings of the plan are estimates from these figures: no layout without
hold buffers and none of the changes of section 14 was built. Every figure
that involves a macro rests on the macros' typical-only views.

4 Tables by unit and kind
=========================

The tables below are the output of ``scripts/audit/area_audit.py`` on A1's
synthesized netlist, placed DEF and final DEF, as printed. The kinds are
abbreviated: reg registers, icg clock gates, inv inverters, buf buffers,
port port buffers, clock clock tree, hold hold buffers, repair other repair
cells, scan_en the scan enable tree.

4.1 Synthesis
-------------

The cells by unit and kind are these.

=============  ======  ===  ======  ===  =====  ======  =====  ======
Unit           reg     icg  inv     buf  clock  logic   macro  cells
=============  ======  ===  ======  ===  =====  ======  =====  ======
u_cbuf_a           41    0     287    2      0     482      1     812
u_cbuf_b           41    0     297    2      0     476      1     816
u_clk_rst           8    0       6    1      1       2      0      18
u_copy_window     530    0     140    0      0     752      0   1,422
u_csr             408    1     520    0      0     920      0   1,849
u_err_log         116    0     152    1      0     438      0     707
u_host          1,864    3   1,882    6      0   2,121      0   5,876
u_lane_ctl_a      449    0     456    2      0   1,444      0   2,351
u_lane_ctl_b      449    0     481    5      0   1,450      0   2,385
u_rd_lane_a       378    0     385    0      0     100      5     863
u_rd_lane_b       378    0     386    0      0     102      5     866
u_rs_dec_a        933    3     467    0      0   1,551      0   2,954
u_rs_dec_b        933    3     452    0      0   1,562      0   2,950
u_rs_enc_a        321    1      33    6      0   1,665      0   2,026
u_rs_enc_b        321    1      39    6      0   1,695      0   2,062
u_rsp           2,092    5   1,553    6      0     537      0   4,193
u_sched         3,118    0   3,481    0      0   4,013      0  10,612
u_scrub            92    0      92    0      0     272      0     456
u_spare         2,129    0   3,136   27      0  11,287      1  16,579
u_wbuf_a            8    0     267    3      0     282      1     560
u_wbuf_b            8    0     269    2      0     281      1     560
u_wr_lane_a       321    0     642    3      1     322      0   1,289
u_wr_lane_b       321    0     642    3      1     322      0   1,289
top                 0    0       2   24      0       5      0      31
total          15,259   17  16,067   99      3  32,081     15  63,526
=============  ======  ===  ======  ===  =====  ======  =====  ======

Their areas in um2 are these.

=============  =======  ===  =====  ====  =====  =======  =======  =======
Unit           reg      icg  inv    buf   clock  logic    macro    area
=============  =======  ===  =====  ====  =====  =======  =======  =======
u_cbuf_a          12.0  0.0   12.6   0.9    0.0     65.4  1,556.1     90.9
u_cbuf_b          12.0  0.0   13.1   0.9    0.0     65.1  1,556.1     91.0
u_clk_rst          2.7  0.0    0.3   0.1    0.1      0.2      0.0      3.4
u_copy_window    154.5  0.0    6.1   0.0    0.0     86.3      0.0    247.0
u_csr            119.1  0.3   22.8   0.0    0.0    108.8      0.0    251.0
u_err_log         33.8  0.0    6.7   0.1    0.0     50.2      0.0     90.7
u_host           543.6  0.8   83.1   2.6    0.0    247.8      0.0    877.9
u_lane_ctl_a     130.9  0.0   20.1   0.2    0.0    188.1      0.0    339.3
u_lane_ctl_b     130.9  0.0   21.2   0.5    0.0    187.7      0.0    340.3
u_rd_lane_a      110.4  0.0   16.8   0.0    0.0     11.9  1,170.4    139.2
u_rd_lane_b      110.4  0.0   16.9   0.0    0.0     12.2  1,170.4    139.4
u_rs_dec_a       272.1  0.8   20.4   0.0    0.0    226.2      0.0    519.5
u_rs_dec_b       272.1  0.8   19.8   0.0    0.0    227.8      0.0    520.5
u_rs_enc_a        93.6  0.3    1.5   1.2    0.0    270.6      0.0    367.2
u_rs_enc_b        93.6  0.3    1.8   1.0    0.0    276.0      0.0    372.6
u_rsp            610.0  1.3   78.3   2.3    0.0     77.6      0.0    769.6
u_sched          909.2  0.0  153.4   0.0    0.0    462.2      0.0  1,524.8
u_scrub           26.8  0.0    4.1   0.0    0.0     31.3      0.0     62.2
u_spare          621.0  0.0  138.2   5.5    0.0  1,291.6    351.1  2,056.3
u_wbuf_a           2.3  0.0   11.7   1.3    0.0     44.0  1,556.1     59.3
u_wbuf_b           2.3  0.0   11.8   0.9    0.0     43.9  1,556.1     58.8
u_wr_lane_a       93.6  0.0   32.8   1.0    0.1     37.5      0.0    165.0
u_wr_lane_b       93.6  0.0   32.8   1.3    0.1     37.5      0.0    165.3
top                0.0  0.0    0.2   1.7    0.0      0.5      0.0      2.4
total          4,450.7  4.5  726.5  21.4    0.3  4,050.5  8,916.3  9,253.8
=============  =======  ===  =====  ====  =====  =======  =======  =======


4.2 Placement
-------------

The cells by unit and kind are these.

=============  ======  ===  ======  ===  =====  =====  ======  =======  ======  =====  ======
Unit           reg     icg  inv     buf  port   clock  repair  scan_en  logic   macro  cells
=============  ======  ===  ======  ===  =====  =====  ======  =======  ======  =====  ======
u_cbuf_a           41    0     287    0      0      0      64        3     482      1     877
u_cbuf_b           41    0     295    0      1      0      88        4     473      1     902
u_clk_rst           8    0       7    0      2      1       7        0       7      0      32
u_copy_window     530    0     165    0      0      0     272       39     751      0   1,757
u_csr             408    1     513    0     98      0     182       28     923      0   2,153
u_err_log         116    0     149    0      0      0      32        9     438      0     744
u_host          1,864    3   1,847    0    558      0   2,027      125   2,119      0   8,543
u_lane_ctl_a      449    0     498    1      9      0     325       29   1,441      0   2,752
u_lane_ctl_b      449    0     627    0      8      0     531       35   1,415      0   3,065
u_rd_lane_a       378    0     383    0    323      0      61       32     421      5   1,598
u_rd_lane_b       378    0     384    0    325      0      45       31     424      5   1,587
u_rs_dec_a        933    3     485    0      1      0     378      102   1,551      0   3,453
u_rs_dec_b        933    3     478    0      0      0     285       98   1,561      0   3,358
u_rs_enc_a        321    1      44    0      0      0     291       26   1,663      0   2,346
u_rs_enc_b        321    1      55    0      0      0     368       21   1,695      0   2,461
u_rsp           2,092    5   1,413    0    523      0   1,090      216     537      0   5,876
u_sched         3,118    0   3,229    0     50      0   1,168      285   4,000      0  11,850
u_scrub            92    0      96    0      0      0      19        5     272      0     484
u_spare         2,129    0   3,046    0      8      0   1,960      178  11,215      1  18,536
u_wbuf_a            8    0     276    0      0      0      37        1     282      1     604
u_wbuf_b            8    0     269    0      0      0      51        0     281      1     609
u_wr_lane_a       321    0     613    0    321      1     217       22     322      0   1,817
u_wr_lane_b       321    0     616    0    321      1     251       25     322      0   1,857
top                 0    0       3    4     25      0      34       17       5      0      88
total          15,259   17  15,778    5  2,573      3   9,783    1,331  32,600     15  77,349
=============  ======  ===  ======  ===  =====  =====  ======  =======  ======  =====  ======

Their areas in um2 are these.

=============  =======  ===  =====  ===  =====  =====  ======  =======  =======  =======  ========
Unit           reg      icg  inv    buf  port   clock  repair  scan_en  logic    macro    area
=============  =======  ===  =====  ===  =====  =====  ======  =======  =======  =======  ========
u_cbuf_a          15.1  0.0   18.3  0.0    0.0    0.0     5.4      0.3     66.8  1,556.1     105.9
u_cbuf_b          15.1  0.0   15.0  0.0    0.1    0.0     7.1      0.3     66.6  1,556.1     104.2
u_clk_rst          3.0  0.0    0.3  0.0    0.1    0.1     0.6      0.0      0.4      0.0       4.7
u_copy_window    197.5  0.0    8.6  0.0    0.0    0.0    19.1      3.5     86.5      0.0     315.2
u_csr            152.2  0.3   23.3  0.0    7.4    0.0    11.1      2.7    109.9      0.0     307.0
u_err_log         42.8  0.0    6.7  0.0    0.0    0.0     2.1      0.8     50.3      0.0     102.6
u_host           688.6  0.8   84.4  0.0   40.9    0.0   130.2     11.8    248.2      0.0   1,204.8
u_lane_ctl_a     167.3  0.0   22.7  0.1    0.7    0.0    23.7      2.7    188.8      0.0     406.0
u_lane_ctl_b     168.4  0.0   28.2  0.0    0.6    0.0    39.1      2.8    184.2      0.0     423.4
u_rd_lane_a      138.0  0.0   17.2  0.0   23.5    0.0     3.8      3.0     26.0  1,170.4     211.6
u_rd_lane_b      138.2  0.0   17.1  0.0   23.8    0.0     3.5      3.1     26.3  1,170.4     211.9
u_rs_dec_a       350.1  0.8   21.5  0.0    0.1    0.0    22.6      9.7    227.7      0.0     632.5
u_rs_dec_b       350.5  0.8   21.6  0.0    0.0    0.0    18.0      9.6    227.9      0.0     628.4
u_rs_enc_a       117.6  0.3    2.0  0.0    0.0    0.0    19.1      2.4    271.2      0.0     412.6
u_rs_enc_b       117.2  0.3    2.5  0.0    0.0    0.0    23.9      2.0    276.6      0.0     422.5
u_rsp            771.8  1.3   65.4  0.0   38.6    0.0    67.5     20.1     77.6      0.0   1,042.3
u_sched        1,161.2  0.0  144.8  0.0    3.7    0.0    83.0     27.0    464.0      0.0   1,883.6
u_scrub           33.7  0.0    4.3  0.0    0.0    0.0     1.6      0.5     31.5      0.0      71.6
u_spare          793.7  0.0  136.6  0.0    0.7    0.0   135.5     17.1  1,285.1    351.1   2,368.7
u_wbuf_a           2.9  0.0   14.9  0.0    0.0    0.0     3.8      0.1     43.9  1,556.1      65.6
u_wbuf_b           2.9  0.0   12.0  0.0    0.0    0.0     4.2      0.0     43.8  1,556.1      63.0
u_wr_lane_a      117.0  0.0   27.8  0.0   23.4    0.1    15.5      1.9     37.5      0.0     223.2
u_wr_lane_b      117.1  0.0   28.9  0.0   23.4    0.1    16.1      2.2     37.5      0.0     225.2
top                0.0  0.0    0.1  0.3    2.2    0.0     2.6      1.6      0.5      0.0       7.3
total          5,662.1  4.5  724.2  0.4  189.1    0.3   659.2    125.3  4,078.9  8,916.3  11,444.0
=============  =======  ===  =====  ===  =====  =====  ======  =======  =======  =======  ========


4.3 Final layout
------------------

The cells by unit and kind are these.

=============  ======  ===  ======  ===  =====  =====  ======  ======  =======  ======  =====  ======
Unit           reg     icg  inv     buf  port   clock  hold    repair  scan_en  logic   macro  cells
=============  ======  ===  ======  ===  =====  =====  ======  ======  =======  ======  =====  ======
u_cbuf_a           41    0     287    0      0      2      15      71        3     480      1     899
u_cbuf_b           41    0     294    0      1      3     311      96        4     465      1   1,215
u_clk_rst           8    0       6    1      2      1      17      16        1       7      0      59
u_copy_window     530    0     160    0      0     20     118     269       39     751      0   1,887
u_csr             408    1     509    0     98     27     992     174       28     923      0   3,160
u_err_log         116    0     148    0      0      2      61      38       10     438      0     813
u_host          1,864    3   1,846    0    558     91   2,796   1,967      127   2,112      0  11,364
u_lane_ctl_a      449    0     523    1      9     11     139     390       29   1,439      0   2,990
u_lane_ctl_b      449    0     638    0      8     12     145     558       34   1,410      0   3,254
u_rd_lane_a       378    0     381    0    323     29   1,749      61       28     419      5   3,368
u_rd_lane_b       378    0     384    0    325     31   1,781      44       30     424      5   3,397
u_rs_dec_a        933    3     485    0      1     42     680     359      107   1,546      0   4,156
u_rs_dec_b        933    3     476    0      0     36     550     276       88   1,561      0   3,923
u_rs_enc_a        321    1      41    0      0     16     271     248       38   1,655      0   2,591
u_rs_enc_b        321    1      49    0      0     12      76     348       27   1,679      0   2,513
u_rsp           2,092    5   1,408    0    523    100   1,863     998      217     537      0   7,743
u_sched         3,118    0   3,181    0     50    114     553   1,453      275   3,995      0  12,739
u_scrub            92    0      96    0      0      2      47      22        6     272      0     537
u_spare         2,129    0   3,009    0      8     81     523   2,237      186  11,168      1  19,341
u_wbuf_a            8    0     276    0      0      1     296      44        1     282      1     908
u_wbuf_b            8    0     269    0      0      1     471      54        0     281      1   1,084
u_wr_lane_a       321    0     610  212    321     12      41     233       25     322      0   2,097
u_wr_lane_b       321    0     611  184    321     14      48     261       26     321      0   2,107
top                 0    0       3    4     25      3       0      32       14       5      0      86
total          15,259   17  15,690  402  2,573    663  13,543  10,249    1,343  32,492     15  92,231
=============  ======  ===  ======  ===  =====  =====  ======  ======  =======  ======  =====  ======

Their areas in um2 are these.

=============  =======  ===  =====  ====  =====  =====  =======  ======  =======  =======  =======  ========
Unit           reg      icg  inv    buf   port   clock  hold     repair  scan_en  logic    macro    area
=============  =======  ===  =====  ====  =====  =====  =======  ======  =======  =======  =======  ========
u_cbuf_a          15.2  0.0   17.9   0.0    0.0    0.3      1.1     6.2      0.3     67.2  1,556.1     108.2
u_cbuf_b          15.1  0.0   14.9   0.0    0.1    0.4     25.9     9.3      0.4     66.1  1,556.1     132.2
u_clk_rst          3.0  0.0    0.3   0.1    0.1    0.1      1.4     1.3      0.1      0.4      0.0       7.0
u_copy_window    199.0  0.0    7.8   0.0    0.0    2.8      9.3    18.8      3.8     86.4      0.0     327.8
u_csr            152.0  0.3   23.1   0.0    7.4    3.9     83.0    10.4      3.3    109.8      0.0     393.3
u_err_log         42.9  0.0    6.6   0.0    0.0    0.3      4.8     2.3      1.0     50.3      0.0     108.1
u_host           690.1  0.8   84.5   0.0   40.9   13.6    226.9   130.9     12.6    247.5      0.0   1,447.9
u_lane_ctl_a     167.1  0.0   23.5   0.1    0.7    1.4     11.1    27.0      2.7    188.8      0.0     422.3
u_lane_ctl_b     168.4  0.0   28.6   0.0    0.6    1.5     11.2    39.0      2.8    183.9      0.0     436.1
u_rd_lane_a      138.0  0.0   17.1   0.0   23.5    5.1    145.1     3.9      3.5     25.9  1,170.4     362.1
u_rd_lane_b      138.2  0.0   17.1   0.0   23.7    5.7    148.7     3.4      3.7     26.3  1,170.4     366.7
u_rs_dec_a       349.8  0.8   21.7   0.0    0.1    6.3     53.3    21.8     11.3    226.7      0.0     691.7
u_rs_dec_b       352.0  0.8   21.5   0.0    0.0    6.8     43.6    17.9      8.7    227.9      0.0     679.3
u_rs_enc_a       118.4  0.3    1.9   0.0    0.0    2.4     22.3    17.4      3.6    270.3      0.0     436.4
u_rs_enc_b       118.0  0.3    2.4   0.0    0.0    3.0      5.9    23.5      2.5    274.6      0.0     430.2
u_rsp            774.9  1.3   65.4   0.0   38.6   16.1    146.8    59.4     22.0     77.6      0.0   1,202.1
u_sched        1,162.7  0.0  142.2   0.0    3.7   15.6     43.2    91.3     27.6    461.4      0.0   1,947.7
u_scrub           33.7  0.0    4.3   0.0    0.0    0.3      3.8     1.6      0.6     31.6      0.0      75.9
u_spare          796.6  0.0  134.6   0.0    0.6   11.5     41.7   148.4     21.0  1,280.2    351.1   2,434.6
u_wbuf_a           2.9  0.0   14.9   0.0    0.0    0.1     24.0     4.1      0.1     43.9  1,556.1      90.0
u_wbuf_b           2.9  0.0   12.0   0.0    0.0    0.1     41.2     4.6      0.0     43.9  1,556.1     104.8
u_wr_lane_a      117.0  0.0   27.7  16.2   23.4    1.5      3.2    15.2      2.8     37.5      0.0     244.4
u_wr_lane_b      117.0  0.0   28.8  13.9   23.4    1.7      3.8    17.2      2.4     37.4      0.0     245.6
top                0.0  0.0    0.2   0.3    2.2    0.6      0.0     2.7      1.3      0.5      0.0       7.7
total          5,675.1  4.5  718.9  30.5  189.0  100.9  1,101.2   677.6    138.2  4,066.0  8,916.3  12,701.9
=============  =======  ===  =====  ====  =====  =====  =======  ======  =======  =======  =======  ========


