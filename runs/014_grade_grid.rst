================================================================================
Run 014: 1.25 GHz grade, grid of the repack column
================================================================================

1 Cause
================================================================================

The first layout of the grade (run 013) dropped 20.2 mV on VDD at repack
macro 1 and 19.1 mV on VSS at repack macro 2, against 21 mV, with the grid
of release 1.0 and 10.4% more current. The repack column draws about four
times the average current density, and about half of its drop lies in M7
and below (plan, section 8.3).

The 17.5 mV local drop at the bottom rows west of write buffer 6, left
untraced in release 1.0, was traced first on the sign-off grid of run 011.
The sign-off IR analysis was run again outside the command with a netlist
of the grid and its own instance powers and feed points, and solved with
ngspice; the node voltages matched the command's within 1 uV. The core M5
straps follow a fixed pattern from the core origin, so the last 4.86 um of
the two bottom VDD rails west of the macro's halo have no strap and are fed
from one V2 to V4 stack, below the lowest VDD M6 strap. The macro's clock
buffer and several port input buffers sit on that stub. The drop there
splits into 4.2 mV above M6, 3.3 mV along the M5 strap, 3.0 mV in the via
stack and 6.9 mV along the rail end. The plan, section 8.3, gives the
trace.

2 Trials
================================================================================

The candidates were judged on the routed layout of run 013. For each, the
layout's grid was deleted and built again by the grid stage's commands with
the candidate's settings, signal wiring untouched, and the sign-off IR
analysis was solved on the result with the instance powers and feed points
of run 013. The unchanged grid built this way gave a DEF identical to run
013's and the same drop to 0.01 mV. The results are given in the next
table, in mV, with the signal tracks that the straps take over the repack
column and the routed signal segments of run 013 that they would displace.

============================== ====== ====== ========= ========= ====== ====== ==============
Candidate                      VDD    VSS    Repack 1  Repack 2  M7 of  M5 of  Segments
                               worst  worst  VDD       VSS       262    349    displaced
============================== ====== ====== ========= ========= ====== ====== ==============
grid of run 013                20.17  19.06  20.17     19.06     34     102    .
a: M7 at 2.7 um over repack    17.97  18.08  14.27     15.34     141    102    227 on M7
b: M7 at 5.4 um over repack    17.97  18.09  17.43     16.84     82     102    91 on M7
c: M6 added at 1.35 um from    17.97  18.09  17.84     15.87     34     102    292 on M6
the core straps, over repack
d: M5 at 1.35 um over repack   18.22  18.11  18.22     17.40     34     151    144 on M5
e: M5 straps at row ends       20.07  19.00  20.07     19.00     34     102    868 on M5
b, d and e                     15.26  15.27  15.26     14.73     82     151    .
a, d and e                     13.37  14.43  13.00     13.80     141    151    .
============================== ====== ====== ========= ========= ====== ====== ==============

Where a candidate leaves the repack column below 18 mV, the worst drop
moves to the row ends beside the write-buffer halos: 17.97 mV on VDD west
of write buffer 6 and 18.09 mV on VSS at the north edge west of write
buffer 2. Candidate e takes those to 9.7 and 12.2 mV. An M6 stripe in the
repack grid itself (the first form of c) cut every core M6 strap across the
column and left macros 1 and 3 without VDD, so c was built as extra straps
beside the core's.

3 Layouts
================================================================================

Candidate b, d and e was laid out first, from the working tree of commit
92e69ff with ``repack_m7_pitch 5.4``, ``repack_m5_pitch 1.35`` and the
row-end step, which was not committed.
Detailed routing ended with 6,800 RECTONLY markers on M3, two at each via
stack of the 40 row-end straps, for example::

    violation type: Rect Only
        srcs: net:VSS
        bbox = (41.7950, 1.0630) - (41.8180, 1.0970) on Layer M3

The row-end stacks use the vias of the core's stacks, which carry no
marker. Moving the stacks onto the core straps' phase of the M3 tracks
gave the same 6,800 markers, and the cause was not found. The row-end
straps were therefore dropped, and the grade keeps b and d. That layout
routed with no violation in the same time.

The stage figures of the layout with b and d (commit 5e6fa7c, the grade's
final layout, whose sign-off is run 015) are given in the next table, in ps
at SS unless stated.

================================ =========== =========== =========== ===========
Figure                           Placement   Tree        Routed      After ECO
================================ =========== =========== =========== ===========
Setup WNS, func                  -22.2       +11.7       +44.8       +44.8
Hold WNS, worst mode and corner  .           +10.0 (FF)  +2.2 (FF)   +7.8 (FF)
Cells                            68,747      73,836      76,390      77,867
Standard-cell area, um2          10,990      11,565      11,831      11,946
Hold buffers, share of area      0.00%       2.86%       4.69%       5.61%
SLVT cells, share of cells       10.92%      11.15%      10.97%      10.76%
Router violations                .           .           0           0
================================ =========== =========== =========== ===========

The same commit, cloned afresh and built with ``make final gds GRADE=1250``,
gave a final DEF equal to this one apart from the header. The 1.125 GHz
grade rebuilt with the new grid script gave a netlist, placed DEF and final
DEF equal to those of release 1.0 (``runs/release_1.0.sha256``), since its
settings leave the repack grid as it was.

After run 015 showed the row ends as the grade's worst drop, a hard
placement blockage of 5.4 x 5.4 um beside each write-buffer halo at the die
edge was tried in a scratch copy of the floorplan stage. Placement stopped
on its check, because the fixed row-end cap cells lie under the blockages
(320 cells), so the trial gave no layout. A blockage that leaves the caps
out was not tried.

4 Not checked here
================================================================================

The trials rebuilt the grid over the routed wires of run 013 without
rerouting them, so they judged the drop only. No electromigration check was
made. The sign-off figures of the final layout are given in run 015.
