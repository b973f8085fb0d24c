Partition with bounded scan enable and one setup pass
=====================================================

The partition was placed again with the ``scan_en`` bound of run 04 in its flow SDC and with one
setup repair pass after detailed placement. The flow had left all timing repair to the stage
after the clock tree, so placed timing kept weak drivers that the tree stage would size anyway.
The pass runs ``repair_timing -setup`` through the flow's repair procedure, legalizes again and prints the
worst slack before and after it.

Key lines::

  [INFO GPL-1001] Global placement finished at iteration 2179
  [INFO GPL-1005] Routability final weighted congestion: 1.1231
  Setup before repair: -13.6 ps
  [INFO RSZ-0094] Found 5 endpoints with setup violations.
  [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0043] Swapped pins on 1 instances.
  Setup after repair: 5.0 ps
  core_clk     setup          5.0          0.0        0
  core_clk     hold           9.8          0.0        0
  rx_clk       setup        708.1          0.0        0
  rx_clk       hold          37.8          0.0        0
  PASS  utilization: 46.5% of 16421 um2 free core, band 38% to 52%

Worst paths
-----------

With ``scan_en`` bounded, placement alone left four endpoints short (read before detailed
placement, -16.5 ps, TNS -28.7 ps):

===========  =========  ===================================================
worst (ps)   endpoints  family
===========  =========  ===================================================
-16.5        61         ``u_egr_port/out_mark`` to ``u_overwrite``
-7.0         16         ``u_member_cfg/request_address`` to ``u_member_cfg``
+47.7        2          ``u_rs_parity/feedback_high`` inside ``u_rs_parity``
===========  =========  ===================================================

The first family is the pattern entry selection. ``out_mark`` picks the entry, whose enables
are buffered out to 42 and then 26 loads, and a ``BUFx2_SL`` on 28 fF takes 182.8 ps of the
828.6 ps path. After the pass the same family is the worst at +5.0 ps.

==================  ==============  =============  ==============
item                run 04 as run   run 04, bound  this run
==================  ==============  =============  ==============
core_clk setup      -45.9 ps        +7.7 ps        +5.0 ps
core_clk TNS        -8,351.8 ps     0              0
core_clk hold       9.8 ps          9.8 ps         9.8 ps
rx_clk setup        686.2 ps        686.2 ps       708.1 ps
standard cells      44,008          44,008         43,853
cell area           7,646 um2       7,646 um2      7,573.5 um2
utilization         46.6%           46.6%          46.5%
==================  ==============  =============  ==============

The picture ``siu_member_place.png`` in the images folder shows this placement: density in
3 um bins from pale yellow (under a sixth of a bin) to dark red (five sixths and more), with the
large units named at the centre of their cells. ``u_rs_parity`` takes the middle band at lower
density, and ``u_pattern_table`` the dense south half by the egress pins.

Run times
---------

Synthesis 2.1 min, floorplan with repair 1.7 min, macro, taps and grid 0.8 min, global placement
4.5 min, repair 0.6 min, detailed placement with the setup pass 1.1 min, views about 1 min,
12.3 min in all with 8 threads.

Unchecked
---------

Clocks are ideal and the views carry no clock latency. Hold is left to the repair after the tree
(9.8 ps at the slow corner here). The setup pass makes placed slack better than placement alone,
so both numbers are kept above.
