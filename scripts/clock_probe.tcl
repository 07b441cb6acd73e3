# Clock-net probe: arrival and slew at slow, func mode, at every pin of every
# clock net of one database, under one parasitics model. One corner only, as
# sign-off reads it. Summarise the table with scripts/clock_probe.py.
#
# env: PROBE_ODB      database
#      PROBE_RC       placement (the platform's estimates, as the tree stage
#                     reads them), global_routing (the global-route stage's
#                     estimates, flow/layer_rc.tcl with WIRE_SCALE) or spef
#      PROBE_SPEF     SPEF for PROBE_RC=spef
#      PROBE_OUT      table: clock net pin direction x_um y_um arrival_ns slew_ns master
#      SLOW_LIBS      slow Liberty files (scripts/corner_libs.sh slow)
#      WIRE_SCALE     for global_routing
# usage: openroad -exit -no_init scripts/clock_probe.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
source $root/flow/hornshark_fca.sdc
switch $::env(PROBE_RC) {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  global_routing {
    set ::hornshark_wire_scale $::env(WIRE_SCALE)
    source $root/flow/layer_rc.tcl
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(PROBE_SPEF)
  }
  default {
    error "PROBE_RC must be placement, global_routing or spef"
  }
}
sta::worst_slack -max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PROBE_OUT) w]
set rows 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time ""
    foreach clock [dict keys $arrivals] {
      if {[dict exists $arrivals $clock slow]} {
        set time [expr {[dict get $arrivals $clock slow] * 1e9}]
        break
      }
    }
    if {$time eq ""} continue
    set box [$iterm getBBox]
    puts $out [format "%s %s %s %s %.1f %.1f %.4f %.4f %s" $clock [$net getName] [get_full_name $pin] \
      [expr {[$iterm isOutputSignal] ? "out" : "in"}] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      $time [get_property $pin slew_max_rise] [[[$iterm getInst] getMaster] getName]]
    incr rows
  }
}
close $out
if {$rows == 0} {
  error "clock probe: no clock pin with an arrival"
}
puts "clock probe: $rows pins in $::env(PROBE_OUT)"
