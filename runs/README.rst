================================================================================
Runs
================================================================================

1 Run table
================================================================================

Every run that decided something is listed in the table below, with the
record that describes it. Setup figures are at SS 0.63 V 100 C in functional
mode. Until a layout exists they come from the timer on the synthesized
netlist with ideal clocks and no wires, and hold is at SS. Areas are
standard-cell area, without the 16 macros (19,310 um2 by their Liberty views).

===== ================================= =========== ======= ======= ====== ======== ===== ========
Run   Record                            Stage       WNS ps  TNS ps  Hold   Overflow DRC   Area um2
                                                                    ps
===== ================================= =========== ======= ======= ====== ======== ===== ========
001   ``001_first_synthesis.rst``       synthesis   -39     -263    -21    .        .     8,722
002   ``002_first_placement.rst``       placement   -30.8   -739    .      .        .     11,077
002   ``002_first_placement.rst``       trial tree  -54.7   -5,200  .      .        .     11,311
002   ``002_first_placement.rst``       global rte  -80.6   -4,250  .      0        .     11,311
===== ================================= =========== ======= ======= ====== ======== ===== ========

A dot marks a figure that the stage does not give.
