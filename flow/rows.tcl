# No rows inside the macro halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Notch
# Global placement spreads cells over the core's bounding box, rows or not,
# so the notch also gets a hard placement blockage.
set half [expr {$::env(FLOORPLAN_BOX) / 2.0}]
create_blockage -region [list $half $half $::env(FLOORPLAN_BOX) $::env(FLOORPLAN_BOX)]

# Bank registers in front of their pins
# Global placement takes the pins of a turned macro (R90, R270) to lie half
# the difference of its sides away, 333 um east and south of where they are,
# so banks 4 to 7 pulled their registers into the wrong channel. Every cell
# on a bank signal pin is fixed just outside the halo in front of that pin,
# and global_place.tcl frees it once global placement is done. Ties are left
# out here because they are split again after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set anchored 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  set box [$bank getBBox]
  set gap [expr {round(($halo + 1.0) * $dbu)}]
  foreach iterm [$bank getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {$inst eq $bank || [$inst getPlacementStatus] eq "FIRM"
          || [$master getName] in {sg13g2_tiehi sg13g2_tielo}} continue
      set x [$pin xMin]
      set y [$pin yMin]
      if {$x >= [$box xMax]} {
        set x [expr {$x + $gap}]
      } elseif {$x <= [$box xMin]} {
        set x [expr {$x - $gap - [$master getWidth]}]
      } elseif {$y >= [$box yMax]} {
        set y [expr {$y + $gap}]
      } else {
        set y [expr {$y - $gap - [$master getHeight]}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr anchored
    }
  }
}
puts "$anchored cells fixed in front of the bank pins"
