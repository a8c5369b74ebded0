#!/usr/bin/env bash
# Builds the top-level testbench once with Verilator and runs every run of it.
# Usage: tb/run_bench.sh [run ...]   (default: all twelve; names as in +test=)
# RTL_FILES may name other sources in place of rtl/files.f and the macro models, and BUILD
# another build folder.
set -u
cd "$(dirname "$0")/.."

period_ns=0.941176
build=${BUILD:-build/tb/bench}
mkdir -p "$build"

if [ -n "${RTL_FILES:-}" ]; then
  sources=($RTL_FILES)
elif [ -f rtl/files.f ]; then
  sources=(-f rtl/files.f macros/*.v tb/models/*.v)
else
  echo "run_bench: rtl/files.f is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -Itb \
     "${sources[@]}" tb/tumen_btp_tb.sv --top-module tumen_btp_tb \
     -Mdir "$build/obj" -o tumen_btp_tb > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_bench: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

runs=(
  "+test=workload +seed=1"
  "+test=saturate +seed=2"
  "+test=skew +seed=3"
  "+test=backpressure +seed=4"
  "+test=strobes +seed=5"
  "+test=lockloss +seed=6"
  "+test=lane_reset +seed=7"
  "+test=core_reset +seed=8"
  "+test=ahb_reset +seed=9"
  "+test=all_resets +seed=10"
  "+test=single_path +seed=11"
  "+test=config +seed=12"
)
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +seed=/,seed=/')
  log="$build/${name}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/tumen_btp_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's closing report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-22s %s  %6.2f s  %s\n' "$name" "$result" "$seconds" \
    "$(grep -e '^FIGURE' -e 'BENCH FAIL' "$log" | grep -v 'FIGURE cycles' | head -n 1)"
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
