#!/bin/bash
# Four-state reset check in Icarus, on the RTL or on a netlist; on the RTL
# it also holds scan_out low
# usage: scripts/xcheck.sh [--rtl DIR] [--out DIR] [NETLIST.v|DATABASE.odb]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/scan/xcheck
design=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) design=$(realpath "$1"); shift ;;
  esac
done
mkdir -p "$out"
out=$(realpath "$out")
export TMPDIR=/tmp

# Design sources
if [ -z "$design" ]; then
  sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl")
elif [[ $design == *.odb ]]; then
  cat > "$out/write_netlist.tcl" <<TCL
read_db $design
write_verilog $out/netlist.v
TCL
  openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
  sources=$out/netlist.v
else
  sources=$design
fi

models=$(scripts/cell_models.sh "$out")

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck_tb.sv $models $sources \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
# the RTL's scan outputs are also held low (tests/xcheck_tb.sv)
plusargs=""
if [ -z "$design" ]; then
  plusargs=+rtl
fi
vvp -n "$out/xcheck.vvp" $plusargs > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log" && ! grep -q 'XCHECK FAIL' "$out/xcheck.log"
