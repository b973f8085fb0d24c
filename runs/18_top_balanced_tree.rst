Top rebuilt with the balanced tree, to global routing
=====================================================

The top was built again from RTL by ``make ABSTRACT_STAGE=4_cts top-final`` (8 threads), on the
partition's tree-stage views of run 17 (319 ps of clock tree path in the slow view), so that it
could start while the partition routed. It carries the RTL change of 90c75e1 (``group_pace``'s
arrays kept packed) and the new tree step: the builder's delay chains out, every ``core_clk``
sink balanced from the top down, and the SRAMs hung on the tree before the balance (2b2ceec).
It reached global routing and was stopped during the hold repair there; it was not routed in
detail and has no sign-off run of its own. Figures are the flow's, at the slow corner,
on its placement or global-route estimates.

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
synthesis                              2.0 min
global placement                       28.5 min
tree: builder, balance and repair      22.4 min (fourth try; see below)
tree, before the balance               effective arrivals 535 to 988 ps, mean 675 ps
tree, after four balance rounds        960 to 993 ps, mean 975 ps, 2,451 BUFx4f/BUFx12f
SRAM clocks after the tree             863 to 904 ps against a target of 899.5 ps
tree, after the tree                   setup -239.9 ps, hold -126.0 ps
tree, after repair                     setup -106.7 ps, hold -87.3 ps, 14,737 hold buffers
global route                           952,906 um, no overflow; setup -122.9 ps after
                                       1,149 repair iterations, then 4,892 hold endpoints
=====================================  ===================================================

Trials of the SRAM step
-----------------------

The first three tries of the tree step were stopped:

- SRAMs hung on the earliest tree buffer within 60 um: three of them landed on the root mux's own
  net (at 78 ps), and the whole tree slowed; the balance target rose to 2,069 ps.
- SRAMs hung on the latest buffer that arrives 50 ps before their target, but without buffers
  of their own: six SRAMs on one repeater's net (150 fF) took the latest sink from 968 to 1,275
  ps.
- The third try stopped on EST-0104 (inconsistent parasitics): the buffers went in right after
  each pin was joined to its net. They now go in once the parasitics are estimated again.

The step that stands gives each SRAM a BUFx12f at its pin and never takes the root net. The
SRAMs then land 34 ps early to 5 ps late of their target at SS (34 to 184 ps late in run 16,
which hung them after the balance).

Worst setup path
----------------

Our own report of the tree-stage database (``report_checks`` at SS, placement estimate, M5 clock
wires) gives the top's worst setup path, a clock gate's enable from a host input::

  clock core_clk, reference register u_delay_unit4/in_word[166]    990.9  (budget reference)
                      490.0 1480.9 ^ input external delay
                            1522.5 ^ host_out_ready (in)
                            1662.3 ^ u_host_if/_3388_/ENA (ICGx1_ASAP7_75t_L)
  capture: u_host_if/_3388_/CLK                                    735.7 + 888.8
                      -27.0          clock uncertainty
                      -52.3          library setup time
                            -117.2   slack (VIOLATED)

The gate takes its clock 255 ps before the register that the port budget counts from. Our probe
of all 71 gates found each 50 to 200 ps ahead of the earliest of its own registers.

Layout
------

.. image:: images/siu_top_cts18.png
   :width: 640

The top after the tree, cell density in 7 um bins: partitions 0 to 3 north and 4 to 7 south, the
delay units' SRAMs in the middle band, and the densest logic in ``group_pace`` and at the SRAMs'
pin edges, where hold buffers gather.

Checks run on this build
------------------------

- ``signoff run signoff/siu_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of
  90c75e1: all pass; bench 23 of 23 items, lines 100%, branches 99.7%, mutants 90% of all and
  85% of control mutants.
- ``make xprop`` (four-state run): passes in 314 s once its Icarus copy of ``group_pace`` takes
  the low bits of ``lead`` by a size cast; its spoilt case fails.
- ``signoff run signoff/siu_top.toml --only rtl`` on this build's synthesized netlist (the
  results folder given by ``-D top_results``, with the tree-stage database in the final
  database's place, which ``rtl`` requires to exist): every item passes but one, which says
  that nothing fails any more under the pending row of run 15 and that the row must go; 6 of
  41,397 compare points rest on 20,000 random cycles. The row is removed.
- Our clock and share figures on the tree-stage database (``scripts/figures/run_figures.sh
  siu_top build/figures/siu_top18 --stage 4_cts --estimate``, 2 min 55 s)::

    mode   corner clock       skew_ps  reg_skew insertion  reg_mean
    func   slow   core_clk      230.8     134.5     997.5     979.8
    func   fast   core_clk      172.3     133.0     661.2     607.7
    shift  slow   scan_clk      230.8     134.5    1010.1     992.4
    shift  fast   scan_clk      172.3     133.0     669.1     615.5

    hold_buffer_area     11.61 %   (under 10: missed)
    slvt_count            7.00 %
    slvt_area             5.99 %

  with the SRAMs 25.9 ps (SS) and 52.5 ps (FF) off their target and 11.1 ps late at FF;
  15 of its 45 checks missed.

What it decided
---------------

- The balance works at SS as a method: 33 ps of spread at the sinks by its own measure, SRAMs
  near their offset. It needs the fast corner too (SRAMs 11 ps late at FF), and it cannot fix
  the insertion (980 ps on average against 595) while the partitions' pins are reached at 650 ps.
- Balancing below the clock gates costs their enable paths up to 200 ps; the gates must be
  delayed with their branches, or cloned next to their registers.
- Hold after the tree needs some 15,000 buffers at the top, over the 10% share: the insertion,
  the chains on each branch and the receive inputs' budget (see the clock tree note).
- Repair at global routing ran for over three hours and was still at work on hold when the
  build was stopped: 8,340 more hold buffers on top of the tree's 14,737, worst hold -60.1 ps
  (-90.6 ps when it began) and its total down from -73.4 to -3.1 ns. Its setup part went
  through 1,149 iterations on a path that no data-path repair can mend. Until the gates and the
  insertion are mended, the top's repair there needs a bound.
