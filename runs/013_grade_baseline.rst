================================================================================
Run 013: 1.25 GHz grade, baseline and first layout
================================================================================

1 Baseline
================================================================================

The 1.25 GHz grade runs clk_core at 800 ps and keeps every other target of
release 1.0 (commit 220c99e). As a baseline, the routed layout of release
1.0, rebuilt from a clean clone with its final DEF equal to the release's,
was timed at 800 ps with nothing rebuilt, at SS with the flow's own
extraction::

    make path-classes GRADE=1250 LAYOUT_DIR=<release 1.0 layout> CLASS_SLACK_PS=0

The report reads::

    decoder loop              75  -43.7  u_inbound.u_rx.beat_data[189]$_DFF_P_/QN -> u_inbound.u_flit_decoder.line_taken[8]$_DFF_P_/D
    input port ch*_wr_ready   10  -34.0  ch0_wr_ready -> u_inbound.g_channel[0].u_wr_port.next_last$_DFFE_PP_/D
    output port d2d_tx_data    1   -1.4  u_outbound.u_flit_packer.g_buffer[0].entry_q[233]$_DFF_P_/QN -> d2d_tx_data[233]
    86 endpoints in 3 classes

The failing setup endpoints fall into the three path classes of the next
table, with slack in ps.

====================================== ======= ======== ==================================================
Class                                  Failing Worst    Worst path
====================================== ======= ======== ==================================================
decoder loop                           75      -43.7    ``u_rx.beat_data[189]`` to
                                                        ``u_flit_decoder.line_taken[8]``
input port ``chN_wr_ready``            10      -34.0    ``ch0_wr_ready`` to ``g_channel[0].u_wr_port.next_last``
output port ``d2d_tx_data``            1       -1.4     ``u_flit_packer.g_buffer[0].entry_q[233]`` to
                                                        ``d2d_tx_data[233]``
====================================== ======= ======== ==================================================

The decoder loop is the class with the least room. Its registers
(``line_taken``, ``line_flags``, ``cmd_free``, ``claim_pending`` and
``req_short``) feed their own next value through the acceptance of the
beat's slots, one beat a cycle, so no stage can be added inside it or
ahead of it. The rx beat registers that launch it are D2D port registers,
which sign-off holds within 40 ps of their mean at 800 ps. Below 40 ps of
slack, 13 further classes appear (1,068 endpoints in all, most of them the
``chN_wr_ready`` inputs), among them the write broadcast into the write
buffers (+5.8 ps) and the return crossbar (+18.0 ps). The reset
distribution has no endpoint there.

2 Synthesis at 800 ps
================================================================================

The grade is synthesized from the frozen RTL by the same script, with the
constraints reading 800 ps from ``design_1250.json``. Synthesis met its
estimate of the layout in both grades, as the next table shows.

====================== ====================== ======================
Figure                 1.125 GHz (889 ps)     1.25 GHz (800 ps)
====================== ====================== ======================
Cells                  52,392                 52,806
Area, um2              27,850.0               27,875.6
Estimated slack, ps    +3                     +1
Latest path            core reset             rx beat registers to
                       synchronizer to a      the decoder's
                       write-buffer arbiter   ``cmd_free``
====================== ====================== ======================

The first synthesis of the grade read no clk_core constraint at all: the
tool confines an SDC file to a few folders, so the constraints could not
open the design file, and it reported each dropped line as a warning only.
Its estimate named a 20,000 ps clock. The synthesis step now lets the SDC
read the repository and fails on any such warning about a line of the
constraints (19 in that build). The 1.125 GHz netlist synthesized through
the new constraints is identical to that of release 1.0.

3 First layout
================================================================================

The grade was laid out with the settings of release 1.0 on the same
floorplan (``make final GRADE=1250``, commit 05a5e6a). Its stage figures
are given in the next table, in ps at SS unless stated.

================================ =========== =========== =========== ===========
Figure                           Placement   Tree        Routed      After ECO
================================ =========== =========== =========== ===========
Setup WNS, func                  -15.3       +46.0       +49.4       +49.4
Hold WNS, worst mode and corner  .           +10.0 (FF)  +2.3 (FF)   +10.3 (FF)
Cells                            68,717      73,808      76,809      78,010
Standard-cell area, um2          10,987      11,555      11,872      11,966
Hold buffers, share of area      0.00%       2.91%       5.05%       5.79%
SLVT cells, share of cells       10.90%      11.25%      10.77%      10.60%
Router violations                .           .           0           0
================================ =========== =========== =========== ===========

At placement, with ideal clocks, 9 endpoints failed, in the decoder
(``line_count``, -15.3 ps through a chain of full adders), the command
queues and the read ports. Repair after the tree closed them. On the final
layout the classes of section 1 stand at the slack of the next table, at
SS with the flow's extraction (``make path-classes GRADE=1250
CLASS_SLACK_PS=60``).

====================================== =========== ===========
Class                                  Baseline    Run 013
====================================== =========== ===========
decoder loop                           -43.7       +56.2
input port ``chN_wr_ready``            -34.0       +51.2
output port ``d2d_tx_data``            -1.4        above +60
====================================== =========== ===========

Only these two classes have endpoints under +60 ps (43 endpoints). The
classes were closed by the netlist that synthesis builds for 800 ps, with
placement, tree and repair as in release 1.0; no setting was changed for
them, and no offset was added.

4 Sign-off figures
================================================================================

The sign-off command's slack, electrical, power and IR checks were run on
this layout with an output folder of their own::

    signoff run signoff/cfu_1250.toml --only slack,electrical,power,ir -j 6 --out build/signoff/cfu_1250.trial1

All four passed. Their figures are compared with those of release 1.0 in
the next table.

=========================== =============== ===============
Figure                      Release 1.0     Run 013
=========================== =============== ===============
Setup WNS, func SS, ps      +56.7           +53.6
Hold WNS, func FF, ps       +6.9            +9.9
Power, mW                   167.1           184.5
IR drop VDD, mV             18.2 (2.60%)    20.2 (2.88%)
IR drop VSS, mV             17.1 (2.44%)    19.1 (2.72%)
=========================== =============== ===============

Power rose 10.4%: 8.6 mW in the cells and 8.8 mW in the macros, whose
figures the grade's limits scale by 1250/1125. The drop rose with it, at
the same places (VDD at repack macro 1, VSS at repack macro 2), and leaves
0.8 mV of the 21 mV limit on VDD. Run 014 works on the repack column.

5 Not checked here
================================================================================

The baseline and the class tables use the flow's extraction, not
sign-off's. The own checks of this layout are reported with the grade's
later runs.
