The top on the finished partition's views, with early host input registers
========================================================================

Run 34 builds the top again from synthesis, on run 33's partition (unchanged, signed off in run
33), with these changes to the top's flow since run 33:

- the top's tree is balanced on the finished partition's views (``TOP_VIEWS_STAGE=6_final``,
  55abc11; the views are copies of the abstract's, d7acf8e), where run 33's top was placed, given
  its tree and globally routed on the partition's tree-stage views;
- the registers that the host inputs reach (51: ``u_host_if/port_beat``, ``port_valid`` and
  ``port_ready``) are balanced ``HOST_IN_CLOCK_OFFSET`` = 100 ps (SS) before the other registers,
  as the SRAMs are, and never so far that they raise the balance target (816a27d, 7e38ab6); the
  offset is a group of the skew schedule (``ports/core_clk/host_in``, 100 ps at SS and 60 ps at
  FF, within 30 ps) and is listed for sign-off's port register skew under ``[[timing.offset]]``;
- the routed top's hold ECO repairs slew and capacitance first, 10% under the limits
  (``eco_route_slew.tcl``, 816a27d).

Why the host input registers are early
--------------------------------------

Run 33's top missed setup at SS by 37.2 ps on 35 host input port registers and hold at FF by
2.6 ps on the same registers. Sign-off's host input budgets (0 and 490 ps) count from the
register nearest the mean arrival. The hold check launches from that reference's early clock path
(0.95 of its latency) and captures on the port register's late one (1.05), so a port register at
the mean needs about 10% of the insertion (about 50 ps at FF) plus the 10 ps of uncertainty on its
input; the setup check loses the same share at SS (about 80 ps). Run 33's global routing put
ten hold buffers (299 ps at SS) on each such input for the flow's hold margins at FF, and setup
at SS then failed. With the registers 60 ps early at FF the input holds without buffers, and the
100 ps that this costs at SS leaves setup about 150 ps of room for the path from the port.

The first tree of run 34 was stopped in global routing, on the reading that the offset had
raised the balance target; the log of the tree showed otherwise (below), and the bound added
then changed nothing on the tree made again.

Commands
--------

``make FLOW_THREADS=14 top-final`` at 7e38ab6 (from the top's elaboration, since the views
changed; the partition's stages were all current and did not run), then ``make
SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` and our checks as ``make signoff`` runs
them (``figures-top``, ``figures-flat``, ``scan-sim-top``, ``xprop``, with ``ABSTRACT_STAGE=6_final``
and the finished partition's database for the scan run). ff4c226 changes only a comment of
``siu_top_post_cts.tcl`` after the build; fdf566e sets the scheduled registers apart in our
figures, and the figures below were made with it.

Stage times on this machine with 14 threads: elaboration to global placement 40 minutes, tree
7 minutes, global routing 55 minutes (most of it the hold repair), detailed routing 36 minutes to
0 violations (23.6 GB peak), ECO stage 36 minutes, finishing 19 minutes.

The tree stage (flow log of ``4_1_cts``)::

    Partition pins at 452.1 to 453.2 ps (mean 452.7), view insertion 297.8 ps: partition registers at 750.5 ps
    Latest sink before the SRAMs join: 763.8 ps; SRAM taps at most 609.8 ps
    Host input registers at 564.2 to 616.7 ps before the balance, latest other sink 808.7 ps
    Host input registers clocked 100.0 ps early: 51
    Balance target: 808.7 ps
    Balance buffers inserted: 1997
    After the tree: setup -103.0 ps, hold -64.1 ps
    Inserted 4651 hold buffers.
    After repair: setup 5.6 ps, hold 2.9 ps
    Host input registers: clock 689.2 to 707.4 ps late, target 708.7 ps at the slow corner

The finished partition's view gives a clock tree path of 297.8 ps at SS (the tree-stage view of
run 33: 320.3 ps), so the partitions' registers count at 750.5 ps. The balance target, 808.7 ps,
was set by an SRAM's effective arrival (its pin's arrival plus its 104 ps offset), 45 ps above the
latest register sink before the SRAMs joined (763.8 ps); run 33's target was 12 ps above its
latest sink. The host input registers arrived at up to 617 ps before the balance, so their whole
offset fitted below the target.

Global routing's hold repair stopped at its bound of 3% of the instances (2,813 hold buffers),
with every hold check met and some under its 20 ps margin; setup after its repair read +6.9 ps
by the flow (``host_out_data[22]``, where the flow asks 10 ps more than sign-off). No host input
is among the hold repair's endpoints now (run 33: ``u_host_if/port_beat[13]`` at -2.1 ps stopped
it). The ECO stage read the extracted routed top at setup +10.4 ps and hold -28.9 ps by the
flow's constraints, with no slew miss by the flow's parasitics; the slew repair changed nothing,
11 threshold-voltage swaps were made, 90 hold buffers took hold to +5.0 ps, and 488 nets were
routed again to 0 violations.

.. image:: images/siu_top_route34.png
   :width: 640

M4 to M7 of run 34's streamed top (``make top-route-image``).

First sign-off, stopped by want of memory
-----------------------------------------

``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` at ff4c226 on this layout, with
run 33's pending rows, was killed by the kernel for want of memory after 2,319 s (its layout
rules run, 19 GB, beside the ECO stage below, whose detailed routing peaks at about 22 GB): no
verdict line and no report were written. The checks that had ended:

- passed: lock, size, design, structure, bench, equiv, crossings, coverage, placement,
  parasitics, corners, grid, power, macros, ir, exceptions, clocks (port register skew with the
  51 host input registers listed under ``[[timing.offset]]``), sdc, gatesim (22 of 22), rtl;
- failed: slack, electrical. Setup passes at SS; hold passes at TT and SS; slew passes, so the
  pending rows of run 33 for setup, TT hold and slew had nothing left under them (and fail as
  stale). Hold at FF misses by 5.0 ps, in func and in shift, on two endpoints:
  ``u_host_if/port_beat[14]`` (a host input register, early by the schedule) through
  ``_2590_`` into ``u_host_if/request_address[14]`` and ``request_wdata[14]``, where the ECO's own
  timing had read them above its 5 ps margin;
- open: constrained (the receive chains' shift ports, pending since run 14);
- not reached: mutants, routing, drc, lvs, levels, goals, faults, record.

Our checks on this layout, as ``make signoff`` runs them: the scan shift simulation passes through
all 34 chains, and the four-state run passes. Our figures of the top (``run_figures.sh siu_top``
with fdf566e's scripts) miss 8 of 45 checks, all on insertion and SRAM offsets:

====================================  ==================  ==================  ==================
figure                                run 31              run 33              run 34
====================================  ==================  ==================  ==================
core_clk latest sink, SS / FF         784.5 / 508.4 ps    882.7 / 563.7 ps    786.6 / 497.4 ps
registers alone, skew SS / FF         92.9 / 72.8 ps      107.4 / 78.9 ps     62.8 / 53.7 ps
host input registers early, SS / FF                                           103.4 / 59.6 ps
with gates, skew SS / FF              141.4 / 96.1 ps     158.6 / 108.3 ps    121.4 / 81.6 ps
SRAM clocks off target, SS / FF       37.9 / 30.4 ps      52.1 / 43.1 ps      29.0 / 21.5 ps
SRAM clocks early at FF               34.1 ps             15.3 ps             34.7 ps
hold buffers, share of cell area      5.69%               7.10%               6.60%
SLVT cells                            6.80%               5.80%               5.73%
====================================  ==================  ==================  ==================

Counted among the registers, the early host input registers take the register skew to 148.9 ps
at SS; the requirements judge skew with scheduled offsets aside, and the figures now set them
apart (fdf566e, with a bad case that leaves them in and fails).

Flat timing across the levels (``run_figures.sh flat``): func setup +17.1 ps at SS (run 33:
-9.6 ps); func hold -5.1 ps at SS on one endpoint (``u_member1/u_ing_port/ing_data[33]`` to
``u_delay_unit1/in_word[33]``) and -2.9 ps at FF on three (``u_member1/u_member_cfg/cfg_rdata[0]``
and ``[2]`` to ``u_cfg_fanout``, and ``u_host_if/port_beat[14]`` to ``request_address[14]``), the
same in shift (run 33: -19.3, -19.4 and -12.1 ps), so review finding R6 is still missed; flat
register skew 121.8 ps at SS and 84.6 ps at FF (run 33: 187.7 and 126.7 ps; run 31: 111.2 and
83.7 ps); core_clk 784.7 ps at SS. The first flat run of this layout stopped on a syntax error
when its driver script was edited while it ran, and was made again.

Hold buffers by name
--------------------

For the two endpoints that sign-off read at -5.0 ps, the top's ECO stage now inserts the buffers
that ``flow/siu_top/eco_hold_pins.txt`` names after its hold repair (``eco_route_slew.tcl``,
792272f): one BUFx2 in front of both D pins. The ECO stage was made again on the same routed
top (``make FLOW_THREADS=8 top-eco``, with the keys of the tree stage, global routing and
detailed routing set by hand to ff4c226's comment-only change of ``siu_top_post_cts.tcl``): the
same 11 swaps and 90 hold buffers, the named buffer, 490 nets routed again to 0 violations, in
55 minutes beside the sign-off run above.
The top was then finished again (``make FLOW_THREADS=14 top-final``, 19 minutes) and signed off
alone, at 23ab22d, whose pending rows no longer hold the two hold misses
(``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top``)::

    SIGNOFF OPEN siu_top (not signed off): 28 passed; open: constrained; not applicable: frozen,
    antenna, rebuilt, faults, record

    slack       42 of 42 items passed: setup/func/SS +11.5 ps (host_in_data[6] to
                u_host_if/port_beat[6]); hold/func/FF and hold/shift/FF +1.3 ps
                (u_delay_unit2/in_word[4] to pair_word[4]); hold/func/TT +13.6 ps
    electrical  13 of 13 passed (slew, capacitance)
    clocks      clock pin slew 36.6 ps at TT; port register skew 20.8 ps against 44.4 ps at SS
                (65 port registers; the 51 host input registers listed apart)
    gatesim     22 of 22; power 338.6 mW; ir VSS 0.79%, VDD 0.78% (at most 2%)
    coverage    100% of lines, 99.7% of branches; mutants 29 of 30 (all), 19 of 20 (control)
    drc, lvs    pass; routing 0 violations
    constrained open: the receive chains' shift ports (pending since run 14)

The run took 86 minutes on 11 cores, with our checks beside it and nothing else large.

Our checks on the finished top: the figures of the top are as in the table above (the one buffer
moves no clock), missing insertion and the SRAM offsets alone; the scan shift simulation passes
through all 34 chains; the four-state run passes. Flat timing: setup +17.1 ps at SS; hold
-5.1 ps at SS on ``u_member1/u_ing_port/ing_data[33]`` to ``u_delay_unit1/in_word[33]`` and
-2.9 ps at FF on two (``u_member1/u_member_cfg/cfg_rdata[0]`` and ``[2]`` into ``u_cfg_fanout``),
the same in shift; ``port_beat[14]`` to ``request_address[14]`` now passes. Flat register skew
121.8 ps at SS, 84.6 ps at FF; core_clk 784.7 ps at SS.

The picture above is of this finished top.

Not run in run 34
-----------------

- The partition: not built again, so its tree stays at run 33's (359.5 ps at SS against its
  220 ps budget).
- The skew schedule table (``scripts/schedule/run_schedule.sh``), the hand-off and the port budgets
  against outside clocks (``run_figures.sh ports``).
- ``signoff run --release`` at either level.
- The flat hold misses were not given buffers: only sign-off's misses were.
