#!/bin/bash
# The forced register port runs must pass on the RTL and fail on a copy that
# carries release 1.3's register port
# usage: tests/reg_port_force_fault.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

source_rtl=${1:-rtl}
out=build/regport/force_fault
rm -rf "$out"
mkdir -p "$out"
cp -r "$source_rtl" "$out/rtl"
if ! patch -s --batch --forward -d "$out" -p1 < tests/faults/reg_port_release_1_3.patch > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "REG PORT FORCE FAULT TEST FAIL: release 1.3's port does not apply to $source_rtl"
  exit 1
fi

status=0
if tests/reg_port_force.sh --rtl "$source_rtl" --out "$out/clean" > "$out/clean.log" 2>&1; then
  echo "clean RTL: the forced runs passed as expected"
else
  grep -E '^FAIL |^REG PORT FORCE' "$out/clean.log" || tail -n 20 "$out/clean.log"
  echo "clean RTL: the forced runs failed, expected to pass"
  status=1
fi
if tests/reg_port_force.sh --rtl "$out/rtl" --out "$out/release_1_3" > "$out/release_1_3.log" 2>&1; then
  echo "release 1.3 port: the forced runs passed, expected to fail"
  status=1
elif grep -q '^REG PORT FORCE FAIL: compile' "$out/release_1_3.log"; then
  tail -n 20 "$out/release_1_3.log"
  echo "release 1.3 port: the runs did not compile"
  status=1
else
  grep -E '^FAIL |^REG PORT FORCE' "$out/release_1_3.log" || true
  echo "release 1.3 port: the forced runs failed as expected"
fi

if [ $status -eq 0 ]; then
  echo "REG PORT FORCE FAULT TEST PASS"
else
  echo "REG PORT FORCE FAULT TEST FAIL"
fi
exit $status
