# Hold repair in the shift mode, after the tree
# The flow times only the func SDC, where the functional inputs of the clk_reg
# and clk_ts registers are budgeted against their own trees. In shift the scan
# clock reaches those registers through the root muxes, so input and scan
# paths that hold in func can miss hold in shift. This session loads both
# corners and the shift SDC alone, repairs hold, and writes the stage
# 4_2_shift_hold. Setup in shift has over 16 ns of slack; func setup is read
# again at global route.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
puts "shift hold before repair: [format %.3f [sta::worst_slack -min]] ns"
source [file join [file dirname [info script]] sram_hold_margin.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift hold after repair: [format %.3f [sta::worst_slack -min]] ns"
puts "shift setup after repair: [format %.3f [sta::worst_slack -max]] ns"
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
