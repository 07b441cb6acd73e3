# Instances under the strict antenna check's markers
# ANTENNA_ODB is the database that the GDS was written from, ANTENNA_CENTRES
# the marker centres ("x y" in um, one per line), ANTENNA_PLACES the output:
# "x y instance master" per centre, "none none" where no instance covers it.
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
foreach line [split [string trim [read $in]] "\n"] {
  if {$line eq ""} continue
  lassign $line x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found "none none"
  set key "[expr {$px / $bin}],[expr {$py / $bin}]"
  if {[info exists bins($key)]} {
    foreach inst $bins($key) {
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set found "[$inst getName] [[$inst getMaster] getName]"
        if {![[$inst getMaster] isBlock]} break
      }
    }
  }
  puts $out "$x $y $found"
}
close $in
close $out
