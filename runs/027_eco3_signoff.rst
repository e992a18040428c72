================================================================================
Run 027: sign-off of ECO 3 at both grades
================================================================================

1 Runs
================================================================================

The layouts of run 026 were signed off in the working tree, one grade at a
time, with ``make signoff ECO=3 RECORD=1`` started at commit ea77f0e and
``make signoff ECO=3 GRADE=1250 RECORD=1`` started at commit 2278329, which
differs from it only in documents. Each command found the layout stages and
views up to date, ran the sign-off command at 8 jobs and then every own
check, and wrote the grade's figures to runs/signoff.csv (commits 305ad3b
and 3e86060). Both ended SIGNOFF PASS with all 15 steps passed::

    SIGNOFF PASS cfu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS cfu_1250_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off command took 2,922 s at 1.125 GHz and 3,386 s at 1.25 GHz, most
of it in the single-threaded timing audits, and the own checks about 13
minutes more, most of it the 23 extra runs on the final netlist in four
states.

2 Figures
================================================================================

The figures of sign-off and of the own checks are compared with those of
ECO 1 (run 020), whose layouts ECO 3 replaces, in the next table.

=============================== =========== =========== =========== ===========
Figure                          1.125 GHz,  1.125 GHz,  1.25 GHz,   1.25 GHz,
                                ECO 1       ECO 3       ECO 1       ECO 3
=============================== =========== =========== =========== ===========
Setup, both modes, SS to FF     +32.7 ps    +63.5 ps    +28.4 ps    +23.2 ps
Hold, both modes, SS to FF      +7.1 ps     +8.0 ps     +4.4 ps     +6.1 ps
clk_core insertion, max, SS     337.3 ps    336.2 ps    348.8 ps    348.1 ps
Skew, unoffset, SS and FF       47.7, 44.8  47.2, 43.7  58.9, 44.5  58.8, 44.4
Planned offsets, worst error    11.4 ps     10.7 ps     9.0 ps      8.8 ps
Port registers from mean, SS    28.5 ps     27.6 ps     37.1 ps     36.4 ps
Hold buffers, share of area     5.87%       5.88%       5.53%       5.52%
SLVT cells, share of cells      8.90%       10.00%      10.77%      10.26%
Static IR drop, VDD and VSS     2.59%,      2.59%,      2.67%,      2.65%,
                                2.44%       2.44%       2.72%       2.64%
Power at the workload           167.4 mW    166.6 mW    185.3 mW    184.5 mW
DRC violations                  0           0           0           0
Placed cells                    79,548      79,522      79,407      79,668
Bench cycles, workload          5,706       5,908       5,991       6,116
Mutants caught                  30 of 30,   30 of 30,   30 of 30,   30 of 30,
                                20 of 20    20 of 20    20 of 20    20 of 20
Faults of the fault set caught  17 of 17    24 of 24    17 of 17    24 of 24
Coverage, lines and branches    100%, 100%  100%, 100%  100%, 100%  100%, 100%
=============================== =========== =========== =========== ===========

The worst setup path at 1.25 GHz is again in the decoder loop, 5.2 ps below
ECO 1's, and the worst at 1.125 GHz gained 30.8 ps, since ECO 1's stages
placed and repaired a slightly larger netlist change from the same start.
The workload takes more cycles because the core's first load now comes
earlier (run 026, section 3). ``frozen`` passed pins, pin order, outline and
clock tree against releases 1.0 and 1.1, with 2,439 and 2,884 cells added,
994 and 1,083 removed, 487 and 1,977 resized and 89 and 325 moved, and
4,861 and 8,726 nets rerouted. The six new faults were caught as follows:

========================== ============================================================
Fault                      Caught by
========================== ============================================================
reload_unanswered          the workload run: ``d2d_rx_ready never rose after reset``
void_kept                  the workload run: CORE_STATUS reads 0 while the core runs
void_ignored               reset_in_read (seed 43), BENCH FAIL
void_not_set               reset_in_read (seed 43), BENCH FAIL
request_sync_core_reset    reset_in_read (seed 43), BENCH FAIL
ack_core_reset             reset_in_read (seed 43), BENCH FAIL
========================== ============================================================

3 Own checks
================================================================================

Every own check passed at both grades: the placed-design gate, the
floorplan and scan check (20 chains of 810 or 811 flip-flops), the
four-state check with no unknown sample on any output, the scan shift of
every chain, insertion, skew and offsets against the schedule, hold-buffer
and SLVT shares, the schedule tables, the feed points, the released start
layout against its digest, and the 23 extra runs on the patched RTL and in
four states on the final netlist::

    rtl: 23 runs, 0 failed
    netlist: 23 runs, 0 failed
    15 passed, 0 failed

4 Release runs
================================================================================

The release runs were made from clean clones of commit 901f1b9, one at a
time, each with ``make signoff ECO=3 RELEASE=1`` (with ``GRADE=1250`` for
the faster grade) as one command from an empty build folder, with the lock
folder beside the clone. At 1.125 GHz the command rebuilt release 1.0 to its
digest, ran ECO 1's stages with all three patches and ended::

    SIGNOFF PASS cfu_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    15 passed, 0 failed

with the release bars, ``lock`` and ``record`` (22 of 22 figures within the
record) among its checks, in 4,792 s. Its synthesis netlist, final netlist
and final DEF have the same SHA-256 digests as those of the recorded run
(``27eaf880...``, ``3be16593...`` and ``42d9f292...``). At 1.25 GHz the
same command, after the first had ended, rebuilt release 1.1 and ended
SIGNOFF PASS cfu_1250_eco3 (31 passed, ``record`` 22 of 22) with all 15
steps passed, in 5,314 s, its netlists and final DEF again equal to the
recorded run's (``e744669f...``, ``188e076f...`` and ``cfe4ed27...``).
Release 1.4, ECO 3 on both grades, is commit 901f1b9.

5 Not checked
================================================================================

``make ECO=3 check-bad-inputs``, run on the 1.125 GHz layout after these
runs, failed each own check on its bad input as it should, the netlist
stage's connection check on a damaged copy of its database among them
(``net spare_1_low has 2 drivers``, ``spare_0_nand2/A is not connected``).
The extra runs count in coverage and mutants only, as ECO 1's and ECO 2's
do, so their pass on the final netlists rests on the own check.
