#!/usr/bin/env bash
# Release 1.1 ECO on the 1.0 final database: netlist difference, patch, routing, timing rounds
set -uo pipefail
dir=$STAGE_DIR
export START_DIR
export THREADS=${THREADS:-8}
export QT_QPA_PLATFORM=offscreen
openroad="openroad -no_init -exit"
logs=$dir/logs
mkdir -p $logs

# FROM=patch, route or timing starts from that stage on the databases already written.
stages="diff patch route timing"
from=${FROM:-diff}
[[ " $stages " == *" $from "* ]] || { echo "FAIL: FROM=$from is none of: $stages"; exit 1; }
due() {
  local stage
  for stage in $stages; do
    [ $stage = $from ] && return 0
    [ $stage = $1 ] && return 1
  done
}
due patch && rm -f $dir/1_patch.odb $dir/patch_touched.txt
due route && rm -f $dir/2_route.odb
rm -f $dir/3_timing_*.odb $dir/14_eco.odb $dir/eco1_touched.txt

run() {
  local log=$1
  shift
  echo "eco1 $log: log in $logs/eco1_$log.log"
  if ! env STAGE_DIR=$dir "$@" > $logs/eco1_$log.log 2>&1; then
    grep -E 'FAIL|ERROR|Error' $logs/eco1_$log.log | tail -n 20
    return 1
  fi
}

# A detailed route of this block takes up to 24 GB. We start one only with 30 GB free and
# while no other run is in its routing stage.
wait_for_router() {
  while true; do
    local available=$(free -g | awk '/^Mem:/ {print $7}')
    local others=$(pgrep -f 'openroad.*(route_detail|eco_route|eco1/route)\.tcl' | wc -l)
    [ "$available" -ge 30 ] && [ "$others" -eq 0 ] && return
    echo "eco1 route: waiting, $available GB available, $others other routing runs"
    sleep 60
  done
}

# A pin left without access point by the old wires stops the router (DRT-1231); its net is
# then routed again too, from the same database.
route() {
  local name=$1 input=$2 output=$3 touched=$4
  rm -f $dir/eco1_blocked_pins.txt
  for attempt in 1 2 3; do
    wait_for_router
    echo "eco1 $name: log in $logs/eco1_${name}_$attempt.log"
    env STAGE_DIR=$dir ECO_IN=$input ECO_OUT=$output TOUCHED=$touched $openroad flow/eco1/route.tcl \
      > $logs/eco1_${name}_$attempt.log 2>&1
    local status=$?
    grep -E "^eco1 route|router violations" $logs/eco1_${name}_$attempt.log
    [ $status -eq 0 ] && return 0
    [ $status -eq 2 ] || { grep -E 'FAIL|ERROR|Error' $logs/eco1_${name}_$attempt.log | tail -n 20; return 1; }
  done
  echo "FAIL: the ECO's routing found pins without access point three times"
  return 1
}

# netlist difference
if due diff; then
  run diff python3 flow/eco1/netlist_diff.py || exit 1
  head -n 6 $dir/netlist_diff.txt
fi

# patch, and the patched netlist proved against the new one
if due patch; then
  run patch $openroad flow/eco1/patch.tcl || exit 1
  grep -E "^eco1 patch|^new register" $logs/eco1_patch.log
  run patch_check python3 flow/eco1/netlist_diff.py --check $dir/1_patch.v || exit 1
  tail -n 1 $logs/eco1_patch_check.log
fi

# routing of the patch
if due route; then
  route route 1_patch.odb 2_route.odb $dir/patch_touched.txt || exit 1
fi

# timing rounds on the extracted wires
run extract env ECO_IN=2_route.odb SPEF=$dir/eco1.spef $openroad flow/extract.tcl || exit 1
input=2_route.odb
round=0
for step in "func ss" "func ff" "shift ss" "shift ff"; do
  set -- $step
  round=$((round + 1))
  output=3_timing_$round.odb
  run timing_$1_$2 env MODE=$1 CORNER=$2 ECO_IN=$input ECO_OUT=$output SPEF=$dir/eco1.spef \
    $openroad flow/eco1/timing.tcl || exit 1
  grep -E "^eco1 $1 $2" $logs/eco1_timing_$1_$2.log
  [ -f $dir/$output ] && input=$output
done

# A round that repaired nothing wrote no database; with no round repairing, the routed patch
# is the result as it stands.
if [ -s $dir/eco1_touched.txt ]; then
  route route_timing $input 14_eco.odb $dir/eco1_touched.txt || exit 1
else
  echo "eco1: no timing round repaired anything, so the routed patch is the result"
  cp $dir/$input $dir/14_eco.odb
fi

# slack of both modes at SS and FF on the extracted result
run extract_result env ECO_IN=14_eco.odb SPEF=$dir/eco1_result.spef $openroad flow/extract.tcl || exit 1
for mode in func shift; do
  run slack_$mode env MODE=$mode ECO_IN=14_eco.odb SPEF=$dir/eco1_result.spef OUT=$dir/slack_$mode.txt \
    $openroad flow/eco1/slack.tcl || exit 1
  echo "$mode:"
  cat $dir/slack_$mode.txt
done
