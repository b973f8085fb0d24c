# Plinth-SIU

Plinth-SIU is the FlexO group skew impairment unit of an 800G OTUCn transport tester. It takes the
eight members of an OTUC8 FlexO group from eight receive PHYs, holds each member in its own delay
buffer, and sends the group back out to eight transmit PHYs with a programmed skew per member and
with chosen alignment marker, PID and overhead map fields replaced, so that a far end's deskew can
be tested. It is built in ASAP7 at 1.125 GHz as a top level `siu_top` with eight copies
(`u_member0` to `u_member7`) of one hardened partition `siu_member` and 24 SRAMs.

<img src="runs/images/siu_top_final.png" alt="Routed siu_top: eight partitions on two rows, 24 SRAMs and the delay units in the middle band" width="640">

The routed top of run 14: partitions 0 to 3 along the north edge and 4 to 7 along the south edge,
each member's three SRAMs and delay unit in the middle band, the clock and host pins on the west
edge.

## Status

Neither level is signed off. Both levels were built from committed files to GDS in one build
(runs 13 and 14), and each level's latest layout was judged by a whole `signoff` run in both
modes:

- `siu_member`: SIGNOFF OPEN in run 17, its rebuild to GDS (`runs/17_member_rebuild.rst`): 24
  checks pass, among them DRC, LVS, routing, equivalence, RTL match, crossings, IR drop, clocks,
  the mutants and the gate-level bench; open are slack (setup -116.3 ps at SS on 215 endpoints,
  shift hold -52.9 ps and removal -37.3 ps at SS) and slew (79 pins, and `scan_out[1]` without a
  port buffer).
- `siu_top`: SIGNOFF OPEN in run 15 (the whole run on run 14's layout): 23 checks pass, among
  them DRC, LVS, routing, equivalence, crossings and the mutants; open are rtl, slack (hold
  -266.5 ps at SS, setup -101.5 ps), clocks, electrical, constrained and levels. Its rebuild
  with the balanced clock tree and the RTL change of 90c75e1 (run 18) reached global routing
  but was not routed in detail nor signed off.

The RTL was frozen at 28fd44d; one change since, with its reason, is in `runs/rtl_freeze.rst`.
The partition's figures below come from run 17 (flow of 3672cd5 with the ECO left out), the
top's from runs 14 and 15 (flow of 07eff2c) unless the row names run 18 (flow of 2b2ceec,
estimates after the tree), and our own figures from the scripts of this commit. Rows that name
an earlier run or the clean-clone CI run come from there.

## Targets and results

Timing is sign-off's, on extracted parasitics, in the worst mode and corner, unless the row says
otherwise. Limits are the specification's (plan, Clocking targets and Size; interface).

| target | limit | `siu_member` | `siu_top` | run |
|---|---|---|---|---|
| setup, worst (func) | at least 0 | -116.3 ps at SS (215 endpoints) | -101.5 ps at SS (15 endpoints); run 18 after the tree: -106.7 ps (estimate, a clock gate's enable) | 17, 14, 18 |
| hold, worst (func) | at least 0 | -0.06 ps at FF (1 endpoint) | -266.5 ps at SS, -219.4 ps at FF (7,453 endpoints at FF); run 18 after the tree: -87.3 ps (estimate) | 17, 14, 18 |
| setup, worst (shift) | at least 0 | met | met | 17, 14 |
| hold and removal, worst (shift) | at least 0 | hold -52.9 ps at SS and -41.6 ps at FF, removal -37.3 ps at SS | -266.5 ps at SS, -219.4 ps at FF | 17, 14 |
| max slew | 0.32 ns | 79 pins over at SS (0.342 ns) | 19 pins over at SS (1.482 ns, `scan_mode`) | 17, 14 |
| flat timing across the hierarchy, both netlists with every copy's SPEF | at least 0 | | func: setup -145.5 ps at SS, hold -266.5 ps at SS and -219.4 ps at FF; shift: hold -366.9 ps at SS and -227.9 ps at FF, with 104,787 endpoints unchecked in shift (see below) | `scripts/figures/run_figures.sh flat` on runs 13 and 14 |
| core_clk insertion, top pin to any sink | 595 ps | 382 ps at SS from its own pin (464 ps for scan_clk in shift) | 1,066 ps at SS across the hierarchy (flat), 736 ps at FF; run 18 after the balance: 997.5 ps at SS and 661.2 ps at FF (placement estimate) | 17, 14, flat, 18 |
| rx_clk insertion | 350 ps | 237 ps at SS | 244 to 248 ps at SS across the hierarchy (flat) | 17, 14, flat |
| skew, registers and gates (registers alone) | 100 ps core, 80 ps receive | 206 (84) ps core, 131 (63) ps receive at SS | 461 (331) ps core at SS (flat); run 18 after the balance: 230.8 (134.5) ps at SS (placement estimate) | 17, 14, flat, 18 |
| SRAM clock early at FF, within 15 ps of target | at least 45 ps | | -51.4 ps (late), 59 to 62 ps off; run 18 after the tree: 25.9 ps (SS) and 52.5 ps (FF) off, 11.1 ps late at FF (placement estimate) | 14, 18 |
| hold buffers, share of cell area | under 8% / 10% | 8.22% | 0% (no hold repair); run 18 after the tree: 11.61% (14,737 buffers, placement estimate) | 17, 14, 18 |
| SLVT share, cells (area) | at most 32% | 23.5% (20.7%) | 8.5% (7.0%); run 18 after the tree: 7.0% (6.0%) | 17, 14, 18 |
| cells after synthesis, limit 1.5 times the plan | 78,000 / 51,000 | 42,836 | 47,473 | 13, 14 |
| die outline | near 2:1 | 183.168 x 92.880 um | 814.752 x 406.080 um | 13, 14 |
| core utilization, final | 52% | 53.3% (8,754.7 um2 of standard cells, without fill and taps, in the 181.008 x 90.720 um core) | | 17 |
| channels between partitions | at most 12 um | | 10.8 um | 14 |
| IR drop, flow's static analysis | | 17.2 mV worst on VDD (2.7%) | 4.7 mV (0.7%) | 17, 14 |
| detailed routing violations | 0 | 0 | 0 | 17, 14 |
| member throughput (`FIGURE member_mbps`) | at least 111,810 Mb/s | 111,999 Mb/s | 111,999 Mb/s | 13, 14 |
| latency, last member at delay 0 | 24 cycles port to port | | at most 22.6 core cycles | bench `bypass` |
| bench runs, RTL and gates | all pass | pass | pass | 17, 14 (the top's RTL bench of 90c75e1 passes too) |
| coverage, lines and branches | 90% | 100%, 99.3% | 100%, 99.7% | CI at 32c47c6 (partition); `signoff-fast` steps on the RTL of 90c75e1 (top) |
| mutants caught, all and control | 85%, 70% | 100%, 95% | 90%, 85% | CI at 32c47c6 (partition); `signoff-fast` steps on the RTL of 90c75e1 (top) |
| scan shift through every chain | all chains | 4 of 4 chains on the routed partition (`make scan-sim-member` on run 17's final database, 125 s) | 34 of 34 chains on the routed top with every partition expanded (`make scan-sim-top`, 472 s) | 17, 14 |
| four-state run, no unknown control output after reset | none | | pass (`make xprop`, 314 s) | `make xprop` on the RTL of 90c75e1 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model, the RTL of
every unit at full size (frozen), the self-checking top-level bench with coverage and mutants in
CI, both levels' constraints in both modes, scan stitching at both levels, both levels placed,
given clock trees, routed with no violations, filled and streamed to GDS (runs 13, 14 and 17),
and the partition's views written one corner a session.

Open, each with its row and figure in `signoff/pending`:

- The top's clock tree. The balanced tree of run 18 brings the sinks' spread from 453 to 32 ps
  by the balance's own measure and the SRAMs near their offset at SS (not at FF), but its
  registers sit at 980 ps on average at SS against the 595 ps limit, because the partitions'
  pins are reached at 650 ps and their own trees add 319 ps; the next tree needs an M7 trunk
  (`doc/clock_trees.rst`). Its clock gates take their clock 50 to
  200 ps before their registers, which costs an enable path from `host_out_ready` 107 ps of
  setup. After the tree, hold repair needed 14,737 buffers (11.6% of cell area, over the 10%
  share) and left -87 ps.
  Run 14's routed tree, the one signed off, misses hold by up to 266.5 ps.
- The top's receive inputs: the top has no receive register of its own, so `at_mean_arrival`
  counts their 60 ps hold budget from the port's edge, while the partition's view wants the data
  after its own receive tree; the top pays for that in hold buffers on every `rx_data` bit.
- The timing ECO on the routed database. Its repair takes the partition's setup from -116.3 to
  -3.6 ps, and its routing now passes the pin that stopped run 13, but its routing of 674 nets
  ended its first two passes with 13,584 and 5,803 violations (run 17), so both levels go to
  fill without it.
- The partition's setup at SS (-116.3 ps, the pattern table's entry selection into
  `u_overwrite`), its shift hold and removal (-52.9 and -37.3 ps), slew (79 pins) and
  `scan_out[1]`'s port buffer; at the top, `scan_mode` across the die and `scan_in[0]` without
  a port buffer in run 14 (both buffered by the tree step now, not yet judged by sign-off).
- The partition's skew (206 ps with gates, 84 ps registers alone, at SS; 288 ps in shift) and
  its hold-buffer share (8.22%).
- The timing of each partition's receive chain (chain 3) at the top in shift: its view times
  the chain against `rx_clk`, which is idle in shift, so the top's `scan_in` and `scan_out` pins
  of those chains are untimed there (each partition's own run times them).
- The top's match to the RTL: run 15 failed `rtl` on `u_group_pace`'s arrays, which synthesis
  merged into wider words under the RTL's names. The RTL keeps them packed since 90c75e1. On run
  18's synthesized netlist, `signoff run --only rtl` passes every item but the stale pending row
  (41,397 compare points, 6 of them by 20,000 random cycles), so the row is gone; a whole run of
  the top has yet to confirm it.
- Our flat timing in shift leaves 104,787 of 179,628 endpoints without a timing check, and it
  neither judges nor breaks down that count. The first ones it lists are host outputs, which the
  shift SDC does not time; the registers behind clock gates, which OpenSTA does not clock while
  SE is held at 1, are likely among the rest. Shift paths between the levels through such
  registers are then timed by neither sign-off (one level at a time) nor the flat run.
- `make signoff` builds the top on the partition's final views and has not been run end to end
  in one go; runs 14 and 18 were built on its tree-stage views to start early.

The design is not signed off.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from
it counts. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3, as installed on the build
machine.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow through global placement
with its gates, `signoff run --early` at both levels, the top through placement on the placed
partition's views, and the floorplan and scan check. A clean clone ran it at 2b2ceec with
`8 passed, 0 failed` in 104 minutes at low priority beside two flow runs (about 50 minutes on a
quiet machine in earlier clean-clone runs).

The whole sign-off is:

    make signoff

It builds both levels from the committed files to GDS (the partition first, then its views from
its finished layout, then the top), runs `signoff run` whole on each level into
`build/signoff-full/`, and then our own checks: the cell shares and clock figures of each level
and flat timing across the hierarchy (`scripts/figures/`), the scan shift of both routed levels
(`scripts/scan_shift/`) and the four-state run (`tests/xprop/`). In the build of runs 13 and 14
the partition took 1.5 hours to GDS and the top 2.3 hours (77 minutes of it in detailed
routing), each whole sign-off run about an hour (the top's 2.6 hours in run 15, most of it DRC
and the mutants), and the flat figures an hour, so `make signoff` from nothing needs about eight
hours; it has not been run end to end in one go. Beside the top's flow, run 17's partition took
about 2.5 hours to GDS by its stage times (99 minutes of detailed routing), and its whole
sign-off run 66 minutes with 8 cores.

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
