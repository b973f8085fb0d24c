Whole sign-off runs to their verdicts on the layouts of runs 13 and 14
=====================================================================

Run 14's whole sign-off of the top had printed no verdict when its figures were taken. We ran it
again on a kept copy of that top's synthesized netlist, final database and GDS (``-D
top_results=...``, ``-j 6``, with ``--record``), so that the flow could build the next top in
its own folder meanwhile. The partition's views and GDS were those of the build in
``build/flow/siu_member``.

Top
---

``SIGNOFF OPEN siu_top (not signed off): 23 passed; open: rtl, slack, clocks, electrical,
constrained, levels`` after 2 h 33 min. Every failure is under a row of ``signoff/pending``.

- passed: lock, size, structure, design, crossings, equiv, bench, grid, parasitics, corners,
  placement, coverage, power, macros, exceptions, sdc, lvs, ir, gatesim, routing, mutants, drc,
  goals;
- open: slack, electrical, clocks, constrained, rtl (the figures of run 14), and levels.

DRC, which run 14 had not reached, passed on the 673 windows that the deck draws from the die's
3,362; DRC and the mutants took most of the run's time. Sign-off also reported
202,086 markers in 17 rules that stock blocks break as well, which it does not judge. The mutants
passed, with three survivors listed (``am_lock`` pattern compare bit 31, ``group_pace``
``commit_armed`` stuck at 0, one ``pattern_table`` entry bit stuck at 1).

The ``levels`` item failed because the partition's GDS had been written again that morning.
The ECO script changed after run 13, so the flow redid the partition's fill, final step and
views from the same routed database, and no whole run of the partition had yet judged that GDS.
The partition's whole run was therefore repeated on it (below).

Partition
---------

The partition's whole run on the rewritten GDS was started but did not finish: the machine was
replaced while it ran, and no verdict was printed. Every result of the build folder was lost with
it, so both levels were built again from committed files (runs 17 and 18), and the partition was
judged on that build.
