One build of both levels by make, and the whole sign-off of each
=================================================================

Run 22 is the first build of both levels by ``make signoff-build`` from one commit (90504b4, with
3f6d165, which changes only where the top's sign-off finds the partition's run), on top of the
stages that the build folder kept: the partition from run 17 through detailed routing, whose
inputs had not changed. Its ECO stage ran again (``MEMBER_ECO=vt`` became the default after run
17), then its finishing and its views from the finished layout, one corner a session. The top was
then built from elaboration on those views with the current tree (unit taps, gate clones, chains
restitched in tree order, run 21), routed and finished. The partition's sign-off run, figures and
scan shift ran beside the top's build, and the top's steps after it, each with the command that
``make signoff`` gives it (the sign-off runs with ``--record``).

Partition
---------

The ECO made the same 820 threshold-voltage swaps as run 20 (the swap lists are identical), so
the routed partition is run 20's. Its stages took 18 minutes: ECO 6, fill and finishing 7, views
5.

- ``signoff run signoff/siu_member.toml -j 6 --record``, 84 minutes: SIGNOFF OPEN, 24 passed,
  open: slack and electrical, as in run 20 and with its figures (setup -62.6 ps at SS on 73
  endpoints; hold -0.06 ps at FF on one; in shift hold -52.9 ps at SS from ``scan_in[3]`` and
  removal -37.3 ps at SS at the receive-side reset synchronizers; slew over 0.32 ns on 76 pins at
  SS, 54 at TT and 73 at FF; ``scan_out[1]`` without a port buffer).
- ``make figures-member``: 21 of 27 checks pass; missed are core_clk skew (205.6 ps at SS, 118.6
  at FF), rx_clk skew at SS (130.8 ps) and scan_clk skew (287.7 and 167.0 ps), as in run 17;
  SLVT 24.98% of cells (21.82% of area).
- ``make scan-sim-member`` on the final database: 4 of 4 chains.

Top
---

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
synthesis                              46,608 cells; 2 minutes
global placement                       54 minutes beside the partition's sign-off run and
                                       the trials of runs 23 and 24
clock tree, balance, restitch,         20 minutes; 351 gate clones, 11 unit taps, balance
repair                                 target 1,005.6 ps at SS (the views' clock tree path
                                       326.5 ps), 1,764 balance buffers in four rounds, 1,151
                                       leaf changes along the chains; after repair setup
                                       -119.1 ps, hold -7.6 ps, with 9,113 hold buffers
global route                           954,274 um, no overflow; 26 minutes with its bounded
                                       repair: setup -128.5 ps on 54 endpoints at
                                       ``u_host_if``'s clock gate enable after 100
                                       iterations; hold from -83.0 to -27.7 ps (0.12 ns in
                                       all) with 914 buffers: it stood at -39.2 ps on
                                       ``u_host_if/state[2]``'s D from its tenth iteration
                                       until the bound of 1% of the instances ended it
detailed route                         0 violations after six passes (16,657 after the
                                       first), 835,137 um, 627,020 vias, 107 minutes
fill, final report and GDS             17 minutes; the flow's drop analysis 5.47 mV on VDD
                                       (0.87%)
=====================================  ===================================================

The top took 4.0 hours from elaboration to GDS.

.. image:: images/siu_top_route22.png
   :width: 640

Cell density of the routed top before fill, in 7 um bins. The densest bins are
``u_group_pace`` and ``u_host_if`` in the middle of the west half, and the delay units' logic
between their SRAMs.

Our own figures (``make figures-top``, the flow's SPEF, the partition's final views): 31 of 45
checks pass.

=======================================  ====================  ====================
figure                                   SS                    FF
=======================================  ====================  ====================
core_clk insertion (limit 595 ps)        1,001.5 ps            602.8 ps
core_clk skew, registers and gates       232.0 ps (214.8 ps    115.6 ps (113.7 ps
(limit 100 ps)                           registers alone)      registers alone)
scan_clk insertion in shift              1,016.5 ps            612.0 ps
SRAM clock from its target (15 ps)       70.8 ps               18.6 ps
SRAM clock early at FF (at least 45 ps)                        36.4 ps
=======================================  ====================  ====================

Hold buffers 8.11% of cell area (limit under 10%; 12.30% in run 19), SLVT 7.90% of cells (6.51%
of area). rx_clk insertion at the top's own sinks 17 to 18 ps at SS. ``make scan-sim-top``: 34 of
34 chains through the routed top with every partition expanded (498 s). ``make xprop`` passed
(the RTL is unchanged since run 19).

Sign-off of the top
-------------------

``signoff run signoff/siu_top.toml -j 10 -D member_views=... --record``, started after the top's
own figures, ran to its end: it wrote the top's rows of ``runs/signoff.csv`` (setup -85.3 ps,
hold -61.3 ps, 57,546 timed endpoints, 835,138 um of wire, 345.35 mW). The machine was then
replaced, and its report, its verdict line and the flat figures that ran after it were lost with
the build folder. What was read from its log while it ran:

- passed: lock, size, design, structure, bench (23 of 23), equiv, crossings, coverage,
  placement, grid, corners, gatesim, rtl, lvs, macros;
- failed: parasitics and power, each only because its row in ``signoff/pending`` had nothing
  left to excuse (the bracketed port-buffer name of run 19 is gone); both rows are removed, and
  the ir row with them, whose only cause in run 19 was the same name (ir's own result in run 22
  was not read; it last passed in run 15);
- open: slack and electrical:

  ===============  ==================================  ==================================
  mode, corner     setup                               hold
  ===============  ==================================  ==================================
  func, SS         -85.3 ps, 40 endpoints              -61.3 ps, 38 endpoints
                   (``u_cfg_fanout`` ``cfg_addr[11]``   (``host_in_data[6]`` into
                   into ``u_member7``)                  ``u_host_if`` ``request_wdata[6]``)
  func, TT                                             -30.0 ps
  func, FF                                             -25.5 ps, 69 endpoints
  shift, SS                                            -26.9 ps (``u_delay_unit2``
                                                       ``word_locked`` into ``u_group_pace``)
  shift, TT                                            -20.0 ps
  shift, FF                                            -14.1 ps, 59 endpoints
  ===============  ==================================  ==================================

  Slew over 0.32 ns on 8 pins at SS (worst ``u_host_if/_2024_/A``, 0.352 ns); none at FF.
- not read: drc, mutants, clocks, constrained, levels, exceptions, sdc, routing, ir, goals.

Against run 19 the top's setup went from -99.7 to -85.3 ps, and the gate enable from
``host_out_ready`` no longer leads; hold at FF from -47.7 to -25.5 ps in func and -14.1 ps in
shift, and the hold buffers from 12.30% to 8.11% of cell area. The worst setup path now crosses
into a partition's configuration pin, and the worst hold at SS is a host input.
