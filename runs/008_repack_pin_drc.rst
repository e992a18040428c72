================================================================================
Run 008: M4 spacing markers at the repack macros
================================================================================

1 Run
================================================================================

The layout of run 007's second pass (``10_final.def`` unchanged) was merged
to GDS again with the changed ``scripts/merge_gds.py``, and the sign-off
command was run on it with ``--only drc,lvs -j 6``.

2 Cause
================================================================================

The regfile's LEF draws each signal pin on M4 from x = 0 to 0.024 um and the
macro's own M4 supply stripes from x = 0.048 um. Of its pins, 52 lie within
the height of a stripe, so each of them stands 24 nm from that stripe,
under the 40 nm of M4.S.2. The gap lies between two shapes of the abstract,
so neither the macro's place nor the router's wire changes it. Every one of
the four macros holds the same 52 pin rows.

The deck runs on 125 of the die's 624 windows. Only two of them hold the
pins of a repack macro, g_macro[0] at y = 93.9 to 103.3 um and g_macro[3]
at y = 18.8 to 28.2 um. The deck marked every pin of a stripe row in each,
nine pins with wires from 0.108 to 2.6 um long. Two pins in each window lie
in its 0.6 um margin (y = 93.312 and 93.744 um, 28.272 and 28.704 um) and
were not counted, which left the 28 markers of run 007. No checked window
holds pins of g_macro[1] or g_macro[2].

The merge drew each SRAM as its LEF pins and stripes, so the sign-off took
the macros as drawn layout and judged the abstract as the block's metal.

3 Fix
================================================================================

The merge now writes a macro that has no GDS as an empty cell, as the stock
flow writes the kit's SRAMs. The sign-off then takes both SRAMs as black
boxes, draws the same pins into its windows, and leaves out the markers
among a macro's own pins. The deck still marks the 18 pins in windows 94
and 107.

4 Results
================================================================================

The checks are compared with run 007 in the next table.

================= =============== =============== ================================
Figure            Run 007         Run 008         Note
================= =============== =============== ================================
M4.S.2            28              0               .
drc_violations    28              0               .
drc_stock_markers 70,425          70,375          50 fewer M4.S.3, all at the
                                                  repack pin edges
New markers       .               none            same 125 windows
lvs               pass            pass            SRAMs traced as black boxes
================= =============== =============== ================================

The sign-off's lines read:

::

    PASS  lvs          7 of 7 items passed, 484 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
    FAIL  drc          3 of 4 items passed, 1928 s
            fail pending/rule/M4.S.2: nothing fails under the pending row cfu:drc:rule/M4.S.2: remove the row

5 Not checked
================================================================================

The drc check fails only on the pending row of M4.S.2, which is still to be
removed from signoff/pending. The deck ran on the same 125 windows as in run
007, and other seeds were not tried. The layout did not change, so timing
was not run again. The route stage still moves the west repack macros onto
the M3 tracks, as in run 004.
