#!/bin/bash
# The four-state check must pass on the RTL and fail on each of two copies:
# one whose ingress stop register has lost its reset, and one whose scan
# outputs are tied high where the RTL ties them low
# usage: tests/xcheck_fault.sh [RTL_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

source_rtl=${1:-rtl}
out=${2:-build/scan/xcheck_fault}
rm -rf "$out"
mkdir -p "$out"

# plant FILE SED_EXPRESSION NAME: a copy of the RTL with one edit
plant() {
  local file=$1 expression=$2 name=$3
  cp -r "$source_rtl" "$out/$name"
  sed -i "$expression" "$out/$name/$file"
  if diff -q "$source_rtl/$file" "$out/$name/$file" > /dev/null; then
    echo "XCHECK FAULT TEST FAIL: the edit for $name found nothing in $file"
    exit 1
  fi
}
plant fca_ingress.sv "/^ *stop <= 1'b0;$/d" stop_reset
plant hornshark_fca.sv "s/^\( *assign scan_out = \)'0;$/\1'1;/" scan_out_high

status=0
if scripts/xcheck.sh --rtl "$source_rtl" --out "$out/clean" > "$out/clean.log" 2>&1; then
  echo "clean RTL: xcheck passed as expected"
else
  echo "clean RTL: xcheck failed, expected to pass"
  tail -n 5 "$out/clean.log"
  status=1
fi
for name in stop_reset scan_out_high; do
  if scripts/xcheck.sh --rtl "$out/$name" --out "$out/$name.run" > "$out/$name.log" 2>&1; then
    echo "$name: xcheck passed, expected to fail"
    status=1
  elif grep -q '^XCHECK FAIL$' "$out/$name.log"; then
    grep -E ' at [0-9.]+ ns$' "$out/$name.log" | head -n 3 || true
    echo "$name: xcheck failed as expected"
  else
    echo "$name: xcheck did not run to a verdict"
    tail -n 5 "$out/$name.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "XCHECK FAULT TEST PASS"
else
  echo "XCHECK FAULT TEST FAIL"
fi
exit $status
