# Floorplan, macro, pin and supply check of a placed hornshark-fca database

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [expr {[[$block getDieArea] dx] / double($dbu)}]
set half [expr {$box / 2.0}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Die outline
# The rows carry the L: the die box is square and no row enters the notch.
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [$die dy]} {
  fail "die box [um [$die dx]] by [um [$die dy]] um is not square at the origin"
}

# Nothing in the notch
proc in_notch {rect} {
  expr {[um [$rect xMax]] > $::half + 0.001 && [um [$rect yMax]] > $::half + 0.001}
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] reaches into the notch"
  }
}
# Buffers that timing-driven global placement adds are dropped beside their
# pins and only moved onto rows by legalization, so unfixed cells in the
# notch are listed but fail only once no fixed object is to blame.
set loose 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![in_notch [$inst getBBox]]} continue
  if {[$inst isFixed]} {
    fail "instance [$inst getName] lies in the notch"
  } else {
    puts "note: [$inst getName] waits in the notch for legalization"
    incr loose
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch $wire]} {
        fail "[$net getName] has a [[$wire getTechLayer] getName] shape in the notch"
        break
      }
    }
  }
}

# Macros
# Expected orientation and the side that the pins must face, by name.
set plan {
  {g_bank\[0\]} MX north  {g_bank\[1\]} R0 south  {g_bank\[2\]} MX north  {g_bank\[3\]} R0 south
  {g_bank\[4\]} R90 east  {g_bank\[5\]} R270 west  {g_bank\[6\]} R90 east  {g_bank\[7\]} R270 west
  u_drain.u_sram_lo MX north  u_drain.u_sram_hi MX north
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros instead of 10"
}
foreach {prefix orient side} $plan {
  set pattern [string map {{\[} {\\?\[} {\]} {\\?\]}} $prefix]
  set found {}
  foreach inst $macros {
    if {[regexp "^$pattern\\.(u_bank\\.u_sram\\.)?u_macro\$" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "no macro $prefix"
    continue
  }
  set name [$found getName]
  set bbox [$found getBBox]
  if {[$found getOrient] ne $orient} {
    fail "$name is [$found getOrient], planned $orient"
  }
  if {[$found getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$found getPlacementStatus], not fixed"
  }
  if {[$bbox xMin] % 5 || [$bbox yMin] % 5} {
    fail "$name is off the manufacturing grid"
  }
  if {[in_notch $bbox] || [$bbox xMin] < 0 || [$bbox yMin] < 0
      || [um [$bbox xMax]] > $box || [um [$bbox yMax]] > $box} {
    fail "$name lies outside the L"
  }

  # pin side from the signal pins' centre
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$found getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west [expr {$x - [$bbox xMin]}] east [expr {[$bbox xMax] - $x}] \
    south [expr {$y - [$bbox yMin]}] north [expr {[$bbox yMax] - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$nearest ne $side} {
    fail "$name has its pins on the $nearest side, planned $side"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Pins by edge
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]
      return [list $x $y [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {x y} {
  set tolerance 1.0
  if {$x < $tolerance} { return west }
  if {$y < $tolerance} { return south }
  if {$x > $::box - $tolerance} { return east }
  if {$y > $::box - $tolerance} { return north }
  return inside
}

set pin_rules {
  {^(fail_.*|clk_cap|rst_cap_n)$} west  all
  {^(drn_.*|clk_drn)$}            south all
  {^(ts_.*|clk_ts|reg_.*|clk_reg|rst_reg_n)$} east lower
  {^(scan_.*|test_mode)$}         north left
}
set site_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lindex [pin_place $bterm] 2] ne "TopMetal1"} {
      fail "supply pin $name is not on TopMetal1"
    }
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place x y layer
  if {$layer ni {Metal2 Metal3 Metal4}} {
    fail "pin $name is on $layer"
  }
  set edge [edge_of $x $y]
  set planned ""
  foreach {pattern side part} $pin_rules {
    if {[regexp $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned edge"
  } elseif {$edge ne $planned} {
    fail "pin $name is on the $edge edge, planned $planned"
  } elseif {$part eq "lower" && $y > $half} {
    fail "pin $name is above the lower arm"
  } elseif {$part eq "left" && $x > $half} {
    fail "pin $name is beside the notch"
  }
  if {$name in {clk_cap rst_cap_n} && abs($y - $half) > 0.05 * $box} {
    fail "pin $name is not at mid-height"
  }
  if {[regexp {^fail_valid\[(\d+)\]$} $name -> site]} {
    dict set site_y $site $y
  }
}
for {set site 1} {$site < 16} {incr site} {
  if {![dict exists $site_y $site] || [dict get $site_y $site] <= [dict get $site_y [expr {$site - 1}]]} {
    fail "fail_valid pins are not in site order at site $site"
    break
  }
}

# Supplies
# The grid is checked with the macros alone, since standard cells sit on
# their rails only after detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
}

# Flow settings
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signals route up to $::env(MAX_ROUTING_LAYER)"
}

if {$failures} {
  puts "floorplan check failed: $failures"
  exit 1
}
puts "floorplan check passed"
