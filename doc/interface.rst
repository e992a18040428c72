================================================================================
Hulusi-CFU interface specification
================================================================================

1 Overview
================================================================================

The channel fan-out unit (CFU) connects one die-to-die (D2D) adapter to 12
channel controllers. Inbound flits from the adapter carry read and write
requests and write data. The unit forwards each request to its channel's
command port, holds each write line in the channel's write buffer and streams
it to the channel's write port, and packs the read lines that the channels
return into outbound flits. Outbound flits also return write-line credits and
command credits to the adapter. A request/acknowledge register port on its own
clock gives configuration and status.

Everything in this document can be observed at the ports and registers. The
internal structure is described in the design plan.

2 Ports
================================================================================

2.1 Port list
--------------------------------------------------------------------------------

The ports are listed by interface in the table below. N runs from 0 to 11.
Every output is driven from a flip-flop.

================== ===== ======= ============= ======================================
Port               Dir   Width   Clock         Function
================== ===== ======= ============= ======================================
clk_core           in    1       .             datapath clock, 889 ps
clk_reg            in    1       .             register clock, 20 ns, asynchronous
scan_clk           in    1       .             scan shift clock, 10 ns
rst_core_n         in    1       async         core reset, active low
rst_reg_n          in    1       async         register reset, active low
scan_mode          in    1       static        1 in scan shift mode
scan_en            in    1       scan_clk      scan shift enable
scan_in            in    20      scan_clk      scan chain inputs
scan_out           out   20      scan_clk      scan chain outputs
d2d_rx_valid       in    1       clk_core      inbound beat valid
d2d_rx_ready       out   1       clk_core      inbound beat ready
d2d_rx_data        in    256     clk_core      inbound beat
d2d_tx_valid       out   1       clk_core      outbound beat valid
d2d_tx_ready       in    1       clk_core      outbound beat ready
d2d_tx_data        out   256     clk_core      outbound beat
chN_cmd_valid      out   1       clk_core      command valid
chN_cmd_ready      in    1       clk_core      command ready
chN_cmd_data       out   48      clk_core      request, as received
chN_wr_valid       out   1       clk_core      write beat valid
chN_wr_ready       in    1       clk_core      write beat ready
chN_wr_data        out   128     clk_core      write beat
chN_wr_last        out   1       clk_core      last beat of a line
chN_rd_valid       in    1       clk_core      read beat valid
chN_rd_ready       out   1       clk_core      read beat ready
chN_rd_data        in    128     clk_core      read beat
chN_rd_tag         in    8       clk_core      read tag
reg_req            in    1       clk_reg       register request
reg_write          in    1       clk_reg       1 for a write
reg_addr           in    8       clk_reg       byte address
reg_wdata          in    32      clk_reg       write data
reg_ack            out   1       clk_reg       register acknowledge
reg_rdata          out   32      clk_reg       read data, valid with reg_ack
================== ===== ======= ============= ======================================

In functional mode ``scan_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. ``scan_out`` carries no function in functional mode.

2.2 Valid/ready transfers
--------------------------------------------------------------------------------

Every clk_core interface uses the same rule. A transfer takes place at a
rising edge of clk_core at which both valid and ready are 1. Once a sender
raises valid, it keeps valid and its data unchanged until the transfer. A
receiver may raise and lower ready at any time. The unit follows this rule on
its outputs (``d2d_tx``, ``chN_cmd``, ``chN_wr``), and expects it on its
inputs (``d2d_rx``, ``chN_rd``).

The unit's ready outputs (``d2d_rx_ready``, ``chN_rd_ready``) come from
flip-flops. A sender may therefore see ready one cycle late. The unit accepts
every beat that is offered while its ready output is 1, and loses no beat.

The ready inputs (``d2d_tx_ready``, ``chN_cmd_ready``, ``chN_wr_ready``)
may be held low for any number of cycles. No data is lost or reordered.

3 Inbound flits
================================================================================

3.1 Beats and slots
--------------------------------------------------------------------------------

An inbound flit is eight beats of 256 bits, accepted on ``d2d_rx``. Beat 0
is the header and beats 1 to 7 are slots 1 to 7. The unit counts beats from
the first transfer after a core reset, so the adapter must start every flit
with its header and send exactly eight beats a flit. Beats of one flit may be
separated by idle cycles.

The header holds the slot map and four request positions.

=========== ====================================================================
Bits        Header field
=========== ====================================================================
191:0       request positions 0 to 3; position i in bits 48i+47 to 48i
198:192     slot map; bit 191+s is 1 when slot s carries write data and 0 when
            it carries commands (s = 1 to 7)
255:199     reserved, ignored
=========== ====================================================================

A command slot holds request positions 0 to 3 in bits 191:0, like the header,
and bits 255:192 are ignored. A data slot holds 32 bytes of write data. In
every beat, of 256 or 128 bits, byte j of the beat occupies bits 8j+7 to 8j.

3.2 Requests
--------------------------------------------------------------------------------

A request position holds one 48-bit request in the format below.

=========== ============ =======================================================
Bits        Field        Values
=========== ============ =======================================================
47:46       opcode       0 none, 1 read, 2 write, 3 reserved
45:42       channel      0 to 11; 12 to 15 are invalid
41:34       tag          any, forwarded unchanged
33:0        line address any, forwarded unchanged
=========== ============ =======================================================

A position with opcode 0 is empty and is ignored. The request order of a
flit is header positions 0 to 3, then slot 1 positions 0 to 3, and so on to
slot 7. The unit reads only the opcode and the channel, and forwards all 48
bits unchanged on ``chN_cmd_data``.

3.3 Write data
--------------------------------------------------------------------------------

Each accepted write owns two data slots of its own flit. They are the first
two data slots after the write's own slot (the header counts as slot 0) that
no earlier write of the flit has claimed, taken in request order. The first
slot carries bytes 0 to 31 of the 64-byte line and the second bytes 32 to 63.

For example, with a header that holds writes W0 (position 0) and W1 (position
2) and a slot map that marks slots 1, 2, 4 and 5 as data, W0 owns slots 1 and
2 and W1 owns slots 4 and 5, and slot 3 is a command slot.

3.4 Credits
--------------------------------------------------------------------------------

The adapter keeps two kinds of credits for each channel and sends a request
only while it holds the credits that the request needs.

============== ======================= ===============================================
Credit         Count after core reset  Taken by
============== ======================= ===============================================
command        6 per channel           every read or write to the channel
write line     32 per channel          every write to the channel
============== ======================= ===============================================

The command credit count equals the command queue depth, which is fixed at
6 in this release and given in the INFO register. Credits come back in the
trailers of outbound flits (section 4.3). A command credit is returned when
the request is transferred on ``chN_cmd`` or when a write is dropped as short
(section 3.5). A write-line credit is returned when the line's last beat is
transferred on ``chN_wr``, or when the write is dropped as short. For a
short write, the event is the transfer of the slot that holds it.

Because every request that the unit accepts has room in its queue and every
write has room in its write buffer, ``d2d_rx_ready`` is 0 only while the core
is in reset or in the load that follows a core reset (section 6.1). A later
load leaves it at 1. The inbound link is never stalled by a slow channel.

3.5 Malformed flits and dropped items
--------------------------------------------------------------------------------

The unit checks every request in request order, and every data slot, as
listed below. A dropped request or slot never reaches a channel port, and is
counted in the status register named in the table.

=================================================== =========== ====================
Case                                                Counter     Credits
=================================================== =========== ====================
opcode 3, or channel 12 to 15                       DROP_FORMAT none taken, none returned
read or write to a channel whose command credit     DROP_CREDIT none taken, none returned
count is 0, or write whose line credit count is 0
write with fewer than two unclaimed data slots      DROP_SHORT  command and line credit
after its own slot                                              returned
data slot that no accepted write owns               DROP_ORPHAN .
=================================================== =========== ====================

A short write takes no credit from the unit's counts, so a later request of
the same slot sees the counts without it. The credit counts in the table are
the unit's own counts of free queue entries and free write-buffer lines. They equal the adapter's counts plus the
credits not yet returned in a trailer, so an adapter that follows the credit
rule never causes DROP_CREDIT. A request that fails a check claims no data
slot. The data slots that a dropped write would have owned stay free, so a
later write of the same flit may claim them, and each one that no accepted
write claims counts in DROP_ORPHAN. An adapter that breaks the credit rule
can therefore have one write's data taken by the next write of the flit. A
flit with a malformed item is otherwise processed normally.

4 Outbound flits
================================================================================

4.1 Beats and slot pairs
--------------------------------------------------------------------------------

An outbound flit is eight beats of 256 bits on ``d2d_tx``.

===== ==========================================================================
Beat  Content
===== ==========================================================================
0, 1  slot pair 0: bytes 0 to 31 and 32 to 63 of a read line, or zero
2, 3  slot pair 1, as pair 0
4, 5  slot pair 2, as pair 0
6     reserved, zero
7     trailer
===== ==========================================================================

The beats of a flit follow each other with no idle cycle, except where
``d2d_tx_ready`` is 0, and ``d2d_tx_valid`` stays 1 from a flit's first beat
to its trailer. The unit starts a flit when a read line is complete or when
credits have been waiting for CREDIT_WAIT cycles (section 5.2), counted from
the credit event of section 3.4. A
line that is completed while a flit is in progress takes the next slot pair
of that flit that has not yet been filled. An empty slot pair is sent as
zeros and has its valid bit 0 in the trailer.

4.2 Read lines
--------------------------------------------------------------------------------

A read line is returned by a controller as four beats on ``chN_rd``, in
order and with no other line between them, though idle cycles may fall
between beats. Beat k carries bytes 16k to 16k+15 of the line. The unit takes
the tag from beat 0 and ignores ``chN_rd_tag`` on beats 1 to 3. The unit
counts the beats of each port from the first transfer after a core reset.

4.3 Trailer
--------------------------------------------------------------------------------

The trailer is built when the flit's trailer beat is read out. It reports
the tag of each slot pair and all the credits that are due at that time.

=========== ====================================================================
Bits        Trailer field
=========== ====================================================================
9p+7:9p     tag of slot pair p, 0 when the pair is empty (p = 0 to 2)
9p+8        1 when slot pair p carries a line
31:27       zero
32+6N+5:    write-line credits returned for channel N (N = 0 to 11), 0 to 32
32+6N
127:104     zero
128+4N+3:   command credits returned for channel N (N = 0 to 11), 0 to 8
128+4N
255:176     zero
=========== ====================================================================

A credit event (section 3.4) is reported in exactly one trailer. That
trailer leaves no earlier than the event and no later than CREDIT_WAIT + 24
cycles after it when ``d2d_tx_ready`` is 1. The ranges in the table hold for
an adapter that keeps the credit rule. An adapter that breaks it can make
short writes return more credits than a field holds, and the count then
wraps.

5 Ordering, latency and throughput
================================================================================

5.1 Ordering
--------------------------------------------------------------------------------

Where requests meet on one resource, the outcome is fixed as below.

=============================================== ================================
Resource                                        Order
=============================================== ================================
commands to one channel                         request order of section 3.2,
                                                flit by flit
write lines to one channel                      order of their write requests;
                                                chN_wr_last on beat 3
read lines from one channel                     order in which their last beats
                                                were transferred on chN_rd
read lines from different channels              free
reads and writes to one line address            free; the unit does not compare
                                                addresses
slot pairs of one flit                          filled in order 0, 1, 2
=============================================== ================================

A write line is sent on ``chN_wr`` as four beats of 128 bits, beat k holding
bytes 16k to 16k+15, with ``chN_wr_last`` 1 on beat 3. Idle cycles may fall
between the beats of a line, and no beat of another line comes between them. A write line may leave
before or after its write command leaves on ``chN_cmd``. The controller pairs
them in order.

5.2 Latency
--------------------------------------------------------------------------------

Cycle 0 is the clock edge at which the port transfers the beat. The budgets
below hold with no reset and the stated conditions.

=============================================== ====== ==========================
Path                                            Cycles Condition
=============================================== ====== ==========================
inbound request to chN_cmd_valid, channels 0     4      the channel's queue is empty
to 3 and 6 to 9                                         and no earlier request of
                                                        the same slot is for the
                                                        same channel
inbound request to chN_cmd_valid, channels 4,    5      as above
5, 10 and 11
last read beat to the transfer of the line's    5 or 6 see below
first outbound beat
=============================================== ====== ==========================

A request "reaches its port" at the first edge after which ``chN_cmd_valid``
is 1 with the request on ``chN_cmd_data``. With an empty queue that is edge
4 or 5 after the slot's transfer.

For the read path, let the line's last beat be transferred at edge t. The
figure counts lines for which all of the following hold: no other channel
transfers a read beat in edges t-4 to t; ``d2d_tx_ready`` is 1 from edge t to
edge t+6; and either no outbound beat is transferred from edge t to edge t+4,
or the outbound beat transferred at edge t+5 or t+6 is the first beat of a
slot pair that is empty or carries this line. Such a line's first beat is
transferred at edge t+5 or t+6, at most 6 cycles after its last beat.

5.3 Throughput
--------------------------------------------------------------------------------

The unit accepts one inbound flit every 8 cycles without a stall. Any two or
more write ports that have lines waiting and ``chN_wr_ready`` high together
deliver at least three lines every 8 cycles on average while they have lines
waiting, and the outbound port carries three lines in every flit when at
least three complete lines are waiting, with flits back to back. A line
counts as waiting when its last beat was transferred at least 6 cycles
before the flit's first beat, with ``d2d_tx_ready`` at 1 from 16 cycles
before its first beat to its trailer. The workload run measures these rates
as follows.

========================== =====================================================
Figure                     Measurement
========================== =====================================================
rx_cycles_per_flit         cycles between the first and the last header
                           transfer on d2d_rx, divided by the flits between them
tx_cycles_per_flit         the same for outbound flits, over flits that follow
                           each other with all three slot pairs filled and
                           whose headers are transferred within the window of
                           rx_cycles_per_flit
write_lines_per_8_cycles   8 x write lines accepted on d2d_rx per cycle over
                           the same window as rx_cycles_per_flit, with every
                           line delivered on chN_wr by the end of the run
read_lines_per_8_cycles    8 x read lines carried per cycle over the window of
                           tx_cycles_per_flit
cmd_latency_max            largest request latency of section 5.2
read_latency_max           largest read-line latency of section 5.2
========================== =====================================================

6 Clocks, resets and modes
================================================================================

6.1 Core reset
--------------------------------------------------------------------------------

``rst_core_n`` is the reset of the whole clk_core link. The D2D adapter and the
12 controllers are reset with the unit, so flit framing, credits and line beat
counts restart together on both sides. It is asserted asynchronously and
released in step with clk_core, which keeps running. From the first clk_core
edge after ``rst_core_n`` falls through the first clk_core edge after its
release,
``d2d_rx_ready``, ``d2d_tx_valid``, ``chN_cmd_valid``, ``chN_wr_valid`` and
``chN_rd_ready`` are 0. A core reset empties every queue, buffer and
pipeline, drops every request and line held in the unit, clears the status
counters, and restores 6 command credits and 32 line credits per channel
without a trailer.

After a core reset the core asks the register block for its configuration.
``d2d_rx_ready`` rises only once the configuration has been loaded, within 16
clk_reg cycles after the release while the register block is out of reset.
``d2d_tx_valid``, ``chN_cmd_valid`` and ``chN_wr_valid``
can rise as soon as there is data, and ``chN_rd_ready`` rises within three
cycles after the release, because the release passes a two-stage reset
synchronizer. In revision 2, ``chN_rd_ready`` waits for the configuration
load (section 8.3).

The register port keeps working through a core reset. A read of a core
register (section 7) while the core is in reset returns 0 without waiting
for the core. A read of a core register that starts while the core is in
reset returns 0, even if the reset ends before ``reg_ack``.

6.2 Register reset
--------------------------------------------------------------------------------

``rst_reg_n`` resets the register block alone. It is asserted asynchronously
and released in step with clk_reg. From the first clk_reg edge after it falls
until at least one cycle after its release, ``reg_ack`` is 0. A register reset restores every register
to its default and sends the default configuration to the core, which goes
on running on it. No flit, request or line is lost. A request that is in
progress on the register port when the reset is asserted is abandoned, and
the host must start it again after the release.

6.3 Modes
--------------------------------------------------------------------------------

In functional mode (``scan_mode`` = 0, ``scan_en`` = 0) the unit works as
described here. In scan shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every
flip-flop is clocked by ``scan_clk``, the resets are held inactive, and the
20 chains shift from ``scan_in`` to ``scan_out``. Their lengths differ by at
most one flip-flop.

7 Registers
================================================================================

7.1 Register port
--------------------------------------------------------------------------------

The register port uses a four-phase handshake on clk_reg. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
unit raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for
a read. The host then lowers ``reg_req``, and the unit lowers ``reg_ack``
within 2 clk_reg cycles.
The host keeps its inputs stable until ``reg_ack`` is 1, and raises
``reg_req`` again only after ``reg_ack`` is 0. ``reg_rdata`` is 0 after a
write.

An access to a register of the register block takes at most 4 clk_reg cycles
from ``reg_req`` to ``reg_ack``. A read of a core register crosses into
clk_core and back and takes at most 12 clk_reg cycles. Addresses are byte
addresses of 32-bit words, and the low two address bits are ignored. An
address that is not listed reads as 0 and ignores writes. Writes to read-only
registers are ignored.

7.2 Register map
--------------------------------------------------------------------------------

The registers are listed in the next table. Bits that are not named read 0.

======= ============ ====== ====== ============ ===================================
Address Name         Access Domain Reset        Bits
======= ============ ====== ====== ============ ===================================
0x00    ID           RO     reg    0x43465501   31:0 identifier
0x04    INFO         RO     reg    0x00402006   3:0 command queue depth (6),
                                                15:8 write lines per channel (32),
                                                23:16 repack line slots (64)
0x08    SCRATCH      RW     reg    0x00000000   31:0 free for software
0x0C    CREDIT_WAIT  RW     reg    0x00000010   7:0 cycles that returned credits
                                                wait before they start a flit
                                                of their own, counted from the
                                                credit event of section 3.4;
                                                0 starts one at once
0x10    CORE_STATUS  RO     core   0x00000000   0 core running: out of reset and
                                                configuration loaded
0x14    DROP_FORMAT  RO     core   0x00000000   15:0 dropped requests, saturating
0x18    DROP_CREDIT  RO     core   0x00000000   15:0 dropped requests, saturating
0x1C    DROP_SHORT   RO     core   0x00000000   15:0 dropped writes, saturating
0x20    DROP_ORPHAN  RO     core   0x00000000   15:0 dropped data slots, saturating
0x24    FLITS_IN     RO     core   0x00000000   15:0 inbound flits, wrapping
0x28    FLITS_OUT    RO     core   0x00000000   15:0 outbound flits, wrapping
======= ============ ====== ====== ============ ===================================

The core registers are cleared by a core reset and kept through a register
reset. FLITS_IN counts headers transferred on ``d2d_rx`` and FLITS_OUT counts
trailers transferred on ``d2d_tx``. A counter counts each event within 16
clk_core cycles after the transfer that carries it. A counter's read returns
a value that it held within the read's own handshake.

A read of a core register that starts while the core is running takes the
register's value in clk_core before the last two clk_reg cycles ahead of the
edge at which ``reg_ack`` rises, and holds it until that edge. A core reset
whose first clk_core edge falls within those two cycles therefore does not
change the result, which is a value that the register held before the
reset. A core reset that begins earlier in the read makes it return 0. Where
the reset's first edge lies within one clk_core cycle of the start of those
two cycles, either result is allowed.

A write to CREDIT_WAIT reaches the core within 16 clk_reg cycles after
``reg_ack``. The new value applies to credits that begin to wait after it
arrives.

8 Channel enable (revision 2)
================================================================================

8.1 Function
--------------------------------------------------------------------------------

Revision 2 of the unit (release 1.2, ID 0x43465502) lets firmware leave out
channels whose controllers are faulty. Wafer test of the base die can find a
channel controller faulty and fuse it off, and the die then ships with the
other 11 channels working. A fused-off controller's outputs toward the unit
are undefined: they can hold any value and change at any time. Firmware
writes the channels to use into CHANNEL_ENABLE, and the core takes them at
its next reset. Everything in sections 1 to 7 holds for revision 2, apart
from what this section changes. With every channel enabled, which is the
reset value, revision 2 behaves as revision 1 at every port and in every
cycle, apart from the register reads of section 8.2 and the later rise of
``chN_rd_ready`` after a core reset (section 8.3).

The latency and throughput of section 5 hold for the enabled channels.
Ports, clocks, modes and scan are unchanged.

8.2 Registers
--------------------------------------------------------------------------------

Revision 2 changes two registers and adds two, as listed in the next table.
The two new addresses are no longer unmapped. The other registers of
section 7.2 are unchanged. Where revision 3 (section 9) has another reset
value, the table gives both.

======= ============== ====== ====== ================ =============================
Address Name           Access Domain Reset            Bits
======= ============== ====== ====== ================ =============================
0x00    ID             RO     reg    0x43465502 in    31:0 identifier, revision
                                     revision 2,      (2 or 3) in 7:0
                                     0x43465503 in
                                     revision 3
0x10    CORE_STATUS    RO     core   0x00000000       0 core running, as before;
                                                      19:8 channel enables that
                                                      the core uses, bit 8+N for
                                                      channel N
0x2C    CHANNEL_ENABLE RW     reg    0x00000FFF in    11:0 bit N enables channel N;
                                     revision 2,      31:12 read 0, writes ignored
                                     0x00000000 in
                                     revision 3
0x30    DROP_DISABLED  RO     core   0x00000000       15:0 requests dropped for a
                                                      disabled channel, saturating
======= ============== ====== ====== ================ =============================

CHANNEL_ENABLE reads back the last value written at once. CORE_STATUS bits
19:8 show the enables that the core applies, which change only at the load
of section 8.3. DROP_DISABLED is cleared by a core reset and kept through a
register reset, as the other core registers are.

8.3 Enable load
--------------------------------------------------------------------------------

The core takes CHANNEL_ENABLE only in the configuration load that follows a
core reset, the one after which ``d2d_rx_ready`` rises (section 6.1). Its
copy of the enables is 0, with every channel disabled, from the first
clk_core edge of the core reset until that load. A later load, sent after a
register write or a register reset, updates CREDIT_WAIT as in revision 1 and
leaves the core's enables unchanged. A write to CHANNEL_ENABLE therefore takes
effect at the next core reset, and no request or line that the unit holds is
stranded by a change in mid-traffic.

Every ``chN_rd_ready`` is 0 after a core reset until the load, and not only
for the three cycles of revision 1. The ``chN_rd_ready`` of an enabled channel
rises no earlier than ``d2d_rx_ready`` and at most 4 cycles after it. The
controllers are reset with the unit and hold no read line then, so nothing is
lost, and a fused-off controller cannot fill the repack buffer before its
enable arrives.

The load carries the value that CHANNEL_ENABLE holds when the register block
answers the core's request. The outcome of a write that meets a core reset
is as follows.

=================================================== ============================
Write to CHANNEL_ENABLE, ``reg_ack`` rises          Enables that the core takes
=================================================== ============================
before ``rst_core_n`` is released                   the written value
after ``d2d_rx_ready`` has risen                    the value before the write,
                                                    until the next core reset
between the release and the rise of                 either value; CORE_STATUS
``d2d_rx_ready``                                    bits 19:8 show which
=================================================== ============================

8.4 Requests to a disabled channel
--------------------------------------------------------------------------------

The credit counts of a disabled channel are never taken, so they stay at 6
command credits and 32 line credits, and a request to that channel always
passes the credit check. A read or write to a disabled channel passes the
format, credit and short checks of section 3.5 exactly as a request to an
enabled channel does. A write claims its two data slots as in section 3.3.
A request that passes the checks is then dropped, as follows.

- It is counted in DROP_DISABLED and never reaches the channel's ports.
- It takes no credit and returns none.
- A write's two data slots are discarded. They are not given to a later write
  of the flit and are not counted in DROP_ORPHAN.

A request to a disabled channel that fails the format or short check is
dropped and counted as in section 3.5, and is not counted in DROP_DISABLED. A
short write to a disabled channel returns its command and line credits in a
trailer as in revision 1, so the trailer's counts for a disabled channel
carry only the credits of its short writes. An adapter that sends requests
to a disabled channel uses up its own credits for that channel, since they
never come back.

8.5 Ports of a disabled channel
--------------------------------------------------------------------------------

While channel N is disabled in the core, ``chN_cmd_valid``, ``chN_wr_valid``
and ``chN_rd_ready`` are 0, and ``chN_cmd_data`` and ``chN_wr_data`` hold a
constant value, which is not specified, as long as the channel stays
disabled, counted from the edge after the first edge of the core reset.
``chN_wr_last`` is not specified while ``chN_wr_valid`` is 0. The channel's inputs
``chN_cmd_ready``, ``chN_wr_ready``, ``chN_rd_valid``, ``chN_rd_data`` and
``chN_rd_tag`` are ignored. No value on them, unknown included, reaches any
other output, register or SRAM input of the unit. The channel's write buffer
is never enabled.

8.6 Resets
--------------------------------------------------------------------------------

The effect of each reset alone on the channel enables is listed in the next
table, for both revisions.

===================== ==================== ======================== ==============
Reset                 CHANNEL_ENABLE       Core's enables           DROP_DISABLED
===================== ==================== ======================== ==============
``rst_core_n`` alone  kept                 0, then CHANNEL_ENABLE   cleared
                                           at the load
``rst_reg_n`` alone   0x00000FFF in        kept                     kept
                      revision 2,
                      0x00000000 in
                      revision 3
===================== ==================== ======================== ==============

The enables are right only if CHANNEL_ENABLE has been written before the
load that follows a core reset. At power-on, and whenever both resets are
asserted together, ``rst_reg_n`` must be released first and CHANNEL_ENABLE
written before ``rst_core_n`` is released. In revision 2 a core released
earlier waits for the register block and takes the reset value 0x00000FFF in
the load that the register block sends after its own release, with every
channel enabled. It must then be reset again once CHANNEL_ENABLE has been
written. After a register reset alone, firmware must write CHANNEL_ENABLE
again before the next core reset, because the register has returned to its
reset value while the core goes on with its enables. Revision 3 disables
every channel in both cases (section 9).

9 Fail-safe channel enable (revision 3)
================================================================================

9.1 Function
--------------------------------------------------------------------------------

Revision 3 of the unit (release 1.3) makes the channel enable of section 8
fail-safe. In revision 2 every channel is enabled at reset. On a die with a
fused-off controller, a core released before firmware has written
CHANNEL_ENABLE, or reset after a register reset alone that firmware did not
follow with a write, therefore enables that controller, and its undefined
read beats and tags reach the outbound flits. In revision 3 CHANNEL_ENABLE
resets to 0, and every channel stays disabled until firmware writes it.

The core enables a channel only if the channel's bit was written to
CHANNEL_ENABLE after the last register reset that came before the core's last
reset. A register reset alone does not change the enables that the core uses.
For example, with 0x7FF loaded, a register reset alone in mid-traffic leaves
the core on 0x7FF until its next reset, as revision 2 requires, although
nothing has been written since that register reset.

With CHANNEL_ENABLE written to 0xFFF before the core's release, revision 3
behaves as revision 2 at every port and in every cycle, apart from the ID
read and the reset value of CHANNEL_ENABLE. Everything else of section 8
holds for revision 3: the load after a core reset and the outcome of a write
that meets it (section 8.3), requests to a disabled channel, DROP_DISABLED,
the ports of a disabled channel and CORE_STATUS bits 19:8. The reset order of
section 8.6 now applies to every die, so a die on which all 12 controllers
work must have 0xFFF written before each core release that follows a
register reset.

9.2 Reset values
--------------------------------------------------------------------------------

CHANNEL_ENABLE resets to 0x00000000 and the ID reads 0x43465503, as the
table of section 8.2 gives. The enables that the register block carries to
the core in its configuration load are reset to 0 together with the
register. No load after a register reset can therefore carry 0xFFF, whether
the load that answers the core's request or the load that the register block
sends after its own release comes first.

9.3 Core released before the write
--------------------------------------------------------------------------------

A core that is released before CHANNEL_ENABLE has been written takes 0 in the
load that follows its reset. At power-on, or when both resets were asserted
together, this happens when firmware releases ``rst_core_n`` first, or
releases ``rst_reg_n`` first and does not write the register before the
core's release. The outcome is compared with revision 2 in the next table.

=========================================== =================== ===================
Item                                        Revision 2          Revision 3
=========================================== =================== ===================
enables that the core takes                 0xFFF               0x000
``d2d_rx_ready``                            rises after the     rises after the
                                            load                load
``chN_rd_ready``                            rises on every      stays 0 on every
                                            channel             channel
request passing the format and short checks as in revision 1    dropped and counted
                                                                in DROP_DISABLED
CORE_STATUS bits 19:8                       0xFFF               0x000
=========================================== =================== ===================

The core stays in this state, with every channel disabled, until it is reset
after CHANNEL_ENABLE has been written. The load after that reset takes the
written value, as section 8.3 gives.

9.4 Register reset alone, then a core reset
--------------------------------------------------------------------------------

In revision 3 a register reset alone returns CHANNEL_ENABLE to 0, while the
core keeps its enables (section 8.6). The enables that the next core reset
loads depend on whether the register was written in between, as the next
table gives.

================================================= =================== ===================
Between register reset and core reset             Revision 2          Revision 3
================================================= =================== ===================
no write                                          0xFFF, every        0x000, every
                                                  channel enabled     channel disabled
write with ``reg_ack`` before the core's release  the written value   the written value
================================================= =================== ===================

A write whose ``reg_ack`` rises after the core's release follows the table
of section 8.3. After a register reset with no earlier write, the value
before the write is 0 in revision 3.
