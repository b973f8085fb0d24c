Partition at pattern table depth 4
==================================

With ``PATTERN_DEPTH`` 4 the partition has 42,787 cells and 6,798 um2 after synthesis. The
floorplan sizes its core from that area with 25% growth and 52% final utilization, which gives
a core of 181.008 x 90.720 um (die 183.168 x 92.880 um).

Key lines::

  Partition floorplan: cell area 6797.9 um2, core 181.008 x 90.720 um, die 183.168 x 92.880 um, utilization at synthesis 41.4%
  Scan swap: 9124 flops to SDFH, 179 clock gates on scan_en, 8 flops without a scan twin
  core_clk     setup          7.0          0.0        0
  core_clk     hold           6.1          0.0        0
  rx_clk       setup        710.4          0.0        0
  rx_clk       hold          37.7          0.0        0

==================  ===================  ===================
item                depth 8 (run 01)     depth 4 (this run)
==================  ===================  ===================
cells               57,361               42,787
area                9,427.5 um2          6,798 um2
core_clk setup      -77.0 ps             +7.0 ps
core_clk TNS        -8,176.4 ps          0
failing endpoints   319                  0
placed utilization  n/a                  46.5%
==================  ===================  ===================

The partition meets its target with room to spare on the receive side. Its LEF and slow and fast
Liberty views are written from this placed database for the top.

Unchecked
---------

Clocks are ideal, so the 220 ps of planned partition insertion is not in these numbers, and the
views carry no clock latency either. The path list of this run was not kept.
