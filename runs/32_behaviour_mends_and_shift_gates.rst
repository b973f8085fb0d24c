Four behaviour mends, shift constraints that time gated registers, and the partition's hold ECO
===============================================================================================

Run 32 builds both levels from synthesis on a new machine (the build folder was empty), with these
changes since run 31:

- ``am_lock``: the window's newer word is cleared in reset, so a reset a few words after a marker
  relocks on the next frame (0de4f49); bit offset 0 is matched at the head of the newer word, so
  its words no longer wait for the next receive word (same commit);
- ``overwrite`` and ``pattern_table``: PCTRL and the entry's enables are held from row 0's word 0,
  and MAP bits 112 to 127 are read with word 8, so a racing write gives the frame each register
  whole (b6016cc);
- ``group_pace``: a late candidate whose frame start word has arrived keeps its hold until it
  joins, so no hold ends without a join or a late flag (1050ad2);
- shift constraints at both levels: scan enable is held on the scan flops' SE pins (and the
  partition views' ``scan_en`` pins) instead of the ``scan_en`` port, which had switched off the
  clock gates' unconditional CLK to GCLK arc and left every register behind a gate without a clock
  in shift (ac2018a); ``scan_en`` is timed as a chain input (6395975);
- top flow SDC: 15 ps of flow-only hold on the host inputs (ee12313);
- the clock-leaf procedures share one leaf search (12c3610), with no change of behaviour.

Commands: ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at b04cd2c. The
partition's sign-off run read the configuration as committed at 6395975 (the extra bench of
41021ef and the ``scan_en`` budgets). The top's build was stopped in its placement, restarted at
5a62048 (top ECO back to swaps alone) and stopped again in its tree stage, once its placement had finished, so that the
partition's hold ECO could run: the top was not built and not signed off in run 32.

Partition
---------

The tree stage (flow log of ``4_1_cts``)::

    Clock gates: 180, copies beside their registers: 780
    Register leaves: 120, 12 copies for spans over 40 um
    Register tree: 305 pins at 229.4 ps, other registers: 7392 pins at 281.7 ps
    Added regtree_delay_2: register tree at 283.7 ps, other registers at 281.7 ps
    After repair: setup 10.1 ps, hold 9.7 ps

Synthesis gave 43,741 cells (run 31: 42,953), mostly the reset of the lock window and the
offset mux; the floorplan grew to 17,133 um2. Global routing added 691 hold buffers and ended with
no overflow. Detailed routing took 74 minutes (21.2 GB peak, 8 threads) to 0 violations. The
flow's reading of the routed layout was setup +23.2 ps and hold -0.7 ps, and the swap ECO found
nothing to swap.

Sign-off (``signoff run --record``, 6 cores, beside the top's build)::

    SIGNOFF FAIL siu_member (not signed off): 23 passed; failed: gatesim, power, ir, slack

    slack    FAIL  hold/func/FF -1.1 ps and hold/shift/FF -1.1 ps, one endpoint,
                   u_rx_fifo/rd_data[0] to u_am_lock/out_window[0] (the newly reset window)
    gatesim  FAIL  every final-netlist run: no verdict after 20 minutes
    power    ERROR the workload on the final netlist: no verdict after 40 minutes
    ir       ERROR the same

Shift now times 20,046 endpoints against 19,246 in func (run 31's shift count was not kept), and
our figures see no unclocked sink in shift. Everything else passed, coverage (100%, 99.3%) and
mutants (30 of 30 and 20 of 20 with the new bench of every bit offset) among it.

The final netlist simulates about 80 times slower than the synthesized one on this machine: the
workload run reached 1 us of simulated time in 75.7 s (13.2 ns/s), against 1.03 us/s for the
synthesized netlist, built by sign-off from the same bench. Nothing in the runs fails; they are
cut by the tool's time limits. The cause is below.

====================================  ==================  ==================
figure                                run 31              run 32
====================================  ==================  ==================
setup, SS                             +21.6 ps            +23.2 ps
hold, FF (func and shift)             +3.3 ps             -1.1 ps, 1 endpoint
core_clk latest sink, SS / FF         310.3 / 176.7 ps    312.6 / 188.4 ps
core_clk skew, SS / FF                79.5 / 48.3 ps      86.2 / 61.8 ps
registers alone, skew SS / FF         49.1 / 31.8 ps      57.1 / 45.9 ps
scan_clk registers alone, SS / FF     55.7 ps (SS)        69.5 / 45.9 ps
rx_clk latest sink and skew, SS       190.0 / 52.0 ps     187.4 / 49.9 ps
hold buffers, share of cell area      5.43%               5.70%
SLVT cells                            27.42%              25.02%
cell area                             8,303.5 um2         8,376.4 um2
====================================  ==================  ==================

All 27 checks of our figures pass (``run_figures.sh siu_member``), and the scan shift simulation
passes through all 4 chains.

Hold ECO of the partition
-------------------------

The one hold miss is on a path that the flow had left at -0.7 ps, and no hold repair follows
routing. A hold-only ECO was written for the top (``eco_route.tcl`` with ``ECO_REPAIR=hold``,
after the swaps) and tried first on a copy of this routed partition (4 threads): it inserted 22
hold buffers (the flow's hold reading went from -0.7 to +5.1 ps, setup unchanged at +23.2 ps),
44 nets lost their wires, and the router took them to 0 violations in 37 minutes (20 GB), since
its iterations go over the whole block again. That time ruled it out for the top in this
session, and ``TOP_ECO`` stays at swaps alone (5a62048).

For the partition the same ECO was made a flow option (``MEMBER_ECO=vt+hold``, b03386f) and run in
the build folder with ``make FLOW_THREADS=8 MEMBER_ECO=vt+hold member-final``.

The ECO stage, in the flow's log::

    Routed: setup 23.2 ps, hold -0.7 ps, slew violations 0
    [INFO RSZ-0032] Inserted 22 hold buffers.
    Repaired: setup 23.2 ps, hold 5.1 ps, slew violations 0
    Nets routed again: 44
    Detailed routing of the ECO ended after 1 attempts

Its detailed routing took 24.5 minutes to 0 violations (21.6 GB peak, beside the CI run). The
sign-off checks that read the layout were then run on the new database into their own folder
(``signoff run signoff/siu_member.toml --only lock,placement,size,structure,design,equiv,lvs,
grid,electrical,parasitics,slack,corners,crossings,exceptions,clocks,constrained,sdc,routing,drc,rtl``,
8 cores)::

    SIGNOFF PARTIAL siu_member (not signed off): 20 passed; not run: bench, coverage, mutants,
    gatesim, frozen, macros, antenna, power, ir, rebuilt, levels, goals, faults, record

    figures: setup_slack_ns=0.02319 hold_slack_ns=0.002303 cell_area_um2=8378

Hold at FF is now +2.3 ps in func and in shift, and setup is unchanged. The bench, coverage and
mutants read the RTL alone and passed in the full run above; gatesim, power and IR were left out,
since they meet the same time limits. Our figures on the new database pass all 27 checks (hold
buffers 5.71%, SLVT 25.01%, clocks unchanged to 0.3 ps), and the scan shift passes through all 4
chains. ``MEMBER_ECO`` now defaults to ``vt+hold``.

.. image:: images/siu_member_clocks32.png
   :width: 640

The clock nets of run 32's partition after the hold ECO.

.. image:: images/siu_member_route32.png
   :width: 640

The routed partition of run 32 after the hold ECO.

Why the final netlist simulates slowly
--------------------------------------

The gate-level model that sign-off builds (Verilator) runs 184 evaluations a second on the final
netlist against 13,120 on the synthesized one, with the same number of evaluation passes per time
step, so there is no zero-delay loop. The cost is in the dispatch: about 141,000 trigger tests in
the active region and 154,000 in the non-blocking region per evaluation, against 3,280 and 7,177.
Two things of the partition's flow cause it, and they multiply:

- the tree stage copies each clock gate beside every cluster of up to 16 of its registers
  (``siu_member_pre_cts.tcl``), so 180 gated clocks become 960, and logic that reads one register
  bank spread over several copies is triggered by an OR of up to 11 trigger words;
- the chains are stitched by place before those copies exist and never restitched
  (``scan_stitch.tcl``), so 7,559 of the 9,139 chain links join flops on different gated clocks,
  and every flop's scan input becomes its own trigger-tested function.

Edited copies of the flattened final netlist, built with the same command:

=============================================  ======================  ==============
copy                                           trigger tests           simulated
                                               (active / non-blocking)
=============================================  ======================  ==============
synthesized netlist                            3,280 / 7,177           1.03 us/s
final netlist                                  141,281 / 154,236       0.013 us/s
gate copies joined to their first gate         137,523 / 7,362         about 0.11 us/s
scan mux taken out of every flop               16,208 / 145,849        about 0.10 us/s
both                                           3,314 / 7,301           0.956 us/s, workload passes
=============================================  ======================  ==============

Either change alone gives about 0.1 us/s (estimated from the evaluation rate over 90 to 150 s),
which would bring the 34 us workload to about 6 minutes, inside the tool's limits; both together
give back the synthesized netlist's speed. The changes are the partition's chains restitched in
clock-leaf order after the copies (as the top's are, ``scan_restitch.tcl``, which walks only the
top's ``core_clk``), and the copies made as clock buffers behind one gate per register bank
instead of separate gates. Neither was made in run 32. Why run 31's final
netlist passed the same checks with 813 copies was not measured, since its build is gone; the
machine and its Verilator are new since then.

Not run in run 32
-----------------

- The top: no build past placement, no sign-off, no figures, flat timing, scan shift or
  four-state run on the mended RTL. Its last full sign-off is run 31's, on the RTL before these
  mends and with shift constraints that left the gated registers untimed.
- The partition's gate-level runs, power and IR drop on the final netlist (time limits, cause
  above), before and after the hold ECO; the hold ECO's database was not given the whole sign-off
  run.
- The hand-off and the skew schedule were not made again.
