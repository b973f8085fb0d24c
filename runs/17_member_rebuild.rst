Partition rebuilt from committed files, its ECO trial, and its whole sign-off run
=================================================================================

The build folder was lost with the machine, so the partition was built again from RTL to GDS by
``make member-final`` (8 threads) on the committed files of 1efd612, whose tree step takes out
the delay chain that the tree builder puts on the receive clock mux's ``core_clk`` input (run 13
took it out only in the ECO, which could not be routed). The timing ECO was then tried with its
new routing (``MEMBER_ECO=1``, eco_route.tcl of 3672cd5), stopped, and the routed database went
to fill and GDS without it (``MEMBER_ECO=0``). The result was judged by ``signoff run
signoff/siu_member.toml -j 8 --record``.

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
synthesis                              3.9 min
floorplan, global and detailed place   13 min
tree, after the tree                   setup -193.9 ps, hold -67.6 ps (flow's timing, SS)
tree, after repair                     setup +10.6 ps, hold +9.0 ps, 9,380 hold buffers
                                       (the same as run 13: the chain is used in shift only)
global route                           680,151 um, no overflow, 16 min with repair
detailed route                         0 violations, 99 min beside the top's flow
fill, final report and GDS             6 min
=====================================  ===================================================

The flow's own drop analysis read 17.2 mV worst on VDD (2.7% of 0.63 V).

Layout
------

.. image:: images/siu_member_route17.png
   :width: 640

Routed partition before fill, cell density in 3 um bins: the receive FIFO along the north edge,
the parity generator in the middle band and the pattern table along the south edge. Die
183.168 x 92.880 um, core 181.008 x 90.720 um, unchanged.

Timing ECO trial
----------------

The ECO read the extracted SPEF (``Routed: setup -116.3 ps, hold 0.7 ps, slew violations 79``),
inserted 21 slew buffers, took setup to -3.6 ps (8 endpoints; 290 cells resized, 24 cloned, 2
buffers) and inserted 31 hold buffers. Its routing of the 674 changed nets stopped on the same
pin as in run 13::

  [ERROR DRT-1231] Pin u_overwrite/out_data\[52\]$_DFFE_PP_/SE does not have access point
  Attempt 1 stopped (DRT-1231) on 1 cells without pin access: u_overwrite/out_data\[52\]$_DFFE_PP_; 5 nets lose their wires

The second attempt passed that pin, but its first pass ended with 13,584 violations and its
second with 5,803, far from an incremental repair; it was stopped after 45 minutes to leave time
for sign-off. Why so many nets break is not known yet; the resized cells' new pin shapes under
wires that were not taken off are the first suspect. The ECO stays out (``MEMBER_ECO=0``).

Sign-off
--------

The whole run took 66 minutes with 8 cores and ended::

  SIGNOFF OPEN siu_member (not signed off): 24 passed; open: slack, electrical; not applicable:
  frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lock, placement, size, structure, design, grid, parasitics, corners, equivalence, LVS,
crossings, routing, bench, constraints, exceptions, clocks, SDC, coverage, power, IR drop, DRC
(38 of 190 windows; 16,895 markers in 14 rules that stock blocks break too, not judged), RTL
match, mutants (one control survivor: ``u_pattern_table.clear`` stuck at 0) and the gate-level
bench pass. Sign-off's figures: 42,836 synthesized cells, cell area 8,755.2 um2, wire 580,100
um, 16.91 mW, 37,297 timed endpoints.

Worst slack by mode and corner:

=====  ======  ==========  ==========  ===================  ================================
mode   corner  setup       hold        recovery / removal   misses
=====  ======  ==========  ==========  ===================  ================================
func   SS      -116.3 ps   met         met                  setup 215 of 18,431
func   TT      met         met         met
func   FF      met         -0.06 ps    met                  hold 1
shift  SS      met         -52.9 ps    removal -37.3 ps     hold 1, removal 4
shift  TT      met         -43.2 ps    removal -26.7 ps     hold 1, removal 4
shift  FF      met         -41.6 ps    removal -19.9 ps     hold 2, removal 4
=====  ======  ==========  ==========  ===================  ================================

The setup misses run from ``u_egr_port``'s ``out_mark`` register through the pattern table's
entry selection, a chain of high-fanout buffers (a BUFx5 driving 28 loads takes 169 ps), into
``u_overwrite``'s output register, whose gated clock arrives 55 ps before the launching one.
The shift misses, -367.3 ps hold and -352.1 ps removal in run 13, are now -52.9 and -37.3 ps:
``scan_in[3]`` into the receive FIFO's first chain flop, and ``core_rst_n`` into the receive-side
reset synchronizer. Slew is over 0.32 ns on 79 pins at SS (119 in run 13; worst 0.342 ns at a
pattern table register's D), and ``scan_out[1]`` still has no port buffer.

Own figures on the routed database (``scripts/figures/run_figures.sh siu_member``, SPEF, 3 min
48 s)::

  mode   corner clock       skew_ps  reg_skew insertion  reg_mean
  func   slow   core_clk      205.6      84.4     381.8     341.1
  func   slow   rx_clk        130.8      62.5     236.8     225.2
  func   fast   core_clk      118.6      51.0     226.2     199.1
  func   fast   rx_clk         76.6      34.9     136.3     129.2
  shift  slow   scan_clk      287.7     166.5     463.9     358.8
  shift  fast   scan_clk      167.0      99.4     274.6     210.0

  hold_buffer_area      8.22 %   (9,868 buffers; under 8: missed)
  slvt_count           23.52 %   (at most 32)
  slvt_area            20.71 %

Scan shift of the routed partition (``make scan-sim-member`` on this run's final database,
125 s): all four chains pass (2,558, 2,559, 2,559 core and 1,448 receive stages).

What it decided
---------------

- Taking the receive mux's delay chain out in the tree step works without the ECO: scan_clk
  insertion fell from 797 to 464 ps at SS, its skew from 623 to 288 ps, and the shift misses
  from -367 to -53 ps, with functional timing unchanged.
- The ECO's repair reaches -3.6 ps of setup, but its routing is still not incremental. The next
  step is to find which untouched nets break (the violations report of the second pass) before
  trying again.
- Functional setup at SS (-116 ps) is the partition's largest miss; the pattern table's entry
  selection needs a pipeline-free fix in placement or repair (its select nets fan out to
  hundreds of loads), since the RTL is frozen.
