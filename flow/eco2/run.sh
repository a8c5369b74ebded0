#!/usr/bin/env bash
# Release 1.2: threshold swap on the 1.1 final database. The swap session (func at SS) writes
# the swap list; each mode is then timed at SS and FF from a fresh start with the list applied,
# and swaps on an endpoint below its floor are undone, until a round undoes nothing. The last
# step makes the swaps in the database and writes the final files.
set -uo pipefail
dir=$STAGE_DIR
start=$START_DIR
export THREADS=${THREADS:-8}
export QT_QPA_PLATFORM=offscreen
openroad="openroad -no_init -exit"
logs=$dir/logs
mkdir -p $logs $dir/final
rm -f $dir/final/* $dir/swaps*.tsv $dir/reverts*.tsv $dir/endpoints_*.tsv $dir/incremental_noise.txt

run() {
  local log=$1
  shift
  echo "eco2 $log: log in $logs/eco2_$log.log"
  if ! env STAGE_DIR=$dir "$@" > $logs/eco2_$log.log 2>&1; then
    grep -E 'FAIL|ERROR|Error' $logs/eco2_$log.log | tail -n 20
    return 1
  fi
}

common="ECO_IN=$start/final/tumen_btp.odb SPEF=$start/final/tumen_btp.spef SWAPS=$dir/swaps.tsv"

run leakage python3 flow/eco2/leakage.py SS $dir/leakage_ss.tsv || exit 1
run swap env $common LEAKAGE=$dir/leakage_ss.tsv $openroad flow/eco2/swap.tcl || exit 1
grep -E "^eco2" $logs/eco2_swap.log

# 1.1's endpoint slacks in each mode and corner, the floors of the checks
printf '# no swaps: the 1.1 database as it is\n' > $dir/no_swaps.tsv
views="func_ss func_ff shift_ss shift_ff"
for view in $views; do
  mode=${view%_*}; corner=${view#*_}
  run base_$view env ECO_IN=$start/final/tumen_btp.odb SPEF=$start/final/tumen_btp.spef SWAPS=$dir/no_swaps.tsv \
    MODE=$mode CORNER=$corner OUT=$dir/endpoints_11_$view.tsv $openroad flow/eco2/check.tcl || exit 1
  grep -E "^eco2 check" $logs/eco2_base_$view.log
done

# Each round times the four views with the swaps made and undoes what they find; a round that
# undoes nothing ends.
for round in 1 2 3; do
  reverts=$dir/reverts_$round.tsv
  : > $reverts
  for view in $views; do
    mode=${view%_*}; corner=${view#*_}
    run check_${view}_$round env $common MODE=$mode CORNER=$corner REVERTS=$reverts \
      BASE=$dir/endpoints_11_$view.tsv OUT=$dir/endpoints_12_$view.tsv $openroad flow/eco2/check.tcl || exit 1
    grep -E "^eco2 check" $logs/eco2_check_${view}_$round.log
  done
  # the swap session's view of func at SS against this fresh one, which reads the constraints
  # after the swaps: incremental timing and the port budgets' move with the clock arrivals
  if [ $round = 1 ]; then
    python3 flow/eco2/compare_endpoints.py $dir/endpoints_swap_func_ss.tsv $dir/endpoints_12_func_ss.tsv \
      --limit $(sed -n 's/^set eco2_guard //p' flow/eco2/settings.tcl) | tee $dir/incremental_noise.txt || exit 1
  fi
  if [ ! -s $reverts ]; then
    echo "eco2: round $round undid nothing"
    break
  fi
  [ $round = 3 ] && { echo "FAIL: three rounds of checks still undo swaps"; exit 1; }
  cut -f1 $reverts | sort -u > $dir/undo.txt
  echo "eco2: round $round undoes $(wc -l < $dir/undo.txt) swaps"
  mv $dir/swaps.tsv $dir/swaps_round$round.tsv
  awk -F'\t' 'NR == FNR { undo[$1] = 1; next } !($1 in undo)' $dir/undo.txt $dir/swaps_round$round.tsv > $dir/swaps.tsv
done

run apply env $common $openroad flow/eco2/apply.tcl || exit 1
grep -E "^eco2 apply" $logs/eco2_apply.log
cat $dir/final_report.txt
