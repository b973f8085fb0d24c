Plinth-SIU interface
====================

Plinth-SIU takes the eight members of an OTUC8 FlexO group from eight receive PHYs and sends them
to eight transmit PHYs with a programmed delay per member and with chosen alignment and overhead
fields replaced. This note gives everything that can be seen at the ports of ``siu_top`` and of its
partition ``siu_member``, the register map and the host packet format. The internal structure is
in the plan (Plinth-SIU plan).

Word and frame format
---------------------

A word is 160 bits, 16 RS symbols of 10 bits. Symbol ``j`` of a word is bits ``[159-10j -: 10]``,
so symbol 0 is sent first, and bit 9 of a symbol is its most significant bit.

A row is one RS(544,514) codeword of 34 words. Codeword symbol ``s_i`` is symbol ``i mod 16`` of
word ``i div 16``. Symbols ``s_0`` to ``s_513`` are the message and ``s_514`` to ``s_543`` the
parity, so the parity fills word 32 from symbol 2 on and all of word 33. The code is over GF(2^10)
with the primitive polynomial x^10 + x^3 + 1, the generator is the product of (x - alpha^i) for
i = 0 to 29, and the encoding is systematic with ``s_0`` as the coefficient of x^543.

A frame is 128 rows (4,352 words) and a multiframe is 256 frames. Row 0 of every frame carries the
alignment marker, a pad and the overhead. Bit positions count from the first bit sent.

=========  =============  ==========  =================================================
field      row 0 words    bits        content
=========  =============  ==========  =================================================
AM         0 to 5         960         lock pattern 0xF6F6F6282828 in AM bits 0 to 47,
                                      the rest as sent by the far end
PAD        6 to 7         320         sent as received
OH         8 to 11        640         overhead, below
payload    12 to 31                   row 0 payload
=========  =============  ==========  =================================================

OH bit ``i`` is row bit ``1280 + i``, that is word ``8 + i div 160``, word bit
``159 - i mod 160``. Each field is sent most significant bit first.

==========  ===========  =========================================================
OH bits     field        use in Plinth-SIU
==========  ===========  =========================================================
0 to 7      MFAS         frame number in the multiframe, read by ingress
8 to 15     STAT         passed through
16 to 35    GID          passed through
36 to 43    PID          can be replaced by the pattern table
44 to 47    reserved     passed through
48 to 303   MAP          can be replaced by the pattern table
304 to 623  reserved     passed through
624 to 639  CRC          recomputed by egress over OH bits 0 to 623
==========  ===========  =========================================================

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, no reflection
and no final inversion, computed over OH bits 0 to 623 in the order sent. It sits in word 11
bits [15:0].

Marker bits
-----------

Ten marker bits travel beside each word inside the design and on the partition ports.

=========  ==================  =======================================================
bit        name                meaning
=========  ==================  =======================================================
[5:0]      word index          position of the word in its row, 0 to 33
6          frame start         word 0 of row 0
7          multiframe start    frame start of a frame whose MFAS is 0
8          AM row              the word lies in row 0 of a frame
9          lock                the member is locked (level, valid in every cycle on
                               ``ing_mark``; set on every word that is delivered)
=========  ==================  =======================================================

The multiframe start flag is predicted from the MFAS of the frame before, because MFAS follows
the frame start by eight words. It is 0 on the first frame after lock.

Top-level ports
---------------

All transmit, host and internal logic runs on ``core_clk``. ``N`` is the member, 0 to 7.

========================  ===  =====  ==========  =====  =====================================
port                      dir  width  clock       edge   timing
========================  ===  =====  ==========  =====  =====================================
``core_clk``              in   1                  west   888.8 ps
``core_rst_n``            in   1      async       west   asserted low asynchronously
``host_in_data``          in   64     core_clk    west   490 ps in, to a register
``host_in_valid``         in   1      core_clk    west   490 ps in, to a register
``host_in_last``          in   1      core_clk    west   490 ps in, to a register
``host_in_ready``         out  1      core_clk    west   490 ps out, from a register
``host_out_data``         out  64     core_clk    west   490 ps out, registers and one select
``host_out_valid``        out  1      core_clk    west   490 ps out, registers and one select
``host_out_last``         out  1      core_clk    west   490 ps out, registers and one select
``host_out_ready``        in   1      core_clk    west   490 ps in, to a register
``scan_clk``              in   1                  west   10 ns, shift only
``scan_mode``             in   1      static      west   0 in func, 1 in shift
``scan_en``               in   1      scan_clk    west   1 in shift
``scan_in``               in   34     scan_clk    west   2 ns in
``scan_out``              out  34     scan_clk    west   2 ns out
``rx_clkN``               in   1                  N/S    1428.5 ps
``rx_rst_nN``             in   1      async       N/S    asserted low asynchronously
``rx_dataN``              in   160    rx_clkN     N/S    570 ps max, 60 ps min in
``rx_validN``             in   1      rx_clkN     N/S    570 ps max, 60 ps min in
``tx_dataN``              out  160    core_clk    N/S    400 ps out
``tx_validN``             out  1      core_clk    N/S    400 ps out
========================  ===  =====  ==========  =====  =====================================

Members 0 to 3 have their ``rx_*`` and ``tx_*`` ports on the north edge and members 4 to 7 on the
south edge. Port delays count from the mean clock arrival at the port registers. The PHYs and the
host fabric balance their own clocks to the insertion limits (595 ps on ``core_clk``, 350 ps on
each ``rx_clk``), so the port registers are clocked at those arrivals (see the plan, Clocking).
Inputs are driven by BUFx4 cells. Loads are 4 fF on the PHY ports and 10 fF on the host ports.

``rx_validN`` marks a word on ``rx_dataN``. It may be low in any cycle. ``tx_validN`` marks a word
on ``tx_dataN``. ``tx_dataN`` holds the last word sent while ``tx_validN`` is low. The transmit
PHY accepts a word in every cycle, including the bursts of a delay decrease. Scan outputs are
low in the RTL and driven by the scan chains after layout.

Partition ports
---------------

``siu_member`` is placed R0 on the north row and MX on the south row, so its outer edge faces the
PHYs. Ingress pins lie on the left half of each edge and egress pins on the right half. All
inner-edge signals are registered on both sides of the boundary.

================  ===  =====  =========  =====  ============================================
port              dir  width  clock      edge   meaning
================  ===  =====  =========  =====  ============================================
``rx_clk``        in   1                 outer  receive clock
``rx_rst_n``      in   1      async      outer  receive reset, asserted low asynchronously
``rx_data``       in   160    rx_clk     outer  receive word
``rx_valid``      in   1      rx_clk     outer  receive word valid
``tx_data``       out  160    core_clk   outer  transmit word
``tx_valid``      out  1      core_clk   outer  transmit word valid
``core_clk``      in   1                 inner  core clock, and scan clock in shift
``core_rst_n``    in   1      core_clk   inner  synchronous core reset from the top
``ing_data``      out  160    core_clk   inner  aligned word to the delay buffer
``ing_mark``      out  10     core_clk   inner  its marker bits (bit 9 valid in every cycle)
``ing_valid``     out  1      core_clk   inner  word valid, only while locked
``ing_count``     out  1      core_clk   inner  the same word, two cycles ahead
``egr_data``      in   160    core_clk   inner  delayed word from the top
``egr_mark``      in   10     core_clk   inner  its marker bits
``egr_valid``     in   1      core_clk   inner  word valid
``cfg_valid``     in   1      core_clk   inner  register access to this partition
``cfg_write``     in   1      core_clk   inner  1 write, 0 read
``cfg_addr``      in   12     core_clk   inner  local register address
``cfg_wdata``     in   32     core_clk   inner  write data
``cfg_rdata``     out  32     core_clk   inner  read data
``cfg_rvalid``    out  1      core_clk   inner  read data valid, two cycles after the read
``scan_mode``     in   1      static     inner  selects core_clk for the receive logic
``scan_en``       in   1      core_clk   inner  scan shift enable
``scan_in``       in   4      core_clk   inner  chains 0 to 2 core, chain 3 receive
``scan_out``      out  4      core_clk   inner  chain outputs
================  ===  =====  =========  =====  ============================================

``ing_count`` is high exactly two cycles before ``ing_valid`` is high for the same word, unless a
reset reaches the ingress in between, which drops the word and ``ing_mark[9]`` by that cycle.
Pacing can therefore count a word while the word itself is still in the ingress pipeline. Inner-edge inputs
arrive 400 ps after the clock and outputs leave 400 ps before it, each measured at the partition
pins, which leaves the channel between a partition and the top's registers about 45% of the
period each way.

Host packets
------------

Requests arrive on the ``host_in`` stream and responses leave on the ``host_out`` stream. A beat
moves when valid and ready are both high. ``last`` marks the final beat of a packet. Registers are
32 bits wide and addressed by a 16-bit word address.

=============  ==========  ======================================================
beat           bits        content
=============  ==========  ======================================================
request 0      [63:56]     opcode: 0x01 write, 0x02 read
request 0      [55:48]     tag, returned in the response
request 0      [47:16]     zero, ignored
request 0      [15:0]      register address
request 1      [31:0]      write data (writes only), bits [63:32] ignored
response 0     [63:56]     opcode: 0x81 write done, 0x82 read data, 0x80 error
response 0     [55:48]     tag of the request (0 in the error response to an unknown opcode)
response 0     [47:40]     status: 0 done, 1 malformed packet, 2 unmapped address
response 0     [39:16]     zero
response 0     [15:0]      register address of the request
response 1     [31:0]      read data (read responses only), bits [63:32] zero
=============  ==========  ======================================================

A write is two beats and a read one beat. A request is acted on only after its last beat, and only
if it has exactly its length and a known opcode. Any other packet (a write cut short, a read with a
second beat, a longer packet, an unknown opcode) changes nothing and gets a one-beat error response
with status 1. An access to an unmapped address changes nothing and gets its normal response with
status 2, and a read then returns 0. Responses come in request order.

Plinth-SIU handles one request at a time. Every host input goes into a register at the port,
and ``host_in_ready`` comes from a register, so it is still high in the cycle after the last beat
of a request. A beat offered in that cycle is taken and held, and it starts the next request once
the response has been sent in full. From the second cycle after the last beat until the response
has been sent, ``host_in_ready`` is low, so the host may hold ``host_out_ready`` low for as long
as it likes without losing anything. ``host_in_ready`` is high again in the second cycle after
the last response beat moves, or in the third when the held beat is not a last beat. A held beat
counts as moving in the cycle after the last response beat moves, so a held read is answered like
any other and ``host_in_ready`` stays low until its response has been sent.

Within a packet a beat is taken in every cycle in which ``host_in_valid`` is high, and the two
beats of a read response leave in consecutive cycles while ``host_out_ready`` is high. The
response is counted from the cycle in which the last request beat moves to the cycle in which
``host_out_valid`` rises:

================================================  ======
request                                           cycles
================================================  ======
top register, unmapped address or malformed        3
partition register, read or write                 10
================================================  ======

A write done response means that the register holds the new value.

Registers
---------

Top registers:

==========================  ======  ======  ===========================================
address                     name    access  content
==========================  ======  ======  ===========================================
0x0000                      SIU_ID  RO      0x53495501
0x0001                      GROUP   RO      [7:0] active set, [15:8] locked, [23:16]
                                            any flag set, per member
0x0002                      COMMIT  WO      any write commits every member's
                                            DELAY_PENDING and DELAY_STEP (reads 0)
0x0003                      CSTAT   RO      [0] a commit waits for its group
                                            frame to start,
                                            [2:1] number (mod 4) of the group
                                            frame of the next strobe
0x0100 + 16N                DPEND   RW      [8:0] pending delay of member N in words,
                                            0 to 447 in use
0x0101 + 16N                DSTEP   RW      [5:0] pending step: largest change per
                                            frame is this value + 1 words
0x0102 + 16N                DAPPL   RO      [8:0] delay in force, [24:16] target
                                            held by the delay unit
0x0103 + 16N                FLAGS   RW1C    [0] late, [1] skew, [2] slow,
                                            [3] delay limited, [4] timeout;
                                            RO [8] active, [9] locked;
                                            clearing late or skew restores
                                            the member's right to a hold;
                                            a flag set in the cycle of its
                                            clearing write stays set
==========================  ======  ======  ===========================================

Partition registers of member N lie at ``0x1000 * (N + 1) + local`` for a local address of 12
bits, so the top range 0x1000 to 0x8FFF reaches the eight partitions.

================================  =========  ======  =====================================
local address                     name       access  content
================================  =========  ======  =====================================
0x000                             PINFO      RO      [4:0] pattern table depth
0x001                             PCTRL      RW      [0] pattern table enable
0x002                             LOCK       RO      [0] locked, [15:8] bit offset of lock
0x003                             LOSSES     RO      [15:0] losses of lock, saturating;
                                                     a read leaves it, any write clears
                                                     it, and a loss in the cycle of that
                                                     write counts as 1; a receive reset
                                                     is not counted
0x100 + 64e                       ENABLE     RW      entry e: [0] AM, [1] PID, [2] MAP
0x101 + 64e                       PID        RW      entry e: [7:0] PID
0x108 + 64e + r, r = 0 to 7       MAP        RW      entry e: MAP bits 32r to 32r+31
0x110 + 64e + r, r = 0 to 29      AM         RW      entry e: AM bits 32r to 32r+31
================================  =========  ======  =====================================

In the AM and MAP registers, register bit 31 holds the first bit sent of its 32. Entries at or
above the table depth, and all other addresses, are unmapped. All RW registers reset to 0. Bits
outside a register's fields read 0 and ignore writes. On the partition's own ``cfg`` port an
unmapped address reads 0, and ``cfg_rvalid`` follows every read.

Delay, commit and order of requests
-----------------------------------

Delays are in words. ``DPEND`` and ``DSTEP`` are pending values and do nothing on their own. A
write to ``COMMIT`` takes every member's pending pair at once and tags it with the first group frame
whose first word is more than 12 strobes ahead, so no member has sent it. Each active member then
applies its new target at the start of that output frame, so delays written together move
together. The targets are handed to the delay units 12 strobes before that frame starts, and a
member that is not active holds its target as its delay in force. From that frame on, each
output frame start moves the delay in force toward the target by at most the step. ``CSTAT[0]`` is
high from a commit until the tagged group frame has started. A commit while it is high replaces the
earlier one if the earlier targets have not yet been handed out, and is otherwise tagged to the
following frame. A commit during a ramp changes the target from its own frame on.

An increase is refused as a whole if the member's buffer could not hold the new delay, that is if
the delay plus the member's lead would pass 464 words. The delay in force then stays, flag
``delay limited`` is set, and the step is tried again at the next output frame start.

A write to a pattern entry takes effect in the next frame that selects the entry and whose first
word reaches egress after the write. A write that lands while a frame that selects the entry is
being overwritten gives that one frame each 32-bit register whole, either old or new, so the order
is free there. PCTRL and the entry's ENABLE are taken with the frame's first word. Reads and writes to different registers never interfere.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a synchronizer at the top. The
internal core reset then reaches the top's logic and every partition through pipelines of equal
depth, so all core logic leaves reset at the fourth rising edge after the one that first samples
``core_rst_n`` high. The one exception is each partition's ingress on the
core side, which also waits for its receive side to leave reset (about two receive and two core
cycles more), so that its FIFO write pointer is clear before it is read. That only delays lock. In
reset every register returns to its reset value,
the pattern tables clear, every FIFO flushes on both sides, every member loses lock and leaves the
active set, ``host_in_ready``, ``host_out_valid`` and all ``tx_validN`` are low, and no port
accepts a transfer. ``host_in_ready`` is high from that edge. A
request offered from the first cycle after ``core_rst_n`` rises is accepted once ``host_in_ready``
is high, and a read sees reset values. A core reset must be held low for at least four ``core_clk`` cycles, the time it
takes to reach the logic. A shorter pulse can drop a request that was accepted in the meantime,
without a response.

``rx_rst_nN`` resets only member N's receive side, and it must be held low for at least one
``rx_clkN`` cycle. It flushes the member's FIFO on both sides,
drops lock, and takes the member out of the active set, so ``tx_validN`` goes low
and the other seven members go on without a gap. Writing into the FIFO resumes only when both
sides have left reset. Words offered on ``rx_dataN`` during the reset and in the cycles after it
until the FIFO's write side is out of reset are dropped. The member then locks again on the second
marker it receives whole after the reset, and rejoins at a group frame start like any locked
member. Registers are not touched, so a host access during
an ``rx_rst_nN`` reset completes normally and reads the member's lock as 0.

Modes
-----

=======  ===========  =========  ======================================================
mode     scan_mode    scan_en    clocks
=======  ===========  =========  ======================================================
func     0            0          ``core_clk``, ``rx_clk0`` to ``rx_clk7``
shift    1            1          ``scan_clk`` through the root clock mux to every
                                 flop, the receive logic included
=======  ===========  =========  ======================================================

While ``scan_mode`` is 1 the asynchronous inputs of every partition's reset synchronizers are
held inactive, so no reset crosses between the receive and core sides that ``scan_clk`` clocks
together in shift. The synchronizers then leave reset two clock edges after ``scan_mode`` rises,
and a reset in test mode is applied through the functional path before ``scan_mode`` is set.

Each partition has four chains (three core, one receive) and the top two, 34 in all, from
``scan_in[i]`` to ``scan_out[i]``. Chain ``2 + 4N + c`` is chain ``c`` of member N. SDFH cells have
only an inverting output, so a chain may invert its data.
