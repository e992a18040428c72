================================================================================
Run 017: release 1.1
================================================================================

1 Run
================================================================================

Release 1.1 adds the 1.25 GHz grade to release 1.0 and is commit 47ec5e4,
the commit that holds the grade's record (run 015). The release runs were
made on clean clones whose build folders started empty.

- The 1.25 GHz grade on a clone of commit eac03f0, whose changes since
  47ec5e4 touch only the README, the documents in doc/ and the run
  records, as one command::

      make signoff GRADE=1250 RELEASE=1 SIGNOFF_JOBS=8

  It synthesized the grade from the RTL, laid it out to GDS, wrote and
  read back the views, ran the sign-off command with the release bars,
  which also compare the figures with the grade's rows of
  runs/signoff.csv, and then every own check.
- Both grades on clones of commit a2d62b0, whose changes since eac03f0 are
  the digests of release 1.1 (``runs/release_1.1.sha256``), the Makefile's
  checks against them, the review table and the plan. The 1.125 GHz grade
  ran ``make signoff RELEASE=1 SIGNOFF_JOBS=8`` as one command. The 1.25
  GHz grade was built beside it with ``make final gds views GRADE=1250``,
  and ``make signoff GRADE=1250 RELEASE=1 SIGNOFF_JOBS=8`` was started in
  the same clone once the first sign-off run had ended, so that one
  sign-off run ran at a time.

Two earlier release runs were cut off by shutdowns of the machine and gave
no verdict; they are not counted here: one of the 1.25 GHz grade on a
clone built at commit 5e6fa7c, during the sign-off command's timing
audits, and one of the 1.125 GHz grade on a clone of commit eac03f0, after
the sign-off command's mutant step.

2 The 1.25 GHz grade
================================================================================

The sign-off command ended SIGNOFF PASS with the release bars, and all 12
steps of the command passed. The whole command took 105 minutes: 19 for
synthesis, layout and views, 85 for the sign-off run (most of it in the
single-threaded timing audits) and one for the own checks. The last lines
of the sign-off run read::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 015: setup +49.8 ps and hold +5.2 ps,
clk_core port registers within 36.5 ps of their mean at SS (at most 40),
IR drop 20.1 mV (2.87%) on VDD and 19.6 mV (2.80%) on VSS, power 185.1 mW,
0 DRC violations, 77,867 placed cells and 11,946 um2 of standard cells.
The own checks gave insertion 347.2 ps at SS, skew 59.3 ps at SS and 44.6
ps at FF, offsets within 8.8 ps of the schedule, hold buffers 5.61%, SLVT
10.76%, 52.05% at the floorplan, no unknown sample in the RTL or the
netlist, and 20 chains shifted without error.

The digests of this build's netlist, placed DEF and final DEF are those of
``runs/release_1.1.sha256`` (written by ``scripts/def_digest.py``). The CI
clone of the same commit, built on its own, gave the same netlist and
placed DEF, so the grade's build repeats from the committed files. From
commit a2d62b0, CI checks the grade's netlist and placed DEF against these
digests, and ``make signoff GRADE=1250`` its final DEF; on this clone both
checks passed, and ``make check-bad-inputs GRADE=1250`` saw the final-DEF
check fail on a changed DEF.

On the clone of commit a2d62b0, ``make final gds views GRADE=1250`` took
15 minutes and gave the netlist, placed DEF and final DEF of the digests
above. ``make signoff GRADE=1250 RELEASE=1 SIGNOFF_JOBS=8``, started there
after the 1.125 GHz grade's sign-off run had ended, wrote the views again,
ran the sign-off command (58 minutes) and the own checks, and took 61
minutes in all. It ended SIGNOFF PASS cfu_1250 with the release bars (29
passed; record 22 of 22 items), all 13 steps passed (the sign-off run and
12 own checks, among them the final DEF's digest), and every figure above
was repeated: setup +49.8 ps, hold +5.2 ps, port registers within 36.5
ps, IR drop 20.1 mV and 19.6 mV, 185.1 mW, 0 DRC violations, 77,867
cells, insertion 347.2 ps, skew 59.3 and 44.6 ps, offsets within 8.8 ps,
hold buffers 5.61%, SLVT 10.76%, 52.05% at the floorplan, no unknown
sample and 20 chains without error. So both grades ended SIGNOFF PASS from
the same commit.

3 The 1.125 GHz grade
================================================================================

On the clone of commit a2d62b0, ``make signoff RELEASE=1 SIGNOFF_JOBS=8``
ended SIGNOFF PASS with the release bars, and all 13 steps of the command
passed: the sign-off run and 12 own checks. The whole command took 76
minutes: about 15 for synthesis, layout and views, 60 for the sign-off run
and one for the own checks. The last lines of the sign-off run read::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of runs 011, 012 and 016: setup +56.7 ps and hold
+6.9 ps, clk_core port registers within 27.3 ps of their mean at SS (at
most 44.45 ps), IR drop 18.2 mV (2.59%) on VDD and 17.1 mV (2.44%) on VSS,
power 167.1 mW, 0 DRC violations, 78,077 placed cells and 11,983 um2 of
standard cells. The own checks gave insertion 335.4 ps at SS, skew 47.2 ps
at SS and 43.8 ps at FF, offsets within 11.2 ps of the schedule, hold
buffers 5.96%, SLVT 9.23%, 52.00% at the floorplan, no unknown sample in
the RTL or the netlist, and 20 chains shifted without error. The final DEF
equals release 1.0's (digest 0ee502fed7d1 of ``runs/release_1.0.sha256``).

4 Continuous integration
================================================================================

``make ci`` ran on clean clones with an empty home folder. Its step times
are given in the next table, in seconds. Every run shared the machine with
sign-off runs or layouts, so the times are upper bounds.

=========================== ========== ========== ========== ========== ========== ==========
Step                        92e69ff    79913cc    33b376e    eac03f0    a2d62b0    56bc71c
=========================== ========== ========== ========== ========== ========== ==========
bench checks of sign-off    362        beside     beside     beside     beside     beside
synthesis to equivalence    162        271        287        242        214        160
early runs, both grades     1,271      733        959        532        680        404
whole                       1,798      1,007      1,249      777        897        566
=========================== ========== ========== ========== ========== ========== ==========

At commit 92e69ff the steps ran in series. From commit 79913cc the bench
checks run beside synthesis and placement, the two grades' early runs side
by side, and the 1.25 GHz grade's branch also places the grade and runs
its placed-design, floorplan and equivalence checks. Every run passed.
At commit a2d62b0 the grade's branch also checked its netlist and placed
DEF against the digests of release 1.1, and both were equal; so it did
again at commit 56bc71c, the first commit with this record's results.

The early run of the 1.25 GHz grade on its synthesized netlist still
leaves the ``scan_out`` bound unmatched with sign-off command 1.6d (one of
12 exceptions matches no path, ``constraints/cfu_func.sdc`` line 158), so
its tool row in signoff/pending stays; the early run on the placed layout
passes the item.

5 Not checked here
================================================================================

The DRC deck judged 125 of the die's 624 windows in each run.
