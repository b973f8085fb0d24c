Unit taps split by span, and both levels rebuilt
=================================================

Run 30 builds both levels from synthesis on a new build machine, with three changes since run 29:

- partition: the clock gate copies split by span as well as by count (7ca42a7), which run 29
  tried at the tree stage only;
- top: each unit's clock sinks split by span into shares of their own tap (f40cf6b, 3a9f169),
  since run 29's latest sink was set by the top units' subtrees (``clkunit_tap_5``, 403.3 ps below
  its tap);
- bench: near-miss lock patterns in the pattern run, idle gaps and random idle data from the host
  and more lock offsets in the reset runs (bebbe88, a02ee3e), for three surviving top mutants.

Commands, in one build folder: ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` at eec7444
with f40cf6b's script in the work tree (the unit split was off by default there), then 3a9f169
(the split switched on at 150 um) committed before the top's tree stage began. The partition was
built from synthesis to GDS, its views written, and its sign-off started beside the top's build.
The bench commits landed while that sign-off ran, so its run was repeated on the same database at
3a9f169 (``make signoff-member SIGNOFF_FLAGS=--record``); the figures below are from the repeat,
which gave the same verdict and slack. The top's detailed routing was killed by the kernel for
want of memory (19 GB routing beside the repeated sign-off and a 4 GB ECO trial), and was
started again from its global routing with ``make FLOW_THREADS=8 ABSTRACT_STAGE=6_final
top-final``.

Partition
---------

The tree stage (flow log of ``4_1_cts``)::

    Clock gates: 179, copies beside their registers: 813
    Register tree: 143 pins at 216.7 ps, other registers: 7536 pins at 277.2 ps
    Added regtree_delay_3: register tree at 288.9 ps, other registers at 277.2 ps
    Removed it again: register tree at 271.2 ps, other registers at 277.2 ps
    After repair: setup 10.6 ps, hold 9.7 ps

Routing: 0 violations. Sign-off (``signoff run --record``, 6 cores)::

    SIGNOFF OPEN siu_member (not signed off): 25 passed; open: slack, clocks

    slack    OPEN  hold/func -6.8 ps at SS, -8.8 ps at TT, -12.2 ps at FF; hold/shift -7.3,
                   -7.3 and -11.0 ps; one endpoint, scan_in[0] to u_ing_port/ing_data[18] SI
    clocks   OPEN  slew/func/TT and slew/shift/TT 61.1 ps (at most 60) on 1 of 9,133 pins,
                   u_rs_parity/out_valid
                   port_skew/func/SS/core_clk 18.6 ps (at most 44.4), rx_clk 27.4 ps (71.4)

====================================  ==================  ==================
figure                                run 29              run 30
====================================  ==================  ==================
setup, SS                             +11.1 ps            +34.3 ps
hold, worst (one endpoint, FF)        -0.2 ps             -12.2 ps
clock pin slew at TT                  69.5 ps, 63 pins    61.1 ps, 1 pin
port register skew, core_clk          24.1 ps             18.6 ps
core_clk latest sink, SS / FF         299.1 / 176.0 ps    305.8 / 179.2 ps
core_clk skew, SS / FF                90.7 / 58.1 ps      79.3 / 54.6 ps
registers alone, skew at SS           51.3 ps             38.5 ps
rx_clk latest sink and skew, SS       189.2 / 50.8 ps     191.5 / 51.9 ps
hold buffers, share of cell area      5.49%               5.48%
SLVT cells                            27.59%              27.43%
cell area, utilization                8,201.1 um2, 49.8%  8,305.7 um2, 50.8%
workload power (TT), IR drop          15.7 mW, 0.38%      16.5 mW, 0.33%
====================================  ==================  ==================

The gate copies split by span took the clock pin slew from 63 pins to one. That pin is a port
register on the ungated tree, 88 um east of its BUFx12f leaf. The hold miss is the same endpoint
as in run 29, now 12.2 ps at FF: the input's budget counts from the reference register
(``u_am_lock/out_window[114]``, clocked at 135.5 ps at FF) and ``ing_data[18]`` takes its clock
from a gate copy at 161.9 ps, with one BUFx2 on the path. The routed partition gets
threshold-voltage swaps alone, so no step after routing adds the missing delay.

A hold ECO on a copy of the routed partition (``eco_route.tcl`` with its repairs limited to hold,
reading the SPEF at each corner, from the swapped database; not committed) read the same miss
(-12.5 ps), inserted 6 hold buffers and routed 12 nets again. Detailed routing stopped once on a
pin without access point, took the wires off that cell's nets and ended with 18 violations, most
of them M4 shorts between nets that the ECO had not touched (for example
``u_rx_fifo/_0187_`` and ``net6791``). The same kind of failure stopped the full ECO in run 17.
The partition therefore still has no hold repair after routing. For the next build the flow's
SDC asks 30 ps more hold on the core chains' inputs than sign-off does (``-min -30`` on
``scan_in[0]`` to ``scan_in[2]``), so that the repair before routing leaves room for the shift
that routing gives; this was committed after run 30 and has not been built.

All 27 checks of our figures pass, and the scan shift simulation passes through all 4 chains.

.. image:: images/siu_member_clocks30.png
   :width: 640

The flow's picture of run 30's partition clock nets.

.. image:: images/siu_member_route30.png
   :width: 640

The routed partition of run 30.

Top
---

Each unit's sinks are halved along the wider side of their box until every share spans at most
150 um (half perimeter), and a share of fewer than 16 sinks joins the nearest large share, of
any unit. The delay units reach from the middle band to their partitions' SRAMs
(``u_delay_unit7`` from x = 305 to 715 um), so one tap at a unit's centre left its builder's
tree to cross the die. On a scratch top placed with the partition's placement views (tree stage
only, stopped after the trunk):

====================================  ==================  ==================
trial                                 taps                deepest subtree
====================================  ==================  ==================
one tap a unit (run 29's step)        12                  413.1 ps
split at 150 um                       108 (many of one    178.2 ps
                                      sink)
split at 150 um, small shares merged  45                  196.5 ps
====================================  ==================  ==================

The tree stage of run 30 (flow log of ``4_1_cts``)::

    Clock gate clones: 763, for gates of more than 16 registers
    Unit taps: 45, clock nets for the builder: 45
    Unit tap clkunit_tap_15 (subtree 212.1 ps) joins trunk_tap_7_net at 400.2 ps ...
    Register tree delayed by 0 buffers: top registers at 633.6 ps, partition registers at 701.6 ps
    Register leaves: 170, 11 made BUFx12f_ASAP7_75t_L, 20 copies for spans over 40 um
    Before the balance: 11924 sinks, effective arrival 534.8 to 723.8 ps, mean 635.7 ps
    Balance buffers inserted: 1445
    After the tree: setup -142.5 ps, hold -86.1 ps
    After repair: setup 2.4 ps, hold 9.2 ps

The deepest unit subtree is now 212.1 ps (run 29: 403.3 ps), every tap joins the trunk at its
last two levels (400.2 to 447.8 ps), and the top's registers reach 633.6 ps on average before
the balance, under the partitions' 701.6 ps. The balance target fell from 740.1 to 723.8 ps and
the balance buffers from 1,692 (run 28) to 1,445.

Global routing: 199 slew misses repaired with 256 buffers; setup ends at -18.3 ps on
``host_out_data[7]`` after its 100 iterations; the hold repair at 20 ps of margin stopped at its
bound of 3% with 2,780 buffers and the worst endpoint at +10.8 ps (40 minutes; run 29: 49).

Detailed routing: 0 violations after 53 minutes (run started again from global routing, above).

Our clock figures (``run_figures.sh siu_top``, flow's SPEF). The clock figure script counted
each SRAM's clock pin among the registers as well as in its own group, and judged the skew
limit over registers and gates. Since run 30 it leaves the SRAMs out of the registers (they run
at their scheduled offset, as its own limits table already said) and judges the skew limit on
the registers alone, since a gate's input comes ahead of its registers by the gate's own delay
and the skew schedule judges the gates as offsets. The run 29 column is as reported then, with
the SRAMs among the registers and the gates in the skew.

====================================  ==================  ==================
figure                                run 29              run 30
====================================  ==================  ==================
core_clk latest sink, SS / FF         777.3 / 500.6 ps    739.4 / 494.1 ps
registers and gates, spread SS / FF   161.7 / 116.8 ps    191.2 / 120.2 ps
registers alone, spread SS / FF                           93.5 / 68.7 ps
scan_clk latest sink, SS              792.3 ps            752.7 ps
partition pins reached, SS            488.8 to 501.8 ps   412.6 to 458.5 ps
SRAM offset from target, SS / FF      16.6 / 21.1 ps      34.6 / 34.5 ps
smallest SRAM offset at FF            45.7 ps             31.0 ps
hold buffers                          6.55%               5.76%
SLVT cells                            6.70%               6.80%
====================================  ==================  ==================

The top's registers reach their clocks between 645.9 and 739.4 ps at SS. The gate inputs start
at 548.2 ps, which sets the spread with gates. The SRAMs' clock buffers hang on the shares'
trees (the tree-stage log puts them on ``clkunit`` nets), and the SRAMs sit 79.0 to 136.2 ps
ahead of the register mean at SS, against a target of 104 ps. At the tree stage they reached
600.2 to 616.7 ps against their target of 619.8 ps (placement estimate); routed, they reach
558.2 to 615.3 ps, up to 42 ps earlier, the most in ``u_delay_unit3``, 6 and 7 at the east end,
while the balance's mean effective arrival of all sinks was 711.5 ps on the estimate and the
routed registers' mean is 694.6 ps. The SRAM branches came out faster after routing than the
estimate that placed them; the cause inside those branches was not read. The partition pins spread over 46 ps,
against 13 ps in run 29: the balance no longer holds them back toward the units, and they keep
the trunk's own spread.

.. image:: images/siu_top_clocks30.png
   :width: 640

The flow's picture of run 30's top clock nets.

.. image:: images/siu_top_route30.png
   :width: 640

The routed top of run 30.

Sign-off of the top (``signoff run --record``, 11 cores, 76 minutes, beside our figures, scan
shift and four-state runs)::

    SIGNOFF FAIL siu_top (not signed off): 24 passed; failed: electrical; open: slack, clocks,
    constrained, levels

    electrical   FAIL  pending/*: nothing fails under the pending row siu_top:electrical:
                       remove the row (no pin over 0.32 ns at any corner; run 29: 12 pins)
    slack        OPEN  setup/func/SS -16.5 ps, 25 endpoints (host_in_data[1] to
                       u_host_if/port_beat[1]); output_setup/func/SS -12.9 ps
                       (u_host_if/read_data[7] to host_out_data[7]); hold/func/FF -4.7 ps,
                       5 endpoints (host_in_data[29] to u_host_if/port_beat[29]);
                       hold/shift/FF -6.9 ps, 2 endpoints (scan_in[0] to
                       u_delay_unit4/in_word[80] SI); SS and TT hold met
    clocks       OPEN  slew/TT 102.3 ps on 13 pins (run 29: 106.7 ps on 27)
    constrained  OPEN  the receive chains' shift ports, as since run 14
    levels       OPEN  the partition's own run is open
    mutants      PASS  survivors 23 (all) and 90 (control), 29 of 30 and 19 of 20

The electrical row of ``signoff/pending`` was removed after this run, and the whole sign-off was
run again on the same database (12 cores, 75 minutes)::

    SIGNOFF OPEN siu_top (not signed off): 25 passed; open: slack, clocks, constrained, levels

with the same slack, clock and constrained items as above. IR drop passes at 1.03%
(VDD; run 29: 0.77%) against 2%, with the worst point at a clock buffer of a unit share, and the
workload power is 343.5 mW at TT. The power check notes that it counts each partition with the
16.47 mW of its own run; eight times the partition's 15.7 mW of run 29 is close to the 126.3 mW by
which run 29's top power exceeded run 28's, the question the last record left open. Every slack miss is
a host or scan port path. Their budgets count from the mean register arrival (694.6 ps at SS),
while ``u_host_if``'s registers, on unit taps of their own, spread from 645.9 to 715.5 ps, and
``read_data`` reaches its pin through five wire buffers. The port registers are not yet placed
at a scheduled arrival, which is the open port-budget item.

Flat timing (``make signoff``'s flat step, with the figure script of 7d213ae): setup -26.8 ps at
SS on ``host_out_data[7]``, whose budget counts from a partition register at 678.6 ps while
``read_data[7]`` is clocked at 711.8 ps; hold -16.2 ps at FF on 13 host input port registers;
shift hold -8.0 ps at FF on 2 endpoints (review finding R6 missed). Registers alone spread
96.3 ps at SS and 77.5 ps at FF in func, 104.6 ps at SS in shift.

Scan shift simulation of the top: 34 of 34 chains; four-state run: pass.

What the unit split gained and cost
-----------------------------------

- Insertion at SS fell by 37.9 ps (777.3 to 739.4 ps); the top's registers now spread 93.5 ps at
  SS, under the limit.
- The SRAM offsets spread wider (34.6 ps from target, 31.0 ps early at FF against 45), the
  partition pins spread 46 ps instead of 13, and the host port paths, which met in run 29 at the
  top alone apart from 10 setup endpoints, now miss setup and hold by up to 16.5 ps.
- The next steps are the SRAM taps (hang each SRAM buffer on a tap whose subtree gives the
  scheduled offset, rather than on the nearest share) and the port registers, which need their
  own scheduled leaf at the mean arrival, at both levels.

After the run, ``make hold-buffers`` (``runs/hold_buffers_30.rst``) and ``make skew-schedule``
(``runs/skew_schedule_*.rst``: partition 29 of 31 groups met, top 42 of 50, flat 64 of 90) were
run on run 30's databases, and so were ``make handoff`` (11 files a level, HANDOFF PASS at both;
the partition's three views identical to the flow's by ``cmp``) and ``make integration-tables``
(``runs/integration/``). Both took the top's parasitics and report from the first sign-off run
of the top (``HANDOFF_TOP_SIGNOFF`` set to a copy of it), since the second was running; both
ran on the same database.
