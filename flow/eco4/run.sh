#!/usr/bin/env bash
# Release 1.4: the CLEAR fix and ID 3 on the 1.3 final database, from 1.3 spares and metal only
set -uo pipefail
dir=$STAGE_DIR
start=$START_DIR
export THREADS=${THREADS:-8}
export QT_QPA_PLATFORM=offscreen
openroad="openroad -no_init -exit"
logs=$dir/logs
mkdir -p $logs $dir/final
rm -f $dir/final/* $dir/*.tsv $dir/*.def $dir/*.odb $dir/*.v $dir/*.rpt $dir/touched.txt $logs/eco4_*.log

run() {
  local log=$1
  shift
  echo "eco4 $log: log in $logs/eco4_$log.log"
  if ! env STAGE_DIR=$dir "$@" > $logs/eco4_$log.log 2>&1; then
    grep -E 'FAIL|ERROR|Error' $logs/eco4_$log.log | tail -n 20
    return 1
  fi
}
setting() { sed -n "s/^set $1 //p" flow/eco4/settings.tcl; }

# the spares: the query on the 1.3 database must claim what the committed list names
run query env ECO_IN=$start/final/tumen_btp.odb CLAIM_OUT=$dir/claim.tsv $openroad flow/eco4/query.tcl || exit 1
grep -E "^eco4" $logs/eco4_query.log
if ! diff -u <(grep -v '^#' $(setting eco4_claimed_file)) <(grep -v '^#' $dir/claim.tsv); then
  echo "FAIL: the query claims other spares than $(setting eco4_claimed_file) (make eco4-claim writes it again)"
  exit 1
fi

# the fix's connections; every net whose pins change loses its wires
run patch env ECO_IN=$start/final/tumen_btp.odb CLAIMS=$(setting eco4_claimed_file) $openroad flow/eco4/patch.tcl || exit 1
grep -E "^eco4" $logs/eco4_patch.log
if ! diff -u <(grep -v '^#' $(setting eco4_nets_file)) <(grep -v '^#' $dir/touched.txt); then
  echo "FAIL: the patch touches other nets than $(setting eco4_nets_file) (make eco4-claim writes it again)"
  exit 1
fi

# Those nets routed with every other wire held, in a scratch session, then their wiring onto the
# patched database and the final files, and the router's rule checker on the final database,
# where every net is ordinary wiring again. The scratch router does not apply every rule to the
# held wiring (LEF58 corner spacing on M2 and M3 among them, as 1.3 found): a new violation of a
# routed net becomes a box that the next round's router avoids, for up to three rounds.
: > $dir/avoid.tsv
for round in 1 2 3; do
  run route_$round env PATCHED_DEF=$dir/1_patch.def TOUCHED=$dir/touched.txt AVOID=$dir/avoid.tsv \
    END_ITER=$(setting eco4_route_iterations) $openroad flow/eco4/route.tcl || exit 1
  grep -E "^eco4|Number of violations" $logs/eco4_route_$round.log | tail -n 3
  # Held 1.3 wiring has violations of its own in such a session (1.3's last round left six):
  # only new ones count.
  python3 flow/eco4/drc_new.py --start $start/route_drc.rpt --report $dir/route_drc.rpt --label "eco4 route" || exit 1
  run wires_$round python3 flow/eco4/wires.py --routed $dir/routed_scratch.def --placed $dir/1_patch.def \
    --nets $dir/touched.txt --out $dir/wires.def || exit 1
  cat $logs/eco4_wires_$round.log
  run final_$round env TOUCHED=$dir/touched.txt WIRES_DEF=$dir/wires.def $openroad flow/eco4/final.tcl || exit 1
  grep -E "^eco4" $logs/eco4_final_$round.log
  run wiring_$round python3 flow/eco4/wires.py --routed $dir/wires.def --final $dir/final/tumen_btp.def \
    --nets $dir/touched.txt || exit 1
  cat $logs/eco4_wiring_$round.log
  # flow/eco3/check_drc.tcl serves both releases; its lines say eco3. The 1.3 database has
  # markers among its own nets that sign-off's rule deck passes: only new ones count.
  # The checker takes about 33 GB. Under make signoff, ECO4_CHECK_AFTER names the file that the
  # 1.3 sign-off writes when it and its own checks have ended, so that the two never share the
  # machine's memory (in r25 they did, and the kernel killed the checker).
  if [ -n "${ECO4_CHECK_AFTER:-}" ] && [ ! -e "$ECO4_CHECK_AFTER" ]; then
    echo "eco4 check_drc_$round: waits for $ECO4_CHECK_AFTER"
    while [ ! -e "$ECO4_CHECK_AFTER" ]; do sleep 15; done
  fi
  run check_drc_$round $openroad flow/eco3/check_drc.tcl || exit 1
  grep -E "^eco3 check_drc" $logs/eco4_check_drc_$round.log
  cp $dir/check_drc.rpt $dir/check_drc_$round.rpt
  if python3 flow/eco4/drc_new.py --start $start/check_drc.rpt --report $dir/check_drc.rpt --label "eco4 check_drc" \
      --nets $dir/touched.txt --avoid $dir/avoid.tsv > $logs/eco4_drc_new_$round.log 2>&1; then
    cat $logs/eco4_drc_new_$round.log
    break
  fi
  cat $logs/eco4_drc_new_$round.log
  grep -q "no routed net of the fix to move" $logs/eco4_drc_new_$round.log && exit 1
  [ $round = 3 ] && { echo "FAIL: three rounds leave new rule violations"; exit 1; }
done

cat $dir/final_report.txt
