#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/figures/bad_cases.sh [STAGE] [--inputs DIR] [--flat-reports DIR] [--only \"CASE ...\"]" >&2
  exit 2
}
stage=6_final
inputs=""
flat_reports=""
only=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --inputs) inputs=$2; shift ;;
    --flat-reports) flat_reports=$2; shift ;;
    --only) only=" $2 "; shift ;;
    -*) usage ;;
    *) stage=$1 ;;
  esac
  shift
done
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
run=$root/scripts/figures/run_figures.sh
work=$root/build/figures/bad_cases
rm -rf "$work"
mkdir -p "$work"
misses=0

wanted() {
  [[ -z $only || $only == *" $1 "* ]]
}

# Each case spoils one input or limit, and the driver must fail with the reason named.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  wanted "$name" || return 0
  if "$@" > "$work/$name.out" 2>&1; then
    echo "FAIL  $name: the driver passed"
    misses=$((misses + 1))
  elif ! grep -q -- "$pattern" "$work/$name.out"; then
    echo "FAIL  $name: the driver failed without '$pattern' (see $work/$name.out)"
    misses=$((misses + 1))
  else
    echo "PASS  $name: $(grep -m1 -- "$pattern" "$work/$name.out" | sed 's/^ *//')"
  fi
}

# DRIVER
expect_failure missing_database "missing input" \
  "$run" siu_member "$work/missing_database" --stage 0_none --no-spef
expect_failure missing_spef "missing SPEF" \
  "$run" siu_member "$work/missing_spef" --stage "$stage" --modes ""

# CELL SHARES
expect_failure slvt_limit "FAIL *slvt_count_share" \
  "$run" siu_member "$work/slvt_limit" --stage "$stage" --no-spef --modes "" --limit slvt_pct=1

# REPORTS
# A good cell report is spoilt twice: a figure that is not a number, and a cut-off file.
if wanted unreadable_figure || wanted cut_report || wanted wrong_verdict; then
  "$run" siu_member "$work/reports" --stage "$stage" --no-spef --modes "" > "$work/reports.out" 2>&1
  cells=$work/reports/siu_member/cells.txt
  if [[ ! -f $cells ]]; then
    echo "FAIL  reports: no cell report to spoil (see $work/reports.out)"
    misses=$((misses + 1))
  else
    cp "$cells" "$cells.good"
    sed -i '0,/^cells  /s/^cells  [0-9]*/cells  many/' "$cells"
    expect_failure unreadable_figure "is not a number" \
      "$run" siu_member "$work/reports" --stage "$stage" --no-spef --modes "" --check-only
    grep -v '^END$' "$cells.good" > "$cells"
    expect_failure cut_report "no END line" \
      "$run" siu_member "$work/reports" --stage "$stage" --no-spef --modes "" --check-only
    sed 's/^PASS  slvt_count_share/FAIL  slvt_count_share/' "$cells.good" > "$cells"
    expect_failure wrong_verdict "says FAIL" \
      "$run" siu_member "$work/reports" --stage "$stage" --no-spef --modes "" --check-only
  fi
fi

# FLAT TIMING
# The top's netlist loses u_member3, so the flat view would time seven partitions.
if [[ $stage == 6_final ]]; then
  netlist=$root/build/flow/siu_top/results/asap7/siu_top/base/6_final.v
else
  netlist=$root/build/figures/inputs/siu_top_$stage.v
fi
if wanted missing_instance; then
  if [[ ! -f $netlist ]]; then
    echo "FAIL  missing_instance: no netlist $netlist to spoil"
    misses=$((misses + 1))
  else
    awk '/^ *siu_member u_member3 /{skip = 1} !skip {print} skip && /\);$/ {skip = 0}' "$netlist" > "$work/siu_top_no_member3.v"
    expect_failure missing_instance "u_member3 is missing" \
      "$run" flat "$work/missing_instance" --stage "$stage" --no-spef --modes func --corners slow \
      --top-netlist "$work/siu_top_no_member3.v"
  fi
fi

# CLOCK ARRIVALS
# No tree has negative skew, so this limit must fail whatever the layout.
expect_failure clock_limit "FAIL *core_clk_skew" \
  "$run" siu_member "$work/clock_limit" --stage "$stage" --no-spef --modes func --corners fast \
  --limit core_skew_ps=-1

# With no registers scheduled apart, the host input registers' early offset at the top comes back
# into the register skew (run 34: 148.9 ps at SS against 100 ps, 62.8 ps without them).
expect_failure scheduled_left_in "FAIL *core_clk_skew" \
  "$run" siu_top "$work/scheduled_left_in" --stage "$stage" --modes func --corners slow --scheduled ""

# UNTIMED ENDPOINTS
# A finished flat report is spoilt four ways: a class without a reason, a count that does not
# add up, a count that is not a number, and no breakdown at all.
if [[ -n $flat_reports ]] && { wanted untimed_class || wanted untimed_count || wanted untimed_unreadable || wanted untimed_breakdown; }; then
  spoilt=$work/untimed/flat
  mkdir -p "$spoilt"
  timing=$spoilt/timing_shift_fast.txt
  cp "$flat_reports/timing_shift_fast.txt" "$flat_reports/clocks_shift_fast.txt" "$spoilt/"
  cp "$timing" "$timing.good"
  top=${inputs:+$inputs/siu_top}
  member=${inputs:+$inputs/siu_member}
  top=${top:-$root/build/flow/siu_top/results/asap7/siu_top/base}
  member=${member:-$root/build/flow/siu_member/results/asap7/siu_member/base}
  flat_options=(--top-netlist "$top/6_final.v" --member-netlist "$member/6_final.v"
    --top-spef "$top/6_final.spef" --member-spef "$member/6_final.spef"
    --modes shift --corners fast --check-only)
  awk '!done && /^timed  / {$2 = "register_si/clock_fall_only"; done = 1} {print}' OFS="  " "$timing.good" > "$timing"
  expect_failure untimed_class "FAIL *untimed_unexplained" "$run" flat "$work/untimed" "${flat_options[@]}"
  awk '!done && /^timed  / {$3 = $3 + 1; done = 1} {print}' OFS="  " "$timing.good" > "$timing"
  expect_failure untimed_count "FAIL *untimed_unaccounted" "$run" flat "$work/untimed" "${flat_options[@]}"
  awk '!done && /^timed  / {$3 = "many"; done = 1} {print}' OFS="  " "$timing.good" > "$timing"
  expect_failure untimed_unreadable "is not a number" "$run" flat "$work/untimed" "${flat_options[@]}"
  awk '/^== UNTIMED/ {skip = 1} skip && /^$/ {skip = 0} !skip {print}' "$timing.good" > "$timing"
  expect_failure untimed_breakdown "no section UNTIMED" "$run" flat "$work/untimed" "${flat_options[@]}"
fi

# PORT BUDGETS
# The partition alone: an outside core clock 2 ns late must fail its input setup, and a fast
# session without its slow one has no mean to scale from.
views=${inputs:+$inputs/siu_member}
views=${views:-$root/build/flow/siu_member/results/asap7/siu_member/base}
port_options=(--levels siu_member --member-odb "$views/6_final.odb" --member-spef "$views/6_final.spef"
  --member-views "$views" --modes func)
expect_failure outside_latency "FAIL *cfg_in_setup" \
  "$run" ports "$work/outside_latency" "${port_options[@]}" --corners slow --outside-latency core_clk=2000
expect_failure no_slow_session "no finished slow report" \
  "$run" ports "$work/no_slow_session" "${port_options[@]}" --corners fast
expect_failure missing_port_input "missing input" \
  "$run" ports "$work/missing_port_input" --levels siu_member --member-odb "$work/none.odb" --corners slow

echo
if [[ $misses -gt 0 ]]; then
  echo "bad cases: $misses did not fail as they should"
  exit 1
fi
echo "bad cases: every case failed as it should"
