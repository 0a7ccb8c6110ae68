.. ----------------------------------------------------------------------------
.. place_p2.rst  Congestion, first round
.. ----------------------------------------------------------------------------

================================
Run P2: congestion, first round
================================

The P1 netlist was placed again with one change at a time, seed 1, 4
threads. The table below gives the trial global route's overflow and the
setup figures at SS.

=====  =====================================================  ========  =======  ========
Run    Change                                                 Overflow  WNS ps   TNS ps
=====  =====================================================  ========  =======  ========
b0     stage scripts at P1                                    13,678    -104.5   -829
v2     layer adjustment set before placement                  30,736    -94.4    -1,035
v3     v2 and routability-driven placement                    33,377    -34.3    -119
v4     placement density 0.55                                 12,053    -27.6    -600
v5     own scan_en tree, 16 loads a buffer                    9,043     -89.7    -20,118
v6     v5 and density 0.55                                    10,974    -78.8    -2,017
v7b    v6 and soft blockages at the buffer pin faces          13,173    -27.6    -35.5
=====  =====================================================  ========  =======  ========

Setting the layer adjustment where the placer reads it inflated the cells
and doubled the overflow, so it stays before the trial route only. v7 and v8
(partial blockages at the buffer pin faces) failed legalization, with end
caps under the blockage (DPL-0033). Only v5 was kept (commits 7de028c and
0a48ea7): the placer had already buffered scan_en with up to 32 loads a
buffer, so the stage now removes those 703 cells and builds its own tree,
which cleared the slew misses.

About 91% of the overflow was on vertical tracks in a band 60 to 90 um up
the die. Some 7,200 nets crossed the line y = 70 um in the middle 165 um of
the die, against about 7,400 usable vertical tracks, and most were control
logic: the scheduler's context table and read multiplexers (840 nets) and
the spare unit's pending array and its search (567). The buffer pin faces
were a smaller share (about 1,270 tracks).
