================================================================================
Run 011: whole sign-off run on the layout of run 009
================================================================================

1 Run
================================================================================

The layout of run 009 was judged by the whole sign-off run, with the pending
list empty and the figures recorded, from the clone of commit c012ac6 that
built it::

    make signoff-run RECORD=1 SIGNOFF_JOBS=8

The own checks had run on the same layout before (run 009). A clean clone of
commit c4c037f rebuilt the same layout from the RTL with ``make final gds
views`` in 20 minutes; its final DEF is identical to run 009's apart from
the header.

2 Results
================================================================================

The run ended SIGNOFF PASS, with every check passed or not applicable,
after 96 minutes (the four timing audits took most of it)::

    SIGNOFF PASS cfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 2768 s
    PASS  drc          3 of 3 items passed, 2832 s
    PASS  sdc          22 of 22 items passed, 5766 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared

The checks are listed in the next table with their main figures.

=========== ============ ======= ==================================================
Check       Items passed Time s  Main figures
=========== ============ ======= ==================================================
lock        2 of 2       0       the copies equal the locked limits
size        2 of 2       85      52,376 synthesized cells, 16,133 registers
bench       17 of 17     148     8.000 cycles a flit each way, 3.000 lines a
                                 8 cycles each way, latency 5 and 6 cycles
coverage    4 of 4       192     100% lines, 100% branches
mutants     2 of 2       2,655   100% of the drawn and of the control mutants
equiv       6 of 6       475     final netlist against the RTL, scan_en = 0
crossings   7 of 7       342     82 crossings
placement   4 of 4       752     78,077 placed cells, 56.3% utilization
routing     5 of 5       3,293   1,240 mm of wire, 0 router violations
power       4 of 4       1,804   167.5 mW, 134.9 mW of it in the macros
ir          2 of 2       2,768   18.2 mV (2.60%) VDD, 17.1 mV (2.44%) VSS
drc         3 of 3       2,832   0 violations beyond the stock classes
lvs         7 of 7       842     SRAMs traced as black boxes
slack       39 of 39     1,376   setup +56.7 ps, hold +6.9 ps
clocks      13 of 13     5,759   port skew 27.3 ps at SS (limit 44.5 ps),
                                 clock slew 30.2 ps (limit 60 ps)
sdc         22 of 22     5,766   both modes at 3 corners
constrained 19 of 19     5,760   76,692 timed endpoints
exceptions  3 of 3       5,758   12 exceptions, each with a reason
goals       7 of 7       0       die area 58,040 um2, bench goals met
=========== ============ ======= ==================================================

The design, structure, rtl, gatesim, macros, grid, corners, parasitics and
electrical checks passed as well.

The worst slack of each mode and corner, from the command's timing reports,
is given in the next table, in ps.

====== ====== ======== ========
Mode   Corner Setup    Hold
====== ====== ======== ========
func   SS     +56.7    +26.1
func   TT     +198.1   +17.7
func   FF     +248.0   +7.4
shift  SS     +4732.6  +26.1
shift  TT     +4791.4  +17.7
shift  FF     +4819.2  +6.9
====== ====== ======== ========

Hold at FF is 3.1 ps worse than the layout's own final report (+10.5 ps),
and setup at SS 11.3 ps better (+45.4 ps).

3 Static drop by layer
================================================================================

The drop was split by layer with three further power and IR analyses of
the same layout, each in a scratch copy with its own output folder and the
feed points replaced: none (the block pins, every M9 strap), every M8 and
M9 crossing (``scripts/power_sources.py --ideal M8``) and every M7 and M8
crossing (``--ideal M7``). The result is in the plan, section 8.3: at the
repack macros about half of the drop lies in the M8 and M9 mesh from the
pads and half at M7 and below.

4 Record after the bench change
================================================================================

After the bench change of commit 921e79c, the bench and power figures of
the record were renewed on the rebuilt layout with ``--only bench,power
--record``: ``bench_cycles`` went from 5,616 to 5,706 and ``power_mw`` from
167.51 to 167.14. The throughput and latency figures did not change.

5 Not checked here
================================================================================

The DRC deck ran on 125 of the die's 624 windows, drawn by the command's
default seed. A second draw on the rebuilt layout (``--only drc --seed 2``)
also found no violation beyond the stock classes; the other windows were
not checked. The bench changed after this run
(the traffic's slot maps now follow the bench's seed, and the outbound rate
is measured over the workload only), so its bench, coverage, mutant, power
and IR figures are those of the bench before that change.
