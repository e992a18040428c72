================================================================================
Run 026: ECO 3 change, runs and layouts of both grades
================================================================================

1 Cause
================================================================================

Two faults lay in the handshakes between ``cfu_regs`` (clk_reg) and
``cfu_regs_core`` (clk_core), in the frozen RTL and in every release up to
1.3, at both grades.

The core's configuration request is a level, which it raises two cycles after
its reset ends and drops at its load. The register side acted only on a
rising edge of its synchronized copy. A core reset of one to three clk_core
cycles close to the load drops the level for a few nanoseconds, which a
20 ns clk_reg edge seldom samples, so no load was sent. The core had adopted
the last toggle without a load, so ``d2d_rx_ready`` stayed 0 until a register
reset.

A core reset cleared the status acknowledge and the request's synchronizer
while the register side still held the request. A few clk_core cycles after
the release the core took a second word from its cleared counters, while the
register side, whose synchronizer already held the first acknowledge, loaded
``reg_rdata`` from it. A reset in the last two clk_reg cycles of a read thus
returned 0, or a mix of the bits of two words where the second capture met
the loading edge, where the interface specification, section 7.2, gives the
value before the reset.

2 Change
================================================================================

``eco/eco3_reset_handshakes.patch`` is applied after ECO 1's and ECO 2's
patches. The changes are listed in the next table.

========================= ==========================================================
Part                      Change
========================= ==========================================================
reload request            answered whenever it is high and the echo matches the
                          toggle; the edge detector (``reload_seen``) is removed
status request            synchronizer in clk_core without the core reset
synchronizer
status acknowledge        without the core reset, so the core takes one word for
                          each request and holds it until the request falls
``status_void``           new clk_core flip-flop, set by the core reset and
                          cleared while no request reaches the core, synchronized
                          into clk_reg beside the acknowledge; a read returns 0
                          where it was set when the acknowledge was first sampled
========================= ==========================================================

The ID still reads revision 3, since no register changes. A reload request
still high when the echo of its load arrives can send the same word once
more, which the running core loads without change. In simulation both
synchronizers change at the same clk_reg edge, so this is not seen.

Synthesis of the RTL with all three patches gave 53,252 cells (16,214
registers, 27,912.8 um2) at 1.125 GHz and 53,198 cells (27,932.8 um2) at
1.25 GHz, against 52,392 cells and 16,133 registers released at 1.125 GHz.

3 Runs
================================================================================

Two runs were added to the testbench from the interface specification. Each
was seen to fail on revision 3's released RTL (``make ECO=2``) and to pass on
the ECO 3 RTL, at 0.889 and 0.800 ns, in the simulator and in Verilator, at
seeds 1 to 3 and 41 to 44.

================ ================================================= =====================================
Run              Drives and checks                                 Released RTL, first failure
================ ================================================= =====================================
reset_near_load  a second core reset of 1 to 3 edges, swept        no ``d2d_rx_ready`` after a second
                 cycle by cycle from the first release to 20       reset from about 8 cycles before the
                 cycles after the latest ``d2d_rx_ready`` rise,    rise to 10 after it, and in cycle 0
                 all three lengths at each cycle; the rise
                 within 16 clk_reg cycles and CORE_STATUS bit 0
reset_in_read    a core reset of 1 to 3 cycles swept from 4        CORE_STATUS 0 and FLITS_IN 0 where
                 cycles before ``reg_req`` to 4 after ``reg_ack``  the value before the reset is due,
                 over reads of CORE_STATUS and FLITS_IN, each      over nearly the whole last two
                 result judged against the edge at which           clk_reg cycles
                 ``reg_ack`` rose in that trial
================ ================================================= =====================================

The first failures on the released RTL read::

    ERROR edge 2345: d2d_rx_ready did not rise within 16 register cycles of a core release, after a core reset of 2 edges that fell 0.872 ns (cycle 0) after an earlier release, before d2d_rx_ready rose
    ERROR edge 24266: register 10 reads 00000000, holding 000fff01, a core reset of 2 edges from 38.860 ns before reg_ack rose, in the last two register cycles

On the ECO 3 RTL ``d2d_rx_ready`` rose 8 to 77 cycles after every release in
reset_near_load, and reads took at most 5 clk_reg cycles in reset_in_read.
The bench's core model now also resets when a one-edge reset falls after a
falling edge and is released at the next, which no earlier run reached. The
workload run prints 5,908 cycles in Verilator with ECO 3, against 5,796
recorded for ECO 2, because the load after the core's release comes about
20 ns earlier (63.6 against 84.0 ns in the simulator) and the traffic that
follows shifts.

4 Layout
================================================================================

ECO 3 runs ECO 1's three stages again, unchanged, on each grade's released
final layout (release 1.0 and 1.1, rebuilt to their digests), with the RTL
of all three patches, so that its layout holds ECO 1, ECO 2 and ECO 3 as one
netlist change. It needs neither release 1.2's nor release 1.3's layout. The
stage files keep ECO 1's names (``11_eco1_netlist`` to ``13_eco1_final``)
under ``build/eco3/`` and ``build/1250/eco3/``. Both grades were built side
by side at four threads each at commit ea77f0e, with the patch of that
commit.

The netlist stage added 1,477 cells and 82 flip-flops (ECO 1's 79 and the
three of ``status_void`` and its synchronizer) and 800 spare cells in 80
groups, and removed 993 cells, the reload edge detector among them, at
1.125 GHz. The chains hold 810 or 811 flip-flops. Both grades routed with
no router violation. The flow's figures of the final stage are compared
with ECO 1's (run 019) in the next table, in ps.

=============================== =========== =========== =========== ===========
Figure                          1.125 GHz,  1.125 GHz,  1.25 GHz,   1.25 GHz,
                                ECO 1       ECO 3       ECO 1       ECO 3
=============================== =========== =========== =========== ===========
Setup, func SS                  +24.3       +55.0       +18.6       +12.5
Decoder loop, worst             +24.3       +55.0       +18.6       +12.5
Input ch*_wr_ready, worst       .           +59.1       +47.7       +23.3
Hold, func and shift FF         +10.5       +9.3        +7.4        +6.8
clk_core insertion, max, SS     337.3       336.2       348.8       348.1
Skew, unoffset, SS and FF       47.7, 44.8  47.1, 43.7  58.9, 44.5  58.8, 44.4
Port registers from mean, SS    28.5        27.5        37.1        36.6
Hold buffers, share of area     5.87%       5.88%       5.53%       5.52%
SLVT cells, share of cells      8.90%       10.00%      10.77%      10.26%
=============================== =========== =========== =========== ===========

The final figures at SS of the 1.25 GHz grade read::

    eco1_final clock clk_core SS: 16051 unoffset registers, insertion min 289.2 mean 310.4 max 348.1 ps, spread 58.8 ps
    eco1_final class decoder loop: worst 12.5 ps, 0 failing, u_inbound.u_rx.beat_data[138]$_DFF_P_/QN -> u_inbound.u_flit_decoder.line_flags[7]$_DFF_P_/D

The sign-off command's ``structure``, ``crossings``, ``equiv`` and
``frozen`` checks, run alone on both layouts, passed. ``frozen`` counted
2,439 cells added, 994 removed, 487 resized and 89 moved at 1.125 GHz, and
2,884, 1,083, 1,977 and 325 at 1.25 GHz, against release 1.0 and 1.1.

``scripts/gds_layers.py compare`` of each ECO 3 GDS with release 1.2's
layer digests (the base layers of release 1.3) failed on 16 base layers at
both grades, as a netlist change must, and listed the mask layers changed::

    47 layers read, 16 failing; mask layers changed: M1, M1.PIN, M2, M2.PIN, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

V7, M8, V8 and M9 are equal at both grades.

5 Not checked
================================================================================

The figures above are the flow's own; sign-off's are in run 027. The
duplicate load that a reload request still high at its echo can send is
argued above and not built in a run, since the two synchronizers cannot be
made to resolve apart in simulation. A second core reset during a load in
flight was seen to take the answer to the request from before that reset as
its load (``d2d_rx_ready`` 8 to 30 cycles after the second release). That
answer is sent after the release and carries the register values at that
edge, so a CHANNEL_ENABLE write acknowledged before the release is in it,
as the table of the interface specification, section 8.3, requires. No run
writes CHANNEL_ENABLE between two such resets.
