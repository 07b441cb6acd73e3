# The floorplan check must fail on a bank turned the wrong way

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Turn bank 4 from R90 to R270, so that its pins face west, away from its
# channel, while its footprint stays where it was.
set bank {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[4\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  puts "FAIL no bank 4 to turn"
  exit 1
}
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R270
$bank setLocation $x $y
$bank setPlacementStatus LOCKED

set faulty $::env(OBJECTS_DIR)/floorplan_fault.odb
write_db $faulty

set ::env(CHECK_ODB) $faulty
set checker [file join [file dirname [info script]] .. scripts check_floorplan.tcl]
set status [catch {exec openroad -no_init -exit $checker 2>@1} output]
puts $output
if {!$status} {
  puts "FAIL the floorplan check passed a turned bank"
  exit 1
}
if {![regexp {g_bank.*4.*is R270, planned R90} $output]} {
  puts "FAIL the floorplan check failed for another reason"
  exit 1
}
puts "PASS the floorplan check refused the turned bank"
