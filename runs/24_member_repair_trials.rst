Partition trials: port buffers, the shift budget at scan_in[3], slew margin and heavier wire estimates
=====================================================================================================

Run 20's partition (run 17's layout with the threshold-voltage ECO) was open on setup (-62.6 ps at
SS after the swaps, -116.3 ps before them), on shift hold at ``scan_in[3]`` (-52.9 ps at SS),
on removal at the receive-side reset synchronizers (-37.3 ps at SS), on slew (76 pins at SS,
0.342 ns) and on ``scan_out[1]``, which had no port buffer. Two trials rebuilt the partition from
run 17's placement (the same placement as runs 17, 20 and 22) to global routing, in folders of
their own with 3 and 4 threads while run 22 was built. Neither was routed in detail: H's detailed
routing was stopped 35 minutes in (19.5 GB) so that the top's routing of run 22 kept its memory,
and H2's, started once that had ended, was stopped 25 minutes in when run 22's flat timing and
sign-off runs left 2 GB free. They are judged at global routing.

The changes
-----------

H (``siu_member_post_cts.tcl``, ``sdc/siu_member_flow_post_cts.sdc``, ``SLEW_MARGIN``):

- every output port not driven by a buffer alone gets a BUFx4f at the port before the repair
  after the tree: ``scan_out[1]`` (fed by a pattern table flop that also drives two cells) and
  ``scan_out[0]`` (its repair buffer also fed one cell);
- the repair after the tree keeps 100 ps more hold at ``scan_in[3]``: the flow's functional SDC
  times that port against ``rx_clk``, while in shift the receive flops take the scan clock
  through the core tree and the receive clock mux, later than the mean arrival that the shift
  budget counts from;
- repairs aim 20% under the slew limit.

H2: H, and the repairs after the tree and after global routing estimate signal wires with the
platform's layer resistance and capacitance times 1.15 (``rc_scale.tcl``, ``SIGNAL_RC_SCALE``).

Why 1.15
--------

``scripts/probe`` timed run 17's partition with the functional SDC at SS, once on its global
routes as the platform estimates them (5_1_grt) and once with the extracted SPEF of its routed
database: the same path from ``u_egr_port/out_mark[2]`` into ``u_overwrite/out_data[61]`` read
-34.2 ps against -111.5 ps. Every stage was slower extracted: the buffer tree that takes
``out_mark`` to some 600 mux selects of the pattern table gained 80 ps, the last BUFx5 alone
from 152.8 to 183.1 ps, with 10 to 27% more load on its nets. Scaling the platform's values
for M2 to M7 on the same global routes:

=====================  ===========  ===============
resistance and cap     worst setup  total negative
=====================  ===========  ===============
platform (1.0, 1.0)    -36.0 ps     -0.74 ns
1.1, 1.1               -83.2 ps     -5.16 ns
1.15, 1.15             -109.4 ps    -10.08 ns
1.2, 1.2               -136.3 ps    -17.38 ns
1.3, 1.0               -121.7 ps    -22.34 ns
1.0, 1.3               -93.6 ps     -4.91 ns
extracted (SPEF)       -116.3 ps    -7.46 ns
=====================  ===========  ===============

1.15 on both matches the worst path and overstates the total a little, which the repair can
afford.

Results at global routing
-------------------------

All read with ``scripts/probe`` on the global-route database, functional SDC, SS:

=================================  =============  ==============  ==============================
                                   run 17         H               H2
=================================  =============  ==============  ==============================
worst setup, routes x 1.15         -109.4 ps      -73.4 ps        -54.0 ps
total negative slack, x 1.15       -10.08 ns      -5.21 ns        -0.60 ns
worst setup, platform estimate     -36.0 ps       -5.7 ps         +0.7 ps
shift removal at u_core_side_      (-37.3 ps      -6.4 ps SS,     -15.6 ps SS, -12.2 ps FF
rx_sync (shift SDC)                signed off)    -14.0 ps FF
scan_in[3] hold, functional SDC    met            257.5 ps        257.2 ps
output ports without a buffer      1              0               0
cells, area                        56,195,        56,296,         56,649, 8,814.3 um2
                                   8,755.2 um2    8,768.5 um2
SLVT share of cells (of area)      23.52%         23.54%          23.85% (21.01%)
                                   (20.71%)       (20.73%)
=================================  =============  ==============  ==============================

H2's own repair after global routing ended at -30.8 ps on 62 endpoints (scaled estimate),
before its hold repair; hold after it +6.8 ps. The last slew repair left two placement buffers
of the pattern table over 0.32 ns at SS by the platform's estimate (0.338 ns), and the removal
misses at the receive-side reset synchronizers in shift are not addressed by either trial: in
functional mode those paths cross from ``core_clk`` to ``rx_clk`` and their hold is cut, so the
flow does not see them.

What is kept
------------

H2's settings are the partition's defaults from this run on (``siu_member/backend.mk``), judged
at global routing only. The partition that runs 20 and 22 signed off was built without them, so
a build from this flow rebuilds the partition from its clock tree and the top from synthesis.
Not yet known: whether the routed and extracted partition keeps H2's gain, and its slew and shift
figures after routing.
