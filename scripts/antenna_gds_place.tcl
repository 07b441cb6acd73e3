# Instances under the strict antenna check's markers
# ANTENNA_ODB is the database that the GDS was written from, ANTENNA_CENTRES
# the marker centres ("x y" in um, one per line), ANTENNA_PLACES the output:
# "x y instance master" per centre, "none none" where no instance covers it.
# With ANTENNA_NETS set, it also writes there "x y instance net class" per
# centre: the input net whose pin lies nearest the centre, and class "sram"
# where that net joins an SRAM pin (or the instance is an SRAM), "cell"
# where it does not, "none" where no instance covers the centre.
foreach name {ANTENNA_ODB ANTENNA_CENTRES ANTENNA_PLACES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# instances in bins of 20 um
set bin [expr {20 * $dbu}]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      lappend bins($bx,$by) $inst
    }
  }
}
set in [open $::env(ANTENNA_CENTRES)]
set out [open $::env(ANTENNA_PLACES) w]
set nets_out ""
if {[info exists ::env(ANTENNA_NETS)] && $::env(ANTENNA_NETS) ne ""} {
  set nets_out [open $::env(ANTENNA_NETS) w]
}
proc nearest_input_net {inst px py} {
  set best ""
  set best_distance ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$box xMin] - $px, $px - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $py, $py - [$box yMax]))}]
    set distance [expr {$dx + $dy}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  return $best
}
proc net_class {inst net} {
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return sram
    }
  }
  return cell
}
foreach line [split [string trim [read $in]] "\n"] {
  if {$line eq ""} continue
  lassign $line x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found "none none"
  set found_inst ""
  set key "[expr {$px / $bin}],[expr {$py / $bin}]"
  if {[info exists bins($key)]} {
    foreach inst $bins($key) {
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set found "[$inst getName] [[$inst getMaster] getName]"
        set found_inst $inst
        if {![[$inst getMaster] isBlock]} break
      }
    }
  }
  puts $out "$x $y $found"
  if {$nets_out ne ""} {
    if {$found_inst eq ""} {
      puts $nets_out "$x $y none none none"
    } else {
      set net [nearest_input_net $found_inst $px $py]
      if {$net eq ""} {
        puts $nets_out "$x $y [$found_inst getName] none none"
      } else {
        puts $nets_out "$x $y [$found_inst getName] [$net getName] [net_class $found_inst $net]"
      }
    }
  }
}
close $in
close $out
if {$nets_out ne ""} {
  close $nets_out
}
