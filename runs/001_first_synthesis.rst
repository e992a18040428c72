================================================================================
Run 001: first synthesis
================================================================================

1 Run
================================================================================

The complete RTL was synthesized at ``QUEUE_DEPTH`` 6 with ``make synth``, at
SS 0.63 V 100 C with the functional constraints. Registers map to the DFFHQN
family only, keep the names and polarity of the RTL, and the 135 clock gates
of the RTL are kept. The same command with ``QUEUE_DEPTH=7`` and ``8`` (and
``SYNTH_DIR=build/synth_q7``, ``build/synth_q8``) gave the depth trial of
section 4. The log lines behind these figures are kept with the tool notes
(``tools/logs/001_first_synthesis.txt``).

The netlist was then proved equal to the RTL by ``make equiv``, and its
constraints were read by the sign-off command's early run.

2 Cells
================================================================================

The netlist holds 54,233 cells, of which 16 are macros. The cells by type are
listed in the next table. Standard-cell area is 8,722 um2; the macros add
19,310 um2 by their Liberty views.

======================== ========= ============ =====================================
Type                     Cells     Area um2     Note
======================== ========= ============ =====================================
Flip-flops               15,587    4,545.9      4 of them with a clear, in the reset
                                                synchronizers
Clock gates              135       37.4         all from the RTL's wrappers
Logic                    29,123    3,698.6
Buffers and inverters    9,370     439.8        about 2,460 inverters after output
                                                flip-flops, since DFFHQN has QN only
Tie cells                2         0.1
Macros                   16        19,309.7     12 write buffers, 4 repack
======================== ========= ============ =====================================

Of the standard cells, 85.9% are RVT, 12.0% LVT and 2.1% SLVT.

The cells by unit are given in the next table. Wrappers (clock gates,
synchronizers, macro wrappers) count with the unit that holds them, and
"other" is logic, buffers and ties.

================================ ========= ============ ======= ======== ========
Unit                             Instances Flip-flops   Gates   Other    Total
================================ ========= ============ ======= ======== ========
Top level, clock muxes, resets   .         4            0       2,498    2,502
``cfu_inbound`` (own logic)      1         72           0       965      1,037
``cfu_rx``                       1         264          1       11       276
``cfu_flit_decoder``             1         563          1       2,401    2,965
``cfu_wr_spine``                 1         864          3       585      1,452
``cfu_cmd_queue``                12        3,636        72      14,231   17,939
``cfu_wbuf_arbiter``             12        312          0       978      1,290
``cfu_wr_port``                  12        3,168        24      5,158    8,350
``cfu_outbound`` (own logic)     1         0            0       236      236
``cfu_rd_port``                  12        3,348        24      229      3,601
``cfu_ret_xbar``                 1         50           0       429      479
``cfu_repack``                   1         1,671        2       7,049    8,722
``cfu_flit_packer``              1         1,355        5       3,136    4,496
``cfu_regs``                     1         136          3       193      332
``cfu_regs_core``                1         144          0       396      540
Total, without macros            .         15,587       135     38,495   54,217
================================ ========= ============ ======= ======== ========

The command queues hold a third of the cells. Each accepts up to four requests
a cycle, so every entry loads through a four-way choice of 48 bits.

3 Timing at the slow corner
================================================================================

Synthesis estimates the clock as met with 1 ps to spare, counting wires,
port buffers and a clock tree as layout will build them. It trades every
spare picosecond for area, so many paths end near zero slack.

OpenSTA on the netlist, with the functional constraints, ideal clocks and no
wires, gives the figures below. The SRAM figures rest on their typical views
with 10% derate, so they are estimates.

============================== ===========================================
Figure                         Value
============================== ===========================================
Setup WNS, clk_core            -39.1 ps
Setup TNS                      -263 ps, 18 endpoints
Hold WNS at SS                 -20.6 ps, at the input port registers
Crossings (bounded to 889 ps)  +457 ps at the worst
============================== ===========================================

The worst setup endpoint of each unit is listed in the next table.

======================== ========= =========================================================
Unit                     Slack ps  Worst endpoint
======================== ========= =========================================================
``cfu_cmd_queue``        -39.1     ``g_channel[11].u_cmd_queue.ring_count[2]``, from ``ch11_cmd_ready``
``cfu_flit_packer``      19.2      ``g_buffer[1].entry_q[251]``
``cfu_wr_port``          45.6      ``g_channel[5].u_wr_port.next_data[100]``
``cfu_flit_decoder``     74.3      ``claim_half[5]``
``cfu_wbuf_arbiter``     85.3      ``g_channel[4].u_wbuf_arbiter.complete_lines[5]``
``cfu_regs_core``        121.3     ``count[37]``
``cfu_ret_xbar``         125.8     ``lane_grant[17]``
``cfu_repack``           169.0     ``complete_entry[108]``
``cfu_rd_port``          299.0     ``g_port[6].u_rd_port.count[1]``
``cfu_rx``               320.3     ``beat_count[1]``
``cfu_wr_spine``         428.9     ``stage3_data[192]``
Output ports             347.4     ``d2d_tx_valid``
======================== ========= =========================================================

All 18 failing endpoints are queue counts behind ``chN_cmd_ready``. The
input arrives at 320 ps, and the pop select that it forms drives 49 loads
twice before the count adder, as the path shows::

    320.00  320.00 v input external delay
      3.53  323.53 v ch11_cmd_ready (in)
    121.19  486.59 ^ u_inbound.g_channel[11].u_cmd_queue._1474_/Y (OR2x2_ASAP7_75t_L)    fanout 49
    141.48  628.06 v u_inbound.g_channel[11].u_cmd_queue._1475_/Y (INVx1_ASAP7_75t_SL)   fanout 49
                     ... two full adders, an XNOR and an AND ...
    873.17           arrival at ring_count[2]/D, required 834.04, slack -39.12

Buffering of the two fan-out nets in placement is expected to close it, as
the synthesis estimate assumes. If it does not, the queue count should not
wait on the ready input. The hold misses at the input port registers are
the ideal-clock case with no port buffer, and are left to layout.

4 Queue depth
================================================================================

The same RTL was synthesized at each allowed depth. The projection to
placement adds the design review's estimate of some 16,000 cells (port
buffers about 4,460, clock tree, hold and repair buffers).

====== ======== =========== ============= ================ =============
Depth  Cells    Flip-flops  Area um2      Estimate         Placed cells
====== ======== =========== ============= ================ =============
6      54,233   15,587      8,722         met, +1 ps       about 70,200
7      56,853   16,187      9,127         met, 0 ps        about 72,900
8      58,231   16,799      9,469         met, 0 ps        about 74,200
====== ======== =========== ============= ================ =============

Each entry adds about 600 flip-flops and 2,000 cells. Depth 6 comes nearest
to 48,000 placed cells and is recommended, but even there the projection is
about 22,000 cells (46%) over the target, so depth alone cannot meet it. The
miss stands in the pending list. The command queues (17,939 cells) and the
about 2,460 output inverters are the largest single items.

A build that let registers be joined and hold their complement, on the RTL
of an hour earlier, had 3.5% fewer cells (52,186 against 54,098), so keeping
the registers as written is a small part of the excess.

5 Checks
================================================================================

The equivalence check proved the netlist equal to the RTL in functional mode
(``scan_en`` held at 0, starting from both resets) in about 20 s. The RTL
reads past the end of three arrays of 7 entries in ``cfu_flit_decoder``
(``claim_valid``, ``claim_channel``, ``claim_half``) and one of 3 entries in
``cfu_flit_packer`` (``pair_valid``), which simulation gives as X, so the job
lets an X of the RTL match any value. The same job failed, as it should, on
a copy of the netlist with the inverter before ``ch0_cmd_data[5]`` made a
buffer.

The early sign-off run on this netlist passed its ``sdc`` and
``constrained`` checks. Its ``exceptions`` check found that the functional
bound on ``scan_out`` matches no path, because the synthesized netlist ties
``scan_out`` low. On the placed layout with stitched chains
(``build/pnr/4_place.def``) all early checks passed. The sign-off crossings
check, run on this netlist written as DEF, found every crossing covered by
the five ``[[crossing]]`` entries: 4 reset, 6 synchronizer and 72 qualified
crossings in functional mode, and none in shift mode. Its ``size`` check
passed (54,217 cells against 1.5 times the planned 96,000), and its
``structure`` check found only the 20 unread ``scan_in`` and 20 constant
``scan_out`` bits that the chains will take, besides the two ignored address
bits that are listed.

Synthesis also reported that, from power-up and before the reset has acted
on every choice, ``ch0_wr_data`` and ten more outputs can be X in a
four-state run of the netlist where the RTL has a value.

6 Not checked
================================================================================

Hold at FF, wires, the clock tree and scan were not part of this run, and
the netlist was not simulated. On the same RTL all 12 bench runs pass.
