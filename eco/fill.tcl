# Fill of the ECO's routed database
# Every fill cell of the start database that the patch session listed
# (FILL_LIST) goes back under its name, master, place and orientation where
# its sites are still free; then filler_placement fills the gaps that are
# left, under names of their own (FILL_PREFIX), with the flow's fill cells.
# The names of the fill cells left out go to FILL_DROPPED.
# The result is the flow's fill stage database, which the flow's routing,
# finish and GDS stages take on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# sites held by placed standard cells, per row; the macros stay where they
# were, and no fill cell of the start overlaps them
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set held "$y,$x" 1
    }
  }
}

set file [open $::env(FILL_LIST)]
set restored 0
set dropped 0
set dropped_names {}
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lassign $line name master_name x y orient status
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "fill: no master $master_name"
  }
  set free 1
  for {set sx $x} {$sx < $x + [$master getWidth]} {incr sx $site_width} {
    if {[dict exists $held "$y,$sx"]} {
      set free 0
      break
    }
  }
  if {!$free} {
    incr dropped
    lappend dropped_names $name
    continue
  }
  if {[$block findInst $name] ne "NULL"} {
    error "fill: $name is already in the block"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  for {set sx $x} {$sx < $x + [$master getWidth]} {incr sx $site_width} {
    dict set held "$y,$sx" 1
  }
  incr restored
}
close $file
set file [open $::env(FILL_DROPPED) w]
puts -nonewline $file [join [lsort $dropped_names] "\n"]
close $file
puts "fill: $restored fill cells of the start back in place, $dropped left out where cells now stand"
global_connect
filler_placement -prefix $::env(FILL_PREFIX) $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match "$::env(FILL_PREFIX)*" [$inst getName]]} {
    incr added
  }
}
puts "fill: $added new fill cells in the gaps"
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
