================================================================================
Run 024: ECO 2 sign-off of both grades
================================================================================

1 Runs
================================================================================

Each grade's ECO 2 layout of run 023 was signed off in the working tree by
``make signoff ECO=2 RECORD=1`` (and ``GRADE=1250``), one grade after the
other, so that one sign-off run ran at a time. Each command found the
layout up to date, wrote and read back the views, ran the sign-off
configuration with its figures recorded in runs/signoff.csv, and then every
own check.

The 1.125 GHz run was made at commit e95dc0c. Its bench held revision 3
and the ``registers`` run that writes CHANNEL_ENABLE, but not yet the
fail-safe runs, the four-state check of revision 3 or the ECO's faults,
which later commits added (section 3); its ``faults`` check had no fault to
judge. No layout stage input changed between that commit and the later
ones.

2 1.125 GHz grade
================================================================================

The sign-off run passed 29 checks in 4,968 s, with antenna (no diode in the
design), rebuilt, levels, faults and record not applicable. It shared the
machine with bench runs in its first hour. The last lines read::

    PASS  constrained  19 of 19 items passed, 4939 s
    PASS  sdc          22 of 22 items passed, 4944 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cfu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check against release 1.2's final DEF passed 9 of 9 items,
with every base layer, pin, the pin order, outline, clock tree and M8, M9,
V7 and V8 unchanged::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20

Equivalence proved 2,451 of 2,451 outputs and 16,213 registers' next states
of the final netlist equal to the netlist synthesized from the RTL with
both patches, and the RTL check passed 6 of 6 items. The figures are
compared with ECO 1's (run 020) in the next table.

=============================== =================== ===================
Figure                          ECO 1 (run 020)     ECO 2
=============================== =================== ===================
Setup WNS, worst mode, SS       +32.7 ps            +32.7 ps
Hold WNS, worst mode and corner +7.1 ps             +7.1 ps
Port registers from their mean  28.5 of 44.4 ps     28.5 of 44.4 ps
                                (FF)                (FF; 28.1 at SS)
Clock slew at TT                30.4 ps             30.4 ps
Power at the workload           167.4 mW            166.8 mW
IR drop, VDD                    18.2 mV (2.59%)     18.1 mV (2.59%)
IR drop, VSS                    17.1 mV (2.44%)     17.1 mV (2.44%)
DRC beyond the stock classes    0                   0
Bench cycles of the workload    5,706               5,796
Mutants caught                  30 of 30, 20 of 20  30 of 30, 20 of 20
Coverage, lines and branches    100%, 100%          100%, 100%
Placed cells                    79,548              79,548
Standard-cell area              12,168 um2          12,168 um2
=============================== =================== ===================

The workload takes 90 cycles more because on revision 3 the bench writes
CHANNEL_ENABLE before it releases the core. Power is taken from that run's
activity, which changes with it, and falls by 0.6 mW; the cells and wires
that carry it are those of ECO 1 but for the 20 rerouted nets. The worst setup path is still the
decoder loop (``beat_data[42]`` to ``line_flags[3]``), which ECO 2 does not
touch.

3 Bench of revision 3
================================================================================

The bench and the reference model select revision 3 by the ID. On
revision 3 the power-on sequence writes CHANNEL_ENABLE before it releases
the core, and ``+unwritten`` leaves the write out. A check of the
specification's property (a channel is enabled in the core only if its bit
was written after the last register reset that came before the core's last
reset) runs at every clk_core edge and every CORE_STATUS read. The ten new
runs of ``signoff/cfu_eco2_block.toml`` are listed in the next table, all
of which passed on the RTL with both patches in the simulator (``make
ECO=2 eco-bench``, 19 of 19 with ECO 1's nine runs).

============================== ===================================================
Run                            Drives and checks
============================== ===================================================
``failsafe_power_on``, 31      no write, every controller's inputs unknown and
                               random: no channel enabled, every request counted
                               in DROP_DISABLED, no ``chN_rd_ready``, CORE_STATUS
                               bits 19:8 at 0
``failsafe_late_write``, 32    core released before the write, then a core reset:
                               the written enables after it
``failsafe_reg_reset``, 33, 34 register reset alone in traffic, then a core reset,
                               with and without a new write
``failsafe_registers``, 35     ID 0x43465503 and CHANNEL_ENABLE 0 after power-on
                               and after a register reset alone
``failsafe_load_race``, 36     register reset 0 to 60 ns after the core release,
                               so the core loads the configuration word's reset
                               value, 12 times
``enable_window``, 37 to 40    the write window of section 8.3 at four more seeds
============================== ===================================================

The writes of the four new ``enable_window`` seeds fell in the rows of the
outcome table as counted in the next table (by the simulator).

==== ============== ========= ===================
Seed Before release In window After d2d_rx_ready
==== ============== ========= ===================
37   5              5         6
38   5              4         7
39   5              5         6
40   5              5         6
==== ============== ========= ===================

``failsafe_load_race`` first failed in the sign-off command's simulator
while it passed in the simulator::

    ERROR edge 1088: credit-only flit started at edge 1021, 23 edges after its oldest credit, CREDIT_WAIT is 42
    BENCH FAIL: 5 errors by edge 1177

The model takes a register reset at the falling clk_reg edge, and released
the reset at that same edge before looking at it, so a reset that began
after one falling edge and was released at the next was never seen, and the
model kept CREDIT_WAIT at the written 42 while the unit had gone back to
16. The model now takes such a reset first and releases it one edge later.
``signoff run signoff/cfu_eco2.toml --only bench,coverage`` then passed
bench 17 of 17 and coverage 100% of lines and branches, with the workload
at 5,796 cycles as before.

The main bench's ``registers`` run writes 0x5A7 to CHANNEL_ENABLE on
revision 2 and later, loads it with a core reset, checks the read-back,
CORE_STATUS, DROP_DISABLED and the ports, and restores 0xFFF. With mutant 9
of ECO 1 put in by hand, that run failed. ECO 1's bench, coverage and
mutant checks then passed (17 of 17, 100% and 100%, 30 of 30 and 20 of 20),
and a copy of ECO 1's configuration without its extra bench, which is how
mutants count at a release, also caught 30 of 30 and 20 of 20.

ECO 2's fault set holds ECO 1's 15 faults on the revision 3 copy and three
of its own: CHANNEL_ENABLE resetting with channel 3 on, the configuration
word's enables resetting with channel 3 on (caught only by
``failsafe_load_race``, since every other run loads the register's value),
and the ID reading revision 2. Before the model fix, ``--only faults``
caught 18 of 18. The four-state check (``make xcheck``, ``make ECO=1
xcheck`` and ``make ECO=2 xcheck``) passed on the RTL and the synthesized
netlist of each revision; on revision 3 it also starts the core with no
write and every controller unknown, and it failed as it should with one
request's opcode made unknown.

4 1.25 GHz grade
================================================================================

The recorded run of the 1.25 GHz grade (``make ECO=2 GRADE=1250 RECORD=1
signoff-run`` on the layout of run 023) was started at commit 161d300,
whose bench holds the model fix of section 3; the later commits up to
a9aecd9 change documents only. Its figures reached runs/signoff.csv
(committed as a9aecd9)::

    setup_slack_ns 0.028432, hold_slack_ns 0.004397, power_mw 184.124,
    bench_cycles 6341, cell_area_um2 12133.4, wire_length_um 1.28094e+06

Its report and log were kept only in the build folder, which the machine's
restart emptied, so this run's verdict is not on record. Setup and hold
equal ECO 1's at this grade (run 020: +28.4 and +4.4 ps), the wire length
is 170 um longer, and power is 1.2 mW lower with the revision 3 workload.
The release run of run 025, which compares its figures with these rows,
gives the grade's ECO 2 sign-off verdict.
