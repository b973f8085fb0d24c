# Own timing and layout figures

Sign-off times each level on its own layout, with the partition as a Liberty view at the top. These
scripts measure what it does not: slack across the whole hierarchy with every `u_memberN`
expanded, clock insertion and skew from the top's pins to every sink, the SRAMs' early clock, and
the share of hold buffers and SLVT cells in each level. The limits are the specification's, with
the clock figures as the plan states them (Plinth-SIU plan, Clocking targets).

## Running

    scripts/figures/run_figures.sh flat REPORT_DIR
    scripts/figures/run_figures.sh siu_member REPORT_DIR
    scripts/figures/run_figures.sh siu_top REPORT_DIR
    scripts/figures/run_figures.sh ports REPORT_DIR

`flat` times both modes at the slow and fast corners in `sta`, from each level's `6_final.v` and
`6_final.spef`, with the partition's netlist and SPEF read once per copy. A level name reads that
level's `6_final.odb` in `openroad` for the cell shares and for clock arrivals at the level's own
sinks. `ports` times each level alone against outside clocks (see Port budgets below). Each
session holds one mode and one corner, with one thread, and two sessions run at once.

The inputs can be copies, so that a run does not read a build in progress:

    scripts/figures/run_figures.sh flat REPORT_DIR --top-netlist DIR/siu_top/6_final.v \
      --member-netlist DIR/siu_member/6_final.v --top-spef DIR/siu_top/6_final.spef \
      --member-spef DIR/siu_member/6_final.spef
    scripts/figures/run_figures.sh ports REPORT_DIR --top-odb DIR/siu_top/6_final.odb \
      --member-odb DIR/siu_member/6_final.odb --top-spef DIR/siu_top/6_final.spef \
      --member-spef DIR/siu_member/6_final.spef --member-views DIR/siu_member

The driver exits with 0 only when every check passes. A missing input, a failed session, a report
without its END line, an empty section or a row it cannot read is an error, and so is a check
whose verdict does not follow from its own numbers.

Before routing, a stage can be named. Its netlist is then written from the database into
`build/figures/inputs`, and the run needs `--no-spef` or `--estimate` (parasitics estimated from
placement, with clock wires on M5). The report says which was used.

    scripts/figures/run_figures.sh flat build/figures/placed --stage 3_place --no-spef
    scripts/figures/run_figures.sh siu_member build/figures/tree --stage 4_cts --estimate

`--limit NAME=VALUE` changes one limit for a run, and `--sram-target CORNER=PS` gives the SRAM
offset target from the skew schedule. Registers that the skew schedule clocks at an offset of
their own form the group `scheduled`, which counts for insertion but not for the register skew:
at the top and flat, the host input registers (`u_host_if/port_beat*`, `port_valid`,
`port_ready`); `--scheduled "PATTERNS"` names others, and `--scheduled ""` none. `scripts/figures/bad_cases.sh [STAGE]` spoils one input or
limit per case and expects the driver to fail with the reason named. With `--flat-reports DIR`
it also spoils a finished flat shift report (an unknown untimed class, a count that does not add
up, a count that is not a number, no breakdown). `--inputs DIR` points its flat and port cases
at copied databases, and `--only "CASE ..."` runs the named cases alone.

## Limits

| name | value | judged on |
|---|---|---|
| `core_insertion_ps` | 595 | latest core (or scan) clock arrival at any sink, SRAMs and gates included |
| `rx_insertion_ps` | 350 | latest arrival of each receive clock at its partition's sinks |
| `core_skew_ps` | 100 | spread of arrivals at register clock pins; SRAMs and clock gates are the skew schedule's offsets |
| `rx_skew_ps` | 80 | the same for each receive clock |
| `sram_early_ps` | 45 | smallest SRAM offset at the fast corner |
| `sram_target_ps` | 15 | largest distance of an SRAM offset from its target |
| `hold_buffer_member_pct` | 8 (under) | hold buffer area in the partition's standard-cell area |
| `hold_buffer_top_pct` | 10 (under) | the same at the top |
| `slvt_pct` | 32 | SLVT cells by count, and by area as well |
| `setup_slack_ps`, `hold_slack_ps` | 0 | worst flat slack in each mode and corner |

## How the figures are taken

- A latency is the late arrival of the clock's rising edge at the sink, with the OCV derate of
  the SDC, measured from the clock's source port. An SRAM's offset is the mean register latency
  less its own, so an early SRAM clock is positive. Without a schedule, each SRAM is held to the
  mean offset of all SRAMs.
- In shift, `scan_clk` is held to the core clock's limits, because it runs through the same tree
  from the root clock mux.
- The SDC of the mode is read as sign-off reads it, with `SIGNOFF_MODE`, `SIGNOFF_CORNER` and
  `SIGNOFF_ROLE` set and the tree taken as built, so that port budgets count from the registers'
  mean arrival. Clocks are propagated with on-chip variation, recovery, removal and gating checks.
- The top's SDC bounds only the core-to-receive crossings, since it sees each partition as a view.
  In functional mode the flat run adds the partition SDC's receive-to-core bound (one core period,
  no hold check) for every `rx_clkN`, and says so in the report. `--top-crossings-only` leaves it
  out.
- Flat slack covers constrained endpoints only. Every endpoint that `check_setup
  -unconstrained_endpoints` lists is put in a class named by its pin, the cause and, for data
  that arrives unclocked or not at all, the ports or registers its fan-in starts from
  (`get_fanin -startpoints_only`). The pin is a register's D, SI, SE or reset pin, a clock gate's
  enable or SE pin, an SRAM input or an output port. The cause is a constant, no clock, only the
  falling clock edge, unclocked data, no arrival, or an exception that cuts clocked data. The
  driver holds the expected classes with their reasons (table below). A class without a reason,
  or a breakdown that does not add up to the count, fails the run.
- In shift the SDCs hold the register SE pins at 1 and leave `scan_en` itself timed, because a 1
  on a clock gate's SE switches off the only ICGx1 arc that carries the rising edge from CLK to
  GCLK. A register behind a gate that the rising edge does not reach is therefore a fault of the
  constraints, and it fails the run as an unexplained class. The report still gives the breakdown
  twice (`as_read` and `timed`), and the two are the same.
- The failing ends of each check are counted by the pin they end on, because in shift a D pin
  keeps its check although `scan_en` selects SI.
- A sink that the clock's rising edge does not reach is counted as unclocked and fails the run.
  The report says whether the falling edge reaches it, which points to a disabled arc.
- Hold buffers are the cells whose leaf instance name is `hold` and a number, which is how the
  resizer names them (`hold8124`, BUFx2). The number matters, because the top's RTL has registers
  such as `hold_count`. Every buffer name prefix is listed, so that a change of naming shows, and
  so are the cells used as hold buffers. The resizer's own count (RSZ-0032) can cover its last
  pass only (407 where the database held 9,574 in one run), so the database is counted instead.
  Fillers, decaps, taps and tie cells are counted apart and left out of both shares.
- A level's figures count from that level's own pins. For the whole hierarchy they are necessary
  conditions only, and the flat run is the one that judges insertion and skew.

## Untimed classes

| mode | state | class | reason |
|---|---|---|---|
| func | both | `register_si/no_arrival/from_scan_in` | first register of each chain; the SDC cuts `scan_in`, since no scan data moves while `scan_en` is low |
| shift | both | `register_d/unclocked_data/from_rx_data` | receive port registers; the top does not time `rx_data` in shift, and `scan_en` selects SI |
| shift | both | `register_d/no_arrival/from_host_in_data`, `.../from_host_in_data+host_in_last` | host port registers (run 28's registered host inputs merge `host_in_last` into the same words); the shift SDC cuts the host inputs, and `scan_en` selects SI |

## Port budgets

`ports` reads each level's `6_final.odb` and SPEF in `openroad`, the partition with its own
ports and the top with the partition as its Liberty view, one level, mode and corner a session.
The PHYs and the host fabric balance their trees to 595 ps on `core_clk` and 350 ps on each
receive clock at SS (Plinth-SIU integration notes, Clocks), and the ports are timed against
those arrivals instead of the level's own mean register arrival:

- The mode's SDC is read before the tree is taken as built, so that every port delay names its
  clock alone. `write_sdc` then lists each port's delays, which are moved with their values to a
  virtual copy of the clock (`core_clk_outside`) that carries the outside arrival as source
  latency. The clock's uncertainty and every exception that names it are given again for the
  copy, so that a crossing keeps its bound. The level's own clocks stay propagated.
- `scan_clk` takes the core figure, since it replaces `core_clk` at the root mux in shift.
- At FF the outside arrival is the SS figure scaled by the level's own FF/SS ratio of mean
  register arrival for that clock (`mean_clock_arrival`, as the SDC counts it), so the slow
  sessions run first and the fast ones read their means. A clock that reaches no register of
  the level (the top's `rx_clkN`) takes the ratio of `core_clk`, or of `scan_clk` in shift.
- In shift the SDCs hold the register SE pins and the partition views' `scan_en` pins at 1, so
  the clock gates stay open and every port path into a gated register is timed.
- Each port is a clock, a constant (case analysis or a tie cell), unconnected, timed against its
  budget, cut by a false path, bound by `set_max_delay` alone (the resets), or without a budget
  in the mode. At the top in shift, the scan ports of each partition's receive chain (chain 3)
  count as timed in the partition, since the view times them against the held `rx_clk` and the
  partition's own shift check times its `scan_in[3]` and `scan_out[3]`. A port with a budget or
  a bound and no timed path fails the run, and so does any interface slack below zero. The
  interfaces that each level must time in each mode are listed in the driver.

`--outside-latency CLOCK=PS` changes the SS figure of `core_clk`, `rx_clk` or `scan_clk` for a
run, and `--levels` picks the levels. Every port's slack is in `port_slack_LEVEL_MODE_CORNER.txt`.

## Known limits

- Skew includes the clock gates' input pins, which sit ahead of their registers by design, so it
  is larger than the spread at the registers alone. Both are reported.
- No skew schedule exists yet, so only the SRAMs are taken aside as scheduled offsets.
- In shift the clock gates' enable checks are timed, although SE holds every gate open there,
  and D pins keep their checks although SI is selected. Both are pessimistic, and the failing
  ends by pin show where a shift miss ends.
- ASAP7 has one RC set, so both corners read the same SPEF.
- The fakeram has a single Liberty view, derated 10% each way by the SDC at both corners.
