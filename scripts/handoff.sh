#!/bin/bash
# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC
# usage: scripts/handoff.sh RESULTS_DIR OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

results=$(realpath "$1")
out=$(mkdir -p "$2" && realpath "$2")
odb=$results/6_final.odb
gds=$results/6_final.gds
for file in "$odb" "$gds"; do
  [ -f "$file" ] || { echo "HANDOFF FAIL: $file is missing" >&2; exit 1; }
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

# one corner per session, so that no view takes another corner's delays
for corner in slow typ fast; do
  libs="$cells/sg13g2_stdcell_${cell_corner[$corner]}.lib"
  for sram in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs="$libs $srams/${sram}_${sram_corner[$corner]}.lib"
  done
  HANDOFF_CORNER=$corner HANDOFF_OUT=$out HANDOFF_ODB=$odb HANDOFF_LIBS=$libs \
    HANDOFF_SDC=flow/hornshark_fca.sdc HANDOFF_RCX_RULES=$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules \
    openroad -exit -no_init -threads 4 flow/handoff.tcl > "$out/handoff_$corner.log" 2>&1 \
    || { tail -n 20 "$out/handoff_$corner.log"; echo "HANDOFF FAIL: corner $corner"; exit 1; }
done

cp "$gds" "$out/hornshark_fca.gds"
cp flow/hornshark_fca.sdc "$out/hornshark_fca_func.sdc"
cp flow/hornshark_fca_shift.sdc "$out/hornshark_fca_shift.sdc"

for view in hornshark_fca.gds hornshark_fca.lef hornshark_fca.v hornshark_fca_func.sdc hornshark_fca_shift.sdc \
  hornshark_fca_slow.lib hornshark_fca_typ.lib hornshark_fca_fast.lib \
  hornshark_fca_slow.spef hornshark_fca_typ.spef hornshark_fca_fast.spef; do
  [ -s "$out/$view" ] || { echo "HANDOFF FAIL: $view was not written"; exit 1; }
done
echo "HANDOFF PASS: views in $out"
