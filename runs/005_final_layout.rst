================================================================================
Run 005: final layout, hand-off views and sign-off slack
================================================================================

1 Run
================================================================================

The stages from the clock tree to the final layout were run again in order
from ``4_place`` (``cts.tcl``, ``route.tcl``, ``eco.tcl``, ``finish.tcl``),
the views were written at SS, TT and FF (``views.tcl``), the GDS was merged
(``scripts/merge_gds.py``), and the sign-off command was run on the final
DEF with ``--only slack,electrical``.

2 Electrical faults of the first routed layout
================================================================================

The same sign-off check on the layout of run 004 passed slack and failed
electrical on two items:

::

    fail slew/func/SS: 5 pins over; worst rebuffer20421/A 0.3839 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ch1_rd_valid

The five pins lie on the scan_en buffer tree. scan_en is held by case
analysis in both modes, so the flow's timer gave those nets no slew and the
repairs never saw them. The stages now repair slew with the case analysis on
scan_en lifted, and read the constraints again afterwards. With it lifted,
the flow measured the same 384 ps, and one repair took it to 166 ps.

The placement repair had already replaced the input buffer of ch1_rd_valid
by one of its own, and the timing repair after the tree removed that one.
Before any repair the tree stage now marks the buffer or inverter at each
port as fixed, and gives a buffer to any port that has lost it. The clock
ports feed their muxes directly and scan_mode is held in both modes, so
those three keep none. The ECO stage checks both again on the routed
layout.

3 Results
================================================================================

The figures of this run are given in the next table, in ps. Setup is the
functional mode at SS, and hold the worst of both modes at SS and FF.

===================================== ========= ========= ========= =========
Figure                                Tree      Global    Routed    Sign-off
                                                route               command
===================================== ========= ========= ========= =========
Setup WNS                             +21.7     +14.1     +9.9      +15.8
Hold WNS                              +9.9      +10.1     +3.4      +1.3
Insertion, unoffset registers, max    304.3     334.2     313.3     .
Spread, unoffset registers, SS        32.4      38.2      31.5      .
Spread, unoffset registers, FF        26.5      32.2      29.3      .
Port registers from their mean        .         .         16.7      .
Router faults                         .         .         0         .
Standard-cell area, um2               11,751    .         12,022    .
===================================== ========= ========= ========= =========

The sign-off command's worst hold is at the input ch4_rd_data[38] in shift
mode at FF; its worst setup is from the rx register to the decoder. The ECO
stage found nothing left to mend and passed the routed layout on unchanged.
The project's own checks on the final DEF give the next figures.

=========================== ================================ ===========
Check                       Result                           Limit
=========================== ================================ ===========
Insertion at SS             313.3 ps                         350 ps
Skew, SS and FF             31.5 ps and 29.3 ps              80 ps
Offsets at SS               within 9.5 ps of the schedule    20 ps
Hold buffers                693.7 um2, 5.77% of cell area    10%
SLVT cells                  11,514 of 79,055, 14.56%         35%
=========================== ================================ ===========

Each check also ran on a bad input of its own in ``tests/cases``
(``clock_latency_late.csv``, ``cells_over_limits.def``) and failed there
with exit 1, and with exit 2 on a missing file.

The SRAM clock pins sit 20.5 to 36.9 ps early at the write buffers (target
30 ps) and 40.7 to 53.2 ps early at the repack macros (target 50 ps). The
global route has no overflow; 139 gcell edges are over the adjusted capacity
with free tracks. The views (LEF abstract, Liberty at SS, TT and FF,
netlist, SDC of both modes) and the GDS were written without error.

4 Not checked
================================================================================

Only slack and electrical of the sign-off command were run. Its routing,
placement, DRC and LVS checks have not been run on this layout, and the
full sign-off run is left to the integration run. Hold at sign-off is 1.3 ps
over zero at one input port, closer than the flow's own 3.4 ps. The SPEF is
the same for every corner, since the kit has one set of extraction rules.
