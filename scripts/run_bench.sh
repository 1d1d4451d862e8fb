#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${*:-sustained idle partial delay_update latency link_errors resets registers calibration bist}

# BUILD
# FUNCTIONAL selects the macro models without timing checks.
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module dla_tb --Mdir "$build/obj" -o dla_tb \
    -f tb/bench.f tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_2.v \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  exit 1
fi

# RUNS
failed=0
total=0
for run in $runs; do
  start=$(date +%s%N)
  "$build/obj/dla_tb" +verilator+seed+1 "+test=$run" +period_ns=7.5 > "$build/$run.log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  # Lines starting with "- " are the simulator's own closing messages.
  if [ "$(grep -v '^- ' "$build/$run.log" | tail -n 1)" = "BENCH PASS" ]; then
    printf 'PASS %-14s %6d ms\n' "$run" "$milliseconds"
  else
    printf 'FAIL %-14s %6d ms  %s\n' "$run" "$milliseconds" "$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' "$build/$run.log" || tail -n 1 "$build/$run.log")"
    failed=1
  fi
done
printf 'total %d ms\n' "$total"
exit "$failed"
