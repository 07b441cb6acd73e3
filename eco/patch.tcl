# Functional patch of an ECO on a final database
# PATCH_IN and PATCH_OUT name databases in the results folder, PATCH_PLAN the
# plan of eco/cone_patch.py, PATCH_SPEF the input's extraction (one copy per
# corner beside it) and PATCH_REPORT the summary that the sign-off record
# quotes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PATCH_IN)
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
set ::hornshark_wire_scale $::env(WIRE_SCALE)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/layer_rc.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source $flow_dir/route_setup.tcl
if {$::env(PATCH_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(PATCH_SPEF)]_$corner.spef
  }
}
package require json

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(PATCH_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Names
# The database escapes the brackets of names that Verilog wrote escaped, so
# objects are looked up by their names without the escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    dict set net_by_name [plain [$bterm getName]] [$bterm getNet]
  }
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts scan_trace.tcl]

# Cells and connections before the patch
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

# Clock arrivals before the patch
# The clk_cap tree is walked from its port through buffers, inverters and
# clock gates, as the own clock check walks it. Arrivals are the late ones at
# slow on the extracted parasitics.
puts "patch: arrivals from [clock format [clock seconds] -format %T]"
sta::worst_slack -max
proc arrival_at {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk_cap slow]} {
    return ""
  }
  return [expr {[dict get $arrivals clk_cap slow] * 1e9}]
}
proc slew_at {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin slew_max_rise]
}

set root_muxes {u_clocks.u_drn_mux.u_cell u_clocks.u_ts_mux.u_cell u_clocks.u_reg_mux.u_cell}
set clock_sinks {}
set leaf_nets [dict create]
set queue [list [list [[$block findBTerm clk_cap] getNet] 0]]
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  set sinks 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[plain [$inst getName]] in $root_muxes} continue
    set gate [expr {[regexp {^sg13g2_s?lgcp_} [$master getName]] && $pin eq "CLK"}]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] || $gate} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$gated || $gate}]]
        }
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend clock_sinks $iterm
      incr sinks
    }
  }
  # the new registers take the ungated clock, as the register file's do
  set driver [driver_of $net]
  if {!$gated && $sinks > 0 && $driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_nets $net 1
  }
}

# The clk_drn divider sits on an early tap by design and stays out of the skew.
set divider_inst ""
set divider_net [$block findNet u_clocks.drn_divider]
if {$divider_net ne "NULL"} {
  set divider_inst [[driver_of $divider_net] getInst]
}
set earliest ""
set latest ""
set ::sink_arrival [dict create]
foreach iterm $clock_sinks {
  if {[$iterm getInst] eq $divider_inst} continue
  set time [arrival_at $iterm]
  if {$time eq ""} continue
  dict set ::sink_arrival $iterm $time
  if {$earliest eq "" || $time < $earliest} {
    set earliest $time
    set earliest_pin $iterm
  }
  if {$latest eq "" || $time > $latest} {
    set latest $time
    set latest_pin $iterm
  }
}
say [format "patch: clk_cap before, %d sinks, earliest %.3f ns (%s), latest %.3f ns (%s), skew %.3f ns" \
  [llength $clock_sinks] $earliest [plain [[$earliest_pin getInst] getName]] \
  $latest [plain [[$latest_pin getInst] getName]] [expr {$latest - $earliest}]]

# Plan
set file [open $::env(PATCH_PLAN)]
set plan [json::json2dict [read $file]]
close $file

lassign [snapshot $block] cells_before nets_before
# Fill
# The fill cells leave the block for the patch, its legalization and the
# rounds, and the ECO's fill step (eco/fill.tcl) puts every one of them back
# that still fits, under its name, so that only the fill where new cells
# stand changes. Their list goes beside the patched database.
set file [open $::env(RESULTS_DIR)/[file rootname $::env(PATCH_OUT)]_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    incr fill_count
  }
}
close $file
say "patch: $fill_count fill cells listed and removed"
remove_fillers
global_route -start_incremental

# New nets and cells
proc plan_net {reference} {
  lassign $reference side name
  if {$side eq "start"} {
    if {![dict exists $::net_by_name $name]} {
      error "patch: start net $name is not in the database"
    }
    return [dict get $::net_by_name $name]
  }
  if {![dict exists $::net_by_name $name]} {
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
      error "patch: cannot create net $name"
    }
    dict set ::net_by_name $name $net
  }
  return [dict get $::net_by_name $name]
}

set new_cells {}
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "patch: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend new_cells $inst
}

# Registers
# A new register becomes the scan twin of its cell, with its scan pins
# stitched below. A changed register keeps its cell and takes the new cone.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
set old_data_nets {}
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  if {[dict get $register kind] eq "new"} {
    if {![dict exists $scan_twin [dict get $register master]]} {
      error "patch: no scan twin for [dict get $register master]"
    }
    if {[dict get $register clock] ne "clk_cap"} {
      error "patch: $name is clocked by [dict get $register clock]; only the ungated clk_cap tree is tapped"
    }
    set master [$db findMaster [dict get $scan_twin [dict get $register master]]]
    set inst [odb::dbInst_create $block $master [escaped $name]]
    dict for {pin reference} [dict get $register pins] {
      [$inst findITerm $pin] connect [plan_net $reference]
    }
    [$inst findITerm Q] connect [plan_net [list new [dict get $register q]]]
    lappend new_registers $inst
    lappend new_cells $inst
  } else {
    set inst [dict get $inst_by_name $name]
    set data [$inst findITerm D]
    lappend old_data_nets [$data getNet]
    $data disconnect
    $data connect [plan_net [dict get $register pins D]]
  }
}
say "patch: [llength $new_cells] cells added, [llength $new_registers] of them registers,\
  [llength $old_data_nets] registers take new data cones"

# Sweep
# The old cones of the changed registers lose their loads. A combinational
# cell whose outputs drive nothing is removed, then the same is asked of its
# inputs' drivers.
set swept {}
set touched {}
set work [lmap net $old_data_nets {$net getName}]
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
      if {[llength [loads_of $other]] > 0 || [llength [$other getBTerms]] > 0} {
        set busy 1
      }
    }
  }
  if {$busy} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
      if {[$iterm isInputSignal]} {
        lappend work [[$iterm getNet] getName]
      }
    }
  }
  lappend swept [plain [$inst getName]]
  odb::dbInst_destroy $inst
}

# nets that the swept cells leave without pins
set dead 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead
  }
}
say "patch: $dead nets left without pins removed"
say "patch: [llength $swept] cells swept"
set file [open [file rootname $::env(PATCH_REPORT)]_swept.txt w]
puts $file [join [lsort $swept] "\n"]
close $file

# Placement
# Each new cell starts at the mean of the pins it joins on old nets and of
# its new neighbours, repeated until the cells settle. The legalization
# below puts them in the nearest free sites.
proc net_anchor {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[dict exists $::placed_new [$iterm getInst]]} {
      lassign [dict get $::placed_new [$iterm getInst]] x y
    } else {
      lassign [iterm_centre $iterm] x y
    }
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list $xs $ys $count]
}
set placed_new [dict create]
set xs 0.0
set ys 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match "u_regfile.*" [plain [$inst getName]]] && [$inst getPlacementStatus] ne "NONE"} {
    lassign [inst_centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
}
set unit_centre [list [expr {$xs / $count}] [expr {$ys / $count}]]
foreach inst $new_cells {
  dict set placed_new $inst $unit_centre
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
      lassign [net_anchor $net] net_x net_y net_count
      # the cell's own pin is not its anchor
      lassign [dict get $placed_new $inst] own_x own_y
      set net_x [expr {$net_x - $own_x}]
      set net_y [expr {$net_y - $own_y}]
      incr net_count -1
      if {$net_count <= 0} continue
      set xs [expr {$xs + $net_x / $net_count}]
      set ys [expr {$ys + $net_y / $net_count}]
      incr count
    }
    if {$count > 0} {
      dict set placed_new $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
dict for {inst spot} $placed_new {
  lassign $spot x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Clock taps
# Each new register joins a clk_cap leaf with spare fanout (the kit's limit
# of eight) whose sinks lie at least ECO_CLOCK_CLEARANCE ns inside the
# earliest and the latest clk_cap arrival, so that neither end of the skew
# moves. The nearest such leaf is taken. The new sink is predicted at the
# leaf's latest arrival plus its wire: 1 ps per 10 um.
set clearance $::env(ECO_CLOCK_CLEARANCE)
set leaves {}
dict for {net _} $leaf_nets {
  set loads [loads_of $net]
  set spare [expr {8 - [llength $loads]}]
  if {$spare <= 0} continue
  set low ""
  set high ""
  set slew 0.0
  foreach iterm $loads {
    if {![dict exists $::sink_arrival $iterm]} continue
    set time [dict get $::sink_arrival $iterm]
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
    set slew [expr {max($slew, [slew_at $iterm])}]
  }
  if {$low eq "" || $low < $earliest + $clearance || $high > $latest - $clearance} continue
  if {$slew > $::env(ECO_CLOCK_SLEW)} continue
  lappend leaves [list $net $spare $high [iterm_centre [driver_of $net]]]
}
say "patch: [llength $leaves] clk_cap leaves with spare fanout inside the skew"
set predicted_low $earliest
set predicted_high $latest
set predicted_arrival [dict create]
set taps [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net spare high centre
    if {[dict exists $taps $net] && [dict get $taps $net] >= $spare} continue
    lassign $centre lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no clk_cap leaf left for [$inst getName]"
  }
  lassign $best net spare high
  dict incr taps $net
  [$inst findITerm CLK] connect $net
  set predicted [expr {$high + $best_distance / 10000.0}]
  dict set predicted_arrival $inst $predicted
  set predicted_low [expr {min($predicted_low, $predicted)}]
  set predicted_high [expr {max($predicted_high, $predicted)}]
  say [format "patch: %s on %s, %.0f um from its driver, predicted %.3f ns" \
    [plain [$inst getName]] [plain [$net getName]] $best_distance $predicted]
}
say [format "patch: clk_cap skew predicted %.3f ns (before %.3f ns)" \
  [expr {$predicted_high - $predicted_low}] [expr {$latest - $earliest}]]

# Scan
# The new registers join the chain of the nearest register-file scan flop in
# chains 0 to 6, right after it. They are stitched from the latest predicted
# clock arrival to the earliest, so that no link between them launches on an
# earlier clock than it captures on, which would cost shift-mode hold.
# (chain tracing: scripts/scan_trace.tcl)
lassign [list 0.0 0.0] cx cy
foreach inst $new_registers {
  lassign [inst_centre $inst] x y
  set cx [expr {$cx + $x / [llength $new_registers]}]
  set cy [expr {$cy + $y / [llength $new_registers]}]
}
set anchor ""
set anchor_distance ""
foreach inst [$block getInsts] {
  if {![string match "u_regfile.*" [plain [$inst getName]]] || [$inst findITerm SCD] eq "NULL"} continue
  if {$inst in $new_registers} continue
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
  }
}
set chain [chain_of $anchor]
if {$chain eq "" || $chain > 6} {
  error "patch: register-file flop [$anchor getName] is on chain '$chain', not one of 0 to 6"
}
set anchor_net [[$anchor findITerm Q] getNet]
set successor [chain_pin $anchor_net]
if {$successor eq ""} {
  error "patch: no chain successor after [$anchor getName]"
}
set enable_net [[$anchor findITerm SCE] getNet]
set order [lsort -command {apply {{a b} {
  set difference [expr {[dict get $::predicted_arrival $b] - [dict get $::predicted_arrival $a]}]
  expr {$difference > 0 ? 1 : $difference < 0 ? -1 : [string compare [$a getName] [$b getName]]}
}}} $new_registers]
# The new flops go in ahead of that pin, so that every other load of the
# anchor's output, and the buffers before the pin, stay as they are.
set previous [$successor getNet]
foreach inst $order {
  [$inst findITerm SCE] connect $enable_net
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
}
$successor disconnect
$successor connect $previous
say "patch: chain $chain takes [llength $order] registers after [plain [$anchor getName]],\
  before [plain [[$successor getInst] getName]]"
say "patch: chain $chain order [join [lmap inst $order {plain [$inst getName]}] { }]"

# Legalization of the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed_new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved_far 0
dict for {inst spot} $placed_new {
  lassign $spot x y
  lassign [$inst getLocation] lx ly
  set moved_far [expr {max($moved_far, (abs($lx - $x) + abs($ly - $y)) / $dbu)}]
}
say [format "patch: new cells legalized, farthest %.1f um from their start" $moved_far]

# Chain report
# The start's report gains the new registers on their chain, and the chain's
# wire the Manhattan length of the new links between cell origins, less the
# link that they replace, as the stitcher counts it. Every chain is then
# traced from its scan-in buffer and must hold the reported length.
proc origin_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set links [concat [list $anchor] $order [list [$successor getInst]]]
set added_wire [expr {-[origin_distance $anchor [$successor getInst]]}]
for {set i 1} {$i < [llength $links]} {incr i} {
  incr added_wire [origin_distance [lindex $links [expr {$i - 1}]] [lindex $links $i]]
}
set file [open $::env(PATCH_SCAN_REPORT)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> number length lockups wire domains first last]} {
    if {$number == $chain} {
      incr length [llength $order]
      set wire [expr {round($wire + double($added_wire) / $dbu)}]
      if {[plain [[$successor getInst] getName]] eq "scan_out_buffer_$chain"} {
        set last [[lindex $order end] getName]
      }
    }
    set traced [chain_length $block $number]
    if {$traced != $length} {
      error "patch: chain $number holds $traced scan flops, the report $length"
    }
    set line [format "%-5d %6d %7d %9s  %-24s %s  %s" $number $length $lockups $wire $domains $first $last]
  }
  puts $file $line
}
close $file
say [format "patch: chain lengths traced and written to scan_chains.rpt, chain %d's wire %+.0f um" \
  $chain [expr {double($added_wire) / $dbu}]]


# Timing of the placed patch
# Every routed session reroutes the block from its guides and costs one to
# two hours (trial eco1-1), so the patch is timed before it is routed: the
# routed ECO's rounds repair it on its extraction, and a round whose input
# meets setup, hold, slew and capacitance keeps it as it is. The changed
# nets are estimated from placement, scaled as the rounds scale them; every
# other net keeps the start's extraction, read from a copy without the
# changed nets (eco/spef_keep.py), whose old parasitics no longer match
# their pins. The session does not repair: with dont-touch on everything
# but the patch, the resizer stopped on a dont-touch load (RSZ-3006) and on
# a dont-touch net of a cell that it sized (ODB-0372) in the dev trial of
# this step, and without it a repair at the rounds' margins would reach
# paths that the patch does not touch.
lassign [snapshot $block] _ nets_placed
set changed_file [file rootname $::env(PATCH_REPORT)]_changed_nets.txt
set file [open $changed_file w]
set patch_nets [dict create]
set supplies [lmap net [$block getNets] {
  expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}
}]
dict for {name pins} $nets_before {
  if {$name in $supplies} continue
  if {![dict exists $nets_placed $name] || [dict get $nets_placed $name] ne $pins} {
    puts $file $name
  }
}
dict for {name pins} $nets_placed {
  if {$name in $supplies} continue
  if {![dict exists $nets_before $name]} {
    puts $file "new $name"
    dict set patch_nets $name 1
  } elseif {[dict get $nets_before $name] ne $pins} {
    dict set patch_nets $name 1
  }
}
close $file
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set kept $::env(RESULTS_DIR)/[file rootname $::env(PATCH_OUT)]_kept_$corner.spef
  exec python3 [file join [file dirname [file normalize [info script]]] spef_keep.py] \
    --spef [file rootname $::env(PATCH_SPEF)]_$corner.spef --drop $changed_file --out $kept >@ stdout
  read_spef -corner $corner $kept
  file delete $kept
}
# The patch's own figures: the worst func setup and hold slack of paths
# through its nets, and the slew and capacitance misses on them, beside the
# whole block's
set patch_plain [dict create]
foreach name [dict keys $patch_nets] {
  dict set patch_plain [plain $name] 1
}
set patch_net_objects [get_nets -quiet [dict keys $patch_plain]]
proc path_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -through $::patch_net_objects -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc patch_slack {when} {
  set setup [path_slack max]
  set hold [path_slack min]
  set rpt $::env(REPORTS_DIR)/[file rootname $::env(PATCH_OUT)]_${when}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $rpt
  set file [open $rpt]
  set lines [split [read $file] "\n"]
  close $file
  set all 0
  set own 0
  foreach line $lines {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
    incr all
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $::patch_plain [plain [get_full_name $net]]]} {
      incr own
    }
  }
  say [format "patch %s: through the patch, func setup %.3f ns, hold %.3f ns, %d slew and capacitance misses on its nets;\
    the block: setup %.3f ns, hold %.3f ns, %d misses" $when $setup $hold $own \
    [sta::worst_slack -max] [sta::worst_slack -min] $all]
  return [expr {$setup < 0 || $hold < 0 || $own > 0}]
}
set misses [patch_slack "placed"]
report_checks -path_delay max -through $patch_net_objects \
  -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/[file rootname $::env(PATCH_OUT)]_setup_path.rpt
report_checks -path_delay min -through $patch_net_objects \
  -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/[file rootname $::env(PATCH_OUT)]_hold_path.rpt
if {$misses} {
  say "patch: the placed patch misses a func limit; the routed ECO's first round repairs it"
} else {
  say "patch: the placed patch meets func setup, hold, slew and capacitance"
}

# Nets to route again
lassign [snapshot $block] cells_after nets_after
set dirty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr dirty
}
say "patch: $dirty nets to route"
global_connect
write_db $::env(RESULTS_DIR)/[file rootname $::env(PATCH_OUT)]_placed.odb

# Incremental routing
global_route -end_incremental
set tag [file rootname $::env(PATCH_OUT)]
# The route stops after ECO_ROUTE_END_ITER iterations: in trial eco1-2 it
# held 3 Metal2 shorts from the fourteenth iteration on, at about 15 minutes
# an iteration, where release 1.3's routes end by the twelfth. A route that
# stops with violations ends the session, with the router's DRC report.
set drc_report $::env(REPORTS_DIR)/${tag}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
proc route_violations {path} {
  if {![file exists $path]} {
    error "patch: no DRC report $path from the detailed route"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
proc route_once {args} {
  detailed_route {*}$args
  set count [route_violations $::drc_report]
  say "patch: detailed route ends with $count violations"
  if {$count > 0} {
    close $::report
    write_db $::env(RESULTS_DIR)/[file rootname $::env(PATCH_OUT)]_unfinished.odb
    error "patch: $count routing violations left after $::env(ECO_ROUTE_END_ITER) iterations, in $::drc_report"
  }
}
route_once {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas
  route_once {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
if {![design_is_routed]} {
  error "patch: the design has unrouted nets"
}
close $report
write_db $::env(RESULTS_DIR)/$::env(PATCH_OUT)
