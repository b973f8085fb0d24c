Plinth-SIU plan
===============

Plinth-SIU replays the eight members of an OTUC8 FlexO group with a programmed skew per member
and with chosen alignment and overhead fields replaced, so that a far end's deskew can be tested.
Each member arrives from its own receive PHY, already FEC-corrected, as 160-bit words on its own
receive clock, and leaves through its own transmit PHY on ``core_clk``. The design is built in
ASAP7 at 1.125 GHz as a top level ``siu_top`` with eight copies of one hardened partition
``siu_member`` (``u_member0`` to ``u_member7``) and 24 SRAMs. What the ports and registers do is
in the interface note (Plinth-SIU interface), which also gives the word, row, frame and marker
formats.

Data flow
---------

A member's words pass through its partition's ingress, through the top's delay buffer and back
through the same partition's egress.

- Ingress (partition, receive clock then ``core_clk``): ``rx_port`` registers the pins,
  ``rx_fifo`` moves words into ``core_clk``, ``am_lock`` finds the alignment marker at any bit
  offset, ``aligner`` rotates the stream so rows start on word boundaries, and ``oh_extract``
  writes the marker bits.
- Top (``core_clk``): ``delay_unit`` (one per member) writes the member into its three SRAMs and
  reads it back at the member's delay, ``group_pace`` issues one strobe per group word once every
  active member has delivered that word, and ``host_if`` with ``cfg_fanout`` runs the registers.
- Egress (partition, ``core_clk``): ``pattern_table`` and ``overwrite`` replace AM, PID and MAP
  fields in row 0 of selected frames, ``oh_crc`` recomputes the overhead CRC, ``rs_parity``
  recomputes each row's parity, and the transmit register drives the pins.

Every member delivers at most one word per receive cycle, 0.622 words per core cycle, so a member
carries 112.0 Gb/s at most, above the FlexO member rate of about 111.81 Gb/s.

Ingress
-------

``rx_port`` registers ``rx_data`` and ``rx_valid`` on ``rx_clk``. ``rx_fifo`` is eight words deep
with its storage and write pointer on ``rx_clk``. Its Gray pointers cross through ``sync_2ff``
synchronizers. The core side reads a word in every cycle in which the FIFO is not empty, into a
read register, and since ``core_clk`` is faster than any ``rx_clk`` the FIFO never fills. It holds
at most three words in steady traffic.

``am_lock`` keeps a window of the last two words (320 bits) and compares the 48-bit lock pattern
at all 160 bit offsets in every cycle. The pattern is a constant, so each offset costs one wide
AND of true or inverted window bits and the comparison closes in one cycle. While hunting, a hit
at offset ``o`` starts a candidate, and a second hit at the same offset exactly 4,352 words later
declares lock. In lock, the marker is checked only at the expected word, and three misses in a
row drop lock. The word on which lock drops starts no candidate, and the search resumes with the
next word. A different offset seen while locked is ignored. Offsets are counted in the window
from 1 to 160, and bit offset 0 is matched at the head of the newer word (window offset 160), so
its word leaves without waiting for the next one. The aligned word is ``window[319-o -: 160]``,
and LOCK reports the bit offset (160 reads as 0). The newer word is cleared in reset, so no word
from before a reset takes part in the search after it.

``aligner`` takes the rotation in two register stages, by 16-bit steps and then by the last four
bits. ``oh_extract`` counts words and rows, sets the marker bits, and reads MFAS from word 8 of
row 0 to predict the next multiframe start. ``ing_count`` is registered beside the second aligner
stage, two cycles ahead of ``ing_valid``. The lock bit travels with the stream in every cycle, so
``ing_mark[9]`` drops with the first word that is not delivered, and a counted word is delivered
unless a reset reaches the ingress in between, which drops the word and ``ing_mark[9]`` by that
cycle.

Delay buffer
------------

Each member owns three ``fakeram_256x128`` behind the wrapper ``sram_256x128``, used as one
single-port memory of 256 rows by 384 bits. A row holds a pair of words, each 160 data and 10
marker bits (340 bits), and the 44 spare bits are written as zero. The buffer therefore holds 512
words. Word ``2j`` takes row bits [169:0] (marker bits above data bits) and word ``2j+1`` bits
[339:170]. The port is shared by a write slot and a read slot in every two cycles, set by a
free-running phase bit. Word 2j waits in a write pair register until word 2j+1 arrives, and the
row is written from the two at once if that cycle is a write slot. Otherwise word 2j+1 is held in
a 170-bit register and the row is written in the next cycle. The read side keeps the row of the
next word to send in a read pair register, and it reads that row in the first read slot after
the row is written and the row before it has been consumed.

Buffer indices are group word indices modulo 512. Group frame ``f`` starts at buffer index
``256 (f mod 2)``, so ``group_pace`` sends the frame position and frame number rather than a full
index, and each delay unit numbers its member's words from the frame start it was given. At the
strobe for group word ``k`` the delay unit of member ``m`` sends word ``k - d_m``, a fixed number
of cycles after the strobe. The egress output register takes a word from one of three places:

- the read pair register, for every odd word and for an even word whose row was read earlier;
- the SRAM output, for an even word whose row is read in the cycle the word is consumed; or
- the write pair register, for an even word whose row has not been written in time (at delay 0
  or 1, or after a receive gap).

One case needs the write data. When a row completes in a read slot and the next even word arrives
in the write slot that follows, the row's first word leaves the write pair register at the end of
that slot, one cycle before the row can be read. If that word is being consumed, the read pair
register takes the row from the write data instead, so the slot wait never shows at the port.

The buffer's limits, in words, bound its occupancy (defined under pacing below):

==============  =====  ===========================================================
limit           words  reason
==============  =====  ===========================================================
buffer          512    256 rows of two words
fill            496    leaves 16 words for the pair registers and read pipeline
join            464    leaves 32 words below fill for receive clock phase wander
                       and gaps after a member joins
delay           447    the largest delay that joins at start-up, where a member's
                       lead is up to 17 words after the 16-cycle start-up wait
==============  =====  ===========================================================

Pacing and the active set
-------------------------

``group_pace`` keeps for each member its lead, the number of words the member has delivered
beyond the last strobe, counted from ``ing_count``. It issues the strobe for the next group word in
any cycle in which every active member's lead is at least one, and then lowers every active lead by
one. No member is therefore read before it is written, whatever the phases of the receive clocks.
The strobe can run at one per cycle, faster than any member delivers, so leads drain back to a word
or two after a hold. The strobe and the group word index reach all eight delay units through one
register stage each. Within a cycle, arrivals are counted first, then members leave, then the
strobe is decided.

The occupancy of a member's buffer is its lead plus its delay in force. It equals the words written
and not yet sent in steady state. Just after a join and during an increase the true count is lower,
and during a decrease it is higher by the extra words still to send, at most 64, while falling.

A member is active while it is locked and delivers words. It leaves the active set when:

- its lock drops (``ing_mark[9]`` low), in the next cycle, while its delay unit stops sending in
  the cycle its input register shows the drop;
- it delivers no word for 256 core cycles (flag ``timeout``); or
- the occupancy of any active member reaches the fill limit while this member's lead is zero, so
  it is one of the members holding the strobe back (flag ``slow``). This catches a member that
  stops or slows before any buffer overruns, where the timeout alone could be too late at a large
  delay, and it keeps the members that are still delivering.

A member that is locked but not active becomes a candidate at its next frame start word. Lock is
declared on a frame start word, so a candidate's first delivered word is a frame start. Each time a candidate delivers a frame start
word, its write index is set to the index of the next group frame start that has not been strobed,
and its lead counts the words it has delivered since. Strobes lower only active members' leads.
Candidates join only at a group frame start, the strobe of the first word of a group frame. With no
member active, the next strobe is always a group frame start, and it becomes due 16 cycles after
the first candidate's frame start word, so that members whose frame start words leave their
partitions within 12 cycles of the first candidate's join together.
If no candidate can join then, no strobe is issued. Candidates are classified at the strobe that
starts the frame, so a lead can grow during another candidate's hold. When a group frame start is
due:

- A candidate whose lead plus delay is at most the join limit joins at this strobe. Leads are
  counted against the strobe, not against the slowest member, because a joining member's buffer
  fills by its whole lead before the strobe catches up with it. A test against the slowest member
  lets a member joining after a long hold overrun.
- A candidate whose lead is more than half a frame (2,176 words) is later than the group. Unless it
  is flagged ``late`` or ``skew``, it holds the strobe until its next frame start word arrives, and
  then joins. The hold ends early when the occupancy of any active member, or of any candidate
  about to join, reaches the join limit before that word arrives, and the candidate is then
  flagged ``late``. A candidate whose word has arrived keeps its hold for the two cycles until it
  can join, and a candidate about to join keeps its place meanwhile, so it can join up to two
  words past the join limit.
- Any other candidate is early by more than its buffer holds at its delay, and is flagged ``skew``.

A candidate flagged ``late`` or ``skew`` never holds the strobe, but it can still join at a later
group frame start without a hold. Its right to a hold returns when it loses lock or when the host
clears that flag. A joining member sends nothing before its first frame start word, so its transmit
port starts on a frame boundary.

Delay steps and ramps
---------------------

A commit tags the pending targets with the number (modulo 4) of the first group frame whose first
word is more than 12 strobes ahead, so no member has sent it. The targets are handed to the delay
units with the strobe of position 4,340 of the frame before, and a member that is not active holds
its target as its delay in force, since it sends nothing until it joins. An active delay unit
applies its target at its output frame start of the tagged frame, where the word it is about to
send is that frame's start. Every member applies it within 464 strobes of the group frame start,
long before the next targets can be handed out. At every output frame start from the tagged one
on, the delay in force moves toward the target by at most the step (1 to 64 words):

- An increase of ``n`` holds the read index for ``n`` strobes with ``tx_valid`` low, so the frame
  start word leaves ``n`` strobes later. The whole step is refused, and flag ``delay limited`` set,
  if the member's lead plus the new delay would pass the join limit. It is tried again at each
  later output frame start.
- A decrease of ``n`` sends ``n`` extra words in cycles with no strobe, one per cycle, so the frame
  is sent without a gap and the transmit port runs in bursts above the member rate. At most 64
  extra words are needed in a frame that offers about 2,650 cycles without a strobe.

``CSTAT[0]`` is high from a commit until its tagged group frame start is strobed. A commit while it
is high replaces the earlier one if the earlier targets have not yet been handed out. Otherwise the
new commit is tagged to the following frame, so both take effect one frame apart.

No word is dropped or repeated, and every output frame stays whole. The bench leaves out the words
sent while a delay changes from its latency check.

Egress
------

Egress keeps a frame counter that restarts at 0 on a multiframe start and counts frame starts
otherwise. Frame ``f`` selects pattern entry ``f mod PATTERN_DEPTH``. Before the first multiframe
start after reset the counter starts at 0 on the first frame start seen. With the table enabled,
``overwrite`` replaces AM words 0 to 5, PID and MAP of row 0 according to the selected entry's
enables. PCTRL and the enables are taken with word 0 and held for the row, and MAP bits 112 to 127
are read with word 8 and held for word 9, so every register is read once per frame. ``oh_crc`` then recomputes the CRC of every row 0, enabled or not, and ``rs_parity``
recomputes the parity of every row.

The parity update is the hardest path. Because 514 is not a multiple of 16, the encoder is fed 14
leading zero symbols, which leave the remainder unchanged, so group ``g`` holds the last 14 symbols
of word ``g-1`` and the first two of word ``g``, and the last group closes on symbol 513. The
update matrix has 23,868 ones over 160 inputs and 300 outputs, about 80 inputs per output bit, so
the loop needs at least seven XOR2 levels. It is computed in the RTL by a constant function from
the generator polynomial. The encoder stores the upper 14 remainder symbols already added to the
incoming word's last 14 symbols, so the feedback addition leaves the loop, and it clears its state
for a row start at the matrix output, where the word index decode has slack. Each state bit still
loads about 150 XOR inputs, so its buffering is part of the loop. The data register runs one cycle
behind the encoder, so the final remainder is stored in a parity register before it is muxed into
words 32 and 33.

Latency
-------

The limit of 18 core cycles from the FIFO read to the transmit port applies to the last member to
deliver a group word, at delay 0. Other members wait in their buffers by their input skew, and the
bench checks them by their alignment at the transmit ports.

=======  ==============  ======================================================
cycle    level           stage
=======  ==============  ======================================================
0        partition       FIFO read register
1        partition       ``am_lock`` window
2        partition       ``aligner`` first stage
3        partition       ``aligner`` second stage, ``ing_count`` register
4        partition       ``oh_extract``
5        partition       ingress output register
4        top             ``ing_count`` input register (in parallel)
5        top             ``group_pace`` strobe register (in parallel)
6        top             ingress input register, strobe at the delay units
7 to 12  top             ``delay_unit`` write pair, slot, read pair and selection
13       top             egress output register
14       partition       egress input register
15       partition       ``overwrite``
16       partition       ``oh_crc``
17       partition       ``rs_parity`` data register
18       partition       transmit register
=======  ==============  ======================================================

The FIFO adds its own crossing ahead of cycle 0. From the receive edge that samples a word at the
port register, the write takes one receive cycle, and the two synchronizer stages and the read
register take at most three core cycles, so the crossing adds at most one receive cycle and three
core cycles (22.61 core cycles port to port with the 18 above). The bench sees ports only,
so it checks the last member at delay 0 against 24 core cycles from the receive clock edge that
samples the last receive word holding bits of a word (the same word at bit offset 0, the next one
otherwise) to the core clock edge that sends it.

Resets
------

``core_rst_n`` is synchronized once at the top by ``reset_sync`` and distributed to the top's
logic and to every partition through two register stages of equal depth, so all core logic
leaves reset in the same cycle. The second stage is one ``reset_pipe`` per member, placed beside
its partition and delay unit, and one for the top's own units, so only the first stage crosses the
die. Partitions take it as a synchronous input. ``rx_rst_nN`` goes to
partition N, where one ``reset_sync`` serves the receive side and a second, on ``core_clk``, the
core side. The core side's reset also enters the receive side through its own ``reset_sync``, and
the receive reset reaches the core side likewise, so a reset of either side flushes both and
writing resumes only when both have left reset. Flops other than the reset synchronizers have
synchronous or no reset, because no ASAP7 scan flop has an asynchronous reset.

Modes, clocks and scan
----------------------

One ``clock_mux`` at the root of the top's tree selects ``scan_clk`` when ``scan_mode`` is 1, so in
shift the scan clock reaches the top's flops, the SRAMs and every partition's ``core_clk`` pin
through the same tree as in func. This matters because SDFH cells keep a hold check on D with
``scan_en`` at 1. In each partition a second ``clock_mux`` selects the ``core_clk`` pin in place of
``rx_clk`` when ``scan_mode`` is 1, so the receive chain shifts on the scan clock. The partition has
no scan clock pin, and its shift constraints create ``scan_clk`` on the ``core_clk`` port.

Flops are mapped to DFFHQN cells (DFFHQx4 is not used) and swapped to SDFH cells after the
floorplan. Chains are stitched by location after global placement, never mix clock domains and
never end on a synchronizer's first stage. Clock gates (ICGx1 with the test enable on ``scan_en``)
are inferred in synthesis ahead of flop mapping, and an enable that synthesis reduces to a constant
1 gets a wire instead of a gate, which would otherwise leave its flops unclocked in timing. Gates
are never nested. An earlier gate over the whole pattern table put a second ICG level on the
table's 4,900 flops, and the clock tree then balanced every partition sink to that branch (about
530 ps of insertion at SS, run 08), so each table register now has its own gate only.

Clocking targets
----------------

==========================================  ========  ===========================
item                                        limit     plan
==========================================  ========  ===========================
core_clk insertion, top pin to any sink     595 ps    top 330 ps, partition 220 ps
rx_clk insertion                            350 ps    partition 250 ps
skew, scheduled offsets aside               100/80    60 ps core, 50 ps receive
early SRAM clock at FF                      45 ps     85 to 90 ps at SS
==========================================  ========  ===========================

The PHYs and the host fabric balance their clocks to 595 ps (core) and 350 ps (receive) at SS.
The port budgets count from the mean arrival at the port registers. The registers that the host
inputs reach are clocked 100 ps (SS) and 60 ps (FF) before the reference, within 30 ps, for the
host input hold window: a host input, with its 490 ps against the fabric, then holds at FF
without buffers against 10% OCV on the mean arrival. The host output and transmit port registers
are scheduled at the neighbours' arrival on ``core_clk`` (595 ps at SS, within 30 ps), and each
partition's receive port registers at that on its ``rx_clk`` (350 ps at SS, within 30 ps). After
the tree is built a check of our own times the ports against outside clocks with those latencies
at SS and the matching latencies at FF. The SRAM inputs need 50 ps of hold at every corner, met
by a scheduled early SRAM clock of at least 45 ps at FF, each SRAM within 15 ps of its target.

Size
----

The first synthesis (runs 01 to 03 of the run table) counted cells per unit at the slow corner,
before scan and repair. The pattern table is the one unit whose size is free, at 1,227 stored bits
and about 3,700 cells an entry, so ``PATTERN_DEPTH`` is set to 4, the smallest accepted depth and
the one nearest the estimate of 26,000 cells.

=====================  =============  ====================================================
unit                   cells          reason
=====================  =============  ====================================================
``pattern_table``      14,723         four entries of 1,227 bits, gated per register,
                                      and two read muxes (register and overwrite)
``rs_parity``          13,080         23,868-one matrix, 300 state and 300 parity bits
``rx_fifo``            4,192          eight words of 160 bits and the read mux
``aligner``            3,940          two stages of a 160-bit rotate
``am_lock``            2,504          160 constant compares and the two-word window
``oh_crc``             1,656          160-bit CRC step
other units            2,692          ports, overwrite, marker bits, registers
``siu_member``         42,787         at depth 4 (57,361 at depth 8)
``delay_unit``         5,200          1,264 flops: input, output, write pair, odd word
                                      and read pair registers
``group_pace``         3,079          leads, occupancies, join and hold rules
``host_if``            2,109          packet parser and top registers
``siu_top`` own cells  47,219         eight delay units make up 41,500
=====================  =============  ====================================================

The delay unit and top rows come from a later synthesis with the flow's own steps (hierarchical,
clock gates inferred ahead of flop mapping, slow-corner cells of all three threshold voltages),
run on the unit alone and on the top with the partitions as black boxes. The first design of the
delay unit kept a read window of four words and a full row register, and the same steps count it
at 8,348 cells and 1,776 flops, and the top at 72,620 cells.

Even with no table the partition would hold about 28,000 cells, so its planned size is corrected
to 43,000 cells. The top's estimate of 17,000 did not count the delay units' registers, which take
about 10,100 flops and 7,800 inverters (the only mapped flop, DFFHQN, has an inverting output).
The top's own count of 47,219 cells is above its planned 34,000 but within the locked limit of
51,000, 1.5 times the planned size. The size check of the top stays open until the flow's own
synthesis of the top has been run with this design.

Floorplan
---------

A partition is near 2:1 with its long side on the die edge, at 52% final utilization. Its size
comes from the first synthesis with 25% allowed for scan, tree and repair. Partitions 0 to 3 sit
side by side along the north edge (R0) and 4 to 7 along the south edge (MX), with channels of at
most 12 um, and a strip of a few microns to the die edge holds the top's port buffers. The middle
band holds two rows of SRAMs, each member's three directly inside its partition, turned so that
their pins face the member's delay-unit logic. ``group_pace`` sits between the SRAM rows and
``host_if``, ``cfg_fanout``, the clock mux and the scan ports at the west end. Partitions route on
M1 to M6 with supply pins on M6. The top routes on M1 to M7 with M7 straps as supply pins, M5
straps over the SRAMs and M6 to M7 connections onto the partitions.

Power
-----

The static drop limit of 3% per rail is shared as 1% inside a partition and 2% at the top. The top
feeds the eight partitions through its M7 straps, so the top's drop analysis loads its grid with
each partition's power from the workload run, drawn at the partition's M6 supply pins, as well as
each SRAM at 4 mW.
