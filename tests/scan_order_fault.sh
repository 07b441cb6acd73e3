#!/bin/bash
# scripts/scan_order.tcl must write the order of a database whose chains
# match the chain report, and refuse a report whose chain 3 is one flop
# longer than the database's
# usage: tests/scan_order_fault.sh DATABASE CHAIN_REPORT [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
odb=$(realpath "$1")
report=$(realpath "$2")
out=${3:-build/checks/scan_order_fault}
rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "SCAN ORDER FAULT TEST FAIL: $*"
  exit 1
}
run() {
  SCAN_ODB=$odb SCAN_REPORT=$1 SCAN_OUT=$2 SCAN_SOURCE=test \
    openroad -exit -no_init -threads 1 scripts/scan_order.tcl > "$3" 2>&1
}
run "$report" "$out/good.txt" "$out/good.log" || fail "the database's own report was refused: $(tail -n 2 "$out/good.log")"
awk '$1 == "3" && $2 ~ /^[0-9]+$/ { $2 = $2 + 1 } { print }' "$report" > "$out/bad.rpt"
if run "$out/bad.rpt" "$out/bad.txt" "$out/bad.log"; then
  fail "a report with chain 3 one flop longer was accepted"
fi
grep -q "scan order: chain 3 holds" "$out/bad.log" || fail "the refusal does not name chain 3: $(tail -n 2 "$out/bad.log")"
echo "SCAN ORDER FAULT TEST PASS: $(grep -c '^chain' "$out/good.txt") chains written, the wrong length refused"
