#!/bin/bash
# The abstract check must pass on the built LEF and fail on a copy with the
# faults of tests/cases/abstract_faults.lef planted in it
# usage: tests/check_lef_fault.sh LEF ODB [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

lef=$1
odb=$2
out=${3:-build/checks/lef_fault}
case=tests/cases/abstract_faults.lef
mkdir -p "$out"

# Planted copy
# The case's pin replaces the LEF's pin of that name, and its obstructions
# join the LEF's.
pin=$(awk '$1 == "PIN" { print $2; exit }' "$case")
awk -v pin="$pin" -v case="$case" '
  BEGIN {
    while ((getline line < case) > 0) {
      if (line ~ /^ *#/) continue
      if (line ~ /^  OBS/) { section = "obs"; continue }
      if (section == "obs" && line ~ /^  END/) { section = ""; continue }
      if (section == "obs") obs = obs line "\n"; else if (line != "") pins = pins line "\n"
    }
  }
  $1 == "PIN" && $2 == pin { skip = 1 }
  skip { if ($1 == "END" && $2 == pin) skip = 0; next }
  /^  OBS$/ { printf "%s", pins; print; printf "%s", obs; next }
  { print }
' "$lef" > "$out/planted.lef"
if ! grep -q "RECT 10.000 10.000 900.000 900.000" "$out/planted.lef"; then
  echo "LEF FAULT TEST FAIL: the faults were not planted"
  exit 1
fi

check() {
  CHECK_LEF=$1 CHECK_ODB=$odb openroad -exit -no_init scripts/check_lef.tcl
}

status=0
if check "$lef" > "$out/clean.log" 2>&1 && grep -q 'LEF CHECK PASS' "$out/clean.log"; then
  echo "built LEF: check passed as expected"
else
  tail -n 20 "$out/clean.log"
  echo "built LEF: check failed, expected to pass"
  status=1
fi

if check "$out/planted.lef" > "$out/planted.log" 2>&1; then
  echo "planted LEF: check passed, expected to fail"
  status=1
else
  grep '^FAIL' "$out/planted.log" || true
  for expected in "pin $pin is on the south edge" "over the notch" "obstructions on TopMetal2"; do
    if ! grep -qF "$expected" "$out/planted.log"; then
      echo "planted LEF: no fault reported for '$expected'"
      status=1
    fi
  done
  echo "planted LEF: check failed as expected"
fi

if [ $status -eq 0 ]; then
  echo "LEF FAULT TEST PASS"
else
  echo "LEF FAULT TEST FAIL"
fi
exit $status
