#!/usr/bin/env bash
set -u

RUNS=(
  "+test=workload +seed=1"
  "+test=bypass +seed=2"
  "+test=phase +seed=3"
  "+test=ramp +seed=4"
  "+test=stop +seed=5"
  "+test=pattern +seed=6"
  "+test=join +seed=7"
  "+test=commit +seed=8"
  "+test=core_reset +seed=9"
  "+test=rx_reset +seed=10"
  "+test=scan +seed=11"
)

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

period_ns=${PERIOD_NS:-0.8888}
jobs=${JOBS:-1}
run_limit=${RUN_LIMIT_S:-900}

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# The bench runs under siu_bench, which adds the probe of the FIFO read registers that the
# sign-off build of siu_tb leaves out.
if ! verilator --binary --timing -j 3 -Wno-fatal --top-module siu_bench \
    -Mdir "$out/obj" -o siu_tb \
    rtl/*.sv tb/models/*.v tb/siu_tb_pkg.sv tb/siu_tb.sv tests/bench/siu_bench.sv >"$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "build failed"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

run_one() {
  local args=$1 name log start status
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_limit" "$out/obj/siu_tb" $args +period_ns="$period_ns" >"$log" 2>&1
  status=$?
  echo "$status $(awk -v now="$(date +%s.%N)" -v start="$start" 'BEGIN { printf "%.1f", now - start }')" >"$log.status"
}

running=0
for args in "${RUNS[@]}"; do
  run_one "$args" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for args in "${RUNS[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  read -r status seconds <"$log.status"
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-28s %7.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-28s %7.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 -e "^ERROR" -e "BENCH FAIL" "$log")"
  fi
  grep -h "^FIGURE" "$log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
