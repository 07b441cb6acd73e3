#!/bin/bash
# Simulation models of the kit cells and macros; prints the files to compile
# usage: scripts/cell_models.sh OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow directory}"
: "${PDK_ROOT:?PDK_ROOT must name the PDK directory}"
mkdir -p "$1"
out=$(realpath "$1")
export TMPDIR=/tmp

# Standard cells come from the Liberty functions, which give every flop a
# nonblocking update, so a zero-delay clock tree never races the data. The
# kit's own Verilog models lose bits behind such a tree in Icarus. The clock
# gate has no function in the Liberty and has its own model under tests/.
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out/cells.v" > /dev/null

# The macros use the kit's models, compiled with FUNCTIONAL defined.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "$out/cells.v"
echo "$PWD/tests/sg13g2_slgcp_1.v"
echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
