# Plinth-SIU

Plinth-SIU is the FlexO group skew impairment unit of an 800G OTUCn transport tester. It takes the
eight members of an OTUC8 FlexO group from eight receive PHYs, holds each member in its own delay
buffer, and sends the group back out to eight transmit PHYs with a programmed skew per member and
with chosen alignment marker, PID and overhead map fields replaced, so that a far end's deskew can
be tested. It is built in ASAP7 at 1.125 GHz as a top level `siu_top` with eight copies
(`u_member0` to `u_member7`) of one hardened partition `siu_member` and 24 SRAMs.

<img src="runs/images/siu_top_place.png" alt="Placed siu_top: eight partitions on two rows, 24 SRAMs and the delay units between them" width="640">

The placed top of run 07: partitions 0 to 3 along the north edge and 4 to 7 along the south edge,
each member's three SRAMs and delay unit in the middle band inside its partition.

## Targets and results

All figures come from a clean-clone run of `.ci/run` at commit `24f3a03`, which placed both
levels again and read the same slack as runs 06 and 07 (records in `runs/`). Timing is
placed timing at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV and the locked
uncertainties. Nothing is routed yet, so no figure here is a sign-off figure.

| target | limit | `siu_member` | `siu_top` | run |
|---|---|---|---|---|
| setup, core_clk (placed, within 5% of 888.8 ps) | at least -44 ps | +5.0 ps | +7.4 ps | 06, 07 |
| setup, rx_clk (placed, within 5% of 1428.5 ps) | at least -71 ps | +708.1 ps | +285.3 ps | 06, 07 |
| hold, ideal clocks | at least 0 | +9.8 ps | +10.1 ps | 06, 07 |
| cells after synthesis (planned size, corrected) | 43,000 / 72,000 | 42,787 | 72,169 | CI run |
| locked size bar, 1.5 times `cells` | 78,000 / 51,000 | met | missed | CI run |
| outline near 2:1 | | 183.168 x 92.880 um | 814.752 x 406.080 um | 06, 07 |
| utilization, 52% final in partitions | 52% | 46.5% placed | 7.4% placed | 06, 07 |
| channels between partitions | at most 12 um | | 10.8 um | 07 |
| member throughput (`FIGURE member_mbps`) | at least 111,810 Mb/s | | 111,999 Mb/s | bench `workload` |
| latency, last member at delay 0 | 18 core cycles from the FIFO read (24 port to port) | | at most 22.6 core cycles port to port | bench `bypass` |
| bench runs | all pass | 11 of 11 | 11 of 11 | function checks |
| coverage, lines and branches | 90% | 100%, 99.3% | 100%, 99.7% | function checks |
| mutants caught, all and control | 85%, 70% | 100%, 95% | 80%, 80% (open) | function checks |
| insertion delay, skew, hold buffers, SLVT share, IR drop | see the specification | not built | not built | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model, the RTL of
every unit at full size, the self-checking top-level bench, both levels' constraints in both
modes, and both levels placed on the designed floorplan with timing inside the placed target.
The bench, design and lock checks of `signoff` pass at both levels.

Open, each with its row in `signoff/pending`: clock trees, routing, GDS, extraction and every
layout, deck and timing check of a whole sign-off run; the scan shift simulation of the top and
of routed netlists (the placed partition's four chains pass, `runs/scan_shift_member.rst`); the
four-state simulation; insertion delay, skew, hold-buffer, SLVT and IR drop figures; the top's
size bar, since eight delay units of about 8,200 cells each exceed 1.5 times the locked 34,000
cells; and the top's mutant bar (24 of 30 caught, the survivors are listed in
`runs/function_checks.rst`). The design is not signed off.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from
it counts. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with
`read_slang`), Verilator 5, KLayout and Python 3, as installed on the build machine.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow through global placement
with its gates, `signoff run --early` at both levels, the top through placement, and the
floorplan and scan check.

Other targets: `make bench` (the eleven bench runs), `make member-place`, `make top-place` and the
rest of `flow/flow.mk` (see `flow/README.md`). Build output goes to `build/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the kit's clock gate and SRAM |
| `model/` | reference model: RS(544,514) parity, overhead CRC, framing, pacing and delays |
| `tests/` | model self tests, unit benches, bench runner, test vectors in `tests/cases/` |
| `sdc/` | constraints per level and mode, and the flow's own constraints |
| `flow/` | the ORFS configuration and our Tcl hooks for both levels |
| `scripts/` | the floorplan and scan target check |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records and layout pictures |
