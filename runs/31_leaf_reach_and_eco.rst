Clock leaves by span at both levels, scan input hold margins and the top's swap ECO
=====================================================================================

Run 31 builds both levels from synthesis, with these changes since run 30:

- partition: the flow's SDC asks 30 ps more hold on the core chains' scan inputs than sign-off
  does (4689d3a), for the one endpoint that routing took to -12.2 ps at FF in run 30;
- partition: register leaves copied beside each share of their registers where these spread
  over 40 um (2e6e53b, ``clock_leaf_split.tcl``, shared with the top), for the one clock pin over
  the slew limit in run 30 (``u_rs_parity/out_valid``, 88 um from its leaf);
- top: gate clones split by span (40 um) as in the partition, a buffer beside the far registers
  of each leaf that also drives a dummy load (``clock_leaf_reach.tcl``), and 30 ps more hold
  asked on the top's own chain inputs (06bc482);
- top: threshold-voltage swaps on the extracted routed layout (``TOP_ECO=vt``, 1699f87), as in
  the partition, for the host port setup misses.

Commands, in one build folder: ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` at 2e6e53b. The partition was built to GDS and its views written. The top's
build was stopped in its global placement, once the top's swap ECO had been written into
``flow/flow.mk`` (which that make had already read), and started again at 1699f87 with ``make
ABSTRACT_STAGE=6_final FLOW_THREADS=8 top-final``; it took up from global placement, the first
stage not yet finished. The top's sign-off steps were then run one by one with the same settings.

Partition
---------

The tree stage (flow log of ``4_1_cts``)::

    Clock gates: 179, copies beside their registers: 813
    Register leaves: 118, 15 copies for spans over 40 um
    Register tree: 143 pins at 227.5 ps, other registers: 7536 pins at 279.2 ps
    Added regtree_delay_2: register tree at 282.0 ps, other registers at 279.2 ps
    After repair: setup 11.7 ps, hold 9.8 ps

Global routing added 345 hold buffers. The flow's reading of the routed layout, with the 30 ps of
extra hold asked on the core scan inputs, was setup +21.6 ps and hold +1.6 ps; the swap ECO
found nothing to swap. Routing: 0 violations.

Sign-off (``signoff run --record``, 6 cores) first read::

    SIGNOFF FAIL siu_member (not signed off): 25 passed; failed: slack, clocks

    slack    FAIL  pending/*: nothing fails under the pending row siu_member:slack: remove the row
    clocks   FAIL  pending/*: nothing fails under the pending row siu_member:clocks: remove the row

Both rows of ``signoff/pending`` were removed and the whole sign-off was run again on the same
database (``make signoff-member SIGNOFF_FLAGS=--record``, 6 cores, 75 minutes)::

    SIGNOFF PASS siu_member: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults, record

====================================  ==================  ==================
figure                                run 30              run 31
====================================  ==================  ==================
setup, SS                             +34.3 ps            +21.6 ps
hold, FF (func and shift)             -12.2 ps            +3.3 ps
hold, SS / TT                         -6.8 / -8.8 ps      +11.7 / +8.9 ps
clock pin slew at TT (worst)          61.1 ps, 1 pin      51.8 ps, none over
port register skew, core_clk          18.6 ps             26.6 ps
core_clk latest sink, SS / FF         305.8 / 179.2 ps    310.3 / 176.7 ps
core_clk skew, SS / FF                79.3 / 54.6 ps      79.5 / 48.3 ps
registers alone, skew SS / FF         38.5 / 32.0 ps      49.1 / 31.8 ps
rx_clk latest sink and skew, SS       191.5 / 51.9 ps     190.0 / 52.0 ps
hold buffers, share of cell area      5.48%               5.43%
SLVT cells                            27.43%              27.42%
cell area, utilization                8,305.7 um2, 50.8%  8,303.5 um2, 50.8%
workload power (TT), IR drop          16.5 mW, 0.33%      16.6 mW, 0.45%
====================================  ==================  ==================

The scan input's hold margin in the flow took the one hold endpoint of run 30 (``scan_in[0]`` to
``u_ing_port/ing_data[18]``) out of the misses, and the leaf copies took the far port register off
its leaf: the worst clock pin now reads 51.8 ps. The registers alone spread 10.6 ps more at SS,
since the copies reach their registers earlier than the leaves they were split from; the skew
with the gates is unchanged. All 27 checks of our figures pass (``run_figures.sh siu_member``),
and the scan shift simulation passes through all 4 chains.

.. image:: images/siu_member_clocks31.png
   :width: 640

The flow's picture of run 31's partition clock nets.

.. image:: images/siu_member_route31.png
   :width: 640

The routed partition of run 31.

Top
---

Before the top's build, the tree-stage step was tried on run 30's placed top and partition views
(a scratch copy, stage ``4_1_cts`` alone), and the clock pin slew read at TT with the placement
estimate:

==========================================  ===============  ================  ===============
trial                                       pins over 60 ps  worst pin         balance target
==========================================  ===============  ================  ===============
run 30's step                               43               106.5 ps          723.8 ps
buffers beside dummy-loaded leaves' far     31               122.2 ps (a gate  723.8 ps
registers (reach 40 um)                                      clone of
                                                             u_host_if)
and gate clones split by span (40 um)       8                62.1 ps           716.2 ps
==========================================  ===============  ================  ===============

Run 30's 13 routed pins over the limit hung on a BUFx12f leaf 80 um from its seven registers,
beside the builder's dummy load; the new worst of the first trial was a clone of u_host_if's gate
``_3870_`` driving registers 114 um east of it and a balance buffer 39 um west. Both steps went
into the build; the balance buffers rose from 1,445 to 1,737 in the trial.

The tree stage of run 31 (flow log of ``4_1_cts``)::

    Clock gate clones: 882, for gates of more than 16 registers
    Unit taps: 45, clock nets for the builder: 45
    Partition pins at 459.9 to 461.0 ps (mean 460.4), view insertion 253.8 ps: partition
      registers at 714.2 ps
    Register leaves: 154, 9 made BUFx12f_ASAP7_75t_L, 32 copies for spans over 40 um
    Dummy-loaded leaves with far registers: 26, buffers beside their registers: 29
    Before the balance: 11924 sinks, effective arrival 567.5 to 727.0 ps, mean 638.9 ps
    Balance buffers inserted: 1587
    After the tree: setup -92.1 ps, hold -92.9 ps
    After repair: setup -0.7 ps, hold 8.8 ps

Global routing: 181 slew misses repaired; setup ends at -13.1 ps after its 100 iterations (worst
``u_member3/scan_in[1]``); the hold repair at 20 ps of margin added 2,791 buffers, worst endpoint
+12.9 ps (40 minutes). Detailed routing: 0 violations after 59.7 minutes, 21.9 GB at its peak.
The swap ECO read the extracted routed layout at setup -34.0 ps and hold -54.7 ps by the flow's
constraints (which ask 30 ps more hold at the chain inputs than sign-off) and made 34 swaps,
setup -32.7 ps by the same reading.

Sign-off of the top (``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``), after a
run of its slack and clocks checks alone (``--only slack,clocks``, own folder) had shown that
nothing failed any more under the top's clocks row, which was removed with the levels row::

    SIGNOFF OPEN siu_top (not signed off): 27 passed; open: slack, constrained

    slack        OPEN  output_setup/func/SS -0.9 ps (u_host_if/read_data[8] to host_out_data[8]);
                       hold/func/FF -6.7 ps on 8 endpoints (u_group_pace/lead_out[27] to
                       u_delay_unit2/lead_q[7]; host input port registers -4.1 to -5.7 ps);
                       hold/shift/FF -6.7 ps on 3 endpoints
    clocks       PASS  worst clock pin 48.7 ps at TT (run 30: 102.3 ps on 13 pins)
    levels       PASS  the partition's own run passes
    constrained  OPEN  the receive chains' shift ports, as since run 14

IR drop 0.89%, workload power 346.2 mW at TT. Our figures (``run_figures.sh siu_top``, flow's
SPEF): insertion 784.5 ps at SS and 508.4 ps at FF, registers alone 92.9 / 72.8 ps, with gates
141.4 / 96.1 ps, SRAMs 34.1 ps early at FF and 37.9 ps off target; 8 of 45 checks missed, all
insertion and SRAM. The insertion rose 45 ps from run 30: the tree stage put the partition
registers at 714.2 ps (run 30: 701.6 ps) and the routed partition pins came at 450.2 to 505.6 ps
(run 30: 412.6 to 458.5 ps); the cause in the trunk was not read. Flat: setup -14.0 ps at SS,
hold -15.2 ps at FF, shift hold -7.5 ps at FF, register skew 111.2 ps at SS (15 of 83 checks
missed). Scan shift of the top: 34 of 34 chains; four-state run: pass. Hold buffers
(``runs/hold_buffers_31.rst``) 5.43% and 5.69%; skew schedule 29/31, 40/50 and 54/90 groups met;
port figures 23 of 100 missed. Hand-off and integration tables were not made again on run 31.

.. image:: images/siu_top_clocks31.png
   :width: 640

.. image:: images/siu_top_route31.png
   :width: 640

The flow's pictures of run 31's top: clock nets and routing.
