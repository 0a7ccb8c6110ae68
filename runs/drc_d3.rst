.. ----------------------------------------------------------------------------
.. drc_d3.rst  DRC of the release 1.1 layout with four more draws
.. ----------------------------------------------------------------------------

==================================================
Run D3: DRC of release 1.1 on four more draws
==================================================

The sign-off command's DRC check runs the kit's deck on a draw of 74 of
the die's 368 windows of 10 um, and ``--seed`` draws others. Release run V2
used the default draw on the ECO layout. The check was run again on V2's
GDS of release 1.1, from the root of V2's clone, with four more seeds:

    signoff run signoff/lathe_ras_eco.toml --only drc --seed N -j 2 --out .../drc11_sN

for N = 2 to 5, side by side and beside V2's own sign-off run. Each took
36 to 51 minutes.

1 Results
=========

Every draw passed, with no marker outside the rules that stock blocks
break too. The table gives each draw.

=========  =======  ==============  ==============  =============  ======
Seed       Windows  Grid cells      Markers judged  Stock markers  Check
=========  =======  ==============  ==============  =============  ======
1 (V2)     74       71              0               65,218         pass
2          74       71              0               62,867         pass
3          74       70              0               69,387         pass
4          74       72              0               68,204         pass
5          74       74              0               67,880         pass
=========  =======  ==============  ==============  =============  ======

The command does not list the windows it draws. Each window's place was
taken as the common box of the layers with over 100 shapes in the clipped
GDS that the check leaves for it, and its centre was matched to a grid of
23 by 16 cells of 10 um. A few windows of one draw fell in one grid cell,
so the counts are estimates. By that count the five draws cover 208 of the
368 cells, 57% of the die. The new cells of the ECO lie among the 1.0
cells all over the core, so the draws do not single them out.

2 Not checked
=============

* About 160 cells of the grid, 43% of the die, have not been through the
  deck in any draw of the 1.1 layout.
* The script that placed the windows on the grid is a scratch script, not
  part of the repository.
