#!/bin/sh
# Spares check on its fixtures: good.tsv must pass and every other dump must fail
set -u
cd "$(dirname "$0")/../../.."
folder=tests/cases/spares
out=${1:-build/checks_eco3/cases/spares}
mkdir -p "$out"
status=0

# fixtures against a fresh run of their generator
rm -rf "$out/fresh"
python3 $folder/make_cases.py --out "$out/fresh" || exit 1
for name in $( (ls "$out/fresh"; ls $folder | grep -E '\.(tsv|txt)$') | sort -u); do
  if ! cmp -s "$out/fresh/$name" "$folder/$name"; then
    echo "FAIL: $folder/$name differs from make_cases.py's output, regenerate it"
    status=1
  fi
done

for dump in $folder/*.tsv; do
  case=$(basename "$dump" .tsv)
  chains=$folder/chains.txt
  if [ -f "$folder/${case}_chains.txt" ]; then chains=$folder/${case}_chains.txt; fi
  python3 scripts/spares_check.py --dump "$dump" --chains "$chains" --modules 6 --reach-um 20 > "$out/$case.log" 2>&1
  result=$?
  if [ "$case" = good ]; then
    if [ $result -eq 0 ]; then
      echo "$case: passed"
    else
      grep FAIL "$out/$case.log" | head -n 6
      echo "FAIL: $case: the good fixture failed"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "FAIL: $case: passed its bad input"
    status=1
  else
    grep FAIL "$out/$case.log" | grep -v '^spares: FAIL' | head -n 4
    echo "$case: rejected, as expected"
  fi
done

if [ $status -ne 0 ]; then
  echo "spares cases: FAIL"
  exit 1
fi
echo "spares cases: PASS"
