Core clock flops at the ends of the partition's receive chain
=============================================================

Run 35 changes the finished partition of run 33 by an ECO on its routed database and makes the
top's ECO and finishing stages again on the new partition, so that the top can time the
receive chains' scan ports in shift, the one item that had kept the top's sign-off open since run
14.

Why
---

The partition's receive chain (chain 3) holds the receive flops, which run on ``rx_clk`` in
functional mode and on the ``core_clk`` pin, through ``u_rx_clock_mux``, in shift. The
partition's timing view is written in functional mode and times each port against the clock of
the flop that the port meets. Chain 3's ``scan_in[3]`` and ``scan_out[3]`` met receive flops, so
the view timed them against ``rx_clk``, which is idle in shift, and the top's sign-off could not
time ``scan_in``/``scan_out`` [5], [9] to [33] in shift (``constrained``). Sign-off takes one view
per corner for every mode, so the view has to be right in both modes: with a ``core_clk`` flop at
each end of chain 3, both ports meet ``core_clk`` flops in every mode.

What changed
------------

- Partition, new stage ``scan_ends`` after the ECO (``scan_chain_ends.tcl``, 8a5e043): one core
  flop at each end of chain 3, taken out of a core chain, its old neighbours joined; hold buffers
  on the changed shift paths on the partition's shift constraints; only the changed nets routed
  again. The chains as they run are written to ``scan_chains_ends.txt``.
- SDCs (8a5e043): the partition's functional sign-off SDC and the top's functional, shift and
  flow SDCs time every chain port against ``core_clk``. The partition's flow SDC is unchanged
  (its chain 3 port budgets follow ``rx_clk`` up to the new stage); a view written from the
  stage's output relates ``scan_in[3]`` and ``scan_out[3]`` to ``core_clk`` all the same (read
  in a trial view at FF and in the three views of the run).
- Top, named hold buffers (``eco_hold_pins.txt``, 8a5e043): one ``BUFx2`` before each of the
  three endpoints that run 34's flat timing read under 0 (``u_delay_unit1/in_word[33]`` at
  -5.1 ps SS; ``u_cfg_fanout/g_member[1].response_data[0]`` and ``[2]`` at -2.9 ps FF).

The partition's stage (flow log of ``5_4_scan_ends``)::

    Core flops: 7695, mean clock arrival 306.3 ps at slow
    End flop u_am_lock/out_window\[291\]$_DFFE_PP_: chain 0, place 373, clock 310.3 ps (mean 306.3), at 32454 50490
    End flop u_pattern_table/g_entry\[0\].g_am\[7\].value\[2\]$_DFFE_PP_: chain 1, place 812, clock 314.0 ps (mean 306.3), at 60264 68580
    Scan chain 0: 2564 flops (was 2565)
    Scan chain 1: 2564 flops (was 2565)
    Scan chain 2: 2565 flops (was 2565)
    Scan chain 3: 1450 flops (was 1448)
    Shift hold at u_am_lock/out_window\[227\]$_DFFE_PP_/SI: 14.4 ps, 14.4 ps after 0 buffers (margin 10.0 ps)
    Shift hold at u_pattern_table/g_entry\[0\].g_am\[7\].value\[18\]$_DFFE_PP_/SI: 15.5 ps, 15.5 ps after 0 buffers (margin 10.0 ps)
    Shift hold at u_am_lock/out_window\[291\]$_DFFE_PP_/SI: 76.9 ps, 76.9 ps after 0 buffers (margin 30.0 ps)
    Shift hold at u_rx_fifo/storage\[7\]\[4\]$_DFFE_PP_/SI: 0.1 ps, 13.3 ps after 1 buffers (margin 10.0 ps)
    Shift hold at u_pattern_table/g_entry\[0\].g_am\[7\].value\[2\]$_DFFE_PP_/SI: -12.6 ps, 11.7 ps after 2 buffers (margin 10.0 ps)
    Hold buffers on the chain ends: 3
    Nets routed again: 9
    Detailed routing of the chain ends ended after 1 attempts

The hold figures are read before the changed nets are routed, with no wire on them, which reads
hold short. In shift the receive flops are clocked later than the core flops' mean (the path
through ``u_rx_clock_mux``), so the core flop at the head needs its buffer into the first receive
flop, and the last receive flop is early against the core flop at the tail. The router went over
the whole partition (15 minutes, 22.8 GB peak) and left no violation.

.. image:: images/siu_member_route35.png
   :width: 640

M4 to M7 of the streamed partition of run 35 (``make member-route-image``); the three buffers
and nine rerouted nets do not show at this scale.

Commands
--------

Partition, at 8a5e043's files: ``make FLOW_THREADS=8 .../stamps/scan_ends.done`` with the
stages up to the ECO left as they were (``-o`` on their done stamps, all of them current), then
``make FLOW_THREADS=8 ABSTRACT_STAGE=6_final .../stamps/views.done`` (finishing, the three views,
the copies for the top). Two earlier attempts of the stage were stopped: one reused a variable
and sent every net to the router (47,040), one wrote the chain report with Tcl braces; neither
result was kept.

Top: the partition's new views change the top's keys from elaboration on. The top's stages from
elaboration to detailed routing were not made again: their keys were set by hand to the current
inputs (the partition's views and the top's flow SDC, whose chain 3 port budgets now follow
``core_clk``), so that these stages stay run 34's, built on run 33's partition views. Then ``make
FLOW_THREADS=8 ABSTRACT_STAGE=6_final top-final`` made the ECO stage (extraction, threshold-voltage
swaps, slew and hold repair, hold buffers by name) and finishing again on the new views and GDS.

Stage times with 8 threads: the partition's chain-end stage 15 minutes (its routing went over the
whole partition), finishing and views 8 minutes; the top's ECO stage 56 minutes (46 of detailed
routing, 23.8 GB peak) and finishing 15 minutes, beside the partition's whole sign-off run on 6
cores (57 minutes).

The top's ECO stage read the extracted routed top at setup +10.4 ps and hold -28.9 ps by the
flow's constraints, as in run 34: the new views changed neither figure. The slew repair changed
nothing, 11 threshold-voltage swaps were made, 90 hold buffers and the 4 by name (the one of run
34 and the three above) took hold to +5.0 ps, and 496 nets were routed again to 0 violations
(run 34: 488).

.. image:: images/siu_top_route35.png
   :width: 640

M4 to M7 of the streamed top of run 35 (``make top-route-image``); the ECO's buffers do not show
at this scale.

Sign-off
--------

Partition, ``make SIGNOFF_FLAGS=--record SIGNOFF_MEMBER_CORES=6 signoff-member`` at 8a5e043 (57
minutes)::

    SIGNOFF PASS siu_member: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +13.0 ps at SS, hold +6.4 ps at FF in func and +6.2 ps in shift, crossings, structure,
constrained and LVS passing on the new chains, 22 gate-level runs passing on the synthesized and
the final netlist, power 15.50 mW, IR drop 0.57%, DRC clean (run 33: the same figures but power
15.51 mW).

Top, ``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 signoff-top`` at 187c0ad's files. The first
run, at the same files with the two pending rows of the receive chains' shift ports still in
place, passed every check up to ``constrained``, which failed only on those rows ("nothing fails
under the pending row ...: remove the row"); it was stopped there, the rows were taken out of
``signoff/pending``, and the second run (65 minutes) read::

    SIGNOFF PASS siu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +12.1 ps at SS (run 34: +11.5), hold +1.3 ps at FF in func and in shift, +13.6 ps at TT,
slew met, clock pin slew 36.6 ps at TT, port register skew 20.8 ps against 44.4 ps, power
338.6 mW, IR drop 0.79%, DRC and LVS clean, 22 gate-level runs passing, mutants 29 of 30 and 19
of 20, coverage 100% and 99.7%. ``constrained`` passes 19 of 19 in both modes: the receive
chains' scan ports are timed in shift.

The early run of the top that CI makes reads the partition's views of its placement, before the
chain-end stage. It was run here on such views (written from the placed partition, ``--early`` on
the top's synthesized netlist): besides the known shift endpoints it found the top's new
``core_clk`` budgets on each partition's ``scan_in[3]`` against that view's ``rx_clk`` arc, a
crossing that the false path on the scan inputs does not bound. Both stand as ``early/`` rows of
``signoff/pending``; the early run then gives OPEN, as before.

Our checks
----------

- ``figures-member``: 27 of 27 pass (skew 97.4 ps at SS, hold buffers 1.57%, SLVT 27.62%).
- ``scan-sim-member`` on the finished partition with ``scan_chains_ends.txt``: 4 of 4 chains
  (2,564, 2,564, 2,565 and 1,450 flops); ``make scan-ends-bad`` passes (the stage refuses its own
  output at FLW-0613).
- ``figures-top``: 37 of 45 pass, as in run 34 (the top's tree did not change): insertion 786.6 ps
  at SS against 595 ps, SRAMs 29.0 ps (SS) and 21.5 ps (FF) off target and 34.7 ps early at FF
  against 45 ps; registers alone 62.8 / 53.7 ps; hold buffers 6.60%, SLVT 5.73%.
- ``figures-flat``: 73 of 83 pass. Setup +17.1 ps at SS; hold +1.5 ps at SS and +0.7 ps at FF in
  func and in shift (run 34: -5.1 and -2.9 ps): the three buffers by name mended the flat misses,
  and review finding R6 is met. Misses: insertion 784.7 ps at SS, register skew 121.8 ps at SS,
  SRAM offsets (27.5 ps at SS, 20.1 ps at FF off target; 32.1 ps early at FF), the same in shift.
- ``scan-sim-top``: 34 of 34 chains through the finished partitions; ``xprop``: pass.
- ``run_figures.sh ports``: 22 of 108 port checks missed (run 31: 23 of 100), all against outside
  clocks at 595 ps, at the port registers that are not scheduled at the outside arrivals.
- ``make skew-schedule``: partition 13 of 31 groups met, top 44 of 50, flat 36 of 90 (run 31: 29,
  40 and 54). The partition's clock gates lead their registers by 63 to 91 ps at SS against one
  gate delay within 20 ps, as run 33's buffered gate clusters built them; the schedule was not run
  on run 33.
- ``make hold-buffers``: the partition passes (1.57%); the top fails its count check, 8,517 hold
  buffers in the database against 8,359 in the flow's logs, a difference that was not traced;
  its share of 6.60% passes.
- ``make integration-tables``: the seven tables of the integration notes, generated again from
  run 35's final databases and sign-off reports.

What is still open
------------------

Insertion at the top (786.6 ps at SS against 595 ps), the SRAM offsets and the register skew
across the levels (121.8 ps at SS) are the top's tree of run 34 and the partition's tree of run
33, which this run did not rebuild; the port budgets against outside clocks and the skew schedule
as above.
