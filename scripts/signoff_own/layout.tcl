# Utilization of the free L and the empty notch

foreach name {CHECK_ODB LIMIT_UTILIZATION_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set odb_file $::env(CHECK_ODB)
if {![file readable $odb_file]} {
  error "missing input $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization_limit $::env(LIMIT_UTILIZATION_PCT)

proc check {name passed figure limit} {
  puts [format "CHECK layout.%s %s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit]
}

proc note {text} {
  puts "NOTE layout $text"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Outline
# The notch is the part of the die box that the die polygon leaves out. A
# die given as a plain box must carry the hard placement blockage in its
# north-east corner instead.
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set notch ""
if {[llength $corners] == 6} {
  set xs [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
  set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
  set inner_x [lindex $xs 1]
  set inner_y [lindex $ys 1]
  if {[list $inner_x $inner_y] in $corners && [list $die_x1 $die_y1] ni $corners} {
    set notch [list $inner_x $inner_y $die_x1 $die_y1]
    note "outline from the die polygon, notch [um $inner_x] [um $inner_y] [um $die_x1] [um $die_y1] um"
  }
} elseif {[llength $corners] == 4} {
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $box 2] == $die_x1 && [lindex $box 3] == $die_y1} {
      set notch $box
      note "outline from the placement blockage [um [lindex $box 0]] [um [lindex $box 1]] [um $die_x1] [um $die_y1] um"
    }
  }
}
if {$notch eq ""} {
  check utilization_pct 0 none $utilization_limit
  check notch_objects 0 none 0
  error "no north-east notch in the die polygon or the blockages"
}
lassign $notch notch_x0 notch_y0
set box_side [um [expr {$die_x1 - $die_x0}]]
set outline_area [expr {[um [expr {$die_x1 - $die_x0}]] * [um [expr {$die_y1 - $die_y0}]]
  - [um [expr {$die_x1 - $notch_x0}]] * [um [expr {$die_y1 - $notch_y0}]]}]

# Macro halos
# The halo is the one that the macro placement script was given. A halo
# stored on the instance wins where the flow sets one.
if {![info exists ::env(MACRO_HALO)] || ![string is double -strict $::env(MACRO_HALO)]} {
  error "MACRO_HALO is not set"
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set left $halo
  set bottom $halo
  set right $halo
  set top $halo
  set stored [$inst getHalo]
  if {$stored ne "NULL"} {
    lassign [list [$stored xMin] [$stored yMin] [$stored xMax] [$stored yMax]] left bottom right top
  }
  lappend keepouts [list [expr {max($x0 - $left, $die_x0)}] [expr {max($y0 - $bottom, $die_y0)}] \
    [expr {min($x1 + $right, $die_x1)}] [expr {min($y1 + $top, $die_y1)}]]
}
if {$macro_count != 10} {
  note "$macro_count macros instead of 10"
}

# Union of the halos inside the L, on a grid of every rectangle edge
set xs [list $die_x0 $die_x1 $notch_x0]
set ys [list $die_y0 $die_y1 $notch_y0]
foreach box $keepouts {
  lappend xs [lindex $box 0] [lindex $box 2]
  lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    set cell [list $x0 $y0 $x1 $y1]
    if {[overlaps $cell $notch]} continue
    foreach box $keepouts {
      if {[overlaps $cell $box]} {
        set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        break
      }
    }
  }
}
set free_area [expr {$outline_area - $keepout_area}]

# Standard cells
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [regexp {fill|decap|tap} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}

# The box side that gives the limit follows from an L of three quarters of
# the box, with the halos kept at their present area.
set utilization [expr {100.0 * $cell_area / $free_area}]
set target_side [expr {sqrt(($cell_area / ($utilization_limit / 100.0) + $keepout_area) / 0.75)}]
note [format "%d cells, %.0f um2 of cells, %.0f um2 free of %.0f um2 inside the L, halo %.1f um" \
  $cells $cell_area $free_area $outline_area [um $halo]]
note [format "box side %.1f um, %.1f um at %s%%" $box_side $target_side $utilization_limit]
check utilization_pct [expr {$cells > 0 && $utilization <= $utilization_limit}] \
  [format %.2f $utilization] $utilization_limit

# Notch
set found 0
proc report_in_notch {kind name} {
  incr ::found
  if {$::found <= 20} {
    note "$kind $name in the notch"
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $notch]} {
    report_in_notch instance [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch]} {
    report_in_notch row [$row getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[overlaps [box_of $shape] $notch]} {
        report_in_notch pin [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_of $shape] $notch]} {
        report_in_notch "supply shape of" [$net getName]
        break
      }
    }
  }
}

# Routed wires
# The wire's bounding box is not readable from Tcl, so each wire is decoded
# from its opcodes: a path or junction starts a run, and every X, Y or
# colinear step draws a segment as wide as its layer. Vias sit on the
# current point.
set half_width {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  dict set half_width [$layer getNumber] [expr {[$layer getWidth] / 2}]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set point_at {}
  set x ""
  set y ""
  set margin 0
  set hit 0
  for {set i 0} {$i < [$wire length] && !$hit} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 0x1f}]
    set data [$wire getData $i]
    switch $opcode {
      0 {
        set x ""
        set y ""
        set margin [expr {[dict exists $half_width $data] ? [dict get $half_width $data] : 0}]
      }
      1 - 2 - 13 {
        if {[dict exists $point_at $data]} {
          lassign [dict get $point_at $data] x y
        }
      }
      4 - 5 - 6 {
        set from [list $x $y]
        if {$opcode == 4} {
          set x $data
        } elseif {$opcode == 5} {
          set y $data
        }
        if {$x ne "" && $y ne ""} {
          dict set point_at $i [list $x $y]
          lassign $from x0 y0
          if {$x0 eq "" || $y0 eq ""} {
            lassign [list $x $y] x0 y0
          }
          set segment [list [expr {min($x0, $x) - $margin}] [expr {min($y0, $y) - $margin}] \
            [expr {max($x0, $x) + $margin}] [expr {max($y0, $y) + $margin}]]
          set hit [overlaps $segment $notch]
        }
      }
      7 - 8 {
        if {$x ne "" && $y ne ""} {
          set hit [overlaps [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]] $notch]
        }
      }
    }
  }
  if {$hit} {
    report_in_notch "wire or via of" [$net getName]
  }
}
foreach fill [$block getFills] {
  if {[overlaps [box_of [$fill getRect]] $notch]} {
    report_in_notch fill [[$fill getTechLayer] getName]
  }
}
check notch_objects [expr {$found == 0}] $found 0
puts "DONE layout"
