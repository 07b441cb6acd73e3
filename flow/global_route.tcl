# Congestion of the global route, while the router still holds its grid
# The heat map is dumped per layer for the north arm figure, and drawn once
# for the whole die. This hook runs before the stage writes its database,
# so a failed picture is reported and the stage goes on.

set ::congestion_prefix $::env(REPORTS_DIR)/5_1_grt_congestion
set failed [catch {gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::dump_heatmap Routing ${::congestion_prefix}_$layer.csv
  }
  gui::set_heatmap Routing Layer All
  save_image -resolution 2.0 $::congestion_prefix.png
} false} message]
if {$failed} {
  puts "congestion picture failed: $message"
  return
}

# North arm
# Usage of each layer in the gcells of the upper-left quarter, where the
# banks 4 to 7 channels run down into the hub.
set half [expr {$::env(FLOORPLAN_BOX) / 2.0}]
set summary [open ${::congestion_prefix}_north_arm.txt w]
puts $summary [format "%-7s %7s %9s %9s %9s" layer gcells mean_pct max_pct over_100]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set cells 0
  set total 0.0
  set peak 0.0
  set over 0
  set csv [open ${::congestion_prefix}_$layer.csv]
  foreach line [split [read $csv] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] < 5 || ![string is double -strict [lindex $fields 4]]} continue
    lassign $fields x0 y0 x1 y1 value
    if {$x1 > $half || $y0 < $half} continue
    incr cells
    set total [expr {$total + $value}]
    set peak [expr {max($peak, $value)}]
    if {$value > 100.0} {
      incr over
    }
  }
  close $csv
  puts $summary [format "%-7s %7d %9.1f %9.1f %9d" $layer $cells \
    [expr {$cells ? $total / $cells : 0.0}] $peak $over]
}
close $summary
puts [exec cat ${::congestion_prefix}_north_arm.txt]
