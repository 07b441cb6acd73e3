#!/bin/bash
# Scan flush: shift a pattern through every chain of a placed or final netlist
# usage: scripts/scan_flush.sh NETLIST.v|DATABASE.odb CHAIN_REPORT [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST.v|DATABASE.odb CHAIN_REPORT [OUT_DIR]" >&2
  exit 2
fi
design=$(realpath "$1")
report=$(realpath "$2")
out=${3:-build/scan/flush}
mkdir -p "$out"
out=$(realpath "$out")
export TMPDIR=/tmp

# Netlist
if [[ $design == *.odb ]]; then
  netlist=$out/netlist.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $design
write_verilog $netlist
EOF
  openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
else
  netlist=$design
fi

# Cell and macro models
models=$(scripts/cell_models.sh "$out")

# Chains
lengths=$(awk '$1 ~ /^[0-9]+$/ && NF >= 2 { printf "+length%s=%s ", $1, $2 }' "$report")
chains=$(awk '$1 ~ /^[0-9]+$/ && NF >= 2 { n++ } END { print n + 0 }' "$report")
stitched=$(awk '$1 ~ /^[0-9]+$/ && NF >= 2 { s += $2 } END { print s + 0 }' "$report")
if [ "$chains" -ne 8 ]; then
  echo "SCAN FLUSH FAIL: $report lists $chains chains, not 8"
  exit 1
fi

# Every scan flop of the netlist must sit in some chain.
flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s' "$netlist" || true)
if [ "$flops" -ne "$stitched" ]; then
  echo "SCAN FLUSH FAIL: the netlist has $flops scan flops and the chains hold $stitched"
  exit 1
fi

# Shift
iverilog -g2012 -DFUNCTIONAL -o "$out/flush.vvp" -s scan_flush_tb \
  tests/scan_flush_tb.sv $models "$netlist" \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "SCAN FLUSH FAIL: compile"; exit 1; }
vvp -n "$out/flush.vvp" $lengths > "$out/flush.log" 2>&1 || true
cat "$out/flush.log"
grep -q '^SCAN FLUSH PASS$' "$out/flush.log" && ! grep -q 'SCAN FLUSH FAIL' "$out/flush.log"
