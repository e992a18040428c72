================================================================================
Run 015: 1.25 GHz grade, final layout and recorded sign-off
================================================================================

1 Run
================================================================================

The grade's final layout is that of run 014, with the repack column's grid
of M5 at 1.35 um and M7 at 5.4 um (commit 5e6fa7c). The whole chain was
run on it as one command, with the figures recorded::

    make signoff GRADE=1250 RECORD=1 SIGNOFF_JOBS=8

It wrote the views, ran the sign-off command with ``--record`` and then
every own check. The machine was shared with the 1.125 GHz grade's sign-off
(run 016) for its first quarter hour and with layout trials throughout.

2 Results
================================================================================

The sign-off command ended SIGNOFF PASS and all 12 steps passed. The whole
command took 113 minutes, 107 of them in the sign-off run. Its last line
reads::

    SIGNOFF PASS cfu_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv gained the grade's 20 rows. The main figures are compared
with those of the 1.125 GHz grade in the next table.

=============================== =================== ===================
Figure                          1.125 GHz (run 011) 1.25 GHz (run 015)
=============================== =================== ===================
Setup WNS, worst mode, SS       +56.7 ps            +49.8 ps
Hold WNS, worst mode and corner +6.9 ps             +5.2 ps
Port registers from their mean  27.3 of 44.4 ps     36.5 of 40.0 ps
Clock slew at TT                30.2 ps             26.5 ps
Power at the workload           167.1 mW            185.1 mW
IR drop, VDD                    18.2 mV (2.60%)     20.1 mV (2.87%)
IR drop, VSS                    17.1 mV (2.44%)     19.6 mV (2.80%)
DRC beyond the stock classes    0                   0
Bench cycles of the workload    5,706               5,991
Mutants caught                  30 of 30, 20 of 20  30 of 30, 20 of 20
Coverage, lines and branches    100%, 100%          100%, 100%
Placed cells                    78,077              77,867
=============================== =================== ===================

The IR items read::

    drop/VDD  2.8713 % (at most 3), 20.1 mV at rebuffer27270 (41.796, 120.69)
    drop/VSS  2.8027 % (at most 3), 19.6 mV at input13672 (158.598, 120.42)

Both worst points lie at the top rows beside a write-buffer halo (west of
write buffers 0 and 2), at the end of rails that run past the last M5
strap, and no longer at the repack macros, which read 15.4 mV on VDD and
15.3 mV on VSS. The latest channel port registers (read port 2, entry 1)
set both the port skew and the latest insertion (347.2 ps at SS by
``check-insertion``). The own checks gave the figures in the next table.

=========================== ================== ===================================
Check                       Result             Figure
=========================== ================== ===================================
check-place                 pass               constraints, endpoints, macros,
                                               supplies
check-floorplan             pass               outline, 52.05% in it, macros,
                                               pins, 20 chains
xcheck                      pass               0 unknown samples, RTL and netlist
scan-sim                    pass               20 chains shift without error
check-insertion             pass               347.2 ps at SS (limit 350)
check-skew                  pass               59.3 ps SS, 44.6 ps FF (limit 80)
check-offsets               pass               within 8.8 ps of the schedule
check-hold-buffers          pass               5.61% of standard-cell area
check-slvt                  pass               10.76% of cells
check-schedule              pass               plan tables equal the schedule
check-power-sources         pass               feed points equal the layout's
=========================== ================== ===================================

The floorplan check's bound on the utilization in the frozen outline was
seen to fail on a copy of the grade's floorplan with every second cell
doubled (60.67%) and to pass on one with every fifth doubled (55.48%).
The views were read back as for the 1.125 GHz grade (integration notes,
section 7.3): every bare port arc within 0.5 ps of flat timing, and driven
arcs within 9.5 ps.

3 Not checked here
================================================================================

The DRC deck judged 125 of the die's 624 windows. The layout margins that
are thin are listed in the README: 2.8 ps of insertion, 3.5 ps of port
skew and 0.9 mV of VDD drop.
