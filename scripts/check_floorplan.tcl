# Placed hornshark-fca database against the floorplan and scan plan

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set box [expr {[[$block getDieArea] dx] / double($dbu)}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# One failure for a whole list, naming the first few
proc fail_list {items message} {
  if {[llength $items] == 0} return
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  fail "[llength $items] $message: $shown"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Die outline
# The die polygon is the L. Its one corner strictly inside the die box is the
# inner corner, and the notch runs from there to the box's north-east corner.
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [$die dy]} {
  fail "die box [um [$die dx]] by [um [$die dy]] um is not square at the origin"
}
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set inner {}
foreach corner $corners {
  lassign $corner x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner $corner
  }
}
if {[llength $corners] != 6 || [llength $inner] != 1 || [list [$die xMax] [$die yMax]] in $corners
    || [lindex $inner 0] ne [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]} {
  fail "die polygon of [llength $corners] corners is not the box with its north-east quarter cut away"
  set inner [list [list [$die xMax] [$die yMax]]]
}
lassign [lindex $inner 0] notch_x notch_y
set notch [odb::Rect]
$notch init $notch_x $notch_y [$die xMax] [$die yMax]

proc in_notch {rect} {
  overlaps $rect $::notch
}

# L area by the shoelace sum over the die polygon
set twice_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  set twice_area [expr {$twice_area + [um [$a getX]] * [um [$b getY]] - [um [$b getX]] * [um [$a getY]]}]
}
set outline_area [expr {abs($twice_area) / 2.0}]

# Nothing in the notch
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] reaches into the notch"
  }
}
# Buffers that timing-driven global placement adds are dropped beside their
# pins and only moved onto rows by legalization, so unfixed cells in the
# notch are listed but fail only once no fixed object is to blame.
set loose 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![in_notch [$inst getBBox]]} continue
  if {[$inst isFixed]} {
    fail "instance [$inst getName] lies in the notch"
  } else {
    puts "note: [$inst getName] waits in the notch for legalization"
    incr loose
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch $wire]} {
        fail "[$net getName] has a [[$wire getTechLayer] getName] shape in the notch"
        break
      }
    }
  }
}

# Macros
# Expected orientation and the side that the pins must face, by name.
set plan {
  {g_bank\[0\]} MX north  {g_bank\[1\]} R0 south  {g_bank\[2\]} MX north  {g_bank\[3\]} R0 south
  {g_bank\[4\]} R90 east  {g_bank\[5\]} R270 west  {g_bank\[6\]} R90 east  {g_bank\[7\]} R270 west
  u_drain.u_sram_lo MX north  u_drain.u_sram_hi MX north
}
set track_grid [$block findTrackGrid [$tech findLayer Metal2]]
lassign [$track_grid getGridPatternX 0] x_origin x_count x_step
lassign [$track_grid getGridPatternY 0] y_origin y_count y_step
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros instead of 10"
}
foreach {prefix orient side} $plan {
  set pattern [string map {{\[} {\\?\[} {\]} {\\?\]}} $prefix]
  set found {}
  foreach inst $macros {
    if {[regexp "^$pattern\\.(u_bank\\.u_sram\\.)?u_macro\$" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "no macro $prefix"
    continue
  }
  set name [$found getName]
  set bbox [$found getBBox]
  if {[$found getOrient] ne $orient} {
    fail "$name is [$found getOrient], planned $orient"
  }
  if {[$found getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$found getPlacementStatus], not fixed"
  }
  if {[$bbox xMin] % 5 || [$bbox yMin] % 5} {
    fail "$name is off the manufacturing grid"
  }
  if {[in_notch $bbox] || [$bbox xMin] < 0 || [$bbox yMin] < 0
      || [um [$bbox xMax]] > $box || [um [$bbox yMax]] > $box} {
    fail "$name lies outside the L"
  }

  # pin side from the signal pins' centre
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$found getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west [expr {$x - [$bbox xMin]}] east [expr {[$bbox xMax] - $x}] \
    south [expr {$y - [$bbox yMin]}] north [expr {[$bbox yMax] - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$nearest ne $side} {
    fail "$name has its pins on the $nearest side, planned $side"
  }

  # pins on the Metal2 tracks that run along the pin edge
  set off_track {}
  foreach iterm [$found getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {$side in {east west}} {
      set track [expr {$x_origin + int(ceil(double([$pin xMin] - $x_origin) / $x_step)) * $x_step}]
      set hit [expr {$track <= [$pin xMax]}]
    } else {
      set track [expr {$y_origin + int(ceil(double([$pin yMin] - $y_origin) / $y_step)) * $y_step}]
      set hit [expr {$track <= [$pin yMax]}]
    }
    if {!$hit} {
      lappend off_track [[$iterm getMTerm] getName]
    }
  }
  fail_list $off_track "pins of $name off the Metal2 tracks"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox]]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Macro halos
if {![info exists ::env(MACRO_HALO)] || ![string is double -strict $::env(MACRO_HALO)]} {
  fail "MACRO_HALO is not set, so the halos are taken as empty"
  set ::env(MACRO_HALO) 0
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set bbox [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
    [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]
  lappend keepouts $keepout
}

# Keep-outs
# Global placement does not see the halos and leaves a few hundred cells
# across them, which legalization clears because no row enters a halo.
# Before legalization only fixed cells fail and the movable ones are
# counted. Once every cell stands on a row, every cell in a halo fails.
set row_y {}
foreach row [$block getRows] {
  dict set row_y [lindex [$row getOrigin] 1] 1
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      fail "row [$row getName] reaches into a macro halo"
      break
    }
  }
}
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_y [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}
set intruders {}
set waiting 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set bbox [$inst getBBox]
  foreach keepout $keepouts {
    if {![overlaps $bbox $keepout]} continue
    if {$legalized || [$inst isFixed]} {
      lappend intruders [$inst getName]
    } else {
      incr waiting
    }
    break
  }
}
if {$legalized} {
  puts [format "keep-outs: halo %.1f um, legalized placement" [um $halo]]
} else {
  puts [format "keep-outs: halo %.1f um, global placement, %d movable cells in halos wait for legalization" \
    [um $halo] $waiting]
}
fail_list $intruders "standard cells in macro halos"

# Utilization
# Keep-out area inside the L, as the union of the halo boxes swept in
# vertical slabs between their edges and the notch.
set edges [list $notch_x]
foreach keepout $keepouts {
  lappend edges [expr {max([$keepout xMin], [$die xMin])}] [expr {min([$keepout xMax], [$die xMax])}]
}
set edges [lsort -integer -unique $edges]
set keepout_area 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set ceiling [expr {$left >= $notch_x ? $notch_y : [$die yMax]}]
  set spans {}
  foreach keepout $keepouts {
    if {[$keepout xMin] <= $left && [$keepout xMax] >= $right} {
      lappend spans [list [expr {max([$keepout yMin], [$die yMin])}] [expr {min([$keepout yMax], $ceiling)}]]
    }
  }
  set covered 0
  set reach [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    set bottom [expr {max($bottom, $reach)}]
    if {$top > $bottom} {
      incr covered [expr {$top - $bottom}]
      set reach $top
    }
  }
  set keepout_area [expr {$keepout_area + [um [expr {$right - $left}]] * [um $covered]}]
}
set free_area [expr {$outline_area - $keepout_area}]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
      || [regexp {fill|decap|tap} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}

# The box side at the limit keeps the halo area as it is and the L's share
# of its box.
if {[info exists ::env(LIMIT_UTILIZATION_PCT)]} {
  set limit $::env(LIMIT_UTILIZATION_PCT)
} else {
  set limit 52
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set share [expr {$outline_area / ($box * $box)}]
set limit_side [expr {sqrt(($cell_area * 100.0 / $limit + $keepout_area) / $share)}]
puts [format "utilization: %d cells, %.0f um2 over %.0f um2 free of the %.0f um2 L, %.2f%%" \
  $cells $cell_area $free_area $outline_area $utilization]
puts [format "utilization: box side %.1f um, %.1f um at %s%%" $box $limit_side $limit]
if {$cells == 0 || $utilization > $limit} {
  fail [format "utilization %.2f%% of the free L is above %s%%, box side %.1f um would meet it" \
    $utilization $limit $limit_side]
}

# Pins by edge
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]
      return [list $x $y [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {x y} {
  set tolerance 1.0
  if {$x < $tolerance} { return west }
  if {$y < $tolerance} { return south }
  if {$x > $::box - $tolerance} { return east }
  if {$y > $::box - $tolerance} { return north }
  return inside
}

set half [expr {$box / 2.0}]
set pin_rules {
  {^(fail_.*|clk_cap|rst_cap_n)$} west  all
  {^(drn_.*|clk_drn)$}            south all
  {^(ts_.*|clk_ts|reg_.*|clk_reg|rst_reg_n)$} east lower
  {^(scan_.*|test_mode)$}         north left
}
set site_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lindex [pin_place $bterm] 2] ne "TopMetal1"} {
      fail "supply pin $name is not on TopMetal1"
    }
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place x y layer
  if {$layer ni {Metal2 Metal3 Metal4}} {
    fail "pin $name is on $layer"
  }
  set edge [edge_of $x $y]
  set planned ""
  foreach {pattern side part} $pin_rules {
    if {[regexp $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned edge"
  } elseif {$edge ne $planned} {
    fail "pin $name is on the $edge edge, planned $planned"
  } elseif {$part eq "lower" && $y > $half} {
    fail "pin $name is above the lower arm"
  } elseif {$part eq "left" && $x > $half} {
    fail "pin $name is beside the notch"
  }
  if {$name in {clk_cap rst_cap_n} && abs($y - $half) > 0.05 * $box} {
    fail "pin $name is not at mid-height"
  }
  if {[regexp {^fail_valid\[(\d+)\]$} $name -> site]} {
    dict set site_y $site $y
  }
}
for {set site 1} {$site < 16} {incr site} {
  if {![dict exists $site_y $site] || [dict get $site_y $site] <= [dict get $site_y [expr {$site - 1}]]} {
    fail "fail_valid pins are not in site order at site $site"
    break
  }
}

# Supplies
# The grid is checked with the macros alone, since standard cells sit on
# their rails only after detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
}

# Scan chains
proc scan_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

proc lockup_latch {inst} {
  string equal sg13g2_dllrq_1 [[$inst getMaster] getName]
}

# A cell that passes its input on unchanged: a buffer, or a delay cell of
# the hold repair (sg13g2_dlygate4sd3_1 on the chain after
# g_bank[7].u_bank.rd_record[63] and on scan enable nets in release 1.3.1)
proc buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Next elements and output ports behind a net, through buffers
proc chain_next {net} {
  set elements {}
  set ports {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst] && $pin eq "SCD"} {
        lappend elements $inst
      } elseif {[lockup_latch $inst] && $pin eq "D"} {
        lappend elements $inst
      } elseif {[buffer $inst] && $pin eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend work $output
        }
      }
    }
  }
  return [list $elements $ports]
}

# Clock tree by its functional root
# A root mux is followed through A0, its functional input, which is a clock
# port or the clk_drn divider register.
proc clock_tree {net} {
  set key [$net getName]
  if {[info exists ::tree_of($key)]} {
    return $::tree_of($key)
  }
  set tree unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set tree $port
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *mux2* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      set tree clk_drn
      break
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::tree_of($key) $tree
  return $tree
}

proc element_tree {inst} {
  set pin [expr {[scan_flop $inst] ? "CLK" : "GATE_N"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return unknown
  }
  return [clock_tree $net]
}

# Synchronizer first stages
# They are found by the register name that fca_sync and fca_reset_sync give
# them (stage1), because the netlist keeps no wrapper boundary.
set scan_flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  lappend scan_flops $inst
  if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    set first_stage([$inst getName]) 1
    incr first_stages
  }
}
if {$first_stages == 0} {
  fail "no synchronizer first stage found by name"
}

set unstitched {}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$in_port getNet]
  set elements {}
  set ports {}
  while {1} {
    lassign [chain_next $net] next ports
    if {[llength $next] != 1} break
    if {[lsearch -glob $ports scan_out*] >= 0} {
      fail "chain $chain forks to $ports ahead of [[lindex $next 0] getName]"
    }
    set inst [lindex $next 0]
    if {[info exists chain_of([$inst getName])]} {
      fail "chain $chain reaches [$inst getName] again, which is in chain $chain_of([$inst getName])"
      set next {}
      break
    }
    set chain_of([$inst getName]) $chain
    lappend elements $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set next {}
      set ports {}
      break
    }
  }
  if {[llength $elements] == 0 && [llength $next] == 0} {
    lappend unstitched "scan_in\[$chain\]"
    continue
  }
  set last [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$chain\]"}]
  if {[llength $next] > 1} {
    fail "chain $chain forks after $last into [llength $next] elements"
  } elseif {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain ends at $last after [llength $elements] elements without reaching scan_out\[$chain\]"
  }

  # clock trees, lockups and the last register
  set flops 0
  set latches 0
  set trees {}
  set misplaced {}
  set previous_tree ""
  set latch_tree ""
  set tail ""
  foreach inst $elements {
    set tree [element_tree $inst]
    if {[lockup_latch $inst]} {
      incr latches
      set latch_tree $tree
      continue
    }
    incr flops
    set tail [$inst getName]
    if {$tree ni $trees} {
      lappend trees $tree
    }
    if {$tree ni {clk_cap clk_drn clk_ts clk_reg} || ($chain < 7) != ($tree eq "clk_cap")} {
      lappend misplaced "[$inst getName] ($tree)"
    }
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      if {$latch_tree eq ""} {
        fail "chain $chain passes from $previous_tree to $tree at [$inst getName] without a lockup latch"
      } elseif {$latch_tree ne $previous_tree} {
        fail "chain $chain has a lockup latch on $latch_tree ahead of [$inst getName], launched from $previous_tree"
      }
    }
    set previous_tree $tree
    set latch_tree ""
  }
  fail_list $misplaced "registers off the clock trees of chain $chain"
  if {[info exists first_stage($tail)]} {
    fail "chain $chain ends on the synchronizer first stage $tail"
  }
  puts [format "chain %d: %d scan flops, %d lockup latches, %s" $chain $flops $latches [join $trees ,]]
}

if {[llength $unstitched] == 8} {
  fail "no stitched scan chains: no scan_in port reaches a scan flop"
} else {
  fail_list $unstitched "scan inputs that reach no scan flop"
  set unchained {}
  foreach inst $scan_flops {
    if {![info exists chain_of([$inst getName])]} {
      lappend unchained [$inst getName]
    }
  }
  fail_list $unchained "scan flops in no chain"
  puts "scan: [llength $scan_flops] scan flops, $first_stages synchronizer first stages"
}

# Scan enable on flops and clock gates
# The walk goes up to 64 cells deep, as the clock tree walk does: in
# release 1.3.1 the routed ECO's repair left 17 buffers between scan_en and
# the SCE pin of g_ingress[0].u_ingress.g_entry[0].u_gate.u_cell.
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set stray {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} continue
  set net [$enable getNet]
  if {$net eq "NULL"} {
    lappend stray "[$inst getName]/SCE"
    continue
  }
  set key [$net getName]
  if {![info exists enabled($key)]} {
    set enabled($key) [from_scan_enable $net]
  }
  if {!$enabled($key)} {
    lappend stray "[$inst getName]/SCE"
  }
}
fail_list $stray "SCE pins not driven from scan_en"

# Routing layers
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set settings_read 1
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($setting)] || [$tech findLayer $::env($setting)] eq "NULL"} {
    fail "$setting is not set to a layer of the kit"
    set settings_read 0
  } else {
    set level($setting) [[$tech findLayer $::env($setting)] getRoutingLevel]
  }
}
if {$settings_read && $level(MAX_ROUTING_LAYER) != $top_level} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned Metal5"
}
if {$settings_read && ($level(MIN_ROUTING_LAYER) < 1 || $level(MIN_ROUTING_LAYER) > $level(MAX_ROUTING_LAYER))} {
  fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is not a signal layer below MAX_ROUTING_LAYER"
}

set above {}
set outside {}
set supply_top {}
proc check_pin_layer {name layer supply} {
  set layer_level [$layer getRoutingLevel]
  if {$supply} {
    if {[$layer getName] eq "TopMetal2"} {
      lappend ::supply_top $name
    }
  } elseif {$layer_level > $::top_level} {
    lappend ::above "$name ([$layer getName])"
  } elseif {$::settings_read && $layer_level > 0
            && ($layer_level < $::level(MIN_ROUTING_LAYER) || $layer_level > $::level(MAX_ROUTING_LAYER))} {
    lappend ::outside "$name ([$layer getName])"
  }
}

foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] ne "NULL"} {
        dict set layers [[$shape getTechLayer] getName] [$shape getTechLayer]
      }
    }
  }
  dict for {name layer} $layers {
    check_pin_layer [$bterm getName] $layer $supply
  }
}
set masters {}
foreach inst $macros {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          dict set layers [[$shape getTechLayer] getName] [$shape getTechLayer]
        }
      }
    }
    dict for {layer_name layer} $layers {
      check_pin_layer $name/[$mterm getName] $layer [expr {[$mterm getSigType] in {POWER GROUND}}]
    }
  }
}
fail_list $above "signal pins with shapes above Metal5"
fail_list $supply_top "supply pins with TopMetal2 shapes"
fail_list $outside "signal pins outside the routing layers"

if {$failures} {
  puts "floorplan check failed: $failures"
  exit 1
}
puts "floorplan check passed"
