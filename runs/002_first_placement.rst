================================================================================
Run 002: first placement, trial tree and global route
================================================================================

1 Run
================================================================================

The netlist of run 001 (54,233 cells, ``QUEUE_DEPTH`` 6) was taken through the
layout stages ``floorplan``, ``scan_swap``, ``pdn``, ``place``, ``cts_trial``
and ``groute`` of flow/, with 4 threads. Timing is at SS 0.63 V 100 C in
functional mode, with the functional SDC (5% derates, 27 ps setup
uncertainty), scan flip-flops and clock gates in. The floorplan and scan
check (scripts/check_floorplan.py) passed all 74 of its checks.

2 Results
================================================================================

The figures of each stage are given in the next table.

=================== ================== ================== ==================
Item                Placement          Trial tree         Global route
=================== ================== ================== ==================
Core um             475.686 x 119.880  475.686 x 119.880  475.686 x 119.880
Utilization         54.14%             54.55%             54.55%
Placed cells        69,632             70,467             70,467
Cell area           11,077 um2         11,311 um2         11,311 um2
Setup WNS           -30.8 ps           -54.7 ps           -80.6 ps
Setup TNS           -0.74 ns           -5.2 ns            -4.25 ns
Overflow            .                  .                  0 against physical
                                                          tracks; 137 gcells
                                                          over derated capacity
=================== ================== ================== ==================

The utilization is 52.00% at the floorplan, after the scan swap, which sizes
the core. The trial tree reaches the unoffset flip-flops of clk_core at 301.3
ps at the earliest, 314.6 ps on average and 334.9 ps at the latest, a spread
of 33.6 ps. The trial target is 320 ps, so the tree misses it by 14.9 ps. The
20 chains hold 779 or 780 flip-flops each, with one lockup latch where chain
19 passes from clk_core to clk_reg flip-flops, and scan_en has a tree of 528
buffers.

3 Paths and congestion
================================================================================

The failing endpoints after global route, grouped by unit, were as follows
(from ``6_groute.log``).

::

  u_inbound.g_channel[*].u_cmd_queue            8   -261.7   -80.6  u_cmd_queue.cmd_data[8]
  u_inbound.u_flit_decoder                     55  -2424.8   -75.2  u_flit_decoder.claim_valid[5]
  u_inbound.g_channel[*].u_cmd_queue.g_entry  38   -986.4   -65.4  g_entry[1].entry_data[8]
  ports                                         2    -63.3   -50.1  d2d_rx_ready
  u_outbound.g_port[*].u_rd_port                2    -50.6   -39.4  u_rd_port.rd_ready
  u_outbound.u_ret_xbar                         7   -135.8   -31.8  u_ret_xbar.lane_grant[5]
  u_outbound.u_repack                           8    -83.7   -25.9  u_repack.complete_read[2]

Three causes stand out. ``chN_cmd_ready`` arrives 320 ps into the cycle and
fans out into the command queue's ring pointers and count, where the plan
wants it to steer only a two-entry output buffer. The decoder's four request
checks of a slot run in series. The flop behind ``d2d_rx_ready`` takes its
enable from the register block at the east edge and lands far from its west
pin. The read-port ready and the lane grants carry requests and grants across
half the strip. Each is being removed in the RTL (run 003).

Of the 137 crowded gcells, 84 lie in the lane channel between the repack
macro pairs at the centre and 17 each at the pin edges of the channel 2 and
3 write buffers. A wider gap between the repack pairs (16.2 um for 10.8 um)
was tried twice: the crowded count moved to 71 and 152 and the repack write
paths fell to -130 and -238 ps after global route, so the 10.8 um gap was
kept.

4 Outcome
================================================================================

Placement meets the trial netlist's bound of -44 ps (5% of the period) at SS. The trial tree misses its
320 ps target, so the real tree needs the plan's dedicated trunk. Global
route shows no overflow against physical tracks. Detailed routing was not
started, since global-route slack was 80 ps short.
