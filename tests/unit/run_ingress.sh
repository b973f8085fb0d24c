#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_ingress"
cd "$root" || exit 1
mkdir -p "$build" || exit 1

sources="tests/unit/ingress_tb.sv rtl/clock_mux.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v
  rtl/reset_sync.sv rtl/sync_2ff.sv rtl/member_resets.sv rtl/rx_port.sv rtl/rx_fifo.sv
  rtl/am_lock.sv rtl/aligner.sv rtl/oh_extract.sv rtl/ing_port.sv"

rm -rf "$build/obj"
# shellcheck disable=SC2086
if ! verilator --binary --timing --no-sched-zero-delay --timescale 1ps/10fs -j 3 --top-module ingress_tb -Mdir "$build/obj" \
    $sources > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "ingress: build failed"
  echo "BENCH FAIL"
  exit 1
fi

# The bench must fail when it expects the wrong bit offset.
log="$build/ingress_wrong_offset.log"
timeout 600 "$build/obj/Vingress_tb" +verilator+quiet +wrong_offset > "$log" 2>&1
if [ "$(tail -n 1 "$log")" != "BENCH FAIL" ]; then
  cat "$log"
  echo "ingress: the bench passed with a wrong expected offset"
  echo "BENCH FAIL"
  exit 1
fi

log="$build/ingress.log"
timeout 600 "$build/obj/Vingress_tb" +verilator+quiet "$@" > "$log" 2>&1
status=$?
cat "$log"
verdict=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  [ "$verdict" = "BENCH FAIL" ] || echo "BENCH FAIL"
  exit 1
fi
