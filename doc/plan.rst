================================================================================
Hulusi-CFU design plan
================================================================================

1 Design
================================================================================

The channel fan-out unit (CFU) sits on the HBM base die between one
die-to-die (D2D) adapter and 12 channel controllers. Inbound flits carry read
and write requests and write data. The unit steers each request to its
channel's command port, holds each channel's write lines in the channel's own
SRAM and streams them to the channel's write port, and packs the read lines
that the channels return into outbound flits, together with the credits that
the adapter needs. Configuration and status are reached through a
request/acknowledge register port. What is seen at the ports and registers is
given in the interface specification. This plan describes the structure
behind it, the floorplan and clocking, and how the design is verified.

The design is one flat level with top module ``cfu``, built in ASAP7. The
datapath and all 16 macros run on clk_core at 1.125 GHz (889 ps). The
register block runs on clk_reg at 50 MHz, asynchronous to clk_core, and scan
shift runs every flip-flop on scan_clk at 100 MHz. The size was planned at
about 48,000 placed cells and 16 macros before synthesis, set with the
command-queue depth ``QUEUE_DEPTH``, which is allowed from 6 to 8. That
figure was an estimate. The planned size is taken from the first synthesis
and the layout of the frozen RTL instead, as section 1.2 gives, at depth 6.

1.1 Data flow
--------------------------------------------------------------------------------

Inbound beats are registered at the west edge and decoded one slot a cycle.
A three-stage spine carries each slot east along the strip. Each channel's
tile takes its requests and its write-data slots from one spine stage. The
requests go into the channel's command queue, whose head is the chN_cmd
output register. The data slots are written into the channel's write buffer
(one 64x256 macro holding 32 lines), from which the fill/drain arbiter reads
complete lines into the write port.

Read beats from the 12 read ports cross a two-lane return crossbar into the
repack buffer at the centre of the strip (four 128x64 two-port macros
holding 64 lines). The flit packer reads complete lines two slots per line
into its output buffer at the west edge, and closes each outbound flit with a
trailer of read tags and returned credits.

The paths use the flow control in the next table.

=================== ==========================================================
Path                Flow control
=================== ==========================================================
inbound beats       valid/ready, ready from a flip-flop, two-entry skid,
                    ready at 0 only in reset and in the load that follows
                    a core reset
commands            QUEUE_DEPTH command credits per channel, returned when a
                    request leaves on chN_cmd or a write is dropped as short
write lines         32 line credits per channel, returned when a line's last
                    beat leaves on chN_wr or a write is dropped as short
read beats          chN_rd_ready from a flip-flop, two-entry skid per port
outbound beats      valid/ready, four-entry output buffer whose entry 0 is
                    the d2d_tx register, filled by reads issued only into
                    room known from registered state
write beats         valid/ready, two-entry output buffer per write port
                    with the macro's output row held behind it, filled by
                    row reads under the same rule
=================== ==========================================================

Every request that the decoder accepts has room in its queue, and every
accepted write has a line in its buffer. A stalled channel therefore holds
back only the adapter's traffic to that channel, and the inbound link never
waits for a channel.

1.2 Size
--------------------------------------------------------------------------------

The planned size at ``QUEUE_DEPTH`` 6, the smallest allowed, is given in the
next table. Nothing is padded or cut to meet the earlier estimate.

=============================== ============== ===================================
Figure                          Cells          Source
=============================== ============== ===================================
estimate before synthesis       about 48,000   placed cells, from the unit sizes
first synthesis                 54,233         run 001, including 16 macros
synthesis of the frozen RTL     52,392         run 006
planned size, placed            about 68,600   run 006: 68,551 placed cells with
                                               taps, tree, repair and scan
=============================== ============== ===================================

The cells of the first synthesis by unit are listed in the next table
(run 001). Wrappers count with the unit that holds them, and "other" is
logic, buffers and ties.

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

The 12 command queues hold a third of the cells, about 1,500 each (303
flip-flops and about 1,190 other cells a queue in run 001). A queue holds 6
entries of 48 bits and accepts up to four requests a cycle from the spine,
so every entry bit loads through a four-way choice, and the two-entry output
buffer and the credit and pointer logic take the rest. Between the frozen
RTL's synthesis and its routed layout, scan, well taps, the clock tree and
timing repair add about 16,200 cells (run 006).

2 Units
================================================================================

Each unit is one module in its own file. Macros, clock gates, clock
multiplexers and synchronizers are instantiated only through the wrappers at
the end of the table.

=================== ==========================================================
Module              Function
=================== ==========================================================
cfu_rx              rx register and skid, beat count, ``d2d_rx_ready``
cfu_flit_decoder    slot map, request checks, credit counters, write-slot
                    claims, drop counts
cfu_wr_spine        three register stages carrying the decoded slot east
cfu_cmd_xbar        per-channel selector that takes the channel's accepted
                    requests of a slot from the spine tap, in order
cfu_cmd_queue       QUEUE_DEPTH x 48-bit FIFO, up to four in and one out a
                    cycle, head is the chN_cmd register, bypass when empty
cfu_wbuf_arbiter    fill/drain arbiter of one write buffer
cfu_wr_port         two-entry 128-bit output buffer on chN_wr, line-done
                    event
cfu_inbound         groups the above, sums the credit return events
cfu_rd_port         two-entry skid on chN_rd, beat count, lane request
cfu_ret_xbar        two lane arbiters with registered grants, AND-OR lane
                    chains
cfu_repack          64 line slots, free list, tag table, completion FIFO
cfu_flit_packer     slot-pair assignment, pair tag registers, pending
                    credits, trailer, four-entry output buffer
cfu_outbound        groups the read ports, return crossbar, repack buffer
                    and packer
cfu_regs            register port and registers on clk_reg, crossings
cfu_regs_core       core side of the register block: status counters,
                    configuration copy, handshakes
cfu_wbuf_ram        wrapper of ``fakeram7_64x256``
cfu_repack_ram      wrapper of ``fakeregfile_128x64``
cfu_clock_gate      integrated clock gate with scan enable
cfu_clock_mux       functional or scan clock
cfu_sync            two-flop synchronizer
cfu_reset_sync      reset release synchronizer
=================== ==========================================================

3 Inbound path
================================================================================

3.1 Pipeline
--------------------------------------------------------------------------------

The inbound stages are listed in the next table. Edge 0 is the clock edge at
which ``d2d_rx`` transfers the beat. Channels 0 to 3 and 6 to 9 are near
channels. Channels 4, 5, 10 and 11 are far channels, whose tap is one stage
later.

===== ======================= ================================================
Edge  Stage                   Action
===== ======================= ================================================
0     rx register             beat captured, no logic ahead of the flip-flops
                              except the load enable
1     decoder output register requests checked and credits taken, data slot
                              matched to its claim
2     spine stage 1           near channels see their data slots here (fill
                              announce)
3     spine stage 2           near channels' tap, fill grant registered, far
                              channels' announce
4     spine stage 3           near channels' command at the queue head, near
                              channels' macro write, far channels' tap and
                              fill grant
5     .                       far channels' command at the queue head, far
                              channels' macro write
===== ======================= ================================================

The stages are planned at about x = 40, 200 and 390 um. Placement puts each
bit near its loads, so a stage spreads over part of the strip.

3.2 Decoder
--------------------------------------------------------------------------------

On the header the decoder loads the slot map and derives from it the ordered
list of data slots and, for every slot, the number of data slots before it.
A claim is then index arithmetic on a claim pointer into that list, and no
priority encoder is needed.

Requests are checked in request order, each against the state left by the
requests before it in the same slot. The checks and their outcomes are given
in the next table.

==== ================================= =======================================
Step Check                             Outcome when it fails
==== ================================= =======================================
1    opcode 3, or channel 12 to 15     DROP_FORMAT, no credit taken
2    command credit count of the       DROP_CREDIT, no credit taken
     channel is 0, or line credit
     count is 0 for a write
3    a write finds two unclaimed data  DROP_SHORT, no credit taken from the
     slots after its own slot          decoder's counts, the adapter's
                                       command and line credits returned in
                                       a trailer
==== ================================= =======================================

Only an accepted write claims data slots. The q-th accepted write of a slot
claims the two list entries from the claim pointer on, and a data slot that
no accepted write claims is dropped and counted in DROP_ORPHAN. A write
dropped at step 1 or 2 therefore leaves its slots to the next accepted write
of the flit, which takes the data that the adapter may have placed for the
dropped one (section 12.4). An adapter that keeps the request format and the
credit rule never meets this case. A DROP_FORMAT or DROP_CREDIT count marks
a faulty adapter, and the link must then be reset.

Because claims form one run in slot order and in write order, the two halves
of one write reach their channel as half 0 then half 1, and the halves of
different writes to one channel never interleave. The arbiter relies on this
to keep a single fill pointer.

The decoder keeps, per channel, a command credit counter (0 to QUEUE_DEPTH)
and a line credit counter (0 to 32). The credits taken by a slot are held in
a register for one cycle and subtracted then, which keeps the adders out of
the decode path. The counters are incremented by the tiles' command-done and
line-done events.

3.3 Command path
--------------------------------------------------------------------------------

At each tile, ``cfu_cmd_xbar`` selects the accepted requests of its channel
from the spine tap (up to four a slot) and compacts them in request order.
``cfu_cmd_queue`` accepts all of them in one cycle and sends one a cycle. Its
head entry is the chN_cmd output register, and a request that enters an
empty queue is written straight into the head. The queue emits a command-done
event on every chN_cmd transfer.

3.4 Write path
--------------------------------------------------------------------------------

The write buffer is a circular FIFO of 32 lines, with line L in rows 2L and
2L+1. A fill is announced one spine stage ahead of the tap, so the arbiter
registers its decision and drives the macro's address, chip enable and write
enable from flip-flops. The write data comes straight from the tap stage's
flip-flops.

The arbiter decides one macro access a cycle, from registered state only, in
the priority order of the next table.

======== ====================================== ==============================
Priority Condition                              Access registered
======== ====================================== ==============================
1        a data slot of the channel in the      write of row
         announce stage                         2 x fill_line + half
2        a complete line is waiting and the     read of row drain_row
         write port has room
3        otherwise                              none
======== ====================================== ==============================

The arbiter's registers are listed in the next table.

=============== ====== =========================================================
Register        Bits   Use
=============== ====== =========================================================
fill_line       5      line being filled, advanced at the grant of half 1
drain_row       6      next row to read, advanced at every read
complete_lines  6      lines complete and not yet fully read, raised at the
                       grant of a half 1 and lowered at the read of an odd row
ram_ce, ram_we  2      registered access: none, write or read
ram_addr        6      registered row
row_read        1      a read registered at the last edge
=============== ====== =========================================================

A line counts as complete from the grant of its second half. Its first row
can then be read in the next cycle while the second row is being written,
and the second row is read no earlier than the cycle after. A fill needs no
room check, because an accepted write always has a free line.

The write port has two 128-bit entries, the head (the chN_wr register) and
the next entry. The macro keeps the last row read on its output until the
next read, so that row serves as storage behind the two entries. Two flags
mark its low and high beats that have not yet moved into the entries. A row
read is granted only when the beats in the entries, the beats still on the
macro output and two for a read registered at the last edge add up to at
most 2. When the new row reaches the macro output two edges later, every
older beat has then left it. The decision never uses ``chN_wr_ready``, which
only steers the entries. The write port relies on the macro holding its
output through writes and idle cycles, as its wrapper specifies.

The write timing is given in the next table, for a near channel whose data
slot is transferred at edge 0 and whose line is read from edge r.

====== ==========================================================================
Edge   Action
====== ==========================================================================
2      slot in the announce stage
3      fill registered, slot in the tap stage
4      macro write
r      read registered (after the line's second fill grant, with room)
r + 1  macro read, row on the macro output
r + 2  first beat in the head register
r + 3  first beat transferred at the earliest, chN_wr_last on beat 3
====== ==========================================================================

The line credit is returned when the line's last beat is transferred, by
which time both of its rows have been read.

3.5 Credit returns
--------------------------------------------------------------------------------

Credits come back from three events: a request transferred on chN_cmd (one
command credit), a line's last beat transferred on chN_wr (one line credit),
and a write dropped as short (one of each). The decoder's counters take the
first two straight from the tiles. ``cfu_inbound`` adds the short writes and
registers the sums per channel as ``cmd_credit_return`` and
``line_credit_return`` (0 to 5 a cycle), which feed the packer's pending
counters one cycle later. The decoder thus counts every returned credit no
later than the trailer can report it, so the adapter never holds a credit
that the decoder lacks.

The pending counters are 4 bits for command credits and 6 bits for line
credits, per channel, and wrap. An adapter that keeps the credit rule never
has more than QUEUE_DEPTH and 32 pending. An adapter that breaks it can
drive them past their width with short writes, because a short write takes
nothing from the decoder's counts (section 12.4). Its credit counts are then
wrong in any case.

4 Outbound path
================================================================================

4.1 Pipeline
--------------------------------------------------------------------------------

The outbound stages are listed in the next table. Edge 0 is the clock edge
at which chN_rd transfers the line's last beat (beat 3).

===== ==========================================================================
Edge  Action
===== ==========================================================================
0     beat 3 in the read port skid, lane 1 requested
1     lane grant registered, line marked complete and entered in the
      completion FIFO
2     beat 3 in lane 1's repack write register, port pops the beat, packer
      assigns the line to the slot pair starting at this position (0, 2 or
      4), copies its tag into the pair register and registers the read of
      row 2L
3     macro write of row 2L+1 and macro read of row 2L
4     first slot in the output buffer, macro read of row 2L+1
5     first beat transferred, or at 6 where the free pair starts one beat
      later
===== ==========================================================================

The read of row 2L at edge 3 never overtakes a write, because beats 0 and 1
were written earlier and beat 3 is written to row 2L+1 at the same edge. Row
2L+1 is read at edge 4, after both of its beats are written.

4.2 Read ports and return crossbar
--------------------------------------------------------------------------------

Each read port has a two-entry skid loaded straight from the pins.
``chN_rd_ready`` is a flip-flop that is 1 only while both entries can still
be filled, so no beat is lost. The port counts beats 0 to 3 and requests its
oldest beat that is not yet granted, on lane (beat mod 2) with priority
(beat div 2). A port's beats are therefore granted in order. During the
cycle after a grant the port already requests its next beat, so a port can
move one beat a cycle.

Each lane grants the highest requesting beat number first (beat 2 before 0
on lane 0, beat 3 before 1 on lane 1), and round-robin among equal beats.
Lane 0 grants no beat 0 while no line slot is free. The arbiter is built in
two levels, three groups of four ports, so that it fits the cycle, but one
round-robin pointer spans all 12 ports, so it grants in the order of a flat
round-robin. A version with a pointer for each group reordered the grants
and, in the workload run, left the packer idle before a full flit. The
grants are one-hot registers, kept twice: one copy for the arbiter and one
that selects the lane data and pops the ports. The lane data is the OR over the ports of the grant and the
port's head beat, built as a chain along the strip that every tile merges
into.

4.3 Repack buffer
--------------------------------------------------------------------------------

A line slot L occupies rows 2L and 2L+1 of all four macros. Lane 0 writes
macros 0 and 1 (bits 127:0 of a row) and lane 1 writes macros 2 and 3. The
lane grant of a beat 0 takes a slot from the free list (a 64-entry FIFO,
full after reset) and writes the tag into the tag table. Each channel keeps
its current slot for beats 1 to 3. The grant of beat 3 puts the slot into
the completion FIFO. A slot is freed when its second row is read.

4.4 Flit packer
--------------------------------------------------------------------------------

The packer makes one beat decision a cycle while its output buffer has room.
Positions 0, 2 and 4 start a slot pair. There it takes the oldest complete
line, copies the line's tag into the pair's tag register and reads row 2L.
Positions 1, 3 and 5 read row 2L+1 and free the slot. Position 6 is zero.
Position 7 is the trailer, built from the three pair registers and a
snapshot of the pending credits, which are then subtracted. A slot can be
reused while the flit is still in progress, so the trailer never reads the
tag table.

A flit starts when a line is complete, or when credits have waited
CREDIT_WAIT cycles. The output buffer has four entries. Entry 0 is the
``d2d_tx_data`` and ``d2d_tx_valid`` register, and ``d2d_tx_ready`` only
steers the buffer's advance. A decision is made only when the held entries
plus the reads in flight leave a free entry, counted from registers.

5 Latency and throughput
================================================================================

5.1 Command latency
--------------------------------------------------------------------------------

A request in a slot transferred at edge 0 is decoded at edge 1 and reaches
spine stage 2 at edge 3. A near channel's queue, when empty, loads it into
the head at edge 4, so ``chN_cmd_valid`` is 1 after edge 4. A far channel
takes it from stage 3 at edge 4 and shows it after edge 5. Both meet the
budget of 5 cycles.

5.2 Read latency
--------------------------------------------------------------------------------

By section 4.1 the line's first beat is transferred at edge 5 when a slot
pair starts with the packer's decision at edge 2, and at edge 6 when the free
pair starts one edge later. The budget of 6 cycles thus holds for a line that
meets no other channel's beats on the lanes and finds the port idle or a free
pair, with ``d2d_tx_ready`` at 1. These are the conditions of the interface
specification, section 5.2. The four-entry output buffer of section 5.3 is
needed here too, since a flit in progress keeps two reads in flight.

5.3 Outbound rate and output buffer size
--------------------------------------------------------------------------------

A read is registered at edge k, the macro reads at k+1, and the buffer loads
at k+2. When the decision for edge k+1 is made, two reads are therefore in
flight at full rate, and the held entries include entry 0, which must be
valid in every cycle. The new read needs a free entry when it lands, even if
no beat leaves in between. With N entries a decision is possible when
held + in flight + 1 <= N, and full rate needs 1 + 2 + 1 = 4 entries. The
rates for other sizes, with ``d2d_tx_ready`` held at 1, are given below.

======== ===================== ==================================
Entries  Beats per cycle       Cycles per 8-beat flit
======== ===================== ==================================
2        1/2                   16
3        3/4                   about 10.7
4        1                     8
======== ===================== ==================================

Beats 6 and 7 need no macro read but keep their place in the same pipeline,
so they do not change the figures.

5.4 Write port rate
--------------------------------------------------------------------------------

With ``chN_wr_ready`` at 1 the room rule of section 3.4 lets a row be read
every 2.5 cycles on average, which gives 4 beats in 5 cycles, one line per 5
cycles per channel. The 12 ports together can carry 19.2 lines per 8 cycles,
against the 3 that a full inbound stream of writes brings. With no inbound
traffic a single port reaches 1.6 lines per 8 cycles. A single channel that
receives every write of a back-to-back inbound stream is held to about 1.3
lines per 8 cycles (1.310 at ``QUEUE_DEPTH`` 6 and 1.315 at 8, with
CREDIT_WAIT 0 and every ready at 1), because the fills of its own data slots
take the macro's cycles ahead of its reads (section 3.4, priority 1), so the
reads fall behind the one row per 2.5 cycles of the room rule. Its credits
then slow the adapter down.

5.5 Credit return bound
--------------------------------------------------------------------------------

An event at edge e reaches the return register at e+1 and the pending
counter at e+2. At worst a flit in progress must end first (8 cycles), the
credits then wait CREDIT_WAIT cycles, the new flit's trailer decision comes 8
cycles after it starts, and the trailer is transferred 3 cycles after its
decision. That is CREDIT_WAIT + 21 cycles, within the CREDIT_WAIT + 24 of the
interface specification, section 4.3.

6 Clocks, resets and modes
================================================================================

6.1 Clocks
--------------------------------------------------------------------------------

Both functional roots pass through ``cfu_clock_mux``, which selects scan_clk
while ``scan_mode`` is 1. The clocks are listed in the next table.

========== ======== ======================= ==================================
Clock      Period   Source                  Domain
========== ======== ======================= ==================================
clk_core   889 ps   die PLL                 datapath, all 16 macros
clk_reg    20 ns    configuration           ``cfu_regs``
                    controller,
                    asynchronous
scan_clk   10 ns    tester, shift only      every flip-flop
========== ======== ======================= ==================================

Register banks of 32 bits or more that share an enable are gated through
``cfu_clock_gate``, an ICG sized for its bank whose scan enable comes from
``scan_en``. A gated bank holds data and has no reset value. Where a gated
bank needs one, its gate enable includes the reset.

6.2 Resets
--------------------------------------------------------------------------------

Each reset is asserted asynchronously and released through
``cfu_reset_sync``. Functional flip-flops use the released reset
synchronously, because ASAP7 scan flip-flops have no asynchronous reset. The
synchronizers' own flip-flops have a scan multiplexer, and their outputs are
held inactive while ``scan_mode`` is 1.

The core reset is the reset of the whole clk_core link, taken by the adapter
and the controllers too, so framing, credits and beat counts restart on both
sides together. It empties every queue, buffer and pipeline, restores the
credits and clears the core counters. The register reset restores the
register defaults while the core goes on running.

6.3 Crossings
--------------------------------------------------------------------------------

Configuration crosses into the core as a held copy, loaded on a synchronized
update toggle. The register block sends a new word only once the core has
echoed the last toggle, and it sends its whole configuration again after its
own reset. After a core reset the core adopts the toggle without a load,
raises a reload request and keeps ``d2d_rx_ready`` at 0 until its load. The
request is a level held until that load, and the register block answers it
whenever the echo matches the toggle, so a core reset of any length, however
close to a load, gets a load of its own. A request still high when the echo
of its load arrives can send the same word once more, which the running
core loads without change.

Status and core register reads cross by a four-phase handshake through
``cfu_sync``. The core's side of it (the request's synchronizer and the
acknowledge) has no core reset and follows the request, which the register
reset clears. The core takes one word for each request and holds it until
the request falls. A flag set by the core reset and cleared while no request
reaches the core is synchronized beside the acknowledge, so a core reset
that begins before the clk_reg edge that first samples the acknowledge
makes the read return 0, and a later one leaves the word. A read of a core
register that starts while the core is in reset returns 0 at once. Every
handshake thus returns to idle when either domain is reset, with no minimum
width of either reset and no spacing between resets. This is the design of
ECO 3 (section 16); releases up to 1.3 answered only a rising edge of the
reload request and reset the core's side of the read handshake.

6.4 Modes
--------------------------------------------------------------------------------

Two modes are signed off. In ``func``, ``scan_mode`` and ``scan_en`` are 0.
In ``shift``, both are 1 and only scan_clk runs. Capture is not a signed-off
mode. The scan flip-flops replace the functional ones after the floorplan,
and the 20 chains are stitched by location after placement, with lengths
that differ by at most one flip-flop (779 or 780 in run 002).

7 Floorplan
================================================================================

7.1 Outline
--------------------------------------------------------------------------------

The core is a 4:1 strip at 52% starting utilization. Its area is the
standard-cell area after scan insertion plus 19,797 um2 of macros, divided
by 0.52. The macros are 12 x 33.25 x 46.8 um and 4 x 8.36 x 33.6 um. The row
count is kept at 4 modulo 8, so that the top edge falls on the M4 grid and
the macros flush with either edge have their pins on tracks. The sizes
follow in the next table. The cell area comes from the first synthesis (see
runs), with the scan flip-flops' extra area added, and the outline is frozen
at RTL freeze.

=============================== ========================== ====================
Size                            Derivation                 First synthesis
=============================== ========================== ====================
cells                           synthesis + scan swap      8,722 + 1,136 um2
core area A                     (cells + 19,797) / 0.52    57,028 um2
height H                        sqrt(A / 4), 444 rows      119.880 um
width W                         A / H, on the site grid    475.686 um
tile length                     W / 6                      79.3 um
band between macro rows         H - 2 x 46.8               26.3 um
growth per 1,000 um2 of cells   width                      +8.1 um
=============================== ========================== ====================

7.2 Arrangement
--------------------------------------------------------------------------------

The arrangement follows the data flow from west to east.

::

   north       ch0        ch1        ch2       ch3        ch4        ch5
         +----------------------------------------------------------------+
  d2d_rx |     [WB0][WB1]      [WB2]         [RP]  [WB3]     [WB4][WB5]   | reg_*
         | rx S1 ================ S2 ====== lanes ===== S3 ========>      | scan_*
  d2d_tx | tx <==== outbound read ==== packer <======== lanes 0, 1 ===    | clk_*
         |     [WB6][WB7]      [WB8]         [RP]  [WB9]     [WB10][WB11] | rst_*
         +----------------------------------------------------------------+
   south       ch6        ch7        ch8       ch9        ch10       ch11

Each channel has a tile one sixth of the strip long on its own edge, with
its write-buffer macro (WB) flush with that edge and its port registers
near its pins. The macros of channels 2, 3, 8 and 9 stand at the ends of
their tiles away from the centre line, which leaves a centre column about
88 um wide. There the four repack macros (RP) form two back-to-back pairs,
above and below a 10.8 um lane channel on the centre line that the spine
and the return lanes cross. The rx register, decoder and output buffer are
at the west edge, and the register block with its synchronizers at the east
edge.

7.3 Macro placement
--------------------------------------------------------------------------------

Each write-buffer macro stands 2.16 um inside the end of its sixth, with its
pin edge (the LEF's left edge, M4) turned to the rest of the sixth. The
positions from the first floorplan are given in the next table.

========= ===================== ============ ==================================
Macro     Place in its sixth    x (um)       Orientation, north and south
========= ===================== ============ ==================================
WB0, WB6  east end              44.928       R0 and MX, pins west
WB1, WB7  west end              82.512       MY and R180, pins east
WB2, WB8  west end              161.784      MY and R180, pins east
WB3, WB9  east end              282.798      R0 and MX, pins west
WB4, WB10 east end              362.070      R0 and MX, pins west
WB5, WB11 west end              399.654      MY and R180, pins east
RP0, RP2  centre, west column   230.590      R0 and MX, pins west
RP1, RP3  centre, east column   238.950      MY and R180, pins east
========= ===================== ============ ==================================

The north write buffers sit at y = 74.160 and the south ones at 1.080, flush
with the core edges. The north repack pair sits at y = 66.444 and the south
pair at 22.044. Every macro has a placement keep-out of 2.16 um east and
west and 1.08 um north and south. The gaps between WB0 and WB1 and between
WB4 and WB5 (4.3 um) are closed by hard blockages. Soft blockages keep
global placement out of the band between each pair of write buffers and out
of the lane channel, since these are the only ways along the strip below
M5.

7.4 Pins
--------------------------------------------------------------------------------

The pins are placed as in the next table, each group spread evenly over its
stretch on tracks of two layers in turn.

=============================== ====== ====== ======================================
Group                           Edge   Pins   Stretch and order
=============================== ====== ====== ======================================
d2d_rx_*, then d2d_tx_*         west   516    5.4 to 116.6 um, inbound to the
                                              north, bits in ascending order
chN_cmd_*, chN_wr_*, chN_rd_*   N, S   319    the logic side of the channel's
                                              sixth, about 42 um, in the order
                                              written out for the controllers
reg_*, clk_*, rst_*, scan_*     east   122    5.4 to 116.6 um, scan chains 0 to 9
                                              north of the centre and 10 to 19
                                              south, clk_core near the centre
=============================== ====== ====== ======================================

Channels 0 to 5 are on the north edge and 6 to 11 on the south edge, each
set from west to east, and the pin count of a channel is given. Pins are on
M4 and M6 on the west and east edges and on M5 and M7 on the north and
south edges, with 4.32 um kept free at each corner. Signals route on M2 to
M7.

7.5 Routing along the strip
--------------------------------------------------------------------------------

M5 and M7 run north to south, so over the macros only M6 runs along the
strip, with about 731 tracks over each macro row. The band between the macro
rows adds about 550 M4 and 410 M6 tracks. The east-west signals at a cut
west of the centre are the spine (about 300), the two return lanes (about
290) and the 256-bit outbound read path, about 850 in all, and east of the
centre about 600. They fit in the M6 tracks over the macros that the power
straps leave and the band, with the lanes and the spine on M6 over the
macros and on M4 and M6 in the band. The lane channel between the repack
pairs is the most crowded place, and global route shows no overflow there
(run 004).

8 Power grid
================================================================================

8.1 Structure
--------------------------------------------------------------------------------

The die feeds the block from bump pads that land on its M9 straps, which are
the block's supply pins. Signals route on M2 to M7, so M8 and M9 carry only
the grid, and both are a dense mesh of alternating VDD and VSS straps as
wide (2 um) and as close (1 um apart) as the rule deck allows. The layers of
the grid are listed in the next table.

====== =========== ======== ========= ===========================================
Layer  Direction   Width    Pitch     Use
====== =========== ======== ========= ===========================================
M1, M2 horizontal  0.018    0.54      rails on the row boundaries
M5     vertical    0.12     5.4       straps over the cells, and over the
                                      write-buffer macros' M4 supply stripes
M5     vertical    0.12     2.7       over the repack macros' M4 stripes
M6     horizontal  0.288    5.4       straps over the whole core
M7     vertical    0.544    10.8      straps over the whole core
M8     horizontal  2.0      6.0       mesh, 1 um between VDD and VSS
M9     vertical    2.0      6.0       mesh and supply pins, 1 um between VDD
                                      and VSS
====== =========== ======== ========= ===========================================

Widths and pitches are in um, and the pitch is that of one net's straps.
Every crossing of two straps of one net carries a via array that fills the
crossing. The arrays between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 one of 0.114 um, since the default arrays break the deck's
V6 and V8 spacing. Those between M7 and M8 use the default pitch, which meets
V7's 45 nm spacing. Well taps stand every 25 um.

The M7 straps block about 13% of the M7 tracks, counting the wider spacing
next to wide metal, where signals filled about 13% of them in run 006
(114 mm of wire). M6 keeps its pitch, because it
carries the spine and return lanes along the strip over the macros and is
the most used signal layer (329 mm, 37% of its tracks). The repack column draws about four times the
current density of the rest, and its M6 spans are shortened by the halved
M7 pitch instead of denser M6 straps, as section 8.3 shows.

8.2 Bumps and feed points
--------------------------------------------------------------------------------

The die's microbumps stand on a 55 um grid with VDD and VSS alternating in a
checkerboard, and each bump lands on a 20 um square pad whose vias reach
every M9 strap of its net beneath it. The block is placed so that the bump
grid is centred on it: the pads that lie wholly on the die are the 2 rows
and 9 columns at y = 33.52 and 88.52 um and x = 17.789 + 55 i um, in the
block's coordinates, with VDD where the row and column indices add up to an
even number. Each rail thus has 9 bumps. The integration notes state this
alignment as a requirement on the die, because the analysis rests on it.

Sign-off feeds each rail at points every 3 um along each M9 strap of the net
that lies wholly under one of its pads (189 points a rail). The points are
generated from the routed DEF by ``scripts/power_sources.py`` into
``signoff/power_sources.toml``. The die grid's own drop between the bumps
and the block is the die level's share of the drop budget, and is not
counted here.

8.3 Static drop
--------------------------------------------------------------------------------

Sign-off analyses the drop at 0.7 V with the workload's activity, so the
limit of 3% is 21 mV on each rail. The workload gives 167 mW (run 007),
0.239 A a rail, or 4.2 uA/um2 over the core on average. The repack column
(four macros at 3 mW each and the repack logic around them) draws about four
times that. The terms on one rail at the average density are given in the
next table. A strap segment with a spread load fed at both ends drops
j R L^2 / 8. The via cut counts are those assumed in the table.

=================================== =========================== ==========
Segment                             Load and resistance         Drop (mV)
=================================== =========================== ==========
M1 and M2 rails, 5.4 um spans       2.3 uA/um, 27.9 ohm/um      0.23
V2 to V4 at each rail crossing      12 uA, 46 ohm, 2 cuts       0.29
M5 straps, 5.4 um spans             23 uA/um, 3.9 ohm/um        0.32
V5 at each M5 and M6 crossing       124 uA, 12 ohm, 4 cuts      0.37
M6 straps, 10.8 um spans            23 uA/um, 1.32 ohm/um       0.44
V6 at each M6 and M7 crossing       250 uA, 8.2 ohm, 4 cuts     0.51
M7 straps, 6.0 um spans             46 uA/um, 0.74 ohm/um       0.15
V7 at each M7 and M8 crossing       280 uA, 8.2 ohm, 8 cuts     0.29
M8 and M9 mesh from the pads        26.5 mA a bump, 1.2 ohm/sq  4.6
total                               .                           7.2
=================================== =========================== ==========

The mesh term takes each bump's share of the block (6,306 um2) as a disc of
44.8 um radius fed over a disc of the pad's area (11.3 um radius). Its drop
is I Rs / 2 pi (ln(R / r0) - 1/2 (1 - r0^2 / R^2)), with Rs the sheet
resistance of one net's straps, 0.401 ohm/sq times 6.0 / 2.0 in each
direction. At the block's corners a bump serves ground up to 80 um away,
which raises that term to about 7.5 mV. In the repack column the terms from
M6 to V7 grow fourfold, to about 5.6 mV. The worst point is therefore
expected at the repack column or a corner, at 10 to 13 mV, within the 21 mV
limit.

The sign-off analysis of the routed layout of run 009 (run 011) found
18.2 mV (2.60%) on VDD at the north-east repack macro and 17.1 mV (2.44%) on
VSS at the south-west one. To split the drop by layer, the same analysis
was run three more times on that layout with ideal supplies at every M9
strap, at every M8 and M9 crossing, and at every M7 and M8 crossing. The
drop at the worst points is given in the next table, in mV.

=============================== ============== ============== ==============
Part of the grid                VDD, repack    VSS, repack    VDD, row by
                                macro 1        macro 2        write buffer 6
=============================== ============== ============== ==============
M8 and M9 mesh from the pads    8.6            9.2            3.2
V7, M8 and V8                   0.3            0.0            0.0
M7 and below                    9.3            7.9            14.2
total                           18.2           17.1           17.4
=============================== ============== ============== ==============

The mesh term at the repack macros is about twice the hand estimate's
4.6 mV, because their current density is four times the average and the
north macros lie 59 um from the nearest VDD bump, close to the corner case.
The local terms at the macros (M4 supply stripes, V4, the macro grid's M5
straps, V5, M6 and V6) come to 8 to 9 mV against the 6.8 mV the estimate and
the review gave. The third column is the bottom row just west of the write
buffer of channel 6, at the end of rails that the macro's halo cuts. The
average drop on VDD is 0.44 mV below M7 and 3.7 mV in all.

The drop west of write buffer 6 was traced on the sign-off grid netlist of
run 011, re-solved outside the sign-off command with its own sinks and feed
points (it matched the command's node voltages within 1 uV). The core M5
straps follow a fixed 5.4 um pattern from the core origin, and the macro's
halo ends the rows at x = 42.39 um. The last VDD strap that reaches those
rails stands at x = 37.53 um, and the next one falls inside the halo, so
the last 4.86 um of the two bottom VDD rails are fed from their west end
only. These rails also lie below the lowest VDD M6 strap (y = 5.13 um), and
the clock buffer of the macro (22 uW) and several port input buffers sit on
that stub, which draws 115 uA. The drop there splits into 4.2 mV above M6,
3.3 mV along the M5 strap, 3.0 mV in the V2 to V4 stack and 6.9 mV along
the rail end (17.5 mV in all at the worst node). The same pattern gives
16.5 mV on VSS west of write buffer 2. One M5 strap of each net at every
row end beside a macro halo removes it (section 13.4).

The grid of run 006, with 1.6 um M8 and M9 straps 21.6 um apart and one
feed point for each bump, dropped 90.6 mV (12.9%) on VDD and 99.8 mV
(14.3%) on VSS (run 007). There each bump's 26 mA entered one strap and ran
along it to the next crossing, which cost about 35 mV next to the bump, and
one VSS bump near the north-west corner was missing from the feed points.

9 Clock tree
================================================================================

9.1 Structure and insertion budget
--------------------------------------------------------------------------------

The clk_core tree is rooted at the east pin, where ``cfu_clock_mux`` stands
locked beside the port as an SLVT cell. The farthest flip-flops, the D2D
port registers, are about 470 um away. The tree is built by the clock-tree
builder from the placed design, with SLVT buffers, its wires on M5 to M7,
and double width and spacing on every clock net that drives only buffers,
which halves the resistance of the levels that span the strip. Each clock
gate is sized for its bank. A hand-placed trunk was tried and came out later
and less even (run 003). The insertion delay at the far end is budgeted in
the next table, at SS.

=============================================== ===========
Segment                                         Budget (ps)
=============================================== ===========
clk_core pin and ``cfu_clock_mux``              35
upper levels to the west end                    150
branch to the bank's clock gate                 45
``cfu_clock_gate``                              50
leaf buffer and wires to the flip-flops         40
total at the far end                            320
margin to the 350 ps limit                      30
=============================================== ===========

The insertion and spread that the routed tree achieves are given with the
offsets in section 9.2. All flip-flops without a planned offset must lie
within 80 ps. The port registers have zero offset and are balanced
within 40 ps of their mean at SS and at FF, inside the 44 ps (5% of the
period) that sign-off allows.

9.2 Offset schedule
--------------------------------------------------------------------------------

The SRAM clock pins are the only planned offsets. Each hangs on a tap of its
own with a buffer beside the pin, picked for its offset. The offsets follow
from hold at FF. A macro input needs 50 ps of hold plus 8 ps of uncertainty.
Its driving flip-flop gives about 20 ps of clock to output and the wire at
least 5 ps, which leaves 33 ps to cover. A leaf-level tap gives about 30 ps,
and only the repack macros at the centre reach an upper-level net within
20 um, so the schedule asks for no more than that. Hold buffers cover the
rest (33 of them at SRAM inputs in run 003). The macro inputs lose the offset from their setup slack, and the read
paths, which carry a 240 ps derated clock to output, gain it.

Every offset must lie within 120 ps of nominal and be met within 20 ps after
routing at SS, where nominal is the mean insertion of the flip-flops without
a planned offset. ``make check-offsets`` judges this on the routed layout,
and ``make check-bad-inputs`` shows it failing on a tree that misses an
offset by 25 ps.

.. begin generated clock tables

The schedule lists every planned offset in the next table. Its rows are those of
``doc/clock_offsets.csv``, which the clock tree stage reads.

============ =============================================== ====== ==========================
Offset       Clock pins                                      Target Path served
                                                             ps
============ =============================================== ====== ==========================
wbuf_clk     u_inbound.g_channel[*].u_wbuf_ram.u_ram/clk     -30    hold at the write-buffer
                                                                    inputs (address, enables,
                                                                    write data) and the row
                                                                    read into the write port
repack_wclk  u_outbound.u_repack.g_macro[*].u_ram.u_ram/wclk -50    hold at the repack write
                                                                    inputs from the lane write
                                                                    registers
repack_rclk  u_outbound.u_repack.g_macro[*].u_ram.u_ram/rclk -50    slot read from the repack
                                                                    buffer across the strip
                                                                    into the outbound output
                                                                    buffer
============ =============================================== ====== ==========================

The offsets that the routed tree of run 009 achieves are given in the next
table, in ps. Each offset counts from the mean insertion of the unoffset
flip-flops at the same corner, and a range runs over the row's pins. The error
is the largest distance of a pin's offset from its target.

============ ==== ============== ======== ============== ============== ==============
Offset       Pins Offset SS      Error SS Offset FF      Insertion SS   Insertion FF
============ ==== ============== ======== ============== ============== ==============
wbuf_clk     12   -38.5 to -18.8 11.2     -26.4 to -3.9  269.1 to 288.8 186.5 to 209.0
repack_wclk  4    -58.0 to -48.2 8.0      -40.1 to -31.6 249.6 to 259.4 172.8 to 181.3
repack_rclk  4    -58.1 to -47.9 8.1      -39.9 to -31.8 249.5 to 259.7 173.1 to 181.2
============ ==== ============== ======== ============== ============== ==============

The worst slack of each check at the scheduled pins, on the routed layout of
run 009, is given in the next table. The slack without the offset is derived
from each pin's achieved offset at that corner, not timed again. An early clock
pin gains hold slack at the SRAM's inputs and setup slack at its outputs, and
pays for it on the other two checks.

============ ========================== ====== ====== ======== ==========
Offset       Check                      Corner Effect Slack ps Without ps
============ ========================== ====== ====== ======== ==========
wbuf_clk     hold into the SRAM         FF     gains  16.4     -5.8
wbuf_clk     setup into the SRAM        SS     pays   94.8     130.3
wbuf_clk     hold out of the SRAM       SS     pays   120.5    152.7
wbuf_clk     setup out of the SRAM      SS     gains  425.6    389.4
repack_wclk  hold into the SRAM         FF     gains  19.4     -16.2
repack_wclk  setup into the SRAM        SS     pays   377.4    435.4
repack_rclk  hold into the SRAM         FF     gains  42.8     9.1
repack_rclk  setup into the SRAM        SS     pays   302.4    353.3
repack_rclk  hold out of the SRAM       SS     pays   133.6    191.7
repack_rclk  setup out of the SRAM      SS     gains  240.9    191.1
============ ========================== ====== ====== ======== ==========

The clk_core tree of run 009 gives the figures in the next table, over 15,995
unoffset flip-flops and the 523 flip-flops on the D2D port paths, whose
insertion the adapter matches.

====================================== ============== ============== =========
Figure                                 SS ps          FF ps          Limit ps
====================================== ============== ============== =========
Insertion, latest unoffset flip-flop   335.4          241.0          350 at SS
Insertion, mean of unoffset flip-flops 307.6          212.9          .
Skew among unoffset flip-flops         47.2           43.8           80
Insertion, D2D port registers          290.4 to 327.4 204.7 to 231.8 .
Insertion, D2D port registers, mean    304.2          216.8          .
====================================== ============== ============== =========

These tables are written by ``scripts/clock_schedule.py`` (``make schedule``)
from the schedule and the clock reports of the routed layout, and ``make
check-schedule`` holds the first table to the schedule.

.. end generated clock tables

9.3 Other clocks
--------------------------------------------------------------------------------

clk_reg drives only the register block at the east edge. In shift mode
scan_clk drives both trees through the two clock multiplexers, and a chain
of delay buffers at the clk_reg root brings that tree to within 20 ps of the
clk_core mean, so paths between the trees need no hold padding. The chains
are stitched by location, with one lockup latch where chain 19 passes from
clk_core to clk_reg flip-flops, and ``scan_en`` has its own buffer tree.

10 Budgets
================================================================================

The targets that govern the implementation are gathered in the next table.
Those that the sign-off command does not measure are checked by the
project's own scripts.

=================== ============================================ ===============
Item                Target                                       Checked by
=================== ============================================ ===============
timing              setup at SS 0.63 V 100 C, hold at SS and FF, sign-off
                    889 ps, 27 ps setup and 8 ps hold
                    uncertainty, 5% OCV, 10% on typical-only
                    SRAM views
SRAM read           218 ps clock to output typical, 240 ps       sign-off
                    derated, setup 55 ps derated
port budgets        D2D 400 ps, channels 320 ps, register port   sign-off
                    10 ns of external delay, against the mean
                    clock arrival
clk_core insertion  at most 350 ps at unoffset flip-flops at     own script
                    SS, 320 ps at the trial tree
skew                80 ps among unoffset flip-flops, port        own script and
                    registers within 40 ps of their mean         sign-off
planned offsets     the schedule of section 9.2, each met        own script
                    within 20 ps after routing at SS
hold buffers        under 10% of standard-cell area              own script
SLVT cells          at most 35% of cells                         own script
static IR drop      3% of each rail                              sign-off
size                about 68,600 placed cells and 16 macros at   first synthesis
                    QUEUE_DEPTH 6 (section 1.2), corrected from  and routed
                    the estimate of about 48,000                 layout
scan                20 chains within one flip-flop of each       own script
                    other, shift simulation through each
throughput          one flit per 8 cycles each way, 3 write and  bench figures
                    3 read lines per 8 cycles
latency             command 5 cycles, read 6 cycles              bench figures
=================== ============================================ ===============

11 Verification
================================================================================

11.1 Testbench runs
--------------------------------------------------------------------------------

The specification comes first, then a transaction-level reference model in
SystemVerilog that the testbench uses as its scoreboard. The self-checking
testbench is written from the interface specification by someone other than
the RTL's author. Its models of the adapter and the controllers reset with
the unit. The runs are listed in the next table.

============== ================================================================
Run            What it drives and checks
============== ================================================================
workload       sustained full-rate traffic to all 12 channels, the throughput
               and latency figures, and the activity for power
random         random mixed traffic, with random idle cycles on every port
latency        the qualifying requests and lines of the interface
               specification, section 5.2
core_reset     core resets in mid-traffic, some of one to four edges, with an
               inbound beat and a register access in the first cycle after
               release
reg_reset      a register reset in mid-traffic and in mid-access, with the
               configuration read back and the core checked against it
malformed      every drop case of the interface specification, section 3.5,
               and the cases of section 11.2
backpressure   random ``d2d_tx_ready``, ``chN_wr_ready`` and
               ``chN_cmd_ready``, with long stalls on single ports
cmd_hold       controllers that hold ``chN_cmd_ready`` at 0 until the head
               write's line has arrived, while the other channels run
registers      every register, the handshake, writes to read-only and
               unlisted addresses, CREDIT_WAIT
repack_full    every line slot filled while ``d2d_tx_ready`` is held at 0,
               then slots reused while flits are in progress, every tag
               checked
============== ================================================================

11.2 Cases from the models
--------------------------------------------------------------------------------

Each counterexample that the protocol models found (section 12.4) is a case
of the malformed run.

1. A write dropped for its credits ahead of an accepted write in one flit.
   The adapter model uses up channel 2's command credits, holds its
   controller's ``chN_cmd_ready`` at 0, and sends a header with a write to
   channel 2 in position 0 and a write to channel 4 in position 1, with
   slots 1 to 4 as data slots and its data for the first write in slots 1
   and 2. Channel 4's line must carry slots 1 and 2, with DROP_CREDIT
   counting 1 and DROP_ORPHAN 2. The same flit with a write to channel 13 in
   position 0 must count in DROP_FORMAT instead.

2. Short writes beyond the credits. One flit of seven command slots carries
   32 writes to channel 5 and no data slot, with CREDIT_WAIT at 255.
   DROP_SHORT must count 32, and the next trailer must return 0 command
   credits (32 modulo 16) and 32 line credits for channel 5.

The arbiter model found no counterexample. The backpressure run must still
hold ``chN_wr_ready`` at 0 while a row waits on the macro output behind two
full entries, and send a data slot for one channel in every slot of a flit
while that channel has a complete line and room, so that fills take every
cycle from a waiting read.

11.3 Own scripts and sign-off
--------------------------------------------------------------------------------

Short scripts of the project cover the targets that sign-off does not
measure: a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the
insertion delay, skew, offset schedule, hold-buffer share, SLVT share and
placed-cell count, and a check of the placed design and the flow settings
against the floorplan (utilization, keep-outs, pin sides, macro orientation,
chains, routing layers). The design is flat, so no timing across a hierarchy
is needed.

Sign-off is the installed sign-off command with the locked limits in
``signoff/cfu.limits.toml``, on the routed layout, in both modes, at SS, TT
and FF.

11.4 Known weaknesses
--------------------------------------------------------------------------------

The weaknesses of the verification that are known are listed below. Each
was found by a mutant run, a debugging session or by reading the bench.

- Two mutants of an earlier mutant run are out of reach of the runs. A lost
  request from a read port's second skid entry slows a single streaming
  port from two beats in three cycles to four in seven, and the
  specification sets no per-port read rate, so no run can fail on it. A lost
  reset of the receive register's valid bit changes nothing at the ports.
  The last mutant run caught 30 of 30 mutants, and 20 of 20 in control
  logic.
- The throughput figures of the workload run are taken over full outbound
  flits that follow each other, and an idle gap before a full flit counts
  in the figure. A legal change of the lane grant order once left the
  packer idle for 20 cycles and moved the figure to 8.067. Only flits whose
  header leaves while the workload's inbound flits are sent are counted,
  because in the drain and in the sparse tail lines arrive one at a time
  and such a gap is legal.
- The traffic of a run depends on +seed alone. The flit layouts were once
  shuffled with the simulator's own generator, so the workload run changed
  with the simulator's seed, and one or two gaps in its sparse tail moved
  the outbound figure to 8.077 or 8.179. No complete line was waiting in
  those gaps. The start state of uninitialised bits, in the unit and in
  the bench, does not change the figure.
- Line latency under lane contention is not checked, since the
  specification's rule covers uncontended lines only, and the tag of an
  empty slot pair is not checked.
- The bench does not run scan shift; the own scan simulation does.

12 Protocol models
================================================================================

12.1 Models
--------------------------------------------------------------------------------

The credit and ordering protocol and the fill/drain arbiter with its write
port are checked in Murphi at the smallest size at which requests collide.
``make model`` generates each checker with Rumur, compiles it and runs it on
four threads, outside CI. A run fails on any error or after five minutes.
The models are listed in the next table.

================== ======================================= ============ ========
Model              Scope and size                          States       Time
================== ======================================= ============ ========
cfu_credit         adapter, decoder, command queues,       3.6 million  about
                   write buffers, write ports, trailers,                110 s
                   controllers. 2 channels, 2 command
                   credits, 2 lines, a header with two
                   request positions and 3 slots of one
                   request each, channel enables
cfu_wbuf_arbiter   one channel's spine announce and tap,   336          1 s
                   arbiter, macro rows and output, write
                   port entries and controller, cycle by
                   cycle, 2 lines
================== ======================================= ============ ========

12.2 Checks
--------------------------------------------------------------------------------

The message model checks that every write line reaches its controller with
the data that the adapter placed for that write command and in write order,
that commands reach each controller in decode order, that no queue, buffer
or controller overflows, that the decoder's counts equal the free queue
entries and lines, that the adapter's count plus the pending credits equals
the decoder's, and that no request within the adapter's credits is dropped.
A message that a state does not expect (a second half without a first, a
fill into a full buffer) is an error. It also checks that between flits the
unit can always take a step while it holds work. Every such step lowers
twice the held requests and lines plus the pending credits, so the unit
drains once the adapter stops. One start state has an adapter that keeps
the credit rule, and the other an adapter that ignores its credits on
channel 1. A controller may hold ``chN_cmd_ready`` until the write line of
its head command has arrived, as channel 0's does in the model.

For ECO 1 (section 14) the message model gained the channel enable. Three
further start states, with the credit-keeping adapter, disable channel 0,
channel 1 or both. A request to a disabled channel passes the checks, a
write claims its slots, and both are then dropped, with their slots
discarded at the data beat. The model checks that a disabled channel's
counts stay full, that its credits are spent only on dropped requests and
returned only for short writes, and that a write line holds only its own
channel's data, and it covers a dropped write and a short write to a
disabled channel. With the enabled starts alone it reaches the state count
of release 1.0 exactly.

The arbiter model follows the RTL's registers and the write port's entry
logic. It checks that no beat is lost, repeated or reordered, that
chN_wr_last comes with beat 3, that a row read never replaces beats still on
the macro output, that a read never finds a row not yet written, that a fill
never overwrites a row not yet read, that line credits are conserved, and
that from every state the arbiter can drain.

Every check was seen to fail on a deliberately broken copy of its model, for
example a room rule that leaves out the read in flight or allows three
beats, a read that wins over an announced fill, and a controller that waits
for the command before taking the line while also waiting for the line
before taking the command. For the channel enable, a dropped write that
claims no slots put the dropped write's data into the next write's line (the
case of review finding E2), a read to a disabled channel that was queued
took its credit, a short write that returned nothing broke the credit sum,
and ports gated by the wrong channel's enable deadlocked.

12.3 Decisions
--------------------------------------------------------------------------------

The following had to be decided to write the models, and holds for the RTL.

* Only an accepted write claims data slots, and a short write takes no
  credit from the decoder's counts, as in section 3.2.
* The decoder counts a returned credit no later than the pending count, and
  the pending counts wrap, as in section 3.5.
* The controllers pair write commands and write lines in order. A controller
  may hold one of them until the other has arrived, but never both.
* The arbiter's room rule uses registered state only, counting the beats on
  the macro output and a read in flight, so ``chN_wr_ready`` never reaches
  the macro's enable.
* A fill needs no room check, and a line is complete at the grant of its
  second half.
* The macro holds its output row until its next read, as its wrapper
  specifies.
* A disabled write's slots stay claimed under its own channel and are
  discarded at their data beat, because that channel's write buffer is never
  enabled. An adapter that keeps the credit rule can therefore send at most
  6 counted requests (the queue depth) to a disabled channel between core
  resets, since only short writes give credits back, and a DROP_DISABLED
  count above 6 marks an adapter that broke the rule.

12.4 Counterexamples
--------------------------------------------------------------------------------

Three counterexamples were found, all in the message model and all with an
adapter that breaks a rule of the interface specification.

With the adapter ignoring its credits on channel 1, a header carried a read
and then a write to channel 1, with slots 2 and 3 as data slots, and the
write was dropped for its command credit. A command left channel 1's queue
before slot 1, and a write to channel 1 in slot 1 was accepted. It claimed
slots 2 and 3 and took the dropped write's data. With an adapter that
places data for a write to channel 13, a header holding that write and then
a write to channel 1, with slots 1 and 2 as data slots, gave the same
result. The rule that only an accepted write claims slots is kept, as the
interface specification states it. An adapter that keeps the format and
the credit rule never meets the case, and DROP_FORMAT and DROP_CREDIT mark
one that does not. The model's adapter places no data for a write to
channels 12 to 15, and the run that ignores credits carries no write
numbers on channel 1, so that its pairing is checked by channel and half
only. The malformed run covers the case (section 11.2).

With the adapter ignoring its credits, two short writes in the header and
one in the next slot, all to channel 1, raised the pending command count
above the queue depth, since a short write takes nothing from the decoder's
counts. The counters keep their width and wrap, which only such an adapter
can reach, and section 3.5 says so.

12.5 What the models leave out
--------------------------------------------------------------------------------

The message model moves whole requests, slots and lines. It leaves out beat
timing, the spine, the four-wide queue entry (requests enter one at a time),
CREDIT_WAIT, the return register (a returned credit is counted in the step
that frees it), trailers in flight (a trailer reaches the adapter in one
step), reads to invalid channels and the reserved opcode (they touch only a
counter), the drop counters, and resets. Its flit is a header with two
request positions and three slots of one request, and its pending counts
wrap at 2 bits. In the run where the adapter ignores the credits of
channel 1, nothing is sent to channel 0.

The arbiter model covers one near channel with two lines and ghost line
numbers in place of data. It leaves out resets, the far channels' timing
(the same structure one stage later) and the gap that a header beat leaves
every eight beats. It returns a line credit to the decoder in the cycle of
the last beat's transfer, which is sooner than the real loop.

The channel enable is fixed at the start state: the enable load, resets in
mid-traffic and unknown inputs from a fused-off controller are left to the
testbench, as are DROP_DISABLED's saturation and an adapter that ignores
its credits together with a disabled channel. With three slots a flit
cannot hold an accepted write behind the discarded slots of a disabled
write (the later write is short), so that case rests on the testbench run
that places writes to disabled channels between accepted writes.

Neither model covers the outbound path: the lane arbiters, the repack slots
and tags, and the packer's output buffer are left to the testbench.

13 Speed grade 1.25 GHz
================================================================================

13.1 Grade
--------------------------------------------------------------------------------

The 1.25 GHz grade is the same block in the same die slot with clk_core at
800 ps. Every other target is that of the 1.125 GHz grade, and the port
budgets and uncertainties stay in absolute time. The outline, pin order,
macro placement, 20 scan chains and the names of modes, clocks and ports
are unchanged, since the neighbours are. The grade is synthesized from the
frozen RTL at its own period, and its utilization is what that netlist
gives in the frozen outline (52.05% at the floorplan, against 52.00% for
the 1.125 GHz grade). The floorplan check holds it to the frozen outline and
pin order, and to at most 57% at the floorplan, which leaves the growth of
run 009 from the floorplan to routing (4.3 points) below the placement
density of 62%.

``make GRADE=1250`` selects the grade. Its design file ``design_1250.json``
is written from ``design.json`` at 0.800 ns by ``scripts/grade_design.py``,
and adds ``+period_ns=0.8`` to every bench run. The constraints read the
clk_core period from the grade's design file, so both grades share one SDC.
Settings that only the grade needs are in ``flow/grade_1250.tcl``, and its
builds go to ``build/1250/``. Each grade's database stays as released: CI
holds its netlist and placed DEF, and its ``make signoff`` its final DEF,
to those of its release by their digests (``runs/release_1.0.sha256`` for
the 1.125 GHz grade, ``runs/release_1.1.sha256`` for the 1.25 GHz grade).

13.2 Budget at 800 ps
--------------------------------------------------------------------------------

The time left for logic and wires in each kind of path is derived in the
next table, at SS, in ps. A flip-flop launches 92 ps after its clock and
needs 41 ps of setup (SDFHx1, RVT). An SRAM gives its data 240 ps after
its clock and needs 55 ps of setup, both derated by 10% from the typical
view. The SRAM clock pins run early by their scheduled offset (30 ps at the
write buffers, 50 ps at the repack macros), which an input pays and an
output gains. Port budgets count from the mean clock arrival at the port
registers, so the insertion delay cancels and only the spread of those
registers (up to 40 ps) moves the figure. On-chip variation takes 5% of
the data path.

=================== ======= ============ ========== ========= ======== =====
Path                Period  Uncertainty  Launch     Capture   OCV      Left
=================== ======= ============ ========== ========= ======== =====
register to         800     27           92         41        30       610
register
into a write        800     27           92         55 + 30   28       568
buffer
into a repack       800     27           92         55 + 50   27       549
macro
out of a write      800     27           240 - 30   41        25       497
buffer
out of a repack     800     27           240 - 50   41        26       516
macro
channel input       800     27           320        41        20       392
channel output      800     27           92         320       18       343
D2D input           800     27           400        41        16       316
D2D output          800     27           92         400       14       267
=================== ======= ============ ========== ========= ======== =====

Each figure is 85 to 89 ps below that of the 1.125 GHz grade, since the
derate shrinks with the path, so a class fails at 800 ps wherever it had
less than about 85 ps of slack at 889 ps.

13.3 Path classes
--------------------------------------------------------------------------------

The routed layout of release 1.0, timed at 800 ps, fails in three path
classes (run 013). The classes and their worst setup slack at SS, on that
layout and on the grade's final layout (run 015), are given in the next
table, in ps, with the flow's extraction.

====================================== ========== ============ =====================================
Class                                  1.0 layout Grade layout Change for the grade
                                       at 800 ps
====================================== ========== ============ =====================================
decoder loop: rx beat registers into   -43.7      +44.8        synthesis at 800 ps
``line_taken``, ``line_flags``,
``cmd_free``, ``claim_pending`` and
``req_short``
input port ``chN_wr_ready`` into the   -34.0      +49.8        synthesis at 800 ps
write port
output port ``d2d_tx_data``            -1.4       above +60    synthesis at 800 ps
====================================== ========== ============ =====================================

The decoder loop is the tightest class. Its registers feed their own next
value through the acceptance of the beat's slots, one beat a cycle, so a
stage inside the loop halves the flit rate and one ahead of it breaks the
5-cycle command latency. It must close within the cycle. The rx beat
registers that launch it are D2D port registers, held within 40 ps of
their mean, so their own clock cannot be moved early. A late clock on the
loop registers is limited by the paths that they launch, which had as
little as -2.5 ps at 800 ps on the release 1.0 layout (``line_taken`` to
``line_count``), and it would be a planned offset in the grade's schedule.
It was kept in reserve and was not needed. At 889 ps synthesis traded
about 240 ps of estimated spare time for area. Built for 800 ps from the
same RTL and script, with 0.1% more area, its netlist closes every class
after the tree and repair with the placement, tree and closing settings of
the 1.125 GHz grade.
Hold at FF, the hold-buffer share and the SLVT share at each stage are
given in the run records (5.79% and 10.60% on the first layout, run 013,
and 5.61% and 10.76% on the final one, run 014).

13.4 Power grid and static drop
--------------------------------------------------------------------------------

The grade draws 184.5 mW at the workload (run 013), 10.4% more than the
1.125 GHz grade: 8.6 mW more in the cells and 8.8 mW more in the macros,
whose power the grade's limits scale by 1250/1125. On the grid of release
1.0 the drop rose to 20.2 mV on VDD at repack macro 1 and 19.1 mV on VSS at
repack macro 2, which leaves 0.8 mV of the 21 mV limit. About half of the
drop at those macros lies in M7 and below (section 8.3).

The grade's grid therefore changes over the repack column only, in the
repack macros' own grid: its M5 straps stand at 1.35 um instead of 2.7 um,
and M7 straps at 5.4 um replace the core's 10.8 um straps over the macros.
The rest of the grid is that of section 8.1. The candidates were judged on
the routed layout of run 013, with the grid rebuilt by the stage's commands
and the sign-off IR analysis solved again with the same instance powers
and feed points (run 014). Their drops at the repack macros, the worst
drops elsewhere and the signal tracks that they take over the column are
given in the next table.

============================== ========= ========= ========= ========= ======= =======
Grid over the repack column    Column    Column    Worst     Worst     M7 of   M5 of
                               VDD mV    VSS mV    VDD mV    VSS mV    262     349
============================== ========= ========= ========= ========= ======= =======
release 1.0                    20.2      19.1      20.2      19.1      34      102
M7 at 2.7 um                   14.3      15.3      18.0      18.1      141     102
M7 at 5.4 um                   17.4      16.8      18.0      18.1      82      102
M5 at 1.35 um                  18.2      17.4      18.2      18.1      34      151
============================== ========= ========= ========= ========= ======= =======

M7 at 5.4 um and M5 at 1.35 um were adopted together. M7 at 2.7 um gains
more at the column but takes 59 more of its M7 tracks, which carry the
return lanes over the macros. On the grade's final layout (run 015) the
sign-off analysis gives 15.4 mV on VDD and 15.3 mV on VSS at the repack
macros, 4.7 and 3.7 mV less than on the first layout.

The worst drop of the grade now lies at the row ends beside the
write-buffer halos, where rails run up to 4.86 um past the last M5 strap
(section 8.3): 20.1 mV (2.87%) on VDD at the top rows west of write
buffer 0, beside that macro's clock buffer, and 19.6 mV (2.80%) on VSS at
the top rows west of write buffer 2. These spots depend on which cells the
placer puts on the rail stubs: on the first layout they read 18.0 and
18.1 mV. M5 straps at those row ends take them to about 10 mV in the same
analysis, but the router marked every M3 pad of their via stacks as a
RECTONLY fault (6,800 markers, run 014), and they were not adopted. A
hard placement blockage over the rail stubs stopped placement, since the
row-end cap cells lie under it, and one that leaves them out was not
tried. The grade therefore meets the 21 mV limit with 0.9 mV to spare
on VDD and 1.4 mV on VSS.

13.5 Offset schedule
--------------------------------------------------------------------------------

The grade keeps the three offsets of section 9.2 at the same targets, in
its own schedule ``doc/clock_offsets_1250.csv``, which the grade's clock tree
stage reads and its own checks judge. The loop and port classes closed
without a late clock, so the grade adds no offset.

.. begin generated clock tables, 1.25 GHz grade

The schedule lists every planned offset in the next table. Its rows are those of
``doc/clock_offsets_1250.csv``, which the clock tree stage reads.

============ =============================================== ====== ==========================
Offset       Clock pins                                      Target Path served
                                                             ps
============ =============================================== ====== ==========================
wbuf_clk     u_inbound.g_channel[*].u_wbuf_ram.u_ram/clk     -30    hold at the write-buffer
                                                                    inputs (address, enables,
                                                                    write data) and the row
                                                                    read into the write port
repack_wclk  u_outbound.u_repack.g_macro[*].u_ram.u_ram/wclk -50    hold at the repack write
                                                                    inputs from the lane write
                                                                    registers
repack_rclk  u_outbound.u_repack.g_macro[*].u_ram.u_ram/rclk -50    slot read from the repack
                                                                    buffer across the strip
                                                                    into the outbound output
                                                                    buffer
============ =============================================== ====== ==========================

The offsets that the routed tree of run 015 achieves are given in the next
table, in ps. Each offset counts from the mean insertion of the unoffset
flip-flops at the same corner, and a range runs over the row's pins. The error
is the largest distance of a pin's offset from its target.

============ ==== ============== ======== ============== ============== ==============
Offset       Pins Offset SS      Error SS Offset FF      Insertion SS   Insertion FF
============ ==== ============== ======== ============== ============== ==============
wbuf_clk     12   -38.8 to -21.2 8.8      -25.9 to -15.7 270.6 to 288.1 186.0 to 196.2
repack_wclk  4    -57.2 to -51.4 7.2      -39.2 to -29.7 252.1 to 257.9 172.7 to 182.2
repack_rclk  4    -57.1 to -51.3 7.1      -39.1 to -29.5 252.2 to 258.0 172.8 to 182.3
============ ==== ============== ======== ============== ============== ==============

The worst slack of each check at the scheduled pins, on the routed layout of
run 015, is given in the next table. The slack without the offset is derived
from each pin's achieved offset at that corner, not timed again. An early clock
pin gains hold slack at the SRAM's inputs and setup slack at its outputs, and
pays for it on the other two checks.

============ ========================== ====== ====== ======== ==========
Offset       Check                      Corner Effect Slack ps Without ps
============ ========================== ====== ====== ======== ==========
wbuf_clk     hold into the SRAM         FF     gains  17.7     -8.2
wbuf_clk     setup into the SRAM        SS     pays   108.1    145.9
wbuf_clk     hold out of the SRAM       SS     pays   135.6    172.1
wbuf_clk     setup out of the SRAM      SS     gains  248.5    215.3
repack_wclk  hold into the SRAM         FF     gains  25.5     -5.9
repack_wclk  setup into the SRAM        SS     pays   257.5    311.2
repack_rclk  hold into the SRAM         FF     gains  28.7     -2.0
repack_rclk  setup into the SRAM        SS     pays   178.1    234.6
repack_rclk  hold out of the SRAM       FF     pays   161.7    199.4
repack_rclk  setup out of the SRAM      SS     gains  168.3    112.3
============ ========================== ====== ====== ======== ==========

The clk_core tree of run 015 gives the figures in the next table, over 15,995
unoffset flip-flops and the 523 flip-flops on the D2D port paths, whose
insertion the adapter matches.

====================================== ============== ============== =========
Figure                                 SS ps          FF ps          Limit ps
====================================== ============== ============== =========
Insertion, latest unoffset flip-flop   347.2          237.5          350 at SS
Insertion, mean of unoffset flip-flops 309.3          211.9          .
Skew among unoffset flip-flops         59.3           44.6           80
Insertion, D2D port registers          293.1 to 318.2 199.5 to 220.7 .
Insertion, D2D port registers, mean    313.7          216.4          .
====================================== ============== ============== =========

These tables are written by ``scripts/clock_schedule.py`` (``make schedule``)
from the schedule and the clock reports of the routed layout, and ``make
check-schedule`` holds the first table to the schedule.

.. end generated clock tables, 1.25 GHz grade

14 ECO 1: channel enable
================================================================================

14.1 Change
--------------------------------------------------------------------------------

ECO 1 adds the channel enable of the interface specification, section 8, to
both grades after their release, as a functional change of each grade's
released routed layout (release 1.2). The RTL in ``rtl/`` stays frozen, so
that releases 1.0 and 1.1 still build to their digests. The change is the
patch ``eco/eco1_channel_enable.patch``, which make applies to a copy of
``rtl/`` in ``build/eco1_src/``. ``make ECO=1`` selects the ECO for either
grade, with the design files ``design_eco1.json`` and
``design_1250_eco1.json``, the sign-off configurations ``cfu_eco1`` and
``cfu_1250_eco1`` (each including its grade's locked limits unchanged), and
the build folders ``build/eco1/`` and ``build/1250/eco1/``.

The RTL change is described in run 018. CHANNEL_ENABLE sits in the register
block and reaches the core in the configuration word, so it crosses in
``config_data`` with CREDIT_WAIT and needs no crossing of its own. The core
copies it only in the load that raises ``d2d_rx_ready`` after a core reset.
The flit decoder and each read port keep a local copy, loaded every cycle
from the core's, so the enable wires along the strip are ordinary one-cycle
paths and no timing exception is added. In the decoder only the credit take
reads the enables inside the acceptance loop, as an AND with the channel
decode that arrives well ahead of the acceptance. The drop itself comes
after the decoded-slot register, off the loop. A disabled read port holds
``chN_rd_ready`` at 0. The command queue and write port of a disabled
channel receive nothing, so their valid flip-flops stay 0 and block their
ready inputs without a gate on those paths. The change adds 79 flip-flops,
24 on clk_reg and 55 on clk_core, and no clock gate.

14.2 Layout
--------------------------------------------------------------------------------

The ECO's layout starts from the grade's released final database, which the
flow rebuilds from ``rtl/`` and holds to its release digest. Three stages
follow it, each saving its database.

=================== ==========================================================
Stage               Work
=================== ==========================================================
``11_eco1_netlist`` netlist change, new flip-flops on clock leaves and chains,
                    spare cells, legalization of the new cells only
``12_eco1_route``   setup and hold repair with the clock tree held, global
                    route, detailed route of the touched nets
``13_eco1_final``   fill, final database, netlist and parasitics
=================== ==========================================================

No tool computes a functional patch, so ``scripts/eco_cones.py`` compares
the released synthesized netlist with the patched one resynthesized by the
same script. Each endpoint (a flip-flop or clock-gate input, an SRAM input or
an output port) is compared by the function of its fan-in cone over the
start points, which random patterns evaluate in both netlists. The
endpoints whose cones differ, and the new flip-flops, take the patched
netlist's logic. Where a net of the released database already carries a
function that the patched logic needs, it is reused. The rest of the cone is
copied in, and gates of the database that then drive nothing are removed.
The released flip-flops keep their scan cells and chain connections, so
the database stays a scan netlist (review finding E4), and the sign-off's
equivalence check compares its final netlist with the patched RTL
resynthesized.

The new flip-flops become SDFH scan flip-flops. Each takes its clock from
the nearest leaf net of its own clock branch in the released tree, and no
clock buffer or gate is added, moved or resized. Each joins a chain of its
own clock domain next to the nearest flip-flop of that domain. The 24
clk_reg flip-flops can only join chain 19, so flip-flops are then moved
from the start of the longest chain to the end of the shortest until the 20
chains are within one flip-flop of each other (finding E6).

Spare cells for a later metal-only change are placed in groups on a grid
over the strip, clear of the macro halos and of the row ends beside them
and at the core's ends, where rails run past the last M5 strap. A group
holds a NAND2, a NOR2, two inverters, an AOI21, an AO22 (the kit has no 2:1
mux, and the AO22 with one of the group's inverters serves as one), two
buffers and a scan flip-flop, with a tie cell that holds every input and the
flip-flop's clock low. The spare flip-flops are on no chain. The list of
spare cells and their places is kept in ``doc/spare_cells_eco1.csv`` and
``doc/spare_cells_1250_eco1.csv``, written from the layout by ``make
spares``.

Sign-off's ``[frozen]`` check compares each ECO layout with its grade's
released final DEF. Pins, pin order, outline and the clock tree are kept,
with only the new flip-flops excepted as new sinks of existing leaves.

14.3 Verification
--------------------------------------------------------------------------------

The reference model and the testbench follow the revision that the bench
reads from the ID register in the first register cycle after the register
reset. On revision 1 every run is that of the release. On revision 2 the
released runs keep every check but those that the ECO changes (the ID, the
two new addresses, CORE_STATUS bits 19:8 and the later rise of
``chN_rd_ready``), and at every edge a disabled channel's valid and ready
outputs must be 0 and its data outputs must hold. The controller models of
disabled channels drive random and unknown values. The new runs are listed
in the next table.

================= ==============================================================
Run               What it drives and checks
================= ==============================================================
disabled (2 runs) random traffic to all 12 channels with three disabled (north,
                  south and the east end), writes to disabled channels between
                  accepted writes of one flit, every line checked
enable_write      a write to CHANNEL_ENABLE in mid-traffic that changes nothing
                  until the next core reset
enable_reset      core resets in mid-traffic with new enable sets; no read beat
                  taken before the load, and an inbound beat and a register
                  access in the first cycle after the release
enable_reg_reset  a register reset in mid-traffic with channels disabled
power_on          both reset orders at power-on
enable_registers  CHANNEL_ENABLE, CORE_STATUS and DROP_DISABLED read back,
                  core loads of several enable sets
all_disabled      every channel disabled, DROP_DISABLED saturating
enable_window     16 core resets, each with a CHANNEL_ENABLE write whose
                  ``reg_ack`` falls before the release, between the release and
                  ``d2d_rx_ready`` or after it; CORE_STATUS must show the value
                  that the specification's table gives (either one in the
                  window), and the ports and traffic must follow it
================= ==============================================================

In enable_window the bench learns the enables of a load only from
CORE_STATUS, so it sends no inbound flit between the core reset and that
read, keeps the port samples of those cycles, and judges them once the value
is known. The run fails if no write falls in the window.

A bench may hold twelve runs, which the released runs fill, so the new runs
are the sign-off configuration's extra bench. The sign-off command counts
them in coverage and mutants only, so the ECO's own checks run them on the
patched RTL and, in four states, on the final netlist. Seventeen faults,
each one bit of the new logic inverted or tied, are planted by the sign-off
configuration, and each must be caught. The four-state check disables three
channels at a core reset, drives their inputs unknown, and fails on any
unknown at any output.

15 ECO 2: fail-safe channel enable
================================================================================

15.1 Change
--------------------------------------------------------------------------------

ECO 2 makes the channel enable fail-safe (interface specification, section
9) on both grades after release 1.2, as a metal-only change of each grade's
release 1.2 layout (release 1.3). CHANNEL_ENABLE and the enables that the
configuration word carries to the core reset to 0, and the ID reads
revision 3. The RTL change is the patch ``eco/eco2_failsafe_enable.patch``.
``make ECO=2`` builds its own RTL copy in ``build/eco2_src/`` from ``rtl/``,
with ``eco/eco1_channel_enable.patch`` and then the ECO 2 patch applied.
ECO 1's copy in ``build/eco1_src/`` only holds ECO 1's patch, so release 1.2
still builds to its digests from the same checkout (review finding F2). ECO 2
has its own design files (``design_eco2.json`` and
``design_1250_eco2.json``), sign-off configurations
(``signoff/cfu_eco2.toml`` and ``signoff/cfu_1250_eco2.toml``, each including
its grade's locked limits unchanged, and ``signoff/cfu_eco2_block.toml``
with what both grades share) and build folders (``build/eco2/`` and
``build/1250/eco2/``).

The logic change is the same in both grades. In the synthesized netlist,
every bit of ``channel_enable_register`` and of ``config_data[19:8]`` is an
SDFH scan flip-flop whose D input comes from one AO221 or AO32 gate, and
that gate ORs in the synchronized register reset (net ``u_regs._136_``,
active high in functional mode). Revision 3 needs D at 0 during reset. One
AND gate per bit would take 24 spare cells, so the terms that the 24 gates
share are changed instead, and the reset input of each gate is moved from
the reset net to a spare tie-low output. The changed inputs are listed in
the next table.

=========================== ============ ====================== =========================
Gates driving D of          Input        Release 1.2            Release 1.3
=========================== ============ ====================== =========================
``channel_enable_register`` write enable select | reset         select & not reset
                                                                (spare AO22)
``channel_enable_register`` reset        ``u_regs._136_``       tie-low
``config_data[19:8]``       load         not hold | reset       not hold & not reset
                                                                (spare NOR2)
``config_data[19:8]``       hold         hold                   hold & not reset
                                                                (``u_regs._281_``)
``config_data[19:8]``       reset        ``u_regs._136_``       tie-low
``reg_rdata[0]``            select       old select             old select |
                                                                (index == 0) (spare
                                                                AOI21 and INV)
=========================== ============ ====================== =========================

The hold term of the CHANNEL_ENABLE gates already reads (not select & not
reset), so during reset every term of the 24 gates is 0. The AO22 serves as
a two-input AND, with its other input pair tied low. The net (hold & not
reset) that the configuration word's gates now take (``u_regs._281_``) is
already in the netlist. Of the ID,
only bit 0 changes (0x43465502 to 0x43465503). The AO32 that drives the read
data flip-flop ``reg_rdata[0]`` takes, in its register-select term, the OR
of its old select and (index == 0). The AOI21 takes the select net of index
bits 5:1 at 0 (``u_regs._145_``), the inverted index bit 0
(``u_regs._092_``) and the old select, and the INV inverts its output.

Four spare cells are used at each grade (AO22, NOR2, AOI21 and INV), all from
the spare group nearest the register block (``spare_55`` at 1.125 GHz and
``spare_39`` at 1.25 GHz), together with tie-low outputs. No spare flip-flop
is used, so the clock tree keeps every sink. Released gates whose outputs
lose their loads stay in place with their inputs connected.

15.2 Layout
--------------------------------------------------------------------------------

ECO 2 starts from each grade's release 1.2 final database, the stage
``13_eco1_final`` of ECO 1. Layouts are not kept in the repository, so the
start is always a rebuild, and it must equal release 1.2 as released because
the 1.3 metal masks land on the 1.2 base layers (review finding F1). Release
1.2 is therefore held to digests. ``runs/release_1.2_1125.sha256`` and
``runs/release_1.2_1250.sha256`` hold those of the ECO synthesis netlist
(``cfu_synth.v``), the final netlist (``13_eco1_final.v``) and the final DEF.
``runs/release_1.2_1125.gds_layers`` and ``runs/release_1.2_1250.gds_layers``
hold the GDS layer by layer, written by ``scripts/gds_layers.py``, because a
digest of the whole GDS file includes its write date. All were taken from the
outputs of the release runs of commit 4929fa0 (run 021), which still
existed. The digests of the 1.25 GHz final DEF and final netlist
(``717e8862...`` and ``20e3667a...``) also equal those of a further clean
rebuild of commit 228675e. ``make ECO=1 check-eco-release`` compares a
rebuild with the digests, and the ECO 2 stages start only after it passes.

Three stages follow the start, each saving its database, as listed in the
next table.

=================== ==========================================================
Stage               Work
=================== ==========================================================
``14_eco2_connect`` connection table read and checked, spare cells and
                    released pins connected, wires of the changed nets
                    removed (``flow/eco2_connect.tcl``)
``15_eco2_route``   incremental global route of the changed nets only, on
                    M2 to M4, then detailed route (``flow/eco2_route.tcl``)
``16_eco2_final``   final database, netlist and parasitics
                    (``flow/eco2_finish.tcl``)
=================== ==========================================================

The connection table of each grade (``eco/eco2_connections_1125.csv`` and
``eco/eco2_connections_1250.csv``) names every pin that changes with its
instance, cell function and nets. The AO22 is listed as an AO22, although
its instance within the spare group is named ``mux2``. The connect stage
checks the net that each pin holds against the table before it changes it,
so a start that differs from release 1.2 stops the stage instead of being
edited. Every net whose pins change loses its wires and is routed again. No
cell is added, removed, moved or resized, and fillers, taps and caps stay.
Every input of a spare cell, used or not, is driven or tied. No antenna
diode can be added, so an antenna violation is fixed by moving the wire to
another layer.

The register block lies beside the entry of the clk_core trunk at the east
end. ECO 1's rerouting raised the 1.25 GHz grade's insertion by 1.6 ps
through coupling to three trunk wires (348.8 ps of 350, and a port-register
window of 37.1 of 40 ps, runs 020 and 021), so both figures are read again
on each ECO 2 layout.

Sign-off's ``[frozen]`` check compares each layout with its grade's release
1.2 final DEF and keeps the base layers, pins, pin order, outline and clock
tree, with the metal layers that the change leaves alone listed. The
changed nets are routed on M2 to M4, but the router removes the whole
released wire of a net whose pins change, and three such nets had segments
on M5 to M7 (run 023). The list therefore holds M8, M9, V7 and V8, which
both grades leave alone. ``make ECO=2 check-mask-layers`` compares each grade's 1.3 GDS with
the 1.2 layer digests, lists the mask layers that changed, and fails if a
base layer differs. The base layers are every layer below M1 (the device,
implant and local-interconnect layers up to V0), with the boundary and the
die area. The comparison is run on a copy of the GDS with one cell moved, on
which it must fail.

15.3 Verification
--------------------------------------------------------------------------------

The reference model and the testbench select revision 3 by the ID, as for
revision 2 (section 14.3). The released runs of revisions 1 and 2 keep every
check. On revision 3 the power-on sequence writes CHANNEL_ENABLE before the
core's release, and every released and ECO 1 run keeps its checks apart from
the ID value and the reset value of CHANNEL_ENABLE. The main bench's
``registers`` run writes CHANNEL_ENABLE on revision 2 and later and checks
its effect (finding F5).

The new runs join the ECO 1 runs in the extra bench of
``signoff/cfu_eco2_block.toml``. They are listed in the next table with
their results on the patched RTL (``make ECO=2 eco-bench``, run 024) and
in four states on each grade's final netlist (``make ECO=2
eco-bench-netlist``, own checks of the release runs, run 025).

============================== ============================================== ===== ========
Run                            Drives and checks                              RTL   Netlists
============================== ============================================== ===== ========
power-on, no write             both resets released with no write and every   pass  pass
                               controller's inputs unknown and random, then
                               every channel disabled, requests counted in
                               DROP_DISABLED, no ``chN_rd_ready`` and
                               CORE_STATUS bits 19:8 at 0
core released before the write every channel disabled until the core is       pass  pass
                               reset again after the write, then the written
                               enables
register reset, no write       a register reset alone in mid-traffic that     pass  pass
                               leaves the core's enables, and a core reset
                               after it that disables every channel
register reset and write       as above, with a write before the core reset   pass  pass
                               whose value the core then takes
reset values                   ID 0x43465503 and CHANNEL_ENABLE 0 read back   pass  pass
                               after power-on and after a register reset
                               alone
enable_window, more seeds      the write window of the specification,         pass  pass
                               section 8.3, at further seeds
============================== ============================================== ===== ========

The own four-state check (``make ECO=2 xcheck``) runs the power-on case with
no write on the RTL and on each final netlist, with every controller's
inputs unknown. Each disabled read port's input capture flip-flops may hold
unknowns, and nothing beyond them may (finding F3). Faults of the new logic
(each enable bit's reset value, the configuration word's copy and the ID
revision) join the sign-off configuration's fault set, and each must be
caught.

Sign-off of each grade runs the checks of ECO 1, with the equivalence of the
final netlist against the RTL of both patches resynthesized, the
``[frozen]`` check with the base layers, and the mask-layer comparison among
the own checks. The whole run must end SIGNOFF PASS with the release bars
and every own check.

16 ECO 3: reset-safe register handshakes
================================================================================

16.1 Change
--------------------------------------------------------------------------------

ECO 3 mends the handshakes between ``cfu_regs`` and ``cfu_regs_core`` on both
grades, so that a reset of either domain, one cycle long or longer, returns
each of them to idle (section 6.3, review findings H1 to H3). It adds no
register and changes no register value, so the ID still reads revision 3.
The RTL change is the patch ``eco/eco3_reset_handshakes.patch``, which make
applies after ECO 1's and ECO 2's patches to a copy in ``build/eco3_src/``.
``make ECO=3`` selects it, with the design files ``design_eco3.json`` and
``design_1250_eco3.json``, the sign-off configurations ``cfu_eco3`` and
``cfu_1250_eco3`` (each including its grade's locked limits unchanged, and
``signoff/cfu_eco3_block.toml`` with what both grades share) and the build
folders ``build/eco3/`` and ``build/1250/eco3/``.

The changes are listed in the next table.

========================== ========================================================
Part                       Change
========================== ========================================================
configuration send         the core's reload request, a level, is answered
                           whenever it is high and the echo matches the toggle;
                           the edge detector ``reload_seen`` is removed
status request             the synchronizer in clk_core has no core reset
status acknowledge         no core reset; the core takes one word for each
                           request and holds it until the request falls
``status_void``            clk_core flip-flop set by the core reset and cleared
                           while no request reaches the core; synchronized into
                           clk_reg beside the acknowledge, it makes a read
                           return 0
========================== ========================================================

The read's result follows from the clk_reg edge that first samples the
acknowledge. The flag passes a synchronizer of the same depth, sampled at
the same edges, so a core reset whose first clk_core edge comes before that
edge gives 0, and a later one leaves the word that the core took before the
reset. That edge lies two clk_reg cycles ahead of the edge at which
``reg_ack`` rises, which is the rule of the interface specification, section
7.2, with metastability at that edge as its window of one clk_core cycle. A
read that starts while the core is in reset returns 0 at once, as before.

The change adds three flip-flops, ``status_void`` on clk_core and its two
synchronizer stages on clk_reg, and removes one on clk_reg.

16.2 Layout
--------------------------------------------------------------------------------

ECO 3 runs the three stages of ECO 1 (section 14.2), with their scripts
unchanged, on each grade's released final layout, release 1.0 or 1.1, which
the flow rebuilds and holds to its digest. The stages take the netlist with
all three patches, so the layout holds ECO 1, ECO 2 and ECO 3 as one netlist
change of the release, with its own 800 spare cells. It needs neither
release 1.2's nor release 1.3's layout, and its base layers differ from
theirs. The stage files keep ECO 1's names (``11_eco1_netlist`` to
``13_eco1_final``) in ECO 3's build folders.

Sign-off's ``[frozen]`` check compares each layout with its grade's released
final DEF, as for ECO 1. Pins, pin order, outline and the clock tree are
kept, with the 82 new flip-flops as new sinks of existing leaves, the reload
edge detector's flip-flop as a removed sink, and the spare flip-flops
excepted.

ECO 2's metal-change stages, connection tables and mask-layer comparison,
and ECO 1's and ECO 2's own configurations, are left in the tree but out of
ECO 3's build and of CI. They run as they stand at commit a6fa85a, the
last commit before ECO 3.

16.3 Verification
--------------------------------------------------------------------------------

Two runs join the extra bench of ``signoff/cfu_eco3_block.toml``, beside the
19 of ECO 1 and ECO 2, at two seeds each. They are listed in the next table.
Both fail on release 1.3's RTL and pass on ECO 3's (run 026).

================= ==============================================================
Run               What it drives and checks
================= ==============================================================
reset_near_load   a second core reset of 1 to 3 clk_core edges, swept cycle by
                  cycle from the first release through the load to 20 cycles
                  after ``d2d_rx_ready`` rises, with all three lengths at each
                  cycle; ``d2d_rx_ready`` must rise within 16 clk_reg cycles of
                  every release and CORE_STATUS bit 0 must read 1
reset_in_read     a core reset of 1 to 3 clk_core cycles at each clk_core cycle
                  from 4 before ``reg_req`` to 4 after ``reg_ack``, over reads of
                  CORE_STATUS and FLITS_IN; each result is judged against the
                  edge at which ``reg_ack`` rose in that trial, by the rule of
                  the interface specification, section 7.2, and any other value
                  fails
================= ==============================================================

Six faults of the new logic join the 18 of ECO 2 in the sign-off
configuration's fault set: the reload request left unanswered, the flag
ignored, never set or never cleared, and the request's synchronizer or the
acknowledge reset by the core reset again. Each must be caught. The ECO's
own checks run all 23 extra runs on the patched RTL and, in four states, on
each final netlist.
