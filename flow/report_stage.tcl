# Slack, clock arrivals and hold buffers of one stage, in one mode at one corner
# Only one corner is loaded, as sign-off does, because a generated clock's
# latency mixes the corners in a session that holds several.

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(MODE_SDC)
# From global route on, the stage's own estimates (flow/global_route_setup.tcl)
if {[string match 5_* $stage]} {
  set ::hornshark_wire_scale $::env(WIRE_SCALE)
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set prefix $::env(REPORTS_DIR)/${stage}_${mode}_$corner
set report [open $prefix.txt w]

# Slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts $report [format "%s %s %s setup_wns %.3f setup_tns %.1f hold_wns %.3f hold_tns %.2f" \
  $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > ${prefix}_hold.rpt

# Clock arrivals
# Registers and macro clock pins are measured apart, each at the mean of
# its early and late arrival. Skew is the spread over both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
set arrivals [::clock_arrival::latencies {}]

# The clk_drn divider is a clk_cap register on an early tap, and no sink
# of the tree.
set divider ""
foreach iterm [[$block findNet u_clocks.drn_divider] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [[$iterm getInst] getName]
  }
}
puts $report [format "%-12s %6s %7s %7s %7s %6s %8s %8s %7s" \
  clock sinks min_ns mean_ns max_ns macros macro_min macro_max skew_ns]
dict for {clock pins} $arrivals {
  set registers {}
  set macros {}
  dict for {pin corners} $pins {
    if {[get_full_name [$pin instance]] eq [string map {\\ {}} $divider]} continue
    set time [expr {[lindex [dict values $corners] 0] * 1e9}]
    if {[[[$pin instance] cell] name] in $macro_masters} {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  if {[llength $registers] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set all [concat $registers $macros]
  set macro_min [expr {[llength $macros] ? [format %.3f [tcl::mathfunc::min {*}$macros]] : "-"}]
  set macro_max [expr {[llength $macros] ? [format %.3f [tcl::mathfunc::max {*}$macros]] : "-"}]
  puts $report [format "%-12s %6d %7.3f %7.3f %7.3f %6d %8s %8s %7.3f" $clock [llength $registers] \
    [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers] [llength $macros] \
    $macro_min $macro_max [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Hold buffers
# repair_timing names its hold cells hold<n>, and delay cells serve hold
# alone, so both count. Their area is compared with the standard cells,
# fill and macros left out.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts $report [format "hold_cells %d hold_area_um2 %.0f cell_area_um2 %.0f hold_pct %.2f" \
  $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
puts [exec cat $prefix.txt]
