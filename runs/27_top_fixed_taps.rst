The top with its unit taps fixed for the tree builder
=====================================================

Run 27 builds the top again from the clock tree on, on run 26's placement and partition views,
with one change: the unit taps are set LOCKED before ``clock_tree_synthesis`` and PLACED again
right after it (``siu_top_pre_cts.tcl``, ``siu_top_post_cts.tcl``). In run 26 the builder had
cloned the taps of ``u_delay_unit3`` and ``u_delay_unit7`` (``clone_1_clkunit_tap_1`` and the
like), left each tap a single sink and skipped its net (two CTS-0041 warnings), and built no tree
below the clones, whose nets are not among those the flow hands it; 222 registers then hung on
single balance buffers (``runs/26_both_levels.rst``). The builder leaves a fixed driver alone.

Before the build, the change was tried in a scratch session on run 26's placed database (the
level's hooks, then the builder with the flow's arguments): no clone, no CTS-0041 warning, and no
clock net with more than 40 register loads and no tree, where the unchanged hooks gave two such
nets of 167 registers each.

Command: ``make FLOW_THREADS=8 ABSTRACT_STAGE=6_final top-final`` with the change in the working
tree (the stages up to placement were run 26's, whose inputs did not change).

=====================================  ============================  ============================
figure (flow's estimates)              run 26                        run 27
=====================================  ============================  ============================
CTS-0041 (net with one sink skipped)   2                             0
sinks before the balance               286.3 to 1,062.1 ps           374.7 to 947.5 ps
balance target at SS                   1,062.1 ps                    947.5 ps
balance buffers                        1,878                         1,436
after the tree's repair                setup -123.7 ps,              setup -85.0 ps,
                                       hold -22.3 ps                 hold -14.4 ps
hold buffers after the tree            9,878                         7,954
global route, after its repair         setup -127.4 ps,              setup -105.2 ps,
                                       hold -39.4 ps, 965 buffers    hold -30.6 ps, 623 buffers
global route wire length               951,174 um                    964,029 um
=====================================  ============================  ============================

The tree and its repair took 7 minutes, global routing 13, with no overflow. The worst setup
endpoint at global routing is still a ``u_host_if`` clock gate clone's enable, and the worst hold
``u_host_if``'s state register.

Routing and finishing
---------------------

Detailed routing ended with 0 violations after eight passes (16,574 after the first), 843,263 um
and 638,016 vias, in 48 minutes (run 26: 831,345 um, 54 minutes); the final report took 10
minutes, and the flow's drop analysis read 3.0 mV on VDD (0.48%; run 26: 6.4 mV, 1.02%).

Our own figures (``make figures-top``, the flow's SPEF, the partition's final views): 33 of 45
checks pass (31 in run 26).

=======================================  ====================  ====================
figure                                   run 27                run 26
=======================================  ====================  ====================
core_clk insertion at SS (limit 595 ps)  905.1 ps              1,058.3 ps
core_clk insertion at FF                 548.3 ps (passes)     630.5 ps
core_clk skew at SS, registers and       221.1 ps (206.8 ps    231.9 ps (211.6 ps
gates (limit 100 ps)                     registers alone)      registers alone)
core_clk skew at FF                      111.5 ps (105.7 ps)   113.9 ps (92.4 ps)
scan_clk insertion in shift, SS and FF   921.3 and 557.9 ps    1,076.2 and 640.9 ps
SRAM clock from its target, SS and FF    68.1 and 29.9 ps      65.1 and 23.8 ps
SRAM clock early at FF (at least 45 ps)  26.8 ps               28.3 ps
hold buffers, share of cell area         9.15% (under 10%)     8.66%
SLVT share, cells (area)                 7.53% (6.16%)         7.77% (6.41%)
=======================================  ====================  ====================

.. image:: images/siu_top_clocks27.png
   :width: 640

The flow's picture of run 27's clock nets: each delay unit now has its own branch from the unit
taps near the centre (compare run 26's picture in ``runs/26_both_levels.rst``).

Scan shift and flat timing
--------------------------

``make scan-sim-top`` on the routed top with every partition expanded: 34 of 34 chains, 321
seconds. Flat timing (``make figures-flat``, both final netlists, every copy's SPEF):

==================  ============================  ============================
check               run 27                        run 26
==================  ============================  ============================
setup func SS       -199.1 ps, 34 endpoints,      -160.8 ps, 147 endpoints,
                    1.33 ns in all                4.74 ns in all
setup func FF       +91.2 ps                      +73.9 ps
hold func SS        -36.1 ps, 80 endpoints        -62.6 ps, 88 endpoints
hold func FF        -24.3 ps, 187 endpoints       -27.9 ps, 74 endpoints
hold shift SS       -28.6 ps, 22 endpoints        -51.6 ps, 21 endpoints
hold shift FF       -19.7 ps, 20 endpoints        -23.7 ps, 23 endpoints
core_clk            932.4 ps SS, 611.9 ps FF;     1,071.3 ps SS, 656.9 ps FF;
                    skew 278.9 and 189.0 ps       skew 302.1 and 155.6 ps
SRAM early at FF    50.8 ps (passes)              35.6 ps
==================  ============================  ============================

The worst flat setup paths run from ``u_cfg_fanout``'s ``cfg_wdata`` registers into the partitions'
``u_member_cfg/table_wdata`` registers (``u_member7``, ``u_member3``). Review finding R6 (shift
hold at FF) is missed by 19.7 ps flat.

Sign-off
--------

``signoff run signoff/siu_top.toml -j 12 -D member_views=build/flow/siu_member/results/asap7/siu_member/base
--out build/signoff-run27/siu_top`` on the final layout, without ``--record``, 75 minutes:
``SIGNOFF FAIL siu_top (not signed off): 23 passed; failed: ir, electrical, record; open: slack,
clocks, constrained, levels``.

- ir failed only on its row in ``signoff/pending``: the drop is within 2% on both supplies now
  (run 26: 2.18% on VDD). The row is removed.
- electrical: one pin at 0.3265 ns at SS against 0.32 ns (``u_delay_unit2/_7823_/Y``), in both
  modes; a new row.
- record: the run was made without ``--record``, and its setup (-58.7 ps) moved from run 26's
  recorded -87.6 ps by more than the 17.8 ps allowed.
- slack: func setup -58.7 ps at SS on 18 endpoints, 0.443 ns in all (``host_out_ready`` into
  ``u_host_if``'s clock gate enable; run 26: -87.6 ps on 38, 1.498 ns); func hold -43.6 ps at SS,
  -22.4 ps at TT, -18.9 ps at FF; shift hold -37.3, -22.4 and -16.5 ps.
- clocks: clock pin slew 157.7 ps at TT on 104 pins (run 26: 190.0 ps on 152); port register
  skew now passes.
- constrained and levels: as in run 26.

DRC (673 of 3,362 windows), LVS by tracing, routing, the mutants, the bench, the gate-level
bench, equivalence, RTL match, coverage and the rest passed.

Its slack figures were then recorded with ``signoff run signoff/siu_top.toml -j 12 --only
parasitics,slack --record`` (the same slack, SIGNOFF PARTIAL), which renews setup and hold in
``runs/signoff.csv``; the other recorded figures of the top remain run 26's.

After run 27 the step was simplified without a change of behaviour: the taps are listed as they
are made rather than found again by name. The same scratch session on run 26's placed database
then gave 11 taps, no clone and no clock net left without a tree; the top has not been routed
with the simplified step.

.. image:: images/siu_top_route27.png
   :width: 640

The flow's placement picture of run 27's routed top.
