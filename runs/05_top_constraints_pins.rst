Top placement with bounded scan enable and gathered west pins
=============================================================

This run took the top through placement again with the RTL of one ``reset_pipe`` per member and
the changes that run 03 called for:

- synthesis replaces an inferred clock gate whose enable abc reduced to 1 by a wire (``Clock
  gates: 103 before and 95 after the always-on bypass``);
- the flow SDC bounds ``scan_en`` by ``set_max_delay 8888 -from [get_ports scan_en]``, ten core
  periods to any clock, with hold kept at the launch edge. ``scan_en`` is held at 0 in functional
  mode and changes only between shift and capture on the 10 ns ``scan_clk``. A multicycle was
  tried first on run 03's database, but the crossing bound ``core_clk`` to ``rx_clk*`` (888.8 ps)
  still took the ``scan_en`` pins of the partitions, whose views check them against ``rx_clk``
  (-318.2 ps at ``u_member3/scan_en``), while a ``-from`` port bound overrides it;
- each ``rx_rst_nN`` port gets an input delay on ``rx_clkN``, so that ``check_setup`` sees a
  clocked arrival at the partition's ``rx_rst_n`` setup check, and its 888.8 ps bound still
  applies;
- the 207 west pins sit in a 99 um span around the die's middle at 0.48 um, instead of over the
  whole 406 um edge.

Key lines::

  Clock gates: 103 before and 95 after the always-on bypass
  Scan swap: 15268 flops to SDFH, 95 clock gates on scan_en, 2 flops without a scan twin
  [INFO GPL-1001] Global placement finished at iteration 976
  [INFO GPL-1005] Routability final weighted congestion: 1.0265
  core_clk     setup       -51.1      -1177.0      181
  core_clk     hold         10.0          0.0        0
  rx_clk7      setup       290.1          0.0        0
  PASS  utilization: 7.4% of 158413 um2 free core, band 2% to 52%

``check_setup -unconstrained_endpoints`` reports nothing on this database.

Worst paths
-----------

===========  =========  ===================================================
worst (ps)   endpoints  family
===========  =========  ===================================================
-51.1        4          ``u_host_if/host_out_data`` to ``host_out_data`` ports
-38.9        8          ``host_out_ready`` port to ``u_host_if``
-18.3        643        ``u_delay_unit3/active_q`` inside its delay unit
+2.6         451        ``u_delay_unit7/active_q`` inside its delay unit
+6.9         1          ``u_member_reset`` of member 3 to ``u_member3/core_rst_n``
===========  =========  ===================================================

The reset family is gone: each member's second stage now sits by its partition, and the worst
reset path has 6.9 ps to spare. The worst path of all::

  u_host_if/host_out_data[14]$_DFFE_PP_/QN (SDFHx1)   fanout 2   22.0 fF  283.9 ps slew  162.9 ps
  u_host_if/_3438_/Y (INVx1)                          fanout 1    8.0 fF  161.5 ps slew  179.3 ps
  wire4853/Y (BUFx16f)                                                                    79.2 ps
  data arrival 422.9 ps, required 371.8 ps (490 ps output budget), slack -51.1 ps

The register sits at x = 135 um, pulled east by its read multiplexer, and its x1 output drives
114 um of wire to the inverter by the pin. In ``u_delay_unit3`` the input register ``active_q``
was placed at x = 313 um, beside its source ``u_group_pace/active[3]`` (x = 267 um), and five
buffers (375 ps) carry it back to its loads at x = 650 to 800 um, where it selects the word
index of a compare that enables the 170-bit window registers.

Both are drive and placement effects that the flow leaves until its timing repair after the
tree. One setup repair pass on this database, ahead of any rerun, gave -0.2 ps: 181 endpoints,
8 cells resized and a few buffers. Runs 06 and 07 add that pass after detailed placement.

==========================  =================  ==================
item                        run 03             this run
==========================  =================  ==================
core_clk setup              -389.8 ps          -51.1 ps
core_clk TNS                -1,144,516 ps      -1,177.0 ps
failing endpoints           7,148              181
unconstrained endpoints     120                0
worst rx_clk setup          276.4 ps           290.1 ps
core_clk hold               9.9 ps             10.0 ps
standard cells              n/a                75,676 (10,890.9 um2)
==========================  =================  ==================

Run times
---------

Synthesis 2.0 min, floorplan 1.3 min, global placement 14.9 min, repair 0.9 min, detailed
placement 1.5 min, 21.8 min in all with 8 threads on a loaded machine.

Unchecked
---------

Clocks are ideal, so neither the 330 ps of planned top insertion nor the partitions' own is in
these numbers. The ``scan_en`` bound has no counterpart in the sign-off modes, which hold it at a
constant.
