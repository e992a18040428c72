================================================================================
Run 009: dense top mesh and bump pad feed
================================================================================

1 Run
================================================================================

The static drop of run 007 was 90.6 mV (12.9%) on VDD and 99.8 mV (14.3%)
on VSS against 21 mV (3% of 0.7 V). Each bump fed one point on one 1.6 um
M9 strap, and the straps of M8 and M9 stood 21.6 um apart, so a bump's
26 mA ran along single straps to the next crossing. The cells right under a
VDD feed point already sat 70 mV low. The feed point generator also left
out the VSS bump at the north-west corner, since its checkerboard phase
skipped the first bump of every second row.

The grid above M6 was redesigned (plan, section 8): M8 and M9 straps 2 um
wide with 1 um between VDD and VSS, the widest and closest the deck allows,
and M7 at half its pitch (10.8 um). The feed points now follow a centred
55 um checkerboard with a 20 um pad, one point every 3 um along each strap
under a pad (189 a rail). The hand estimate of the plan, section 8.3, gave
7.2 mV at the average density and 10 to 13 mV at the repack column, and the
grid review's solve gave 16 to 20 mV there (review item G3).

The change was judged first on the routed database of run 006, with the
grid rebuilt on it by the stage's own commands and the sign-off command's
power and IR checks run on the result (``--only power,ir``). Two variants
were tried on the same database: M7 straps at 2.7 um over the repack macros,
and the bump grid moved by half a pitch along the strip (8 bumps a rail).
The layout was then rebuilt from the floorplan with ``make final gds`` in a
clean clone at commit 129b790, and the ECO was run again after its hold
criterion changed (commit 3e6ee31).

2 Trials on the routed database of run 006
================================================================================

The trials are compared in the next table, in mV and as a share of 0.7 V.

================================== ============== ============== ================
Grid and feed                      VDD            VSS            Worst place
================================== ============== ============== ================
run 007: 1.6 um straps at 21.6 um, 90.6 (12.9%)   99.8 (14.3%)   repack macros,
one point a bump                                                 north edge
new grid, centred pads             18.1 (2.59%)   18.0 (2.57%)   repack macro 1
new grid, M7 at 2.7 um over the    16.2 (2.32%)   17.9 (2.55%)   .
repack macros
new grid, bump grid moved 27.5 um  18.3 (2.61%)   17.3 (2.48%)   .
along the strip
================================== ============== ============== ================

The worst VDD point of the new grid lies at the north-east repack macro,
59 um from the nearest VDD bump, where the column's four-fold current
density adds to the mesh's spreading. The denser M7 over the column gained
1.9 mV on VDD and nothing on VSS, which was not worth the M7 tracks over the
lane channel, so it was not adopted. Moving the bump grid along the strip
changed the drop by less than 1 mV. The average drop on VDD is 3.7 mV.

3 Layout
================================================================================

The stage figures of the rebuilt layout are given in the next table, in ps
at SS unless stated.

================================ =========== =========== =========== ===========
Figure                           Placement   Tree        Routed      After ECO
================================ =========== =========== =========== ===========
Setup WNS, func                  -31.3       +45.9       +45.5       +45.4
Hold WNS, worst mode and corner  .           +10.0 (FF)  +1.7 (FF)   +10.5 (FF)
Cells                            68,560      73,409      76,346      78,077
Standard-cell area, um2          10,962      11,569      11,848      11,983
Router violations                .           .           0           0
================================ =========== =========== =========== ===========

Global route after the tree's hold repair left 328 gcell edges over their
adjusted capacity, all with free physical tracks, and detailed routing
ended with no violation. Routed hold at FF came out at +1.7 ps, which the
ECO used to leave alone since it repaired only negative hold. It now
repairs every corner below its 5 ps margin, and added 1,731 hold buffers.

The own checks on the final layout gave the figures in the next table.

=========================== ================== ===================================
Check                       Result             Figure
=========================== ================== ===================================
check-place                 pass               constraints, endpoints, macros,
                                               supplies
check-floorplan             pass               outline, macros, pins, 20 chains
xcheck                      pass               0 unknown samples, RTL and netlist
scan-sim                    pass               20 chains shift without error
check-insertion             pass               335.4 ps at SS (limit 350)
check-skew                  pass               47.2 ps SS, 43.8 ps FF (limit 80)
check-offsets               pass               within 11.2 ps of the schedule
check-hold-buffers          pass               5.96% of standard-cell area
check-slvt                  pass               9.23% of cells
check-schedule              pass               plan table equal to the schedule
check-power-sources         pass               feed points equal to the layout's
=========================== ================== ===================================

The port registers lie within 23.1 ps (D2D) and 27.6 ps (channels) of their
mean at SS, and 14.9 and 28.0 ps at FF. Against run 006 (328.4 ps and
38.6 ps) the insertion grew by 7 ps and the skew by 9 ps. The tree was built
anew on a new placement, and the cause of the difference was not traced.

4 Not checked here
================================================================================

The sign-off figures of this layout, IR drop included, come from the whole
sign-off run recorded in run 011. The trials rebuilt the grid over the
routed wires of run 006 without rerouting them, so they judged the drop
only. The other phase of the checkerboard was not analysed.
