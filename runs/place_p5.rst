.. ----------------------------------------------------------------------------
.. place_p5.rst  scan_en held from the placer
.. ----------------------------------------------------------------------------

=====================================
Run P5: scan_en held from the placer
=====================================

After the scrub slot fix (commit 8157b46) a clean CI run stopped in the
placement stage with "invalid command name NULL": a load of scan_en that
had been recorded before placement no longer existed, because the
timing-driven placer had rebuilt it. A run before that had also shown
"0 placer buffers removed" and no tree levels: the placer had driven
scan_en through inverter pairs, which the stage kept as loads, so the
project's own tree was never built.

The cause was taking the placer's buffering apart after the fact. scan_en
is now dont-touch through the first global placement, so the placer leaves
it alone, and the stage builds its tree from the 15,026 synthesized loads
(1,024, 64 and 4 buffers in three levels). Synthesized buffers on the net,
if any, are still taken out, and an inverter stays as a load, since it
carries the inverted enable to the count macro's shift-mode gating.

The table below compares the two placements of the same RTL.

=====================  ===============  ===============
Figure                 Before (P4 fix)  After (2e2d9eb)
=====================  ===============  ===============
scan_en tree levels    none built       3
WNS at SS              +60.0 ps         +69.4 ps
TNS at SS              0.0              0.0
Trial route overflow   525              984
=====================  ===============  ===============

The overflow moves by this much between seeds and small changes (run P3),
so the two figures are alike. The floorplan and scan check passed.
