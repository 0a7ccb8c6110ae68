.. ----------------------------------------------------------------------------
.. sizing.rst  Copy-window depth against cell count
.. ----------------------------------------------------------------------------

=================================
Run S1: copy-window depth sizing
=================================

The copy-window depth was synthesized at SS at the three points of its
accepted range, from the RTL of 06:58 (commit 9e8b376 and its working
changes), with the project's synthesis script and the functional
constraints. Each point was synthesized alone with two threads.

The table below gives the counts that synthesis reported.

=======  ============  ===========  ===================
Depth    Cells         Flops        LVT cells (flops)
=======  ============  ===========  ===================
16       63,004        14,829       19,024
32       65,296        15,341       19,204
64       69,841        16,365       22,220
=======  ============  ===========  ===================

Each window entry costs about 142 cells. The first placed run added about
25% to the synthesized count (buffers, the scan-enable tree and repair), so
every depth places well above the planned 50,000. The depth was set to 16,
the accepted value nearest that figure, in commit 74c2add. The copy rate
scales down with the depth. The size above the estimate is in the control
units (spare 15.6k cells, scheduler 10.8k, copy window 4.9k, host 4.8k, the
two lane controls 4.0k), which the specification breaks down.
