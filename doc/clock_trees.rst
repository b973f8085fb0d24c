Plinth-SIU clock trees and skew schedule
========================================

``core_clk`` enters the top on the west edge and passes the root clock mux beside the pin. From
run 28 on, both levels have a designed structure instead of the tree builder's default, because
run 27 reached the top's latest sink at 905 ps at SS against the limit of 595 ps (Plinth-SIU plan,
Clocking targets). Insertion is judged as before: the latest sink's late arrival at SS, with the
SDC's 5% derate, from the level's clock pin.

Structure
---------

- Partition. Each clock gate's registers are split by place into clusters of at most 16 within
  40 um, and each cluster gets a clock buffer beside it, sized for it (BUFx4f up to 4 registers,
  BUFx8 up to 10, BUFx12f above). The clusters are grouped by place, at most 4 within 60 um, and
  the gate or a copy of it stands in the middle of each group (run 33). The tree builder builds
  only the root nets (``core_clk``, ``rx_clk`` and the receive mux's output) down to the gates'
  clock pins and the few ungated registers, with the gates clustered by 12 within 30 um. Run 26's
  builder had given each table register's gate a three-level tree of its own, since a register's
  32 flops lie in 32 bit slices up to 100 um apart. From run 28 to run 32 a copy of the gate
  drove each cluster without a buffer, which made 960 gated clocks, and sign-off's gate-level
  model of that netlist ran too slowly for its time limits. The receive mux's ``core_clk`` input, used in shift only, is fed from the port by a buffer
  of its own, so that in shift the receive logic takes the scan clock as early as the core logic.
- Top trunk. The partitions' ``core_clk`` pins leave the builder's tree. A balanced H-tree of
  BUFx12f, with a repeater at most every 110 um along the middle band and a leaf buffer 4 um from
  each pin, reaches all eight pins at the same time. It is planned with M7's resistance and
  capacitance, and the top's clock nets are routed on M6 and M7.
- Top units. Each unit's registers hang behind tap buffers of their own, one for each share of
  the unit that spans at most 150 um (half perimeter), since the delay units reach from the
  middle band to their partitions' SRAMs. A share of fewer than 16 sinks joins the nearest large
  share. Each tap joins the trunk buffer where its subtree meets the partitions' registers,
  through a join buffer beside it. One tap a unit left subtrees of up to 413 ps (run 29); the
  shares of run 30 are at most 212 ps deep. The top's clock gates are cloned beside every 16 registers and
  sized like the partition's, and the builder builds only below the taps.
- Balance. Every sink is then delayed from the top down to the latest effective arrival, a
  partition pin counting with its view's clock tree path and an SRAM with its scheduled early
  offset (``siu_top_balance_tree.tcl``). An SRAM hangs on a tree buffer whose input arrives at
  least 50 ps before its target. Its own stage (the tap net's wire, a BUFx12f at its pin and its
  wire) takes 55 to 98 ps at SS, so the latest SRAM sets the balance target, 45 ps above the
  latest register. With ``SRAM_CLOCK_ROUNDS`` set, the stage is measured once the buffer is in and
  the SRAM moves to a tap early enough for it (run 36); the top that is signed off predates it.
- Trim. On the extracted routed top, the ECO narrows the spread of the eight partition pins'
  late arrivals at SS, as it adds to the register skew across the levels, by threshold-voltage
  swaps of the trunk's own buffers, which move no cell and no wire (``eco_clock_trim.tcl``, runs
  36 and 37; on the top that is signed off, four buffers slowed to RVT took the pins from 21.2 to
  13.1 ps apart). The trunk is balanced on placement estimates, and its nets
  carry no non-default rule, so their routed delay follows the signal wires beside them: the
  pins of run 35 spread over 21.2 ps once routed, those of run 36 over 55.2 ps.

Budget at SS
------------

The plan splits the 595 ps as 330 ps from the top's pin to the partition pins and 220 ps inside
the partition (Plinth-SIU plan, Clocking targets), which leaves 45 ps. The limit is judged with the
5% derate, so the library delays of the latest path must add up to 567 ps or less. The table gives
each stage of the latest path as planned, at the tree stage of run 28's trials (run 27's placement,
placement estimate, top clock wires on M7) and routed in runs 28 and 29 (the flow's SPEF; run
29's trunk stages read on the top alone with the partition's slow view).

==================================  ======  ==========  ====================  ====================
stage                               plan    tree stage  routed, run 28        routed, run 29
==================================  ======  ==========  ====================  ====================
top pin and root mux                30 ps   54 ps       44 ps                 75.5 ps with the
trunk root buffer                   25 ps   35 ps       24 ps                 root buffer
trunk to the partition pins         275 ps  372 ps      382 ps (one balance   413 to 426 ps (a
                                                        buffer of 54 ps on    balance chain on
                                                        the east branch)      the east branch)
partition pins reached              330 ps  461 ps      448.0 to 451.8 ps     488.8 to 501.8 ps
partition tree, pin to latest sink  220 ps  312 ps      297.3 ps (own pin)    299.1 ps (own pin)
latest sink, top alone                                  733.8 ps              777.3 ps
==================================  ======  ==========  ====================  ====================

The tree-stage column is run 28's trials (run 27's placement, placement estimate, top clock wires
on M7). Run 29's trunk reaches ``trunk_leaf_19`` at 451.6 ps on the tree stage's estimate and at
485.3 ps routed; the difference sits in the balance: ``trunk_tap_4`` now drives a BUFx4f balance
chain toward the east partitions. The balance lines every sink up to the latest one, 740.1 ps
before the balance on the tree stage's estimate, and that is not a partition pin: the deepest
unit taps reach their registers by up to 730.7 ps (``clkunit_tap_5``, a subtree of 403.3 ps
joined to the trunk at 256.8 ps). The partition pins are held back toward the top's deepest
units, not to the trunk's own reach, so the next step is the units' subtrees.

Run 30 split the units' taps by span (Structure, above), so that no unit subtree is deeper than
212.1 ps. Routed, the partition pins are reached at 412.6 to 458.5 ps, the partition's own tree
takes 305.8 ps from its pin, and the latest sink at the top alone is 739.4 ps at SS (run 29:
777.3 ps). The pins are no longer held back by the balance, but they keep the trunk's own spread
of 46 ps, and the stages of the trunk were not read again for this run.

The latest partition pin is some 810 um from the clock pin along any tree that reaches all eight
at once (west edge to the east column's pins), so the trunk alone needs 0.34 ps/um to fit the
plan. A BUFx12f stage of 110 um took 55 ps on M5's resistance (0.50 ps/um) and 44 ps on M7's
(0.40 ps/um). Stronger buffers at a wider spacing were slower (BUFx16f every 140 um: 474 ps to
the pins; BUFx24 every 200 um on M5: 613 ps), since they have the same input capacitance as
BUFx12f and more intrinsic delay. The review of this plan (Plinth-SIU design review, Clock plan
review, C1) found 347 ps to the pins as the least reachable with double-width M7 every 200 to
250 um, and proposes about 350 ps to the pins and at most 230 ps in the partition. Run 28's top
reaches its latest sink at 733.8 ps, 139 ps over the limit. Against the plan, its trunk takes
some 120 ps more and the partition's tree 77 ps more.

Schedule
--------

=====================================  =====================  ===================================
endpoint group                         offset at SS           reason
=====================================  =====================  ===================================
top and partition registers            0 (reference)          common clock of all core paths
partition ``core_clk`` pins            ahead by the           the view's clock tree path, so that
                                       partition's insertion  the registers behind them line up
SRAM clock pins                        104 ps early           R7: 50 ps of input hold at every
                                                              corner, at least 45 ps early at FF
                                                              (88 ps up to run 27, about 43 ps
                                                              at FF, review C4)
host input port registers              100 ps early           host inputs, 490 ps against the
                                       (60 ps at FF)          fabric: hold at FF without buffers
                                                              against 10% OCV on the mean
clock gate inputs                      one gate delay early   the gates' enable paths, which lose
                                                              that much (about 50 ps at SS)
receive registers, functional mode     own tree               asynchronous to ``core_clk``
receive registers, shift               0 (on core_clk)        shift paths of chain 3 and the
                                                              reset synchronizers between sides
=====================================  =====================  ===================================

The port registers of the partition are meant to sit at the neighbours' arrivals (595 ps core,
350 ps receive at SS, see the integration notes). That offset is not built yet, and the port
budgets count from the mean arrival at the registers instead.

Latencies reached
-----------------

Late arrivals from the level's own clock pin, with the SDC's derates, on extracted parasitics of
the routed layouts unless the source says otherwise.

==========================================  ==========  ==========  ============================
figure                                      SS          FF          source
==========================================  ==========  ==========  ============================
partition core_clk, latest sink             382 ps      226 ps      run 17
partition core_clk, mean register           341 ps      199 ps      run 17
partition core_clk, register spread         84 ps       51 ps       run 17
partition core_clk, spread with gates       206 ps      119 ps      run 17
partition rx_clk, latest sink               237 ps      136 ps      run 17
partition rx_clk, register spread           63 ps       35 ps       run 17
partition scan_clk in shift, latest sink    464 ps      275 ps      run 17 (797 ps in run 13)
partition view, ``max_clock_tree_path``     324 ps                  run 13's slow view
partition view of the tree stage            319 ps                  run 18's slow view
top, latest sink                            1,066 ps    736 ps      run 14
top, mean register                          834 ps      539 ps      run 14
top, register spread                        326 ps      251 ps      run 14
top, SRAMs from their target                62 ps       59 ps       run 14 (limit 15)
top, smallest SRAM early offset                         -51 ps      run 14 (at least 45)
top, latest sink after the balance          998 ps      661 ps      run 18, tree stage, placement
                                                                    estimate
top, mean register after the balance        980 ps      608 ps      run 18, the same
top, skew after the balance (registers)     231 (135)   172 (133)   run 18, the same
top, SRAMs from their target                26 ps       53 ps       run 18, the same (limit 15)
top, smallest SRAM early offset                         -11 ps      run 18, the same (at least 45)
top, latest sink, routed (run 21's tree)    1,002 ps    603 ps      run 22, the flow's SPEF
top, skew, registers and gates (registers)  232 (215)   116 (114)   run 22, the same
top, scan_clk in shift, latest sink         1,017 ps    612 ps      run 22, the same
top, SRAMs from their target                71 ps       19 ps       run 22, the same (limit 15)
top, smallest SRAM early offset                         36 ps       run 22, the same (at least 45)
partition view of the routed partition      327 ps                  run 22's slow view
partition ``core_clk`` pins at the top      546-595 ps              trial tree on run 11's
                                                                    placement
partition pins by an own M5 trunk           549-551 ps              run 12, estimated
==========================================  ==========  ==========  ============================

The partition's tree is inside its insertion share, and misses its skew limits: its registers
spread by 83 ps at SS, and the clock gates' inputs, which arrive one gate earlier than the
registers behind them, widen that to 205 ps. The top is far over its share: its registers arrive
at 834 ps on average and up to 1,066 ps at SS, for three reasons.

- The pin is at the west end of an 815 um die, and the builder's trunk to the middle takes
  about 220 ps, the mux included.
- Its tree to the eight partition pins is built of BUFx8 stages of about 40 ps each and reaches
  them at 550 ps or later.
- The top's registers must then wait for the partitions' own 320 ps, which the builder adds as
  chains of up to 23 delay buffers at the roots of the register trees.

With latencies near 900 ps the 5% derates alone take some 45 ps from every hold check whose
clock paths part near the root, and the delay chains leave little common path. After the tree the
top's hold was -421 ps at FF on 11,700 endpoints, more than the resizer could buffer, and the
routed top misses hold by 219 ps at FF on 7,453 endpoints. The SRAMs hang on the tree buffer
whose input arrives nearest their target, but the wire from that buffer to each SRAM's pin was
not counted, and they arrive late.

An own trunk to the partition pins (run 12) showed why the first remedy is not enough: a
BUFx12f stage of 110 um takes 55 ps on M5's resistance, half of it in the wire, so a balanced
trunk reaches every pin after the 817 um to the farthest one, at 550 ps, no sooner than the
builder. With the partition's 320 ps inside, the 595 ps limit needs the pins reached in about
275 ps. The next tree therefore needs the trunk on M7 (12.5 ohm/um and less capacitance, about
half the wire delay) with its routing held to that layer, and a register tree of fewer and
stronger stages than the builder's, whose tree alone took 697 ps at the top.

The partition's shift tree
--------------------------

The tree builder takes the receive logic behind ``u_rx_clock_mux`` for ``core_clk`` sinks and
puts about 20 delay buffers on the mux's ``core_clk`` input, which only shift uses. Since run 17
the tree step takes them out before repair: ``scan_clk`` reaches the partition's sinks by 464 ps
at SS (797 ps before), its skew fell from 623 to 288 ps, and the partition's shift hold and
removal misses from -367 and -352 ps to -53 and -37 ps. Functional timing after repair did not
change.

The top's balanced tree (run 18)
--------------------------------

The top's tree step now takes out the builder's own delay chains (337 buffers) and its
long-wire repair, and balances every ``core_clk`` sink from the top down to the latest
effective arrival at SS: a partition's pin counts with its view's clock tree path (319 ps in the
tree-stage view), an SRAM with its scheduled 88 ps early offset. Chains are of BUFx4f (about
22 ps each), with a BUFx12f next to loads that share a chain or are a partition or an SRAM.
Before the SRAMs join, each gets a BUFx12f of its own at its pin, hung on the latest buffer of
the ungated tree within 60 um that arrives at least 50 ps before its target, and never on the
root mux's own net. Two trials of that step showed why: on the earliest buffer within reach,
three SRAMs landed on the root mux's net and slowed the whole tree, and the balance target rose
to 2,069 ps; without buffers of their own, six SRAMs on one repeater's net moved the latest sink
from 968 to 1,275 ps.

In run 18 the effective arrivals spread from 535 to 988 ps before the balance and from 960 to
993 ps after four rounds (2,451 buffers), by the balance's own measure at SS. The SRAMs arrive
at 863 to 904 ps against the balance's target of 899.5 ps (34 to 184 ps late in the trial that
hung them after the balance). Our clock figures on the same database (``run_figures.sh siu_top
--stage 4_cts --estimate``) read more: 231 ps of skew at SS, 135 ps among registers alone (the
figure spans registers and gate inputs, counted from the level's pin), and the SRAMs 26 ps off
their target at SS and 53 ps at FF, where they come 11 ps late rather than 45 ps early, since the
balance sets the offset at SS only. Four things remain:

- Insertion: the registers sit at 980 ps on average at SS, far over the 595 ps limit, because the
  partitions' pins are reached at about 650 ps and their own trees add 319 ps. Only a faster
  trunk to the partition pins (M7) brings that down.
- Clock gates: the 71 gates take their clock 50 to 200 ps before the earliest of their
  registers (placement estimate of run 18's tree stage), through the gate, the buffers of its own
  subtree and the chains that the balance put below it wherever a sink under the gate was
  already late. An enable path loses that much: ``host_out_ready`` into ``u_host_if``'s gate
  misses setup by 107 ps after repair (117 ps in our own report of the tree stage, whose gate
  takes its clock at 736 ps against a budget reference at 991 ps), and with it the top's setup.
- SRAM offsets at FF: the balance works at SS alone; the chains of BUFx4f in front of the
  SRAMs and the registers' own branches scale differently at FF.
- Hold: with some 950 ps of insertion, the 5% derates on the branches' own chains weigh on
  every short path between branches. Repair after the tree inserted 14,737 hold buffers (11.6% of
  cell area, over the 10% share) and left
  -87 ps (scan paths into the delay units), and global routing found 4,892 endpoints to repair
  again. The top's receive inputs add to it: the top has no receive register of its own, so
  their budget counts from the port's edge, while the partition's view wants the data after its
  own receive tree.

Why run 18's tree failed hold at FF, and the unit taps (run 21)
---------------------------------------------------------------

The tree builder gave the clock gates (sinks that carry their own subtree's delay) and the
registers two trees that parted near the root mux. The balance evened them at SS, one branch
with chains of BUFx4f and the other with long-wire repeaters. Cells speed up at FF and wires do
not, so inside one delay unit a gated launch and an ungated capture stood 131 ps apart at FF
(placement estimate with M5's resistance, run 21). That, and chains stitched by place before
the tree existed, put 6,566 of run 18's 10,297 hold cells in front of the delay units' SI pins.

Three changes in the tree step answer it, on by default since run 21 and routed in run 22:

- Unit taps: before the tree, the root net's sinks are grouped by their unit, each group behind a
  BUFx12f tap at its centre, and the builder builds below the taps and the gate nets only. A
  unit's registers share their clock down to the tap, and the balance puts the unit's delay in
  front of the tap, so that a path inside a unit sees the corners' difference only below it.
- Gate clones: a gate with more than 24 registers is cloned beside each share of them (351 clones).
- Chains in tree order: after the balance the chains are stitched again, the same flops in each
  chain between the same ports, in the order of a walk down the tree.

At the tree stage the worst hold went from -66.5 to +0.8 ps at SS and from -87.3 to -13.5 ps at
FF, and the hold buffers from 11.6% to 7.95% of cell area; at global routing hold read -9.9 ps
(-0.03 ns in all) against run 19's -60.1 ps (-58.8 ns). Of the remaining hold cells, 7,959 of
8,674 sit on the receive inputs, whose budget the top counts from the port's edge. The
platform's HB delay cells, let in for that repair, halve the hold area (4.41%) but left -42.1 ps
at SS, and stay an option. The insertion (about 1,056 ps at SS), the enable of ``u_host_if``'s
gate (-90.3 ps) and the SRAM offset at FF (5.7 ps early against 45) are unchanged.

Routed in run 22 and judged by the whole sign-off run, hold at FF read -25.5 ps in func and
-14.1 ps in shift (run 19: -47.7 ps in both), and the hold buffers 8.11% of cell area (run 19:
12.30%). The insertion stayed at 1,002 ps at SS, and the SRAMs sat 36 ps early at FF.
