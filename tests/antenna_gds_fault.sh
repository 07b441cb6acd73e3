#!/bin/bash
# The strict antenna check must mark a gate on a long Metal1 wire with no
# diode, and one whose diode joins the wire only through Metal2, and pass
# the same gate with its diode joined through Metal1
# usage: tests/antenna_gds_fault.sh [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/antenna_gds_fault}
rm -rf "$out"
mkdir -p "$out"
python3 tests/antenna_gds_cases.py "$out"

status=0
for case in bare:fail diode_m1:pass diode_m2:fail; do
  name=${case%%:*}
  expect=${case#*:}
  result=pass
  bash scripts/antenna_gds.sh --threads 2 --top "$name" "$out/$name.gds" "$out/$name" > "$out/$name.log" 2>&1 || result=fail
  if ! grep -qE '^ANTENNA (PASS|FAIL)$' "$out/$name.log" || grep -q 'deck did not run\|could not be read\|lacks' "$out/$name.log"; then
    echo "$name: the check did not run to a verdict"
    tail -n 5 "$out/$name.log"
    status=1
  elif [ "$result" = "$expect" ]; then
    echo "$name: $result as expected"
    grep -E '^  gate at' "$out/$name.log" || true
  else
    echo "$name: $result, expected $expect"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "ANTENNA FAULT TEST PASS"
else
  echo "ANTENNA FAULT TEST FAIL"
fi
exit $status
