# Plinth-SIU

Plinth-SIU is the FlexO group skew impairment unit of an 800G OTUCn transport tester. It takes the
eight members of an OTUC8 FlexO group from eight receive PHYs, holds each member in its own delay
buffer, and sends the group back out to eight transmit PHYs with a programmed skew per member and
with chosen alignment marker, PID and overhead map fields replaced, so that a far end's deskew can
be tested. It is built in ASAP7 at 1.125 GHz as a top level `siu_top` with eight copies
(`u_member0` to `u_member7`) of one hardened partition `siu_member` and 24 SRAMs.

<img src="runs/images/siu_top_route33.png" alt="Streamed siu_top of run 33" width="640">

M4 to M7 of the streamed top of run 33: partitions 0 to 3 along the north edge and 4 to 7 along
the south edge, each member's SRAMs and delay unit in the middle band, the clock and host pins on
the west edge.

## Status

The partition is signed off; the top is not. Run 33 (`runs/33_gate_clusters_and_restitch.rst`)
built both levels from nothing on the RTL of run 32, which carries four behaviour mends (lock
after a reset, words at bit offset 0, pattern registers taken whole, a late candidate's hold) and
shift constraints that time every register behind a clock gate, at both levels. The partition's
clock gates now drive clock buffers beside their register clusters, and its chains are stitched
again in clock-tree order, so that the final netlist's gate-level model runs within sign-off's
time limits.

- `siu_member` (run 33, `make FLOW_THREADS=8 member-abstract` from 0cf8a07's files, then the
  sign-off steps of `make signoff` at 3f80630: `make SIGNOFF_FLAGS=--record
  SIGNOFF_MEMBER_CORES=6 signoff-member`, `figures-member`, `scan-sim-member`): `SIGNOFF PASS
  siu_member: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults,
  record`. Setup +13.0 ps at SS, hold +6.4 ps at FF in func and +6.2 ps in shift, every
  gate-level run of the synthesized and the final netlist passing, power 15.51 mW at TT, IR drop
  0.57%. Our 27 figures pass and the scan shift passes through all 4 chains.
- `siu_top` (run 33, `make FLOW_THREADS=7 top-grt` from 0cf8a07's files on the partition's
  tree-stage views, `make FLOW_THREADS=8 ABSTRACT_STAGE=6_final top-final` at 3f80630, then at
  d6a7c7d `make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top` and our checks as `make
  signoff` runs them): `SIGNOFF FAIL siu_top (not signed off): 26 passed; failed: slack,
  electrical; open: constrained`. Setup -37.2 ps at SS on 35 host input port registers, hold
  -2.6 ps at FF on 12 endpoints and -0.5 ps at TT on one partition ingress path, 31 pins over the
  slew limit; the run 31 row of host output setup was stale. Every gate-level run passes, power
  339.5 mW, IR drop 1.47%. Our figures fail on the clocks: insertion 882.7 ps at SS against
  595 ps, registers alone 107.4 ps at SS against 100 ps, SRAM clocks 52.1 ps off target; flat
  setup -9.6 ps, flat hold -19.3 ps, flat register skew 187.7 ps. Scan shift passes through all
  34 chains and the four-state run passes. The top's tree was balanced to the partition's
  tree-stage view, whose clock arrivals differ from the routed partition's; the default is now
  the finished partition's views (55abc11), and the top's pending rows were written from this
  run after it.

Figures below come from run 33 for the partition (its build from 0cf8a07's files, its sign-off
at 3f80630) and from run 33 for the top (made from 0cf8a07's files through global routing with
`TOP_VIEWS_STAGE=4_cts`, the default until 55abc11, finished at 3f80630, signed off at
d6a7c7d), unless a row names another run. CI (`.ci/run`, clean clone, empty HOME) passed at 3f128a2: `12 passed, 0 failed` in 27 minutes
(at 6ce772a in 28 minutes, at 9c49a4a in 44 beside the top's routing). The later commits change
pending rows' wording, this file and the top's ECO key, which CI does not reach.

## Targets and results

Timing is sign-off's, on extracted parasitics, in the worst mode and corner, unless the row says
otherwise. Limits are the specification's (plan, Clocking targets and Size; interface).

| target | limit | `siu_member` (run 33) | `siu_top` (run 33) |
|---|---|---|---|
| setup, worst (func) | at least 0 | +13.0 ps at SS (run 32: +23.2 ps) | -37.2 ps at SS on 35 endpoints (host input port registers; run 31: output -0.9 ps) |
| hold, worst (func) | at least 0 | +6.4 ps at FF (run 32: -1.1 ps, +2.3 ps after its hold ECO) | -2.6 ps at FF on 12 endpoints (host input port registers and others), -0.5 ps at TT on 1 (`u_member3/ing_data[83]` into `u_delay_unit3`; run 31: -6.7 ps) |
| hold and removal, worst (shift) | at least 0 | +6.2 ps at FF, every register timed | -2.5 ps at FF on 11 endpoints, -0.5 ps at TT on 1, every register timed |
| max slew | 0.32 ns | met (305.5 ps at SS) | 31 pins over at SS, up to 339.6 ps (`u_delay_unit5`; 62 at FF, up to 354.1 ps) |
| clock pin slew (sign-off's clocks check) | 60 ps | 34.2 ps at TT (run 32: 57.0 ps) | 41.0 ps at TT (run 31: 48.7 ps) |
| port register skew (sign-off) | window | 26.9 ps against 44.4 ps (core_clk), 48.0 ps against 71.4 ps (rx_clk) | 34.6 ps against 44.4 ps |
| flat timing, both netlists with every copy's SPEF | at least 0 |  | func setup -9.6 ps at SS (host inputs), func hold -19.3 ps at SS and -19.4 ps at FF (partition ingress registers into the delay units), shift hold -19.3 ps at SS and -12.1 ps at FF (R6 missed; run 31: -14.0, -15.2 and -7.5 ps) |
| core_clk insertion, top pin to any sink | 595 ps | 359.5 ps at SS, 209.3 ps at FF (own pin; run 32: 312.6 ps) | 882.7 ps at SS, 563.7 ps at FF (run 31: 784.5 and 508.4 ps) |
| rx_clk insertion | 350 ps | 216.9 ps at SS | 218.5 to 222.4 ps at SS (flat) |
| skew at register clock pins (SRAMs and gates are offsets) | 100 ps core, 80 ps receive | core 97.4 / 64.8 ps (SS / FF; with gates 140.7 / 87.9 ps), receive 64.4 / 36.0 ps, scan 99.4 / 64.8 ps | core 107.4 / 78.9 ps (SS / FF; with gates 158.6 / 108.3 ps); flat 187.7 / 126.7 ps (fail; run 31: 111.2 / 83.7 ps) |
| SRAM clock early at FF, within 15 ps of target | at least 45 ps |  | 15.3 ps early at FF; 52.1 ps (SS) and 43.1 ps (FF) off target (run 31: 34.1, 37.9 and 30.4 ps) |
| hold buffers, share of cell area | under 8% / 10% | 1.57% (own figures; run 32: 5.70%) | 7.10% (own figures; run 31: 5.69%) |
| SLVT share, cells | at most 32% | 27.62% | 5.80% |
| cells after synthesis | 78,000 / 51,000 | 43,741 | 48,982 |
| die outline | near 2:1, goals 17,600 / 350,000 um2 | 17,133 um2 (sign-off record) | 819.94 x 406.08 um (332,960 um2) |
| core utilization, final | 52% | 48.0% (7,941.6 um2 of cells in 16,538.6 um2 of core) |  |
| channels between partitions | at most 12 um |  | 10.8 um (run 14) |
| IR drop, sign-off | 1% partition, 2% top | 0.57% (VDD; VSS 0.46%) | 1.47% (VSS; VDD 0.77%; run 31: 0.89%) |
| detailed routing violations | 0 | 0 | 0 |
| member throughput (`FIGURE member_mbps`) | at least 111,810 Mb/s | 111,999 Mb/s | 111,999 Mb/s |
| latency, last member at delay 0 | 18 cycles FIFO read to transmit; 24 port to port | at most 5 core cycles from the FIFO read to the ingress output at every bit offset (ingress unit bench at b04cd2c) | at most 18 and 22.61 core cycles, member 0 at bit offset 0 (bench `fifo_latency_cycles` 18 in every run, at b04cd2c) |
| bench runs, RTL and gates | all pass | RTL pass; gates: the eleven runs pass on the synthesized and on the final netlist | RTL pass; gates: the runs pass on the synthesized and on the final netlist (22 of 22) |
| coverage, lines and branches | 90% | 100%, 99.3% | 100%, 99.7% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 96.7%, 95% |
| scan shift through every chain | all chains | 4 of 4 | 34 of 34 |
| four-state run | no unknown control output |  | pass (`make xprop`, 20,000 cycles) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model, the RTL of
every unit at full size (frozen), the self-checking top-level bench with coverage and mutants in
CI, both levels' constraints in both modes, scan stitching at both levels, both levels placed,
given clock trees, routed with no violations, filled and streamed to GDS (runs 13 to 33), the
partition's views written one corner a session, the partition's setup ECO by threshold-voltage
swaps, which changes no wire (run 20), and its hold ECO after routing (run 32), the partition's
output port buffers (run 26) and port register skew (run 29), and the partition's sign-off with
every gate-level run of its final netlist, power and IR drop (run 33).

Open (each miss of a check with its row and figure in `signoff/pending`):

- The top's clock tree against the routed partition. The top is placed, given its tree and
  routed on the partition's tree-stage views, so that it is built while the partition is routed,
  but the routed partition's clock arrivals differ from that view's (its latest register at
  359.5 ps at SS against the view's 320.3 ps clock tree path). Against the partitions' registers
  the top's are off: flat register skew 187.7 ps at SS, flat hold -19.3 ps from the partitions'
  ingress port registers into the delay units (their launch early against the delay units'
  capture, although the partitions' latest registers are later than the view said), SRAM clocks
  52.1 ps off target. Which arrivals set each miss was not measured. The top's tree is now
  balanced on the finished partition's views (`TOP_VIEWS_STAGE=6_final`); the top was not built
  again on them.
- Insertion at the top: 882.7 ps at SS against 595 ps (run 31: 784.5 ps). The trunk reaches the
  partition pins at about 459 ps at the tree stage and the partition's tree takes 359.5 ps against its 220 ps
  (`doc/clock_trees.rst`, Budget at SS; review C1 found about 347 ps the least the trunk can
  reach from the west pin). The partition's cluster buffers of run 33 added 47 ps to its tree.
- The top's host input ports: setup -37.2 ps at SS on 35 endpoints and hold -2.6 ps at FF. The
  port budget counts from the register nearest the mean arrival, the host port registers are
  clocked about 90 ps before it, and global routing's hold repair put ten hold buffers on the
  input path; the window between the two is too narrow at both corners.
- The top's slew: 31 pins over 0.32 ns at SS after routing, since the top's ECO repairs hold
  alone.
- Port budgets against outside clocks at 595 and 350 ps (`run_figures.sh ports`), since the port
  registers are not scheduled at those arrivals (run 31's figures; not run again).
- The receive chains' shift ports at the top (constrained).
- The partition's gate-level model of the final netlist still runs about 25 times slower than
  the synthesized netlist's (0.041 us/s on run 32's placement at the tree stage); the rest of the
  factor lies in the scan muxes of the final netlist, for a reason not established. Sign-off's
  time limits for the partition are tripled (`patience = 3`), and every run ends within them.
- Two top mutants survive the bench: `u_host_if.in_take` stuck at 1 where the request's data beat
  is loaded (all), and the miss count's clear on a marker hit stuck at 1 in `u_member5`'s lock
  (control). Neither changes a chip pin in any cycle of the bench's runs, compared cycle by
  cycle against the unmutated design: the first alters only the write data forwarded with a
  partition read, which no partition reads, and the second only a frame start on the word where
  lock drops, while `ing_valid` is low. The tool's proof of equivalence runs out of time on
  the whole design, so both stay survivors (run 31's finding; run 33's sign-off again caught 29 of 30 and 19 of 20).
- The top's stages were made with 7 threads to global routing and with 8 after, with their keys
  set by hand (`runs/33_gate_clusters_and_restitch.rst`, Stages keyed by thread count); a make
  of the top from nothing with 8 threads was not run.

The partition is signed off. The top, and so the design, is not. Release 1.0 is not made:
`signoff run --release` was not run at either level.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from
it counts. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3, as installed on the build
machine.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement
with its gates and on through placement and views, the top on those views through global
placement, `signoff run --early` on the partition's global placement and on the top's synthesized
netlist, and the floorplan and scan check on the placed partition and on the top's global
placement. The steps run side by side as make jobs, each as soon as the stage it reads is built,
with 6 cores for the sign-off run, 4 for the flow and 2 for the early runs and gates
(`CI_SIGNOFF_CORES`, `CI_FLOW_THREADS` and `CI_CHECK_CORES`, 12 in all). Each step prints its time
and its PASS or FAIL line, and a step that fails or does not run fails CI. The top's detailed
placement, which CI used to run, is left to `make signoff`.

A clean clone with an empty HOME ran it at 8298ea3 on 4 cores (3 for the sign-off run, 2 for the
flow, 1 for the checks), while other work loaded the machine: `12 passed, 0 failed` in 37 minutes
(43 minutes at 246efae). The serial CI of 4fcebb7 took 59 minutes there with `SIGNOFF_CORES=4` and
`FLOW_THREADS=4`. The flow's chain sets the time. The partition's flow, the top's synthesis and
the top's global placement took 36 minutes one after another in the run of 8298ea3, and the
sign-off run beside them 37 minutes on 3 cores. On 12 cores the sign-off run should end within 20
minutes, while the chain uses few threads and gains little, so we expect 30 to 35 minutes. Three
steps stay long:

- The partition's flow to placement and views, about 10 minutes. CI must run it through global
  placement, and the top is placed with its views.
- The top's global placement, 20 to 22 minutes in the runs of 246efae and 8298ea3, which is 18
  routability passes (9 at 4fcebb7, where it took 12 minutes). The top's floorplan and scan check
  reads it, because the top's chains are stitched after global placement and only the top has
  macros.
- The top's mutants, about 85 core-minutes of bench runs (14 minutes on 6 cores at 49365db), which
  is why the sign-off run has half the cores.

The whole sign-off is:

    make signoff

It builds both levels from the committed files to GDS (the partition first, then its views from
its finished layout, then the top) and runs `signoff run` whole on each level into
`build/signoff-full/`, with our own checks: the cell shares and clock figures of each level and
flat timing across the hierarchy (`scripts/figures/`), the scan shift of both routed levels
(`scripts/scan_shift/`) and the four-state run (`tests/xprop/`). The partition's sign-off run,
figures and scan shift run beside the top's build with `SIGNOFF_MEMBER_CORES` (6); the top's
steps follow its build. Run 29 ran it in one go (`make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`, 15 cores), after `make FLOW_THREADS=8 member-final` had built the
partition from its clock tree to GDS in 64 minutes (34 of detailed routing; its placement of run
28 was up to date). `make signoff` then took 2 hours 35 minutes from the partition's views through
the top's synthesis to the top's GDS (65 minutes of detailed routing, 49 of global routing with
its hold repair), with the partition's whole sign-off run, figures and scan shift beside it, and
71 minutes for the top's whole sign-off run on 12 cores, followed by the top's figures, flat
timing, scan shift and four-state run. From nothing, the partition's synthesis and placement (about
40 minutes in run 26) come first. Since its stages are keyed on content, a stopped
`make signoff` takes up again at the first stage whose inputs changed.

Run 30 ran it from nothing on a new machine: the partition from synthesis to GDS in about
61 minutes, the top from synthesis to global routing in about 70 minutes (its tree stage 7,
global routing 40), its detailed routing in 54 minutes and the top's whole sign-off run in 76
minutes on 11 cores. The top's detailed routing peaks at 21.5 GB: run beside the partition's
sign-off and another routing job it was killed for want of memory, so nothing else large should
run beside it.

Run 32 ran on another new machine: the partition from synthesis to GDS in about 2 hours, 74
minutes of it in detailed routing (21.2 GB), and its whole sign-off run in 74 minutes on 6 cores
beside the top's placement. The partition's hold ECO (`MEMBER_ECO=vt+hold`) adds about 45
minutes, 25 of them in routing, since the router goes over the whole block again.

Run 33 ran on another new machine, from nothing: the partition from synthesis to its tree stage
in 11 minutes and to GDS in 91 minutes (46 of detailed routing, 21.0 GB; 19 for the ECO stage),
and its whole sign-off run in 65 minutes on 6 cores beside the top's routing. The top took 20
minutes of global placement, 10 for its tree and 55 for global routing with its hold repair,
80 minutes of detailed routing (22.0 GB) and 85 for its ECO stage, whose routing goes over the
whole block again, and 80 minutes for its whole sign-off run on 11 cores, with its figures,
flat timing, scan shift and four-state run beside it.

Other targets: `make bench` (the eleven bench runs), the flow's stages in `flow/flow.mk` (see
`flow/README.md`), `make scan-sim-member`, `make scan-sim-top`, `make xprop` and their spoilt
cases. Build output goes to `build/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes, clock trees |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the kit's clock gate and SRAM |
| `model/` | reference model: RS(544,514) parity, overhead CRC, framing, pacing and delays |
| `tests/` | model self tests, unit benches, bench runner, four-state run, test inputs in `tests/cases/` |
| `sdc/` | constraints per level and mode, and the flow's own constraints |
| `flow/` | the ORFS configuration and our Tcl hooks for both levels, from synthesis to GDS |
| `scripts/` | floorplan and scan target check, scan shift simulation, own timing and clock figures |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, and `signoff.csv`, which `signoff run --record` writes |
