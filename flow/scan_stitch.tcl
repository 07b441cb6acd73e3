# Scan chain stitching after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [string map {\\ {}} [$bterm getName]]
    }
  }
  return ""
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {CLK GATE_N GATE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a net
# The trace runs back through buffers, inverters and clock gates to the
# clk_cap port or to one of the root muxes. A mux takes its name from the
# functional input: a clock port, or the divider register, which is the only
# register that drives a clock in this design.
proc scan_clock_domain {net} {
  set start $net
  if {[info exists ::scan_domain($start)]} {
    return $::scan_domain($start)
  }
  set domain "unknown"
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      set domain $port
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[$master isSequential]} {
      set domain "clk_drn"
      break
    }
    if {[string match *mux2* [$master getName]]} {
      set net [[$inst findITerm A0] getNet]
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      set domain "unknown"
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ::scan_domain($start) $domain
  return $domain
}

# clk_cap and clk_drn share one timed family, the other clocks are foreign
proc scan_family {domain} {
  if {$domain eq "clk_drn"} {
    return "clk_cap"
  }
  return $domain
}

# Port families by interface prefix
proc scan_port_family {port} {
  switch -glob $port {
    fail_* { return "clk_cap" }
    drn_* { return "clk_cap" }
    ts_* { return "clk_ts" }
    reg_* { return "clk_reg" }
    rst_* { return "async" }
  }
  return "static"
}

# Families of the registers and ports that reach a pin through buffers,
# inverters and at most the given number of other gates
proc scan_source_families {iterm gates} {
  set families {}
  set work [list [list [$iterm getNet] 0]]
  set visited {}
  while {[llength $work] > 0 && [llength $visited] < 256} {
    set work [lassign $work item]
    lassign $item net level
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    set port [scan_input_port $net]
    if {$port ne ""} {
      lappend families [scan_port_family $port]
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      set clock [scan_clock_pin $inst]
      if {$clock ne "" && [$clock getNet] ne "NULL"} {
        lappend families [scan_family [scan_clock_domain [$clock getNet]]]
      }
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] > 1} {
      if {$level >= $gates} continue
      incr level
    }
    foreach input $inputs {
      lappend work [list [$input getNet] $level]
    }
  }
  return [lsort -unique $families]
}

proc scan_is_constant {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [scan_driver $net]
  return [expr {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]}]
}

proc scan_foreign {families own} {
  foreach family $families {
    if {$family eq "async" || ($family ne "static" && $family ne $own)} {
      return 1
    }
  }
  return 0
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
set flops {}
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    if {[$master findMTerm GCLK] eq "NULL"} {
      lappend unchained [$inst getName]
    }
    continue
  }
  set domain [scan_clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk_cap clk_drn clk_ts clk_reg}} {
    error "scan flop [$inst getName] has clock domain $domain"
  }
  set ::scan_flop_domain([$inst getName]) $domain
  lappend flops $inst
}
if {[llength $unchained] > 0} {
  puts "scan: [llength $unchained] registers have no scan twin, first [lindex $unchained 0]"
}

# Synchronizer first stages
# A first stage takes a foreign register or an asynchronous input straight
# into D. A reset synchronizer's first stage has a constant D and takes the
# foreign reset on RESET_B, which may pass the scan bypass mux. Each one is
# kept directly ahead of the flop that it feeds, so its output reaches only
# the second stage and never ends a chain.
set first_stages {}
foreach inst $flops {
  set own [scan_family $::scan_flop_domain([$inst getName])]
  set data [$inst findITerm D]
  set foreign [scan_foreign [scan_source_families $data 0] $own]
  set reset [$inst findITerm RESET_B]
  if {!$foreign && $reset ne "NULL" && [scan_is_constant $data]} {
    set foreign [scan_foreign [scan_source_families $reset 2] $own]
  }
  if {$foreign} {
    set ::scan_first_stage([$inst getName]) 1
    lappend first_stages $inst
    set source [scan_driver [$data getNet]]
    if {$source ne "" && [info exists ::scan_flop_domain([[$source getInst] getName])]} {
      set ::scan_crossing_source([[$source getInst] getName]) 1
    }
  }
}

set paired 0
foreach inst $first_stages {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  set next_name [$next getName]
  if {[[$load getMTerm] getName] ne "D" || ![info exists ::scan_flop_domain($next_name)]} continue
  if {$::scan_flop_domain($next_name) ne $::scan_flop_domain([$inst getName])} continue
  if {[info exists ::scan_leader($next_name)]} continue
  set ::scan_leader($next_name) $inst
  set ::scan_follower([$inst getName]) 1
  incr paired
}
puts "scan: [llength $flops] scan flops, [llength $first_stages] synchronizer first stages, $paired kept ahead of their second stage"

# Units in serpentine order
# The sweep starts in the north arm, where the scan ports are, with strips
# running north-south between the upright banks. East-west strips there
# crossed every bank, and their links took the only routing layer over the
# banks (Metal5), which overflowed at the power straps. Below the arm the
# strips run east-west from north to south. Strips alternate direction. A
# unit is one flop, or a first stage and its second stage, placed by the
# second stage.
set strip [expr {40.0 * $dbu}]
set arm_bottom ""
set arm_west ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
  set box [$inst getBBox]
  if {$arm_bottom eq "" || [$box yMin] < $arm_bottom} {
    set arm_bottom [$box yMin]
  }
  if {$arm_west eq "" || [$box xMin] < $arm_west} {
    set arm_west [$box xMin]
  }
}
set arm_east [expr {[[$block getDieArea] xMax] / 2}]
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[info exists ::scan_follower($name)]} continue
  lassign [scan_centre $inst] x y
  if {$y >= $arm_bottom && $x <= $arm_east} {
    set column [expr {int(floor(double($x - $arm_west) / $strip))}]
    set row [expr {$column + 1000}]
    set key [expr {$column % 2 ? $y : -$y}]
  } else {
    set row [expr {int(($arm_bottom - $y) / $strip) + 2000}]
    set key [expr {$row % 2 ? -$x : $x}]
  }
  set members [list $inst]
  if {[info exists ::scan_leader($name)]} {
    set members [list $::scan_leader($name) $inst]
  }
  lappend units [list $row $key $::scan_flop_domain($name) $members]
}
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

# Chain membership
# Chains 0 to 6 share the clk_cap registers in equal parts. Chain 7 takes
# the clk_drn, clk_ts and clk_reg registers one domain after another, in the
# order in which the sweep first meets each domain.
set capture_units {}
set other_units [dict create]
foreach unit $units {
  set domain [lindex $unit 2]
  if {$domain eq "clk_cap"} {
    lappend capture_units $unit
  } else {
    dict lappend other_units $domain $unit
  }
}

set capture_flops 0
foreach unit $capture_units {
  incr capture_flops [llength [lindex $unit 3]]
}
set chain_units [dict create]
set chain 0
set count 0
foreach unit $capture_units {
  set target [expr {round(($chain + 1) * $capture_flops / 7.0)}]
  if {$count >= $target && $chain < 6} {
    incr chain
  }
  dict lappend chain_units $chain $unit
  incr count [llength [lindex $unit 3]]
}
# Chain ends
# A chain must not end on an unpaired first stage, nor on a register that
# feeds a synchronizer in another domain, because the crossing check then
# finds the scan output port among its loads.
proc scan_tail_is_first {unit} {
  set name [[lindex [lindex $unit 3] end] getName]
  return [expr {[info exists ::scan_first_stage($name)] || [info exists ::scan_crossing_source($name)]}]
}

# Chain 7 runs clk_ts, clk_drn, clk_reg. The clk_ts registers all feed the
# Gray synchronizers, so they can never end it, and the fixed order keeps
# the two lockup steps that the SDC bounds.
set chain_units_7 {}
foreach domain {clk_ts clk_drn clk_reg} {
  if {[dict exists $other_units $domain]} {
    lappend chain_units_7 {*}[dict get $other_units $domain]
  }
}
dict for {domain group} $other_units {
  if {$domain ni {clk_ts clk_drn clk_reg}} {
    error "scan: registers of an unexpected domain $domain"
  }
}
dict set chain_units 7 $chain_units_7

# The last unit of the chain's last domain that may end it is moved to the end.

dict for {chain members} $chain_units {
  if {![scan_tail_is_first [lindex $members end]]} continue
  set domain [lindex $members end 2]
  for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
    if {[lindex $members $i 2] eq $domain && ![scan_tail_is_first [lindex $members $i]]} {
      set unit [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $unit
      break
    }
  }
  dict set chain_units $chain $members
}

# Scan enable
proc scan_port {block pattern} {
  foreach bterm [$block getBTerms] {
    if {[regexp "^$pattern\$" [string map {\\ {}} [$bterm getName]]]} {
      return $bterm
    }
  }
  error "no port $pattern"
}

proc scan_place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The enable follows the port's input buffer, which also feeds the clock
# gates' test enables.
set enable_net [[scan_port $block scan_en] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
foreach inst $flops {
  [$inst findITerm SCE] connect $enable_net
}

# Stitching
# buffer_ports leaves the scan inputs (unloaded) and outputs (constant) alone,
# so each gets a buffer of its own here.
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set die [$block getDieArea]
set margin [expr {10 * $dbu}]

proc scan_port_spot {bterm die margin} {
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$die xMin] + $margin), [$die xMax] - $margin)}]
  set y [expr {min(max([$box yMin], [$die yMin] + $margin), [$die yMax] - $margin)}]
  return [list $x $y]
}

set report {}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_port [scan_port $block "scan_in\\\[$chain\\\]"]
  lassign [scan_port_spot $in_port $die $margin] last_x last_y
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  scan_place_near $buffer $last_x $last_y
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $in_port connect $in_net
  }
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm X] connect $previous

  set length 0
  set lockups 0
  set wire 0
  set last_domain ""
  set last_flop ""
  set domains {}
  foreach unit [dict get $chain_units $chain] {
    foreach inst [lindex $unit 3] {
      set domain $::scan_flop_domain([$inst getName])
      lassign [scan_centre $inst] x y

      # Lockup latch, open while the launching clock is low, so the next
      # tree captures the bit half a cycle later whatever its insertion delay.
      if {$last_flop ne "" && $domain ne $last_domain} {
        incr lockups
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
        scan_place_near $latch $last_x $last_y
        scan_place_near $tie $last_x $last_y
        set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
        [$latch findITerm Q] connect $previous
      }

      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_${chain}_$length"]
        $output connect $previous
      }
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
      set last_domain $domain
      set last_flop $inst
      if {$domain ni $domains} {
        lappend domains $domain
      }
      if {$length == 0} {
        set first_flop $inst
      }
      incr length
    }
  }

  # Output port
  # The RTL ties scan_out low. Its constant driver is removed once nothing
  # else reads it.
  set out_port [scan_port $block "scan_out\\\[$chain\\\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
    set driver [scan_driver $old_net]
    odb::dbNet_destroy $old_net
    set old_net "NULL"
    if {$driver eq ""} break
    set inst [$driver getInst]
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] == 1} {
      set old_net [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  scan_place_near $buffer {*}[scan_port_spot $out_port $die $margin]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block [$out_port getName]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
  }
  [$buffer findITerm X] connect $out_net
  $out_port connect $out_net
  set box [$out_port getBBox]
  incr wire [expr {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]

  lappend report [format "%-5d %6d %7d %9.0f  %-24s %s  %s" $chain $length $lockups \
    [expr {double($wire) / $dbu}] [join $domains ,] [$first_flop getName] [$last_flop getName]]
}

# Chain report
set header [format "%-5s %6s %7s %9s  %-24s %s  %s" chain length lockups wire_um domains first last]
puts "scan: chains stitched in placement order"
puts $header
foreach line $report {
  puts $line
}
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file $header
  foreach line $report {
    puts $file $line
  }
  close $file
}
