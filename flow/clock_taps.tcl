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
# Clock nets at and below a cell's output, through buffers, inverters and
# clock gates
proc fanout_nets {inst} {
  set nets [dict create]
  set work {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$load getMaster] getName]]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc hang {iterm taps target {radii {150 300 600 1200}}} {
  lassign [pin_place $iterm] x y
  set best ""
  # Never a tap at or below the pin's own cell, which would close a loop. A
  # level-6 tree buffer that also drives a register counts as a leaf, and
  # in release 1.3.1's tree one was hung on a leaf net below itself.
  set below [fanout_nets [$iterm getInst]]
  foreach radius $radii {
    foreach tap $taps {
      lassign $tap net arrival
      if {$arrival eq "" || [net_loads $net] >= 8} continue
      if {[net_distance $net $x $y] > $radius} continue
      if {[dict exists $below [$net getName]]} continue
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best ne "" && $best_miss <= 0.1} break
  }
  if {$best eq ""} {
    set near {}
    foreach tap $taps {
      lassign $tap net arrival
      lappend near [list [net_distance $net $x $y] [$net getName] [net_loads $net] $arrival]
    }
    foreach tap [lrange [lsort -real -index 0 $near] 0 5] {
      puts [format "  tap %s at %.0f um, %d loads, %s ns" [lindex $tap 1] [lindex $tap 0] [lindex $tap 2] [lindex $tap 3]]
    }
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

# A macro or register clock pin on a net that also feeds the tree makes
# that a leaf net to the global router, which then routes it on the signal
# layers and not on Metal4 and Metal5 (set_routing_layers -clock applies
# only to nets without such a pin). clknet_4_15_0_clk_cap_regs, which took
# the A_CLK pins of banks 0 to 3 beside four tree buffers, got 1,360 um of
# Metal2 and Metal3 at global route and 0.99 ns of estimated slew at the
# banks on release 1.1's global route, and 0.309 ns once routed in
# signoff-9 (clk-1). A macro pin therefore hangs on its tap through a
# sg13g2_buf_8 beside the pin, so that the long wire belongs to a trunk net
# and the leaf net is short. The buffer goes just outside the macro's halo.
proc pin_buffer {iterm name} {
  set block [$iterm getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  lassign [pin_place $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set offset [expr {$::env(MACRO_HALO) + 2.0}]
    set edges [list \
      [list [expr {abs($x - [$box xMin] / double($dbu))}] [expr {-$offset}] 0] \
      [list [expr {abs($x - [$box xMax] / double($dbu))}] $offset 0] \
      [list [expr {abs($y - [$box yMin] / double($dbu))}] 0 [expr {-$offset}]] \
      [list [expr {abs($y - [$box yMax] / double($dbu))}] 0 $offset]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  $buffered_net setSigType CLOCK
  if {$net ne "NULL"} {
    $iterm disconnect
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm X] connect $buffered_net
  $iterm connect $buffered_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Tree buffers far from their loads
# The builder left clknet_6_60__leaf_clk_cap_regs with three of its five
# leaf buffers 340 um from its driver across the east bank column. Routed,
# they saw 0.403 ns of slew at slow, the worst clock-path slew, and their
# registers were the late end of the clk_cap skew (signoff-9, clk-1). A tree
# buffer whose farthest load lies more than 300 um away is moved to the
# centre of the box around its loads and its own driver, which halves the
# longest wire on either side of it. A centre over a macro or its halo is
# taken to the nearest point outside them, since legalising moved
# clkbuf_6_60 from over bank 2 into the channel beside its far group (clk-3).
proc box_centre {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
proc far_distance {iterms x y} {
  set far 0
  foreach iterm $iterms {
    lassign [pin_place $iterm] pin_x pin_y
    set far [expr {max($far, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $far
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# a point over a macro or its halo, moved to the nearest point outside
proc off_macros {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {$::env(MACRO_HALO) + 5.0}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] / double($dbu) - $margin}]
      set y0 [expr {[$box yMin] / double($dbu) - $margin}]
      set x1 [expr {[$box xMax] / double($dbu) + $margin}]
      set y1 [expr {[$box yMax] / double($dbu) + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside [list $x0 $y0 $x1 $y1]
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}
proc centre_tree_buffer {inst limit} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set out [[$inst findITerm X] getNet]
  set in [[$inst findITerm A] getNet]
  if {$out eq "NULL" || $in eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set source [net_driver $in]
  if {[llength $loads] == 0 || $source eq ""} {
    return 0
  }
  lassign [pin_place [$inst findITerm X]] x y
  set far [far_distance $loads $x $y]
  if {$far <= $limit} {
    return 0
  }
  set points [list [pin_place $source]]
  foreach iterm $loads {
    lappend points [pin_place $iterm]
  }
  lassign [off_macros $block {*}[box_centre $points]] new_x new_y
  set new_far [expr {max([far_distance $loads $new_x $new_y], [far_distance [list $source] $new_x $new_y])}]
  if {$new_far > $far - 100} {
    return 0
  }
  $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
  puts [format "tree buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f): farthest pin %.0f um, was %.0f" \
    [$inst getName] $x $y $new_x $new_y $new_far $far]
  return 1
}
set centred 0
set tree_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend tree_buffers $inst
}
foreach inst $tree_buffers {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  incr centred [centre_tree_buffer $inst 300]
}
puts "tree buffers moved toward their loads: $centred"

global_connect
estimate_parasitics -placement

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
# once to an earlier tap within 200 um; with early set, one whose registers
# land more than 0.2 ns before it is moved to a later tap. A leaf without
# such a tap stays, because a long wire or a full trunk net would cost more
# than it corrects.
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

proc pull_late_leaves {taps target {early 0}} {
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
        # A buffer that drives more of the tree is no leaf, even with a
        # register on its net. In release 1.3.1's tree this step hung
        # clkbuf_6_50__f_clk_cap_regs, which drives four leaf buffers and one
        # register, below another level-6 buffer. Dummy loads have no output
        # net.
        set tree_below 0
        foreach load [$output_net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$load_inst getMaster] getName]]} {
            foreach output [$load_inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set tree_below 1
              }
            }
          }
        }
        if {$tree_below} continue
        set register [first_register $output_net]
        # a buffer that drives clock gates is no leaf: the gates' registers
        # come one level later
        if {$register eq "" || [$register getNet] ne $output_net
            || [string match sg13g2_slgcp* [[[$register getInst] getMaster] getName]]} continue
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
    if {$late <= 0.2 && !($early && $late < -0.2)} continue
    if {![catch {hang $iterm $taps [expr {$tap_arrival - $late}] {100 200}}]} {
      incr moved
    }
  }
  estimate_parasitics -placement
  return [list $moved [llength $leaves]]
}

# The registers in the far corner of the east arm land up to 0.3 ns after
# the clk_cap mean. On clk_cap, early leaves are moved too, to a later tap:
# the register port's read data leaves landed 0.30 ns before the mean after
# the tree and 0.44 ns before it routed, the early end of the skew with the
# north banks (signoff-9, clk-1).
set cap_mean [mean_arrival clk_cap]
lassign [pull_late_leaves [tree_taps $cap_root] $cap_mean 1] moved leaves
puts [format "clk_cap late and early leaves: %d of %d moved, mean %.3f ns before and %.3f ns after" \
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

# Clock muxes
# The late clk_drn gates above hang on the mux output, which then drove
# eight clock gates, the port buffer and the tree root from a sg13g2_mux2_2
# at 0.350 ns of slew at slow, routed (signoff-9, clk-1). A clock mux of the
# clock unit that drives more than four pins gets a sg13g2_buf_16 beside
# it. The sharper edge more than pays for the buffer: the clk_drn register
# mean after the tree went from 2.444 ns (clk-2) to 2.292 ns (clk-7), slow.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_clocks.* [$inst getName]] || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL" || [net_loads $out] <= 4} continue
  set name clock_mux_buffer_[lindex [split [$inst getName] .] 1]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] disconnect
  [$inst findITerm X] connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "clock mux %s: %d loads behind %s" [$inst getName] [net_loads $out] $name]
}
global_connect
estimate_parasitics -placement

# Macro clock pins
# Each macro is clocked 0.3 ns ahead of the mean register arrival of its
# clock, the middle of the 0.2 to 0.4 ns that eases hold at its inputs
# without costing the read path. Each pin hangs through its own buffer
# (pin_buffer), on a tap within 300 um of it, so that the wire to the buffer
# stays short; the buffer and its wire take about 0.12 ns at slow. Aiming
# at 0.2 ns here, against the lead's growth after the tree, hung the
# bank 0 to 3 buffers on clknet_4_15_0_clk_cap_regs, whose eight loads then
# read 0.94 ns of slew at global route and the banks 0.43 ns late (clk-5).
set macro_lead 0.3

# A macro pin with no tap of its tree within 300 um takes the nearest one
# farther out. The clk_drn sinks other than the drain macros are the output
# stage and the read pointers, which may all lie over 450 um from the lo
# macro's B_CLK (525 um to the nearest tap in release 1.3.1's placement).
proc hang_macro {input taps target} {
  if {[catch {hang $input $taps $target {150 300}}]} {
    hang $input $taps $target {600 1200}
    puts [format "macro clock %s: no tap within 300 um, hung on %s" [$input getName] [[$input getNet] getName]]
  }
}

set drain_taps [tree_taps $drain_root]
set cap_mean [mean_arrival clk_cap]
set drain_mean [mean_arrival clk_drn]
set macro_inputs {}
foreach item $macro_pins {
  lassign $item iterm root
  set inst_name [[$iterm getInst] getName]
  set input [pin_buffer $iterm clock_pin_buffer_[string map {. _ [ _ ] _ \\ {}} $inst_name]_[[$iterm getMTerm] getName]]
  lappend macro_inputs [list $iterm $root $input]
  if {[$root getName] eq [$drain_root getName]} {
    hang_macro $input $drain_taps [expr {$drain_mean - $macro_lead - 0.12}]
  } else {
    hang_macro $input $cap_taps [expr {$cap_mean - $macro_lead - 0.12}]
  }
}
global_connect
estimate_parasitics -placement

# A pin more than 0.05 ns off that lead moves to a nearby tap whose
# arrival differs from its own tap's by that error, twice at most. In
# release 1.0 the north banks' leads stood at 0.37 ns after the tree, inside
# the window and left alone, and grew to 0.457 ns once routed.
for {set round 0} {$round < 2} {incr round} {
  foreach item $macro_inputs {
    lassign $item iterm root input
    set taps $cap_taps
    set mean $cap_mean
    if {[$root getName] eq [$drain_root getName]} {
      set taps $drain_taps
      set mean $drain_mean
    }
    set lead [expr {$mean - [pin_arrival $iterm]}]
    if {abs($lead - $macro_lead) <= 0.05} continue
    hang_macro $input $taps [expr {[tap_arrival $taps [$input getNet]] + $lead - $macro_lead}]
  }
  estimate_parasitics -placement
}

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

# No clock loop
# A clock cell whose input net lies at or below its own output would loop.
# The flow ran three hours on such a tree before the sign-off's structure
# check could see it, so the tap edits are checked here.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[dict exists [fanout_nets $inst] [$net getName]]} {
      error "clock loop through [$inst getName] on [$net getName]"
    }
  }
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
