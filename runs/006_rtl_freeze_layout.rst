================================================================================
Run 006: layout of the frozen RTL
================================================================================

1 Run
================================================================================

The RTL was frozen at commit d8e2ffd, after the timing rework of both paths,
with ``QUEUE_DEPTH`` 6. From a clean build folder, ``make synth place cts
route eco final gds`` took it to a routed, filled GDS on the outline that the
netlist gave (core 473.418 x 119.880 um), which settings.tcl then froze. The
own checks were run with their make targets on the result.

A first pass of the stages (with the tree of commit 4c9170f) left the clock of
channel 9's write buffer 34.3 ps late against its -30 ps offset after routing:

::

    eco: u_inbound.g_channel\[9\].u_wbuf_ram.u_ram/clk BUFx12f_ASAP7_75t_SL, error 34.3 ps
    offsets: u_inbound.g_channel[9].u_wbuf_ram.u_ram/clk  wbuf_clk  target -30.0 offset 4.3 error 34.3 ps FAIL

The tree stage had found no tap within its 40 um reach early enough, and the
ECO's resizing could not make up the difference, since the buffer was
already the largest. The tap search now doubles its reach, up to twice,
before it settles (commit 888fc8e). The stages from the tree on were run
again with that change, and channel 9 came within 5.0 ps.

2 Results
================================================================================

The figures of the second pass are given in the next table, from the stage
logs, in ps at SS unless stated.

================================ =========== =========== =========== ===========
Figure                           Placement   Tree        Routed      After ECO
================================ =========== =========== =========== ===========
Setup WNS, func                  -29.3       +47.4       +40.9       +40.5
Hold WNS, worst mode and corner  .           +10.0       -0.4 (FF)   +10.1
Insertion max, unoffset          .           310.6       328.4       328.4
Spread, unoffset, SS / FF        .           34.2 / 31.6 38.6 / 39.1 38.6 / 39.1
Port registers from their mean   .           18.5        19.9        19.9
Placed cells                     68,551      72,657      75,552      .
Router violations                .           .           0           0
================================ =========== =========== =========== ===========

The own checks on the final layout gave the figures below.

=========================== ================== ===================================
Check                       Result             Figure
=========================== ================== ===================================
check-insertion             pass               328.4 ps at most, limit 350
check-skew                  pass               38.6 ps at SS, 39.1 ps at FF,
                                               limit 80
check-offsets               pass               every SRAM clock within 7.6 ps of
                                               its target (-30 and -50 ps)
check-hold-buffers          pass               5.22% of standard-cell area
check-slvt                  pass               8.65% of cells
check-place                 pass               .
check-floorplan             pass               .
xcheck                      pass               no unknown control output after
                                               reset, RTL and netlist
scan-sim                    pass               20 chains, no wrong bit
=========================== ================== ===================================

3 Notes
================================================================================

The hold miss of 0.4 ps at FF after routing was mended by the ECO stage,
which is a scripted step on the routed database. The placed count (68,551)
lies within 1% of run 001's projection for the frozen netlist (52,392
synthesized cells plus about 16,000), and is 43% over the target of about
48,000. The trial tree of this run (``5_cts_trial``) was not run, since the
real tree came in under the 320 ps trial target at the tree stage.
