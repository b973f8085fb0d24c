#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/figures/run_figures.sh siu_member|siu_top|flat|ports REPORT_DIR [options]

  flat          timing and clock arrivals across the hierarchy, each partition expanded
  siu_member    cell shares and clock arrivals of one level
  siu_top
  ports         port budgets of each level alone against outside clocks

  --stage STAGE           database stage of both levels (6_final)
  --top-stage STAGE       the top's stage alone
  --member-stage STAGE    the partition's stage alone
  --no-spef               run without parasitics, for work before routing
  --estimate              parasitics estimated from placement, for work before routing
  --top-netlist FILE      replace the top's netlist (flat)
  --member-netlist FILE   replace the partition's netlist (flat)
  --top-spef FILE         replace the top's SPEF (flat)
  --member-spef FILE      replace the partition's SPEF (flat)
  --odb FILE              replace the level's database (siu_member, siu_top)
  --top-odb FILE          replace the top's database (ports)
  --member-odb FILE       replace the partition's database (ports)
  --member-views DIR      the partition's Liberty views for the top (ports)
  --levels "siu_member siu_top"   levels to check (ports)
  --outside-latency CLOCK=PS      outside arrival at SS (ports; core_clk, rx_clk, scan_clk)
  --modes "func shift"    modes to time
  --corners "slow fast"   corners to time
  --limit NAME=VALUE      change one limit for this run (repeatable)
  --sram-target CORNER=PS SRAM offset target at a corner, from the skew schedule
  --scheduled "PATTERNS"  registers at offsets of their own in the skew schedule, left out of
                          the register skew (siu_top and flat: the host input registers)
  --threads N             threads per session (1)
  --jobs N                sessions at a time, at most 2 (2)
  --timeout SECONDS       per session (10800)
  --top-crossings-only    flat: leave out the partitions' receive-to-core bound
  --check-only            read the reports already in REPORT_DIR, run nothing
EOF
  exit 2
}

[[ $# -ge 2 ]] || usage
target=$1
report=$2
shift 2
case $target in
  flat|siu_member|siu_top|ports) ;;
  *) usage ;;
esac

scripts=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=${FIGURES_ROOT:-$(cd "$scripts/../.." && pwd)}
flow=$root/build/flow
build=$root/build/figures

top_stage=6_final
member_stage=6_final
parasitics=spef
modes="func shift"
corners="slow fast"
limits=""
threads=1
parallel=2
timeout=10800
check_only=0
top_netlist="" member_netlist="" top_spef="" member_spef="" odb=""
top_odb="" member_odb="" member_views="" levels="siu_member siu_top" outside=""
sram_targets=()
scheduled_given=0

# OPTIONS
while [[ $# -gt 0 ]]; do
  case $1 in
    --stage) top_stage=$2; member_stage=$2; shift ;;
    --top-stage) top_stage=$2; shift ;;
    --member-stage) member_stage=$2; shift ;;
    --no-spef) parasitics=none ;;
    --estimate) parasitics=estimate ;;
    --top-netlist) top_netlist=$2; shift ;;
    --member-netlist) member_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --member-spef) member_spef=$2; shift ;;
    --odb) odb=$2; shift ;;
    --top-odb) top_odb=$2; shift ;;
    --member-odb) member_odb=$2; shift ;;
    --member-views) member_views=$2; shift ;;
    --levels) levels=$2; shift ;;
    --outside-latency) outside="$outside $2"; shift ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --limit) limits="$limits $2"; shift ;;
    --sram-target) sram_targets+=("$2"); shift ;;
    --scheduled) scheduled=$2; scheduled_given=1; shift ;;
    --threads) threads=$2; shift ;;
    --jobs) parallel=$2; shift ;;
    --timeout) timeout=$2; shift ;;
    --top-crossings-only) export FIGURES_PARTITION_CROSSINGS=0 ;;
    --check-only) check_only=1 ;;
    *) echo "unknown option $1" >&2; usage ;;
  esac
  shift
done

if (( parallel < 1 || parallel > 2 || threads < 1 || parallel * threads > 4 )); then
  echo "run_figures: at most two sessions and four threads in all (asked $parallel x $threads)" >&2
  exit 2
fi

mkdir -p "$report"
report=$(cd "$report" && pwd)
if [[ $check_only == 0 ]]; then
  rm -rf "${report:?}/$target"
fi
logs=$report/$target/logs
mkdir -p "$logs"
errors=()

results() {
  echo "$flow/$1/results/asap7/$1/base"
}

export FIGURES_ROOT=$root
# By default, at the top and flat, the host input registers, which the skew schedule clocks early
# (ports/core_clk/host_in, the same names as under [[timing.offset]] in signoff/siu_top.toml).
if [[ $scheduled_given == 0 ]]; then
  scheduled=""
  [[ $target == siu_member ]] || scheduled="u_host_if/port_beat* u_host_if/port_valid* u_host_if/port_ready*"
fi
export FIGURES_SCHEDULED=$scheduled
export FIGURES_LIMITS=$limits
export OMP_NUM_THREADS=$threads
for setting in "${sram_targets[@]}"; do
  corner=${setting%%=*}
  export "FIGURES_SRAM_TARGET_${corner^^}=${setting#*=}"
done

# INPUTS
# Routed levels give their own netlist and SPEF. An earlier stage's netlist is written from its
# database into the build folder, with placement-estimated parasitics if asked for.
level_inputs() {
  local level=$1 stage=$2 base
  base=$(results "$level")
  if [[ $stage == 6_final ]]; then
    netlist=$base/6_final.v
    spef=$base/6_final.spef
    if [[ $parasitics == estimate ]]; then
      errors+=("--estimate is for stages before routing; 6_final has its SPEF")
    fi
    return 0
  fi
  netlist=$build/inputs/${level}_$stage.v
  spef=""
  local database=$base/$stage.odb
  if [[ ! -f $database ]]; then
    errors+=("missing input: $database")
    return
  fi
  local estimate=""
  if [[ $parasitics == estimate ]]; then
    spef=$build/inputs/${level}_$stage.spef
    estimate=$spef
  fi
  if [[ $check_only == 0 && ( ! -f $netlist || $database -nt $netlist || ( -n $estimate && ! -f $estimate ) || ( -n $estimate && $database -nt $estimate ) ) ]]; then
    echo "writing the $level netlist from $stage.odb"
    if ! FIGURES_ODB=$database FIGURES_NETLIST_OUT=$netlist FIGURES_SPEF_OUT=$estimate \
        timeout "$timeout" openroad -no_init -no_splash -threads "$threads" -exit "$scripts/write_inputs.tcl" \
        > "$logs/inputs_${level}_$stage.log" 2>&1; then
      errors+=("writing the $level inputs failed, see $logs/inputs_${level}_$stage.log")
    fi
  fi
}

sessions=()
if [[ $target == flat ]]; then
  export FIGURES_VIEW=flat
  level_inputs siu_top "$top_stage"
  top_netlist=${top_netlist:-$netlist}
  top_spef=${top_spef:-$spef}
  level_inputs siu_member "$member_stage"
  member_netlist=${member_netlist:-$netlist}
  member_spef=${member_spef:-$spef}
  export FIGURES_TOP_NETLIST=$top_netlist FIGURES_MEMBER_NETLIST=$member_netlist
  for file in "$top_netlist" "$member_netlist"; do
    [[ -f $file ]] || errors+=("missing input: $file")
  done
  # A flat view has no placement of its own, so estimated parasitics come in as SPEF files.
  if [[ $parasitics != none ]]; then
    export FIGURES_PARASITICS=spef FIGURES_TOP_SPEF=$top_spef FIGURES_MEMBER_SPEF=$member_spef
    [[ $parasitics == estimate ]] && export FIGURES_SPEF_KIND="ESTIMATED from placement, not extracted"
    for file in "$top_spef" "$member_spef"; do
      [[ -n $file && -f $file ]] || errors+=("missing SPEF: '${file:-none for this stage}' (--no-spef to run without parasitics)")
    done
  else
    export FIGURES_PARASITICS=none
  fi
  for mode in $modes; do
    for corner in $corners; do
      sessions+=("flat_timing.tcl clock_tree.tcl|$mode|$corner")
    done
  done
elif [[ $target == ports ]]; then
  declare -A level_odb=() level_spef=()
  level_odb[siu_member]=${member_odb:-$(results siu_member)/6_final.odb}
  level_odb[siu_top]=${top_odb:-$(results siu_top)/6_final.odb}
  level_spef[siu_member]=${member_spef:-$(results siu_member)/6_final.spef}
  level_spef[siu_top]=${top_spef:-$(results siu_top)/6_final.spef}
  member_views=${member_views:-$(results siu_member)}
  export PORTS_OUTSIDE=$outside
  for level in $levels; do
    [[ $level == siu_member || $level == siu_top ]] || errors+=("unknown level $level")
    [[ $level == siu_top ]] && for corner in $corners; do
      [[ -f $member_views/siu_member_$corner.lib ]] || errors+=("missing input: $member_views/siu_member_$corner.lib")
    done
    for file in "${level_odb[$level]:-}" "${level_spef[$level]:-}"; do
      [[ -f $file ]] || errors+=("missing input: $file")
    done
  done
  # The fast corner's outside arrivals scale with the slow session's mean, so slow runs first.
  for corner in slow fast; do
    [[ " $corners " == *" $corner "* ]] || continue
    for level in $levels; do
      for mode in $modes; do
        sessions+=("port_budget.tcl|$mode|$corner|$level")
      done
    done
  done
else
  stage=$([[ $target == siu_top ]] && echo "$top_stage" || echo "$member_stage")
  odb=${odb:-$(results "$target")/$stage.odb}
  export FIGURES_VIEW=$target FIGURES_ODB=$odb FIGURES_PARASITICS=$parasitics
  [[ -f $odb ]] || errors+=("missing input: $odb")
  if [[ $parasitics == spef ]]; then
    export FIGURES_SPEF=$(results "$target")/6_final.spef
    if [[ $stage != 6_final || ! -f $FIGURES_SPEF ]]; then
      errors+=("missing SPEF for $target at $stage (--estimate or --no-spef to run without extracted parasitics)")
    fi
  fi
  sessions+=("cell_shares.tcl|-|-")
  for mode in $modes; do
    for corner in $corners; do
      sessions+=("clock_tree.tcl|$mode|$corner")
    done
  done
fi

# SESSIONS
# One mode and corner a session, at most two sessions at once, each with pinned threads.
session_name() {
  echo "$(echo "$1" | sed 's/\.tcl//g; s/ /+/g')_$2_$3${4:+_$4}"
}

run_session() {
  local scripts_list=$1 mode=$2 corner=$3 level=${4:-} name session
  name=$(session_name "$scripts_list" "$mode" "$corner" "$level")
  session=$logs/$name.tcl
  {
    echo 'if {[catch {'
    for script in $scripts_list; do
      echo "  source $scripts/$script"
    done
    echo '} message]} {'
    echo '  puts stderr "ERROR: $message"'
    echo '  puts stderr $::errorInfo'
    echo '  exit 1'
    echo '}'
  } > "$session"
  local tool=openroad
  [[ $target == flat ]] && tool=sta
  if [[ $target == ports ]]; then
    local means=""
    if [[ $corner == fast ]]; then
      means=$(ss_means "$report/$target/ports_${level}_${mode}_slow.txt") 2> "$logs/$name.log" || return 1
    fi
    FIGURES_VIEW=$level FIGURES_ODB=${level_odb[$level]} FIGURES_SPEF=${level_spef[$level]} \
      FIGURES_MEMBER_LIB=$member_views/siu_member_$corner.lib PORTS_SS_MEANS=$means \
      FIGURES_MODE=$mode FIGURES_CORNER=$corner FIGURES_REPORT_DIR=$report/$target \
      timeout "$timeout" $tool -no_init -no_splash -threads "$threads" -exit "$session" > "$logs/$name.log" 2>&1
    return
  fi
  FIGURES_MODE=$mode FIGURES_CORNER=$corner FIGURES_REPORT_DIR=$report/$target \
    timeout "$timeout" $tool -no_init -no_splash -threads "$threads" -exit "$session" > "$logs/$name.log" 2>&1
}

# The slow session's mean register arrivals, as CLOCK=PS words
ss_means() {
  if [[ ! -f $1 ]] || ! grep -qx END "$1"; then
    echo "ERROR: no finished slow report $1 to scale the fast outside arrivals from" >&2
    return 1
  fi
  awk '/^== /{section = $2; next} /^[[:space:]]*$/{section = ""} section == "MEANS" {printf "%s=%s ", $1, $2}' "$1"
}

if [[ $check_only == 0 && ${#errors[@]} == 0 ]]; then
  previous=""
  for entry in "${sessions[@]}"; do
    IFS='|' read -r list mode corner level <<< "$entry"
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n || true
    done
    if [[ $target == ports && $corner != "$previous" ]]; then
      wait || true
    fi
    previous=$corner
    echo "session ${list} ${mode} ${corner} ${level}"
    ( run_session "$list" "$mode" "$corner" "$level" || { echo "$entry" >> "$logs/failed"; exit 1; } ) &
  done
  wait || true
  if [[ -f $logs/failed ]]; then
    while IFS='|' read -r list mode corner level; do
      name=$(session_name "$list" "$mode" "$corner" "$level")
      reason=$(grep -m1 '^ERROR: ' "$logs/$name.log" || echo "no error message, see the log")
      errors+=("session $list $mode $corner ${level:+$level }failed: ${reason#ERROR: } ($logs/$name.log)")
    done < "$logs/failed"
    rm -f "$logs/failed"
  fi
fi

# READING THE REPORTS
# Every report must end with END, every section must hold rows of its declared columns, and
# every check is recomputed from its own numbers.
read_report() {
  awk -v file="$1" '
    function bad(reason) { printf "BAD %s:%d: %s\n", file, FNR, reason; broken = 1 }
    function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$/ }
    function close_section() { if (section != "" && rows == 0) bad("section " section " is empty"); section = "" }
    /^== / {
      close_section()
      section = $2; rows = 0; columns = NF - 2
      for (i = 3; i <= NF; i++) name[i - 2] = $i
      printf "SECTION %s\n", section
      next
    }
    /^END$/ { close_section(); ended = 1; next }
    /^[[:space:]]*$/ { close_section(); next }
    section == "" { next }
    {
      rows++
      if (NF != columns) { bad("expected " columns " columns in " section ", found " NF); next }
      for (i = 1; i <= NF; i++) {
        if (name[i] ~ /_(ps|pct|um2|count)$/ && !number($i)) bad(name[i] " is not a number: " $i)
      }
      if (section == "CHECKS") {
        if ($1 != "PASS" && $1 != "FAIL") { bad("verdict " $1); next }
        if (!number($3) || !number($5)) { bad("check " $2 " has no figure"); next }
        value = $3 + 0; limit = $5 + 0
        if ($4 == "<=") passed = value <= limit
        else if ($4 == ">=") passed = value >= limit
        else if ($4 == "<") passed = value < limit
        else if ($4 == "==") passed = value == limit
        else { bad("operator " $4); next }
        if ((passed ? "PASS" : "FAIL") != $1) bad("check " $2 " says " $1 " for " $3 " " $4 " " $5)
        printf "CHECK %s %s %s %s %s %s\n", $1, $2, $3, $4, $5, $6
      }
      if (section == "SUMMARY") printf "SUMMARY %s\n", $0
      if (section == "COVERAGE") printf "COVERAGE %s\n", $0
      if (section == "UNTIMED") printf "UNTIMED %s\n", $0
      if (section == "FAILING") printf "FAILING %s\n", $0
      if (section == "SKEW") printf "SKEW %s\n", $0
      if (section == "SHARES") printf "SHARE %s\n", $0
      if (section == "INTERFACES") printf "INTERFACE %s\n", $0
      if (section == "OUTSIDE") printf "OUTSIDE %s\n", $0
    }
    END { close_section(); if (!ended) bad("no END line, so the session stopped early") }
  ' "$1"
}

# The sections and checks that each report must hold
required_sections() {
  case $1 in
    timing_*) echo "SUMMARY FAILING COVERAGE UNTIMED SETUP_PATHS HOLD_PATHS CHECKS" ;;
    clocks_*) echo "LATENCY SKEW CHECKS" ;;
    cells) echo "AREA BUFFER_NAMES SHARES CHECKS" ;;
    ports_*) echo "MEANS OUTSIDE INTERFACES CHECKS" ;;
  esac
}

required_checks() {
  local kind=$1 mode=$2 corner=$3 clock names=""
  case $kind in
    timing)
      names="setup_wns hold_wns"
      [[ $mode == shift && $corner == fast ]] && names="$names r6_shift_hold_fast"
      ;;
    clocks)
      names="unclocked_sinks"
      clock=$([[ $mode == func ]] && echo core_clk || echo scan_clk)
      names="$names ${clock}_insertion"
      names="$names ${clock}_skew"
      if [[ $target != siu_member ]]; then
        names="$names ${clock}_sram_target"
        [[ $corner == fast ]] && names="$names ${clock}_sram_early"
      fi
      if [[ $mode == func ]]; then
        case $target in
          flat) for member in 0 1 2 3 4 5 6 7; do names="$names rx_clk${member}_insertion rx_clk${member}_skew"; done ;;
          siu_top) for member in 0 1 2 3 4 5 6 7; do names="$names rx_clk${member}_insertion"; done ;;
          siu_member) names="$names rx_clk_insertion rx_clk_skew" ;;
        esac
      fi
      ;;
    cells) names="hold_buffer_area_share slvt_count_share slvt_area_share" ;;
    ports)
      # The interfaces that each level must time in each mode
      names="untimed_ports reset_in_setup"
      case $4/$mode in
        siu_member/func) names="$names rx_in_setup rx_in_hold tx_out_setup tx_out_hold cfg_in_setup cfg_in_hold cfg_out_setup cfg_out_hold egress_in_setup egress_in_hold ingress_out_setup ingress_out_hold scan_in_setup scan_in_hold scan_out_setup scan_out_hold" ;;
        siu_member/shift) names="$names cfg_in_setup cfg_in_hold cfg_out_setup cfg_out_hold egress_in_setup egress_in_hold ingress_out_setup ingress_out_hold scan_in_setup scan_in_hold scan_out_setup scan_out_hold" ;;
        siu_top/func) names="$names rx_in_setup rx_in_hold tx_out_setup tx_out_hold host_in_setup host_in_hold host_out_setup host_out_hold" ;;
        siu_top/shift) names="$names scan_in_setup scan_in_hold scan_out_setup scan_out_hold" ;;
      esac
      echo "$names"
      return
      ;;
  esac
  if [[ $kind != cells && $parasitics != none ]]; then
    names="$names unannotated_loaded_drivers partially_annotated_drivers"
  fi
  echo "$names"
}

# UNTIMED ENDPOINTS
# Each class of endpoint without a check has its reason here, by mode and state. The timing
# report gives the breakdown twice (as_read and timed), and both are the SDC as sign-off reads it.
# A class without a reason, or a breakdown that does not add up to check_setup's count, fails
# the run.
untimed_reason() {
  case $1 in
    */none) echo "no endpoint without a check" ;;
    func/*/register_si/no_arrival/from_scan_in)
      echo "first register of each chain: the functional SDC cuts scan_in, since no scan data moves while scan_en is low" ;;
    shift/*/register_d/unclocked_data/from_rx_data)
      echo "receive port register D from rx_data, which the top does not time in shift (rx_clk at 0); scan_en selects SI" ;;
    shift/*/register_d/no_arrival/from_host_in_data|shift/*/register_d/no_arrival/from_host_in_data+host_in_last)
      echo "host port register D from host_in_data or host_in_last, which the shift SDC cuts; scan_en selects SI" ;;
  esac
}

expected=()
for entry in "${sessions[@]}"; do
  IFS='|' read -r list mode corner level <<< "$entry"
  for script in $list; do
    case $script in
      flat_timing.tcl) expected+=("timing|$mode|$corner") ;;
      clock_tree.tcl) expected+=("clocks|$mode|$corner") ;;
      cell_shares.tcl) expected+=("cells|-|-") ;;
      port_budget.tcl) expected+=("ports|$mode|$corner|$level") ;;
    esac
  done
done

summary=$report/$target/summary.txt
checks=()
timing_rows=()
failing_rows=()
untimed_rows=()
port_rows=()
outside_rows=()
clock_rows=()
share_rows=()
for entry in "${expected[@]}"; do
  IFS='|' read -r kind mode corner level <<< "$entry"
  file=$report/$target/$kind.txt
  [[ $kind != cells ]] && file=$report/$target/${kind}_${mode}_$corner.txt
  [[ $kind == ports ]] && file=$report/$target/ports_${level}_${mode}_$corner.txt
  if [[ ! -f $file ]]; then
    errors+=("missing report: $file")
    continue
  fi
  parsed=$(read_report "$file")
  while read -r line; do
    [[ -n $line ]] && errors+=("${line#BAD }")
  done < <(grep '^BAD ' <<< "$parsed" || true)
  for section in $(required_sections "$(basename "$file" .txt)"); do
    grep -qx "SECTION $section" <<< "$parsed" || errors+=("$file: no section $section")
  done
  for name in $(required_checks "$kind" "$mode" "$corner" "$level"); do
    grep -q "^CHECK [A-Z]* $name " <<< "$parsed" || errors+=("$file: no check $name")
  done
  label=$mode
  [[ $kind == ports ]] && label=${level#siu_}:$mode
  while read -r _ verdict name value op limit unit; do
    checks+=("$(printf '%-7s %-26s %-6s %-6s %12s %-2s %6s %s' "$verdict" "$name" "$label" "$corner" "$value" "$op" "$limit" "$unit")")
  done < <(grep '^CHECK ' <<< "$parsed" || true)
  while read -r _ interface direction ports timed cut bound partition unbudgeted setup hold setup_port hold_port; do
    port_rows+=("$(printf '%-11s %-6s %-6s %-10s %-4s %6s %6s %4s %6s %9s %11s %9s %9s  %s  %s' "$level" "$mode" "$corner" "$interface" "$direction" "$ports" "$timed" "$cut" "$bound" "$partition" "$unbudgeted" "$setup" "$hold" "$setup_port" "$hold_port")")
  done < <(grep '^INTERFACE ' <<< "$parsed" || true)
  while read -r _ clock outside latency basis; do
    outside_rows+=("$(printf '%-13s %-6s %-6s %-10s %10s  %s' "$level" "$mode" "$corner" "$clock" "$latency" "${basis//_/ }")")
  done < <(grep '^OUTSIDE ' <<< "$parsed" || true)
  while read -r _ check wns tns failing endpoints; do
    timing_rows+=("$(printf '%-6s %-6s %-6s %10s %12s %8s %10s' "$mode" "$corner" "$check" "$wns" "$tns" "$failing" "$endpoints")")
  done < <(grep '^SUMMARY ' <<< "$parsed" || true)
  declare -A totals=()
  while read -r _ figure value; do
    [[ $figure == unconstrained_* ]] && \
      timing_rows+=("$(printf '%-6s %-6s %-26s %s' "$mode" "$corner" "$figure" "$value")")
    case $figure in
      unconstrained_as_read) totals[as_read]=$value ;;
      unconstrained_endpoints) totals[timed]=$value ;;
    esac
  done < <(grep '^COVERAGE ' <<< "$parsed" || true)
  while read -r _ check role failing wns; do
    failing_rows+=("$(printf '%-6s %-6s %-6s %-16s %8s %9s' "$mode" "$corner" "$check" "$role" "$failing" "$wns")")
  done < <(grep '^FAILING ' <<< "$parsed" || true)
  if [[ $kind == timing ]]; then
    declare -A sums=([as_read]=0 [timed]=0)
    unexplained=0
    while read -r _ state class count; do
      if [[ $state != as_read && $state != timed ]]; then
        errors+=("$file: untimed state '$state'")
        continue
      fi
      if [[ ! $count =~ ^[0-9]+$ ]]; then
        errors+=("$file: untimed count '$count' of $class is not a number")
        continue
      fi
      reason=$(untimed_reason "$mode/$state/$class")
      if [[ -z $reason || ( $class == none && $count != 0 ) ]]; then
        unexplained=$((unexplained + count))
        reason="NO REASON: not a recognised class"
      fi
      sums[$state]=$((${sums[$state]} + count))
      untimed_rows+=("$(printf '%-6s %-6s %-8s %-58s %7s  %s' "$mode" "$corner" "$state" "$class" "$count" "$reason")")
    done < <(grep '^UNTIMED ' <<< "$parsed" || true)
    unaccounted=0
    for state in as_read timed; do
      if [[ -z ${totals[$state]:-} ]]; then
        errors+=("$file: no unconstrained count for $state")
        continue
      fi
      difference=$((${totals[$state]} - ${sums[$state]}))
      unaccounted=$((unaccounted + ${difference#-}))
    done
    for name in untimed_unexplained untimed_unaccounted; do
      value=$([[ $name == untimed_unexplained ]] && echo $unexplained || echo $unaccounted)
      verdict=$([[ $value == 0 ]] && echo PASS || echo FAIL)
      checks+=("$(printf '%-7s %-26s %-6s %-6s %12s %-2s %6s %s' "$verdict" "$name" "$mode" "$corner" "$value.000" "==" 0 count)")
    done
  fi
  while read -r _ clock skew register_skew insertion mean; do
    clock_rows+=("$(printf '%-6s %-6s %-9s %9s %9s %9s %9s' "$mode" "$corner" "$clock" "$skew" "$register_skew" "$insertion" "$mean")")
  done < <(grep '^SKEW ' <<< "$parsed" || true)
  while read -r _ share value; do
    share_rows+=("$(printf '%-18s %7s' "$share" "$value")")
  done < <(grep '^SHARE ' <<< "$parsed" || true)
done

# SUMMARY
misses=0
for line in "${checks[@]}"; do
  [[ $line == FAIL* ]] && misses=$((misses + 1))
done
{
  echo "Figures of $target"
  echo "reports  $report/$target"
  echo "parasitics  $parasitics"
  if [[ ${#timing_rows[@]} -gt 0 ]]; then
    echo
    echo "mode   corner check      wns_ps       tns_ps  failing  endpoints"
    printf '%s\n' "${timing_rows[@]}"
  fi
  if [[ ${#failing_rows[@]} -gt 0 ]]; then
    echo
    echo "mode   corner check  ends on           failing    wns_ps"
    printf '%s\n' "${failing_rows[@]}"
  fi
  if [[ ${#untimed_rows[@]} -gt 0 ]]; then
    echo
    echo "endpoints without a check, by class"
    printf '%-6s %-6s %-8s %-58s %7s  %s\n' mode corner state class count reason
    printf '%s\n' "${untimed_rows[@]}"
  fi
  if [[ ${#clock_rows[@]} -gt 0 ]]; then
    echo
    echo "mode   corner clock       skew_ps  reg_skew insertion  reg_mean"
    printf '%s\n' "${clock_rows[@]}"
  fi
  if [[ ${#outside_rows[@]} -gt 0 ]]; then
    echo
    echo "level         mode   corner clock      outside_ps  basis"
    printf '%s\n' "${outside_rows[@]}"
  fi
  if [[ ${#port_rows[@]} -gt 0 ]]; then
    echo
    echo "level       mode   corner interface  dir   ports  timed  cut  bound  partition  unbudgeted  setup_ps   hold_ps  worst setup port  worst hold port"
    printf '%s\n' "${port_rows[@]}"
  fi
  if [[ ${#share_rows[@]} -gt 0 ]]; then
    echo
    echo "share                  pct"
    printf '%s\n' "${share_rows[@]}"
  fi
  echo
  echo "verdict check                      mode   corner        value op  limit unit"
  [[ ${#checks[@]} -gt 0 ]] && printf '%s\n' "${checks[@]}"
  if [[ ${#errors[@]} -gt 0 ]]; then
    echo
    echo "could not judge:"
    printf '  %s\n' "${errors[@]}"
  fi
  echo
  if [[ ${#errors[@]} -gt 0 ]]; then
    echo "FIGURES ERROR: ${#errors[@]} inputs or reports could not be used, $misses checks missed"
  elif [[ ${#checks[@]} -eq 0 ]]; then
    echo "FIGURES ERROR: no check was read"
  elif [[ $misses -gt 0 ]]; then
    echo "FIGURES FAIL: $misses of ${#checks[@]} checks missed"
  else
    echo "FIGURES PASS: ${#checks[@]} checks"
  fi
} > "$summary"
cat "$summary"
tail -1 "$summary" | grep -q '^FIGURES PASS' || exit 1
