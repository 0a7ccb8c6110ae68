.. ----------------------------------------------------------------------------
.. repair_l1.rst  Layout of the read-lane repair in both releases
.. ----------------------------------------------------------------------------

===========================================================
Runs L1 to L5: the read-lane repair laid out in 1.0 and 1.1
===========================================================

The read lanes were repaired in two places (specification, sections 2.2
and 3.2): the read side of each lane's FIFO starts from the rclk side's
synchronized reset release, and each lane's order queue holds 64 entries
instead of 32. Both releases carry the repair, so both were laid out again.
Run L1 tried the first form of the repair (commit 470e77f) in 1.0 and the
1.1 ECO stage on that layout, and then a full layout of 1.1. Run L2 built
both releases of the final form (commit d8e5c10) from a clean clone by
``make finish`` and ``make finish RELEASE=1.1``; runs L3 and L4 mended
1.1, and run L5 built both again on the netlists of synthesis U4 (section
5). Figures are the flow's own unless marked, at 4 threads.

1 Release 1.0 on its frozen outline
===================================

The queue adds 576 flops (32 entries of 9 bits a lane, the tag's lane bit
being constant) with their write enables and read select. Synthesis gave
64,698 cells of which 15,638 flops, against 62,174 and 15,054 before, and
the floorplan stage stopped:

    outline derived at 56 %: 564 rows of 4229 sites
    ERROR: the frozen outline of 557 rows of 4171 sites gives 57.5 % utilization: derive the outline again

An outline derived again at 56% gives a die of about 36,010 um2, over the
locked goal of 35,200 um2, and moves every pin of a block that the
processor's floorplan already holds. The outline, pins and die therefore
stay, and the miss is listed in ``signoff/misses`` for the floorplan stage,
the floorplan check and the targets check, which still fail at any other
figure. The layout then closed in 9 minutes with no router violation:
setup +47.5 ps at SS, hold +11.9 ps at FF and +10.1 ps in shift mode at FF.

2 Release 1.1 as an ECO on the new 1.0 layout
=============================================

The ECO stage of 1.1 adds the 205 log registers and their cones to the
routed 1.0 database. On the new layout its global route kept 4 tracks of
overflow at (164.2, 80.9) um, just below the east end of the stage's
keep-out, where the spare control's repair buffers now stand. Trials of
the insertion alone, each reading the tightest area of its global route:

================================================  ========  ====================  ==========
Insertion setting                                 Overflow  Tightest area, um     Routed
================================================  ========  ====================  ==========
as committed (bins to 55%, one keep-out)          4         (164.2, 80.9)         no
bins to 50%                                       6         (167.6, 83.2)         no
keep-out down to y = 75 um and east to 172 um     4         (183.5, 98.0)         no
second keep-out over x 158 to 172, y 76 to 90     0         (153.9, 78.7), 112%   0 violations
bins to 45%                                       0         (171.0, 98.0), 108%   0 violations
================================================  ========  ====================  ==========

With the second keep-out the repair stage found the inserted layout at
-262.2 ps of setup at SS (total -6,372.5 ps), -28.7 ps of hold at FF and
-53.2 ps in shift mode at FF, against -36.6 ps of setup on the old layout
(run X9). Its repair left setup unmet (RSZ-0062) after 360 hold buffers,
and its global route kept 1 track of overflow, so the stage stopped. The
ECO stage can only add registers, and the repair also changes existing
ones (the queue pointers, the head and the read pointer), so it could not
carry the repair in any case.

3 Release 1.1 laid out in full
==============================

The patched netlist (65,650 cells, 15,843 flops) was laid out by the 1.0
stages on the same outline, pins and pin order, in 8.5 minutes. It starts
at 58.0% (listed) and closed with setup +48.7 ps at SS, hold +14.5 ps at
FF in both modes and no router violation. Release 1.1 is built this way
since commit 31050fc. The ECO stage files stay in ``flow/`` outside the
build and CI, and build 1.1 on the 1.0 layout of run V1 at commit 272e5d3.

4 Final form, runs L2 to L4
===========================

A review of the first form (design review, DR-58) found that a lane whose
rclk started late read its first burst 5 cycles late, 16 cycles from last
beat to the mesh, and the read side now starts as soon as the release is
seen (commit d8e5c10). L2 built both releases of that commit from a clean
clone. The sign-off command's electrical check then failed on L2's 1.1
layout:

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The placement stage's repair had taken out the port buffer of ``rst_n``,
before the stage marks port buffers to be left alone. The stage now puts
back the buffer of any input port that the repair took out (commit
76c57b5), and run L3 built 1.1 again with it: one buffer put back. The
same stage left 1.0 unchanged, its layout equal to L2's by digest. The
electrical check of L3's 1.1 layout then failed on one net:

    fail slew/func/SS: 1 pins over; worst hold24808/Y 0.3304 ns (at most 0.32)

The flow's own report of the routed layout had listed it (358 ps against
320 ps), and no stage after the route repaired slew. The hold ECO stage now
repairs a net over its slew or load limit on the extracted wires at a 5%
margin, after its hold repair (commit 691f71b), and run L4 built 1.1 again
with it: 7 buffers on 7 nets, no violator left in the flow's report. 1.0 has
no such net, and its layout stayed equal to L2's by digest. The final
layouts are recorded in ``runs/layout_1v0.sha256`` (L2) and
``runs/layout_1v1.sha256`` (L4).

==============================  ==============  ==============  ==============
Figure                          1.0, L2         1.1, L2         1.1, L4
==============================  ==============  ==============  ==============
synthesized cells, flops        64,704, 15,638  65,716, 15,843  65,716, 15,843
starting utilization (listed)   57.5%           58.0%           58.0%
placed DEF components           83,457          84,400          84,401
hold buffers the flow inserted  5,592           6,906           5,522
slew buffers of the hold ECO    0               0               7
setup at SS, after repair       +39.7 ps        +73.3 ps        +63.9 ps
hold at FF, after repair        +20.5 ps        +16.2 ps        +24.3 ps
shift hold at FF, after repair  +1.1 ps         +10.8 ps        +14.5 ps
router violations               0               0               0
==============================  ==============  ==============  ==============

The sign-off command's figures of both layouts are those of release run
V4 (runs/release_v4.rst).

5 Run L5: both releases on the netlists of synthesis U4
=======================================================

The locked constraints now hold each lane's reset-release synchronizer in
its crossing set, and synthesis maps the registers' hold multiplexers to
OAI22xp5 and AOI22xp5 (run U4, runs/utilization_u1.rst), which brings both
releases back into the band of starting utilization on the frozen outline.
Both netlists changed, so run L5 laid both releases out again in full by
the same stages (commit 3e91c4d), at 4 threads each, side by side. A clean
clone of the same commit, with an empty build folder and only PATH and an
empty HOME, gave layouts equal by digest to those of the working tree; they
are recorded in ``runs/layout_1v0.sha256`` and ``runs/layout_1v1.sha256``.

================================  ==============  ==============
Figure                            1.0, L5         1.1, L5
================================  ==============  ==============
synthesized cells, flops          64,653, 15,638  65,641, 15,843
starting utilization              55.6%           56.1%
placed DEF components             86,194          85,391
hold buffers, clock-tree stage    5,219           4,977
hold buffers, hold ECO stage      590             2,262
setup at SS, after the hold ECO   +70.7 ps        +46.1 ps
hold at FF, after the hold ECO    +14.1 ps        +12.1 ps
shift hold at FF, after it        +15.6 ps        +8.3 ps
router violations                 0               0
antenna violations                0               0
layout, wall clock                12.9 min        12.4 min
================================  ==============  ==============

The hold buffers are the counts that the repair prints (RSZ-0032). The
sign-off command's figures of both layouts are those of release run V5
(runs/release_v5.rst).

6 Not checked
=============

* L1's ECO trials were judged at global route and at the repair stage's
  timing; none was signed off.
* The flow's shift hold of 1.0 at FF, +1.1 ps, rests on its own extraction
  and estimate; the sign-off command's slack check judges it.
