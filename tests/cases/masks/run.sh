#!/bin/sh
# Mask list on generated GDS files: the dates-only copy and the added M2 wire (M2 allowed) must
# pass; the M2 wire with nothing allowed, a moved cell and a changed cell layout must fail
set -u
cd "$(dirname "$0")/../../.."
python=${PYTHON_EXE:-python3}
out=${1:-build/tests/eco4/masks}
mkdir -p "$out"
status=0
$python tests/cases/masks/make_cases.py --out "$out" || exit 1

check() {
  case=$1
  want=$2
  allowed=$3
  $python scripts/gds_layers.py "$out/reference.gds" "$out/$case.gds" --allowed "$allowed" > "$out/$case.$want.log" 2>&1
  result=$?
  if [ "$want" = pass ]; then
    if [ $result -eq 0 ]; then
      echo "gds_layers passed its good input $case (allowed: ${allowed:-none}): $(tail -n 1 "$out/$case.$want.log")"
    else
      grep FAIL "$out/$case.$want.log" | head -n 3
      echo "FAIL: gds_layers failed its good input $case"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "FAIL: gds_layers passed its bad input $case (allowed: ${allowed:-none})"
    status=1
  else
    grep FAIL "$out/$case.$want.log" | grep -v '^masks: FAIL' | head -n 2 | cut -c 1-150 | sed 's/^/  /'
    echo "gds_layers rejected its bad input $case (allowed: ${allowed:-none}), as expected"
  fi
}

check reference pass ""
check dates_only pass ""
check m2_added pass "M2"
check m2_added fail ""
check cell_moved fail "M2"
check cell_changed fail "M2"

# a moved cell must be named on base layers
for layer in Active Gate V0; do
  if ! grep -q "^FAIL: base layers differ: .*$layer drawing" "$out/cell_moved.fail.log" 2>/dev/null; then
    echo "FAIL: gds_layers did not name $layer as a base layer that the moved cell changes"
    status=1
  fi
done
exit $status
