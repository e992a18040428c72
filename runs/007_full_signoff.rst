================================================================================
Run 007: whole sign-off run on the layout of the frozen RTL
================================================================================

1 Run
================================================================================

``signoff run signoff/cfu.toml -j 8`` was run twice on the layout of the
frozen RTL, in both modes at SS, TT and FF. The first run took the layout
of run 006's first pass (tree of commit 4c9170f). The second took its second
pass (tree of commit 888fc8e, channel 9's SRAM clock on time), which is the
layout that the README's figures describe. Both used the IR feed points of
signoff/power_sources.toml.

2 Results
================================================================================

The first run ended with the verdict below. The second run was stopped
while its timing audits ran, after the checks that the next table gives for
it.

::

    SIGNOFF FAIL cfu (not signed off): 21 passed; failed: structure, ir, drc, clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of both runs are listed in the next table. The structure check
failed in the first run only because the scan lockup latch was not yet
listed under ``[[allow]]``.

=========== =============== =============== ========================================
Check       First run       Second run      Figure or note, second run unless stated
=========== =============== =============== ========================================
lock        pass            pass            .
design      pass            pass            .
size        pass            pass            52,376 synthesized cells against 1.5 x
                                            96,000
structure   fail            pass            one lockup latch, now listed
bench       pass            pass            all 12 runs
coverage    pass            pass            426 points, one left out with its reason
crossings   pass            pass            .
equiv       pass            pass            final netlist against the synthesized
                                            one, scan_en = 0
rtl         pass            pass            final netlist against the RTL,
                                            scan_en = 0
lvs         pass            pass            metal and vias traced to every pin; no
                                            device deck for ASAP7
placement   pass            pass            .
grid        pass            pass            .
macros      pass            pass            .
parasitics  pass            pass            .
electrical  pass            pass            slew and capacitance at every corner,
                                            port buffers
slack       pass            pass            setup +45.7 ps (func, SS), hold +9.7 ps
                                            (both modes, FF)
corners     pass            pass            one RC rule set serves SS and FF
gatesim     pass            pass            bench on both netlists, four starts
power       pass            pass            167 mW for the workload (first run)
ir          fail            fail            12.9% on VDD, 14.4% on VSS (limit 3%)
mutants     pass            pass            29 of 30 and 20 of 20; first run 26 of
                                            30 with the bench before its last cases
routing     pass            pass            no router marker, open or short
drc         fail            fail            28 markers of M4.S.2 in both runs
sdc         time-out        not reached     audit not finished after 60 minutes
constrained time-out        not reached     the same audit
exceptions  time-out        not reached     the same audit
clocks      time-out        not reached     the same audit
goals       pass            not reached     throughput and latency figures
record      no row          not reached     runs/signoff.csv not yet written
=========== =============== =============== ========================================

3 Failing lines
================================================================================

The lines of the first run's report behind its failures were these.

::

    ERROR sdc          0 of 1 items passed, 5010 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    FAIL  ir           0 of 2 items passed, 1957 s
            fail drop/VDD: 12.944 % (at most 3), 90.6 mV at u_outbound.u_repack.g_macro[3].u_ram.u_ram (241.996, 38.664)
            fail drop/VSS: 14.262 % (at most 3), 99.8 mV at sram_clock_0 (41.796, 120.96)
            note: static, with ideal supplies: VDD at the 9 points of power.sources; VSS at the 8 points of power.sources
    FAIL  drc          3 of 4 items passed, 2777 s
            fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (229.46, 95.63) in cfu, (229.49, 95.63) in cfu, (229.46, 96.06) in cfu and 25 more; stock blocks have none

3.1 IR drop
--------------------------------------------------------------------------------

The grid is fed at one point for each die microbump (doc/plan.rst, section
8.2). Each point's current, up to 19 mA, spreads through single 1.6 um M9
and M8 straps 21.6 um apart, and the worst drop lies at the repack macros
for VDD and at the north edge, 40 um from the nearest VSS bump, for VSS.
The plan's estimate of 12 mV had taken the grid as fed along every M9 strap.
The fix is a denser and wider grid above M6 and feed points spread over
each bump pad's length of strap. It changes the grid stage and every stage
after it, and was not made in this run.

3.2 DRC
--------------------------------------------------------------------------------

Every marker lies on the pin edge of a repack macro (x = 229.46 um for the
west pair and 246.13 um for the east pair), where a router wire on M4 meets
the 24 nm end of a pin. The router's own check found none. Run 004 had met
the same geometry on the east pair with 637 markers and moved those macros
19 nm onto an M3 track. The remaining markers need the pin access fixed in
the floorplan stage, where the macros are placed.

3.3 Audit time-out
--------------------------------------------------------------------------------

The sign-off command's timing audit of the routed layout, which the sdc,
constrained, exceptions and clocks checks share, ran single-threaded in
each mode and had not finished after the default hour. On the placed layout
in CI it takes about ten minutes. ``patience = 3`` is now set in
signoff/cfu.toml, which triples the time-out. The four checks have not been
run again, and the own clock checks stand in for the clock targets until
they are.

4 Not checked
================================================================================

The kit has no antenna rules, so antenna is N/A. The SRAM models are typical
only, so paths through them, power and IR drop are estimates.
