================================================================================
Run 018: ECO 1 RTL synthesized at both grades
================================================================================

1 Change
================================================================================

ECO 1 adds the channel enable of revision 2 (interface specification,
section 8). The frozen RTL stays as released, and the change is the patch
``eco/eco1_channel_enable.patch``, which ``make ECO=1`` applies to a copy.
It touches seven files: ``cfu.sv``, ``cfu_inbound.sv``, ``cfu_outbound.sv``,
``cfu_flit_decoder.sv``, ``cfu_rd_port.sv``, ``cfu_regs.sv`` and
``cfu_regs_core.sv``.

CHANNEL_ENABLE is held in the register block and reaches the core in the
configuration word, which grows from 8 to 20 bits. The enables therefore
cross in ``config_data`` like CREDIT_WAIT, and no new crossing is added. The
core takes them only in the load that raises ``d2d_rx_ready`` after a core
reset, and its copy is 0 until then. A write to CHANNEL_ENABLE sends no load
of its own. DROP_DISABLED is a seventh core counter, read through the status
path with select code 7, which the older registers leave free, so
``status_select`` keeps three bits. CORE_STATUS crosses with the enables in
bits 12:1 of the 16-bit status word, and the register block moves them to
bits 19:8 for the read.

The flit decoder and each read port load a copy of the core's enables every
cycle. The decoder checks a request for a disabled channel exactly as
before, so a write claims its data slots as before. The request is then
dropped behind the decoded-slot register: it is not forwarded to the spine,
the data slots that it owns are not filled, and it is counted in
DROP_DISABLED. Inside the acceptance loop only the credit take reads the
enables, as an AND with the channel decode, which arrives well ahead of the
acceptance, so a disabled channel's counts stay full. A disabled read port
holds ``chN_rd_ready`` and its twin ``ready_accept`` at 0, so no beat is
pushed and nothing on its pins reaches a flip-flop or the return crossbar.
The command queue and write port of a disabled channel receive no request
and no fill, so their valid flip-flops stay 0 and block every use of
``chN_cmd_ready`` and ``chN_wr_ready``. No gate was added on those ready
paths.

The new flip-flops are listed in the next table by their names in the
synthesized netlist, less the bit index and the cell's suffix (the first of
the core's copy is ``u_regs.u_core.channel_enable[0]$_DFFE_PP_``). Every
released flip-flop keeps its name, and no clock gate is added (136 before
and after).

=========================================================== ======== ===== =================================
Flip-flops                                                  Clock    Count Function
=========================================================== ======== ===== =================================
``u_regs.channel_enable_register``, bits 0 to 11            clk_reg  12    CHANNEL_ENABLE
``u_regs.config_data``, bits 8 to 19                        clk_reg  12    enables in the configuration word
``u_regs.u_core.channel_enable``, bits 0 to 11              clk_core 12    core's copy
``u_inbound.u_flit_decoder.local_enable``, bits 0 to 11     clk_core 12    decoder's copy
``u_outbound.g_port[N].u_rd_port.port_enable``, N = 0 to 11 clk_core 12    read ports' copies
``u_regs.u_core.count``, bits 96 to 111                     clk_core 16    DROP_DISABLED
``u_regs.u_core.drop_disabled_step``, bits 0 to 2           clk_core 3     drop events at the counter
=========================================================== ======== ===== =================================

Of the 79 new flip-flops, 24 run on clk_reg and join scan chain 19, and 55
run on clk_core.

2 Synthesis
================================================================================

The patched RTL was synthesized by ``tools/synth.tcl`` with the arguments of
``make synth``, once with each grade's design file, into build folders of
its own. The same commands on the frozen RTL gave netlists equal byte for
byte to the released ones in ``build/synth`` and ``build/1250/synth``, so
the figures compare like with like. They are given in the next table, with
standard-cell area less the 16 macros (19,309.7 um2).

====================== =============== =============== =============== ===============
Figure                 889 ps,         889 ps,         800 ps,         800 ps,
                       released        ECO 1           released        ECO 1
====================== =============== =============== =============== ===============
Cells, with macros     52,392          53,114          52,806          55,112
Flip-flops             16,133          16,212          16,133          16,212
Standard-cell area um2 8,540.3         8,609.7         8,565.9         8,645.5
Estimated slack, ps    +3              +1              +1              +3
Latest path            core reset      rx beat         rx beat         packer output
                       synchronizer    register to     register to     buffer to
                       to a write-     the decoder's   the decoder's   ``d2d_tx_data``
                       buffer arbiter  ``line_flags``  ``cmd_free``
====================== =============== =============== =============== ===============

Standard-cell area grows by 69.3 um2 (0.8%) at 889 ps and by 79.6 um2 (0.9%)
at 800 ps. At 800 ps the cell count grows by 2,306, far more than the area,
because synthesis mapped a wide part of the unchanged logic differently
(4,212 more AO32 cells and 1,792 more inverters, 2,762 fewer AO331 and AO332
cells and 1,318 fewer NOR2 cells). The ECO's layout takes only the changed
cones into the released database, so this mapping does not reach it, but a
netlist synthesized from the patched RTL differs from the released one well
beyond the ECO's own logic.

3 Timing by path class
================================================================================

Synthesis trades spare time for area, so its estimate of the layout ends
most paths near zero, and it lists only its four latest paths of each kind.
Where the two classes that bound the grades appear among them, their slack
is given in the next table, in ps.

======================================== ========= ========= ========= =========
Class                                    889 ps,   889 ps,   800 ps,   800 ps,
                                         released  ECO 1     released  ECO 1
======================================== ========= ========= ========= =========
decoder loop                             +4.4      +1.0      +0.9      +5.2
input port ``chN_wr_ready``              +38.9     +3.5      not       +34.1
                                                             listed
======================================== ========= ========= ========= =========

For every class, the netlists were also timed by OpenSTA with the functional
constraints, ideal clocks and no wires, as the run table gives synthesis
figures, and the endpoints were sorted by the rules of
``scripts/path_classes.tcl``. The classes with endpoints under +120 ps are
compared in the next table, in ps.

======================================== ========= ========= ========= =========
Class                                    889 ps,   889 ps,   800 ps,   800 ps,
                                         released  ECO 1     released  ECO 1
======================================== ========= ========= ========= =========
input port ``chN_wr_ready``              -65.7     -63.8     -85.2     -3.6
decoder loop                             +71.3     +50.6     +67.2     +83.3
reset distribution                       +100.1    +75.4     +92.4     above 200
``u_regs.u_core`` to itself              +95.7     +93.5     +101.3    +106.4
return crossbar                          +155.3    +112.5    +123.9    +131.3
``u_flit_packer`` to ``u_repack``        +116.1    +146.0    +68.9     +187.9
``u_flit_packer`` to itself              +114.2    +117.9    +95.6     +116.0
write broadcast                          +180.4    +180.0    +128.4    +82.6
``u_flit_decoder`` to ``u_inbound``      above 200 above 200 +164.5    +108.2
``u_repack`` to itself                   +186.8    above 200 +109.0    +135.9
``u_wr_port`` to ``u_wbuf_arbiter``      +156.0    above 200 +148.0    +119.0
======================================== ========= ========= ========= =========

The class report of the ECO netlist at 889 ps reads, in part::

    input port ch*_wr_ready    1531  -63.8  ch9_wr_ready -> u_inbound.g_channel[9].u_wr_port.next_last$_DFFE_PP_/D
    decoder loop                167   50.6  u_inbound.u_rx.beat_data[195]$_DFF_P_/QN -> u_inbound.u_flit_decoder.line_flags[17]$_DFF_P_/D
    unit to unit: u_regs.u_core -> u_regs.u_core
                                 59   93.5  u_regs.u_core.drop_disabled_step[0]$_DFF_P_/QN -> u_regs.u_core.count[102]$_DFF_P_/D

The worst decoder-loop path at 889 ps starts at the header's slot map
(``beat_data[195]``) and runs through the short check to ``line_flags``. It
passes no enable, so its loss of 20.7 ps comes from the different mapping of
the unchanged logic, as does the gain of 16.1 ps at 800 ps. The same holds
for the ``chN_wr_ready`` inputs, whose logic the patch does not touch. The
new counter's adder is now the worst path among the core registers (+93.5
ps), 2.2 ps below the released counters'. The new paths otherwise keep wide
margins at 889 ps: decoder copy to the drop event register +291.2 ps,
worst path to ``fill_valid`` +153.5 ps, worst path to the enable of the
spine's first clock gate +360.9 ps, read-port copy to ``rd_ready`` +697.1
ps, core copy to ``status_data`` +567.1 ps (at 800 ps +245.7, +130.7,
+250.4, +608.1 and +479.7 ps). These figures have no wires, and the enables and the drop count
cross the strip, so they are checked again on the ECO's layout.

4 Simulation
================================================================================

The twelve runs of the released bench (its files at commit 921e79c) were
run on the patched RTL with every channel enabled, at 889 ps and at 800 ps.
Every run reports errors, and all of them are checks that the ECO changes on
purpose, as the next table shows for the twelve runs at 889 ps. The runs at
800 ps give the same four kinds.

=========================================================== ======================
Error                                                       Count
=========================================================== ======================
``chN_rd_ready did not rise after the core reset release``  30, one per release
``CORE_STATUS reads 000fff01``                              28
``ID reads 43465502``                                       21
``unmapped address 2c reads 00000fff``                      1, in the register run
=========================================================== ======================

The workload figures equal those of the release (8.000 cycles a flit each
way, 3.000 write and read lines per 8 cycles, command latency 5, read
latency 6). A trace of every port at every clk_core edge, compared with
the frozen RTL's under the same bench, is equal in ten of the twelve runs
at 889 ps. The only differences are ``chN_rd_ready`` on edges 108 to 154,
between the first core reset release and the configuration load, and
``reg_rdata`` after reads of ID and CORE_STATUS. The two core-reset runs
part at a release in mid-traffic (edges 2032 and 2054), where the bench
offers an unrequested read beat from the release on. The released RTL takes
it within three cycles of the release and the ECO only after the load, and
the rest of the traffic follows from that.

Disabled channels were simulated by a directed test of their own, outside
the bench, with channels 3 and 10 disabled and their inputs driven unknown
and random in turn. It passed. It checks the reads of the four registers of
section 8.2 of the specification, writes to disabled channels between
accepted writes of one flit with every line checked, 40 flits of writes to a
disabled channel with no DROP_CREDIT, the credits of a short write to a
disabled channel, that no output is unknown, that every ``chN_rd_ready``
stays 0 until ``d2d_rx_ready`` rises, and that a disabled channel's write
buffer, read skid and crossbar request stay idle. It also checks a register
write, a CREDIT_WAIT load and a register reset in traffic (no change), a
core reset alone with new enables, and every channel disabled. Six faults
put into the patch in turn (credits taken, slots of a dropped write filled,
read port left open, enables taken at every load, dropped requests
forwarded, enables looked up by a wrong channel) each made the test fail.

5 Not checked
================================================================================

``make ECO=1 synth`` and ``make ECO=1 bench`` were not run for this record,
whose figures come from the same synthesis script with the same arguments.
Equivalence, the four-state and gate-level simulations of the netlist,
coverage, mutants, the crossing check and the sign-off command were not run
on the patched RTL. That no unknown on a disabled channel's ready inputs
reaches a register rests on RTL simulation, and a four-state simulation of
the netlist has not confirmed it. The timing figures come from synthesis
and from the timer without wires, not from a layout. In ``cfu_regs_core``
the status multiplexer now uses all eight select codes and has no default
arm, so the coverage exclusion of that arm in ``signoff/cfu_block.toml``
matches nothing in the patched RTL, and the benches must read DROP_DISABLED
to cover code 7.
