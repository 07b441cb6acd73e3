# Abstract LEF against the final layout: outline, pins, obstructions
# usage: CHECK_LEF=hornshark_fca.lef CHECK_ODB=6_final.odb openroad -exit -no_init scripts/check_lef.tcl

set lef_file $::env(CHECK_LEF)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chip_layer TopMetal2
set faults 0

proc fault {message} {
  incr ::faults
  puts "FAIL: $message"
}

proc to_dbu {values} {
  return [lmap v $values {expr {round($v * $::dbu)}}]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? wide($w) * $h : 0}]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc area_in {box rects} {
  set total 0
  foreach rect $rects {
    incr total [overlap_area $box $rect]
  }
  return $total
}

# L outline from the database, as rectangles
set points [[$block getDieAreaPolygon] getPoints]
set vertical {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  lappend ys [$a getY]
  if {[$a getX] == [$b getX] && [$a getY] != [$b getY]} {
    lappend vertical [list [$a getX] [expr {min([$a getY], [$b getY])}] [expr {max([$a getY], [$b getY])}]]
  }
}
set ys [lsort -integer -unique $ys]
set outline {}
for {set i 0} {$i < [llength $ys] - 1} {incr i} {
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  set xs {}
  foreach edge $vertical {
    lassign $edge x ey0 ey1
    if {$ey0 <= $y0 && $ey1 >= $y1} {
      lappend xs $x
    }
  }
  foreach {x0 x1} [lsort -integer $xs] {
    lappend outline [list $x0 $y0 $x1 $y1]
  }
}
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set outline_area [area_in $box $outline]
if {$outline_area == [area $box]} {
  fault "the database outline is a plain rectangle, not the L"
}

proc inside {x y} {
  foreach rect $::outline {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Edges of the L that a pin shape sits on
proc sides {rect} {
  lassign $rect x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  set found {}
  if {![inside [expr {$x0 - 1}] $ym] && [inside [expr {$x0 + 1}] $ym]} { lappend found west }
  if {![inside [expr {$x1 + 1}] $ym] && [inside [expr {$x1 - 1}] $ym]} { lappend found east }
  if {![inside $xm [expr {$y0 - 1}]] && [inside $xm [expr {$y0 + 1}]]} { lappend found south }
  if {![inside $xm [expr {$y1 + 1}]] && [inside $xm [expr {$y1 - 1}]]} { lappend found north }
  return [expr {[llength $found] ? $found : "inside"}]
}

# LEF reading
set stream [open $lef_file]
set text [read $stream]
close $stream
regsub -all -line {#.*$} $text {} text
set tokens [regexp -inline -all {[^\s;]+|;} $text]
set keywords {MACRO PIN OBS END PORT LAYER RECT POLYGON SIZE CLASS FOREIGN ORIGIN SYMMETRY SITE DIRECTION USE SHAPE}
set macro ""
set size {}
set pins {}
set obstructions {}
set section ""
set layer ""
set i 0
while {$i < [llength $tokens]} {
  set word [lindex $tokens $i]
  set next [lindex $tokens [expr {$i + 1}]]
  set end [lsearch -start $i $tokens ";"]
  if {$end < 0} { set end [llength $tokens] }
  set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
  switch -- $word {
    MACRO {
      set macro $next
      incr i 2
    }
    PIN {
      set section pin
      set pin $next
      dict set pins $pin {}
      incr i 2
    }
    OBS {
      set section obs
      incr i
    }
    PORT {
      incr i
    }
    END {
      if {$next ni $keywords && $next ne ""} {
        if {$section eq "pin" && $next eq $pin} { set section "" }
        incr i 2
      } else {
        if {$section eq "obs"} { set section "" }
        incr i
      }
    }
    SIZE {
      set size [to_dbu [list [lindex $values 0] [lindex $values 2]]]
      set i [expr {$end + 1}]
    }
    LAYER {
      set layer $next
      set i [expr {$end + 1}]
    }
    RECT - POLYGON {
      if {[lindex $values 0] eq "MASK"} { set values [lrange $values 2 end] }
      set values [to_dbu $values]
      if {$word eq "POLYGON"} {
        set xs [lmap {x y} $values {set x}]
        set ys [lmap {x y} $values {set y}]
        set values [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      }
      lassign $values x0 y0 x1 y1
      set rect [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      if {$section eq "pin"} {
        dict lappend pins $pin [list $layer $rect]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $rect
      } else {
        fault "a $word outside any PIN or OBS"
      }
      set i [expr {$end + 1}]
    }
    default {
      set i [expr {$end + 1}]
    }
  }
}
if {$macro ne [$block getName]} {
  fault "the LEF holds macro '$macro', the layout is [$block getName]"
}

# Size and outline
if {$size ne [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]} {
  fault "SIZE [lmap v $size {expr {$v / double($dbu)}}] differs from the die box"
}
set overlap_layer OVERLAP
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "OVERLAP"} {
    set overlap_layer [$layer getName]
  }
}
if {![dict exists $obstructions $overlap_layer]} {
  fault "no $overlap_layer obstruction gives the L outline"
} else {
  set given [dict get $obstructions $overlap_layer]
  set covered 0
  foreach rect $given {
    incr covered [area_in $rect $outline]
  }
  set total [tcl::mathop::+ 0 {*}[lmap rect $given {area $rect}]]
  if {$covered != $outline_area || $total != $outline_area} {
    fault "the $overlap_layer rectangles do not cover exactly the L"
  }
}

# Obstructions
dict for {layer rects} $obstructions {
  if {$layer eq $chip_layer} {
    fault "[llength $rects] obstructions on $chip_layer, which belongs to the chip"
  }
  foreach rect $rects {
    set total [area $rect]
    set in_box [overlap_area $rect $box]
    set in_l [area_in $rect $outline]
    set shown [lmap v $rect {expr {$v / double($dbu)}}]
    if {$in_box < $total} {
      fault "$layer obstruction $shown reaches outside the die box"
    }
    if {$in_l < $in_box} {
      fault "$layer obstruction $shown lies over the notch"
    }
  }
}

# Pins
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  dict set layout_pins [$bterm getName] $shapes
}
foreach name [lsort [dict keys $layout_pins]] {
  if {![dict exists $pins $name]} {
    fault "pin $name is missing from the LEF"
  }
}
set edges {}
dict for {name shapes} $pins {
  if {![dict exists $layout_pins $name]} {
    fault "pin $name is not a port of the layout"
    continue
  }
  set drawn [dict get $layout_pins $name]
  set lef_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set layout_layers [lsort -unique [lmap shape $drawn {lindex $shape 0}]]
  set lef_sides [lsort -unique [concat {*}[lmap shape $shapes {sides [lindex $shape 1]}]]]
  set layout_sides [lsort -unique [concat {*}[lmap shape $drawn {sides [lindex $shape 1]}]]]
  if {$lef_layers ne $layout_layers} {
    fault "pin $name is on $lef_layers in the LEF and on $layout_layers in the layout"
  }
  if {$lef_sides ne $layout_sides} {
    fault "pin $name is on the $lef_sides edge in the LEF and on the $layout_sides edge in the layout"
  }
  if {[lsort $shapes] ne [lsort $drawn]} {
    fault "pin $name has other shapes in the LEF than in the layout"
  }
  if {$chip_layer in $lef_layers} {
    fault "pin $name is on $chip_layer"
  }
  foreach shape $shapes {
    lassign $shape layer rect
    if {[area_in $rect $outline] < [area $rect]} {
      fault "pin $name reaches outside the L"
    }
    if {[dict exists $obstructions $layer] && [area_in $rect [dict get $obstructions $layer]] > 0} {
      fault "pin $name is covered by a $layer obstruction"
    }
  }
  dict lappend edges "$lef_sides $lef_layers" $name
}

# Layout layers
set used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict set used [[$shape getTechLayer] getName] 1 }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      dict set used [[$decoder getLayer] getName] 1
    }
  }
}
foreach layer [dict keys $used] {
  if {$layer eq $chip_layer} {
    fault "the layout has wiring on $chip_layer"
  } elseif {![dict exists $obstructions $layer]} {
    fault "the layout has wiring on $layer, which the LEF leaves free"
  }
}

# Summary
puts "Outline: [llength $outline] rectangles, [join [lmap r $outline {lmap v $r {expr {$v / double($dbu)}}}] {, }] um"
dict for {key names} $edges {
  set groups {}
  foreach name [lsort -dictionary $names] {
    regsub {\[\d+\]$} $name {} base
    dict incr groups $base
  }
  set shown [lmap {base count} $groups {expr {$count > 1 ? "$base\[$count\]" : $base}}]
  puts [format "Pins %-20s %4d  %s" $key [llength $names] [join $shown { }]]
}
puts "Obstruction layers: [dict keys $obstructions]"
if {$faults} {
  puts "LEF CHECK FAIL: $faults faults in $lef_file"
  exit 1
}
puts "LEF CHECK PASS: $lef_file"
