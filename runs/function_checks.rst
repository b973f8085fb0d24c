Function checks
===============

``signoff run --only`` on the bench, coverage and mutant checks, each level into its own folder.
The partition is tested where it stands, through the top-level bench.

First bench with every run
--------------------------

At commit a8c2365 (after the fix for a candidate whose frame start word raced a group frame start
strobe, found by run ``phase``), every one of the ten runs passed at both levels.

===========  ======  ==============  ===============  ====================  =================
level        bench   lines covered   branches         mutants, all          mutants, control
===========  ======  ==============  ===============  ====================  =================
siu_member   10/10   100%            98.5%            27 of 30 (90%)        19 of 20 (95%)
siu_top      10/10   100%            99.4%            22 of 30 (73%)        15 of 20 (75%)
===========  ======  ==============  ===============  ====================  =================

Key lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 17 s
  fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  note: survivors were not tried for differences that no output uses: the design is too large
  figures: bench_member_mbps=1.12e+05

The workload run prints ``FIGURE member_mbps 111999``, against the goal of 111,810. The bench's
RTL simulation took 32.9 s for all ten runs.

Better tests
------------

The bench then gained a run on the scan clock alone (``scan``), the receive reset of every member
in turn, read-back of every pattern register of every member with random contents, replacement of
every field on every member, and core resets that cut register writes at every lag. At commit
24f3a03, in a clean clone run by ``.ci/run`` (``signoff run --only
lock,design,bench,coverage,mutants``, 12 cores):

===========  ======  ==============  ===============  ====================  =================
level        bench   lines covered   branches         mutants, all          mutants, control
===========  ======  ==============  ===============  ====================  =================
siu_member   11/11   100%            99.3%            30 of 30 (100%)       19 of 20 (95%)
siu_top      11/11   100%            99.7%            24 of 30 (80%)        16 of 20 (80%)
===========  ======  ==============  ===============  ====================  =================

The bench's RTL simulation took 45.8 s for all eleven runs at the top in that run, on a loaded
machine, and 31.0 s alone.

Survivors
---------

The top's eight surviving mutants over all modules in the first run were: an unused bit of the PID read select,
the reset of one partition's register request, member 7's receive reset synchronizer, bit 28 of
the partition read data, the egress marker bit 8 held while invalid, the receive clock mux select
(no run used ``scan_mode``), one of the 160 lock pattern compares, and the select of AM word 0 in
the overwrite field. The better tests catch three of them: the receive reset synchronizer, the receive clock mux and the
AM word select. Of the six survivors at commit 24f3a03, the unused PID select bit is equivalent by
construction, and three showed at no port in any test tried: the partition request reset, the
read-data hold path in ``cfg_fanout`` and the egress marker bit held while invalid. One lock
pattern compare acts only at bit offset 99, which no run locks at. The sixth, a write-index compare
in the delay unit's read window, came with a timing change to the window and has a redundant fill
path behind it. The tool does not try to prove survivors equivalent at this size.

Survivors after the RTL change of 90c75e1
-----------------------------------------

The top's ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of 90c75e1 caught
90% of all and 85% of control mutants. Its survivors:

- all: ``am_lock`` line 43, bit 31 of the lock pattern constant inverted in one compare of
  member 7 (the same kind as the lock compare above);
- all: ``group_pace`` line 297, ``commit_armed`` stuck at 0;
- all: ``pattern_table`` line 108, member 4's entry 3, AM 23, value bit 27 stuck at 1;
- control: ``am_lock`` line 84, ``misses_next`` held at 1 after its clear (member 5);
- control: ``host_if`` line 158, ``state == DECODE`` inverted in the commit condition;
- control: ``delay_unit`` line 377, ``take_write`` stuck at 0 in member 5's read pair row.

The partition's whole run 17 listed no survivor among all mutants and one among control mutants:
``pattern_table`` line 109, ``clear`` stuck at 0 in ``clear | entry_write & am_select[r]``.

The ``core_reset`` test now reads every MAP and AM register of member 5's entries after the core
reset, where it read only the first of each: ``signoff run signoff/siu_member.toml --only
lock,bench,mutants`` on the bench of this change caught that control mutant (number 107, with
``core_reset`` seed 9) and listed no survivor. The top's survivors above have no better test yet;
each stays listed here until one catches it.

Gate-level simulation runs in the whole sign-off runs: it passed in run 15 (top) and run 17
(partition, 22 of 22 items).
