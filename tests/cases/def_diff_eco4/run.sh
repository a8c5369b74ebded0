#!/bin/sh
# DEF comparison of a metal-only fix on its fixtures: good.def must pass and every other DEF must fail
set -u
cd "$(dirname "$0")/../../.."
folder=tests/cases/def_diff_eco4
out=${1:-build/tests/eco4/def_diff}
mkdir -p "$out"
status=0

rm -rf "$out/fresh"
python3 $folder/make_cases.py --out "$out/fresh" || exit 1
for name in $( (ls "$out/fresh"; ls $folder | grep -E '\.(def|tsv)$') | sort -u); do
  if ! cmp -s "$out/fresh/$name" "$folder/$name"; then
    echo "FAIL: $folder/$name differs from make_cases.py, regenerate it"
    status=1
  fi
done

# the start against itself with an empty plan, and a plan that names a net of neither DEF
: > "$out/empty_plan.tsv"
run() {
  case=$1
  shift
  python3 scripts/def_diff_eco4.py "$@" > "$out/$case.log" 2>&1
}
judge() {
  case=$1
  result=$2
  want=$3
  if [ "$want" = pass ]; then
    if [ $result -eq 0 ]; then
      echo "def_diff_eco4 passed its good input $case"
    else
      grep FAIL "$out/$case.log" | head -n 4
      echo "FAIL: def_diff_eco4 failed its good input $case"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "FAIL: def_diff_eco4 passed its bad input $case"
    status=1
  else
    grep FAIL "$out/$case.log" | grep -v 'def_diff: FAIL\|differences beyond' | head -n 1 | sed 's/^/  /'
    echo "def_diff_eco4 rejected its bad input $case, as expected"
  fi
}

run unchanged $folder/start.def $folder/start.def --plan "$out/empty_plan.tsv"
judge unchanged $? pass
run good $folder/start.def $folder/good.def --plan $folder/plan.tsv
judge good $? pass
for bad in net_rewired net_gained_pin cell_moved master_changed fill_removed cell_added net_added via_changed; do
  run $bad $folder/start.def $folder/$bad.def --plan $folder/plan.tsv
  judge $bad $? fail
done
run plan_net_missing $folder/start.def $folder/good.def --plan $folder/plan_missing.tsv
judge plan_net_missing $? fail
run fix_outside_plan $folder/start.def $folder/good.def --plan "$out/empty_plan.tsv"
judge fix_outside_plan $? fail
exit $status
