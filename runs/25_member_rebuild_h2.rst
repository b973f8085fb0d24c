The partition rebuilt from nothing with the repairs of run 24
=============================================================

Run 25 built ``siu_member`` from synthesis to GDS with ``make FLOW_THREADS=8 member-final`` at
a83e3c6 (the flow of run 24's trial H2: output port buffers, 100 ps more hold at ``scan_in[3]``,
repairs 20% under the slew limit, signal routes read 15% heavier in the repairs), on a new
machine with an empty build folder, nothing else running beside it but one clean-clone CI run.

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
synthesis                              42,836 cells; 4 minutes
floorplan and placement                17 minutes (global placement 10)
clock tree and repair                  10 minutes; 2 output port buffers (``scan_out[0]``
                                       and ``scan_out[1]``), 9,208 hold buffers
global route                           no overflow, 680,494 um; 25 minutes with its repair:
                                       setup -30.8 ps on 62 endpoints
                                       (``u_pattern_table`` clock gate enable), hold +6.8 ps
                                       (estimates)
detailed route                         0 violations, 581,747 um, 709,861 vias, 88 minutes,
                                       22.3 GB peak
ECO (threshold-voltage swaps)          26 swaps on extracted parasitics: setup -13.1 ps
                                       (14 endpoints), hold -8.7 ps, 5 slew violations
                                       (run 20: 820 swaps, -62.6 ps, 76 slew pins)
fill, final report and GDS             7 minutes; the flow's drop analysis 18.0 mV on VDD
                                       (2.85%)
=====================================  ===================================================

The partition took 2.7 hours from synthesis to GDS.

.. image:: images/siu_member_route25.png
   :width: 640

The flow's picture of the routed partition (all layers).

Sign-off
--------

``make SIGNOFF_MEMBER_CORES=12 signoff-member`` (``signoff run signoff/siu_member.toml -j 12``) on
the final layout. The checks read before this record was written:

- passed: lock, placement, size, design, grid, crossings, parasitics, bench, corners, coverage,
  lvs, constrained, exceptions, sdc;
- failed: structure and equiv, on one fault of the new port-buffer step. ``scan_out[0]``'s net
  bore the port's name, so when the port moved to the buffer's output the written netlist drove
  ``scan_out[0]`` from both the chain and the buffer, a loop through the buffer (structure: one
  loop, one net with drivers that can fight; equiv: ``u_overwrite.out_data[104]``'s next state,
  and the loop only in the final netlist). The step now renames such a net first (d95b2b1); run
  on this run's placed database, the old step writes the loop and the new one does not. The
  partition has not been rebuilt with it;
- failed: clocks, port register skew 46.3 ps at SS against 44.4 ps on 5 of 5,575 port
  registers (it passed in runs 20 and 22);
- open: slack and electrical, with much smaller misses than run 20's layout:

  ==================  ============================  ============================
  check               run 25                        runs 20 and 22
  ==================  ============================  ============================
  setup func SS       -27.9 ps, 22 endpoints,       -62.6 ps, 73 endpoints,
                      0.163 ns in all               1.563 ns in all
  hold func FF        -9.6 ps, 18 endpoints         -0.06 ps, 1 endpoint
  hold shift          -9.6 ps at FF (the same       -52.9 ps at SS from
                      pattern table SI pins)        ``scan_in[3]``
  removal shift       -13.9 ps SS, -12.9 TT,        -37.3 ps SS, -26.7 TT,
                      -9.6 FF                       -19.9 FF
  slew over 0.32 ns   5 pins SS, 4 TT, 3 FF         76, 54 and 73 pins
  ==================  ============================  ============================

  The worst setup now runs from ``core_rst_n`` to a pattern table clock gate enable; the slew
  misses are two placement buffers in the pattern table (0.364 ns).

Our own figures (``make figures-member``): 21 of 27 checks pass, as in run 22. Missed: hold
buffers 8.31% of cell area (under 8%), core_clk skew 218.6 ps at SS and 130.6 ps at FF, rx_clk
skew 132.0 ps at SS, scan_clk skew 291.6 ps at SS and 170.0 ps at FF. Insertion 390.4 ps at SS
(scan_clk 463.4 ps), rx_clk 238.9 ps; SLVT 23.90% of cells (21.05% of area). ``make
scan-sim-member`` on the final database: 4 of 4 chains.

The run ended with ``SIGNOFF FAIL siu_member (not signed off): 19 passed; failed: gatesim, equiv,
rtl, structure, clocks, record; open: slack, electrical`` after 49 minutes. DRC, routing,
power, ir and the mutants passed. rtl failed on the same port-buffer loop as equiv
(``u_overwrite.out_data[104]``), and the gate-level bench on it too: ``core_reset`` with seed 9
got one bit wrong in member 5's frame 7 on the final netlist. ``record`` failed because the run
was made without ``--record`` and its setup and hold moved from run 22's recorded figures by
more than it allows.
