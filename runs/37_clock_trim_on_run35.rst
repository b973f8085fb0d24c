The partition clock pin trim on run 35's routed top
==================================================

Run 37 makes the top's ECO stage and finishing again on run 35's routed top (run 34's stages to
detailed routing, run 35's partition), with the partition clock pin trim of run 36 on
(``TOP_CLOCK_TRIM=1``), and signs the top off again. The tree is run 35's: the SRAMs' measured
stage (``SRAM_CLOCK_ROUNDS``) stays off, since run 36 showed that its routed trunk loses that gain
until the trunk has a non-default rule (``runs/36_sram_stage_and_clock_trim.rst``).

Why
---

Run 35's register skew across the levels was 121.8 ps at SS against 100 ps (run 31: 111.2 ps).
Its eight partition pins arrive 21.2 ps apart on the extracted routed layout, the top's latest
register (786.6 ps) after the partitions' latest, and the partitions' earliest registers behind
the earliest pin (``u_member1``, 446.3 ps). The trim slows the trunk buffers in front of the
early pins, as far as the top's own registers behind the same buffers allow.

The ECO
-------

Flow logs of ``5_2_eco_clock_trim`` and ``5_2_eco_hold``::

    Routed: setup 3.9 ps, hold -28.9 ps, slew violations 0
    After the swaps: setup 10.4 ps, hold -28.9 ps, slew violations 0
    Threshold-voltage swaps: 11 cells, listed in 5_2_eco_vt_swaps.txt
    Partition clock pins before the trim: spread 21.2 ps at SS (u_member0 457.7, u_member1 446.3, u_member2 455.7, u_member3 452.3, u_member4 467.5, u_member5 449.5, u_member6 460.1, u_member7 450.8)
    Clock trim: top registers by 786.6 ps, partition clock tree path 297.8 ps, reference 467.5 ps, earliest pin to latest register 340.3 ps at SS
    Clock trim: clkbalance_415080 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, earliest pin to latest register 340.3 to 337.1 ps
    Clock trim: trunk_leaf_11 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, earliest pin to latest register 337.1 to 336.4 ps
    Clock trim: trunk_tap_14 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, earliest pin to latest register 336.4 to 333.3 ps
    Clock trim: trunk_leaf_12 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, earliest pin to latest register 333.3 to 329.5 ps
    Partition clock pins after 4 swaps: spread 13.1 ps at SS (u_member0 457.7, u_member1 464.4, u_member2 466.4, u_member3 463.0, u_member4 467.5, u_member5 458.0, u_member6 470.8, u_member7 461.4)
    Clock trim: top registers by 787.1 ps, earliest pin to latest register 329.5 ps after the trim
    Threshold-voltage swaps made on the routed database: 15; 72937 nets keep their wires
    Routed: setup 16.9 ps, hold -44.3 ps, slew violations 0
    [INFO RSZ-0032] Inserted 76 hold buffers.
    Hold buffers inserted: 245 (new instances named hold and a number, counted in the database)
    Hold buffers by name: 4 (/work/main/flow/siu_top/eco_hold_pins.txt)
    Repaired: setup 5.0 ps, hold 5.0 ps, slew violations 0
    Nets routed again: 498
    Detailed routing of the ECO ended after 1 attempts

The threshold-voltage swaps and the trim are those that the same session made on run 35's layout
before this run (run 36's record); the trim slowed four trunk buffers to RVT, each in front of
early pins and of top units whose registers came before the top's latest. The slowed branches
cost hold on the paths from the partitions into the top's registers (-44.3 ps at FF before the
repair, run 35: -28.9 ps); the repair's table counted 76 hold buffers where it inserted 245, as
in run 35 (90 for 244), and the database count now says so. The flow's setup fell from 16.9 to
5.0 ps with the hold buffers. Detailed routing of the 498 changed nets ended with 0 violations.

Commands
--------

The top's stage keys up to detailed routing were set by hand to the current flow (run 35's
database put back into the build folder; ``SRAM_CLOCK_ROUNDS=0``, with which the tree stage
chooses its SRAM taps as run 34's did), then ``make FLOW_THREADS=8 ABSTRACT_STAGE=6_final
TOP_CLOCK_TRIM=1 .../stamps/final.done`` at d69b5c3's files (ECO stage and finishing), then
``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` beside our checks.

After the run, the trim reads the view's clock tree path through the tree stage's own procedure
(``balance_partition_latency``) instead of a copy of it, and ``eco_swaps`` in ``flow/flow.mk``
takes the trim as an optional argument instead of a second macro. That changed the top's ECO key;
the trim session, run again alone on run 37's extracted layout with the new script, listed the
same four swaps (the files compare equal), and the ECO and finishing keys were then set by hand
to the new inputs.

Sign-off
--------

``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` (89 minutes)::

    SIGNOFF PASS siu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +3.3 ps at SS, on a host input (run 35: +12.1 ps): the trim's slowed branches carry top
registers near the mean arrival, from which sign-off counts the host input budget, 7.6 ps later
on average (762.6 against 755.0 ps), while the host input registers stayed where they were. Hold
+1.3 ps at FF in func and in shift, +12.1 ps at SS, +13.6 ps at TT; slew, crossings,
constrained (19 of 19), every gate-level run, LVS passing; mutants 29 of 30 and 19 of 20 as in
run 35.

Our checks
----------

- ``figures-top``: 37 of 45 pass, as in run 35. Insertion 787.1 ps at SS and 497.4 ps at FF
  (run 35: 786.6 and 497.4 ps), ``scan_clk`` 802.6 ps at SS; registers alone 55.8 / 50.6 ps at
  SS / FF (run 35: 62.8 / 53.7 ps); SRAMs 22.4 ps (SS) and 18.9 ps (FF) from their target (run
  35: 29.0 and 21.5 ps) and 37.6 ps early at FF (run 35: 34.7 ps); hold buffers 6.60%, SLVT
  5.73%.
- ``figures-flat``: 73 of 83 pass. Setup +15.2 ps at SS, hold +5.5 ps at SS and +1.3 ps at FF in
  func and in shift (run 35: +17.1, +1.5 and +0.7 ps); register skew 108.6 ps at SS (110.1 ps in
  shift) and 80.9 ps at FF (run 35: 121.8 and 84.6 ps; run 31: 111.2 and 83.7 ps); insertion
  786.0 ps at SS; SRAMs 20.9 ps (SS) and 17.5 ps (FF) from their target and 35.4 ps early at FF
  (34.1 ps in shift).
- ``scan-sim-top``: 34 of 34 chains; ``xprop``: pass.
- ``make hold-buffers``: the top passes, 8,518 hold buffers in the database against 8,514 in the
  logs (4,651 tree, 3,618 global routing, 245 ECO counted in the database), 6.60% of cell area.
- ``make skew-schedule``: partition 13 of 31 groups, top 44 of 50, flat 36 of 90, as in run 35.
- ``run_figures.sh ports`` was not run again; its row stays run 35's.

What is still open
------------------

Insertion (787.1 ps at SS against 595 ps), the SRAM offsets and the register skew across the
levels (108.6 ps at SS against 100 ps) rest on run 34's tree and run 33's partition tree. The
next tree is run 36's with a non-default rule on the trunk; the host input window is the thinnest
item of the top's sign-off (+3.3 ps at SS).
