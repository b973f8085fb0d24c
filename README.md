# Plinth-SIU

Plinth-SIU is the FlexO group skew impairment unit of an 800G OTUCn transport tester. It takes the
eight members of an OTUC8 FlexO group from eight receive PHYs, holds each member in its own delay
buffer, and sends the group back out to eight transmit PHYs with a programmed skew per member and
with chosen alignment marker, PID and overhead map fields replaced, so that a far end's deskew can
be tested. It is built in ASAP7 at 1.125 GHz as a top level `siu_top` with eight copies
(`u_member0` to `u_member7`) of one hardened partition `siu_member` and 24 SRAMs.

<img src="runs/images/siu_top_route31.png" alt="Routed siu_top of run 31" width="640">

The routed top of run 31: partitions 0 to 3 along the north edge and 4 to 7 along the south
edge, each member's SRAMs and delay unit in the middle band, the clock and host pins on the west
edge, the clock trunk along the middle.

## Status

Neither level is signed off. Run 32 (`runs/32_behaviour_mends_and_shift_gates.rst`) rebuilt the
partition from synthesis with four behaviour mends (lock after a reset, words at bit offset 0,
pattern registers taken whole, a late candidate's hold) and with shift constraints that time
every register behind a clock gate, at both levels. The top was not built again in run 32, so
its figures are still run 31's, on the RTL before those mends.

- `siu_member` (run 32, `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` at
  b04cd2c): `SIGNOFF FAIL siu_member (not signed off): 23 passed; failed: gatesim, power, ir,
  slack`. Slack missed hold by 1.1 ps at FF on one endpoint (`u_rx_fifo/rd_data[0]` to
  `u_am_lock/out_window[0]`), in func and in shift. Every gate-level run of the final netlist, and
  so the workload behind power and IR, was cut by the tool's time limit: the final netlist
  simulates at 13.2 ns/s against 1.03 us/s for the synthesized one, because the tree stage's
  clock-gate copies (960 gated clocks) and chains stitched across them multiply the simulator's
  trigger tests by about 30. Shift now times 20,046 endpoints against 19,246 in func. Setup +23.2 ps at SS.
- `siu_member` after its hold ECO (run 32, `make FLOW_THREADS=8 MEMBER_ECO=vt+hold member-final`
  at b03386f, now the default): 22 hold buffers and 44 nets routed again, 0 violations. The
  sign-off checks that read the layout pass on it (`SIGNOFF PARTIAL siu_member (not signed off):
  20 passed`, `--only` all but the simulation checks, RTL-only checks and those not applicable):
  hold +2.3 ps at FF in func and shift, setup +23.2 ps at SS. The whole run was not made on it,
  so its gate-level runs, power and IR were not run.
- `siu_top` (run 31, before the mends): `SIGNOFF OPEN siu_top (not signed off): 27 passed; open:
  slack, constrained`. Output setup -0.9 ps at SS on `host_out_data[8]`; hold -6.7 ps at FF on 8
  endpoints in func; the receive chains' shift ports. Its shift figures (hold -6.7 ps at FF on 3
  endpoints) cover only the scan flops outside clock gates, because run 31's shift constraints
  left every gated register without a clock.
- Our figures: the partition's 27 checks pass in run 32 and its scan shift passes through all 4
  chains. The top's run 31 figures: insertion 784.5 ps at SS against 595 ps, registers alone
  92.9 ps at SS and 72.8 ps at FF (pass), SRAM clocks 34.1 ps early at FF against at least 45 and
  37.9 ps off target; flat setup -14.0 ps at SS, hold -15.2 ps at FF, register skew 111.2 ps at
  SS (fail).

Figures below come from run 32 for the partition, made at b04cd2c and, for its hold ECO, at
b03386f, and from run 31 for the top, made at 7886295 on the RTL before the mends, unless a row
names another run. CI (`.ci/run`, clean clone, empty HOME) passed at b03386f: `12 passed, 0 failed`
in 60 minutes, beside the partition's hold ECO and sign-off checks. The later commits change the
partition's ECO default, which CI does not reach, and the records.

## Targets and results

Timing is sign-off's, on extracted parasitics, in the worst mode and corner, unless the row says
otherwise. Limits are the specification's (plan, Clocking targets and Size; interface).

| target | limit | `siu_member` | `siu_top` | run |
|---|---|---|---|---|
| setup, worst (func) | at least 0 | +23.2 ps at SS (run 31: +21.6 ps) | output -0.9 ps at SS on `host_out_data[8]` (run 30: -16.5 ps) | 32 / 31 |
| hold, worst (func) | at least 0 | -1.1 ps at FF on 1 endpoint (run 31: +3.3 ps); +2.3 ps after the hold ECO (`--only` run) | -6.7 ps at FF on 8 endpoints (`u_delay_unit2/lead_q[7]`, host input port registers; run 30: -4.7 ps) | 32 / 31 |
| hold and removal, worst (shift) | at least 0 | -1.1 ps at FF on 1 endpoint, every register timed (20,046 endpoints); +2.3 ps after the hold ECO | -6.7 ps at FF on 3 endpoints, scan flops outside clock gates only | 32 / 31 |
| max slew | 0.32 ns | met | met | 32 / 31 |
| clock pin slew (sign-off's clocks check) | 60 ps | 57.0 ps at TT (run 31: 51.8 ps) | 48.7 ps at TT (run 30: 102.3 ps on 13 pins) | 32 / 31 |
| port register skew (sign-off) | window | 26.9 ps against 44.4 ps | 33.3 ps against 44.4 ps | 32 / 31 |
| flat timing, both netlists with every copy's SPEF | at least 0 | | func setup -14.0 ps at SS (host_out_data), func hold -15.2 ps at FF (host input port registers), shift hold -7.5 ps at FF (R6 missed; run 30: -26.8, -16.2 and -8.0 ps) | 31 |
| core_clk insertion, top pin to any sink | 595 ps | 312.6 ps at SS, 188.4 ps at FF (own pin) | 784.5 ps at SS, 508.4 ps at FF (run 30: 739.4 and 494.1 ps) | 32 / 31 |
| rx_clk insertion | 350 ps | 187.4 ps at SS | 191.7 to 195.9 ps at SS (flat) | 32 / 31 |
| skew at register clock pins (SRAMs and gates are offsets) | 100 ps core, 80 ps receive | core 57.1 / 45.9 ps (SS / FF; with gates 86.2 / 61.8 ps), receive 41.5 / 25.7 ps, scan 69.5 / 45.9 ps | core 92.9 / 72.8 ps (with gates 141.4 / 96.1 ps); flat 111.2 / 83.7 ps (fail at SS; run 30: 96.3 ps) | 32 / 31 |
| SRAM clock early at FF, within 15 ps of target | at least 45 ps | | 34.1 ps early at FF (26.8 ps flat); 37.9 ps (SS) and 30.4 ps (FF) off target (run 30: 31.0, 34.6 and 34.5 ps) | 31 |
| hold buffers, share of cell area | under 8% / 10% | 5.70% (own figures; run 31: 5.43%) | 5.69% (receive 3.20%) | 32 / 31, `runs/hold_buffers_31.rst` |
| SLVT share, cells | at most 32% | 25.02% | 6.80% | 32 / 31 |
| cells after synthesis | 78,000 / 51,000 | 43,741 | 48,967 | 32 / 31 (sign-off record) |
| die outline | near 2:1, goals 17,600 / 350,000 um2 | 17,133 um2 (sign-off record) | 816.48 x 406.08 um | 32 / 31 |
| core utilization, final | 52% | 50.6% (8,376.4 um2 of cells in 16,538.6 um2 of core) | | 32 |
| channels between partitions | at most 12 um | | 10.8 um | 14 |
| IR drop, sign-off | 1% partition, 2% top | not measured: the workload on the final netlist timed out (run 31: 0.45%) | 0.89% (run 30: 1.03%) | 32 / 31 |
| detailed routing violations | 0 | 0 | 0 | 32 / 31 |
| member throughput (`FIGURE member_mbps`) | at least 111,810 Mb/s | 111,999 Mb/s | 112,015 Mb/s (RTL before the mends) | 32 / 31 |
| latency, last member at delay 0 | 18 cycles FIFO read to transmit; 24 port to port | at most 5 core cycles from the FIFO read to the ingress output at every bit offset (ingress unit bench) | at most 18 and 22.61 core cycles, member 0 at bit offset 0 (bench `fifo_latency_cycles` 18 in every run) | bench at b04cd2c |
| bench runs, RTL and gates | all pass | RTL pass (the runs took 66 s, over the tool's 40 s guide); gates: synthesized netlist pass, every final-netlist run cut by the time limit | pass | 32 / 30 |
| coverage, lines and branches | 90% | 100%, 99.3% | 100%, 99.7% | 32 / 31 |
| mutants caught, all and control | 85%, 70% | 100%, 100% with the offset bench (96.7% and 100% by the top bench alone) | 96.7%, 95% | 32 / 31 |
| scan shift through every chain | all chains | 4 of 4 | 34 of 34 | 32 / 31 |
| four-state run | no unknown control output | | pass (`make xprop`, 20,000 cycles) | 31 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model, the RTL of
every unit at full size (frozen), the self-checking top-level bench with coverage and mutants in
CI, both levels' constraints in both modes, scan stitching at both levels, both levels placed,
given clock trees, routed with no violations, filled and streamed to GDS (runs 13 to 30), the
partition's views written one corner a session, the partition's setup ECO by threshold-voltage
swaps, which changes no wire (run 20), the partition's output port buffers (run 26), the
partition's port register skew (run 29), and `make signoff` of both levels (runs 29 and 30).

Open, each with its row and figure in `signoff/pending`:

- The partition's gate-level runs on the final netlist, and the power and IR drop that need the
  workload on it: the final netlist simulates about 80 times slower than the synthesized one
  (13.2 ns/s against 1.03 us/s), so every run is cut by the tool's time limit (run 32). Edited
  copies of the netlist place the cause in the flow: the tree stage's 780 clock-gate copies and
  scan chains stitched by place across them. Restitching the chains after the copies, and making
  the copies clock buffers behind one gate, are the mends (`runs/32_behaviour_mends_and_shift_gates.rst`).
- The partition's whole sign-off run on its hold ECO database.
- The whole top on the mended RTL and the mended shift constraints: not built or signed off
  since run 31.
- Insertion and skew at the top: 784.5 ps at SS against 595 ps (run 31; run 30: 739.4 ps). The
  trunk reaches the partition pins at 450.2 to 505.6 ps and the partition's tree takes 310 ps
  against its 220 ps (`doc/clock_trees.rst`, Budget at SS; review C1 found about 347 ps the least
  the trunk can reach from the west pin). Flat register skew 111.2 ps at SS in run 31.
- The top's SRAM clocks: 34.1 ps early at FF against at least 45 and 37.9 ps off target.
- The top's last slack (run 31): output setup -0.9 ps on `host_out_data[8]`, hold -6.7 ps at FF
  on 8 endpoints in func and 3 in shift (ungated scan flops only). The routed top gets
  threshold-voltage swaps alone, which add no hold delay. A hold-only ECO after routing
  (`TOP_ECO=vt+hold`) exists but stays out, because its routing goes over the whole block again
  (37 minutes on the partition).
- Port budgets against outside clocks at 595 and 350 ps (`run_figures.sh ports`), since the port
  registers are not scheduled at those arrivals.
- The receive chains' shift ports at the top (constrained).
- Two top mutants survive the bench: `u_host_if.in_take` stuck at 1 where the request's data beat
  is loaded (all), and the miss count's clear on a marker hit stuck at 1 in `u_member5`'s lock
  (control). Neither changes a chip pin in any cycle of the bench's runs, compared cycle by
  cycle against the unmutated design: the first alters only the write data forwarded with a
  partition read, which no partition reads, and the second only a frame start on the word where
  lock drops, while `ing_valid` is low. The tool's proof of equivalence runs out of time on
  the whole design, so both stay survivors.

Neither level, and so not the design, is signed off. Release 1.0 is not made: `signoff run
--release` was not run at either level.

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
