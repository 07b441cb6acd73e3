#!/bin/bash
# Register port runs in Icarus that force the port's internal state
# usage: tests/reg_port_force.sh [--rtl DIR] [--out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/regport/force
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"
out=$(realpath "$out")
export TMPDIR=/tmp

# Design sources
sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl")
models=$(scripts/cell_models.sh "$out")

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/reg_port_force.vvp" -s reg_port_force_tb \
  tests/reg_port_force_tb.sv $models $sources \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "REG PORT FORCE FAIL: compile"; exit 1; }

# One simulation per run, so every power-up starts from time 0
runs=(
  "+case=split_write"
  "+case=split_read"
  "+case=power_up +edge=1"
  "+case=power_up +edge=3"
  "+case=power_up +edge=5"
  "+case=power_up +edge=8"
)
failed=()
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '__').log
  status=0
  # shellcheck disable=SC2086
  timeout 60 vvp -n "$out/reg_port_force.vvp" $run > "$log" 2>&1 || status=$?
  grep -E '^(FAIL|PASS) |: reg_ack rose at ' "$log" || true
  if [ $status -eq 124 ]; then
    echo "$run: time-out"
    failed+=("$run")
  elif [ $status -ne 0 ] || grep -q '^FAIL ' "$log"; then
    failed+=("$run")
  elif [ "$(grep -c '^PASS ' "$log")" -ne 1 ]; then
    echo "$run: no PASS line"
    failed+=("$run")
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "REG PORT FORCE PASS"
else
  echo "REG PORT FORCE FAIL: ${failed[*]}"
  exit 1
fi
