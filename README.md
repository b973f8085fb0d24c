# Plinth-SIU

Plinth-SIU is the FlexO group skew impairment unit of an 800G OTUCn transport tester. It takes the
eight members of an OTUC8 FlexO group from eight receive PHYs, holds each member in its own delay
buffer, and sends the group back out to eight transmit PHYs with a programmed skew per member and
with chosen alignment marker, PID and overhead map fields replaced, so that a far end's deskew can
be tested. It is built in ASAP7 at 1.125 GHz as a top level `siu_top` with eight copies
(`u_member0` to `u_member7`) of one hardened partition `siu_member` and 24 SRAMs.

<img src="runs/images/siu_top_route22.png" alt="Routed siu_top of run 22: eight partitions on two rows, 24 SRAMs and the delay units in the middle band, cell density" width="640">

The routed top of run 22, cell density before fill: partitions 0 to 3 along the north edge and 4
to 7 along the south edge, each member's three SRAMs and delay unit in the middle band,
`u_group_pace` and `u_host_if` between them, the clock and host pins on the west edge.

## Status

Neither level is signed off. Run 22 (`runs/22_build_both_levels.rst`) built both levels with
one `make signoff-build` at 90504b4 (with 3f6d165, which changes only where the top's sign-off
reads the partition's run) and ran each level's whole `signoff run`:

- `siu_member`: SIGNOFF OPEN, 24 checks pass, among them DRC, LVS, routing, equivalence, RTL
  match, crossings, IR drop, clocks, the mutants and the gate-level bench; open are slack (setup
  -62.6 ps at SS on 73 endpoints, shift hold -52.9 ps and removal -37.3 ps at SS) and slew (76
  pins, and `scan_out[1]` without a port buffer). The layout is run 20's: the ECO made the same
  820 threshold-voltage swaps on run 17's routes.
- `siu_member` again in run 25 (`runs/25_member_rebuild_h2.rst`), rebuilt from nothing with the
  repairs of run 24: SIGNOFF FAIL, 19 passed (DRC, LVS, routing, IR drop and the mutants among
  them); open slack (setup -27.9 ps at SS on 22 endpoints, hold -9.6 ps at FF, removal -13.9
  ps) and slew (5 pins); structure, equiv, rtl and the gate-level bench failed on one fault of
  the new port-buffer step (a loop through `scan_out[0]`'s buffer), mended in the flow since and
  not yet rebuilt; clocks on port register skew (46.3 ps against 44.4 ps); record because the
  run was made without `--record`.
- `siu_top`: routed to GDS with no violations on the current tree (unit taps, gate clones,
  chains restitched in tree order). Its whole run ran to its end, but the machine was replaced
  before its verdict and report were read; from its log, 15 checks passed (among them the bench,
  coverage, equivalence, RTL match, crossings, LVS and the gate-level bench), parasitics and
  power failed only on their rows in `signoff/pending`, which had nothing left to excuse (now
  removed), and slack (setup -85.3 ps at SS, hold -61.3 ps at SS and -25.5 ps at FF, shift hold
  -14.1 ps at FF) and slew (8 pins at SS) were open. DRC, the mutants, clocks, constrained,
  levels and ir were not read. Its flat timing run was lost with it. The last whole top run
  read to its verdict is run 15 (run 14's layout): SIGNOFF OPEN, 23 passed.

The RTL was frozen at 28fd44d; one change since, with its reason, is in `runs/rtl_freeze.rst`.
The figures below come from run 22 (commit 90504b4; the partition's layout is that of runs 17
and 20) unless the row names another run: runs 17 and 20 (flows of 1efd612 and fef1595), run 19
(flow of b2c255d) or runs 13 to 15 (flow of 07eff2c). Since run 22 the partition's flow has
changed after the tree (output port buffers, 100 ps more hold at `scan_in[3]`, repairs 20% under
the slew limit and on routes read 15% heavier; run 24), routed and judged in run 25, whose
figures the Status gives; its port-buffer step has been mended since, so `make signoff` on this
commit builds a partition that has not been routed.

## Targets and results

Timing is sign-off's, on extracted parasitics, in the worst mode and corner, unless the row says
otherwise. Limits are the specification's (plan, Clocking targets and Size; interface).

| target | limit | `siu_member` | `siu_top` | run |
|---|---|---|---|---|
| setup, worst (func) | at least 0 | -62.6 ps at SS (73 endpoints; -116.3 ps on 215 before the swap ECO, run 17); run 24's flow at global routing: -54.0 ps (estimate) | -85.3 ps at SS (40 endpoints, `u_cfg_fanout` into `u_member7`'s `cfg_addr[11]`) | 22, 24 |
| hold, worst (func) | at least 0 | -0.06 ps at FF (1 endpoint) | -61.3 ps at SS (38 endpoints, `host_in_data[6]`), -30.0 ps at TT, -25.5 ps at FF (69 endpoints) | 22 |
| setup, worst (shift) | at least 0 | met | met (run 19; run 22's worst setup was in func) | 22, 19 |
| hold and removal, worst (shift) | at least 0 | hold -52.9 ps at SS and -41.6 ps at FF, removal -37.3 ps at SS | hold -26.9 ps at SS, -20.0 ps at TT, -14.1 ps at FF (59 endpoints) | 22 |
| max slew | 0.32 ns | 76 pins over at SS (0.342 ns) | 8 pins over at SS (0.352 ns, `u_host_if`), none at FF | 22 |
| flat timing across the hierarchy, both netlists with every copy's SPEF | at least 0 | | run 19 at FF: func hold -48.1 ps (1,721 endpoints), setup met; shift hold -30.1 ps (152), 104,723 endpoints unchecked in shift (see below); runs 13 and 14 at SS: func setup -145.5 ps, hold -266.5 ps, shift hold -366.9 ps; run 22's flat run was lost unfinished | `scripts/figures/run_figures.sh flat` on run 19 (FF) and on runs 13 and 14 |
| core_clk insertion, top pin to any sink | 595 ps | 382 ps at SS from its own pin (464 ps for scan_clk in shift) | 1,001.5 ps at SS and 602.8 ps at FF (top alone, the partition's pins counted with its view; scan_clk 1,016.5 ps); 1,066 ps at SS across the hierarchy in run 14 (flat) | 17, 22, flat on 14 |
| rx_clk insertion | 350 ps | 237 ps at SS | 244 to 248 ps at SS across the hierarchy (flat) | 17, 14, flat |
| skew, registers and gates (registers alone) | 100 ps core, 80 ps receive | 206 (84) ps core, 131 (63) ps receive at SS | 232.0 (214.8) ps core at SS, 115.6 (113.7) ps at FF | 17, 22 |
| SRAM clock early at FF, within 15 ps of target | at least 45 ps | | 36.4 ps early at FF; 70.8 ps (SS) and 18.6 ps (FF) off target | 22 |
| hold buffers, share of cell area | under 8% / 10% | 8.22% | 8.11% (12.30% in run 19) | 20, 22 |
| SLVT share, cells (area) | at most 32% | 24.98% (21.82%) | 7.90% (6.51%) | 22 |
| cells after synthesis, limit 1.5 times the plan | 78,000 / 51,000 | 42,836 | 46,608 | 13, 22 |
| die outline | near 2:1 | 183.168 x 92.880 um | 814.752 x 406.080 um | 13, 14 |
| core utilization, final | 52% | 53.3% (8,754.7 um2 of standard cells, without fill and taps, in the 181.008 x 90.720 um core) | | 17 |
| channels between partitions | at most 12 um | | 10.8 um | 14 |
| IR drop, flow's static analysis | | 17.2 mV worst on VDD (2.7%) | 5.47 mV (0.87%) | 17, 22 |
| detailed routing violations | 0 | 0 | 0 | 17, 22 |
| member throughput (`FIGURE member_mbps`) | at least 111,810 Mb/s | 111,999 Mb/s | 111,999 Mb/s | 13, 14 |
| latency, last member at delay 0 | 24 cycles port to port | | at most 22.6 core cycles | bench `bypass` |
| bench runs, RTL and gates | all pass | pass | pass (23 of 23 items) | 22 |
| coverage, lines and branches | 90% | 100%, 99.3% | 100%, 99.7% | CI at 32c47c6 (partition); `signoff-fast` steps on the RTL of 90c75e1 (top) |
| mutants caught, all and control | 85%, 70% | 100%, 95% | 90%, 85% | CI at 32c47c6 (partition); `signoff-fast` steps on the RTL of 90c75e1 (top) |
| scan shift through every chain | all chains | 4 of 4 chains on the routed partition (`make scan-sim-member` on the final database) | 34 of 34 chains on the routed top with every partition expanded (`make scan-sim-top`, 498 s) | 22 |
| four-state run, no unknown control output after reset | none | | pass (`make xprop`) | 22 (the RTL of 90c75e1) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model, the RTL of
every unit at full size (frozen), the self-checking top-level bench with coverage and mutants in
CI, both levels' constraints in both modes, scan stitching at both levels, both levels placed,
given clock trees, routed with no violations, filled and streamed to GDS (runs 13, 14, 17, 19
and 22), the partition's views written one corner a session, and the partition's setup ECO by
threshold-voltage swaps, which changes no wire (run 20).

Open, each with its row and figure in `signoff/pending`:

- The top's clock tree. Run 22's registers are reached at up to 1,001.5 ps at SS against the
  595 ps limit, because the partitions' pins are reached at about 680 ps and their own trees add
  327 ps; an M7 trunk is still needed (`doc/clock_trees.rst`). Its skew is 232.0 ps at SS, and
  the SRAM clocks sit 70.8 ps from their target at SS and 36.4 ps early at FF (at least 45).
  Unit taps, gate clones and chains in tree order took hold at FF from -47.7 ps (run 19) to
  -25.5 ps and the hold buffers from 12.30% to 8.11% of cell area. Two further tree trials
  (clock gates driving their registers, smaller leaf clusters) were worse and not kept (run 23).
- The top's setup at SS, -85.3 ps on 40 endpoints, led by `u_cfg_fanout`'s `cfg_addr[11]`
  into `u_member7`; `u_host_if`'s clock gate enable from `host_out_ready`, which led in run 19
  (-99.7 ps), read -128.5 ps at global routing in run 22 and is among the rest.
- The top's receive inputs: the top has no receive register of its own, so `at_mean_arrival`
  counts their 60 ps hold budget from the port's edge, while the partition's view wants the data
  after its own receive tree; the top pays for that with about six hold buffers on every
  `rx_data` bit (7,959 of run 21's 8,674). The platform's HB delay cells halve that area but
  left -42.1 ps at SS in their trial (option `TOP_HOLD_CELLS`, off).
- The partition's setup at SS (-62.6 ps after the swap ECO, the pattern table's entry selection
  into `u_overwrite`), its shift hold and removal (-52.9 and -37.3 ps), slew (76 pins) and
  `scan_out[1]`'s port buffer. The full timing ECO (sizing and buffers) took setup to -3.6 ps,
  but its routing of the changed nets left thousands of violations (run 17), so only the
  threshold-voltage swaps, which need no routing, are used. The flow now adds output port
  buffers, 100 ps more hold at `scan_in[3]` and repairs 20% under the slew limit on routes read
  15% heavier; at global routing that took setup from -73.4 to -54.0 ps (run 24), but the
  partition has not been routed with it.
- The partition's skew (206 ps with gates, 84 ps registers alone, at SS; 288 ps in shift) and
  its hold-buffer share (8.22%).
- The timing of each partition's receive chain (chain 3) at the top in shift: its view times
  the chain against `rx_clk`, which is idle in shift, so the top's `scan_in` and `scan_out` pins
  of those chains are untimed there (each partition's own run times them).
- Our flat timing in shift leaves 104,723 of 179,611 endpoints without a timing check (run 19;
  104,787 in runs 13 and 14), and it neither judges nor breaks down that count. The first ones it lists are host
  outputs, which the shift SDC does not time; the registers behind clock gates, which OpenSTA
  does not clock while SE is held at 1, are likely among the rest.
- Run 22's whole top run ran to its end, but its verdict, DRC, mutants, clocks, constrained,
  levels and ir results and its flat timing were lost with the machine before they were read.
  `make signoff` (about nine hours from nothing) has not been run end to end in one go.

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
its finished layout, then the top) and runs `signoff run` whole on each level into
`build/signoff-full/`, with our own checks: the cell shares and clock figures of each level and
flat timing across the hierarchy (`scripts/figures/`), the scan shift of both routed levels
(`scripts/scan_shift/`) and the four-state run (`tests/xprop/`). The partition's sign-off run,
figures and scan shift run beside the top's build with `SIGNOFF_MEMBER_CORES` (6); the top's
steps follow its build. Run 22 was built by `make signoff-build` and its steps were run one by
one with the same commands. From run 17's routed partition, its ECO, finishing and views took 18
minutes, the top 4.0 hours to GDS (107 minutes of them in detailed routing) and the partition's whole
sign-off run 84 minutes with 6 cores. A partition rebuilt from synthesis adds about 2.5 hours
(run 17), so `make signoff` from nothing needs some nine hours;
it has not been run end to end in one go. Since its stages are keyed on content, a stopped
`make signoff` takes up again at the first stage whose inputs changed.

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
