Plinth-SIU integration notes
============================

These notes are for the chip team that places ``siu_top`` in the tester's die. The ports, registers
and packet format are in the interface note (Plinth-SIU interface), and the structure in the plan
(Plinth-SIU plan).

Clocks and resets
-----------------

- ``core_clk`` (1.125 GHz) is shared with the transmit PHYs and the host fabric, which balance their
  own trees to 595 ps at SS. The block's port registers are scheduled at that arrival, so the port
  budgets hold against the neighbours' clocks and not only against the block's own mean arrival.
- ``rx_clk0`` to ``rx_clk7`` (700 MHz) come from the receive PHYs and are asynchronous to
  ``core_clk`` and to each other. The PHYs balance to 350 ps at SS.
- ``scan_clk`` (100 MHz) is used in shift only. It reaches every flop through the root clock mux,
  the receive logic included, so the tester needs no receive clock in shift.
- ``core_rst_n`` and ``rx_rst_nN`` may be asserted asynchronously and are released through the
  block's own synchronizers. A receive reset touches one member only.

Timing budgets at the ports
---------------------------

=====================  =========================================================
ports                  budget
=====================  =========================================================
``rx_*``               570 ps max, 60 ps min input delay against ``rx_clkN``
``tx_*``               400 ps output delay against ``core_clk``
``host_*``             490 ps input and output delay against ``core_clk``
``scan_*``             2 ns input and output delay against ``scan_clk`` in shift
=====================  =========================================================

Inputs are timed with a BUFx4 driver, PHY pins with 4 fF and host pins with 10 fF of load.

Placement and power
-------------------

Members 0 to 3 face the north edge and 4 to 7 the south edge, each with its ``rx_*`` and ``tx_*``
pins on the edge above or below its partition, ingress pins on the left half and egress pins on the
right half. ``core_clk``, ``core_rst_n``, the host ports and the scan ports are on the west edge.
The block routes on M1 to M7 and takes its supplies on M7 straps. Its own static drop budget is 2%
at the top and 1% inside each partition, out of the 3% for the rail.

Hand-off views
--------------

The hand-off is, for each level, the netlist, the SDC of each mode, the LEF and Liberty views of
the partition, the routed database's SPEF, the GDS and the skew schedule. The Makefile builds both
levels through placement and the partition's placed views so far. Routing, SPEF, GDS and the skew
schedule are still open, as the README lists.

Test
----

The block has 34 scan chains, from ``scan_in[i]`` to ``scan_out[i]``: chains 0 and 1 cover the
top's own flops, and chain ``2 + 4N + c`` is chain ``c`` of member N (chains 0 to 2 core logic,
chain 3 receive logic). Shift runs with ``scan_mode`` and ``scan_en`` at 1. SDFH cells have only an
inverting output, so a chain may invert its data.
