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
