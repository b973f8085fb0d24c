First top placement
===================

``siu_top`` was placed on the designed floorplan with the partition's views from run 02: die
814.752 x 406.080 um, eight partitions on two rows, 24 SRAMs in the middle band, 71,793 cells and
9,379 um2 of its own logic after synthesis, and 7.4% placed utilization of the free core.

Key lines::

  Top floorplan: partition 183.168 x 92.880 um, die 814.752 x 406.080 um, SRAM rows at y 108.00 and 213.84 um
  Scan swap: 15252 flops to SDFH, 103 clock gates on scan_en, 2 flops without a scan twin
  core_clk     setup      -389.8   -1144516.1     7148
  core_clk     hold          9.9          0.0        0
  rx_clk3      setup       276.4          0.0        0
  Gate endpoints: 120 unconstrained endpoints

Worst paths
-----------

Of the 7,148 failing ``core_clk`` endpoints, 6,940 start at ``scan_en``. The flow SDC gave it a
single-cycle input delay of 0 ps, and its buffer tree runs 1,185 ps to the SE pins of
``u_delay_unit3`` at the east end (worst -389.8 ps at ``read_row_q[2]/SE``). With ``scan_en``
set aside, the families read as follows (same database, reported again for run 05):

===========  =========  ====================================================
worst (ps)   endpoints  family (start point to end instance)
===========  =========  ====================================================
-191.6       1          ``member_rst_n`` register to ``u_member3/core_rst_n``
-189.3       47         ``member_rst_n`` register to ``u_delay_unit3``
-162.8       48         ``member_rst_n`` register to ``u_delay_unit2``
-143.2       144        ``member_rst_n`` register to ``u_delay_unit1``
-120.9       8          ``host_out_ready`` port to ``u_host_if``
-66.8        24         ``u_host_if/host_out_data`` to the ``host_out_data`` ports
-9.8         37         ``member_rst_n`` register to ``u_group_pace``
-7.1         535        ``u_delay_unit7/active_q`` inside its delay unit
===========  =========  ====================================================

Synthesis had merged the reset registers of the top and all members into one flop, whose net
runs from the west end to the far partitions. The host paths come from the west pins being
spread over the whole 406 um edge, which pulled ``host_if`` over 1 to 319 um in x and 100 to
395 um in y (``host_out_data[31]`` is driven by an ``INVx1`` over 202 ps of wire).

Unconstrained endpoints
-----------------------

The gate counted 120 unconstrained endpoints:

- 104 SI pins and the eight ``u_group_pace/behind_q`` D pins. Eight inferred clock gates in
  ``group_pace`` had their enable tied high. Each member's ``lead`` is one element of an
  unpacked array written by its own process, so its enable is a sum of write conditions that
  abc reduces to 1. OpenSTA passes no edge through a gate held on, so the 104 ``lead`` flops had
  no clock. Their QN nets reach ``behind_q`` and, through the location-ordered chains, the SI
  pins of their chain neighbours in the delay units, ``group_pace`` and ``host_if``.
- The eight ``u_memberN/rx_rst_n`` pins. The partition's view turns the recovery check of its
  receive reset synchronizer into a setup check against ``rx_clk``, and ``check_setup`` counts
  a setup check that only an unclocked input reaches as unconstrained, although the path is
  timed against its ``set_max_delay`` (842.9 ps of slack).

The fixes are in run 05.

Run times
---------

Synthesis 2.1 min, floorplan 1.2 min, global placement 10.6 min (10:38 for ``3_3_place_gp``),
repair and detailed placement 2.4 min, with 8 threads.

Unchecked
---------

Hold was repaired only by what placement does, and clocks are ideal. The global placer ended
with ``GPL-0089`` (routability target not reached), and its overflow was not recorded.
