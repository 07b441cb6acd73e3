# Clock pins kept out of the tree builder
# The macro clock pins, the clk_drn divider and the clk_drn port buffer are
# disconnected here and hung on chosen taps of the finished trees in
# clock_taps.tcl. Left in, the builder puts the macros and the divider on the
# leaves, which clocks the macros late and delays clk_drn by a whole tree. It
# also skips the clk_drn tree altogether (CTS-0105) while the port buffer
# sits on that net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::lifted_pins {}

proc lift {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  lappend ::lifted_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}

# Clock gate clones
# Synthesis gives one gate to each enable, and the placer spreads its 60 or
# 64 registers over up to a millimetre. The tree behind such a gate is five
# or six buffers deep, and the builder then pads every other branch to match.
# Each gate is split here into clones that serve one local group of at most
# CLOCK_GATE_GROUP registers, so a gate sits at the leaf level of the tree.

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_location $axis] $sinks]
  set half [expr {(([llength $sorted] + $limit - 1) / $limit + 1) / 2 * $limit}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc compare_location {axis a b} {
  set first [lindex [[$a getInst] getLocation] $axis]
  set second [lindex [[$b getInst] getLocation] $axis]
  return [expr {$first < $second ? -1 : ($first > $second ? 1 : 0)}]
}

proc group_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

set group_limit $::env(CLOCK_GATE_GROUP)
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $group_limit]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
puts "clock gates: [llength $gates], clones added: $clones, at most $group_limit registers each"

# Macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lift $iterm
    }
  }
}

# clk_drn divider
set divider ""
foreach iterm [[$block findNet u_clocks.drn_divider] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [$iterm getInst]
  }
}
if {$divider eq "" || ![[$divider getMaster] isSequential]} {
  error "clk_drn divider register not found"
}
lift [$divider findITerm CLK]

# clk_drn port buffer
set port_buffer ""
foreach iterm [[[$block findBTerm clk_drn] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
  error "clk_drn port has no buffer"
}
lift [$port_buffer findITerm A]

# Scan clock inputs of the root muxes
# In the shift mode the scan clock reaches the clk_drn, clk_ts and clk_reg
# trees through these pins. Left on the tree, the builder pads them behind a
# chain of some twenty buffers to the latest gated branch.
foreach name {u_clocks.u_drn_mux.u_cell u_clocks.u_ts_mux.u_cell u_clocks.u_reg_mux.u_cell} {
  lift [[$block findInst $name] findITerm A1]
}

# clk_drn root
# The divider and the root mux move to the middle of the clk_drn sinks, so
# the clk_drn tree stays short and the divider can take an early tap of
# clk_cap. The divider's own data loop is a few gates and has the whole
# clk_cap period to cross the distance.
set mux [$block findInst u_clocks.u_drn_mux.u_cell]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set centre_x [expr {round($sum_x / $sinks)}]
set centre_y [expr {round($sum_y / $sinks)}]
foreach inst [list $mux $divider] {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
# Divider output
# The divider's loop gate and the next flop of its scan chain stay with the
# clk_cap logic in the west, 0.8 mm away. Driving that wire slowed the weak
# divider flop by more than a nanosecond into the clk_drn root, so a buffer
# beside the divider now takes those loads and the mux alone stays on Q.
set divider_net [[$divider findITerm Q] getNet]
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] u_clocks.drn_divider_buffer]
set buffered_net [odb::dbNet_create $block u_clocks.drn_divider_buffered]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$mux getName]} {
    $iterm disconnect
    $iterm connect $buffered_net
  }
}
[$divider_buffer findITerm A] connect $divider_net
[$divider_buffer findITerm X] connect $buffered_net
$divider_buffer setLocation $centre_x $centre_y
$divider_buffer setPlacementStatus PLACED
global_connect

puts [format "clk_drn root placed at %.1f %.1f um, the middle of %d sinks" \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $sinks]

puts "clock pins lifted from the trees: [llength $::lifted_pins]"
foreach lifted $::lifted_pins {
  puts "  [join $lifted { }]"
}
