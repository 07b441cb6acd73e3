#!/bin/bash
# The scan flush must pass on the stitched database and fail on a planted fault
# usage: tests/scan_flush_fault.sh DATABASE.odb CHAIN_REPORT
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE.odb CHAIN_REPORT" >&2
  exit 2
fi
out=build/scan/flush_fault
mkdir -p "$out"
export SCAN_FAULT_DATABASE
SCAN_FAULT_DATABASE=$(realpath "$1")
report=$(realpath "$2")

status=0
for fault in none cut cross; do
  export SCAN_FAULT=$fault
  export SCAN_FAULT_NETLIST=$PWD/$out/$fault.v
  openroad -no_init -exit -threads 1 tests/scan_flush_fault.tcl > "$out/$fault.log" 2>&1
  grep '^fault:' "$out/$fault.log"
  if scripts/scan_flush.sh "$SCAN_FAULT_NETLIST" "$report" "$out/$fault" > "$out/$fault.flush.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep -E '^chain [0-9]+ length|^SCAN FLUSH' "$out/$fault.flush.log" | grep -v 'errors 0$' || true
  expected=fail
  if [ $fault = none ]; then
    expected=pass
  fi
  if [ $result = $expected ]; then
    echo "$fault: flush ${result}ed as expected"
  else
    echo "$fault: flush ${result}ed, expected to $expected"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "SCAN FLUSH FAULT TEST PASS"
else
  echo "SCAN FLUSH FAULT TEST FAIL"
fi
exit $status
