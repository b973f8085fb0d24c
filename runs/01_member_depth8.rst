Partition at pattern table depth 8
==================================

The first flow synthesis of ``siu_member`` kept the pattern table at ``PATTERN_DEPTH`` 8. It came
out at 57,361 cells and 9,427.5 um2 at the slow corner, about 1.8 times the planned size, with
``pattern_table`` and ``rs_parity`` as the largest units.

Placed at the slow corner with the flow SDC, ideal clocks, scan flops, clock gates, 5% derates
and the setup uncertainty in, ``core_clk`` missed:

=========================  ============
item                       value
=========================  ============
cells after synthesis      57,361
area after synthesis       9,427.5 um2
``core_clk`` worst setup   -77.0 ps
``core_clk`` TNS           -8,176.4 ps
failing endpoints          319
=========================  ============

Diagnosis and fix
-----------------

We did not tune placement for this size. The depth was lowered to 4, the accepted depth that
brings the partition nearest its planned size, and the next run (02) is that netlist.

Unchecked
---------

The reports of this run were not kept, so its worst paths are not recorded here, and neither
are its hold slack, utilization or receive clock slack.
