# Timing and electrical ECO on the routed database, in one mode
# ECO_SDC names the mode's constraints, ECO_IN and ECO_OUT the databases in
# the results folder, ECO_SPEF the input's parasitics and ECO_REPAIR the
# repair steps. A session that changes nothing writes its input.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Estimated wires
# The nets that the session changes are estimated from their global routes.
# On signoff-4's detailed route the extracted capacitance of the nets over
# 50 fF was 1.15 to 1.21 times their global-route estimate at the median
# (eco-2), and signoff-5's func session, which took the estimates as they
# are, read +0.005 ns of setup where its extraction read -0.619 ns. The
# session scales the estimated wires' resistance and capacitance by
# WIRE_SCALE; routed nets keep their extracted parasitics.
set ::hornshark_wire_scale $::env(WIRE_SCALE)
source [file join [file dirname [info script]] layer_rc.tcl]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_setup.tcl]

set block [ord::get_db_block]
set tag [file rootname $::env(ECO_OUT)]

proc slack_line {when} {
  puts [format "eco %s: setup %.3f ns (TNS %.1f), hold %.3f ns (TNS %.2f)" $when \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set report $::env(REPORTS_DIR)/${::tag}_[string map {" " _} $when]_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "eco $when: $violations slew and capacitance violations"
  return $violations
}

# The input as the session's result
# The detailed route stage leaves antennas to these sessions, so a session
# that would copy an input with antenna violations stops instead, except
# the clock session, which comes before the first round.
proc keep_input {reason} {
  # the clock session hands its input to the first round, which repairs them
  if {$::env(ECO_REPAIR) ne "clock" && [check_antennas]} {
    error "eco: $reason, but the input has antenna violations"
  }
  puts "eco: $reason"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# Parasitics
# The input's SPEF comes from a session of its own (flow/extract.tcl),
# because extraction reorders the routed wires in the database, and the
# detailed router then fails to read some of them back (DRT-1010,
# unsupported non-orthogonal wire, at pins near the FIFO macros and ports).
# The global router starts in incremental mode and every net is first
# estimated from its global route; the resizer then estimates the nets that
# it creates or changes from their global routes too, where they would
# otherwise be taken as ideal. Every routed net then takes its extracted
# parasitics, each corner from its copy with the sign-off's capacitance scale.
# A later session estimates from placement (ECO_ESTIMATES): on the database
# of an earlier session the resizer stopped on nets whose stored guides did
# not reach all of their pins (RSZ-0074, net18789 after signoff-6's second
# round).
global_route -start_incremental
estimate_parasitics -$::env(ECO_ESTIMATES)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}
set violations_before [slack_line "before"]

# Cells and connections before the repair
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot $block] cells_before nets_before
# cells that a clock step moved, sized or added
set ::eco_moved_cells {}

# Clock repeaters (step "clock")
# Clock trunks that join the two east channels cross a bank pair. The
# vertical layers under Metal5 are blocked over the SRAMs, so the routes go
# round the pair's end: in release 1.2, clknet_6_60__leaf_clk_cap_regs ran
# from its driver at (1,508, 488 um) east to x 1,940 um, up and back west to
# leaves at y 790 um, about 1,200 um of Metal4 and Metal5, and those leaves
# took 0.340 ns of slew at slow against the clock-path limit of 0.23 ns.
# Two dummy loads of the tree builder (clkload3, clkload50) hung across a
# pair from their drivers in the same way.
# For a clock net whose sinks see more slew than ECO_REPEAT_SLEW (ns, worst
# loaded corner), the step
# - moves a far sink that is a dummy load (a cell whose output drives
#   nothing) beside the net's driver, and
# - drives the other far sinks through a repeater of the driver's cell,
#   placed halfway along the net's global route from the driver to the
#   farthest of them, where the route has the wire length of the detour;
#   a far sink that lies nearer the driver than the repeater's point, by
#   route, stays on the driver.
# A far sink within ECO_CLOCK_REACH um of route from the driver is left
# alone: a repeater there would only add its delay. A net with a single
# sink is left to the tap moves of the second round.
# A repeater makes its far sinks later and the driver's other loads earlier,
# by about 0.1 ns each way at slow (trial clk-14), so the step runs in a
# session of its own before the first round, whose macro lead step then
# reads the new arrivals extracted. The first round runs the step once more
# on that session's routes: a clock net that the session routed again can
# come back longer, as clknet_2_2_0_clk_cap did in release 1.3.1 (995 and
# 1,022 ohm at slow to clkbuf_4_11/4_10__f_clk_cap, where the detailed
# route had 611 and 407, and 0.29 ns of slew), and its far sinks then get a
# repeater of their own. The legalization below
# puts moved and added cells on rows, and the changed nets are routed
# again. A net's route is taken from its guides: boxes on one layer or on
# adjacent layers that touch are joined, at the Manhattan distance of their
# centres.
# The first version of this step (eco-2, trial C) put the repeater halfway
# between the driver and the far sinks' centre, which over a bank pair the
# legalization moved to the nearest row; on signoff-4 it took the worst
# clock-path slew only from 0.408 to 0.375 ns.
# An output port on a clock net: a buffer that drives it slower than the
# limit is sized up to sg13g2_buf_8; returns 1 where it did
proc clock_port_driver {net driver limit} {
  set port_slew 0.0
  foreach bterm [$net getBTerms] {
    set port [get_ports [$bterm getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $port $property]
      if {$slew > $port_slew} { set port_slew $slew }
    }
  }
  set driver_master [[$driver getInst] getMaster]
  if {$port_slew <= $limit || ![string match sg13g2_buf_* [$driver_master getName]]
      || [$driver_master getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
    return 0
  }
  puts [format "eco clock: %s (%s) drives a port at %.3f ns, now sg13g2_buf_8" \
    [[$driver getInst] getName] [$driver_master getName] $port_slew]
  [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  return 1
}
set ::clock_repeater_count 0
proc guide_route_point {net from to} {
  # from, to: points {x y} in database units; returns {length point} with
  # the route length from 'from' to 'to' and the point halfway along it
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return ""
  }
  # the box nearest each end point
  set ends {}
  foreach point [list $from $to] {
    lassign $point px py
    set best -1
    set best_distance 0
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] level x0 y0 x1 y1
      set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
      set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
      if {$best < 0 || $dx + $dy < $best_distance} {
        set best $i
        set best_distance [expr {$dx + $dy}]
      }
    }
    lappend ends $best
  }
  lassign $ends first last
  # shortest path over touching boxes (Dijkstra on box centres)
  set centres {}
  foreach box $boxes {
    lassign $box level x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set distance [lrepeat $count -1]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance $first 0.0
  while {1} {
    set u -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $distance $i] >= 0
          && ($u < 0 || [lindex $distance $i] < [lindex $distance $u])} {
        set u $i
      }
    }
    if {$u < 0 || $u == $last} break
    lset done $u 1
    lassign [lindex $boxes $u] ul ux0 uy0 ux1 uy1
    lassign [lindex $centres $u] ucx ucy
    for {set v 0} {$v < $count} {incr v} {
      if {[lindex $done $v]} continue
      lassign [lindex $boxes $v] vl vx0 vy0 vx1 vy1
      if {abs($vl - $ul) > 1 || $vx0 > $ux1 || $vx1 < $ux0 || $vy0 > $uy1 || $vy1 < $uy0} continue
      lassign [lindex $centres $v] vcx vcy
      set d [expr {[lindex $distance $u] + abs($vcx - $ucx) + abs($vcy - $ucy)}]
      if {[lindex $distance $v] < 0 || $d < [lindex $distance $v]} {
        lset distance $v $d
        lset previous $v $u
      }
    }
  }
  if {[lindex $distance $last] < 0} {
    return ""
  }
  set path [list $last]
  while {[lindex $path 0] != $first} {
    set path [linsert $path 0 [lindex $previous [lindex $path 0]]]
  }
  set length [lindex $distance $last]
  set half [expr {$length / 2.0}]
  set walked 0.0
  lassign [lindex $centres $first] x y
  foreach i [lrange $path 1 end] {
    lassign [lindex $centres $i] nx ny
    set step [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$walked + $step >= $half && $step > 0} {
      # along the leg, first in x and then in y
      set rest [expr {$half - $walked}]
      set along_x [expr {min($rest, abs($nx - $x))}]
      set x [expr {$x + ($nx > $x ? $along_x : -$along_x)}]
      set rest [expr {$rest - $along_x}]
      set y [expr {$y + ($ny > $y ? $rest : -$rest)}]
      return [list $length [list [expr {round($x)}] [expr {round($y)}]]]
    }
    set walked [expr {$walked + $step}]
    set x $nx
    set y $ny
  }
  return [list $length [list [expr {round($x)}] [expr {round($y)}]]]
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc clock_repeaters {block limit reach} {
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  foreach net $nets {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]
          || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} { lappend far [list $iterm $slew] }
    }
    if {$driver eq "" || [llength $far] == 0} continue
    # a net with one sink is the tap step's
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr sinks
      }
    }
    if {$sinks == 1 && [llength [$net getBTerms]] == 0} continue
    set driver_inst [$driver getInst]
    if {[$driver_inst getName] in $::eco_moved_cells} continue
    lassign [$driver_inst getLocation] drive_x drive_y
    set repeat {}
    foreach entry $far {
      lassign $entry iterm slew
      set inst [$iterm getInst]
      if {[is_dummy_load $inst]} {
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $drive_x $drive_y
        $inst setPlacementStatus PLACED
        lappend ::eco_moved_cells [$inst getName]
        incr added
        puts [format "eco clock: dummy load %s (slew %.3f ns) from (%.1f, %.1f) beside its driver %s" \
          [$inst getName] $slew [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
          [$driver_inst getName]]
      } else {
        lappend repeat $entry
      }
    }
    if {[llength $repeat] == 0} continue
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      puts "eco clock: [$net getName] has far sinks, but its driver [$driver_inst getName] is no buffer"
      continue
    }
    # the far sink with the longest route
    set longest ""
    set routed {}
    foreach entry $repeat {
      set route [guide_route_point $net [iterm_centre $driver] [iterm_centre [lindex $entry 0]]]
      if {$route eq ""} {
        puts "eco clock: [$net getName] has no guide route to [[[lindex $entry 0] getInst] getName]"
        continue
      }
      lappend routed [concat $entry [lindex $route 0]]
      if {$longest eq "" || [lindex $route 0] > [lindex $longest 0]} {
        set longest $route
      }
    }
    if {$longest eq ""} continue
    lassign $longest length point
    if {$length < $reach * $dbu} {
      puts [format "eco clock: %s far sinks lie %.0f um of route from the driver, within %s um" \
        [$net getName] [expr {$length / $dbu}] $reach]
      continue
    }
    # A far sink moves to the repeater only where the repeater's point is
    # nearer it by route than the driver is. In release 1.3.1's first clock
    # session the repeater of clknet_2_2_0_clk_cap stood 215 um south of its
    # driver, on the way to the far sinks there, and also took
    # clkbuf_4_11__f_clk_cap, 290 um north of the driver: that sink's route
    # then ran back past the driver, it arrived 0.29 ns later at slow, and
    # the 24 gated subtrees below it ended the clk_cap tree at 2.08 ns where
    # the register mean was 1.69 ns (clk_cap skew 0.681 ns against 0.6).
    # A sink left on the driver sheds the load of the far part of the net.
    set repeat {}
    foreach entry $routed {
      lassign $entry iterm slew driver_length
      set from_point [guide_route_point $net $point [iterm_centre $iterm]]
      if {$from_point ne "" && [lindex $from_point 0] >= $driver_length} {
        puts [format "eco clock: %s (slew %.3f ns) stays on %s: %.0f um of route from the driver, %.0f um from the repeater's point" \
          [[$iterm getInst] getName] $slew [$net getName] \
          [expr {$driver_length / $dbu}] [expr {[lindex $from_point 0] / $dbu}]]
        continue
      }
      lappend repeat [list $iterm $slew]
    }
    lassign $point x y
    # a later session's repeaters follow the earlier ones' numbers
    set name clock_repeater_[incr ::clock_repeater_count]
    while {[$block findInst $name] ne "NULL"} {
      set name clock_repeater_[incr ::clock_repeater_count]
    }
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach entry $repeat {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_moved_cells $name
    set names {}
    foreach entry $repeat {
      lappend names [format "%s %.3f" [[[lindex $entry 0] getInst] getName] [lindex $entry 1]]
    }
    puts [format "eco clock: %s (%s) repeats %s at (%.1f, %.1f), halfway along %.0f um of route, for %s" \
      $name [[$driver_inst getMaster] getName] [$net getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$length / $dbu}] [join $names ", "]]
    incr added
  }
  global_connect
  return $added
}
# Clock output ports (step "ports")
# The clk_drn port's driver (output6922, sg13g2_buf_1, 166 um from the
# port) gave the port 0.299 ns of slew at slow in trial clk-7, against the
# clock-path limit. Each clock output port's driver is sized as above.
if {"ports" in $::env(ECO_REPAIR)} {
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] == 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[clock_port_driver $net $iterm $::env(ECO_CLOCK_SLEW)]} {
          lappend ::eco_moved_cells [[$iterm getInst] getName]
          incr sized
        }
      }
    }
  }
  puts "eco ports: $sized clock port drivers sized up"
}

# Clock tap moves (step "taps")
# A clock buffer that drives a single sink over a long wire is moved to the
# middle of its input driver and that sink, so that the two wires share the
# length. In signoff-5 the tap buffer of the clk_drn divider (sg13g2_buf_8
# at 517, 971 um) drove the divider's clock pin 1,140 um away (890, 194 um)
# at 160.6 ps of slew at typical, against 150 ps. The step takes a net whose
# sink sees more slew than ECO_CLOCK_SLEW (ns, worst loaded corner). The
# moved buffers are legalized with the changed cells below.
proc clock_tap_moves {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  foreach net $nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]
                && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        # an antenna diode is no sink: the first round's antenna repair put
        # ANTENNA_222 on the divider's tap net, and the step then passed it
        # by (trial clk-12, divider clock pin 235.85 ps at typical)
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] != 1 || [llength [$net getBTerms]] != 0} continue
    set sink [lindex $sinks 0]
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set source ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} continue
    lassign [$source getLocation] source_x source_y
    # the pin and not the cell's origin, which lies up to 400 um from the
    # clock pin of an SRAM
    set box [$sink getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] old_x old_y
    set x [expr {round(($source_x + $sink_x) / 2.0)}]
    set y [expr {round(($source_y + $sink_y) / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_moved_cells [$inst getName]
    incr moved
    puts [format "eco taps: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f), between %s and %s, sink slew %.3f ns" \
      [$inst getName] [[$inst getMaster] getName] \
      [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [$source getName] [[$sink getInst] getName] $slew]
  }
  return $moved
}
if {"taps" in $::env(ECO_REPAIR)} {
  puts "eco taps: [clock_tap_moves $block $::env(ECO_CLOCK_SLEW)] clock buffers moved"
}

# Late branches (step "late")
# The tree builder balanced the clk_cap tree with delay buffers (delaybuf_*)
# on its own estimates. Routed, some branches behind them end late: after
# release 1.3.1's clock session delaybuf_18_clk_cap (sg13g2_buf_16) fed the
# gates of u_drain.copy_clk_clone3 and u_crossbar.g_port[0].record_clk_clone2,
# whose registers ended at 2.026 and 1.937 ns at slow against a register
# mean of 1.680 ns, 0.35 and 0.26 ns late, while the plan's skew split
# allows the latest register 0.2 ns after the mean. From each register later
# than ECO_LATE_BRANCH ns after the clk_cap mean (slow, extracted) the step
# walks up the tree to the nearest delay buffer. Where every register below
# that buffer arrives after the mean, the buffer is taken out and its loads
# move to its input net; the branch then gains the buffer's delay, about
# 0.12 ns at slow. The changed nets are routed again below.
proc tree_registers_below {iterm seen_name} {
  # register clock pins (instance names) below a clock driver's output
  upvar $seen_name seen
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    if {$load eq $iterm || ![$load isInputSignal]} continue
    set inst [$load getInst]
    set inst_name [$inst getName]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $cell]
        || ([regexp {^sg13g2_s?lgcp_} $cell] && [[$load getMTerm] getName] eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[tree_registers_below $out seen]
        }
      }
    } else {
      lappend found $inst_name
    }
  }
  return $found
}
proc late_branches {block limit} {
  sta::worst_slack -max
  lassign [::clock_arrival::measure clk_cap] name pins means
  if {![dict exists $means slow]} {
    error "eco late: no clk_cap register arrivals at slow"
  }
  set mean [expr {[dict get $means slow] * 1e9}]
  set arrival [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      # the database's name, which escapes the brackets that STA's leaves bare
      dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] \
        [expr {[dict get $corners slow] * 1e9}]
    }
  }
  # the nearest delay buffer above each late register
  set candidates [dict create]
  dict for {inst_name time} $arrival {
    if {$time - $mean <= $limit} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
          && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set iterm $candidate
        break
      }
    }
    for {set level 0} {$iterm ne "" && $level < 24} {incr level} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} break
      set up [$driver getInst]
      set cell [[$up getMaster] getName]
      if {[string match delaybuf_* [$up getName]] && [string match sg13g2_buf_* $cell]} {
        dict set candidates [$up getName] 1
        break
      }
      if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        set iterm [$up findITerm A]
      } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
        set iterm [$up findITerm CLK]
      } else {
        break
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
    }
  }
  set bypassed 0
  foreach buffer_name [dict keys $candidates] {
    set buffer [$block findInst $buffer_name]
    set input [[$buffer findITerm A] getNet]
    set output_iterm [$buffer findITerm X]
    set output [$output_iterm getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set seen [dict create]
    set below [tree_registers_below $output_iterm seen]
    set earliest ""
    set latest ""
    foreach inst_name $below {
      if {![dict exists $arrival $inst_name]} continue
      set time [dict get $arrival $inst_name]
      if {$earliest eq "" || $time < $earliest} { set earliest $time }
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    if {$earliest eq "" || $earliest <= $mean} {
      puts [format "eco late: %s stays, a register below it arrives at %s ns, the mean is %.3f ns" \
        $buffer_name [expr {$earliest eq "" ? "none" : [format %.3f $earliest]}] $mean]
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {$iterm ne $output_iterm && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set names {}
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend ::eco_moved_cells [[$iterm getInst] getName]
    }
    set cell_name [[$buffer getMaster] getName]
    [$buffer findITerm A] disconnect
    $output_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr bypassed
    puts [format "eco late: %s (%s) taken out, registers below it at %.3f to %.3f ns against a mean of %.3f ns; %s on %s" \
      $buffer_name $cell_name $earliest $latest $mean [join $names ", "] [$input getName]]
  }
  return $bypassed
}
if {"late" in $::env(ECO_REPAIR)} {
  puts "eco late: [late_branches $block $::env(ECO_LATE_BRANCH)] delay buffers taken out"
}
# after the tap moves, which take the single-sink nets, and the late
# branches, which read the extracted arrivals
if {"clock" in $::env(ECO_REPAIR)} {
  set changes [clock_repeaters $block $::env(ECO_REPEAT_SLEW) $::env(ECO_CLOCK_REACH)]
  puts "eco clock: $changes repeaters and dummy loads moved"
}
# Near clock repeaters (step "near", second round)
# The first round's routes can leave a clock net's sinks over the repeat
# slew within the reach above: in release 1.3.1 the first round moved the
# dummy load clkload45 beside clkbuf_6_47__f_clk_cap_regs, the net was
# routed again, and its three south leaf buffers, 410 um of route from the
# driver, kept 0.235 to 0.240 ns of slew at slow against the clock-path
# limit of 0.23 ns. This step puts the repeater on such a net at any reach;
# their registers, at up to 1.79 ns there, end about 0.08 ns later.
if {"near" in $::env(ECO_REPAIR)} {
  set changes [clock_repeaters $block $::env(ECO_REPEAT_SLEW) 0]
  puts "eco near: $changes repeaters and dummy loads moved"
}

# Named sizes (step "sizes")
# The last violations, mended by hand-picked sizes read from the extracted
# paths. ECO_SIZES lists instance:from:to triples; an instance that is
# missing or not of the cell named first stops the session, so that a
# changed flow never sizes another cell. The new sizes are legalized and
# their nets routed again below.
if {"sizes" in $::env(ECO_REPAIR)} {
  set db [ord::get_db]
  foreach triple $::env(ECO_SIZES) {
    lassign [split $triple :] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco sizes: no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $from} {
      error "eco sizes: $name is $master, not $from"
    }
    set new [$db findMaster $to]
    if {$new eq "NULL"} {
      error "eco sizes: no cell $to"
    }
    $inst swapMaster $new
    lappend ::eco_moved_cells $name
    puts "eco sizes: $name from $from to $to"
  }
}

# Macro clock leads (step "leads")
# The tap stage hangs each macro clock pin through a buffer of its own
# (clock_pin_buffer_*) 0.3 ns ahead of its clock's mean register arrival,
# on the tree's estimates. Routed, the leads moved: in trial clk-7 the north
# banks 6 and 7 led by 0.47 ns and banks 4 and 5 by 0.39 ns, and with them
# the clk_cap skew was 0.792 ns where the registers alone spanned 0.45 ns.
# The plan's skew split asks for the macros 0.2 to 0.4 ns ahead of the mean
# with the latest register at most 0.2 ns after it; the registers' late end
# lay 0.28 to 0.31 ns after the mean in clk-7 and clk-8, so the step aims at
# the low end of the lead, ECO_MACRO_LEAD (ns at slow). On the extracted
# parasitics, a pin that leads by more than 0.03 ns over the aim gets
# buffers in series before its pin buffer, one at a time, each of the
# strength that brings the lead nearest the aim, up to three. Moving the pin
# buffer to a later tap instead (trial clk-8) found none within 300 um for
# banks 4 and 5 and left banks 6 and 7 at 0.37 ns. A pin that leads by less
# is left: it costs no skew and gives hold more room, and the earlier taps near banks 2
# and 3 are trunk nets (clknet_4_15_0, 0.316 ns of slew in clk-7). A new
# load on a routed net has no place in the net's extracted parasitics, so
# the first delay buffer's estimate adds back the arrival that its input
# lost against the pin buffer's input before. The changed connections are
# routed again with the changed nets below.
# The second round runs the step again on the first round's extraction:
# there the first round's clock step had made clock_repeater_2's subtree
# 0.09 ns earlier in release 1.3.1, on routes that the first round's leads
# step could only estimate, and the drain lo macro's A_CLK led the
# register mean by 0.35 ns (clk_cap skew 0.607 ns at slow).
proc clock_arrival_at {pin_name clock} {
  # brings the arrivals up to date after a change to the netlist
  sta::worst_slack -max
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock slow]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock slow] * 1e9}]
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Buffers in series before a macro's pin buffer until the pin's lead at
# slow comes within 0.03 ns of the aim; returns the number added
proc delay_pin_buffer {block inst macro_pin clock mean aim} {
  set input [$inst findITerm A]
  set at_input [clock_arrival_at [iterm_name $input] $clock]
  set lead [expr {$mean - [clock_arrival_at [iterm_name $macro_pin] $clock]}]
  set first $lead
  set added 0
  set lost 0
  set db [ord::get_db]
  lassign [$inst getLocation] x y
  while {$added < 3 && $lead - $aim > 0.03} {
    # a later round's delay buffers follow the earlier round's numbers
    set number $added
    set name [format "clock_pin_delay_%d_%s" $number [$inst getName]]
    while {[$block findInst $name] ne "NULL"} {
      set name [format "clock_pin_delay_%d_%s" [incr number] [$inst getName]]
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # the first buffer takes the pin buffer's place on the tap net; the
    # wire delay that the estimate loses there is added back
    if {$added == 0} {
      set lost [expr {$at_input - [clock_arrival_at [iterm_name [$buffer findITerm A]] $clock]}]
      puts [format "eco leads: %s tap wire %.3f ns left out of the estimate" [$inst getName] $lost]
    }
    set best ""
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      $buffer swapMaster [$db findMaster $master]
      set arrival [clock_arrival_at [iterm_name $macro_pin] $clock]
      if {$arrival eq ""} continue
      set new_lead [expr {$mean - $arrival - $lost}]
      if {$best eq "" || abs($new_lead - $aim) < abs($best_lead - $aim)} {
        set best $master
        set best_lead $new_lead
      }
    }
    if {$best eq "" || abs($best_lead - $aim) > abs($lead - $aim) - 0.01} {
      $input disconnect
      [$buffer findITerm A] disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      break
    }
    $buffer swapMaster [$db findMaster $best]
    lappend ::eco_moved_cells $name
    set lead $best_lead
    incr added
    puts [format "eco leads: %s lead %.3f ns, %s (%s) before %s, lead %.3f ns estimated" \
      [iterm_name $macro_pin] $first $name $best [$inst getName] $lead]
  }
  if {$added == 0} {
    puts [format "eco leads: %s lead %.3f ns, no buffer brings it nearer %.2f ns" \
      [iterm_name $macro_pin] $first $aim]
  }
  return $added
}
proc macro_leads {block} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set aim $::env(ECO_MACRO_LEAD)
  sta::worst_slack -max
  foreach clock {clk_cap clk_drn} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean($clock) [expr {[dict get $means slow] * 1e9}]
  }
  foreach inst [$block getInsts] {
    if {![string match clock_pin_buffer_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set tap [$input getNet]
    set output [[$inst findITerm X] getNet]
    if {$tap eq "NULL" || $output eq "NULL"} continue
    set macro_pin ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
    if {$macro_pin eq ""} continue
    set clock ""
    foreach candidate {clk_cap clk_drn} {
      if {[clock_arrival_at [iterm_name $macro_pin] $candidate] ne ""} {
        set clock $candidate
        break
      }
    }
    if {$clock eq ""} continue
    set lead [expr {$mean($clock) - [clock_arrival_at [iterm_name $macro_pin] $clock]}]
    if {$lead - $aim <= 0.03} continue
    incr moved [delay_pin_buffer $block $inst $macro_pin $clock $mean($clock) $aim]
  }
  return $moved
}
if {"leads" in $::env(ECO_REPAIR)} {
  puts "eco leads: [macro_leads $block] macro clock buffers moved to other taps or delay buffers added"
}

# Parasitics after the clock steps
# Cells and nets that the steps above add, remove or resize through the
# database leave the estimator's list of changed nets filled, and the repair
# then stops (EST-0104, inconsistent parasitics state; the leads step in the
# first round of trial clk-12). Estimating from global routes again kept
# the list and stopped the same way; estimating from placement empties it.
# Where a clock step changed anything and a repair follows, the session
# therefore estimates from placement, as the later rounds do, and takes each
# corner's extraction over that again. The new nets keep their estimates.
if {[llength $::eco_moved_cells] > 0 && [llength [lsearch -all -inline -regexp $::env(ECO_REPAIR) {^(design|setup|hold)$}]] > 0} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
  }
  slack_line "clock steps"
}

# Buffers at macro pins (step "pins")
# Slew and capacitance misses that the repair rounds leave at an SRAM pin
# get a buffer beside the pin. Trial clk-12 kept g_bank[6]'s A_REN at
# 0.62 ns of slew against 0.60 through four rounds (driven by a
# sg13g2_a21oi_1 with three more loads 400 um away), and signoff-10 kept the
# drain FIFO's B_DOUT[25] over its capacitance limit (three loads 130 um
# away). An input pin then hangs alone on a sg13g2_buf_4, whose input takes
# its place on the net; an output pin drives the buffer alone, and the
# buffer takes its loads. The buffer stands just outside the macro's halo,
# at the edge nearest the pin, and the legalization below puts it on a row.
proc macro_pin_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set file [open $::env(REPORTS_DIR)/${::tag}_before_electrical.rpt]
  set over {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name] && $name ni $over} {
      lappend over $name
    }
  }
  close $file
  set added 0
  foreach name $over {
    # the report prints the instance name without the database's escapes
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set mbox [$macro getBBox]
    set offset [expr {$::env(MACRO_HALO) + 2.0}]
    set edges [list \
      [list [expr {abs($x - [$mbox xMin] / double($dbu))}] [expr {[$mbox xMin] / double($dbu) - $offset}] $y] \
      [list [expr {abs($x - [$mbox xMax] / double($dbu))}] [expr {[$mbox xMax] / double($dbu) + $offset}] $y] \
      [list [expr {abs($y - [$mbox yMin] / double($dbu))}] $x [expr {[$mbox yMin] / double($dbu) - $offset}]] \
      [list [expr {abs($y - [$mbox yMax] / double($dbu))}] $x [expr {[$mbox yMax] / double($dbu) + $offset}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
    # inside the core, for a macro at the block's edge
    set core [$block getCoreArea]
    set bx [expr {min(max($bx, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 4.0)}]
    set by [expr {min(max($by, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 4.0)}]
    set buffer_name "macro_pin_buffer_[incr ::macro_pin_buffer_count]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    if {[$iterm isOutputSignal]} {
      # the buffer takes every load of the macro output
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          $other disconnect
          $other connect $new_net
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
    } else {
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $iterm connect $new_net
    }
    $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::eco_moved_cells $buffer_name
    incr added
    puts [format "eco pins: %s (%s) beside %s at (%.1f, %.1f)" $buffer_name \
      [$master getName] $name $bx $by]
  }
  return $added
}
set ::macro_pin_buffer_count 0
if {"pins" in $::env(ECO_REPAIR)} {
  puts "eco pins: [macro_pin_buffers $block] macro pin buffers added"
}

# Diodes at the SRAMs (step "diodes")
# check_antennas reads a macro pin's gate area from the LEF, but not the
# metal inside the macro that joins the pin to its gates. The kit's antenna
# rules count that metal, and count a driver's or a diode's diffusion only
# from the layer whose metal joins it to the gate (scripts/antenna_gds.sh
# checks them so on the GDS). An SRAM input's own wire takes up to 41% of
# the ratio limit of 200 (the two-port macro's ADDR[7], ANTENNAMAXAREACAR
# 82.4 in its LEF), so a route that reaches its driver only through Metal4
# or Metal5 may leave the Metal2 and Metal3 that hang on the pin over the
# limit. The step therefore puts a sg13g2_antennanp beside each SRAM input
# and beside each gate that an SRAM output drives, so that the diode, and
# not the far end of the route, discharges the gate from the lowest routed
# layers. A diode stands
# just outside the macro's halo at the edge nearest the input pin, or on
# the load itself, and the legalization below puts it on the nearest free
# site. An input that a tie cell drives gets none: its driver's diffusion
# stands 12 to 53 um away, outside the halo, and joins it through Metal1
# and Metal2. A pin whose net already has a diode within ECO_DIODE_REACH um of
# the pin gets none either, nor does one whose net has a diode from an
# earlier diodes session, wherever the legalization put it (up to 59.5 um
# from its spot in antenna-1), so that the session after the closing
# repair adds diodes only on the nets that the repair made.
proc diode_spot_at_macro {block iterm} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set mbox [[$iterm getInst] getBBox]
  set offset [expr {$::env(MACRO_HALO) + 1.0}]
  set edges [list \
    [list [expr {abs($x - [$mbox xMin] / double($dbu))}] [expr {[$mbox xMin] / double($dbu) - $offset - 1.44}] $y] \
    [list [expr {abs($x - [$mbox xMax] / double($dbu))}] [expr {[$mbox xMax] / double($dbu) + $offset}] $y] \
    [list [expr {abs($y - [$mbox yMin] / double($dbu))}] $x [expr {[$mbox yMin] / double($dbu) - $offset - 3.78}]] \
    [list [expr {abs($y - [$mbox yMax] / double($dbu))}] $x [expr {[$mbox yMax] / double($dbu) + $offset}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
  set core [$block getCoreArea]
  set bx [expr {min(max($bx, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 4.0)}]
  set by [expr {min(max($by, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 4.0)}]
  return [list [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]]
}

proc net_has_diode_near {net iterm reach earlier} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
    if {[dict exists $earlier [[$other getInst] getName]]} {
      return 1
    }
    set obox [[$other getInst] getBBox]
    set dx [expr {max(0, max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax]))}]
    set dy [expr {max(0, max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax]))}]
    if {$dx + $dy <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

proc driven_by_tie {net} {
  # the platform's tie cells, as "cell port"
  set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} {
      return 1
    }
  }
  return 0
}

proc macro_diodes {block} {
  set master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
  if {$master eq "NULL"} {
    error "eco diodes: no cell $::env(ECO_DIODE_CELL)"
  }
  set diode_pin [lindex [$master getMTerms] 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin $mterm
    }
  }
  set reach $::env(ECO_DIODE_REACH)
  # pins and the spots of their diodes
  set targets {}
  set tied 0
  set covered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        if {[driven_by_tie $net]} {
          incr tied
          continue
        }
        lappend targets [list $iterm $net [diode_spot_at_macro $block $iterm]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
          if {[[$load_inst getMaster] isBlock]} {
            lappend targets [list $load $net [diode_spot_at_macro $block $load]]
          } else {
            lappend targets [list $load $net [$load_inst getLocation]]
          }
        }
      }
    }
  }
  # diodes of an earlier diodes session
  set earlier [dict create]
  foreach inst [$block getInsts] {
    if {[string match macro_diode_* [$inst getName]]} {
      dict set earlier [$inst getName] 1
    }
  }
  set added 0
  foreach target $targets {
    lassign $target iterm net spot
    if {[net_has_diode_near $net $iterm $reach $earlier]} {
      incr covered
      continue
    }
    # a later diodes session finds the names of the earlier one taken
    set name "macro_diode_[incr ::macro_diode_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "macro_diode_[incr ::macro_diode_count]"
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm [$diode_pin getName]] connect $net
    $diode setLocation {*}$spot
    $diode setPlacementStatus PLACED
    lappend ::eco_moved_cells $name
    incr added
  }
  puts [format "eco diodes: %d pins, %d diodes added, %d pins with a diode within %s um or on a net with an earlier session's diode, %d tied inputs left alone" \
    [llength $targets] $added $covered $reach $tied]
  return $added
}
set ::macro_diode_count 0
if {"diodes" in $::env(ECO_REPAIR)} {
  macro_diodes $block
}

# A clean input
# With a setup margin every round finds paths to work on, so an input that
# meets setup, hold and the electrical limits is kept as it is.
if {"clock" ni $::env(ECO_REPAIR) && [llength $::eco_moved_cells] == 0 && $violations_before == 0
    && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  keep_input "setup, hold, slew and capacitance met"
}

# Clock networks of both modes
# A net that carries a clock in one mode is plain data in the other, so
# every clock net is left alone. Their drivers stay free, because a
# dont-touch clock gate stops repair on its enable net (RSZ-3006).
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend frozen $net
}

# Repair
# ECO_REPAIR lists the steps: clock or taps (above), design (slew,
# capacitance and fanout), setup and hold, in that order, since hold repair
# keeps the setup slack that it finds. ECO_SETUP_MOVES, if set, limits the setup moves (a -sequence list).
# Hold buffers drive short nets beside their loads.
set steps $::env(ECO_REPAIR)
# With ECO_AS_NEEDED=1 a step runs only where its input misses what it
# repairs, read just before the step: design where a slew or capacitance
# limit is missed, setup where setup slack is negative, hold where hold
# slack is. The closing session after the diodes (make eco-close) uses it:
# with its setup margin a round always finds paths to resize, and in
# release 1.3.1 a further full round after the shift session estimated
# +0.108 ns of setup where its extraction read -0.569 ns.
proc step_needed {step} {
  if {![info exists ::env(ECO_AS_NEEDED)] || $::env(ECO_AS_NEEDED) ne "1"} {
    return 1
  }
  switch $step {
    design { set needed [expr {$::violations_before > 0}] }
    setup { set needed [expr {[sta::worst_slack -max] < 0}] }
    hold { set needed [expr {[sta::worst_slack -min] < 0}] }
    default { set needed 1 }
  }
  if {!$needed} {
    puts "eco: step $step not needed"
  }
  return $needed
}
if {"design" in $steps && ![step_needed design]} {
  set steps [lsearch -all -inline -not -exact $steps design]
}
if {"design" in $steps} {
  repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
  slack_line "design"
}

# Buffers at macro outputs
# repair_design leaves an SRAM output over its capacitance limit where the
# net's only load is a buffer that it placed far along the wire: in
# signoff-5 the drain FIFO's B_DOUT[19] drove wire27484 (sg13g2_buf_4) 302 um
# away, 80 fF against 60 fF at slow. Such a buffer is moved to the pin, and
# the legalization below puts it beside the macro's halo.
if {"design" in $steps} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(REPORTS_DIR)/${tag}_design_electrical.rpt]
  set section ""
  set over {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (\S+)} $line -> section]} continue
    if {$section eq "capacitance" && [regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      lappend over $name
    }
  }
  close $file
  foreach name $over {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} { lappend loads $other }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set box [$iterm getBBox]
    lassign [$buffer getLocation] old_x old_y
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::eco_moved_cells [$buffer getName]
    puts [format "eco pins: %s from (%.1f, %.1f) to %s" [$buffer getName] \
      [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $name]
  }
}
if {"setup" in $steps && [step_needed setup]} {
  set moves {}
  if {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) ne ""} {
    set moves [list -sequence $::env(ECO_SETUP_MOVES)]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp {*}$moves
  slack_line "setup"
}
if {"hold" in $steps && [step_needed hold]} {
  repair_timing -hold -hold_margin 0.05
}
foreach object $frozen {
  $object setDoNotTouch 0
}

# Legalization of new and resized cells
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
  }
}
set changed_lookup [dict create]
foreach name [concat $changed_cells $::eco_moved_cells] {
  dict set changed_lookup $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_lookup [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
lassign [snapshot $block] cells_after nets_after
set moved [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
# Nothing changed: the input is copied as it is, because ending the
# incremental global route dropped the detailed wires of a net that it
# routed again (g_bank[4].u_bank.write_record[63], signoff-4).
# A macro clock buffer that only changed its tap counts as a change.
if {[llength $changed_cells] == 0 && $removed == 0 && [dict size $moved] == 0
    && [llength $::eco_moved_cells] == 0} {
  keep_input "nothing changed"
}
set dirty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name]
                     || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach pin [dict get $nets_after $name] {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr dirty
  }
}
puts [format "eco: %d cells added or resized, %d removed, %d cells moved or changed, %d nets to route" \
  [llength $changed_cells] $removed [dict size $moved] $dirty]
global_connect

# Incremental routing
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
