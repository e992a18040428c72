================================================================================
Run 016: 1.125 GHz grade signed off again beside the 1.25 GHz grade
================================================================================

1 Run
================================================================================

The speed grades share the constraints, which now read the clk_core period
from the grade's design file, and a sign-off configuration split into the
grade's own file and the shared ``signoff/cfu_block.toml``. To show that
the released grade still signs off from the same repository, a clean clone
of commit 7e47353 ran the whole chain as one command::

    make signoff RELEASE=1 SIGNOFF_JOBS=8

It synthesized and laid out the 1.125 GHz grade from the RTL, wrote the
views, and ran the sign-off command with the release bars, which compare
the figures with runs/signoff.csv, and then every own check. The machine
was shared with the other grade's layouts and sign-off checks for most of
the run.

2 Results
================================================================================

The sign-off command ended SIGNOFF PASS with the release bars, and all 13
steps of the command passed, ``check-released-def`` among them. The whole
command took 136 minutes, 109 of them in the sign-off run. The last lines
read::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of release 1.0 (run 012): setup +56.7 ps and hold
+6.9 ps, IR drop 18.2 mV (2.59%) on VDD and 17.1 mV (2.44%) on VSS, power
167.1 mW, port skew 27.3 ps at SS and clock slew 30.2 ps. The synthesized
netlist, the placed DEF and the final DEF equal those of release 1.0 by
their digests in ``runs/release_1.0.sha256`` (a DEF apart from its header).

3 Later commits
================================================================================

The commits after 7e47353 change, for this grade, the grid script and the
layout settings (``flow/pdn.tcl``, ``flow/settings.tcl``), the floorplan
check, the digest script and the Makefile. The grid options that they add
default to the released grid, and the netlist, placed DEF and final DEF
rebuilt with them equal those of release 1.0 again, so the sign-off
command's inputs for this grade (layout, constraints, design file, RTL,
bench and configuration) are unchanged. The own checks were run again on
the final commit, as run 017 records.
