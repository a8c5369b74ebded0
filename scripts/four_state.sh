#!/usr/bin/env bash
# Four-state RTL runs in Icarus: without traffic, with traffic on unknown pointers, with traffic on zeroed pointers
set -u -o pipefail

filelist=${FILELIST:-rtl/files.f}
out=${OUT:-build/checks/four_state}
lanes=tests/cases/workload/lanes.hex
mkdir -p "$out"

if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -c "$filelist" \
    macros/fakeram_256x64.v macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
    tb/models/ICGx2_ASAP7_75t_L.v tb/sim/four_state_tb.sv > "$out/iverilog.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/iverilog.log" | head -n 20
  echo "FAIL: the RTL does not elaborate in Icarus"
  echo "four-state: FAIL"
  exit 1
fi

failed=0
run() {
  local name=$1
  shift
  echo "== $name"
  if ! vvp -n "$out/four_state.vvp" "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL: vvp stopped"
  fi
  grep -v -e '^WARNING: .*readmemh.*Not enough words' -e '\$finish called' "$out/$name.log"
  grep -qx 'four-state: PASS' "$out/$name.log" || failed=$((failed + 1))
}

run quiet
run traffic "+lanes=$lanes"
run traffic_zero_pointers "+lanes=$lanes" +pointers_zero

echo
if [ "$failed" -ne 0 ]; then
  echo "four-state: FAIL ($failed of 3 runs)"
  exit 1
fi
echo "four-state: PASS"
