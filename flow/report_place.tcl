# Placed slack in one mode, and the utilization of the free L

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_$::env(MODE).txt w]
foreach corner {slow fast} {
  set setup_slack [sta::worst_slack -corner $corner -max]
  set hold_slack [sta::worst_slack -corner $corner -min]
  set setup_tns [sta::total_negative_slack -corner $corner -max]
  puts $report [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" \
    $::env(MODE) $corner $setup_slack $setup_tns $hold_slack]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/3_place_$::env(MODE)_setup.rpt
report_checks -path_delay min -corner fast -digits 3 > $::env(REPORTS_DIR)/3_place_$::env(MODE)_hold.rpt

# Utilization
# Standard cells over the core rows that the macro halos leave free, which
# is the area inside the L less macros and halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
puts $report [format "cells %d cell_area_um2 %.0f free_row_area_um2 %.0f utilization_pct %.1f" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_$::env(MODE).txt]
