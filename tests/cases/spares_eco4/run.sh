#!/bin/sh
# Spares check with a claimed-spare list on its fixtures: good.tsv must pass and every other dump must fail
set -u
cd "$(dirname "$0")/../../.."
folder=tests/cases/spares_eco4
out=${1:-build/tests/eco4/spares}
mkdir -p "$out"
status=0

# fixtures against a fresh run of their generator
rm -rf "$out/fresh"
python3 tests/cases/spares/make_cases.py --claimed --out "$out/fresh" || exit 1
for name in $( (ls "$out/fresh"; ls $folder | grep -E '\.(tsv|txt)$') | sort -u); do
  if ! cmp -s "$out/fresh/$name" "$folder/$name"; then
    echo "FAIL: $folder/$name differs from make_cases.py --claimed, regenerate it"
    status=1
  fi
done

for dump in $folder/*.tsv; do
  case=$(basename "$dump" .tsv)
  [ "$case" = claimed ] && continue
  python3 scripts/spares_check.py --dump "$dump" --chains tests/cases/spares/chains.txt --modules 6 --reach-um none \
    --claimed $folder/claimed.tsv > "$out/$case.log" 2>&1
  result=$?
  if [ "$case" = good ]; then
    if [ $result -eq 0 ]; then
      echo "spares_check --claimed passed its good input $case"
    else
      grep FAIL "$out/$case.log" | head -n 6
      echo "FAIL: spares_check --claimed failed its good input $case"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "FAIL: spares_check --claimed passed its bad input $case"
    status=1
  else
    grep FAIL "$out/$case.log" | grep -v '^spares: FAIL' | head -n 2 | sed 's/^/  /'
    echo "spares_check --claimed rejected its bad input $case, as expected"
  fi
done
exit $status
