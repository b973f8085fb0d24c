# Plinth-SIU

Plinth-SIU is the FlexO group skew impairment unit of an 800G OTUCn transport tester. It takes the
eight members of an OTUC8 FlexO group from eight receive PHYs, holds each member in its own delay
buffer, and sends the group back out to eight transmit PHYs with a programmed skew per member and
with chosen alignment marker, PID and overhead map fields replaced, so that a far end's deskew can
be tested. It is built in ASAP7 at 1.125 GHz as a top level `siu_top` with eight copies
(`u_member0` to `u_member7`) of one hardened partition `siu_member` and 24 SRAMs.

<img src="runs/images/siu_top_route37.png" alt="Streamed siu_top of run 37" width="640">

M4 to M7 of the streamed top of run 37: partitions 0 to 3 along the north edge and 4 to 7 along
the south edge, each member's SRAMs and delay unit in the middle band, the clock and host pins on
the west edge.

## Status

Both levels give SIGNOFF PASS. Run 33 (`runs/33_gate_clusters_and_restitch.rst`) built both
levels from nothing on the RTL of run 32, run 34 (`runs/34_top_on_final_views.rst`) built the top
again on the finished partition's views with the host input registers clocked early by the skew
schedule, and run 35 (`runs/35_receive_chain_ends.rst`) moved a `core_clk` flop to each end of
the partition's receive chain by an ECO on its routed layout, so that the top times that chain's
scan ports in shift, and made the top's ECO stage and finishing again on the new partition. Run
36 (`runs/36_sram_stage_and_clock_trim.rst`) made the top's stages again from the tree with two
new steps, the SRAMs' measured clock stage and a trim of the partition clock pins; it was not
kept (its sign-off failed setup at SS by 5.0 ps on one host input, and its insertion rose, since
its routed trunk came out slower), and the SRAM step stays in the flow, off by default. Run 37
(`runs/37_clock_trim_on_run35.rst`) made the top's ECO stage and finishing again on run 35's
routed top with the pin trim, which took the register skew across the levels from 121.8 to
108.6 ps at SS. The design is still not done: our own figures miss the top's `core_clk`
insertion (787.1 ps at SS against 595 ps), the SRAM clock offsets and the register skew across
the levels (below).

- `siu_member` (run 35: run 33's layout, its new chain-end stage, finishing and views at
  8a5e043's files, `make FLOW_THREADS=8 .../stamps/views.done` with the earlier stages current;
  then `make SIGNOFF_FLAGS=--record SIGNOFF_MEMBER_CORES=6 signoff-member` at 8a5e043,
  `figures-member` and `scan-sim-member` on the finished database, at 187c0ad): `SIGNOFF PASS siu_member: 27
  passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record`. Setup +13.0
  ps at SS, hold +6.4 ps at FF in func and +6.2 ps in shift, every gate-level run of the
  synthesized and the final netlist passing, power 15.50 mW at TT, IR drop 0.57%. Our 27 figures
  pass and the scan shift passes through all 4 chains of the finished partition.
- `siu_top` (run 37: run 35's routed top, that is run 34's stages to detailed routing, with their
  keys set by hand to the current flow; `make FLOW_THREADS=8 ABSTRACT_STAGE=6_final
  TOP_CLOCK_TRIM=1 .../stamps/final.done` at d69b5c3's files for the ECO stage with the pin trim
  and finishing; then `make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top` and our checks
  at the same files): `SIGNOFF PASS siu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`. Setup +3.3 ps at SS, hold +1.3 ps at FF in func and in
  shift, +13.6 ps at TT, slew met, every gate-level run passing, power 338.6 mW, IR drop 0.79%,
  DRC and LVS clean. Our figures fail on insertion (787.1 ps at SS against 595 ps) and the SRAM
  offsets (22.4 ps off target, 37.6 ps early at FF against 45 ps); registers alone spread 55.8 ps
  at SS. Flat: setup +15.2 ps, hold +5.5 ps at SS and +1.3 ps at FF, register skew 108.6 ps at SS
  against 100 ps. Scan shift passes through all 34 chains and the four-state run passes.

Figures below come from run 35 for the partition (run 33's build from 0cf8a07's files, its
chain-end stage, finishing and views at 8a5e043, sign-off at 8a5e043) and from run 37 for the top
(run 34's build at 7e38ab6 to detailed routing, its ECO stage and finishing at d69b5c3, sign-off
and our figures at d69b5c3's files), unless a row names another run. CI (`.ci/run`, clean clone, empty HOME) passed at bafce16:
`12 passed, 0 failed` in 27 minutes. `make ci` on a clean clone with an empty HOME and fewer
cores (`CI_FLOW_THREADS=2 CI_CHECK_CORES=1 CI_SIGNOFF_CORES=3`, beside a flow run) passed at
d69b5c3: `12 passed, 0 failed` in 40 minutes.

## Targets and results

Timing is sign-off's, on extracted parasitics, in the worst mode and corner, unless the row says
otherwise. Limits are the specification's (plan, Clocking targets and Size; interface).

| target | limit | `siu_member` (run 35) | `siu_top` (run 37) |
|---|---|---|---|
| setup, worst (func) | at least 0 | +13.0 ps at SS (run 32: +23.2 ps) | +3.3 ps at SS, on a host input (run 35: +12.1 ps; run 36: -5.0 ps, not kept; run 33: -37.2 ps on 35 host input port registers) |
| hold, worst (func) | at least 0 | +6.4 ps at FF (run 32: -1.1 ps, +2.3 ps after its hold ECO) | +1.3 ps at FF, +13.6 ps at TT (run 35: the same; run 34 before its first buffer by name: -5.0 ps at FF on 2; run 33: -2.6 ps at FF on 12, -0.5 ps at TT on 1) |
| hold and removal, worst (shift) | at least 0 | +6.2 ps at FF, every register timed | +1.3 ps at FF, every register and every chain port timed (run 34: the receive chains' scan ports untimed; run 33: -2.5 ps at FF on 11) |
| max slew | 0.32 ns | met (305.4 ps at SS; run 33: 305.5 ps) | met (run 33: 31 pins over at SS, up to 339.6 ps) |
| clock pin slew (sign-off's clocks check) | 60 ps | 34.2 ps at TT (run 32: 57.0 ps) | 36.6 ps at TT (run 35: the same; run 33: 41.0 ps) |
| port register skew (sign-off) | window | 26.9 ps against 44.4 ps (core_clk), 48.0 ps against 71.4 ps (rx_clk) | 27.9 ps against 44.4 ps at SS, the 51 host input registers listed apart (run 35: 20.8 ps; run 33: 34.6 ps) |
| flat timing, both netlists with every copy's SPEF | at least 0 |  | func setup +15.2 ps at SS, hold +5.5 ps at SS and +1.3 ps at FF, the same in shift (R6 met; run 35: +17.1, +1.5 and +0.7 ps; run 34: hold -5.1 ps at SS and -2.9 ps at FF before the three buffers by name; run 31: +0.5 / -15.2 ps) |
| core_clk insertion, top pin to any sink | 595 ps | 359.5 ps at SS, 209.3 ps at FF (own pin; run 32: 312.6 ps) | 787.1 ps at SS, 497.4 ps at FF, run 34's tree with the pin trim; flat 786.0 ps at SS (run 35: 786.6 ps; run 36: 804.9 ps, not kept; run 33: 882.7 and 563.7 ps; run 31: 784.5 and 508.4 ps) |
| rx_clk insertion | 350 ps | 216.9 ps at SS | 218.5 to 222.4 ps at SS (flat) |
| skew at register clock pins (SRAMs and gates are offsets) | 100 ps core, 80 ps receive | core 97.4 / 64.8 ps (SS / FF; with gates 140.7 / 87.9 ps), receive 64.4 / 36.0 ps, scan 99.4 / 64.8 ps | core 55.8 / 50.6 ps (SS / FF; the scheduled host input registers aside; with gates 111.2 / 77.4 ps); flat 108.6 / 80.9 ps (fail at SS; run 35: 121.8 / 84.6 ps; run 33: 187.7 / 126.7 ps, run 31: 111.2 / 83.7 ps) |
| SRAM clock early at FF, within 15 ps of target | at least 45 ps |  | 37.6 ps early at FF; 22.4 ps (SS) and 18.9 ps (FF) off target (run 35: 34.7, 29.0 and 21.5 ps; run 33: 15.3, 52.1 and 43.1 ps; run 31: 34.1, 37.9 and 30.4 ps) |
| hold buffers, share of cell area | under 8% / 10% | 1.57% (own figures; run 32: 5.70%) | 6.60% (own figures; 8,518 buffers, agreeing with the flow's logs; run 33: 7.10%) |
| SLVT share, cells | at most 32% | 27.62% | 5.73% |
| cells after synthesis | 78,000 / 51,000 | 43,741 | 48,982 |
| die outline | near 2:1, goals 17,600 / 350,000 um2 | 17,133 um2 (sign-off record) | 819.94 x 406.08 um (332,960 um2) |
| core utilization, final | 52% | 48.0% (7,941.6 um2 of cells in 16,538.6 um2 of core, run 33; sign-off of run 35: 48.3% with its own count) |  |
| channels between partitions | at most 12 um |  | 10.8 um (run 14) |
| IR drop, sign-off | 1% partition, 2% top | 0.57% (VDD; VSS 0.46%) | 0.79% (VSS; VDD 0.78%; run 33: 1.47%) |
| detailed routing violations | 0 | 0 | 0 |
| member throughput (`FIGURE member_mbps`) | at least 111,810 Mb/s | 111,999 Mb/s | 111,999 Mb/s |
| latency, last member at delay 0 | 18 cycles FIFO read to transmit; 24 port to port | at most 5 core cycles from the FIFO read to the ingress output at every bit offset (ingress unit bench at b04cd2c) | at most 18 and 22.61 core cycles, member 0 at bit offset 0 (bench `fifo_latency_cycles` 18 in every run, at b04cd2c) |
| bench runs, RTL and gates | all pass | RTL pass; gates: the eleven runs pass on the synthesized and on the final netlist | RTL pass; gates: the runs pass on the synthesized and on the final netlist (22 of 22) |
| coverage, lines and branches | 90% | 100%, 99.3% | 100%, 99.7% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 96.7%, 95% |
| scan shift through every chain | all chains | 4 of 4, the finished partition's chains with their new ends | 34 of 34 |
| four-state run | no unknown control output |  | pass (`make xprop`, 20,000 cycles) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model, the RTL of
every unit at full size (frozen), the self-checking top-level bench with coverage and mutants in
CI, both levels' constraints in both modes, scan stitching at both levels, both levels placed,
given clock trees, routed with no violations, filled and streamed to GDS (runs 13 to 35), the
partition's views written one corner a session, the partition's setup ECO by threshold-voltage
swaps, which changes no wire (run 20), and its hold ECO after routing (run 32), the partition's
output port buffers (run 26) and port register skew (run 29), the partition's sign-off with
every gate-level run of its final netlist, power and IR drop (run 33), the top's setup and hold in
every mode and corner with the host input registers early by the skew schedule and slew after
routing (run 34), and, with `core_clk` flops at both ends of each partition's receive chain, the
top's sign-off with every check (run 35, again on run 37), flat timing across the levels (runs
35 and 37), the scan shift of all 34 chains through the finished partitions, and the top's
hold-buffer count agreeing with its flow's logs (run 37).

Open (each miss of a check with its row and figure in `signoff/pending`):

- Insertion at the top: 787.1 ps at SS against 595 ps (run 37, on run 34's tree; run 35:
  786.6 ps; run 31: 784.5 ps). The trunk reaches the partition pins at 446 to 468 ps (458 to
  471 ps after the trim) and the partition's tree takes up to 359.5 ps against its 220 ps
  (`doc/clock_trees.rst`, Budget at SS; review C1 found about 347 ps the least the trunk can
  reach from the west pin). The balance target was set by an SRAM's effective arrival, 45 ps
  above the latest register before the SRAMs joined. Run 36 measured the SRAMs' own stage (55 to
  98 ps) and took the target down by 44.9 ps at the tree stage (`SRAM_CLOCK_ROUNDS`), but its
  routed trunk came out 25 to 55 ps slower than run 35's on the same cells and wires, since the
  trunk nets carry no non-default rule and their neighbours' coupling rose (up to 8.4 fF a net),
  and the routed top reached 804.9 ps. A trunk with double spacing, set before global routing,
  is the next step; it needs the top's stages again from the tree.
- SRAM clocks: 22.4 ps (SS) and 18.9 ps (FF) from their target, 37.6 ps early at FF against
  45 ps (run 37; run 35: 29.0, 21.5 and 34.7 ps).
- Register skew across the levels (flat): 108.6 ps at SS against 100 ps (run 37; run 35:
  121.8 ps; run 31: 111.2 ps); 80.9 ps at FF passes. The partition's own tree spreads its
  registers over 97.4 ps at SS, and the trimmed partition pins spread over 13.1 ps.
- Port budgets against outside clocks at 595 and 350 ps (`run_figures.sh ports`): 22 of 108
  checks missed (run 35), since the port registers other than the host input registers are not
  scheduled at those arrivals.
- The skew schedule (`make skew-schedule`, runs 35 and 37 alike): the partition meets 13 of its 31 groups (its
  clock gates lead their registers by 63 to 91 ps at SS, against one gate delay, as run 33's
  buffered gate clusters built them), the top 44 of 50, flat 36 of 90.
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
  the whole design, so both stay survivors (run 31's finding; run 35's sign-off again caught
  29 of 30 and 19 of 20).
- The top's stages from elaboration to detailed routing are run 34's, built on run 33's
  partition views; their keys were set by hand to run 35's partition views and flow SDC
  (`runs/35_receive_chain_ends.rst`), and again, after run 36, to the tree stage's script with
  `SRAM_CLOCK_ROUNDS=0`, whose SRAM taps are chosen as run 34's were; run 37's ECO stage was made
  on them. A build from nothing makes them again on the new views.
- The early sign-off run of the top in CI reads the partition's views of its placement, before
  the chain-end stage, and stays open on the receive chains' shift ports (two `early/` rows).

Both levels give SIGNOFF PASS; the design misses the targets above, which sign-off does not
judge. Release 1.0 is not made: `signoff run --release` was not run at either level.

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

Run 34 built the top alone, from synthesis on the finished partition's views, with 14 threads:
40 minutes to global placement, 7 for its tree, 55 for global routing with its hold repair, 36 of
detailed routing (23.6 GB), 36 for the ECO stage and 19 to finish. Its first sign-off run was killed
for want of memory beside a second ECO stage (19 GB for its layout rules beside 22 GB of
routing), so nothing else large should run beside either; the second took 86 minutes on 11 cores.

Run 35 changed the finished partition and the top's last stages only, with 8 threads: the
partition's chain-end stage 15 minutes (its router goes over the whole partition, 22.8 GB),
finishing and views 8 minutes, then the partition's whole sign-off run (57 minutes on 6 cores)
beside the top's ECO stage (56 minutes, 23.8 GB) and finishing (15 minutes); the top's whole
sign-off run took 65 minutes on 12 cores, with the partition's and the top's figures, flat
timing, scan shift and four-state run beside it.

Other targets: `make bench` (the eleven bench runs), the flow's stages in `flow/flow.mk` (see
`flow/README.md`), `make scan-sim-member`, `make scan-sim-top`, `make xprop` and their spoilt
cases, and `make scan-ends-bad` (the partition's chain-end stage given its own output). Build output goes to `build/`.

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
