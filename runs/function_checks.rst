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

The top's eight surviving mutants over all modules were: an unused bit of the PID read select,
the reset of one partition's register request, member 7's receive reset synchronizer, bit 28 of
the partition read data, the egress marker bit 8 held while invalid, the receive clock mux select
(no run used ``scan_mode``), one of the 160 lock pattern compares, and the select of AM word 0 in
the overwrite field. The bench then gained runs and checks for those that a test can reach (the
receive reset of every member, read-back of every pattern register, replacement of every field
on every member, a run on the scan clock). Three look equivalent or out of reach of any short
test: the unused select bit, the marker bit while invalid, and a single compare offset.

Not run: gate-level simulation, which needs the routed netlist.
