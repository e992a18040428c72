================================================================================
Run 003: clock tree
================================================================================

1 Run
================================================================================

The real clk_core tree was built from the placed layout of run 002
(``4_place``) in several ways, and each was judged at placement and again
at global route, where the router's layers price the clock wires. The trial
tree of run 002 reached 347.7 ps at global route against the specification's
350 ps at sign-off, so the tree had to come out earlier before routing went
on. Figures are the latency of the unoffset registers at SS, midway between
early and late arrival, in ps.

2 Causes
================================================================================

Three causes were found in the trial tree and the first builds.

- The builder starts the tree at the clk_core port and puts a root buffer
  (and, in the trial, a second one) ahead of the clock mux, which stands
  beside the port. Left unlocked, it moved the mux to x = 77 um and made
  seven copies of it along a trunk ahead of it, which scan_clk cannot
  follow. The mux is now locked and SLVT, gate copies are off, and the
  buffer ahead of the mux is removed after the tree is built (about 30 ps).
- The builder estimates every clock wire at single width, and the router
  then put the upper levels partly on M4. With the clock kept to M5-M7 the
  tree came out 24 ps earlier at global route.
- The upper levels span the strip. A rule of double width and spacing on
  every clock net that drives only buffers (210 nets) halves their
  resistance, for 32 ps at global route.

A hand-placed trunk, as the plan first proposed, was tried before these
fixes: a feed buffer beside the mux, a middle buffer at the centre, two
spines driven from their own middles, eight taps on the centre line, each
gated bank one gate and one leaf level below its tap, and a trunk buffer
after each gate whose bank spreads over 40 um. It was later than the
builder's tree and much less even, as the table shows. The banks of the
spine stages and the outbound buffer spread over 100 to 200 um, because
each bit is placed by its loads, and their gate then drives long wires, while
the 49-bit command-queue banks arrive 70 ps earlier. Moving the wide gates up
to the spines, or cutting the taps into 16 compact clusters, loaded the
spines and made it later still. The hand trunk was dropped for the builder's
tree with the fixes above.

3 Results
================================================================================

The trees tried are compared in the next table. Spread is the difference
between the latest and earliest unoffset register.

=========================================== ========= ========= ========= =========
Tree                                        Placed    Placed    Global    Global
                                            max       spread    route max route
                                                                          spread
=========================================== ========= ========= ========= =========
Trial tree of run 002                       334.9     33.6      347.7     35.6
Builder, mux locked, root buffer removed    332.1     33.3      363.4     57.8
Hand trunk, 8 taps, gate drivers            340.5     69.4      372.9     89.4
Hand trunk, 16 compact taps                 361.5     81.7      384.7     90.9
Builder, clock on M5-M7                     323.7     35.5      339.2     41.6
Builder, double width and spacing           304.2     28.2      331.6     36.0
Builder, both (kept)                        296.7     32.2      319.0     38.9
=========================================== ========= ========= ========= =========

With the SRAM taps, the clk_reg delay and repair, the stage
(``flow/cts.tcl``, ``7_cts``) ends as below.

==================================== ============= ============= =============
Figure                               SS            FF            Limit
==================================== ============= ============= =============
Insertion, unoffset registers        271.9-304.1   176.9-203.4   350 at SS
Spread, unoffset registers           32.3          26.5          80
Port registers from their mean       16.7          15.2          40
Setup WNS, functional                +8.0          +223.5        0
Hold WNS, functional and shift       +17.6         +10.0         0
==================================== ============= ============= =============

The SRAM clock pins hang on taps of their own, each with a buffer beside the
pin, picked for the scheduled offset. At this stage they lie within 11.6 ps
of their targets (write buffers -30 ps, repack -50 ps). Leaf-level taps give
about -30 ps, and only the repack macros at the centre reach an upper-level
net within 20 um, so the schedule asks for no more than that. The repair
inserted 4,514 hold buffers (3.3% of cell area), 33 of them at SRAM inputs.

4 Shift mode
================================================================================

The first stage runs read the shift SDC before its scenes existed, so its
port delays counted from the ideal edge and shift hold read -906 ps. The
scenes are now defined before any SDC is read. In shift mode scan_clk drives
both trees, and the clk_reg tree arrived about 170 ps before clk_core's. A
chain of delay buffers at the clk_reg root now brings it to the clk_core mean
(within 20 ps), so paths between the trees hold without padding. Its first
build overshot by 786 ps, because the first buffer's step also counted the
lighter load on the mux; the step is now taken from four buffers.

5 Not checked
================================================================================

The figures of this record come from the placement and global-route
estimates. The routed tree is judged in run 004.
