Partition rerun on the current flow
===================================

The partition was placed again because the flow settings it hashes had changed: ``reset_pipe``
joined the kept wrappers, and synthesis now bypasses clock gates whose enable is always on (none
in the partition, ``Clock gates: 180 before and 180 after``). The netlist is the one of run 02,
42,787 cells and 6,798 um2, but the placement is not, and it came out 53 ps worse.

Key lines::

  Partition floorplan: cell area 6797.9 um2, core 181.008 x 90.720 um, die 183.168 x 92.880 um, utilization at synthesis 41.4%
  [INFO GPL-1001] Global placement finished at iteration 2586
  [INFO GPL-1005] Routability final weighted congestion: 1.1198
  core_clk     setup       -45.9      -8351.8      513
  core_clk     hold          9.8          0.0        0
  rx_clk       setup       686.2          0.0        0
  PASS  utilization: 46.6% of 16421 um2 free core, band 38% to 52%

Worst paths
-----------

===========  =========  ===================================
worst (ps)   endpoints  family
===========  =========  ===================================
-45.9        1,747      ``scan_en`` to ``u_pattern_table``
-19.5        153        ``scan_en`` to ``u_ing_port``
-19.4        39         ``scan_en`` to ``u_member_cfg``
-1.7         343        ``scan_en`` to ``u_rx_fifo`` (``rx_clk``)
+7.7         40         ``u_egr_port/out_mark`` to ``u_overwrite``
===========  =========  ===================================

Every failing endpoint is an SE pin. The flow SDC gives ``scan_en`` 400 ps of the core period
as its input delay, and the 9,303 SE pins (flops and clock gates) are reached by the buffers of
repair, five deep, with a ``BUFx3`` on 32 loads at the end (125 ps slew, 68.5 ps of setup at
SE). This family decides the partition's slack, and it moves with each placement.

Fix
---

``scan_en`` is a static signal in functional mode, where the sign-off SDC holds it at 0, and it
changes only between shift and capture on the 10 ns ``scan_clk``. The flow SDC now bounds it by
``set_max_delay 8888 -from [get_ports scan_en]``, ten core periods, to any clock. Hold from
``scan_en`` stays checked at the launch edge. The top's flow SDC does the same (run 05).

Read again on this placement with the new SDC, before any rerun:

==================  ===============  ===============
item                flow SDC as run  ``scan_en`` bound
==================  ===============  ===============
core_clk setup      -45.9 ps         +7.7 ps
core_clk TNS        -8,351.8 ps      0
failing endpoints   513              0
worst family        ``scan_en``      ``u_egr_port/out_mark`` to ``u_overwrite``
==================  ===============  ===============

Run times
---------

Synthesis 2.1 min, floorplan with repair 2.1 min, macro, taps and grid 0.8 min, global placement
4.6 min, repair 0.6 min, detailed placement 0.7 min, views 1 min, 12.5 min in all with 8 threads.
Placed: 44,008 standard cells, 7,646 um2.

Unchecked
---------

Clocks are ideal. The time that ``scan_en`` needs between the last shift and the capture edge
is not checked by the sign-off modes, which hold it at a constant, so the bound above is the
only check it gets.
