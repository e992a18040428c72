================================================================================
Run 012: release 1.0
================================================================================

1 Run
================================================================================

Release 1.0 is commit 220c99e, since releases are named by commit. A clean
clone of commit c4c037f rebuilt the design from the RTL with ``make final
gds views`` (its
final DEF equals that of run 009 apart from the header), and was brought to
the release commit, whose later changes touch no stage input. There the
release run was made as one command::

    make signoff RELEASE=1 SIGNOFF_JOBS=8

It writes the views again, runs the sign-off command with the release bars,
which also compare the figures with runs/signoff.csv, and then every own
check.

2 Results
================================================================================

The sign-off command ended SIGNOFF PASS with the release bars, and every own
check passed. The whole command took 103 minutes, 96 of them in the
sign-off run. The command's last lines read::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run 011 where the layout decides them, and the
record's bench and power figures: setup +56.7 ps and hold +6.9 ps, IR drop
2.59% on VDD and 2.44% on VSS, no DRC violation beyond the stock classes,
port skew 27.3 ps at SS and clock slew 30.2 ps. The steps of the command
are listed in the next table.

=================== ======= =========================================
Step                Result  Note
=================== ======= =========================================
signoff-run         pass    SIGNOFF PASS, release bars
check-place         pass    placed design
check-floorplan     pass    outline, macros, pins, 20 chains
xcheck              pass    0 unknown samples, RTL and netlist
scan-sim            pass    20 chains
check-insertion     pass    335.4 ps at SS
check-skew          pass    47.2 ps SS, 43.8 ps FF
check-offsets       pass    within 11.2 ps
check-hold-buffers  pass    5.96%
check-slvt          pass    9.23%
check-schedule      pass    plan tables equal the schedule
check-power-sources pass    feed points equal the layout's
=================== ======= =========================================

3 Not checked here
================================================================================

The DRC deck judged 125 of the die's 624 windows, as in run 011. The
layout was not rebuilt at the release commit itself, since no stage input
changed after commit c4c037f, from which it was rebuilt.
