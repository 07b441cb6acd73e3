# Capture banks and drain FIFO macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set inner_corner [expr {$::env(FLOORPLAN_BOX) / 2.0 - $::env(FLOORPLAN_MARGIN)}]
set halo $::env(MACRO_HALO)

# Macro pins on the routing tracks
# The SRAM pins are 0.26 um squares along one edge, at pitches that no track
# grid matches, so each macro is shifted until the tracks that run along its
# pin edge pass through every pin: Metal2's 0.48 um columns on an east or
# west edge, its 0.42 um rows on a north or south edge. Off the tracks, the
# detailed router reached three banks' pins off the grid (DRT-0418) and
# could not read such wires back in an ECO.
proc put {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {[$pin xMax] >= [$box xMax] || [$pin xMin] <= [$box xMin]} {
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set shift [expr {$x_origin + round(double($centre - $x_origin) / $x_step) * $x_step - $centre}]
    $inst setOrigin [expr {$origin_x + $shift}] $origin_y
  } else {
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift [expr {$y_origin + round(double($centre - $y_origin) / $y_step) * $y_step - $centre}]
    $inst setOrigin $origin_x [expr {$origin_y + $shift}]
  }
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  puts [format "macro %s %s at %.2f %.2f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# find by master and name
set banks [dict create]
set fifos [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
      && [regexp {^g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram\.u_macro$} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"
            && [regexp {^u_drain\.u_sram_(lo|hi)\.u_macro$} $name -> half]} {
    dict set fifos $half $inst
  }
}
if {[dict size $banks] != 8 || [dict size $fifos] != 2} {
  error "expected 8 banks and 2 FIFO macros, found [dict size $banks] and [dict size $fifos]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_long [expr {[$bank_master getWidth] / double($dbu)}]
set bank_short [expr {[$bank_master getHeight] / double($dbu)}]
set fifo_master [[dict get $fifos lo] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]

# South row
# Both FIFO macros are mirrored so that their pins face north into the drain
# channel. The drain port pins sit in the gap between them.
set fifo_bottom [expr {$core_bottom + $halo}]
set fifo_left [expr {$core_left + $::env(WEST_STRIP) + $halo}]
put [dict get $fifos lo] $fifo_left $fifo_bottom MX
put [dict get $fifos hi] [expr {$fifo_left + $fifo_width + $::env(DRAIN_GAP)}] $fifo_bottom MX

# East arm
# Banks 0 to 3 lie flat in two facing pairs: MX below with pins north, R0
# above with pins south. The pairs share whatever height the drain channel
# leaves, so the east channels follow the box.
set east_bottom [expr {$fifo_bottom + $fifo_height + $::env(DRAIN_CHANNEL)}]
set east_top [expr {$inner_corner - $halo}]
set east_channel [expr {($east_top - $east_bottom - 4 * $bank_short - 2 * $halo) / 2.0}]
if {$east_channel < 2 * $halo + 20} {
  error "east arm channels of [format %.1f $east_channel] um leave no room for the bank registers"
}
puts "east arm channel [format %.1f $east_channel] um"
set east_left [expr {$core_right - $::env(EAST_STRIP) - $halo - $bank_long}]
set y $east_bottom
foreach {index orient} {0 MX 1 R0 2 MX 3 R0} {
  put [dict get $banks $index] $east_left $y $orient
  if {$orient eq "MX"} {
    set y [expr {$y + $bank_short + $east_channel}]
  } else {
    set y [expr {$y + $bank_short + 2 * $halo}]
  }
}

# North arm
# Banks 4 to 7 stand upright in two facing pairs: R90 with pins east, R270
# with pins west. Each pair's channel runs straight down into the hub.
set north_channel $::env(NORTH_CHANNEL)
set stack_width [expr {4 * $bank_short + 2 * $north_channel + 2 * $halo}]
set west_edge [expr {$core_left + $::env(WEST_STRIP)}]
set x [expr {$west_edge + ($inner_corner - $west_edge - $stack_width) / 2.0}]
set north_bottom [expr {$core_top - $halo - $bank_long}]
foreach {index orient} {4 R90 5 R270 6 R90 7 R270} {
  put [dict get $banks $index] $x $north_bottom $orient
  if {$orient eq "R90"} {
    set x [expr {$x + $bank_short + $north_channel}]
  } else {
    set x [expr {$x + $bank_short + 2 * $halo}]
  }
}
