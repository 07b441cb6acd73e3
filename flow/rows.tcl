# No rows inside the macro halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Notch
# Global placement spreads cells over the core's bounding box, rows or not,
# so the notch also gets a hard placement blockage.
set half [expr {$::env(FLOORPLAN_BOX) / 2.0}]
create_blockage -region [list $half $half $::env(FLOORPLAN_BOX) $::env(FLOORPLAN_BOX)]

# Strip between the north bank stack and the notch
# Cells placed there reach the channels only over the upright banks, on
# Metal5. In run route-4d the crossbar's bank 7 registers sat there, and
# their records to bank 7 made every overflowed edge of the global route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_east 0
set stack_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
  set box [$inst getBBox]
  set stack_east [expr {max($stack_east, [$box xMax] / double($dbu))}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  if {$stack_bottom eq "" || $bottom < $stack_bottom} {
    set stack_bottom $bottom
  }
}
create_blockage -region [list [expr {$stack_east + $::env(MACRO_HALO)}] $stack_bottom $half $::env(FLOORPLAN_BOX)]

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
      if {[$pin xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $gap}]
      } elseif {[$pin xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
      } elseif {[$pin yMax] >= [$box yMax]} {
        set y [expr {[$box yMax] + $gap}]
      } else {
        set y [expr {[$box yMin] - $gap - [$master getHeight]}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr anchored
    }
  }
}
puts "$anchored cells fixed in front of the bank pins"

# Bank control registers beside the control pins
# write_valid, both counters, read_pending and read_full drive the macro's
# address and enable pins and each other. Left free, global placement drew
# the counters across the macro toward the drain, and the gates between
# them drove 200 to 250 fF of wire each (signoff-3). They are fixed as a
# block in front of A_CLK, two rows beyond the pin cells, and freed with
# them after global placement.
set control_fixed 0
set gap [expr {round(($halo + 1.0) * $dbu)}]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  if {![regexp {^g_bank\\?\[(\d)\\?\]} [$bank getName] -> index]} continue
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_bank\\\\?\\\[$index\\\\?\\\]\\.u_bank\\.(write_valid|write_count|read_count|read_pending|read_full)" [$inst getName]]
        && [$inst getPlacementStatus] ne "FIRM"} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "bank $index: no control registers found"
  }
  set box [$bank getBBox]
  set pin [[$bank findITerm A_CLK] getBBox]
  set width 0
  set height 0
  foreach inst $registers {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
    set height [expr {max($height, [[$inst getMaster] getHeight])}]
  }
  set step_x [expr {$width + round(0.96 * $dbu)}]
  set step_y $height
  set per_line 11
  set offset [expr {$gap + 3 * $height}]
  set slot 0
  foreach inst $registers {
    set along [expr {$slot % $per_line - $per_line / 2}]
    set out [expr {$slot / $per_line}]
    if {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $offset + $out * $step_x}]
      set y [expr {[$pin yMin] + $along * $step_y}]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $offset - ($out + 1) * $step_x}]
      set y [expr {[$pin yMin] + $along * $step_y}]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set x [expr {[$pin xMin] + $along * $step_x}]
      set y [expr {[$box yMax] + $offset + $out * $step_y}]
    } else {
      set x [expr {[$pin xMin] + $along * $step_x}]
      set y [expr {[$box yMin] - $offset - ($out + 1) * $step_y}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr slot
    incr control_fixed
  }
}
puts "$control_fixed bank control registers fixed beside the control pins"
