Plinth-SIU integration notes
============================

``siu_top`` is the FlexO group skew impairment unit of the tester, one hard block for the chip's
die. It holds eight copies (``u_member0`` to ``u_member7``) of the hardened partition
``siu_member``, 24 SRAMs and the top's own logic, and it is handed off as one macro with its own
views. These notes are for the chip team that places it. The ports, registers and packet format
are in the interface note (Plinth-SIU interface), and the structure in the plan (Plinth-SIU plan).

Most figures below are tables that our scripts generate from the final databases, and each table
names the run that made its database. They are refreshed with every new final run, so the text
around them gives rules and limits and leaves the figures to the tables. The tables in this
version come from run 35 (both levels). The top that is signed off is run 37's, run 35's routed
top whose ECO also trims the partition clock pins by threshold-voltage swaps of the trunk's
buffers; the tables were not generated again from it, so its clock arrivals differ from theirs by
up to 18 ps at the partition pins (``runs/37_clock_trim_on_run35.rst``).

Outline and placement
---------------------

.. include:: ../runs/integration/outline.rst

Members 0 to 3 sit along the north edge (R0) and 4 to 7 along the south edge (MX), so each
partition's outer edge faces its PHYs. The middle band holds the SRAMs, each member's three next
to its delay unit, and the west end holds ``u_host_if``, ``u_cfg_fanout`` and the root clock mux.
The block routes on M1 to M7. A partition routes on M1 to M6 and takes its supplies on M6.

Pins
----

The pin map is written from the final database by ``scripts/handoff/pin_map.tcl``, so it is the
layout's own. Each member's ``rx_*`` and ``tx_*`` pins lie on the edge above or below its
partition, ingress on the left half and egress on the right half of that stretch. The clock,
reset, host and scan pins are on the west edge.

.. include:: ../runs/integration/pins_siu_top.rst

The partition's own pin map is in ``runs/integration/pins_siu_member.rst``.

Clocks
------

- ``core_clk`` (1.125 GHz, 888.8 ps) is shared with the transmit PHYs and the host fabric, which
  balance their own trees to 595 ps at SS. The block expects the clock at its pin at the tester's
  clock source and brings it to its own sinks within the same 595 ps.
- ``rx_clk0`` to ``rx_clk7`` (700 MHz, 1,428.5 ps) come from the receive PHYs and are
  asynchronous to ``core_clk`` and to each other. The PHYs balance to 350 ps at SS, which is the
  block's limit as well.
- ``scan_clk`` (100 MHz) is used in shift only. It reaches every flop through the root clock mux,
  the receive logic included, so the tester needs no receive clock in shift.

.. include:: ../runs/integration/clocks.rst

The block misses its ``core_clk`` limit at SS (see below). In shift, ``scan_clk`` reaches its
sinks by 802.1 ps at SS and 506.8 ps at FF at the top alone (our own figures, run 35), and by
359.5 ps at SS inside the partition (run 35).

Skew schedule
-------------

We plan the block's clock offsets in the skew schedule, ``scripts/schedule/targets.tsv``, after
the clock tree note (Plinth-SIU clock trees and skew schedule, Schedule). ``make skew-schedule``
measures every group of sinks on the final databases and writes one table a level, with the
committed copies in ``runs/skew_schedule_member.rst``,
``runs/skew_schedule_top.rst`` and ``runs/skew_schedule_flat.rst``. The planned offsets are:

- registers of every unit: the reference, each unit within half the skew limit of the level's
  mean register latency (50 ps core, 40 ps receive);
- SRAM clock pins: 104 ps early at SS and 60 ps early at FF, each SRAM within 15 ps, so that the
  SRAM inputs keep 50 ps of hold and the clock is at least 45 ps early at FF. Cells halve at FF
  while wire delay does not, so the top's balance targets 104 ps at SS from run 28 on, and the
  FF window of 45 to 75 ps is the one the design review recommends (Plinth-SIU design review,
  C4). Runs 26 and 27 were balanced for 88 ps;
- clock gates: ahead of the registers behind them by the gate's own delay, which the enable paths
  are timed against;
- the partitions' ``core_clk`` pins: ahead of the top's registers by the partition's own mean
  register latency;
- host input port registers (``ports/core_clk/host_in``: the 51 registers ``port_beat*``,
  ``port_valid`` and ``port_ready`` of ``u_host_if``, which the host inputs reach): 100 ps early
  at SS and 60 ps early at FF, within 30 ps, for the host input hold window (host inputs, 490 ps
  against the fabric: hold at FF without buffers against 10% OCV on the mean). The top's sign-off
  configuration lists them as clocked apart in its port register skew;
- host output and transmit port registers: at the neighbours' arrival, 595 ps on ``core_clk`` at
  SS, within 30 ps; receive port registers: at the neighbours' arrival, 350 ps on ``rx_clkN`` at
  SS, within 30 ps.

The port entries, across the hierarchy:

.. include:: ../runs/integration/port_schedule.rst

The plan times the ports against outside clocks at those latencies at SS and the matching
latencies at FF, and gives no figure for FF, so the schedule judges the port registers at the
neighbours' arrival at SS only; it judges the host input port registers at both corners. The
top's flow builds the host input offset (run 34). The other port offsets are not built: the host
output and transmit port registers sit with the rest of the core tree, which is late, and the
receive port registers with the receive tree, which is early against 350 ps. The port budgets
below therefore still count from the mean arrival at the block's registers.

Timing budgets at the ports
---------------------------

The budgets are those of the constraints in ``sdc/``, counted from the mean clock arrival at the
block's registers.

=====================  ===================================  ==========================================
ports                  func                                 shift
=====================  ===================================  ==========================================
``rx_*``               570 ps max, 60 ps min input delay    not timed, since ``rx_clkN`` is held in
                       against ``rx_clkN``                  shift
``tx_*``               400 ps max, 0 ps min output delay    not timed (no data moves in shift)
                       against ``core_clk``
``host_*``             490 ps max, 0 ps min input and       not timed (no data moves in shift)
                       output delay against ``core_clk``
``scan_in``,           cut (no scan data in func)           2 ns max, 0 ns min input and output
``scan_out``                                                delay against ``scan_clk``
``core_rst_n``         one core period (888.8 ps), no       the same
                       hold check
``rx_rst_nN``          one core period (888.8 ps), no       not timed at the top (each partition's
                       hold check                           own run bounds its pin)
=====================  ===================================  ==========================================

Inputs are timed with a BUFx4 driver, PHY pins with 4 fF and host and scan pins with 10 fF of load.

Resets and modes
----------------

The sequences are those of the interface note (Plinth-SIU interface, Resets and Modes).

- ``core_rst_n`` is asserted low asynchronously and must stay low for at least four ``core_clk``
  cycles. The block releases it through its own synchronizer, and all core logic leaves reset four
  ``core_clk`` cycles after the first rising edge that samples ``core_rst_n`` high.
  ``host_in_ready`` rises in the first cycle after that, and a request offered from the first
  cycle after ``core_rst_n`` rises is accepted.
- Each partition's ingress also waits for its receive side to leave reset, about two receive and
  two core cycles more, which only delays lock.
- ``rx_rst_nN`` resets member N's receive side only, drops its lock and takes it out of the
  active set, so ``tx_validN`` goes low while the other seven members go on. Words offered during
  the reset are dropped, and the member rejoins at a group frame start once it has locked again.
  Registers are not touched.

=======  ===============  =============  ================================================
mode     ``scan_mode``    ``scan_en``    clocks
=======  ===============  =============  ================================================
func     0                0              ``core_clk``, ``rx_clk0`` to ``rx_clk7``
shift    1                1              ``scan_clk`` to every flop through the root mux
=======  ===============  =============  ================================================

``scan_mode`` is static and selects the root clock mux and each partition's receive clock mux,
so it is set before the clocks start. The block has 34 scan chains, from ``scan_in[i]`` to
``scan_out[i]``: chains 0 and 1 cover the top's own flops, and chain ``2 + 4N + c`` is chain
``c`` of member N (chains 0 to 2 core logic, chain 3 receive logic). Chain 3 begins and ends
on a ``core_clk`` flop, so every chain pin is timed against ``core_clk`` in functional mode and
against ``scan_clk`` in shift. SDFH cells have only an inverting output, so a chain may invert
its data.

Power
-----

The static drop limit of 3% per rail is shared as 2% at the top and 1% inside each partition.
The top feeds the partitions through its M7 straps onto their M6 supply pins, and its drop
analysis draws each partition's power from the workload run and each SRAM at 4 mW.

.. include:: ../runs/integration/power.rst

The top's power includes the eight partitions and the 24 SRAMs as macros.

Hold buffers
------------

We count the hold repair buffers with ``make hold-buffers`` on the final databases and sort them
by the path they serve: receive inputs (from the ``rx_*`` ports or into the receive clock domain),
scan paths (ending on SI or SE pins or scan ports), reset (ending on reset synchronizers and
reset pins) and functional paths. A buffer that serves more than one class counts in the first of
scan, reset and receive. The target fails when a level's share reaches its limit.

.. include:: ../runs/integration/hold_buffers.rst

The SRAM model
--------------

The SRAMs are the kit's ``fakeram_256x128``, a model and not a memory:

- Its Liberty has a typical view only. Every corner times it with that view, derated by 10% each
  way in the SDC.
- It has a LEF abstract and no GDS, so the block's GDS holds the SRAM instances as empty cells
  (the merge lets ``fakeram*`` stay empty). The chip's GDS needs the real memory in its place.
- Its power in the top's drop analysis is an assumed 4 mW each.

Every figure that rests on it is an estimate: the SRAM paths' setup and hold, the SRAM clock
offsets of the skew schedule, the top's power and drop, and the DRC and LVS of the top around
the SRAMs.

Hand-off views
--------------

``make handoff`` writes, for each level, into ``build/handoff/LEVEL/``:

=========================================  ==================================================
file                                       made from
=========================================  ==================================================
``LEVEL.gds``                              the flow's final GDS
``LEVEL.lef``                              the final database (``write_abstract_lef``)
``LEVEL_slow.lib``, ``_typical``,          the final database and SPEF, one corner a session,
``_fast``                                  with the flow SDC read without its derates and with
                                           no driving cell on the clock ports
``LEVEL.v``                                the flow's final netlist
``LEVEL_slow.spef``, ``_typical``,         sign-off's extraction of the same layout
``_fast``
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    ``sdc/``, as committed
``MANIFEST.tsv``                           size, sha256 and source of each file, with the run
=========================================  ==================================================

The views carry no derates because the chip derates every arc, the block's included. A driving
cell on a clock port would be counted into every arc of a view, so the top's SDC has its BUFx4
driver taken off the clock ports while the views are written. The partition's views written this
way are the same, byte for byte, as those the flow wrote and the top was built on (compared with
``cmp`` on run 30's three views).

The top's views give ``core_clk`` a clock tree path at SS of 561.7 ps (min, rise) to 783.9 ps
(max, fall) in run 29, while the latest sink across the hierarchy was reached at 777.3 ps (rise,
our own figures); the top views of run 30 were not read for this figure. Run 27's views left the partitions' own trees out (558.8 ps max against
932.4 ps); whether run 29's do was not checked. The chip's tree must be
balanced on the clock table above and not on the views.

ASAP7 has one RC set, so the three SPEF files hold the same extraction. The SPEF comes from
sign-off, whose report must name the same database and whose netlist must be the one handed off.
The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and need it, or the same
procedure, where they are read.

Sign-off and what is open
-------------------------

Both levels are signed off: ``siu_member`` and ``siu_top`` give SIGNOFF PASS (run 35). Our own
figures, which sign-off does not judge, miss ``core_clk`` insertion at SS, the SRAM clock
offsets and the register skew across the hierarchy; their figures are in the README's open list
(What is closed and what is open), each miss with its row in ``signoff/pending``. Chip
integration must act on these:

- ``core_clk`` insertion. The block reaches its latest ``core_clk`` sink later than 595 ps at SS
  (the clock table above), so the chip's tree must be balanced on that table.
- Everything that rests on the SRAM model, as above.
