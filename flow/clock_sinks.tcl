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
puts [format "clk_drn root placed at %.1f %.1f um, the middle of %d sinks" \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $sinks]

puts "clock pins lifted from the trees: [llength $::lifted_pins]"
foreach lifted $::lifted_pins {
  puts "  [join $lifted { }]"
}
