# Physical design flow

The flow takes `siu_member` and then `siu_top` from RTL through detailed placement with the
OpenROAD flow scripts and the ASAP7 platform as installed. Our own settings and Tcl hooks sit in
this folder. The partition is placed first, its placed database gives LEF and Liberty views,
and the top reads the partition through those views as a hardened block.

## Running it

The root Makefile includes `flow/flow.mk`. Every target can also be run alone with
`make -f flow/flow.mk TARGET`.

| target | what it does |
|---|---|
| `member-synth` | elaboration and synthesis of `siu_member` at the slow corner |
| `member-floorplan` | core size, pins, taps, grid and scan swap |
| `member-gpl` | global placement and chain stitching |
| `member-gpl-check` | the placement gates on the global placement (CI) |
| `member-place` | repair and detailed placement |
| `member-abstract` | LEF and slow, typical and fast Liberty of the partition, from the stage that `ABSTRACT_STAGE` names |
| `top-synth`, `top-floorplan`, `top-gpl`, `top-place` | the same stages for `siu_top` |
| `top-gpl-check` | the placement gates on the top's global placement |
| `flow-check` | floorplan and scan targets on both placed levels |
| `member-slack`, `top-slack` | setup and hold slack per clock at the slow corner, path families and worst paths |
| `member-image`, `top-image` | a picture of the placed level: partitions, SRAMs, units and cell density |
| `member-gpl-check-bad`, `flow-check-bad` | the gates and the check on their bad cases |
| `member-cts`, `member-grt`, `member-route`, `member-eco`, `member-final` | clock tree, global route, detailed route, timing ECO with fill, and finishing with GDS; finishing follows the receive chain's ends (`scan_ends`, see Scan) |
| `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the same stages for `siu_top` |

Outputs go to `build/flow/<level>/` (ORFS `WORK_HOME`), with the stage databases under
`results/asap7/<level>/base/`. A stage reruns when the content of its inputs changes. Each
stage keeps a hash of its input files and settings in `stamps/`, rewritten only when it changes,
and the stage's done stamp depends on that hash. Synthesis is keyed on the elaborated RTLIL, so an
edit to a file that a level does not use leaves that level alone. The thread count is pinned by
`FLOW_THREADS` (8), so runs repeat exactly, but it does not key the stages: in run 33 the
partition's synthesis, placement and tree stage logged the same figures with 7 and 8 threads, and
a make of the top with another thread count had rebuilt the partition's front end beside its
routing. Both levels' makes still share the build folder: run one make at a time on a level.
The flow's pictures of the streamed layouts are `member-route-image` and `top-route-image`
(M4 to M7 of the final GDS, `gds_image.py`).

The SDC paths are variables: `MEMBER_SDC` (default `sdc/siu_member_flow.sdc`) and `TOP_SDC`
(`sdc/siu_top_flow.sdc` when it exists, else `sdc/siu_top_func.sdc`).

## Synthesis

We synthesize at the slow corner (`CORNER = WC`) with hierarchy kept (`SYNTH_HIERARCHICAL = 1`,
`SYNTH_MINIMUM_KEEP_SIZE = 0`), so per-unit cell counts can be read from `synth_stat.txt` and the
wrappers `clock_gate`, `clock_mux`, `sync_2ff`, `reset_sync` and `sram_256x128` keep their
instance names. Our synthesis script follows the stock one with two changes:

- Yosys `clockgate` inserts an `ICGx1` of the first Vt ahead of flop mapping for every enable
  shared by at least four flops. Its SE is tied low here.
- Flops are mapped from the first Vt's sequential library with `DFFHQx4` in `DONT_USE_CELLS`,
  which is given on make's command line because the platform overwrites it.
- After abc, a gate whose enable reduced to a constant 1 is replaced by a wire
  (`clock_gate_always_on.v`). OpenSTA passes no edge through a gate held on, so its flops would
  be unclocked. `group_pace` had eight such gates, one on each member's `lead` register, because
  every branch of the process writes that element of the unpacked array.

The stock adder map is off, `SYNTH_ARGS = -noabc`, and `ASAP7_USE_VT = LVT RVT SLVT`. At the top,
`siu_member` and `fakeram_256x128` are black boxes from their Liberty views. The stock elaboration
step is replaced by `scripts/elaborate.tcl`, because elaboration puts the partition's default
`PATTERN_DEPTH` on its instances and the abstract has no parameters.

## Partition floorplan

The core is sized from the synthesized cell area A, with 25% allowed for scan, the tree and
repair, and 52% final utilization:

    core area = 1.25 A / 0.52,  width = sqrt(2 core area),  height = width / 2

The width is rounded up to 0.432 um (8 sites, 9 M5 tracks) and the height to 2.16 um (8 rows,
45 M4 tracks). The die adds 1.08 um on each side. `siu_member_floorplan.tcl` prints the numbers.

Pins are on M5 and spread evenly, bits in order from west to east:

| edge | west half | middle | east half |
|---|---|---|---|
| north (outer, PHY) | `rx_*` | | `tx_*` |
| south (inner) | `ing_*` | `core_clk`, `core_rst_n`, `cfg_*`, `scan_*` | `egr_*` |

The grid has M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 5.4 um, and the M6 straps are
the partition's VDD and VSS pins. Signals route on M2 to M6.

## Top floorplan

The die follows from the partition's size W x H (all in um):

    die width  = 43.2 (west end) + 4 W + 3 x 10.8 (channels) + 6.48 (east strip)
    die height = 6.48 + H + 8.64 + 84 + 21.6 + 84 + 8.64 + H + 6.48, each step rounded up to 2.16

Partitions 0 to 3 sit on the north row (R0) and 4 to 7 on the south row (MX), 6.48 um from the
die edge, so the strip holds the top's port buffers. Partition origins lie on 0.432 um in x and
2.16 um in y, so their pins and rows line up with the top's tracks and rows. Each member's three
SRAMs sit in the middle band inside their partition, as SRAM0 MY, channel, SRAM1 R0, channel,
SRAM2 R0, with 21.6 um channels, so the pins of each SRAM face a channel of the member's delay
unit. `group_pace` has the 21.6 um strip between the SRAM rows. Soft blockages cover the six
channels between neighbouring partitions.

PHY pins of member N are on M5 at the die edge above (N = 0 to 3) or below (N = 4 to 7) their
partition, receive on the west half and transmit on the east half. Clock, reset, host and scan
pins are on M4 on the west edge, at 0.48 um in a span around the die's middle (99 um for 207
pins). Spread over the whole edge, they stretched `host_if` over 300 um of the west end and its
port paths missed by up to 121 ps.

The top grid adds M7 straps (0.544 um at 10.8 um) as its supply pins. The M5 and M6 straps stop
at the partitions, the M7 straps land on the partitions' M6 pins with `-cut_pitch {0.34 0.08}`,
and the M5 straps cross the SRAMs to reach their M4 pins. Signals route on M2 to M7.

## Scan

After the floorplan, `scan_swap.tcl` replaces every `DFFHQNx1` to `x3` by the `SDFH` of the same
drive and Vt (same `D`, `CLK` and `QN`, plus `SE` and `SI`), with SE on `scan_en`. The inferred
clock gates get their SE on `scan_en` too, so every gate passes the clock in shift. Flops with an
asynchronous reset (the reset synchronizers) have no scan twin and stay as they are.

After global placement, `scan_stitch.tcl` finds each scan flop's domain by tracing its CLK pin back
through buffers, muxes and clock gates to the clock ports. A flop that reaches an `rx_clk` port is
on the receive domain, one that reaches only `core_clk` on the core domain. The flops of a domain
are ordered as a serpentine over bands of rows (band height sqrt(3 A / N)) and cut into equal
chains. A chain that would end on a synchronizer flop takes those flops at its head instead. The
tie on each `scan_out` port is removed and the port joins the chain's last QN.

| level | chains | domain | ports |
|---|---|---|---|
| `siu_member` | 0, 1, 2 | `core_clk` | `scan_in[i]` to `scan_out[i]` |
| `siu_member` | 3 | `rx_clk` | `scan_in[3]` to `scan_out[3]` |
| `siu_top` | 0, 1 | `core_clk` | `scan_in[i]` to `scan_out[i]` |

The chain lengths are written to `reports/asap7/<level>/base/scan_chains.txt`.

After the partition's ECO, `scan_chain_ends.tcl` (stage `scan_ends`, between the ECO and
finishing) moves one `core_clk` flop out of a core chain to each end of chain 3: one between
`scan_in[3]` and the first receive flop, one between the last receive flop and `scan_out[3]`. The
partition's view is written in functional mode and times a port against the clock of the flop
that it meets; chain 3's ports met receive flops, so the view timed them against `rx_clk`, which
is idle in shift, and the top could not time them in shift. Both ports now meet `core_clk` flops,
and the view times them against `core_clk` in every mode (the flow SDC still gives them `rx_clk`
budgets, as they are up to this stage; the view's arcs follow the flops). Each end flop is the
core flop nearest to its place in chain 3 whose clock arrives within 15 ps of the core flops' mean
at SS (so that it stays within the port register window in functional mode), and that is neither
a synchronizer stage nor the end of its own chain; its old neighbours in its chain are joined. The
changed shift paths get `BUFx2` hold buffers, on the partition's shift constraints with the
routed parasitics, until they meet 10 ps at both corners (30 ps at `scan_in[3]`, as the flow asks
of the core chains' inputs); only the changed nets are routed again. The chains as they then run
are written to `scan_chains_ends.txt`, which the scan shift checks of the finished partition read.
`make scan-ends-bad` gives the stage its own output and must see it refused.

## Flow constraints

Each level has a flow SDC beside its sign-off SDCs. It keeps the functional clocks, derates,
uncertainty and port budgets, and leaves `scan_en` free instead of holding it at 0, so that the
shift paths get hold repair. Two exceptions differ from the sign-off SDCs:

- `scan_en` is bounded by `set_max_delay 8888` from its port, ten core periods, to any clock. It
  is held at 0 in functional mode and changes only between shift and capture on the 10 ns
  `scan_clk`. Timed as a single-cycle input it decided both levels (6,940 failing SE pins at the
  top, -45.9 ps at the partition) although no sign-off mode times its transitions. Hold from
  `scan_en` is still checked at the launch edge.
- At the top, each `rx_rst_nN` has an input delay on `rx_clkN`. The partition's view turns the
  recovery check of its receive reset synchronizer into a setup check at its `rx_rst_n` pin, and
  `check_setup` counts a setup check that only an unclocked input reaches as unconstrained. The
  888.8 ps bound from the port still applies.

## Placement

Global placement is timing and routability driven at a density of 0.60, followed by the flow's
`repair_design` and detailed placement. The flow repairs timing only after the clock tree, which
left placed paths on weak drivers (an x1 scan flop driving 114 um of wire towards a port at the
top), so `post_detail_place.tcl` runs one setup pass of `repair_timing`, legalizes again and
prints the worst slack before and after it. The run records keep both numbers.

## Clock tree, routing and finishing

The stages from the clock tree on read `<level>/backend.mk`, which includes the level's
`config.mk` and `flow/backend.mk`. Their settings stay out of `config.mk` and `common.mk`, whose
content keys every stage from synthesis on, so that a change there reruns only the tree and what
follows it.

- Clock tree: the builder plans its wires with M5's resistance (`pre_cts.tcl`) and uses
  BUFx12f, BUFx8 and BUFx4f. It skips its own timing repair (`SKIP_CTS_REPAIR_TIMING`). Then
  `post_cts.tcl` reads the committed SDC again with the tree taken as built, so that each port
  budget counts from the registers' mean arrival, propagates the clocks, takes delay buffers off
  the partition's ungated register tree while that brings it nearer the gated registers
  (`balance_register_tree.tcl`), takes out the delay chain that the builder put on the receive
  clock mux's `core_clk` input (used in shift only, where it left the receive flops 280 ps late),
  and repairs setup and hold at the slow and fast corners, with 10 ps of hold margin.
- At the top, `siu_top_clock_root.tcl` fixes the root clock mux beside the `core_clk` pin and
  joins its supply pins before the cells are kept. The SRAMs' clock pins are taken off the net
  before the tree (`siu_top_pre_cts.tcl`). After the tree, `siu_top_post_cts.tcl` takes out every
  delay buffer of the builder and repairs the long clock nets (`siu_top_balance_tree.tcl`), hangs
  each SRAM, through a BUFx12f of its own at its pin, on the input of the latest buffer of the
  ungated tree within 60 um of the pin (doubling until one is found) that arrives at least 50 ps
  before the SRAM's target, never on the root mux's own net. With `SRAM_CLOCK_ROUNDS` above 0
  (0, off, in the build that is signed off), once the SRAMs' buffers are in, the stage from that
  buffer's input to each SRAM's pin is measured, and an SRAM whose effective arrival lies more
  than 2 ps above the latest sink before the SRAMs joined moves to the latest buffer within reach
  that arrives that stage before its target, for up to that many rounds, so that no SRAM sets the
  balance target (run 36, four rounds: stages of 55 to 98 ps; seven SRAMs moved, the target fell
  from 808.7 to 763.8 ps). It then balances every `core_clk`
  sink from the top down to the
  latest effective arrival at the slow corner: a partition's pin counts with the clock tree path
  of its view, an SRAM with its scheduled 104 ps early offset, and each register that a host input
  reaches with `HOST_IN_CLOCK_OFFSET` (100 ps), or less where the registers' own arrival leaves
  less room below the latest other sink. Chains are of BUFx4f, with a BUFx12f
  next to the loads where a chain drives several pins, a partition or an SRAM, in up to four
  rounds with the measured delay of a buffer in place. `scan_mode` is then repaired with its case
  analysis lifted, each unbuffered input port gets a BUFx4f at its pin, and setup and hold are
  repaired at both corners. With `TOP_CLOCK_TRUNK=1`, the default, the partitions' `core_clk` pins
  get an own trunk (`siu_top_trunk.tcl`).
- Top tree structure (run 21, on by default): before the tree, `siu_top_pre_cts.tcl` clones every
  clock gate of more than `TOP_CLOCK_GATE_FANOUT` (24) registers beside each share of them, and
  hangs each unit's sinks behind a BUFx12f tap at the unit's centre (`TOP_CLOCK_UNITS`; units of
  fewer than 16 sinks share one); the builder then builds below the taps and the gate nets only
  (`-clk_nets`). The taps are LOCKED while the builder runs (run 27), since it clones an unfixed
  driver for each group of sinks that a long edge parts from the rest and builds no tree below
  the clone. After the balance, `scan_restitch.tcl` stitches the chains again, the same flops
  in each chain between the same ports, in the order of a walk down the tree
  (`TOP_SCAN_RESTITCH`). The old shift paths' buffers, left without loads, are removed before
  global routing (`pre_global_route.tcl`). `TOP_HOLD_CELLS` lets named delay cells (HB*xp67) into the hold repair after
  the tree; it is empty by default.
- Partition after the tree (run 24): `siu_member_post_cts.tcl` gives every output port that is
  not driven by a buffer alone a BUFx4f of its own at the port (run 20's `scan_out[1]` came
  straight from a pattern table flop that also fed two cells), and then runs `post_cts.tcl`.
  Before the port buffers (run 33, `MEMBER_SCAN_RESTITCH`), the chains are stitched again in the
  order of a walk down the built tree (`scan_restitch.tcl`: `core_clk`'s chains from the port,
  the receive chain from the receive clock mux), gate copies and split leaves included. In run
  32, stitched by place before the gate copies existed, 7,559 of the 9,139 chain links joined
  flops behind different gated clocks, and the final netlist's gate-level model ran about 80
  times slower than the synthesized one's; in run 33's tree stage the chains change clock leaf
  1,002 times.
  There, after the committed SDC, `POST_CTS_CONSTRAINTS` adds the level's own constraints for the
  repair, which the later stages keep: `sdc/siu_member_flow_post_cts.sdc` keeps 100 ps more
  hold at `scan_in[3]`, whose shift budget the functional flow SDC cannot see (run 20: -52.9 ps
  at SS in shift). `SLEW_MARGIN` (20%) makes the repairs aim below the slew limit; the top
  takes the same margin from run 26 on (8 pins over the limit at SS in run 22).
- Signal wire estimates (`rc_scale.tcl`, run 24): with `SIGNAL_RC_SCALE` set, the repair after
  the tree and the repair after global routing estimate signal wires with the platform's
  resistance and capacitance times that factor. On run 17's routed partition, timed with the
  functional SDC at SS, the global routes read the worst setup path at -36.0 ps (0.74 ns in
  all) where the extracted parasitics read -116.3 ps (7.46 ns); with a factor of 1.15 the same
  routes read -109.4 ps (10.1 ns). The partition sets 1.15; the top sets none.
- Global route: `pre_global_route.tcl` takes the builder's non-default rule off the clock nets,
  which let the partition's clock gates route without overflow, and removes the buffers that
  restitched chains left without loads (both levels). At the top,
  `siu_top_pre_global_route.tcl` (given by flow.mk, so that it reruns global routing and not the
  tree) bounds the repair after global routing: 100 setup iterations, and hold buffers up to 1%
  of the instances, where the repair ends with RSZ-0060, which the hook lets pass. In run 18 that
  repair had run over three hours.
- Detailed route: the stock step, and `5_2_route.odb` is kept as `5_2_route_base.odb`.
- Timing ECO: `eco_extract.tcl` extracts the routed database in a session of its own and writes
  its SPEF. `eco_route.tcl` then reads that SPEF at each corner, as sign-off times it, repairs
  slew, setup and hold (5 ps of hold margin; the top repairs setup only), legalizes only new and
  resized cells, takes the wires off the nets whose pins changed, and routes them again
  incrementally. When the router stops on a pin without access point (DRT-1231), the log of that
  attempt names the pin, every net of its cell loses its wires (the guides stay) and routing
  starts again, up to `ECO_ROUTE_TRIES` (6) attempts, after which the stage fails. Fill follows.
  `MEMBER_ECO=0` or `TOP_ECO=0` sends the routed database straight to fill. That full ECO is not
  used: at the partition the second attempt passed the pin that had stopped run 13, but the
  routing of 674 nets left 13,584 violations after its first pass and 5,803 after its second,
  and was stopped (run 17); at the top the setup misses come from the clock tree (`TOP_ECO=0`).
  With `MEMBER_ECO=vt` or `TOP_ECO=vt`, `eco_vt.tcl` repairs setup on the extracted
  parasitics by threshold-voltage swaps alone and lists them, and `eco_vt_apply.py` makes the
  swaps on the routed database read without the tools' callbacks, checking that each keeps the
  cell's size and pins and that every net keeps its wires. The platform's LVT, RVT and SLVT views
  differ only in their implant layer, so nothing is routed again. In run 20 it took sign-off's
  setup from -116.3 to -62.6 ps at SS. Made in the repair session, the swaps had taken the wires
  off all 2,299 nets of the swapped cells (the global router's callbacks), which LVS found.
- Hold ECO: with `vt+hold`, the swapped database then goes through `eco_route.tcl` with
  `ECO_REPAIR=hold`, which inserts hold buffers alone (5 ps of margin) and routes only their nets
  again. It is the partition's default (`MEMBER_ECO=vt+hold`): in run 32 it inserted 22 buffers and
  took sign-off's hold at FF from -1.1 to +2.3 ps. The router still goes over the whole block
  (25 minutes on the partition). The top takes it too (`TOP_ECO=vt+hold`) from run 33 on, since
  run 31's routed top missed hold at FF by up to 6.7 ps on 8 endpoints after its swaps. The top's
  runs `eco_route_slew.tcl`, which repairs slew and capacitance ahead of the hold buffers and adds
  after them the buffers that `flow/siu_top/eco_hold_pins.txt` names (run 35: four; one for two
  endpoints that run 34's sign-off read at -5.0 ps at FF and the flow above its margin, and one
  for each of the three endpoints that run 34's flat timing read under 0).
- Partition clock pin trim (top only, `TOP_CLOCK_TRIM=1`, the default): between the threshold-voltage swaps and the hold ECO, `eco_clock_trim.tcl` reads the
  partitions' `core_clk` pins on the extracted layout with those swaps made, and narrows the
  spread of `core_clk` registers across the levels that the trunk sets (the later of the top's
  latest register and the partitions' latest, the latest pin plus the view's clock tree path with
  the 5% late derate, less the earliest pin) by swaps of the trunk's own buffers between L, R and
  SL, one at a time: a step faster on a buffer that feeds only pins after the reference (the pin
  arrival at which a partition's latest register meets the top's, held within the pins' spread),
  or a step slower on one that feeds only pins before it, the swap that narrows the spread most,
  until the pins lie within `TOP_CLOCK_TRIM_TOLERANCE` (4 ps), no swap narrows it, or
  `TOP_CLOCK_TRIM_SWAPS` (16) are made. Its swaps are listed in `5_2_eco_clock_trim.txt` and made
  by `eco_vt_apply.py` with the others, so no wire changes. In run 36 it took the pins from 55.2
  to 10.2 ps apart with nine swaps (`runs/36_sram_stage_and_clock_trim.rst`); on run 35's routed
  top (run 37) from 21.2 to 13.1 ps with four, and the register skew across the levels from
  121.8 to 108.6 ps at SS (`runs/37_clock_trim_on_run35.rst`).
- Receive chain ends (partition only): see Scan.
- Finishing: the stock final report and GDS. The top merges the partition's GDS.

The partition's views (`write_abstract.tcl`) are written one corner a session, so that each
keeps its own clock-to-output, without derates (the top derates the view's arcs itself), with
the clock ports undriven, and from the SPEF and propagated clocks once the partition is routed.
There are two sets. The top is synthesized, placed, given its tree and routed on views of the
partition's stage `TOP_VIEWS_STAGE` (`6_final`; `3_place` in CI, where the top is only placed),
written to `results/.../flow_views`. The top's ECO and finishing stages, sign-off and our figures
read the finished partition's views in the results folder (`ABSTRACT_STAGE`, `6_final`). Run 33
built the top on the tree stage's views (`4_cts`), so that it was built while the partition was
routed; both sets share one abstract LEF, but the routed partition's clock arrivals differed
from the tree-stage view's, and the top's tree, balanced to that view, missed its skew and hold
against the partitions (`runs/33_gate_clusters_and_restitch.rst`). With `TOP_VIEWS_STAGE` equal
to `ABSTRACT_STAGE`, the finished views are copied into `flow_views` rather than written again.

## Gates and checks

`member-gpl-check` reads the partition after global placement and fails on any of:

- a constraint in the SDC that matches nothing (the SDC is read afresh and every `not found`
  warning counts);
- an unconstrained endpoint (`check_setup -unconstrained_endpoints`);
- a macro that is not fixed, lies outside the core or overlaps another;
- a supply pin on no net, or a grid that fails `check_power_grid` down to its terminals.

`scripts/check_floorplan.tcl` holds a placed level to its targets: placed utilization within a
band (38% to 52% for the partition), soft blockages and macro keep-outs, pin edges and halves
and bit order, partition and SRAM orientations and grids at the top, chain count per domain with
no mixing and no synchronizer at a chain's end, and routing and supply layers (M6 for the
partition, M7 for the top). Each bad case in `tests/cases/floorplan_bad_*` must make its gate or
the check fail, and `member-gpl-check-bad` and `flow-check-bad` run them.

## Placed results

Both levels are taken through detailed placement with 8 threads. From RTL, the partition takes
about 12 minutes to its views and the top about 18 more, most of it in global placement.

| stage | `siu_member` | `siu_top` |
|---|---|---|
| elaboration and synthesis | 2.1 min | 2.1 min |
| floorplan, taps, grid and scan swap | 2.5 min | 1.5 min |
| global placement and stitching | 4.5 min | 10.1 min |
| repair, detailed placement and setup pass | 1.7 min | 2.5 min |
| views | 1 min | |

Cells after the first synthesis, by unit:

| unit | cells | area (um2) |
|---|---|---|
| `pattern_table` | 14,723 | 2,610 |
| `rs_parity` | 13,080 | 2,090 |
| `rx_fifo` | 4,192 | 655 |
| `aligner` | 3,940 | 462 |
| `am_lock` | 2,504 | 297 |
| `oh_crc` | 1,656 | 270 |
| other partition units | 2,692 | 414 |
| `siu_member` | 42,787 | 6,798 |
| `delay_unit` (each of eight) | 8,150 to 8,305 | 1,080 |
| `group_pace` | 3,079 | 417 |
| `host_if` | 2,109 | 259 |
| `cfg_fanout` | 376 | 53 |
| `siu_top` own cells | 71,793 | 9,379 |

The partition's core came out at 181.008 x 90.720 um (die 183.168 x 92.880 um) and the top's die
at 814.752 x 406.080 um, above the first guesses of 150 x 75 and 680 x 360 because the partition
has about 1.8 times the expected cells. The top is over its locked cell count (34,000), mostly in
the eight delay units. With one `reset_pipe` per member, the revised `group_pace` and the
`delay_unit` compare change, the top now synthesizes to 72,169 cells with its 32 macros (each
`delay_unit` 8,290 to 8,420 cells, `group_pace` 3,099, `host_if` 2,156).

After detailed placement and the setup pass, at the slow corner with the flow SDC and ideal
clocks:

| level | clock | worst setup (ps) | TNS (ps) | worst hold (ps) | cells | cell area (um2) | utilization |
|---|---|---|---|---|---|---|---|
| `siu_member` | `core_clk` | 5.0 | 0 | 9.8 | 43,853 | 7,573.5 | 46.5% |
| `siu_member` | `rx_clk` | 708.1 | 0 | 37.8 | | | |
| `siu_top` | `core_clk` | 7.4 | 0 | 10.1 | 75,363 | 10,840.7 | 7.4% |
| `siu_top` | `rx_clk0` to `rx_clk7` | 285.3 | 0 | 197.7 | | | |

Placement alone left -13.6 ps at the partition (the pattern entry selection into `overwrite`)
and -43.6 ps at the top (the `host_out_data` registers, drawn into `host_if` by their read
multiplexer, driving their ports with x1 cells). The pass resized a handful of cells at each
level. The top's remaining families all cross the die or a port budget: the host handshake
from `host_out_ready` (+7.4 ps), `cfg_fanout` to the pins of member 7 (+17.1 ps) and the host
output registers (+23.1 ps).

The top's utilization of 7.4% shows that its die is set by the partitions and the SRAM rows, not
by its own logic. The views of the partition are written from the placed database with ideal
clocks, so the top does not yet see the partition's clock latency.
