================================================================================
Run 025: release 1.3 (ECO 2)
================================================================================

1 Run
================================================================================

Release 1.3 is ECO 2 on both grades and is commit a9aecd9. Its changes
since commit 161d300, the last that the recorded runs of run 024 used, are
documents and the 1.25 GHz rows of runs/signoff.csv; none is an input of a
layout stage.

The release runs were made on clean clones of a9aecd9 whose build folders
started empty, with an empty home folder and only the tool paths in the
environment, one grade after the other, so that one sign-off run ran at a
time::

    make signoff ECO=2 RELEASE=1 SIGNOFF_JOBS=8                (1.125 GHz)
    make ECO=2 GRADE=1250 final gds views                      (1.25 GHz,
    make signoff ECO=2 GRADE=1250 RELEASE=1 SIGNOFF_JOBS=8      same clone)

The 1.125 GHz command ran alone from the empty build folder. In the 1.25
GHz clone, the layout, GDS and views were built by the first command while
the 1.125 GHz sign-off ran, and the second command, the release command,
found them up to date. Each release command patched two copies of the
frozen RTL (ECO 1's patch alone, and ECO 1's then ECO 2's), synthesized
the three netlists, built the grade's released layout, ECO 1's layout and
checked it against release 1.2's digests (netlists, final DEF and every GDS
layer), ran the ECO 2 stages on it, merged the GDS, wrote and read back the
views, ran the sign-off command with the release bars, which also compare
the figures with the configuration's rows of runs/signoff.csv, and then
every own check. The 1.125 GHz clone had no lock folder beside it, so its
``lock`` check had nothing to compare; the 1.25 GHz clone had one.

2 1.125 GHz grade
================================================================================

The command ended with all 16 steps passed (the sign-off run and 15 own
checks) in 5,939 s: about 20 minutes for synthesis, the three layouts, GDS
and views from an empty folder while continuous integration shared the
machine, 2,776 s for the sign-off run, and 1,958 s for the own checks, 543
s of them the ECO's runs on the final netlist. The last lines
of the sign-off run read::

    PASS  faults       18 of 18 items passed, 236 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every figure equals that of the recorded run (run 024): setup +32.7 ps
(func, SS; the decoder loop) and hold +7.1 ps (shift, FF), clk_core port
registers within 28.1 ps of their mean of 310.5 ps at SS (28.5 ps at FF)
against 44.45 ps, clock slew 30.4 ps at TT, IR drop 18.1 mV (2.59%) on
VDD and 17.1 mV (2.44%) on VSS, power 166.8 mW, 0 DRC violations, 79,548
placed cells and 12,168 um2 of standard cells, the workload at 5,796
cycles, coverage 100% of lines and branches, and ``frozen`` with 0 cells
added, removed, resized and moved and 20 nets rerouted, with base layers,
pins, pin order, outline, clock tree, M8, M9, V7 and V8 unchanged. The
mutant check, which at a release counts the main bench alone, caught 30 of
30 and 20 of 20 (2 more proved equivalent), and the fault check caught all
18 faults, the three of ECO 2 among them.

The own checks gave::

    insertion: 16050 unoffset registers at SS, min 289.6 mean 308.8 max 337.3 ps, limit 350 ps
    skew: 16050 unoffset registers at SS, 47.7 ps, limit 80 ps
    skew: 16050 unoffset registers at FF, 44.8 ps, limit 80 ps
    hold buffers: 8525 cells, 714.7 um2 of 12168.1 um2 standard-cell area, 5.87 %, limit 10 %
    slvt: 7083 of 79548 cells, 8.90 %, limit 35 %
    rtl: 19 runs, 0 failed
    netlist: 19 runs, 0 failed
    47 layers read, 0 failing; mask layers changed: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The offsets lay within 11.4 ps of the schedule (repack macro 3 at -8.4 ps,
write buffer 3 at +11.4 ps). The 20 scan chains shifted without error, the
four-state check found no unknown sample on the RTL or the final netlist
in any of its three cases (no enable written, all enabled, disabled
channels with their inputs unknown), and the released final DEF of the
grade equals release 1.0's. The ECO's 19 extra bench runs, ECO 1's nine and
ECO 2's ten, passed on the patched RTL and, in four states, on the final
netlist; this is the first run of ECO 2's ten on a final netlist.

Release 1.2 in the same checkout: every step above first runs ``make ECO=1
check-eco-release``, which rebuilds ECO 1's RTL copy with its own patch
only, and each time it matched release 1.2's digests::

    pass: build/eco1/synth/cfu_synth.v equals the released cfu_synth.v (534a9e253a14)
    pass: build/eco1/pnr/13_eco1_final.v equals the released 13_eco1_final.v (0086d7e037c3)
    pass: build/eco1/pnr/final.def equals the released final.def (d31504bf017e)
    47 layers read, 0 failing; mask layers changed: none

After the run, ``make ECO=1 check-eco-release`` and ``make
check-released-place check-released-def`` in the same clone passed again,
the latter with the netlist, placed DEF and final DEF of release 1.0
(50efb4057db6, a8d047f2d2d2, 0ee502fed7d1).

3 1.25 GHz grade
================================================================================

The layout, GDS and views took 1,193 s from the empty folder, beside the
1.125 GHz run. The release command then ended with all 16 steps passed in
4,690 s, with 2,662 s for the sign-off run and the rest for the own
checks, the ECO's runs on the final netlist among them. The last lines of the sign-off run
read::

    PASS  faults       18 of 18 items passed, 199 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu_1250_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The ``lock`` check passed (0 of 2 locked files missing or changed), and
``record`` found every figure within 2% of the rows that the recorded run
of run 024, section 4, wrote, which this run repeats: setup +28.4 ps (func,
SS; the decoder loop, ``beat_data[138]`` to ``line_taken[17]``) and hold
+4.4 ps (shift, FF; ``config_data[12]`` to the core's
``channel_enable[4]``), +7.2 ps in functional mode at FF, power 184.1 mW,
the workload at 6,341 cycles, 79,407 placed cells and 12,133 um2 of
standard cells. The clk_core port registers lie within 37.1 ps of their
mean of 317.4 ps at SS (29.2 ps at TT, 25.4 ps at FF) against 40 ps, clock
slew is 26.6 ps at TT, and IR drop is 18.4 mV (2.63%) on each rail against
ECO 1's 2.67% and 2.72% (run 021). ``frozen`` held base layers, pins, pin
order, outline, clock tree, M8, M9, V7 and V8, with 0 cells added, removed,
resized and moved and 17 nets rerouted. Equivalence proved 2,451 of 2,451
outputs and 16,213 registers' next states equal to the netlist of both
patches. The mutant check at the release caught 30 of 30 and 20 of 20, and
the fault check 18 of 18.

The own checks gave::

    insertion: 16050 unoffset registers at SS, min 289.9 mean 310.6 max 348.8 ps, limit 350 ps
    skew: 16050 unoffset registers at SS, 58.9 ps, limit 80 ps
    skew: 16050 unoffset registers at FF, 44.5 ps, limit 80 ps
    hold buffers: 8007 cells, 671.2 um2 of 12133.4 um2 standard-cell area, 5.53 %, limit 10 %
    slvt: 8552 of 79407 cells, 10.77 %, limit 35 %
    rtl: 19 runs, 0 failed
    netlist: 19 runs, 0 failed
    47 layers read, 0 failing; mask layers changed: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6

The offsets lay within 9.0 ps of the schedule (write buffer 3 at +9.0 ps,
write buffer 11 at -8.5 ps). The 20 scan chains shifted without error, the
four-state check found no unknown sample on the RTL or the final netlist,
the grade's released final DEF equals release 1.1's, and each step's
``make ECO=1 check-eco-release`` matched release 1.2's digests of this
grade: ``cfu_synth.v`` f2e588f22d82, ``13_eco1_final.v`` 20e3667aded7 and
the final DEF 717e886233c5, and all 47 GDS layers.

4 Continuous integration and other checks at this commit
================================================================================

``.ci/run`` on a clean clone of a9aecd9, with an empty home folder, passed
in 995 s, beside the 1.125 GHz release run. It holds the checks of the
releases' digests, the ECO 1 and ECO 2 checks of lock, design, bench,
coverage, mutants and ECO 2's faults, and ECO 1's netlists against release
1.2's digests after ECO 2's RTL copy was made.

The sign-off command's bench check alone (``signoff run ... --only
bench``) gave these workload lengths at this commit, against the rows of
runs/signoff.csv:

=================== ========== ========== ======
Configuration       Recorded   Now        Change
=================== ========== ========== ======
``cfu``             5,706      5,841      +2.4%
``cfu_eco1``        5,706      5,841      +2.4%
``cfu_eco2``        5,796      5,796      0
``cfu_1250``        5,991      6,016      +0.4%
``cfu_1250_eco1``   5,991      6,016      +0.4%
=================== ========== ========== ======

The rows of releases 1.0 and 1.2 at 1.125 GHz were recorded before the
bench changes of ECO 2, among them the ID read before the core's release on
every revision. A release run of those configurations from this commit
would find ``bench_cycles`` outside the record check's 2%; none was made.

The early run of the 1.25 GHz grade on its synthesized netlist (``signoff
run signoff/cfu_1250.toml --early``) was made again with sign-off command
1.6d: ``exceptions`` still finds the ``scan_out`` bound matching no path
before the chains are stitched, so its tool row stays in signoff/pending.

5 Release 1.2 again at 1.25 GHz, after ECO 2 in the same checkout
================================================================================

In the 1.25 GHz clone, after its ECO 2 release run,
``make signoff ECO=1 GRADE=1250 RELEASE=1 SIGNOFF_JOBS=8`` ran release
1.2's configuration with the bench of commit a9aecd9. It found ECO 1's
layout up to date and equal to release 1.2's digests, and ended in 3,425 s
with 15 of 16 steps passed::

    FAIL  faults       16 of 17 items passed, 407 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL cfu_1250_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every other check passed, ``record`` among them, and the mutant check at
the release caught 30 of 30 and 20 of 20 with the main bench alone, so
survivor 9 of run 021 is now caught at a release. The fault that lived is
``id_revision``, ECO 1's RTL with the ID reading revision 3: the bench
selects the revision by the ID, so it took that design for revision 3,
wrote CHANNEL_ENABLE before the core's release as revision 3 asks, and no
main-bench run read CHANNEL_ENABLE's reset value (the workload of that
run took 6,341 cycles, as revision 3's does). The ECO 2 bench's
``failsafe_registers`` run reads it, but it is no main-bench run and not in
ECO 1's configuration.

The ``reg_reset`` run of the main bench now reads CHANNEL_ENABLE after the
register reset, where the model expects the reset value of the revision
that the ID names (section 6).

6 The reset-value read in the main bench
================================================================================

Commit 4d973cf adds the read of CHANNEL_ENABLE after the register reset of
the ``reg_reset`` run; the bench and model are otherwise those of release
1.3. With it, the sign-off command's checks alone (``--only``, each with
its own output folder) gave:

=================== ====================== ================================
Configuration       Checks                 Result
=================== ====================== ================================
``cfu_1250_eco1``   faults                 17 of 17
``cfu_eco1``        bench, faults          17 of 17, 17 of 17
``cfu_eco2``        bench, coverage,       17 of 17, 100% and 100%,
                    faults                 18 of 18
``cfu``             bench                  17 of 17, 5,841 cycles
``cfu_1250_eco2``   bench                  17 of 17, 6,341 cycles
=================== ====================== ================================

``id_revision`` is now caught by the ``reg_reset`` run::

    ERROR edge 2478: CHANNEL_ENABLE reads 00000fff, expected 000

The read lies outside the workload run, so no workload length changed.

The same command was then run again in the same clone at commit 4d973cf
(the clone taken forward by ``git pull``, which brought the read and
documents only), and ended SIGNOFF PASS in 3,494 s with all 16 steps
passed::

    PASS  faults       17 of 17 items passed, 349 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cfu_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Mutants at the release bars: 30 of 30 and 20 of 20. Setup +28.4 ps and hold
+4.4 ps as in run 021, power 185.0 mW (185.3 recorded) with the workload at
6,016 cycles, IR drop 2.66%; ECO 1's netlists and final DEF equal release
1.2's digests (f2e588f22d82, 20e3667aded7, 717e886233c5) and the released
grade's final DEF equals release 1.1's (56b49dcfe02f), after both ECO 2
builds in that checkout. ECO 1's nine extra runs passed on the RTL and on
the final netlist. No such run of release 1.2's configuration was made at
1.125 GHz, where the workload is 2.4% longer than its recorded row
(section 4).
