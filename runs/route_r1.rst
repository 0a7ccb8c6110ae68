.. ----------------------------------------------------------------------------
.. route_r1.rst  The committed flow to GDS from a clean build
.. ----------------------------------------------------------------------------

===============================================
Run R1: the committed flow to GDS
===============================================

Run F1 was routed with three local changes that the committed flow lacked:
macros moved onto the M4 tracks, the M8 and M9 strap spacing, and the
scan_en rebuild. The first two, and the cut pitches of the grid's upper via
arrays, were committed in b88ff9d; the scan_en stage had been reworked in
2e2d9eb. This run checks that `make finish` rebuilds the routed layout and
its GDS from the committed files alone, on the RTL with the scrub slot fix.

From synthesis to GDS the stages took about 9 minutes at 4 threads. The
global route ended with no overflow before and after repair, the detailed
route with no violation after its fourth pass, and the antenna check with
none. The GDS is 141 MB.

The routing stage's own timing, on the router's extraction, is given below.

======  ==========  =========
Corner  Setup (ps)  Hold (ps)
======  ==========  =========
SS      +26.7       +3.7
FF      +217.7      -1.7
======  ==========  =========

Signal wire by layer was M2 124 mm, M3 306 mm, M4 235 mm, M5 368 mm, M6 179
mm and M7 234 mm.

Not run on this layout: the sign-off command, so the V6 spacing fix, the
drop, and the hold at FF are not yet judged by it.
