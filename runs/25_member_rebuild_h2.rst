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

Its whole sign-off run (``make SIGNOFF_MEMBER_CORES=12 signoff-member``) was started on the
final layout; its result is not in this record.
