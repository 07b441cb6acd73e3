# Bank registers free again
# rows.tcl fixed them in front of their pins for global placement.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Tie cells beside their loads
# The floorplan step splits the ties before the macros are placed, and global
# placement left the SRAM ties in the hub, far from their pins (route-1).
# Splitting them again puts each tie on its pin, and detailed placement moves
# it onto the nearest row outside the halo.
repair_tie_fanout -separation 1 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 1 [get_lib_pins */sg13g2_tiehi/L_HI]

# Scan chains in placement order
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the buffers that timing-driven placement and stitching added
global_connect
