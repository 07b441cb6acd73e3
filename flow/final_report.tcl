# Before the final report
# The die is an L, and OpenROAD marks the notch with system-reserved
# obstructions on every layer. The stock final report deletes every routing
# obstruction before it writes the DEF, and stops at the first of these with
# ODB-1111 (signoff-2). They are skipped here; the DEF gives the notch by
# its polygon DIEAREA.
if {[info commands ::odb::dbObstruction_destroy_stock] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_stock
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_stock $obstruction
  }
}
