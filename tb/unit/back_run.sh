#!/bin/sh
# Build and run one unit testbench of peak, tracker, divider, CORDIC or report.
# usage: tb/unit/back_run.sh UNIT NUM_PATHS [--bad] [--seed N]
set -e
unit=$1
num_paths=$2
shift 2
case $unit in
  peak)    bench=peak_tb ;;
  tracker) bench=tracker_tb ;;
  report)  bench=report_tb ;;
  *)       bench=back_${unit}_tb ;;
esac
dir=build/back/$unit$num_paths
mkdir -p $dir
python3 tb/unit/back_vectors.py $unit $num_paths $dir/vectors.hex "$@"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $bench \
  -GNUM_PATHS=$num_paths -Mdir $dir/obj -o sim \
  tb/unit/$bench.sv rtl/peak.sv rtl/tracker.sv rtl/report.sv rtl/interp_divider.sv rtl/cordic_phase.sv \
  rtl/clock_gate.sv rtl/sram_256x64.sv macros/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v \
  > $dir/build.log 2>&1 || { tail -30 $dir/build.log; exit 1; }
$dir/obj/sim +vectors=$dir/vectors.hex
