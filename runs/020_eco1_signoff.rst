================================================================================
Run 020: ECO 1, recorded sign-off of both grades
================================================================================

1 Run
================================================================================

The ECO layouts of run 019 were built by make at commit b37ef2a and signed
off with their figures recorded, one grade at a time, each with::

    make ECO=1 RECORD=1 SIGNOFF_JOBS=8 signoff-steps               (1.125 GHz)
    make ECO=1 GRADE=1250 RECORD=1 SIGNOFF_JOBS=8 signoff-steps    (1.25 GHz)

``signoff-steps`` runs the sign-off command and then every own check on the
built layout; ``make signoff`` runs the same after building it. The
1.125 GHz run was first started as ``make signoff ECO=1 RECORD=1``, which
built the layout and stopped in the views' read-back: the comparison of the
views with the final stage's report looked for lines that begin with
``final``, and the ECO's final stage writes ``eco1_final``. The comparison
now takes either, and the read-back then passed. The sign-off command read
the working tree, which held the bench, faults and extra bench of commit
4e804ce.

2 1.125 GHz grade
================================================================================

The sign-off command ended SIGNOFF PASS in 2,705 s, with every check of the
release run of 1.0 and the ``frozen`` and ``faults`` checks that the ECO
adds::

    SIGNOFF PASS cfu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

runs/signoff.csv gained the configuration's 20 rows. The main figures are
compared with the release's in the next table.

=============================== =================== ===================
Figure                          Release 1.0         ECO 1
                                (run 011)           (this run)
=============================== =================== ===================
Setup WNS, worst mode, SS       +56.7 ps            +32.7 ps
Hold WNS, worst mode and corner +6.9 ps             +7.1 ps
Port registers from their mean  27.3 of 44.4 ps     28.5 of 44.4 ps
Clock slew at TT                30.2 ps             30.4 ps
Power at the workload           167.1 mW            167.4 mW
IR drop, VDD                    18.2 mV (2.60%)     18.2 mV (2.59%)
IR drop, VSS                    17.1 mV (2.44%)     17.1 mV (2.44%)
DRC beyond the stock classes    0                   0
Bench cycles of the workload    5,706               5,706
Mutants caught                  30 of 30, 20 of 20  30 of 30, 20 of 20
Coverage, lines and branches    100%, 100%          100%, 100%
Faults of the ECO caught        .                   17 of 17
Placed cells                    78,077              79,548
Standard-cell area              11,983 um2          12,168 um2
=============================== =================== ===================

The worst setup path is now the decoder loop, from the header beat to the
decoder's line flags, where run 019 lost 21 ps to the copied decoder logic
at its synthesized sizes::

    setup/func/SS  0.032674 ns (at least 0), u_inbound.u_rx.beat_data[42]$_DFF_P_/QN to u_inbound.u_flit_decoder.line_flags[3]$_DFF_P_/D
    hold/shift/FF  0.007116 ns (at least 0), ch4_rd_data[15] to u_outbound.g_port[4].u_rd_port.g_entry[0].entry_q[15]$_DFF_P_/D
    clock_tree: frozen.except allows 159 changes

The own checks gave the figures in the next table. The ECO's new runs
(``eco-bench`` and ``eco-bench-netlist``) were added to the own checks while
this run was going, so they were run on their own on the same layout.

=========================== ================== ===================================
Check                       Result             Figure
=========================== ================== ===================================
check-place                 failed, then pass  80 unclocked clock pins of the spare
                                               flip-flops, then left out by name
check-floorplan             pass               20 chains of 810 or 811, 800 listed
                                               spares, 80 spare flip-flops on no
                                               chain
xcheck                      pass               0 unknown samples, RTL and netlist,
                                               with disabled channels driven
                                               unknown
scan-sim                    pass               20 chains, 0 wrong
check-insertion             pass               337.3 ps at SS, limit 350
check-skew                  pass               47.7 ps SS, 44.8 ps FF, limit 80
check-offsets               pass               largest error 11.4 ps, limit 20
check-hold-buffers          pass               5.87%, limit 10%
check-slvt                  pass               8.90%, limit 35%
check-schedule              pass               .
check-power-sources         pass               .
check-released-def          pass               the start equals release 1.0's
eco-bench                   pass               8 runs on the patched RTL
eco-bench-netlist           pass               8 runs on the final netlist, four
                                               states, 154 s
=========================== ================== ===================================

``check-place`` failed in this run on the clock pins of the 80 spare
flip-flops, which are tied low, since the timer lists them as unclocked.
The check now takes the ECO's spare list and leaves out those pins alone,
and it passes on the ECO layout. It still fails without the list, as this
run showed.

3 1.25 GHz grade
================================================================================

The sign-off command passed every check but ``faults`` in 2,783 s::

    SIGNOFF FAIL cfu_1250_eco1 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Seven of the 17 faults failed with the same line::

    disabled_forwarded fail | the command exited with 2 and did not print 'BENCH FAIL'

Those seven run one new run through ``make ECO=1 bench`` and read its log
in the 1.125 GHz grade's ECO folder. The run was started by make with
``GRADE=1250``, which make passes down to every make that the sign-off
command starts, so the bench wrote its log in the 1.25 GHz folder and the
command found none. The commands now give ``GRADE=1125`` (the RTL is the
same for both grades), and ``faults`` alone, run with make's
``GRADE=1250`` in the environment, then passed 17 of 17 in 267 s. The
figures were recorded in runs/signoff.csv by this run, and are compared
with the release's in the next table.

=============================== =================== ===================
Figure                          Release 1.1         ECO 1
                                (run 015)           (this run)
=============================== =================== ===================
Setup WNS, worst mode, SS       +49.8 ps            +28.4 ps
Hold WNS, worst mode and corner +5.2 ps             +4.4 ps
Port registers from their mean  36.5 of 40.0 ps     37.1 of 40.0 ps
Clock slew at TT                26.5 ps             26.6 ps
Power at the workload           185.1 mW            185.3 mW
IR drop, VDD                    20.1 mV (2.87%)     18.7 mV (2.67%)
IR drop, VSS                    19.6 mV (2.80%)     19.0 mV (2.72%)
DRC beyond the stock classes    0                   0
Bench cycles of the workload    5,991               5,991
Mutants caught                  30 of 30, 20 of 20  30 of 30, 20 of 20
Coverage, lines and branches    100%, 100%          100%, 100%
Faults of the ECO caught        .                   17 of 17 (alone)
Placed cells                    77,867              79,407
Standard-cell area              11,946 um2          12,133 um2
=============================== =================== ===================

The worst paths read::

    setup/func/SS  0.028432 ns (at least 0), u_inbound.u_rx.beat_data[138]$_DFF_P_/QN to u_inbound.u_flit_decoder.line_taken[17]$_DFF_P_/D
    hold/shift/FF  0.004353 ns (at least 0), u_regs.config_data[12]$_DFFE_PP_/QN to u_regs.u_core.channel_enable[4]$_DFFE_PP_/D
    port_skew/func/SS/clk_core  0.037084 ns (at most 0.04), u_outbound.g_port[2].u_rd_port.g_entry[1].entry_q[74]$_DFF_P_/CLK at 0.3544, mean 0.3173
    drop/VDD  2.6716 % (at most 3), 18.7 mV at rebuffer27270 (41.58, 120.69)
    drop/VSS  2.719 % (at most 3), 19 mV at input13672 (158.598, 120.42)

The grade's three thin margins moved as follows. The latest unoffset
flip-flops (read port 2, entry 1) rose from 347.2 to 348.8 ps of insertion
at SS, 1.2 ps inside the 350 ps limit, and their distance from the port
registers' mean from 36.5 to 37.1 ps of the 40 ps window. No new sink hangs
on their branch; the rise lies above their clock gate and was not traced
further (run 019). The static drop fell at both rails, with its worst points
at the same two cells of the top row beside write buffers 0 and 2; why it
fell was not traced. The VDD margin at the row ends is now 2.3 mV, so the placement
blockage over the rail stubs was not needed. The new hold path is the
enable copy from the configuration word into the core's copy in shift mode,
4.4 ps at FF.

The own checks gave the figures in the next table.

=========================== ================== ===================================
Check                       Result             Figure
=========================== ================== ===================================
check-place                 pass               80 spare clock pins left out
check-floorplan             pass               20 chains of 810 or 811, 800 spares
xcheck                      pass               0 unknown samples, RTL and netlist
scan-sim                    pass               20 chains, 0 wrong
check-insertion             pass               348.8 ps at SS, limit 350
check-skew                  pass               58.9 ps SS, 44.5 ps FF, limit 80
check-offsets               pass               largest error 9.0 ps, limit 20
check-hold-buffers          pass               5.53%, limit 10%
check-slvt                  pass               10.77%, limit 35%
check-schedule              pass               .
check-power-sources         pass               .
check-released-def          pass               the start equals release 1.1's
eco-bench                   pass               8 runs on the patched RTL
eco-bench-netlist           pass               8 runs on the final netlist, 153 s
=========================== ================== ===================================

4 Not checked
================================================================================

The release bars were not applied in these runs, which recorded the
figures; the release runs from clean checkouts are run 021. The
window of the specification, section 8.3, in which a write to
CHANNEL_ENABLE may or may not reach the core, is not exercised by any run.
The eight new bench runs are counted by the sign-off command only in
coverage and mutants, and not at a release, so the own checks run them.
