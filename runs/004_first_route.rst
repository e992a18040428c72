================================================================================
Run 004: first routed layout
================================================================================

1 Run
================================================================================

The layout of run 003 (``7_cts``) was routed with ``flow/route.tcl``: global
route with signals on M2-M7 and clocks on M5-M7, repair of setup and hold at
global route, an antenna check, and detailed route on eight threads. Timing
is read in both modes at SS and FF, from the global routes and then from
the extracted wires.

2 Router faults at the repack macros
================================================================================

The first detailed route stopped with 637 faults that it could not clear,
628 of them spacing faults on M4 and the rest on V4, M5 and M6. Every one
lay at x = 247.26 um, at the pins of the two repack macros that face east.
The report lines read:

::

    violation type: Corner Spacing
        srcs: net:VDD net:sram_clock_19_net
        bbox = (247.2620, 23.7360) - (247.2850, 23.7600) on Layer M4
    route: 637 router violations

A repack macro pin is 0.024 um wide, narrower than the M3 pitch of 0.036
um, and the macro's M4 supply stripes end 0.024 um inside it. For the west
column an M3 track lies on the pins' outer edge, and the router enters each
pin from outside. For the east column the only track over the pins runs
0.007 um from their inner edge, so the via lands next to the end of a
supply stripe. Routing the east macros' nets again gave 656 faults; moving
the two macros 0.019 um east, onto the track, and routing them again gave
none. The route stage now moves a macro with pins narrower than the M3 pitch
towards its pins until a track lies on their outer edge, which leaves the
west column and the write buffers (0.036 um pins) where they are. The move
belongs in the floorplan, where it would leave this step nothing to do.

3 Results
================================================================================

The figures of the stages are given in the next table, in ps, with the
functional mode's setup at SS and the worst hold of both modes and corners.
Clock figures are for the unoffset registers at SS.

================================ =========== =========== =========== ===========
Figure                           Tree        Global      Global      Routed,
                                 (7_cts)     route       route,      extracted
                                             before      repaired
                                             repair
================================ =========== =========== =========== ===========
Setup WNS                        +8.0        +16.0       +24.4       +16.2
Hold WNS                         +10.0       -16.5       +10.1       +4.5
Insertion, max                   304.1       329.7       329.7       314.7
Spread                           32.3        35.7        35.7        32.5
Hold buffers, % of cell area     3.25        .           .           5.46
SLVT cells, %                    9.24        .           .           9.91
================================ =========== =========== =========== ===========

The global route has no overflow. Its report lists 164 gcell edges over the
adjusted capacity, all with free tracks, in the lane channel between the
repack macros as in run 002. The detailed route ends with no router fault
and the antenna check with none, since the kit's LEF has no antenna rules.
The SRAM clock offsets lie within 10.2 ps of the schedule after extraction.

4 Not checked
================================================================================

Setup and hold here come from the flow's own extraction. The sign-off
command's slack check was not run on this layout at this stage.
