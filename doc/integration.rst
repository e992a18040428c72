================================================================================
Hulusi-CFU integration notes
================================================================================

1 Block
================================================================================

The channel fan-out unit is one flat hard block in ASAP7 that sits in the
strip between the two rows of channel controllers of one D2D port. Its core
is 473.418 x 119.880 um inside a die of 475.578 x 122.040 um, frozen at RTL
freeze. Signals use M2 to M7, and M8 and M9 carry only the power grid. What
is seen at the ports is specified in the interface specification.

1.1 Supply
--------------------------------------------------------------------------------

The block takes VDD and VSS from the die's microbumps through its M9 straps,
which are its supply pins. M8 and M9 form a mesh of alternating VDD and VSS
straps, 2 um wide with 1 um between them, so each net has a strap every
6 um on both layers. The analysis of the static drop rests on the bump map
and alignment in the next table, which are requirements on the die.

=========================== ====================================================
Item                        Requirement
=========================== ====================================================
bump pitch                  55 um in both directions
supply pattern              VDD and VSS alternate in a checkerboard, so each
                            net has a bump every 110 um along a row and the
                            rows of one net are offset by 55 um
pad                         20 um square at least, with vias down to every
                            block M9 strap of its net that lies under it
alignment                   the bump grid is centred on the block within
                            2 um: bump centres at x = 17.789 + 55 i and
                            y = 33.52 + 55 j um in the block's coordinates
                            (i from 0 to 8, j 0 or 1), VDD where i + j is
                            even, so that instances of the block stand a
                            multiple of 55 um apart
drop inside the block       3% of the supply on each rail at the workload's
                            power, the block's share of the drop budget
drop above the block        the die grid and bumps take their own share, which
                            adds to the block's
=========================== ====================================================

With the grid centred, every point of the block lies within about 80 um of
a bump of each net. At the other phase of the checkerboard VDD and VSS swap
bumps, and since both nets have the same strap pattern, the drop of each
rail is expected to become that of the other. Sign-off analysed the phase
in the table only.

2 Ports and pin sides
================================================================================

The pins face their neighbours as listed in the next table.

=============================== ====== ====== ========== ===========================
Group                           Edge   Pins   Layers     Neighbour
=============================== ====== ====== ========== ===========================
d2d_rx_*, d2d_tx_*              west   516    M4, M6     D2D adapter, abutting
ch0 to ch5 cmd, wr, rd          north  319    M5, M7     controllers 0 to 5, west
                                       each              to east
ch6 to ch11 cmd, wr, rd         south  319    M5, M7     controllers 6 to 11, west
                                       each              to east
reg_*                           east   75     M4, M6     configuration controller
clk_*, rst_*, scan_*            east   47     M4, M6     clock, reset and test
=============================== ====== ====== ========== ===========================

Each channel's pins lie on the side of its sixth of the edge that faces its
logic, about 42 um, away from the channel's write-buffer macro. The exact
order is written by the layout from the floorplan into ``doc/pin_order.csv``,
one line a port with its direction, group, edge, position along the edge,
layer and coordinates in um. The controllers and the adapter take their pin
order from that file.

3 Clocks and resets
================================================================================

The clocks and resets and their relation are given in the next table.

============ ============================================= =====================
Pin          Relation                                      Budget at the pins
============ ============================================= =====================
clk_core     die PLL, the same clock as the adapter and    insertion at most
             the controllers                               350 ps at SS
clk_reg      configuration controller, asynchronous to     .
             clk_core
scan_clk     tester, shift mode only                       .
rst_core_n   shared with the adapter and all 12            asserted
             controllers, the reset of the clk_core link   asynchronously,
                                                           released in step
                                                           with clk_core
rst_reg_n    the configuration controller's reset          released in step
                                                           with clk_reg
============ ============================================= =====================

The port budgets are 400 ps of external delay on the D2D ports, 320 ps on
the channel ports and 10 ns on the register port, counted from the mean
clock arrival at the port registers. The unit's own insertion delay matches
the controllers' 350 ps budget. The neighbours balance their clocks to the
insertion at the port registers in the next table (routed layout of run
009). The SRAM clock offsets are inside the block and need nothing from the
neighbours; they are listed with their achieved values in the plan, section
9.2.

=============================== ================ ================ ===========
Registers                       SS ps            FF ps            Count
=============================== ================ ================ ===========
D2D port registers, mean        304.2            216.8            523
D2D port registers, range       290.4 to 327.4   204.7 to 231.8   .
channel port registers, mean    307.9            213.0            7,188
channel port registers, range   289.0 to 335.4   197.1 to 241.0   .
unoffset flip-flops, latest     335.4            241.0            15,995
=============================== ================ ================ ===========

Either reset may be asserted alone. A core reset is the reset of the whole
clk_core link: the adapter and the 12 controllers must be reset with the
unit, and afterwards the adapter restarts with 6 command credits and 32 line
credits per channel and waits for ``d2d_rx_ready``, which rises once the
core has reloaded its configuration from the register block. The register
port keeps working through a core reset, and a core register read in that
time returns 0. A register reset alone returns every register to its
default and sends the default configuration to the core, which goes on
running, so no flit or line is lost. The host must start again any register
access that the reset met. The interface specification, section 6, gives
the exact rules.

4 Rules for the neighbours
================================================================================

The adapter holds 6 command credits (the depth in the INFO register) and
32 line credits per channel after each core reset. It takes one command
credit for every request and one line credit for every write, and gets them
back in the trailers. It must place each write's data in the first two data
slots after the write that no earlier accepted write of the flit has
claimed. An adapter that breaks the credit rule or the request format sees
DROP_CREDIT or DROP_FORMAT counted, its data can go to a later write of the
same flit, and its returned credit counts can be wrong. The link must then
be reset.

A controller receives write commands on chN_cmd and write lines on chN_wr
in the same order and pairs them in that order. It may hold
``chN_cmd_ready`` until the line of its next write has arrived, or hold
``chN_wr_ready`` until the command has arrived, but never both. It returns
each read line as four beats on chN_rd with no other line between them.

5 Test mode
================================================================================

The block has 20 scan chains of 806 or 807 flip-flops, from ``scan_in[0]``
to ``scan_in[19]`` at the east edge to ``scan_out[0]`` to ``scan_out[19]``.
The chains invert, since the scan flip-flops have an inverted output, and
pass from clk_core to clk_reg flip-flops through lockup latches. In shift
mode the tester holds ``scan_mode`` and ``scan_en`` at 1, drives
``scan_clk`` at 100 MHz (10 ns), and gives every chain input and output a
budget of 2 ns each way around the mean clock arrival. The resets are held
inactive inside the block in that mode. The tester must hold every
functional input steady while the port registers shift, and the functional
outputs toggle with the chains' contents, so the neighbours must ignore
them until ``scan_mode`` returns to 0. The chains also run through the
register block, so CHANNEL_ENABLE and CREDIT_WAIT then hold chain contents.
After shift mode, apply both resets in the power-on order of section 8.2:
release ``rst_reg_n``, write CHANNEL_ENABLE, then release ``rst_core_n``. In
functional mode ``scan_mode`` and ``scan_en`` must be tied to 0. ``make
scan-sim`` shifts a pattern through every chain of the placed netlist.

6 Views handed over
================================================================================

6.1 Views and their checks
--------------------------------------------------------------------------------

The views are built from the routed layout by ``make views``, which also
builds the GDS. Each view except the GDS is read back once by the tool that
will take it (``make views-check``, run by ``make views``), and what was read
and compared is written to ``build/views/readback.txt``. No view is kept in
the repository. The views are listed in the next table, with their paths
under ``build/`` or, for the last two, in the repository.

=============== ============ ========================== ============================
View            Target       Path                       Checked with
=============== ============ ========================== ============================
GDS             ``gds``      ``pnr/final.gds``          DRC and LVS of the sign-off
                                                        command, not by ``make
                                                        views``; the SRAMs are
                                                        empty cells, since the kit
                                                        has no SRAM layout
LEF abstract    ``views``    ``views/cfu.lef``          the router (``read_lef``,
                                                        and ``link_design`` of a
                                                        wrapper that instantiates
                                                        ``cfu``), pins equal to the
                                                        netlist's
Liberty         ``views``    ``views/cfu_SS.lib``,      the timer (``read_liberty``
                             ``cfu_TT.lib`` and         and the wrapper), every
                             ``cfu_FF.lib``             port arc against flat
                                                        timing, pins equal to the
                                                        netlist's
netlist         ``views``    ``views/cfu.v``            the router (the kit's LEF,
                                                        ``read_verilog``,
                                                        ``link_design cfu``)
SPEF            ``views``    ``views/cfu_SS.spef``,     the timer (``read_spef`` on
                             ``cfu_TT.spef`` and        the netlist)
                             ``cfu_FF.spef``
SDC             ``views``    ``views/cfu_func.sdc`` and the timer (``read_sdc`` on
                             ``cfu_shift.sdc``          the netlist and SPEF), slack
                                                        equal to the layout's own
                                                        report, no file sourced
offset schedule ``schedule`` ``doc/clock_offsets.csv``, ``check-offsets`` and
                             the plan, section 9.2      ``check-schedule``
pin order       .            ``doc/pin_order.csv``      ``check-floorplan``, against
                                                        the placed pins
=============== ============ ========================== ============================

The SDC is the block's own pair of modes as the closing stages read them,
with SS and FF loaded, and written out by the timer. Each port budget there
counts from a register clock pin (``-reference_pin``) that stands for the
mean clock arrival, so the file is meant for the block's netlist and SPEF,
not for the model. It keeps the BUFx2 port drivers of the slow library.

Each Liberty model is written in a session of its own, from the functional
SDC without the port drivers, because the model would otherwise count the
clock port's driver into every arc. Its setup and hold tables include the
5% OCV derate, while its clock-to-output arcs are written without it and
take the top's own derate. The arcs count from the clk_core pin, with the
tree's insertion inside them, when the top propagates its clock. The model
leaves out path exceptions that name an end point, so the ``scan_out``
ports, which the functional SDC bounds with ``set_max_delay``, get plain
clock-to-output arcs from clk_core. The kit has one set of extraction rules,
so the three SPEF files are the same extraction.

6.2 Timing model against flat timing
--------------------------------------------------------------------------------

The timer times the flat routed design (hand-off netlist and SPEF) and a
wrapper that holds only the model, at each corner, against the same copy of
the functional SDC. In that copy every port budget is 0 against the
clk_core or clk_reg pin and the uncertainty is left out, so that the
setup and hold at each input and the clock to output at each output read
directly from the worst path. The arcs are timed without the port drivers
(bare), as the model was written, and with them (driven). All 1,966
constrained inputs and 2,451 constrained outputs are compared. The largest
differences, model minus flat, on the routed layout of run 009 are given in
the next table, in ps.

====== ========== ======== ======== ================== ==================
Corner Drivers    Setup    Hold     Clock to output,   Clock to output,
                                    late               early
====== ========== ======== ======== ================== ==================
SS     bare       +0.01    0.00     +0.51              -0.47
SS     driven     +8.34    -9.16    +0.60              -0.47
TT     bare       +0.01    -0.01    +0.52              -0.39
TT     driven     +9.37    -8.69    +0.47              -0.44
FF     bare       +0.01    -0.01    +0.37              -0.35
FF     driven     +7.67    -7.21    +0.35              -0.40
====== ========== ======== ======== ================== ==================

Bare arcs must agree within 5 ps and driven ones within 10 ps. The bare
setup and hold match to 0.01 ps because the model's tables start at zero
transition. With the drivers, the setup and hold differences above 1 ps
(59 arcs at SS) lie at about 30 channel read-data inputs whose port wires
the model lumps into their pin load. The largest is at ``ch5_rd_data[20]``,
where the model's hold is up to 9.2 ps short of flat timing, so a top that
times those ports from the model should keep 10 ps of hold margin there. A
sample of the arcs is given in the next table, in ps, bare, with the
model's value first and flat timing's second.

================ ================= ================== ==================
Port             Arc               SS                 FF
================ ================= ================== ==================
d2d_rx_valid     setup             12.28 / 12.28      -33.83 / -33.83
d2d_rx_valid     hold              152.61 / 152.61    123.29 / 123.29
ch0_cmd_ready    setup             81.62 / 81.62      8.24 / 8.24
ch0_cmd_ready    hold              196.65 / 196.65    151.07 / 151.07
d2d_tx_valid     clock to output,  585.71 / 585.60    355.54 / 355.42
                 late
d2d_tx_valid     clock to output,  505.24 / 505.47    307.60 / 307.71
                 early
ch6_rd_ready     clock to output,  690.97 / 690.90    426.42 / 426.29
                 late
================ ================= ================== ==================

The same session reads both modes' SDC on the hand-off netlist and SPEF and
gives the final layout's own worst slack at SS and FF (func setup 45.3 and
244.0 ps, hold 25.9 and 10.5 ps, run 009). The TT figures (func setup
187.4 ps, hold 18.0 ps) have no counterpart in the layout's report, which
covers SS and FF only. The checks of the read-back are each seen to fail on
a bad input by ``make check-bad-inputs``: a model arc 12 ps off, an arc
missing from the model, and an SDC that sources a file. The pin comparison
of the abstract was seen to fail once on an abstract with one pin taken out.
The GDS is not read back by ``make views``.

7 The 1.25 GHz grade
================================================================================

7.1 What changes for the neighbours
--------------------------------------------------------------------------------

The 1.25 GHz grade is the same block in the same slot: outline, pins and
pin order, supply pins and bump requirements (section 1.1), port names,
modes, resets, credit rules and test mode are those of the 1.125 GHz grade.
clk_core runs at 800 ps, and the port budgets stay in absolute time (D2D
400 ps, channels 320 ps, register port 10 ns, counted from the mean clock
arrival at the port registers). The grade's netlist and layout differ, so
a top takes the grade's own views. ``make views GRADE=1250`` builds them
under ``build/1250/``, and they are read back as section 6 describes.

7.2 Clock arrival
--------------------------------------------------------------------------------

The neighbours balance their clocks to the insertion at the grade's port
registers in the next table (routed layout of run 015). The SRAM clock
offsets are those of the 1.125 GHz grade (plan, section 13.5).

=============================== ================ ================ ===========
Registers                       SS ps            FF ps            Count
=============================== ================ ================ ===========
D2D port registers, mean        313.7            216.4            523
D2D port registers, range       293.1 to 318.2   199.5 to 220.7   .
channel port registers, mean    310.2            211.1            7,188
channel port registers, range   288.0 to 347.2   192.9 to 237.5   .
unoffset flip-flops, latest     347.2            237.5            15,995
=============================== ================ ================ ===========

The latest channel port registers (read port 2, entry 1) lie 36.5 ps
after the mean of all port registers at SS by sign-off's measure, against
the 40 ps (5% of the period) that it allows, and they set the latest
insertion, 2.8 ps inside the 350 ps limit.

7.3 Timing model against flat timing
--------------------------------------------------------------------------------

The grade's models were compared with flat timing as in section 6.2, on the
routed layout of run 015, over the same 1,966 inputs and 2,451 outputs. The
largest differences, model minus flat, are given in the next table, in ps.

====== ========== ======== ======== ================== ==================
Corner Drivers    Setup    Hold     Clock to output,   Clock to output,
                                    late               early
====== ========== ======== ======== ================== ==================
SS     bare       -0.01    +0.01    +0.45              -0.47
SS     driven     +8.89    -8.97    +0.53              -0.47
TT     bare       +0.01    0.00     +0.51              -0.38
TT     driven     +9.45    -9.26    +0.47              -0.44
FF     bare       -0.01    0.00     +0.40              -0.33
FF     driven     +8.06    -7.63    +0.38              -0.39
====== ========== ======== ======== ================== ==================

The driven differences lie at the channel read-data and tag inputs whose
port wires the model lumps, the largest at ``ch0_rd_tag[6]``, so a top that
times those ports from the model should keep 10 ps of hold margin there,
as for the 1.125 GHz grade. The hand-off netlist, SPEF and SDC give the
layout's own worst slack at SS and FF (func setup 44.8 and 196.8 ps, hold
29.4 and 8.6 ps; shift hold 7.9 ps at FF).

7.4 Power and drop
--------------------------------------------------------------------------------

The grade draws 185.1 mW at the workload (run 015), against 167.1 mW for
the 1.125 GHz grade, with the macros at 5.6 mW for a write buffer and
3.4 mW for a repack macro. The bump map and alignment of section 1.1 are
unchanged. The static drop inside the block is 20.1 mV on VDD (2.87%) and
19.6 mV on VSS (2.80%), so the block takes 2.87% of its 3% share of the
drop budget, at the top rows beside write buffers 0 and 2. Over the repack
column, whose grid the grade makes denser, it is 15.4 mV and 15.3 mV.

8 ECO 1: channel enable (release 1.2)
================================================================================

8.1 What changes for the neighbours
--------------------------------------------------------------------------------

ECO 1 adds the channel enable of the interface specification, section 8, to
both grades as a functional change of their released layouts. Outline,
pins and pin order, supply pins and bump requirements, port names, clocks,
modes, scan ports and the 20 scan chains at their ports are unchanged, so a
top that holds a released grade takes the ECO's views in its place without
a change of floorplan or wiring. ``make views ECO=1`` (with ``GRADE=1250``
for the faster grade) builds them under ``build/eco1/`` and
``build/1250/eco1/``, and they are read back as section 6 describes.

The ECO views of both grades were written and read back from the layouts
of run 019, with the same 1,966 inputs and 2,451 outputs as the releases.
The largest differences of the models from flat timing, model minus flat,
are given in the next table, in ps, for the driven ports, which set them.

====== ============ ========== ========== ============ ==========
Corner Grade        Setup      Hold       Clock to     Clock to
                                          output, late output,
                                                       early
====== ============ ========== ========== ============ ==========
SS     1.125 GHz    +8.38      -9.21      +0.80        -0.47
TT     1.125 GHz    +9.44      -8.75      +0.47        -0.49
FF     1.125 GHz    +7.73      -7.29      +0.38        -0.40
SS     1.25 GHz     +7.66      -7.71      +0.53        -0.48
TT     1.25 GHz     +7.75      -8.05      +0.47        -0.47
FF     1.25 GHz     +7.02      -6.89      +0.38        -0.39
====== ============ ========== ========== ============ ==========

They lie within those of the releases, so the 10 ps of hold margin that
section 6.2 asks at the channel read-data and tag inputs still serves. The
mean clock arrival at the port registers at SS, by sign-off's clocks check,
rose by 1.8 ps at 1.125 GHz (308.7 to 310.5 ps) and by 2.8 ps at 1.25 GHz
(314.5 to 317.3 ps) from the release runs (run 017) to run 020. A top that
balanced its clock to a release's arrival should take the ECO's views and
check its port paths again.

A disabled channel's ``chN_cmd_valid``, ``chN_wr_valid`` and
``chN_rd_ready`` stay 0, and its inputs are ignored, so a fused-off
controller may leave them at any value. The D2D adapter must not send
requests to a disabled channel: the unit drops them and returns no credit
for them, so the adapter's credits for that channel run out.

8.2 Reset order and firmware
--------------------------------------------------------------------------------

The core takes CHANNEL_ENABLE only in the configuration load that follows
its reset. Firmware must therefore keep to the following order.

1. At power-on, and whenever both resets are asserted together, release
   ``rst_reg_n`` first, while ``rst_core_n`` is still asserted.
2. Write CHANNEL_ENABLE with the channels that wafer test left working.
3. Release ``rst_core_n``. The core loads the enables, raises
   ``d2d_rx_ready``, and then raises ``chN_rd_ready`` of the enabled
   channels.
4. Read CORE_STATUS and check that bits 19:8 equal the value written.

In release 1.2 a core released before CHANNEL_ENABLE was written runs with
every channel enabled (the register's reset value) and must be reset again,
together with the D2D link and the controllers, after the write. After a
register reset alone, the register returns to 0x00000FFF while the core
keeps its enables, so firmware must write CHANNEL_ENABLE again before the
next core reset. A write to CHANNEL_ENABLE while the core runs changes
nothing until the next core reset. Release 1.3 instead disables every
channel of a core released before the write, and of a core reset after a
register reset alone with no new write (section 9.2).

9 ECO 2: fail-safe channel enable (release 1.3)
================================================================================

9.1 What changes for the neighbours
--------------------------------------------------------------------------------

ECO 2 makes the channel enable fail-safe (interface specification, section
9) on both grades, as a metal-only change of their release 1.2 layouts.
Nothing changes at the pins. Ports, pins and pin order, the outline, supply
pins and bump requirements, clocks, modes and the scan chains are those of
release 1.2, and so are the interfaces of the timing views. A top that holds
release 1.2 takes the views of release 1.3 in its place without a change of
floorplan or wiring. ``make views ECO=2`` (with ``GRADE=1250`` for the
faster grade) builds them under ``build/eco2/`` and ``build/1250/eco2/``,
and they are read back as section 6 describes.

Only connections between existing cells change. No cell is added, removed,
moved or resized, so the base layers of release 1.3 are those of release
1.2, and 1.3 wafers can take 1.2's base-layer masks. The base layers are
every layer below M1 (the device, implant and local-interconnect layers up to
V0), with the boundary and the die area. Only metal and via layers change,
and sign-off holds M8, M9, V7 and V8 unchanged. The new wires lie on M1 to
M4, but the router removed the whole released wire of each net whose pins
changed, and three of those nets had segments on M5 to M7, so those masks
change too. The mask layers that change at each grade come from the layer
comparison of each 1.3 GDS with release 1.2 in run 023, and are listed in
the next table.

=========== ====================================================================
Grade       Mask layers changed from release 1.2
=========== ====================================================================
1.125 GHz   M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
1.25 GHz    M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
=========== ====================================================================

The changed nets lie near the register block at the east end, beside the
entry of the clk_core trunk. The mean clock arrival at the port registers
at SS, by sign-off's clocks check, is given in the next table for release
1.2 (run 020) and release 1.3 (run 025, the release runs). The arrivals
move by 0.1 ps at most. A top that balanced its clock to release 1.2
should still check its port paths against the 1.3 views.

=========== ==================== ====================
Grade       Release 1.2, ps      Release 1.3, ps
=========== ==================== ====================
1.125 GHz   310.5                310.5
1.25 GHz    317.3                317.4
=========== ==================== ====================

9.2 Reset order and firmware
--------------------------------------------------------------------------------

In release 1.3 CHANNEL_ENABLE resets to 0, so the firmware duty of section
8.2 falls on every die. After each register reset, power-on included,
firmware must write CHANNEL_ENABLE before the core is released, with 0xFFF
where all 12 controllers work and with the channels that wafer test left
working otherwise. The order of section 8.2 is otherwise unchanged, and
CORE_STATUS bits 19:8 must read back the value written.

A die whose firmware skips the write runs with every channel disabled. That
is safe, because no controller's outputs reach the outbound flits, but the
die carries no traffic. ``d2d_rx_ready`` rises and flits are taken, every
well-formed request is dropped and counted in DROP_DISABLED, no
``chN_rd_ready`` rises, and the adapter's credits run out. CORE_STATUS bits
19:8 read 0. The core must then be reset again, together with the D2D link
and the controllers, after the write. A register reset alone still leaves
the running core on its enables, and the next core reset without a new
write disables every channel.

10 ECO 3: reset-safe register handshakes
================================================================================

10.1 What changes for the neighbours
--------------------------------------------------------------------------------

ECO 3 mends the register block's handshakes with the core (plan, section
16), so that the statements of the interface specification, sections 6.1
and 7.2, hold for core resets of any length. Nothing changes at the pins.
Ports, pins and pin order, the outline, supply pins and bump requirements,
clocks, modes, registers and their values, and the ID (revision 3) are those
of release 1.3. ``make views ECO=3`` (with ``GRADE=1250`` for the faster
grade) builds the views under ``build/eco3/`` and ``build/1250/eco3/``.

ECO 3 is a new netlist change of each grade's release 1.0 or 1.1 layout,
which holds ECO 1, ECO 2 and ECO 3 together, with its own spare cells
(``doc/spare_cells_eco3.csv`` and ``doc/spare_cells_1250_eco3.csv``). Cells
are added, moved and resized. A layer comparison of each ECO 3 GDS with
release 1.2's layer digests, whose base layers release 1.3 keeps, found the
base layers and M1 to M7 with V1 to V6 changed at both grades, and V7, M8,
V8 and M9, the grid, equal (run 026). A new set of masks up to M7 is
therefore needed, and a top that holds release 1.3 must take the new views
and check its port paths against them. The scan chains hold 810 or 811
flip-flops, as in release 1.3.

10.2 Firmware
--------------------------------------------------------------------------------

The reset order and firmware duty of section 9.2 are unchanged. With ECO 3
the host may reset the core, with the link and the controllers, as often and
as briefly as it likes: ``d2d_rx_ready`` rises within 16 clk_reg cycles
after every release while the register block is out of reset. In releases
up to 1.3 a core reset of a few clk_core cycles close to the configuration
load could leave ``d2d_rx_ready`` at 0 for good. There only a register reset
ended it, after which CHANNEL_ENABLE had to be written again and the core
reset once more. A core-register read met by a short core reset could also
return 0, or a mix of two values, where the value before the reset was due.
