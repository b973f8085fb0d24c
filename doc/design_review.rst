Plinth-SIU design review
========================

The plan was reviewed before design work by engineers who had no part in it, working from the
requirements and the plan alone. Each finding came with a concrete failing case. The fixes are in
the plan (Plinth-SIU plan) and the interface note (Plinth-SIU interface). A second reading of the
plan later added the cases S1 to S5. Each row names the bench run (``+test=NAME`` of the top-level
testbench) or the implementation run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - At delay 0 or 1 a word still waits in the write pair register for its partner when its
       fixed-time read comes, and after one receive gap the read returns the row written 512 words
       earlier.
     - Every word leaves a fixed time after its strobe. A word whose row is not yet readable is
       taken from the write pair register or the row being written.
     - ``bypass``
   * - R2
     - serious
     - With zero input skew a reference member picked by position is a tie-break, and receive
       clock phases let another member be read before it is written. The recomputed parity hides
       the stale word from the far end.
     - The strobe for a group word fires only when every active member has delivered it.
     - ``phase``
   * - R3
     - serious
     - With one word per strobe every delay is fixed, so a delay step drops or repeats words,
       the alignment marker among them.
     - An increase holds the read index with ``tx_valid`` low, a decrease sends extra words in
       cycles without a strobe, and the step per frame is bounded.
     - ``ramp``
   * - R4
     - serious
     - A stopped reference member stops every transmit port, and the others overwrite unread rows
       within 512 words.
     - An active set of locked members that deliver words, an arrival timeout, a fill rule, and
       rejoining at a group frame start.
     - ``stop``
   * - R5
     - serious
     - The receive domain has no scan clock, since the receive clock cannot be driven by the tester.
     - A clock mux in each partition gives the receive logic the partition's core clock pin in
       shift.
     - ``scan`` (every clock but the scan clock stopped); shift-mode constraints with no
       unconstrained endpoint in the early run; scan shift simulation (not run yet)
   * - R6
     - serious
     - A separate scan clock tree at the top clocks the top's flops far behind the partitions' in
       shift, and about 1,600 crossing pins miss hold.
     - One clock mux at the root of the top's tree, so shift uses the same tree as func.
     - shift-mode hold at FF at the top and flat (not run yet); hold-buffer area report
   * - R7
     - serious
     - A buffered early SRAM clock shrinks at FF and no longer covers the SRAM's 50 ps hold.
     - The SRAM clock offset is specified at FF (at least 45 ps), each SRAM within 15 ps of it.
     - FF hold on every SRAM pin after the tree (not run yet); the skew schedule
   * - R8
     - minor
     - An early member waits in its buffer by its input skew, so a per-member latency limit fails
       on any skew.
     - The latency limit applies to the last member at delay 0, the others are checked by their
       alignment.
     - the bench's latency check in ``bypass`` and ``workload``
   * - R9
     - minor
     - The marker fields first listed need 12 to 13 bits against 10.
     - Word index 0 marks a row start, a multiframe start flag replaces the frame number, and
       egress counts frames.
     - the marker table in the interface note; ``pattern``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A member that stops or slows to a trickle never times out, yet holds the strobe back, so
       healthy members at a large delay overrun their buffers, or are removed in its place.
     - When any active member's occupancy reaches the fill limit, the members whose lead is zero
       leave the active set. The timeout stays for the other cases.
     - ``stop``
   * - S2
     - serious
     - A member later than the running group either never joins, or stalls every port at every
       frame when it is let in.
     - A locked member joins at a group frame start, and the group holds that strobe for a late
       member until its frame start word arrives, while every active buffer can hold the wait.
       A member that misses the hold is flagged and is not held for again.
     - ``join``
   * - S3
     - serious
     - Port budgets counted from the block's own mean clock arrival pass while the PHY, balanced
       to 595 ps, sees a hold failure on the transmit ports and less setup on host inputs.
     - The port registers are scheduled at the PHYs' and fabric's balance figures, and after the
       clock tree an own check times the ports against outside clocks with those latencies.
     - the clock tree and the port check (not built yet)
   * - S4
     - serious
     - Delays written together take effect on different frames, because each member applies its
       own at its own next frame start.
     - Pending delay registers, one commit for all members, applied at a group frame that no
       member has started.
     - ``commit``
   * - S5
     - serious
     - The top's drop analysis sees only the SRAMs and the top's own cells, not the eight
       partitions that draw through the top's straps.
     - The top's analysis loads each partition with its power from the workload, at its M6
       supply pins.
     - the top's power and drop run (not built yet)

Clock plan review
-----------------

We reviewed the designed clock structure (Plinth-SIU clock trees and skew schedule, sections
Structure and Budget at SS) against the requirements and the plan's clocking, scan and floorplan
sections. The stage delays below are our own estimates. They were timed with the static timer on
the kit's LVT Liberty files at SS and FF, with each wire as a distributed RC from the platform's
layer table, straight and without detours. Figures are without the 5% derate unless marked.
SRAM figures rest on ``fakeram_256x128``, a typical-only model with 50 ps of setup and hold and
218 ps from clock to output at every corner, so they are estimates. None of the figures is a run
of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 9 86

   * - id
     - severity
     - failing case
   * - C1
     - serious
     - The partition pins cannot be reached within 330 ps. Even the best trunk takes 317 ps
       (derated) beyond the pin and the mux, 347 ps in all.
   * - C2
     - serious
     - Ungated registers sit one gate ahead of gated ones in the partition, 50 ps at SS.
   * - C3
     - serious
     - Units joined at different trunk depths drift apart by up to 31 ps at FF after an SS-only
       balance, and every crossing between them pays for it in hold buffers.
   * - C4
     - serious
     - An 88 ps SRAM offset set at SS gives 38 to 46 ps at FF, below the 45 ps needed.
   * - C5
     - serious
     - In shift the receive registers lag the core registers by 30 to 110 ps, and no chain has a
       lockup latch.
   * - C6
     - minor
     - The latency budget is stated three ways and leaves 70 ps of the trunk unallocated.
   * - C7
     - serious
     - The trunk is planned on M7 but allowed on M6, and the platform's default clock wire RC has
       four times M7's resistance.
   * - C8
     - minor
     - The partition view gives the balance its SS clock path only, not the FF or shift paths.

C1. Trunk latency to the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One repeater stage, with the next BUFx12f as its only load, times as follows.

=============================  ======  ======  =====  ========
stage                          SS ps   FF ps   FF/SS  SS ps/um
=============================  ======  ======  =====  ========
BUFx12f, 110 um of M5          54.2    40.3    0.74   0.49
BUFx12f, 110 um of M6          45.2    31.4    0.69   0.41
BUFx12f, 110 um of M7          42.3    29.4    0.70   0.38
BUFx16f, 140 um of M7          54.7    39.9    0.73   0.39
BUFx24, 200 um of M7           86.2    66.0    0.77   0.43
BUFx24, 200 um of M5           120.7   98.0    0.81   0.60
=============================  ======  ======  =====  ========

The best BUFx12f spacing is 110 to 140 um on M5 (0.49 ps/um), 140 to 170 um on M6 (0.40 ps/um),
140 to 170 um on M7 (0.37 ps/um) and 200 to 250 um on double-width M7 (0.32 ps/um). BUFx16f and
BUFx24 never beat BUFx12f, because in this library they have the same 2.26 fF input and a larger
intrinsic delay. Wire RC is only 10.5 to 12 ps of each 42 ps M7 stage, so most of the trunk's
delay is in the buffers, and double width at the plan's 110 um spacing saves only 3 ps a stage.

The path to any of the eight pins is 810 um (407 um from the west pin to the die centre, then
195, 98 and 110 um through three branch points). We timed it from the root buffer's input to the
partition pin.

===============================================  ======  =========  ======
trunk (root buffer to partition pin)             SS ps   SS, 5% ps  FF ps
===============================================  ======  =========  ======
M7, BUFx12f every 110 um, leaf buffer 4 um       362     380        241
M7, every 140 um, no leaf buffer                 326     342        225
M6, every 140 um, leaf buffer                    378     397        258
M7 double width, every 250 um, leaf buffer       327     343        218
M7 double width, every 250 um, no leaf buffer    302     317        202
===============================================  ======  =========  ======

With the plan's own 30 ps for the pin and the root mux (54 ps in the trial), the pins are reached
at 347 ps at best, and at 372 ps on single-width M7. Reaching them at 330 ps would need the pin
and the mux within 13 ps. The separate leaf buffer costs 25 to 28 ps. Our straight-wire model is
below the trial on real placement (380 against 407 ps for a similar structure), so routed figures
will be higher.

We recommend that the trunk use double-width M7 with BUFx12f every 200 to 250 um. The last
repeater should drive the pin directly, and the pin and mux should take at most 30 ps. The
595 ps should then be split as about 350 ps to the pins and at most 230 ps in the partition,
both derated, with 15 ps of margin. If the partition cannot meet 230 ps (C2), this floorplan
cannot meet the insertion limit, and the plan must say so before the next tree is built.

Covered by: a trunk-only trial on the current placement with a double-width M7 rule at 200 to
250 um spacing, reporting the eight pin arrivals at SS and FF from extracted parasitics.

Status after run 29: not covered. No double-width trunk has been tried; runs 28 and 29 use
single-width M7 with BUFx12f every 110 um, which reaches the partition pins at about 450 ps at SS,
and the top's latest sink stands at 777.3 ps at SS in run 29 (Plinth-SIU clock trees, Budget at
SS).

Status after run 30: not covered. With the units' taps split by span the latest sink fell to
739.4 ps at SS, and the partition pins are reached at 412.6 to 458.5 ps; the trunk itself is
unchanged.

C2. Partition tree and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate copy driving its cluster directly has the following delay, with its SDFHx1 clock pins and
a short cluster wire as load (30 ps input slew at SS, 18 ps at FF).

====================  ======  ======  =====
gate and registers    SS ps   FF ps   FF/SS
====================  ======  ======  =====
ICGx2, 1              23.6    12.3    0.52
ICGx2, 4              30.5    16.0    0.52
ICGx4, 10             37.8    20.3    0.54
ICGx5, 16             44.1    23.7    0.54
====================  ======  ======  =====

The gates scale like a BUFx4f chain stage (23.1 ps at SS, 12.1 ps at FF, 0.52), not like a
trunk stage (0.70). We modelled the builder's tree to about 700 gate clock pins as a tree from the
pin down to 64 leaf buffers, each driving 11 or 12 gate clock pins. We tried a three-level tree
with a BUFx24 root on M6 and a four-level tree of BUFx12f. A gate clock pin weighs 2.13 fF, almost
five times a register's, so the leaf nets are heavy.

===========================================  ===========  ==========
sink, from the partition pin                 SS ps        FF ps
===========================================  ===========  ==========
gate clock pin, or ungated register          157 to 182   94 to 108
register behind ICGx2 with 1 register        180 to 205   107 to 121
register behind ICGx5 with 16 registers      208 to 233   120 to 135
===========================================  ===========  ==========

The least latency to a gated register is 218 to 244 ps with the derate. Only the faster
three-level tree just meets the plan's 220 ps, and the 250 ps in the clock note does not fit what
C1 leaves. The builder balances gate clock pins and ungated registers as equal sinks, so an
ungated register is one gate early, by 50 ps at SS and 26 ps at FF behind an ICGx5 with 16
registers. The size
bands alone spread the gated registers by 28 ps at SS and 13 ps at FF. Together these take most
of the 60 ps core skew share before any placement effect. The gate's clock pin is also a gate
delay ahead of its registers, and ICGx5 needs 51 ps of enable setup at SS, so an enable path has
about 100 ps less than a register path. A host input with its 490 ps input delay keeps about
270 ps for the path into a top gate.

We recommend that ungated registers get an always-enabled gate copy of their own, or that the
builder is given each gate's delay as a sink offset, so that every register is one gate deep. Gate
sizes should be chosen by load so that gate delays stay within about 10 ps, and enable paths
should be budgeted from the gate's own clock arrival.

Covered by: the partition's tree-stage latency and skew reported separately for gate clock pins,
gated and ungated registers at SS and FF, and setup on every gate enable pin.

Status after run 29: partly covered. The ungated registers' tree is delayed at its root to the
gated registers' mean (run 29's tree stage: 272.8 ps against 271.6 ps), and sign-off's port
register skew fell from 55.8 to 24.1 ps at SS. Our figures report all registers and registers
alone (90.7 and 51.3 ps of skew at SS), not gate clock pins apart, and the gate enables' setup is
read only as part of sign-off's setup (+11.1 ps at SS, met).

C3. Drift between trunk depths at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform has one RC table for every corner, so wire delay does not change from SS to FF. A
110 um M7 stage keeps its 10.5 ps of wire at FF while its buffer drops from 32 to 19 ps. Along the
trunk the arrival scales by 0.64 to 0.69, and cell-only subtrees (taps, balance chains, gates)
scale by 0.52 to 0.58. Sinks balanced at SS with different shares of trunk therefore part at FF.
We balanced three sinks at 720 ps at SS, with 0.67 for the trunk, 0.53 for the top's subtrees and
0.57 for the partition tree.

=====================  ========  ==========  ======
sink                   trunk SS  subtree SS  FF ps
=====================  ========  ==========  ======
unit A, deep subtree   320       400         426
unit B, shallow        470       250         447
partition register     470       250         457
=====================  ========  ==========  ======

A hold check at FF pays the drift, the 5% derates on both uncommon clock paths and the 10 ps
uncertainty. A register-to-register path with no logic supplies about 26 ps (SDFHx1 clock to QN
33.6 ps, derated to 31.9 ps, less 5.6 ps of D hold).

==================  =====  ======  ====  ========  ==============================
path                drift  derate  need  short by  fix per endpoint
==================  =====  ======  ====  ========  ==============================
A to partition      31     23      64    38        HB4xp67 and BUFx2, 0.175 um2
A to B              21     22      53    27        HB4xp67, 0.102 um2
B to partition      10     14      34    8         BUFx2, 0.073 um2
==================  =====  ======  ====  ========  ==============================

The opposite directions keep their margin. Without the drift, the path from A into a partition
would be short by only 7 ps. A thousand endpoints of the first kind cost about 175 um2. The top's
10,100 flops alone take 3,700 um2 as SDFHx1, so with its other cells the top's 10% hold share is
of the order of 600 to 700 um2. The crossings into eight partitions (egress words, configuration,
strobes and chain ends) run to several thousand endpoints.

We recommend joining every top unit at the same trunk depth as the partition pins, and building
each unit's subtree from the same kinds of cells and levels as the partition's own path. The
balance should be checked at FF as well as SS, and any endpoint group more than 10 ps off at FF
corrected. Hold area should be estimated per crossing class before the build. HB cells give
about twice the hold per area of BUFx2 (HB4xp67 35 ps in 0.102 um2 against 12.6 ps in 0.073 um2
at FF).

Covered by: the top's FF hold report after the tree, grouped by launching and capturing unit,
with the hold-buffer area per level.

Status after run 29: partly covered. The hold-buffer area per level is reported by class
(``make hold-buffers``: 5.49% in the partition, 6.55% at the top, of which 3.07% on the receive
inputs), but no hold report grouped by launching and capturing unit has been written, and the
units still join the trunk at different depths.

C4. SRAM clock offset at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early SRAM clock is made of cells, since the SRAM branch carries fewer chain or tree buffers
than its registers' branch. An 88 ps offset at SS becomes 46 ps at FF (0.524 for BUFx4f). At the
early end of the 15 ps tolerance, 73 ps at SS becomes 38 ps. The SRAM's own BUFx12f, hung on a
buffer up to 60 um away, adds about 6 ps of wire that does not scale, which leaves about 43 ps at
the nominal offset. Only the part of the offset taken on the trunk scales at 0.67.

The need at FF is 50 ps of SRAM hold, 10 ps of uncertainty and about 10 ps of derate on 200 ps of
uncommon clock, less 32 ps from clock to QN, so at least 38 ps before any data wire. The 45 ps
target is therefore about right, but a fixed SS offset does not deliver it. For 45 ps at FF the
offset must be 101 to 106 ps at SS with the 15 ps tolerance. The plan is also inconsistent. With
one target of 88 ps, every SRAM is 35 to 50 ps off it at FF. With a target of 45 ps at FF, the
15 ps window admits 30 ps.

We recommend that the offset be specified at FF as the target (for example 60 ps, with a window
of 45 to 75 ps) and the SS offset be taken from the built tree, about 115 to 120 ps. Paths into
an SRAM then keep about 690 ps at SS (888.8 less 27 of uncertainty, 50 of setup and 120 of
offset), which is ample. The schedule should list both corners' offsets and mark them as
estimates on the typical-only model.

Covered by: clock arrival on the 24 SRAM clock pins against their registers at SS and FF after
the tree, and FF hold on all 3,312 SRAM input pins after routing.

Status after run 29: covered after routing, not at the tree stage. With 104 ps at SS the routed
SRAMs are 45.7 ps early at FF at the top alone (41.9 ps flat) and 16.6 ps (SS) and 21.1 ps (FF)
from their target, against 15 ps; sign-off's hold on the SRAM inputs is met at every corner in
run 29 (on the typical-only model).

Status after run 30: missed again. With the units' taps split by span the routed SRAMs are
31.0 ps early at FF (22.2 ps flat) and 34.6 ps (SS) and 34.5 ps (FF) from their target; the SRAM
buffers hang on the nearest share's tree, whose depth the SRAM step does not choose.

C5. Scan shift through the same tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift, a receive register sees the feed buffer (BUFx12f, 24 ps at SS, 13 ps at FF), the
receive mux (an AO22x2-class cell, about 46 ps at SS and 25 ps at FF) and the receive tree below
the mux. With the receive tree at its 250 ps share, mux included, the receive registers take the
scan clock at about 275 ps at SS against 218 to 244 ps for gated and 165 to 191 ps for ungated
core registers (C2). The receive registers are therefore 30 to 110 ps late at SS and 20 to 60 ps
late at FF. The feed buffer keeps the builder's delay chains away but does not balance the two
trees, which are built to unrelated targets.

This matters in two places.

- Receive and core logic cross in the FIFO storage, the Gray pointer synchronizers and the reset
  synchronizers. In shift these are one clock, and SDFH cells keep their D hold check with
  ``scan_en`` at 1. A core-to-receive crossing without logic needs up to 58 ps of hold buffering
  at FF (60 ps of skew, 14 ps of derate and 10 ps of uncertainty against 26 ps).
- Chain ends cross branches that were never balanced against each other. These are the receive
  chain's scan-in and scan-out, every partition chain's ends at the top, and top segments that
  pass between units joined at different trunk depths (C3). Their uncommon clock paths run to the
  full latency, about 350 ps at FF, so the derate alone takes 35 ps.

The plan has no lockup latches. We recommend a DLLx1 (transparent while the clock is low, 0.22
um2) on the launching clock at the end of every chain segment whose next flop is on another
branch. It covers any skew below half the 10 ns shift period. The receive tree should be built to
the core registers' latency less the feed path, so that both sides match in shift within about
20 ps. Within a unit, chains should run from later to earlier clock (gated to ungated).

Covered by: shift-mode hold at FF in the partition and at the top with the latches in the
netlist, and the scan shift simulation through every chain.

Status after run 29: partly covered. There are no lockup latches. The receive-to-core crossing
of the write-pointer synchronizer failed shift hold in the partition (-11.5 ps at FF) and is now
cut in shift, since scan_en holds those scan flops on SI; shift hold is then met at SS and TT and
misses by 0.6 ps at FF at one scan input. The scan shift simulation passes through all 4
partition chains and all 34 top chains (run 29).

C6. Budget consistency
~~~~~~~~~~~~~~~~~~~~~~

The plan's target table splits 595 ps as 330 ps at the top and 220 ps in the partition, while the
clock note allows up to 330 and 250 ps. The note's own stages for the pins (30, 30 and 200 ps) sum
to 260 ps against its 330 ps row, which leaves 70 ps unallocated. Our model puts the leaf buffer
and the three branch points at 45 to 55 ps of it. The limit is judged with the 5% late derate, so
library delays must sum to 567 ps. The trial's 44 ps per M7 stage matches our 42.3 ps with the
derate, so the measured column is derated, but the plan column does not say. The 60 ps core skew
share is nearly spent by the gate offset of C2 alone.

We recommend one budget table, derated throughout, with every stage of C1 and C2 and the skew
contributions listed.

Covered by: the insertion check at the tree stage against that table.

Status after run 29: the budget table is one (Plinth-SIU clock trees, Budget at SS), judged with
the derate, and gives planned, tree-stage and routed figures; no insertion check against it runs
at the tree stage.

C7. Routing layer and estimation RC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is planned with M7's RC but routed on M6 and M7. On M6 the same path is about 24 ps
slower (378 against 354 ps at SS, at 140 um spacing), and M6 over a partition is the partition's
own supply layer. The platform's clock wire RC for estimates is 0.0514 kohm/um and 0.1445 fF/um,
four times M7's resistance, and a 110 um BUFx12f stage on it takes 84.6 ps at SS. Any step that
estimates clock wires with that default sees the trunk twice as slow and balances to wrong
arrivals. This
includes the builder's buffering, the balance on the placement estimate and repair before
routing. A double-width trunk also needs a routing rule, which the plan does not define.

We recommend setting the top's clock wire RC to M7 (double width for the trunk) before the tree
and the balance, and holding the trunk nets to M7 with a non-default rule.

Covered by: a layer report of the trunk nets after routing, and the eight pin arrivals from the
tree-stage estimate compared with extracted parasitics.

Status after run 29: partly covered. The top's clock nets are routed on M6 and M7 and the trunk
is planned with M7's RC; no layer report of the routed trunk nets has been written.

C8. Partition views for FF and shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance counts a partition pin with its view's clock tree path at SS. The top's FF hold (C3)
needs the FF view's minimum clock tree path, and shift (C5) needs the receive chain's own latency
behind the ``core_clk`` port. The plan does not say that the views carry them. Without them the
top times every crossing into a partition with the wrong capture clock at FF and in shift.

Covered by: the flat timing check across the hierarchy at FF in both modes, compared with the
top's timing on the views.

Status after run 29: covered by the flat check (``run_figures.sh flat``) against the top's
sign-off on the views: at FF flat hold reads -7.9 ps (func) where the top alone reads -0.3 ps, on
the partitions' egress words into the delay units, so the views read those crossings up to 8 ps
better than flat timing does.

Status after run 30: covered by the same check. Flat hold at FF reads -16.2 ps on the host input
port registers where the top alone reads -4.7 ps, since flat timing counts the port budgets from
the mean of every register, the partitions' included.
