================================================================================
Run 019: ECO 1 layout, both grades
================================================================================

1 Run
================================================================================

ECO 1 (channel enable) was brought into the released final database of each
grade by the three ECO stages: ``flow/eco1_netlist.tcl`` (stage
11_eco1_netlist), ``flow/eco1_route.tcl`` (12_eco1_route) and
``flow/eco1_finish.tcl`` (13_eco1_final). The patched RTL was synthesized
with ``make ECO=1 synth`` and ``make ECO=1 GRADE=1250 synth``. The stages
were first run from the working tree with the environment that the
Makefile's layout rule gives them, in build/eco1/pnr and build/1250/eco1/pnr,
and then by make at commit b37ef2a (``make signoff ECO=1`` and ``make ECO=1
GRADE=1250 final gds views``), which gave the same databases: the same cell
counts and ``[frozen]`` figures. The sign-off runs of run 020 read the
latter. Each grade's three stages took about 3 minutes on 8 threads, half
of it in stage 11 with the netlist comparison.

The stage scripts were first run at full size on the 1.125 GHz database
with a stand-in change (ID 0x43465502, one new flop in each clock domain),
then on the patch.

2 Netlist change
================================================================================

``scripts/eco_cones.py`` compares the released and the patched synthesized
netlists endpoint by endpoint (register, clock-gate and macro inputs,
output ports) as functions of their start points, and writes the edit list
that stage 11 applies. The patched cone of a changed endpoint is copied into
the database, except where a net of the database carries the same function,
which is then reused. The changes by unit are given in the next table.

=========================================== ======== ==========
Unit                                        1.125    1.25
                                            GHz      GHz
=========================================== ======== ==========
u_inbound.u_flit_decoder                    169      169
u_regs                                      49       49
u_regs.u_core                               47       47
u_outbound.g_port[*].u_rd_port              36       36
u_outbound.u_repack                         24       16
u_inbound.g_channel[*].u_wr_port            6        7
u_inbound.u_wr_spine                        4        4
clock-gate enables (stage1, rdata)          2        2
Changed endpoints                           337      330
New registers (clk_core, clk_reg)           55, 24   55, 24
Cells copied from the patched netlist       1,479    1,457
Database nets reused                        478      402
Released cells swept as dead                1,020    1,056
=========================================== ======== ==========

No register was removed or renamed, no register changed its clock branch,
and no macro input or output port changed. The repack and write-port
endpoints differ only in their supports, since synthesis of the patched RTL
wrote their logic anew; the copies are equal to the released logic and
cost nothing in function.

Three faults of earlier versions of the stages were found on the way:

- A structural comparison (cell functions and connections) flagged 8,925
  endpoints for the stand-in change of two flops, because synthesis
  restructures unchanged logic. Endpoints are now compared by their values
  under 4,096 random patterns and by their supports.
- A database net with the values of a patched net, but a rare term of other
  inputs, was reused. The equivalence checker failed at ``ch0_rd_ready``
  in frame 24, and the 1.25 GHz decoder loop read -1,018 ps from a flit
  packer flop. Equal supports are now required, and every endpoint and
  reuse that random patterns cannot tell apart is proved by a SAT solver
  (z3): 8,650 and 10,732 queries on endpoints, 871 and 946 on reuses, one
  reuse refused in each grade, none without an answer.
- The chain edit walked back through a hold buffer that repair had shared
  between a scan path and logic, and moved its input. The checker with
  registers paired by name found 42 points that differ, such as
  ``u_inbound.line_credit_return[10]``. The walk now stops at a net with
  other loads.

3 Scan chains and new flip-flops
================================================================================

Each new flop is an SDFHx1, placed at the mean of the cells that it drives,
with its clock and scan enable taken from the nearest released flop on the
same clock branch: 55 on leaf nets of the clk_core mux branch, 24 on clk_reg
leaves. Each joins the chain of the nearest flop of its own domain, behind
it, never at a chain end or ahead of the lockup latch, so the clk_reg flops
all join the clk_reg end of chain 19. Chain 19 then grows by 24, and flops
are moved from chain starts to chain ends until the lengths differ by one
at most. A chain that starts on a synchronizer's first stage gives its next
flop instead. Every released flop keeps its scan cell, and apart from the
moved flops its chain and its place in the chain's order. The flops behind
which a new flop was put, and the moved flops, get new scan neighbours.

============================== ================== ==================
Figure                         1.125 GHz          1.25 GHz
============================== ================== ==================
Chain lengths                  810 to 811         810 to 811
Flops moved between chains     48                 54
Lockup latches                 1 (as released)    1 (as released)
============================== ================== ==================

4 Spare cells
================================================================================

Spare groups stand on a grid of 16 columns and 6 rows, with each point in a
macro halo, or within 5.4 um of a halo or a core end along its row, moved
along the row by up to half a pitch. A group is a tie-low cell, NAND2x1,
NOR2x1, two INVx2, AOI21x1, AO22x1 (the kit has no 2:1 mux, so an AO22
with one of the group's inverters stands in), two BUFx2 and an SDFHx1. All
inputs are tied low, the flop's clock too, the flop is on no chain, and the
cells are under dont_touch. Both grades hold 80 groups (800 cells, 1.0% of
the cells), named ``spare_GROUP_KIND``. Their places are listed in
``11_eco1_netlist.spares.csv`` in the ECO layout folder, which stage 11
writes.

5 Layout
================================================================================

Fillers were removed and the new cells legalized with every other cell
locked. Stage 12 holds the clock networks and the spare cells under
dont_touch, routes globally and reports there, repairs what fails with
sizes and buffers only, legalizes new and resized cells, removes the wires
of their nets and routes in detail. Setup repair at global route with the
released stage's 15 ps margin resized 9,832 cells of the 1.25 GHz grade,
since global-route estimates read near released paths as failing, so the
ECO repairs with no margin there. The figures at each step are given in the
next tables, in ps at SS unless stated.

1.125 GHz grade:

=================================== ========== =========== =========== ==========
Figure                              Released   Global      Global      Final
                                               route       route,
                                                           repaired
=================================== ========== =========== =========== ==========
Setup WNS, func                     +45.3      -1,481.5    +26.8       +24.3
Setup WNS, shift                    +4,733     +4,727      +4,727      +4,732
Hold WNS, func SS / FF              +25.9 /    +1.3 /      +27.9 /     +25.9 /
                                    +10.5      -10.1       +10.5       +10.5
Hold WNS, shift SS / FF             +25.9 /    +1.3 /      +27.9 /     +25.9 /
                                    +10.5      -10.1       +10.5       +10.5
Decoder loop, worst                 +45.3      -61.8       +26.8       +24.3
Input ch*_wr_ready, worst           +55.6      +35.9       +42.0       +53.9
Insertion, unoffset flops, max      335.4      351.4       351.4       337.3
Spread, unoffset flops, SS / FF     47.2 /     64.1 /      64.1 /      47.7 /
                                    43.8       51.0        51.0        44.8
Port registers from their mean      27.8       39.3        39.3        28.5
Hold buffers, share of area         5.96%      5.88%       5.87%       5.87%
SLVT cells, share of cells          9.23%      9.10%       8.90%       8.90%
=================================== ========== =========== =========== ==========

1.25 GHz grade:

=================================== ========== =========== =========== ==========
Figure                              Released   Global      Global      Final
                                               route       route,
                                                           repaired
=================================== ========== =========== =========== ==========
Setup WNS, func                     +44.8      -1,435.4    +13.5       +18.6
Setup WNS, shift                    +4,733     +4,726      +4,726      +4,732
Hold WNS, func SS / FF              +29.4 /    -0.7 /      +27.6 /     +29.4 /
                                    +8.6       -18.0       +2.6        +7.4
Hold WNS, shift SS / FF             +29.4 /    -0.7 /      +26.1 /     +29.4 /
                                    +7.9       -18.0       +2.6        +7.4
Decoder loop, worst                 +44.8      +5.9        +13.5       +18.6
Input ch*_wr_ready, worst           +48.6      +28.7       +38.3       +47.7
Insertion, unoffset flops, max      347.2      360.4       360.4       348.8
Spread, unoffset flops, SS / FF     59.3 /     63.5 /      63.5 /      58.9 /
                                    44.6       46.1        46.1        44.5
Port registers from their mean      36.8       40.3        40.3        37.1
Hold buffers, share of area         5.61%      5.54%       5.53%       5.53%
SLVT cells, share of cells          10.76%     10.60%      10.77%      10.77%
=================================== ========== =========== =========== ==========

The global-route figures before repair come from the new nets, which have
no buffers yet, and from the copied cells at their synthesized sizes, and
the clock figures there from global-route estimates of the released tree. The repairs added 67 and 79
buffers for slew, 62 and 168 for setup, and 4 and 13 hold buffers. The
1.125 GHz grade needed no repair after detailed routing. The 1.25 GHz grade
read +1.7 ps of hold at FF on the routed layout, under the 5 ps margin, and
a second round added 6 hold buffers and routed 12 nets again. Both grades
routed with no violation.

The final figures at SS read::

    eco1_final clock clk_core SS: 16050 unoffset registers, insertion min 289.9 mean 310.6 max 348.8 ps, spread 58.9 ps
    eco1_final class decoder loop: worst 18.6 ps, 0 failing, u_inbound.u_rx.beat_data[138]$_DFF_P_/QN -> u_inbound.u_flit_decoder.line_taken[17]$_DFF_P_/D

(1.25 GHz grade). The sign-off command's ``[frozen]`` check, run alone on
each final DEF, passed pins, pin order, outline and clock tree, with the
159 new and spare flops as the listed exceptions. Its figures are given in
the next table.

================================ ============ ============
Figure                           1.125 GHz    1.25 GHz
================================ ============ ============
cells_added                      2,491        2,596
cells_removed                    1,020        1,056
cells_resized                    1,328        1,136
cells_moved                      283          189
nets_rerouted                    6,753        6,998
Released cells moved, share      0.36%        0.24%
================================ ============ ============

The moved cells are new and resized cells and their neighbours, which
setup repair shifts by a site or a row when it sizes up a cell.

6 Checks
================================================================================

The checks in the next table were run on the final layouts of both grades.

=============================================== ================================
Check                                           Result, both grades
=============================================== ================================
Equivalence of the final netlist (scan_out      EQUIVALENT, with the job of
removed) with the patched RTL                   ``make equiv-place``
Scan shift simulation of the 20 chains, chain   pass, 20 chains without error
file ``11_eco1_netlist.chains``
Router's DRC check and wiring check of the      0 violations, 0 faults
final database
``signoff run --only frozen``                   pass
=============================================== ================================

The equivalence checker with registers paired by name, against the patched
synthesized netlist, ends INCONCLUSIVE on the lockup latch of chain 19, as
it does for the released layout against the released netlist, with no
point that differs. The shift simulation failed as it should with the
released chain file, and the DRC and wiring check found 2,803 violations on
the unrouted stage 11 database.

7 Not checked here
================================================================================

The whole sign-off run and the own checks on the final layouts are
recorded in run 020, not here. Stage 11 ends with its own check that
every signal net with a load has one driver and every input of a new cell
is connected; it passed on both grades but has not been seen to fail on a
bad database. Stage 11 needs ``numpy`` in the Python that runs
``scripts/eco_cones.py`` and the SAT solver ``z3`` on the path. In the 1.25 GHz grade the insertion at the latest unoffset
flops (read port 2, entry 1) rose by 1.6 ps to 348.8 ps of 350, with no new
sink on its path; the rise lies above its clock gate and was not traced
further. The static drop of that grade was not analysed: no spare lies in
the row-end stubs, but six new cells of read ports 0 and 6 (the
port_enable flops and two gates each) were placed in the top and bottom
rows beside a write-buffer halo, one of them (an INVx8) about 5 um from
the worst VSS point of run 015 (run 020 gives the drop). The bench and
gate-level simulations, the four-state check and the mutants on the ECO
netlist were not run here.
