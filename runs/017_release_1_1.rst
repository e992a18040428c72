================================================================================
Run 017: release 1.1
================================================================================

1 Run
================================================================================

Release 1.1 adds the 1.25 GHz grade to release 1.0 and is commit 47ec5e4,
the commit that holds the grade's record (run 015). A clean clone of commit
5e6fa7c built the grade from the RTL with ``make final gds GRADE=1250``; its
final DEF equals that of run 015 apart from the header. The clone was
brought to commit 47ec5e4, whose changes touch no stage input, and there
the release run was made as one command::

    make signoff GRADE=1250 RELEASE=1 SIGNOFF_JOBS=8

It wrote the views again, ran the sign-off command with the release bars,
which also compare the figures with the grade's rows of runs/signoff.csv,
and then every own check.

2 Results
================================================================================

RESULT_TEXT

3 The 1.125 GHz grade at the release commit
================================================================================

A clone of the 1.125 GHz grade's release-bar run (run 016) was brought to
commit 47ec5e4 and rebuilt with ``make final gds``, since the grid script
and layout settings had changed. Its netlist, placed DEF and final DEF
equal those of release 1.0 by their digests, and every own check passed
again (``make final gds`` and the own checks took 31 minutes). The checks
gave the figures of release 1.0: insertion 335.4 ps, skew 47.2 ps at SS
and 43.8 ps at FF, hold buffers 5.96%, SLVT 9.23%, no unknown sample in
the RTL or the netlist, 20 chains shifted, the schedule and feed points as
committed, and 52.00% at the floorplan under the new 57% bound. ``make
check-bad-inputs`` saw each own check fail on its bad input (seven cases,
the changed release DEF and a wrong grade period among them).

4 Continuous integration
================================================================================

``make ci`` ran on clean clones with an empty home folder. Its step times
are given in the next table, in seconds. Every run shared the machine with
sign-off runs and layouts, so the times are upper bounds.

=========================== ============== ============== ==============
Step                        92e69ff        79913cc        33b376e
=========================== ============== ============== ==============
bench checks of sign-off    362            beside below   beside below
synthesis to equivalence    162            271            287
early runs, both grades     1,271          733            959
whole                       1,798          1,007          1,249
=========================== ============== ============== ==============

At commit 92e69ff the steps ran in series. From commit 79913cc the bench
checks run beside synthesis and placement, the two grades' early runs side
by side, and the 1.25 GHz grade's branch also places the grade and runs
its placed-design, floorplan and equivalence checks. Every run passed.

5 Not checked here
================================================================================

The whole sign-off of the 1.125 GHz grade was run at commit 7e47353 (run
016), not at the release commit; the files that changed in between leave
its layout, constraints, design file, RTL, bench and configuration as they
were. The DRC deck judged 125 of the die's 624 windows in each run.
