One sign-off run of both levels
===============================

Run 29 builds both levels with the clock and repair changes that run 28's sign-off asked for and
takes them through the whole sign-off with ``make signoff``:

- partition: one register-tree step (``balance_register_tree.tcl``) that swaps the ungated
  registers' tree to BUFx12f and delays its root to the gated registers' mean (9fb710d, the fix
  of 215a94e merged with the older removal of the builder's root delays);
- top: register leaves split by place where their registers spread over 40 um, slew repaired
  30% under the limit, and the hold repair after global routing at 20 ps of margin and up to 3%
  of the instances (ba8c077).

Commands, in one build folder: ``make FLOW_THREADS=8 member-final`` at 9fb710d (the partition's
placement of run 28 was up to date, so the flow started at its clock tree), then
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` at ba8c077. The latter found the
partition's stages up to date, wrote its views, built the top from synthesis to GDS and ran every
step of both levels. The partition's sign-off was run once more after 6044576 (a shift-mode
exception, below), into the same folder and with ``--record``; the top's sign-off reads that
run's report for its levels check.

Partition
---------

The register-tree step at the tree stage (flow log of ``4_1_cts``)::

    Register tree buffers swapped to BUFx12f_ASAP7_75t_L: 28
    Register tree: 143 pins at 200.7 ps, other registers: 7536 pins at 271.6 ps
    Added regtree_delay_0: register tree at 219.8 ps, other registers at 271.6 ps
    ...
    Added regtree_delay_3: register tree at 272.8 ps, other registers at 271.6 ps
    After the tree: setup -116.4 ps, hold -58.6 ps
    After repair: setup 11.6 ps, hold 9.8 ps

Routing: 0 violations (34 minutes on 8 threads).

Our clock figures (``run_figures.sh siu_member`` in ``make signoff``, flow's SPEF):

====================================  ==================  ==================
figure                                run 28              run 29
====================================  ==================  ==================
core_clk latest sink, SS / FF         297.3 / 175.6 ps    299.1 / 176.0 ps
core_clk skew, SS / FF                92.1 / 58.5 ps      90.7 / 58.1 ps
registers alone, skew at SS                               51.3 ps
rx_clk latest sink, SS                191.5 ps            189.2 ps
rx_clk skew, SS / FF                  51.7 / 33.6 ps      50.8 / 33.2 ps
scan_clk latest sink and skew, SS     297.3 / 92.1 ps     299.1 / 90.7 ps
hold buffers, share of cell area      5.52%               5.49%
SLVT cells                            27.75%              27.59%
====================================  ==================  ==================

All 27 checks of our figures pass; the scan shift simulation passes through all 4 chains.

Sign-off (``signoff run --record``, 6 cores), first in ``make signoff``::

    slack    FAIL  hold/func/FF -0.2 ps (scan_in[0] to u_ing_port/ing_data[18] SI);
                   hold/shift/SS -5.5 ps, TT -9.7 ps, FF -11.5 ps
                   (u_rx_fifo/write_gray[2] to u_rx_fifo/u_write_sync/stage1[2] D)
    clocks   OPEN  port_skew/func/SS/core_clk 24.1 ps (at most 44.4): passes (run 28: 55.8 ps)
                   slew/func/TT 69.5 ps (at most 60) on 63 of 9,133 pins
    figures  setup +11.1 ps at SS (run 28: +28.0 ps)

The shift misses come from the ungated tree's new delay: the synchronizer's first stage of the
write pointer hangs on that tree, now 35 ps later than the receive registers that launch into it
through ``u_rx_clock_mux`` in shift. In func the path is a synchronizer crossing and untimed; in
shift scan_en holds those four scan flops on SI, so their D pins sample nothing. The shift SDC now
cuts the paths into those D pins, with the scan shift simulation through the chains that hold
them as the proof (6044576). Sign-off again on the same database::

    SIGNOFF OPEN siu_member (not signed off): 24 passed; open: slack, clocks

    slack    OPEN  31 of 33: hold/func/FF -0.2 ps and hold/shift/FF -0.6 ps, both on
                   scan_in[0] to u_ing_port/ing_data[18] SI
    clocks   OPEN  11 of 13: slew/func/TT and slew/shift/TT 69.5 ps on 63 pins

The clock pin slew has moved from the ungated tree (fixed) to fourteen of ``u_pattern_table``'s
gate copies, each an ICGx5 that drives 16 registers spread over 41 to 55 um. A tree-stage trial on
run 29's placement with the copies split also by span (40 um, 7ca42a7, not routed): 813 copies
instead of 518, clock pins over 60 ps at SS on the placement estimate from 4,210 to 91 (over
50 ps: 4,896 to 322), the gated registers' mean from 271.6 to 277.2 ps, setup +10.6 ps and hold
+9.7 ps after the repair. The same commit takes a register-tree stage out again when it
overshoots (the trial's fourth stage left the tree 11.7 ps late instead of 6.0 ps early).

The hold miss at ``scan_in[0]`` is 0.2 to 0.6 ps on one endpoint: its budget counts from the
reference register's clock and this register's clock comes 29.8 ps later at FF. The routed
partition gets threshold-voltage swaps alone, so there is no hold repair after routing.

.. image:: images/siu_member_clocks29.png
   :width: 640

The flow's picture of run 29's partition clock nets.

.. image:: images/siu_member_route29.png
   :width: 640

The routed partition of run 29.

Top
---

The tree stage (flow log of ``4_1_cts``)::

    Clock gate clones: 763, for gates of more than 16 registers
    Register leaves: 139, 16 made BUFx12f_ASAP7_75t_L, 44 copies for spans over 40 um
    Latest sink before the SRAMs join: 721.7 ps; SRAM taps at most 567.7 ps
    Before the balance: 11924 sinks, effective arrival 486.0 to 740.1 ps, mean 614.1 ps
    After the tree: setup -126.2 ps, hold -79.9 ps
    Inserted 4797 hold buffers.

Trials for the leaf step on run 28's placement, with run 28's partition views (scratch sessions
of the flow's tree stage; clock pins counted on the placement estimate at SS):

=====================================================  ===============  ===================
trial                                                  latest sink      clock pins over
                                                       before balance   75 ps at SS
=====================================================  ===============  ===================
run 28's tree stage                                    708.6 ps         127
leaves split by span (29 copies), as committed         714.0 ps         96
also leaves with dummy loads, and every far leaf       787.5 ps
moved to its registers (119 moved, 86 copies)
the same with moves only beyond 40 um (69 moved)       787.5 ps
=====================================================  ===============  ===================

Global routing: 198 slew misses repaired with 229 buffers (30% under the limit); setup ends at
-18.9 ps on ``host_out_data[1]`` after its 100 iterations; the hold repair at 20 ps of margin
stopped at its bound of 3% with 2,800 buffers and the worst endpoint at +6.5 ps (49 minutes,
against 16.5 in run 28). The trial of the same stage on run 28's placement stopped at the bound
with the worst at +2.2 ps. Detailed routing: 0 violations after 65 minutes.

Our clock figures (``run_figures.sh siu_top`` and ``flat``, flow's SPEF):

====================================  ==================  ==================
figure                                run 28              run 29
====================================  ==================  ==================
core_clk latest sink, SS / FF         733.8 / 484.8 ps    777.3 / 500.6 ps
core_clk skew, SS / FF                183.1 / 117.1 ps    161.7 / 116.8 ps
scan_clk latest sink, SS              747.7 ps            792.3 ps
partition pins reached, SS            448.0 to 451.8 ps   488.8 to 501.8 ps
SRAM offset from target, SS / FF      34.6 / 28.0 ps      16.6 / 21.1 ps
smallest SRAM offset at FF            33.5 ps             45.7 ps (41.9 flat)
hold buffers                          4.95%               6.55%
SLVT cells                            6.88%               6.70%
flat setup, SS                        +28.4 ps            -1.2 ps
flat hold, SS / FF                    -9.8 / -11.7 ps     -0.1 / -7.9 ps
flat shift hold, SS / FF              -10.4 / -20.4 ps    -0.1 / -9.3 ps
====================================  ==================  ==================

The flat shift figures above are from a flat run of ours beside the sign-off run, before the
flat check took the partition's shift cut (f5fc733, 32 pins); their worst were those synchronizer
paths. ``make signoff``'s own flat step ran after f5fc733: shift hold -0.1 ps at SS and -7.9 ps
at FF, on the partitions' egress words into the delay units, as in func. The partition pins come 40 to 50 ps later than in run 28: the
trunk reaches ``trunk_leaf_19`` at 485.3 ps routed against 451.6 ps on the tree stage's estimate,
and ``trunk_tap_4`` now drives a BUFx4f balance chain toward the east partitions. The balance
lines every sink up to the latest one before it (740.1 ps), which is not a partition pin: the
deepest unit taps reach their registers by up to 730.7 ps (``clkunit_tap_5``, a subtree of
403.3 ps joined at 256.8 ps). The top's insertion is now set by its own units' subtrees.

Sign-off of the top (``signoff run --record`` in ``make signoff``, 12 cores, 71 minutes)::

    SIGNOFF OPEN siu_top (not signed off): 24 passed; open: slack, clocks, electrical,
    constrained, levels

IR drop 0.77% (VSS) and 0.73% (VDD) against 2%; workload power 337.9 mW at TT; coverage 100%
of lines and 99.7% of branches; mutants 93.3% and 95% (control). The open items::

    slack        OPEN  setup/func/SS -10.3 ps on 10 endpoints (host_in_data[52] to
                       u_host_if/port_beat[36]); hold/func/FF and hold/shift/FF -0.3 ps on one
                       endpoint (u_cfg_fanout/bus_valid[1] to a gate enable); SS and TT hold met
    electrical   OPEN  slew 0.3744 ns at SS on 12 pins, 2 at TT, 23 at FF (run 28: 56 pins)
    clocks       OPEN  slew/TT 106.7 ps on 27 pins (run 28: 101.8 ps on 70); port skew met
    constrained  OPEN  the receive chains' shift ports, as since run 14
    levels       OPEN  the partition's own run is open

.. image:: images/siu_top_clocks29.png
   :width: 640

The flow's picture of run 29's top clock nets.

.. image:: images/siu_top_route29.png
   :width: 640

The routed top of run 29.

Not examined: the top's workload power reads 337.9 mW at TT in run 29 against 211.6 mW recorded
in run 28. The difference, 126.3 mW, is close to eight times the partition's 15.7 mW, which
suggests that one of the two runs counted the partitions' own power and the other did not; the
power reports of run 28 are gone, so this was not checked.
