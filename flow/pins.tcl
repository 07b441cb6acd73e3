# Port pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box $::env(FLOORPLAN_BOX)
set margin $::env(FLOORPLAN_MARGIN)

# Pins are centred on y (west, east) or x (south, north) from a start point,
# one pitch apart, in the order given.
proc put_pins {names edge start pitch} {
  set box $::env(FLOORPLAN_BOX)
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {0.8 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $box $position] -pin_size {0.8 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.2 0.8} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $position $box] -pin_size {0.2 0.8} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West edge
# Each site owns one sixteenth of the full height, site 0 at the south. The
# shared vector and the clk_cap root sit at mid-height.
set site_band [expr {($box - 2.0 * $margin) / 16}]
set site_pitch 4.0
for {set s 0} {$s < 16} {incr s} {
  set names [list "fail_valid\[$s\]"]
  for {set pin 0} {$pin < 4} {incr pin} {
    lappend names "fail_mask\[[expr {4 * $s + $pin}]\]"
  }
  lappend names "fail_stop\[$s\]"
  set centre [expr {$margin + ($s + 0.5) * $site_band}]
  put_pins $names west [expr {$centre - 2.5 * $site_pitch}] $site_pitch
}

set vector [bus fail_vector 24]
set names [concat [lrange $vector 0 11] clk_cap rst_cap_n [lrange $vector 12 end]]
set middle_pitch 3.0
put_pins $names west [expr {$box / 2.0 - 12.5 * $middle_pitch}] $middle_pitch

# South edge
# The drain port sits in the gap between the two FIFO macros, low half on the
# side of the low macro.
set fifo_right {}
set fifo_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set bbox [$inst getBBox]
  lappend fifo_right [expr {[$bbox xMax] / double($dbu)}]
  lappend fifo_left [expr {[$bbox xMin] / double($dbu)}]
}
set gap_centre [expr {([tcl::mathfunc::min {*}$fifo_right] + [tcl::mathfunc::max {*}$fifo_left]) / 2.0}]
set data [bus drn_data 64]
set names [concat [lrange $data 0 31] drn_valid clk_drn drn_ready [lrange $data 32 end]]
set drain_pitch 2.0
put_pins $names south [expr {$gap_centre - 33 * $drain_pitch}] $drain_pitch

# East edge of the lower arm
set names [concat [bus ts_gray 32] clk_ts clk_reg rst_reg_n reg_req reg_ack reg_write \
  [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32]]
set east_pitch [expr {floor(($box / 2.0 - 2 * $margin) / [llength $names] / 0.42) * 0.42}]
put_pins $names east [expr {$margin + $east_pitch / 2}] $east_pitch

# North edge of the north arm
# Scan pins go west of the north bank stack, where no macro blocks the way
# down to the hub.
set stack_left $box
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  if {[$bbox yMin] > $box / 2.0 * $dbu} {
    set stack_left [expr {min($stack_left, [$bbox xMin] / double($dbu))}]
  }
}
set names [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set scan_pitch 3.0
set west_edge [expr {$margin + $::env(WEST_STRIP)}]
set scan_centre [expr {($west_edge + $stack_left - $::env(MACRO_HALO)) / 2.0}]
put_pins $names north [expr {$scan_centre - ([llength $names] - 1) * $scan_pitch / 2.0}] $scan_pitch
