.. ----------------------------------------------------------------------------
.. drc_d2.rst  DRC of the release 1.0 layout with four more draws
.. ----------------------------------------------------------------------------

==================================================
Run D2: DRC of release 1.0 on four more draws
==================================================

The sign-off command's DRC check runs the kit's deck on a draw of windows
of 10 um, 74 of the die's 368, and ``--seed`` draws others. Release run V1
used the default draw. The check was run again on the same layout (the GDS
of run V1, rebuilt byte for byte in this build folder) with four more
seeds:

    signoff run signoff/lathe_ras.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

for N = 2 to 5. Each took 30 to 36 minutes beside other work.

1 Results
=========

Every draw passed, with no marker outside the rules that stock blocks
break too. The table gives each draw.

=========  =======  ==================  =================  ==============
Seed       Windows  Markers judged      Stock markers      Check
=========  =======  ==================  =================  ==============
1 (V1)     74       0                   64,037             pass
2          74       0                   62,219             pass
3          74       0                   68,796             pass
4          74       0                   66,571             pass
5          74       0                   67,226             pass
=========  =======  ==================  =================  ==============

The command does not list the windows it draws. Each window's place was
read from the clipped GDS that the check leaves for it (the common box of
its layers with over 100 shapes) and matched to a grid of 23 by 16 windows.
By that count the five draws cover about 217 of the 368 windows, 59% of
the die. A few windows of one draw fell on one grid cell, so the count is
an estimate.

2 Not checked
=============

* About 150 windows, 41% of the die, have not been through the deck in any
  draw.
* The layout of release 1.1 was not drawn with these seeds.
