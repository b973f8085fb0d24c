Both levels rebuilt with the mended port-buffer step
====================================================

Run 26 built ``siu_member`` from synthesis to GDS with ``make FLOW_THREADS=8 member-final`` at
777dde2, on a new machine with an empty build folder. Its flow is run 25's but for the port-buffer
step after the tree, which now renames a net that bears its port's name before the port moves to
the buffer's output (d95b2b1). One clean-clone CI run went beside it for its first 50 minutes.

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
synthesis                              42,836 cells; 2 minutes
floorplan and placement                7 minutes (global placement 4)
clock tree and repair                  5 minutes; 2 output port buffers (``scan_out[0]``,
                                       taken from ``port_scan_out_0__in``, and
                                       ``scan_out[1]``), 9,208 hold buffers
global route                           no overflow; 12 minutes with its repair: setup
                                       -26.0 ps on 68 endpoints (``u_pattern_table`` clock
                                       gate enable), hold met with 165 buffers (estimates)
detailed route                         0 violations after eight passes (23,850 after the
                                       first), 581,621 um, 709,217 vias, 38 minutes,
                                       22.2 GB peak
ECO (threshold-voltage swaps)          29 swaps on extracted parasitics: setup from -23.9 to
                                       -13.4 ps, hold -1.8 ps, no slew violation
fill, final report and GDS             the flow's drop analysis 17.9 mV on VDD (2.84%),
                                       18.4 mV on VSS
=====================================  ===================================================

The partition took 1 hour 45 minutes from synthesis to GDS (run 25 took 2.7 hours on a slower
machine). Its final layout has 56,635 cells besides fill and taps, 8,813.2 um2 of cell area in a
core of 16,421 um2 (53.7%).

.. image:: images/siu_member_route26.png
   :width: 640

The flow's picture of the routed partition (all layers).

Sign-off
--------

``signoff run signoff/siu_member.toml -j 7 --record --out build/signoff-full/siu_member`` on the
final layout, beside the top's build, 33 minutes. Its first verdict line read ``SIGNOFF FAIL
siu_member (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, clocks,
electrical, record; open: slack``. Each of the seven failed only on its own row in
``signoff/pending``: the check found nothing under the row and asks for its removal. Those rows
are removed, so:

- structure, equiv, rtl and the gate-level bench pass with the mended port buffer (run 25 failed
  them on the loop through ``scan_out[0]``'s buffer);
- electrical passes: no pin over the slew limit in any mode or corner (run 25: 5 pins at SS);
- clocks passes, port register skew included (run 25: 46.3 ps against 44.4 ps);
- record passes: the run wrote its figures to ``runs/signoff.csv``.

The same command ran again, whole, after those rows were removed and the ``core_reset`` test
was made to read every pattern table register after the reset (c4ccafd), 37 minutes: ``SIGNOFF
OPEN siu_member (not signed off): 25 passed; open: slack``, with the same slack figures; the
mutants passed with no survivor listed, and the gate-level bench passed 22 of 22 items. This is
the report that the top's sign-off reads.

DRC (38 of 190 windows), LVS by tracing, routing, parasitics, power, IR drop, crossings, grid,
placement, corners, sdc, constrained, exceptions, the bench, coverage and the mutants passed.

Slack stays open, smaller than in run 25:

==================  ============================  ============================
check               run 26                        run 25
==================  ============================  ============================
setup func SS       -24.7 ps, 22 endpoints,       -27.9 ps, 22 endpoints,
                    0.202 ns in all               0.163 ns in all
recovery func SS    -5.2 ps, 2 of 8 endpoints     met
hold func FF        -0.7 ps, 1 endpoint           -9.6 ps, 18 endpoints
hold shift FF       -0.7 ps, 1 endpoint           -9.6 ps
removal shift       -13.6 ps SS, -12.9 TT,        -13.9 ps SS, -12.9 TT,
                    -11.4 FF                      -9.6 FF
==================  ============================  ============================

- Setup: ``core_rst_n`` into the enables of the pattern table's clock gates (``_24284_/ENA``
  worst). The reset enters every register's enable in the table (``clear | entry_write & ...``),
  so the port fans out to hundreds of gate enables, which the tree clocks earlier than the
  registers, within the port's budget of 400 ps.
- Recovery: ``core_rst_n`` to the reset pin of ``u_member_resets/u_core_reset_rx_sync``, the
  core reset's synchronizer on the receive side.
- Hold: ``u_aligner/coarse[12]`` to a pattern table SI pin (one endpoint, both modes).
- Removal in shift: ``u_rx_reset_core_sync``'s output to ``u_core_side_rx_sync``'s reset pin,
  both clocked by ``scan_clk`` in shift.

The worst paths are in the run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``.

Our own figures (``make figures-member``) on the final layout: 21 of 27 checks pass, as in run
25. Missed: hold buffers 8.30% of cell area (under 8%), core_clk skew 206.6 ps at SS and 124.0
ps at FF, rx_clk skew 132.3 ps at SS, scan_clk skew 293.2 ps at SS and 170.2 ps at FF. Insertion
376.8 ps at SS and 225.7 ps at FF (limit 595), rx_clk 239.2 ps at SS (limit 350), scan_clk 463.4
ps at SS; SLVT 23.80% of cells (20.97% of area). ``make scan-sim-member`` on the final database:
4 of 4 chains (2,558, 2,559, 2,559 and 1,448 flops).

Top
---

The top was built from elaboration on run 26's partition views (written from its finished layout,
one corner a session) with ``make FLOW_THREADS=8 ABSTRACT_STAGE=6_final top-final`` at 4e4f198,
which adds only ``SLEW_MARGIN = 20`` to the top's stages from the tree on (run 22's routed top had
8 pins over the slew limit at SS). The partition's sign-off ran beside it.

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
synthesis                              46,608 cells; 1 minute
global placement                       10 minutes
clock tree, balance, restitch,         12 minutes; 351 gate clones, 11 unit taps, the
repair                                 views' clock tree path 320.3 ps, sinks before the
                                       balance at 286.3 to 1,062.1 ps, balance target
                                       1,062.1 ps with 1,878 buffers (run 22: 1,005.6 ps);
                                       1,145 leaf changes along the chains; after repair
                                       setup -123.7 ps, hold -22.3 ps, 9,878 hold buffers
global route                           951,174 um, no overflow; 19 minutes with its bounded
                                       repair: setup -127.4 ps at a ``u_host_if`` clock
                                       gate clone's enable; hold -39.4 ps at
                                       ``u_host_if/state[2]``'s D with 965 more buffers
detailed route                         0 violations after seven passes (17,087 after the
                                       first), 831,345 um, 633,762 vias, 54 minutes, 21.7 GB
fill, final report and GDS             13 minutes; the flow's drop analysis 6.4 mV on VDD
                                       (1.02%)
=====================================  ===================================================

The top took 1 hour 20 minutes from elaboration to GDS (run 22: 4.0 hours on a slower machine).
Its final layout has 66,305 cells besides fill and taps, 32 of them macros (24 SRAMs, eight
partitions).

.. image:: images/siu_top_route26.png
   :width: 640

The flow's placement picture of the routed top: the partitions along the north and south edges,
the delay units' SRAMs and logic in the middle band, ``u_host_if`` and ``u_group_pace`` in the
dense cluster left of centre.

.. image:: images/siu_top_clocks26.png
   :width: 640

The flow's picture of the top's clock nets: from ``core_clk`` on the west edge to the root mux
and the unit taps near the centre, and out to the delay units.

Our own figures (``make figures-top``, the flow's SPEF, the partition's final views): 31 of 45
checks pass, as in run 22.

=======================================  ====================  ====================
figure                                   SS                    FF
=======================================  ====================  ====================
core_clk insertion (limit 595 ps)        1,058.3 ps            630.5 ps
core_clk skew, registers and gates       231.9 ps (211.6 ps    113.9 ps (92.4 ps
(limit 100 ps)                           registers alone)      registers alone)
scan_clk insertion in shift              1,076.2 ps            640.9 ps
SRAM clock from its target (15 ps)       65.1 ps               23.8 ps
SRAM clock early at FF (at least 45 ps)                        28.3 ps
hold buffers, share of cell area         8.66% (under 10%)
SLVT share, cells (area)                 7.77% (6.41%)
=======================================  ====================  ====================

``make scan-sim-top`` on the routed top with every partition expanded: 34 of 34 chains, 315
seconds. ``make xprop``: the four-state run passes (no control output unknown after reset; 1,831
host responses).

Flat timing (``make figures-flat``: both final netlists, every copy's SPEF, in OpenSTA):

==================  ============================  ============================
check               SS                            FF
==================  ============================  ============================
setup func          -160.8 ps, 147 of 179,719     +73.9 ps
                    endpoints
hold func           -62.6 ps, 88 endpoints        -27.9 ps, 74 endpoints
hold shift          -51.6 ps, 21 endpoints        -23.7 ps, 23 endpoints
core_clk insertion  1,071.3 ps                    656.9 ps
core_clk skew       302.1 ps (225.3 ps            155.6 ps (118.8 ps
                    registers alone)              registers alone)
scan_clk insertion  1,175.5 ps (skew 388.5 ps)    713.5 ps (skew 201.7 ps)
==================  ============================  ============================

Review finding R6 (shift hold at FF at the top and flat) is missed by 23.7 ps flat. In shift
104,723 of 179,711 endpoints have no timing check, as in run 19.

Top sign-off
------------

``signoff run signoff/siu_top.toml -j 10 --record -D member_views=build/flow/siu_member/results/asap7/siu_member/base
--out build/signoff-full/siu_top`` on the final layout, 89 minutes: ``SIGNOFF FAIL siu_top (not
signed off): 23 passed; failed: ir, electrical; open: slack, clocks, constrained, levels``.

- ir fails: drop on VDD 2.18% (15.3 mV) against 2%, at (512.7, 139.6) um in the middle band,
  with ideal supplies on the 77 M7 pin shapes; VSS passes. Run 22's ir result was never read, so
  this is the first reading of it at the top.
- electrical failed only on its row in ``signoff/pending``: with the top's slew margin no pin is
  over the slew limit in any mode or corner (run 22: 8 pins at SS). The row is removed.
- slack: func setup -87.6 ps at SS on 38 of 28,757 endpoints (``u_cfg_fanout``'s
  ``cfg_wdata[15]`` register into ``u_member3``'s pin), func hold -51.6 ps at SS (49 endpoints,
  ``u_delay_unit2/word_locked`` into ``u_group_pace/locked[2]``), -35.5 ps at TT, -33.1 ps at FF
  (``host_in_last`` into ``u_host_if/state[2]``); shift hold -51.6, -35.5 and -23.7 ps.
- clocks: clock pin slew 190.0 ps at TT against 60 ps on 152 of 11,174 pins, and port register
  skew 46.3 ps against 44.4 ps on 5 of 117 port registers (``u_host_if/host_in_ready``).
- constrained: the receive chains' ``scan_in`` and ``scan_out`` pins in shift, as in run 14.
- levels: the partition's own run is open.

DRC (258 rules), LVS by tracing, routing (0 violations, 0 opens of 73,240 nets), structure,
equivalence, RTL match, crossings, coverage (100% of lines, 99.7% of branches), the mutants (90%
of all and 85% of control mutants; the six survivors of ``runs/function_checks.rst``), the bench
(23 of 23 items), the gate-level bench (22 of 22), power, grid, placement, corners, parasitics,
sdc, macros and exceptions passed.

Clock pin slew, read on the final database
-------------------------------------------

The flow's database was read for the cause of the 152 slow clock pins, with the slow corner's
views and the flow's SPEF (a script of ours, not committed): 310 register clock pins are over
60 ps at SS, and 222 of them hang on three balance buffers that each drive 69 to 92 registers
of ``u_delay_unit3`` or ``u_delay_unit7`` with no tree below. Those two delay units' taps (unit
taps 1 and 5) were cloned by the tree builder itself before it built anything: it clones a
clock net's driver for each group of sinks that a long Steiner edge parts from the rest, and
leaves the driver with the group nearest to it, here a single sink, so it then skips the tap's
net ("has 1 sinks"). The clones' nets are not among the nets that the flow hands it, so they get
no tree, and the balance later puts one BUFx12f in front of each group that needs the same
delay. The builder leaves a fixed driver alone, so fixing the taps in place before the tree
should prevent this. Further slow pins hang on leaf buffers far from their registers (the
builder's leaf for ``u_host_if``'s tap, 129.8 um from its nine registers by the west edge) and
on buffers that the repair after the balance put on long balance-chain nets by wire length.
