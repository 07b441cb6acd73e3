# Insertion delay, skew and slew of the clock trees

set insertion_limit $::env(LIMIT_INSERTION_NS)
set skew_limit $::env(LIMIT_SKEW_NS)

# Tree roots
# The functional roots are the clk_cap port and the three root muxes. A walk
# ends at a root mux, so the tree behind it is counted once, under its own
# name, in both modes.
set root_muxes {u_clocks.u_drn_mux.u_cell u_clocks.u_ts_mux.u_cell u_clocks.u_reg_mux.u_cell}
set roots {
  clk_cap clk_cap
  clk_drn u_clocks.u_drn_mux.u_cell/X
  clk_ts clk_ts
  clk_ts u_clocks.u_ts_mux.u_cell/X
  clk_reg clk_reg
  clk_reg u_clocks.u_reg_mux.u_cell/X
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc output_pins {instance} {
  return [get_pins -of_objects $instance -filter "direction == output"]
}

# OpenSTA gives a top-level port pin no net, so the net of a port is found
# by its terminal in the database.
proc load_pins {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return {}
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set loads {}
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      lappend loads $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads [sta::get_port_pin $port]
    }
  }
  return $loads
}

# Tree walk
# Buffers, inverters and clock gates pass the clock on. Register and macro
# clock pins are sinks, and any other input on a clock net is listed.
set tree_pins [dict create]
set tree_sinks [dict create]
set clock_as_data {}
set widest_fanout 0
set widest_net ""
foreach {tree root} $roots {
  set port [get_ports -quiet $root]
  if {[llength $port]} {
    set start [sta::get_port_pin $port]
  } else {
    set start [get_pins -quiet $root]
  }
  if {![llength $start]} {
    error "clock root $root of $tree not found"
  }
  set queue [list $start]
  dict lappend tree_pins $tree $start
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set loads [load_pins $driver]
    if {[llength $loads] > $widest_fanout} {
      set widest_fanout [llength $loads]
      set widest_net [pin_name $driver]
    }
    foreach load $loads {
      dict lappend tree_pins $tree $load
      if {[$load is_top_level_port]} {
        continue
      }
      set instance [$load instance]
      set cell [get_property $instance ref_name]
      set port_name [get_property $load lib_pin_name]
      if {[get_full_name $instance] in $root_muxes} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} $cell]
          || ([regexp {^sg13g2_s?lgcp_} $cell] && $port_name eq "CLK")} {
        foreach output [output_pins $instance] {
          dict lappend tree_pins $tree $output
          lappend queue $output
        }
      } elseif {[get_property $load is_register_clock]} {
        dict lappend tree_sinks $tree $load
      } else {
        lappend clock_as_data [pin_name $load]
      }
    }
  }
}

# A tree is taken as built once no clock net drives more pins than a
# clustered leaf would. Until then the clocks stay ideal.
set fanout_limit 32
set tree_built [expr {$widest_fanout <= $fanout_limit}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
  note "clocks propagated, widest clock driver $widest_net drives $widest_fanout pins"
} else {
  note "no clock tree, clocks ideal in timing and latencies read along the unbuffered nets: $widest_net drives $widest_fanout pins"
}

set unreached 0
set all_sinks [concat {*}[dict values $tree_sinks]]
foreach pin [all_registers -clock_pins] {
  if {$pin ni $all_sinks} {
    incr unreached
    if {$unreached <= 10} {
      note "register clock pin [pin_name $pin] is on no tree"
    }
  }
}
foreach pin $clock_as_data {
  note "clock reaches data pin $pin"
}
foreach tree {clk_cap clk_drn clk_ts clk_reg} {
  set count [expr {[dict exists $tree_sinks $tree] ? [llength [dict get $tree_sinks $tree]] : 0}]
  note "tree $tree: $count sinks, [llength [lsort -unique [dict get $tree_pins $tree]]] pins"
}
check clock_tree_built [expr {$tree_built && $unreached == 0}] $widest_fanout $fanout_limit

# Sink latency
# The search runs once here, because a path iterator reads only arrivals
# that are already there. The late arrival of the sink's active edge, less the time of the clock edge
# that launched it, so a divided clock keeps its source latency.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge_name rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

proc late_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set paths [$vertex path_iterator [active_edge $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set value [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {$latency eq "" || $value > $latency} {
      set latency $value
    }
  }
  $paths finish
  return $latency
}

sta::worst_slack -max
set latency [dict create]
set missing 0
dict for {tree sinks} $tree_sinks {
  foreach pin $sinks {
    set value [late_latency $pin]
    if {$value eq ""} {
      incr missing
      if {$missing <= 10} {
        note "no clock arrives at [pin_name $pin]"
      }
      continue
    }
    dict set latency [pin_name $pin] [expr {$value * 1e9}]
  }
}
if {$missing} {
  note "$missing sinks have no clock arrival"
}

proc spread {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    if {![dict exists $::latency $pin]} continue
    set value [dict get $::latency $pin]
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
  }
  return [list $low $high]
}

# Insertion delay
foreach tree {clk_cap clk_drn} {
  set names {}
  foreach pin [dict get $tree_sinks $tree] {
    lappend names [pin_name $pin]
  }
  lassign [spread $names] low high
  if {$high eq ""} {
    check $tree.insertion_ns 0 none $insertion_limit
    continue
  }
  check $tree.insertion_ns [expr {$tree_built && $missing == 0 && $high <= $insertion_limit}] \
    [format %.3f $high] $insertion_limit
}

# Skew within each tree
# Late arrivals on both ends, so the derates scale both alike and add no skew.
# The clk_drn divider is a clk_cap register put on an early tap by design, so
# that clk_drn comes near the clk_cap mean; it is left out of the clk_cap
# skew and named here. It still counts in the insertion delay.
set divider_clock_pins {}
set divider_net [$block findNet u_clocks.drn_divider]
if {$divider_net eq "NULL"} {
  note "no net u_clocks.drn_divider, so no divider is left out of the clk_cap skew"
} else {
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set divider_inst [[$iterm getInst] getName]
      foreach pin [dict get $tree_sinks clk_cap] {
        if {[get_full_name [$pin instance]] eq $divider_inst} {
          lappend divider_clock_pins [pin_name $pin]
          if {[dict exists $latency [pin_name $pin]]} {
            note [format "clk_cap skew leaves out the divider %s at %.3f ns" [pin_name $pin] [dict get $latency [pin_name $pin]]]
          }
        }
      }
    }
  }
}
foreach tree {clk_cap clk_drn clk_ts clk_reg} {
  set names {}
  if {[dict exists $tree_sinks $tree]} {
    foreach pin [dict get $tree_sinks $tree] {
      if {$tree eq "clk_cap" && [pin_name $pin] in $divider_clock_pins} continue
      lappend names [pin_name $pin]
    }
  }
  lassign [spread $names] low high
  if {$high eq ""} {
    check $tree.skew_ns 0 none $skew_limit
    continue
  }
  set skew [expr {$high - $low}]
  check $tree.skew_ns [expr {$tree_built && $missing == 0 && $skew <= $skew_limit}] \
    [format %.3f $skew] $skew_limit
}

# Crossing registers
# A clk_drn sink crosses when a clk_cap register feeds one of its checked
# inputs, or when one of its outputs reaches a clk_cap register.
proc checked_inputs {clock_pin} {
  set inputs {}
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend inputs [$edge to_pin]
    }
  }
  $edges finish
  return [lsort -unique $inputs]
}

proc launched_outputs {clock_pin} {
  set outputs {}
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      lappend outputs [$edge to_pin]
    }
  }
  $edges finish
  return [lsort -unique $outputs]
}

proc capturing_clock_pins {data_pin} {
  set clock_pins {}
  set edges [[lindex [$data_pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend clock_pins [pin_name [$edge from_pin]]
    }
  }
  $edges finish
  return $clock_pins
}

set cap_sinks {}
foreach pin [dict get $tree_sinks clk_cap] {
  dict set cap_sinks [pin_name $pin] 1
}
set crossing [dict create]
foreach pin [dict get $tree_sinks clk_drn] {
  set inputs [checked_inputs $pin]
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[dict exists $cap_sinks [pin_name $start]]} {
        dict set crossing [pin_name $start] 1
        dict set crossing [pin_name $pin] 1
      }
    }
  }
  set outputs [launched_outputs $pin]
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
      foreach clock_pin [capturing_clock_pins $end] {
        if {[dict exists $cap_sinks $clock_pin]} {
          dict set crossing $clock_pin 1
          dict set crossing [pin_name $pin] 1
        }
      }
    }
  }
}
set crossing_cap 0
foreach pin [dict keys $crossing] {
  if {[dict exists $cap_sinks $pin]} {
    incr crossing_cap
  }
}
note "crossing registers: $crossing_cap on clk_cap, [expr {[dict size $crossing] - $crossing_cap}] on clk_drn"
lassign [spread [dict keys $crossing]] low high
if {$high eq "" || $crossing_cap == 0 || $crossing_cap == [dict size $crossing]} {
  check clk_cap_clk_drn.skew_ns 0 none $skew_limit
} else {
  set skew [expr {$high - $low}]
  check clk_cap_clk_drn.skew_ns [expr {$tree_built && $missing == 0 && $skew <= $skew_limit}] \
    [format %.3f $skew] $skew_limit
}

# Clock slew
set worst_slew 0.0
set worst_pin ""
set over 0
if {[llength $clock_slew_limits]} {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
} else {
  set slew_limit none
}
foreach pin [lsort -unique [concat {*}[dict values $tree_pins]]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [pin_name $pin]
  }
  if {$slew_limit ne "none" && $slew > $slew_limit} {
    incr over
    if {$over <= 10} {
      note "clock slew [format %.3f $slew] ns at [pin_name $pin]"
    }
  }
}
note "worst clock slew [format %.3f $worst_slew] ns at $worst_pin"
if {$slew_limit eq "none"} {
  note "[file tail $sdc_file] sets no set_max_transition -clock_path"
  check clock_slew_ns $tree_built [format %.3f $worst_slew] none
} else {
  check clock_slew_ns [expr {$tree_built && $over == 0}] [format %.3f $worst_slew] $slew_limit
}
