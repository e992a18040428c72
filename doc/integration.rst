================================================================================
Hulusi-CFU integration notes
================================================================================

1 Block
================================================================================

The channel fan-out unit is one flat hard block in ASAP7 that sits in the
strip between the two rows of channel controllers of one D2D port. Its core
is 475.686 x 119.880 um inside a die of 477.846 x 122.040 um, from the first
floorplan, and the outline is frozen at RTL freeze. Signals use M2 to M7.
The supply is taken from the die grid through the block's M9 straps (VDD
and VSS, 1.6 um wide at 21.6 um pitch), and M8 and M9 carry only the power
grid. What is seen at the ports is specified in the interface specification.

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
clock arrival. The unit's own insertion delay matches the controllers'
350 ps budget. Either reset may be asserted alone. After a core reset the
adapter must wait for ``d2d_rx_ready``, which rises once the core has
reloaded its configuration. In functional mode ``scan_mode`` and ``scan_en``
must be tied to 0.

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

5 Views handed over
================================================================================

The views are built by the project Makefile from a clean checkout, as
listed in the next table.

====================================== ==========================================
View                                   Target and content
====================================== ==========================================
GDS                                    ``make gds``, the layout merged with the
                                       standard cells, the SRAMs as empty cells
                                       since the kit has no SRAM layout
LEF abstract                           ``make views``, outline, pins and
                                       obstructions
Liberty timing models                  ``make views``, one each at SS and FF
netlist                                ``make views``, Verilog without fillers
                                       and taps
SPEF                                   the final layout, one each at SS and FF
SDC                                    ``make views``, functional and shift modes
clock offset schedule                  ``doc/clock_offsets.csv``, with the
                                       offsets achieved on the routed layout
pin order                              ``doc/pin_order.csv``
====================================== ==========================================
