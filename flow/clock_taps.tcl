# Pins lifted before the tree hung on taps, then timing repair on the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port budgets on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Tree buffers over the kit's fanout limit
# The builder left three buffers driving more than eight pins in signoff-2:
# the clk_reg root (16), one clk_cap branch (14) and one gated branch (10).
# Each is cloned on its own input net, and the clones share its loads in
# local groups of at most eight, so the tree keeps its depth.
if {[info procs split_sinks] eq ""} {
  error "split_sinks from clock_sinks.tcl is not loaded"
}
proc split_tree_buffer {inst limit} {
  set block [$inst getBlock]
  set out [[$inst findITerm X] getNet]
  set in [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set groups [split_sinks $loads $limit]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
    set net [odb::dbNet_create $block "[$out getName]_split$index"]
    $net setSigType CLOCK
    [$clone findITerm A] connect $in
    [$clone findITerm X] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $clone setPlacementStatus PLACED
  }
  puts [format "tree buffer %s: %d loads split into %d groups" [$inst getName] [llength $loads] [llength $groups]]
  return $index
}
set split_clones 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]
      || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  incr split_clones [split_tree_buffer $inst 8]
}
puts "tree buffer clones: $split_clones"
global_connect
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
proc hang {iterm taps target {radii {150 300 600 1200}}} {
  lassign [pin_place $iterm] x y
  set best ""
  foreach radius $radii {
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

proc tap_arrival {taps net} {
  foreach tap $taps {
    if {[[lindex $tap 0] getName] eq [$net getName]} {
      return [lindex $tap 1]
    }
  }
  return ""
}

# A pin more than 150 um from its tap gets a buffer beside the tap. In the
# first trials the divider and the scan clock inputs hung straight on trunk
# nets with up to a millimetre of wire, which delayed every register below
# those nets by 0.3 ns.
proc buffer_tap {iterm name} {
  set net [$iterm getNet]
  lassign [pin_place $iterm] x y
  set nearest ""
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    lassign [pin_place $other] other_x other_y
    set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
      set place [list $other_x $other_y]
    }
  }
  if {$nearest eq "" || $nearest <= 150} {
    return ""
  }
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  $buffered_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $iterm disconnect
  $iterm connect $buffered_net
  $buffer setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  return [$buffer findITerm A]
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
set scan_pins {}
foreach lifted $::lifted_pins {
  lassign $lifted inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $root_name]
  switch -glob $pin_name {
    *_CLK { lappend macro_pins [list $iterm $root] }
    CLK { set divider_pin $iterm; set cap_root $root }
    A { set port_buffer_pin $iterm; set drain_root $root }
    A1 { lappend scan_pins $iterm }
  }
}

# Late leaves
# A leaf driver is a tree buffer that drives registers, or a clock gate.
# Each one whose registers land more than 0.2 ns after the target is moved
# once to an earlier tap within 200 um. Early leaves stay where they are, and
# so does a late one without such a tap, because a long wire or a full trunk
# net would cost more than it corrects.
proc first_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      return [first_register [$output getNet]]
    }
  }
  return ""
}

proc pull_late_leaves {taps target} {
  set leaves {}
  foreach tap $taps {
    lassign $tap net tap_arrival
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        set register [first_register [[$inst findITerm GCLK] getNet]]
      } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        set output_net [[$inst findITerm X] getNet]
        set register [first_register $output_net]
        if {$register eq "" || [$register getNet] ne $output_net} continue
      } else {
        continue
      }
      if {$register eq ""} continue
      lappend leaves [list $iterm [pin_arrival $register] $tap_arrival]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf iterm arrival tap_arrival
    set late [expr {$arrival - $target}]
    if {$late <= 0.2} continue
    if {![catch {hang $iterm $taps [expr {$tap_arrival - $late}] {100 200}}]} {
      incr moved
    }
  }
  estimate_parasitics -placement
  return [list $moved [llength $leaves]]
}

# The registers in the far corner of the east arm land up to 0.3 ns after
# the clk_cap mean.
set cap_mean [mean_arrival clk_cap]
lassign [pull_late_leaves [tree_taps $cap_root] $cap_mean] moved leaves
puts [format "clk_cap late leaves: %d of %d moved, mean %.3f ns before and %.3f ns after" \
  $moved $leaves $cap_mean [mean_arrival clk_cap]]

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
buffer_tap $divider_pin clock_tap_buffer_divider
estimate_parasitics -placement
puts [format "clk_drn divider: %.3f ns from its clock pin to the clk_drn registers, tapped at %.3f ns for %.3f" \
  $divider_delay [pin_arrival $divider_pin] $divider_target]

# The earliest clk_cap tap within reach of the divider still leaves clk_drn
# about 0.7 ns after the clk_cap mean at slow, mostly because the builder pads the
# ungated clk_drn registers (the FIFO pointers that cross to clk_cap) to
# the depth of the gated output stage. Its late leaves are pulled toward
# the clk_cap mean.
# The fast corner's latency up to the divider is the one that this session
# gives clk_drn, so the target is moved by the difference at the divider.
set divider_arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$divider_pin getName]] vertices] 0] rise]
set divider_corners [dict get $divider_arrivals clk_cap]
set corner_bias [expr {([dict get $divider_corners slow] - [dict get $divider_corners fast]) * 1e9}]
lassign [pull_late_leaves [tree_taps $drain_root] [expr {[mean_arrival clk_cap] - $corner_bias}]] moved leaves
puts [format "clk_drn late leaves: %d of %d moved, mean %.3f ns here and about %.3f ns at slow alone" \
  $moved $leaves [mean_arrival clk_drn] [expr {[mean_arrival clk_drn] + $corner_bias}]]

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
  hang $iterm $taps [expr {$mean - 0.3 - ($arrival - [tap_arrival $taps [$iterm getNet]])}]
}
estimate_parasitics -placement

# Scan clock inputs of the root muxes
# In the shift mode each mux should bring its tree to the mean clk_cap
# arrival. The scan input is disabled in the functional mode, so the tree
# is measured from the mux output at this corner, and the pin is moved once
# more for its own wire. The mux arc itself (about 0.15 ns at slow) is left
# over, inside the skew window.
array set mux_clock {
  u_clocks.u_drn_mux.u_cell clk_drn
  u_clocks.u_ts_mux.u_cell clk_ts
  u_clocks.u_reg_mux.u_cell clk_reg
}
set cap_mean [mean_arrival clk_cap]
foreach iterm $scan_pins {
  set mux [$iterm getInst]
  set behind [expr {[mean_arrival $mux_clock([$mux getName])] - [pin_arrival [$mux findITerm X]]}]
  hang $iterm $cap_taps [expr {$cap_mean - $behind}]
  estimate_parasitics -placement
  set wire [expr {[pin_arrival $iterm] - [tap_arrival $cap_taps [$iterm getNet]]}]
  set goal [expr {$cap_mean - $behind}]
  hang $iterm $cap_taps [expr {$goal - $wire}]
  set buffer_input [buffer_tap $iterm clock_tap_buffer_[lindex [split [$mux getName] .] 1]]
  set late [expr {[pin_arrival $iterm] - $goal}]
  if {$buffer_input ne "" && $late > 0.1} {
    hang $buffer_input $cap_taps [expr {[pin_arrival $buffer_input] - $late}]
    estimate_parasitics -placement
  }
  puts [format "%s scan clock: %.3f ns through its tree, tapped at %.3f ns" \
    [$mux getName] $behind [pin_arrival $iterm]]
}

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
# The parasitics are estimated again after the tap edits, because repair
# stopped with EST-0104 (inconsistent parasitics state) without it.
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Electrical repair
# The gate clones of clock_sinks.tcl share their enable and scan enable nets
# with the original gate, and no repair ran after them: in signoff-2 one
# enable net drove 32 pins with a slew of 7.5 ns at slow. The worst setup
# path there (-3.9 ns) ran through two gates with slews of 3.8 and 4.9 ns,
# so repair_design runs on every net before timing repair.
repair_design
estimate_parasitics -placement

# Timing repair
# Setup passes are capped as after placement, and setup is repaired to
# 0.1 ns, because the allocator paths read 0.07 ns worse at global route
# (run A at 2,000 um). Hold is repaired at both corners with
# HOLD_SLACK_MARGIN.
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -max_passes 20 -skip_last_gasp
source [file join [file dirname [info script]] sram_hold_margin.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
