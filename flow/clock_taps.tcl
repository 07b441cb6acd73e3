# Pins lifted before the tree hung on taps, then timing repair on the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port budgets on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# A tap is the root net or any net that a tree buffer drives. It is listed
# with its driver's slow-corner arrival in ns.
proc tree_taps {root} {
  set taps {}
  set work [list $root]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
          if {$driver eq ""} {
            set driver $iterm
          }
        }
      }
    }
    if {$driver eq ""} continue
    lappend taps [list $net [pin_arrival $driver]]
  }
  return $taps
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc pin_arrival {iterm} {
  sta::worst_slack -max
  set pin [get_pins [$iterm getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $arrivals] {
    if {[dict exists $arrivals $clock slow]} {
      return [expr {[dict get $arrivals $clock slow] * 1e9}]
    }
  }
  return ""
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  set dbu [[$iterm getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

# The tap nearest the target arrival among those close to the pin. The
# search widens until a tap within 0.1 ns of the target turns up, and
# otherwise keeps the best one seen. A tap with eight loads is full, because
# the kit limits every net to a fanout of eight.
proc hang {iterm taps target} {
  lassign [pin_place $iterm] x y
  set best ""
  foreach radius {150 300 600 1200} {
    foreach tap $taps {
      lassign $tap net arrival
      if {$arrival eq "" || [net_loads $net] >= 8} continue
      if {[net_distance $net $x $y] > $radius} continue
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best ne "" && $best_miss <= 0.1} break
  }
  if {$best eq ""} {
    error "no clock tap for [$iterm getName]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  return $best
}

# distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set distance ""
  foreach iterm [$net getITerms] {
    lassign [pin_place $iterm] pin_x pin_y
    set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
    }
  }
  return $distance
}

# Lifted pins by role
set macro_pins {}
foreach lifted $::lifted_pins {
  lassign $lifted inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $root_name]
  switch -glob $pin_name {
    *_CLK { lappend macro_pins [list $iterm $root] }
    CLK { set divider_pin $iterm; set cap_root $root }
    A { set port_buffer_pin $iterm; set drain_root $root }
  }
}

# clk_drn divider
# The divider's clock arrives early enough that clk_drn reaches its
# registers at the mean clk_cap arrival. The delay from the divider's clock
# pin to the clk_drn registers is measured with the divider on a first tap.
# With both corners loaded, clk_drn reads about 0.5 ns early here, so judge
# the result in a session with one corner.
set cap_taps [tree_taps $cap_root]
hang $divider_pin $cap_taps 0.0
$port_buffer_pin connect $drain_root
estimate_parasitics -placement
set divider_delay [expr {[mean_arrival clk_drn] - [pin_arrival $divider_pin]}]
set divider_target [expr {[mean_arrival clk_cap] - $divider_delay}]
hang $divider_pin $cap_taps $divider_target
estimate_parasitics -placement
puts [format "clk_drn divider: %.3f ns from its clock pin to the clk_drn registers, tapped at %.3f ns for %.3f" \
  $divider_delay [pin_arrival $divider_pin] $divider_target]

# Macro clock pins
# Each macro is clocked 0.3 ns ahead of the mean register arrival of its
# clock, the middle of the 0.2 to 0.4 ns that eases hold at its inputs
# without costing the read path.
set drain_taps [tree_taps $drain_root]
set cap_mean [mean_arrival clk_cap]
set drain_mean [mean_arrival clk_drn]
foreach item $macro_pins {
  lassign $item iterm root
  if {[$root getName] eq [$drain_root getName]} {
    hang $iterm $drain_taps [expr {$drain_mean - 0.3}]
  } else {
    hang $iterm $cap_taps [expr {$cap_mean - 0.3}]
  }
}
estimate_parasitics -placement

# The wire and the macro's own load delay each pin behind its tap. A pin
# that lands outside the window is moved once, with its target corrected
# by that delay.
foreach item $macro_pins {
  lassign $item iterm root
  set taps $cap_taps
  set mean $cap_mean
  if {[$root getName] eq [$drain_root getName]} {
    set taps $drain_taps
    set mean $drain_mean
  }
  set arrival [pin_arrival $iterm]
  set lead [expr {$mean - $arrival}]
  if {$lead >= 0.2 && $lead <= 0.4} continue
  set tap_arrival ""
  foreach tap $taps {
    if {[[lindex $tap 0] getName] eq [[$iterm getNet] getName]} {
      set tap_arrival [lindex $tap 1]
    }
  }
  hang $iterm $taps [expr {$mean - 0.3 - ($arrival - $tap_arrival)}]
}
estimate_parasitics -placement

# Tap report
set cap_mean [mean_arrival clk_cap]
set drain_mean [mean_arrival clk_drn]
puts [format "mean register arrival at slow: clk_cap %.3f ns, clk_drn %.3f ns" $cap_mean $drain_mean]
foreach lifted $::lifted_pins {
  lassign $lifted inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  puts [format "  %-44s %-6s tap %-36s %.3f ns" $inst_name $pin_name [[$iterm getNet] getName] [pin_arrival $iterm]]
}

# Port budgets again, now against the final tree
source $::env(FLOW_SDC_FILE)

# Timing repair
# Setup passes are capped as after placement. Hold is repaired at both
# corners with a small margin, and the macro inputs take most of it.
repair_timing -setup -repair_tns 20 -max_passes 20 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
