#!/bin/bash
# flow/layer_rc.tcl must load the platform's wire values and the technology
# LEF's via resistance, scale the estimated wires when a session asks, and
# stop on a platform file line that it cannot read
# and on a via without a resistance in the LEF
# usage: tests/layer_rc_fault.sh [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
out=${1:-build/checks/layer_rc_fault}
rm -rf "$out"
mkdir -p "$out/platform"
out=$(realpath "$out")

platform=$FLOW_HOME/platforms/ihp-sg13g2
lef=$platform/lef/sg13g2_tech.lef
cat > "$out/load.tcl" <<TCL
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_lef $lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $out/one_buffer.v
link_design one_buffer
if {[info exists ::env(WIRE_SCALE)]} {
  set ::hornshark_wire_scale \$::env(WIRE_SCALE)
}
source $root/flow/layer_rc.tcl
report_layer_rc -corner slow
TCL

# set_layer_rc wants a linked design
cat > "$out/one_buffer.v" <<V
module one_buffer (input a, output y);
  sg13g2_buf_1 u_buffer (.A(a), .X(y));
endmodule
V

# Planted faults: a line of another form in a copy of the platform's file,
# and Via2 without its RESISTANCE in a copy of the technology LEF
cp "$platform/setRC.tcl" "$out/platform/setRC.tcl"
echo "set_layer_rc -layer Metal2 -capacitance 1.0E-04" >> "$out/platform/setRC.tcl"
awk '/^LAYER Via2$/{in2=1} in2 && /RESISTANCE/{in2=0; next} /^END Via2/{in2=0} {print}' "$lef" > "$out/no_via2.lef"
if grep -A12 '^LAYER Via2$' "$out/no_via2.lef" | grep -q RESISTANCE; then
  echo "LAYER_RC FAULT TEST FAIL: the Via2 resistance was not removed"
  exit 1
fi

run() {
  local name=$1
  shift
  env CORNERS="slow fast" PLATFORM_DIR="$platform" TECH_LEF="$lef" "$@" \
    openroad -exit -no_init -threads 1 "$out/load.tcl" > "$out/$name.log" 2>&1
}

status=0
if run clean && grep -q "^layer_rc: wire capacitance per corner slow x1.12, fast x0.88; estimated wires x1.0; cut resistance" "$out/clean.log" \
   && grep -qE "^ +Via2 \| +2\.00e-02" "$out/clean.log" \
   && grep -qE "^ +Metal2 \| +2\.54e-03 \| +1\.89e-04" "$out/clean.log"; then
  echo "platform and LEF as installed: loaded, Via2 at 20 ohm"
else
  echo "platform and LEF as installed: failed, expected to load (see $out/clean.log)"
  status=1
fi
# The routed ECO's scale of estimated wires: Metal2 at 1.2 times both values
if run scaled WIRE_SCALE=1.2 && grep -q "estimated wires x1.2;" "$out/scaled.log" \
   && grep -qE "^ +Metal2 \| +3\.04e-03 \| +2\.27e-04" "$out/scaled.log"; then
  echo "estimated wires at 1.2: Metal2 scaled"
else
  echo "estimated wires at 1.2: not scaled as expected (see $out/scaled.log)"
  status=1
fi
if run line PLATFORM_DIR="$out/platform"; then
  echo "unread platform line: loaded, expected to stop"
  status=1
else
  grep -o "layer_rc: unread line.*" "$out/line.log" | head -1
  echo "unread platform line: stopped as expected"
fi
if run via TECH_LEF="$out/no_via2.lef"; then
  echo "Via2 without resistance: loaded, expected to stop"
  status=1
else
  grep -o "layer_rc: no RESISTANCE.*" "$out/via.log" | head -1
  echo "Via2 without resistance: stopped as expected"
fi

if [ $status -eq 0 ]; then
  echo "LAYER_RC FAULT TEST PASS"
else
  echo "LAYER_RC FAULT TEST FAIL"
fi
exit $status
