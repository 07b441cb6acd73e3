# Liberty files of one corner, standard cells and SRAM macros, for the hand-off scripts
# usage: source scripts/corner_libs.sh; corner_libs slow|typ|fast

corner_libs() {
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  local -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
  local -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
  local libs="$cells/sg13g2_stdcell_${cell_corner[$1]}.lib"
  local sram
  for sram in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs="$libs $srams/${sram}_${sram_corner[$1]}.lib"
  done
  for lib in $libs; do
    [ -f "$lib" ] || { echo "missing Liberty file $lib" >&2; return 1; }
  done
  echo "$libs"
}
