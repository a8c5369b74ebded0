#!/usr/bin/env bash
# Release 1.3: spare modules in the free sites of the 1.2 final database
set -uo pipefail
dir=$STAGE_DIR
start=$START_DIR
export THREADS=${THREADS:-8}
export QT_QPA_PLATFORM=offscreen
openroad="openroad -no_init -exit"
logs=$dir/logs
mkdir -p $logs $dir/final
rm -f $dir/final/* $dir/*.tsv $dir/*.def $dir/*.odb $dir/*.rpt $dir/failed_*.txt $logs/eco3_*.log

run() {
  local log=$1
  shift
  echo "eco3 $log: log in $logs/eco3_$log.log"
  if ! env STAGE_DIR=$dir "$@" > $logs/eco3_$log.log 2>&1; then
    grep -E 'FAIL|ERROR|Error' $logs/eco3_$log.log | tail -n 20
    return 1
  fi
}
setting() { sed -n "s/^set $1 //p" flow/eco3/settings.tcl; }

run query env ECO_IN=$start/final/tumen_btp.odb $openroad flow/eco3/query.tcl || exit 1
# A group whose tie net the router could not finish with the 1.2 wires held, or that the rule
# checker faults on the final database, takes another window in the next round, one with three
# free M2 tracks or more.
: > $dir/avoid.tsv
for round in 1 2 3 4; do
  run plan_$round python3 flow/eco3/plan.py --dir $dir --modules $(setting eco3_modules) \
    --module-file $(setting eco3_module_file) --tie "$(setting eco3_tie | tr -d '{}')" --avoid $dir/avoid.tsv || exit 1
  grep -E "^eco3" $logs/eco3_plan_$round.log
  run place_$round env ECO_IN=$start/final/tumen_btp.odb PLACEMENTS=$dir/placements.tsv $openroad flow/eco3/place.tcl || exit 1
  grep -E "^eco3" $logs/eco3_place_$round.log
  run route_$round env PLACED_DEF=$dir/placed.def END_ITER=$(setting eco3_route_iterations) $openroad flow/eco3/route.tcl || exit 1
  grep -E "^eco3|Number of violations" $logs/eco3_route_$round.log | tail -n 2
  cp $dir/route_drc.rpt $dir/route_drc_$round.rpt
  python3 flow/eco3/failed_groups.py --drc $dir/route_drc.rpt --placements $dir/placements.tsv \
    --avoid $dir/avoid.tsv | tee $dir/failed_$round.txt || exit 1
  if grep -q "^eco3 failed: 0 tie nets" $dir/failed_$round.txt; then
    run tie_wires_$round python3 flow/eco3/tie_wires.py --routed $dir/routed_scratch.def --placed $dir/placed.def \
      --out $dir/tie_wires.def || exit 1
    cat $logs/eco3_tie_wires_$round.log
    run final_$round env TIE_DEF=$dir/tie_wires.def $openroad flow/eco3/final.tcl || exit 1
    grep -E "^eco3" $logs/eco3_final_$round.log
    run wiring_$round python3 flow/eco3/tie_wires.py --routed $dir/tie_wires.def --final $dir/final/tumen_btp.def || exit 1
    cat $logs/eco3_wiring_$round.log
    run check_drc_$round $openroad flow/eco3/check_drc.tcl || exit 1
    grep -E "^eco3" $logs/eco3_check_drc_$round.log
    cp $dir/check_drc.rpt $dir/check_drc_$round.rpt
    python3 flow/eco3/failed_groups.py --drc $dir/check_drc.rpt --placements $dir/placements.tsv \
      --avoid $dir/avoid.tsv --quiet | tee -a $dir/failed_$round.txt || exit 1
    if tail -n 1 $dir/failed_$round.txt | grep -q "^eco3 failed: 0 tie nets"; then break; fi
  fi
  [ $round = 4 ] && { echo "FAIL: four rounds leave tie nets with rule violations"; exit 1; }
done

cat $dir/final_report.txt
