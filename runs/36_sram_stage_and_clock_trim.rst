The SRAMs' measured clock stage and the partition clock pin trim
===============================================================

Run 36 makes the top's stages again from the tree on, on run 34's placement and run 35's
partition (unchanged, signed off in run 35), with two changes to the top's flow:

- the tree stage measures each SRAM's own clock stage once its buffer is in, and moves an SRAM
  that would come after its target to an earlier tap by that stage (``siu_top_post_cts.tcl``,
  ``SRAM_CLOCK_ROUNDS`` and ``SRAM_CLOCK_TOLERANCE``, d7e8b17);
- the ECO narrows the spread of the partitions' ``core_clk`` pins on the extracted layout by
  threshold-voltage swaps of the trunk's own buffers (``eco_clock_trim.tcl``, d7e8b17 and
  caa593f).

The ECO's hold step now also counts its hold buffers in the database (``eco_route_slew.tcl``),
and our hold-buffer check reads that count (caa593f).

Why
---

Run 35's tree (run 34's) set its balance target at 808.7 ps, 45 ps above the latest register
before the SRAMs joined (763.8 ps). Each SRAM had been hung on a tree buffer whose input arrived
at least 50 ps (``SRAM_CLOCK_MARGIN``) before the SRAM's target, but its own stage (the tap
net's wire, the BUFx12f at its pin and that buffer's wire) took 55 to 98 ps, so the latest
SRAM's effective arrival (its arrival plus the 104 ps offset) became the latest sink of all, and
the balance delayed every other sink to it.

On run 35's routed top, read on the extracted parasitics, the eight partition pins arrived at
446.3 to 467.5 ps at SS (21.2 ps apart), where the tree stage had balanced them within a few
picoseconds on placement estimates. That spread adds to the register skew across the levels
(121.8 ps at SS against 100 ps): the partitions' earliest registers sit behind the earliest pin,
the latest registers of all behind the top's latest tap.

The tree stage
--------------

Flow log of ``4_1_cts``::

    Latest sink before the SRAMs join: 763.8 ps; SRAM taps at most 609.8 ps
    SRAM u_delay_unit6/u_sram2/u_ram: stage 98.1 ps, effective arrival 808.7 ps; moved to trunk_join_48_net (buffer input at 495.1 ps)
    SRAM round 1: latest effective arrival 808.7 ps against 763.8 ps, 4 moved
    SRAM round 2: latest effective arrival 777.6 ps against 763.8 ps, 1 moved
    SRAM round 3: latest effective arrival 768.2 ps against 763.8 ps, 2 moved
    SRAM round 4: latest effective arrival 763.5 ps against 763.8 ps, 0 moved
    Balance target: 763.8 ps
    Round 4, 63 delay buffers of 20.3 ps: 11932 sinks, effective arrival 734.0 to 768.2 ps, mean 752.1 ps
    Balance buffers inserted: 1790
    After the tree: setup -80.9 ps, hold -66.7 ps
    Inserted 4385 hold buffers.
    After repair: setup 9.7 ps, hold 9.0 ps

Seven SRAMs moved, and the balance target fell by 44.9 ps (run 35's tree: 808.7 ps, 1,997
balance buffers, 4,651 hold buffers). Our figures on the tree stage, with the platform's
placement estimate (``run_figures.sh siu_top --top-stage 4_cts --estimate``), read the latest
sink at 884.2 ps at SS against 930.9 ps for run 35's tree by the same method, registers alone
spreading 42.8 ps, and the SRAMs 15.3 ps (SS) and 14.5 ps (FF) from their target and at least
37.3 ps early at FF (run 35's tree: 37.6 ps).

Global routing ended with no overflow, setup +10.6 ps and hold +7.2 ps by the flow's constraints,
its hold repair at its bound of 3% (2,799 buffers). Detailed routing ended with 0 violations.

The routed trunk came out slower
--------------------------------

The ECO's extraction read the partition pins at 428.8 to 484.0 ps at SS, 55.2 ps apart, and the
top's latest register at 798.2 ps, where the tree stage had put them together. The trunk's cells,
places and wires are those of run 35 (the same lengths and layers on every trunk net: M6 along
the middle band, M7 in the legs), but the wires of the west half carry more capacitance, which
only their neighbours can give (total capacitance of each net in the SPEF of the ECO's
extraction, fF)::

    net                 run 35   run 36
    trunk_rep_1_net       10.6     17.5
    trunk_rep_3_net       10.6     19.0
    trunk_tap_4_net       19.1     27.4
    trunk_tap_6_net       22.5     28.5
    trunk_tap_7_net       30.5     35.6
    trunk_tap_10_net      20.3     21.0
    trunk_tap_14_net      21.7     21.7
    trunk_tap_18_net      19.6     19.3

The trunk nets have no non-default rule, so signal wires may run beside them at the minimum
spacing, and the trunk's delay follows the signal routing around it: the west branch, which
feeds partitions 0 and 4 and the units joined there, lost about 55 ps against the east, and all
sinks behind ``trunk_tap_4`` some 25 ps. The SRAM change gained 45 ps at the tree stage; the
routed trunk took back more than that. A trunk routed with double spacing (a non-default rule
given before global routing) would hold its estimate; that needs the top's stages again from the
tree, and was not made in this run.

.. image:: images/siu_top_route36.png
   :width: 640

M4 to M7 of the streamed top of run 36 (``gds_image.py`` on its final GDS, kept outside the
repository): the trunk runs along the middle of the die at y = 203 um, on M6 from the clock pin
on the west edge, where the horizontal signal wiring of the middle band is densest in the west
half.

The ECO
-------

Flow logs of ``5_2_eco_vt``, ``5_2_eco_clock_trim`` and ``5_2_eco_hold``::

    Routed: setup 11.3 ps, hold -54.0 ps, slew violations 0
    Threshold-voltage swaps: 0 cells, listed in 5_2_eco_vt_swaps.txt
    Partition clock pins before the trim: spread 55.2 ps at SS (u_member0 483.4, u_member1 455.1, u_member2 433.9, u_member3 428.8, u_member4 484.0, u_member5 457.5, u_member6 433.7, u_member7 429.1)
    Clock trim: top registers by 798.2 ps, partition clock tree path 297.8 ps, reference 484.0 ps, earliest pin to latest register 369.4 ps at SS
    Partition clock pins after 9 swaps: spread 10.2 ps at SS (u_member0 482.1, u_member1 488.7, u_member2 485.1, u_member3 479.4, u_member4 482.7, u_member5 478.4, u_member6 484.9, u_member7 479.7)
    Clock trim: top registers by 804.9 ps, earliest pin to latest register 326.4 ps after the trim
    Slew repaired: setup 10.6 ps, hold -34.8 ps, slew violations 0
    Hold buffers inserted: 333 (new instances named hold and a number, counted in the database)
    Hold buffers by name: 4 (/work/main/flow/siu_top/eco_hold_pins.txt)
    Repaired: setup 10.6 ps, hold 5.0 ps, slew violations 0
    Nets routed again: 673
    Detailed routing of the ECO ended after 1 attempts

The trim slowed eight trunk buffers to RVT and sped one to SLVT; the pins' spread fell from 55.2
to 10.2 ps, the span from the earliest pin to the latest register by 43.0 ps, and the top's latest
register came 6.7 ps later, since the slowed buffers also feed unit taps.

Tried on run 35's routed top before this run (the same session on run 35's extracted layout,
not kept), the trim slowed four buffers: pins 21.2 to 13.1 ps apart, the span 10.8 ps narrower,
the top's latest register 0.5 ps later. A first version that trimmed toward the middle of the
pins' spread took them within 5.2 ps there, but 14.5 ps earlier at the latest pin, so that the
top's own registers became the latest sinks and the span across the levels hardly narrowed.

Commands
--------

At d7e8b17's flow files: ``make FLOW_THREADS=8 .../stamps/cts.done`` with ``-o`` on the done
stamps of the partition and of the top up to placement (all current). At caa593f's: ``make
FLOW_THREADS=8 ABSTRACT_STAGE=6_final .../stamps/final.done`` with the same ``-o`` and the tree
stage's, which made global and detailed routing, the ECO stage and finishing. Then ``make
SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` beside our checks (``figures-top``,
``scan-sim-top``, ``xprop``, ``hold-buffers``, ``figures-flat``, ``skew-schedule``,
``run_figures.sh ports``, ``top-route-image``), at caa593f.

Stage times with 8 threads: tree 7 minutes, global routing 56 minutes (most of it the hold
repair), detailed routing 70 minutes (beside a local CI run on reduced cores), ECO stage 58
minutes, finishing 15 minutes.

Sign-off
--------

``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` at caa593f was stopped after 15 of its
checks, once ``slack`` had failed, since run 36 was not to be landed (below); nothing was
recorded. Passed: lock, size, design, structure, bench, equiv, crossings, placement, coverage,
parasitics, electrical, corners, grid, power. Failed::

    FAIL  slack        41 of 42 items passed, 705 s
            fail setup/func/SS: -0.00496 ns (at least 0), host_in_data[0] to u_host_if/port_beat[0]$_DFF_P_/D; 1 of 30742 endpoints miss, by 0.00496 ns in all

The host input budget counts from the register nearest the mean arrival, here
``u_delay_unit4/read_pair[123]`` at 780.3 ps, while the host input registers, scheduled 100 ps
early, take their clock at about 588 ps (early, with derate), behind two of global routing's hold
buffers on the input. The top's registers now arrive at 779.2 ps on average (run 35: 755.0 ps)
and the host input registers at 659.2 ps (run 35: 651.6 ps): the offset between them grew from
103 to 120 ps, with the slower trunk and the trim's slowed buffers under the registers' branches.
The flow's own constraints do not count the host input budget from that register, so neither
the tree stage nor the ECO saw the miss (setup +10.6 ps by them).

Our checks
----------

- ``figures-top``: 37 of 45 pass. Insertion 804.9 ps at SS and 516.1 ps at FF (run 35: 786.6
  and 497.4 ps), ``scan_clk`` 821.0 ps at SS; registers alone 64.3 / 59.1 ps (SS / FF); SRAMs
  16.2 ps (SS) and 22.7 ps (FF) from their target (run 35: 29.0 and 21.5 ps) and at least 32.5 ps
  early at FF (run 35: 34.7 ps); hold buffers 6.24% (run 35: 6.60%), SLVT 5.80%.
- ``figures-flat``: 73 of 83 pass. Setup +1.3 ps at SS, hold +7.8 ps at SS and +1.4 ps at FF in
  func and in shift; register skew 108.9 ps at SS (run 35: 121.8 ps, run 31: 111.2 ps) and
  90.8 ps at FF (run 35: 84.6 ps); insertion 806.1 ps at SS; SRAMs 15.9 ps (SS) and 22.8 ps (FF)
  from their target, 31.1 ps early at FF (30.0 ps in shift). The trim works at SS only: the
  swapped buffers scale differently at FF.
- ``scan-sim-top``: 34 of 34 chains; ``xprop``: pass.
- ``make hold-buffers``: the top passes, 7,998 hold buffers in the database against 7,997 in the
  logs (4,385 tree, 3,279 global routing, 333 ECO counted in the database), 6.24% of cell area.
  Counting the databases of run 35 stage by stage found its difference: 4,651 after the tree,
  8,273 after global routing (3,618 in its table and up to 20 behind a restart) and 8,517 after
  the ECO, whose table and RSZ-0032 line said 90 while its legalization placed 248 new cells
  (244 hold buffers and the 4 by name).
- ``skew-schedule``, ``run_figures.sh ports`` and the layout picture were stopped with the
  sign-off run and not made.

What is still open
------------------

Run 36 is not landed. Against run 35, which stays the top that is signed off, it gains on the
register skew across the levels at SS (108.9 against 121.8 ps), the SRAMs' offset at SS (16.2
against 29.0 ps) and the hold buffers, and loses on insertion (804.9 against 786.6 ps), on the
SRAMs' early offset at FF (32.5 against 34.7 ps) and on sign-off's setup at SS (-5.0 ps on one
host input). The database is kept outside the repository.

Both changes stay in the flow: the SRAM step off by default (``SRAM_CLOCK_ROUNDS=0``), so that the
committed flow makes the tree that is signed off, and the trim on, since run 37 made it on run
35's routed top (``runs/37_clock_trim_on_run35.rst``). What run 36 shows for the next tree:

- the trunk needs a non-default rule with double spacing, set before global routing, so that its
  routed delay holds the tree stage's estimate; without it the SRAM stage's 45 ps are lost again
  to the neighbours' coupling;
- the flow's constraints should count the host input budget from the same reference register as
  sign-off, so that the tree stage and the ECO see the host input window;
- the trim judges the slow corner only, and the register skew across the levels at FF grew by
  6.2 ps.
