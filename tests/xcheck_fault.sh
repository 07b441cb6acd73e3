#!/bin/bash
# The four-state check must pass on the RTL and fail on a copy whose ingress
# stop register has lost its reset
# usage: tests/xcheck_fault.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

source_rtl=${1:-rtl}
out=build/scan/xcheck_fault
rm -rf "$out"
mkdir -p "$out"
cp -r "$source_rtl" "$out/rtl"
sed -i "/^ *stop <= 1'b0;$/d" "$out/rtl/fca_ingress.sv"
if diff -q "$source_rtl/fca_ingress.sv" "$out/rtl/fca_ingress.sv" > /dev/null; then
  echo "XCHECK FAULT TEST FAIL: the stop reset was not found in fca_ingress.sv"
  exit 1
fi

status=0
if scripts/xcheck.sh --rtl "$source_rtl" --out "$out/clean" > "$out/clean.log" 2>&1; then
  echo "clean RTL: xcheck passed as expected"
else
  echo "clean RTL: xcheck failed, expected to pass"
  status=1
fi
if scripts/xcheck.sh --rtl "$out/rtl" --out "$out/planted" > "$out/planted.log" 2>&1; then
  echo "stop reset removed: xcheck passed, expected to fail"
  status=1
else
  grep -E ' at [0-9.]+ ns$' "$out/planted.log" || true
  echo "stop reset removed: xcheck failed as expected"
fi

if [ $status -eq 0 ]; then
  echo "XCHECK FAULT TEST PASS"
else
  echo "XCHECK FAULT TEST FAIL"
fi
exit $status
