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
