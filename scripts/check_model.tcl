# Liberty model against the routed block at the interface ports

set stage $::env(CHECK_STAGE)
set out $::env(CHECK_OUT)
set interfaces {west fail_* south drn_* east_time ts_* east_register reg_*}

# Figures of one session
# Each figure is taken as write_timing_model takes it: setup is the data
# delay less the capture clock latency plus the setup time, hold the latency
# less the data delay plus the hold time, clock-to-output the arrival at the
# port. The data delay counts from the launching edge at the port and the
# latency from the capturing edge, so that neither depends on which pair of
# edges the timer picked.
proc port_figures {ports} {
  set figures {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      foreach {kind delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          set path [$end path]
          set arrival [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
          set latency [expr {([[$end target_clk_path] arrival] - [[$end target_clk_edge] time]) * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict set figures "$name $kind" $worst
        }
      }
    } else {
      set worst ""
      foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_output_delay]} continue
        set worst [expr {[$end data_arrival_time] * 1e9}]
      }
      if {$worst ne ""} {
        dict set figures "$name clock_to_output" $worst
      }
    }
  }
  return $figures
}

# Each port's probe delay goes against the clock at the pin that the
# model relates it to: the port of the clock, or of its master for a
# generated clock.
proc probe_delays {related clocks} {
  dict for {name pin} $related {
    set port [get_ports $name]
    set clock [dict get $clocks $pin]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

proc sdc_lines {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

# Block session, in openroad on the final database
# Derates and uncertainty are left out and the inputs are driven ideally, as
# in the model. It writes the figures and a wrapper for the model session.
if {$stage eq "block"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)

  # Constraints without the port delays, which are replaced by the probes
  set sources {}
  set clocks {}
  set periods {}
  set masters {}
  set port_clock {}
  set kept {}
  foreach line [sdc_lines $::env(CHECK_SDC)] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
      dict set sources $clock $port
      dict set periods $port $period
      dict set clocks $port $clock
    }
    if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\]} $line -> clock port]} {
      dict set sources $clock $port
    }
    if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> clock master]} {
      dict set masters $clock $master
    }
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> way clock port]} {
      dict set port_clock $port $clock
      continue
    }
    lappend kept $line
  }
  set stream [open $out/constraints.sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $out/constraints.sdc
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set_drive 0 [all_inputs]
  set_propagated_clock [all_clocks]
  # Loads set after the SPEF count only once it is read again.
  read_spef $::env(CHECK_SPEF)

  set related {}
  dict for {port clock} $port_clock {
    while {[dict exists $masters $clock]} {
      set clock [dict get $masters $clock]
    }
    if {![dict exists $sources $clock]} {
      error "clock $clock of port $port has no source port"
    }
    dict set related $port [dict get $sources $clock]
  }
  set selected {}
  dict for {port pin} $related {
    foreach {interface pattern} $interfaces {
      if {[string match $pattern $port]} {
        dict set selected $port $pin
      }
    }
  }
  probe_delays $selected $clocks

  set stream [open $out/block.figures w]
  dict for {key value} [port_figures [get_ports [dict keys $selected]]] {
    lassign $key port kind
    set pin [dict get $selected $port]
    puts $stream [list $port $kind $pin [dict get $periods $pin] $value]
  }
  close $stream

  # Wrapper around the model, with the block's ports
  set directions {}
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    dict lappend bits $name $bit
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set indices [dict get $bits $name]
    set range [expr {[lindex $indices 0] < 0 ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set stream [open $out/wrapper.v w]
  puts $stream "module model_top ([join [dict keys $directions] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $::env(CHECK_CELL) block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  exit
}

# Model session, in sta on the model alone
read_liberty $::env(CHECK_MODEL)
read_verilog $out/wrapper.v
link_design model_top

set block {}
set related {}
set stream [open $out/block.figures]
while {[gets $stream line] >= 0} {
  lassign $line port kind pin period value
  dict set block "$port $kind" $value
  dict set related $port $pin
  dict set periods $pin $period
}
close $stream
if {![dict size $block]} {
  error "no block figures in $out/block.figures"
}

set clocks {}
dict for {pin period} $periods {
  create_clock -name $pin -period $period [get_ports $pin]
  dict set clocks $pin $pin
}
# With ideal clocks the timer takes the model's clock tree delay off each arc.
set_propagated_clock [all_clocks]
foreach line [sdc_lines $::env(CHECK_SDC)] {
  if {[string match "set_load *" $line]} {
    eval $line
  }
}
probe_delays $related $clocks
set model [port_figures [get_ports [dict keys $related]]]

# Comparison by interface
set faults 0
set tolerance_ns 0.010
set tolerance_pct 1.0
puts [format "%-16s %-16s %6s %12s %12s" interface figure ports "worst diff" "at port"]
foreach {interface pattern} $interfaces {
  foreach kind {setup hold clock_to_output} {
    set count 0
    set worst 0.0
    set worst_port -
    dict for {key value} $block {
      lassign $key port figure_kind
      if {$figure_kind ne $kind || ![string match $pattern $port]} continue
      incr count
      if {![dict exists $model $key]} {
        puts "FAIL: $port has a $kind of [format %.3f $value] ns in the block and no $kind arc in the model"
        incr faults
        continue
      }
      set diff [expr {[dict get $model $key] - $value}]
      if {abs($diff) > abs($worst)} {
        set worst $diff
        set worst_port $port
      }
      if {abs($diff) > max($tolerance_ns, abs($value) * $tolerance_pct / 100.0)} {
        puts "FAIL: $port $kind [format %.3f [dict get $model $key]] ns in the model, [format %.3f $value] ns in the block"
        incr faults
      }
    }
    dict for {key value} $model {
      lassign $key port figure_kind
      if {$figure_kind eq $kind && [string match $pattern $port] && ![dict exists $block $key]} {
        puts "FAIL: $port has a $kind arc in the model and no such path in the block"
        incr faults
      }
    }
    if {$count} {
      puts [format "%-16s %-16s %6d %12.4f %12s" $interface $kind $count $worst $worst_port]
    }
  }
  if {![llength [lsearch -all -glob [dict keys $block] "$pattern *"]]} {
    puts "FAIL: the block has no timed port on the $interface interface ($pattern)"
    incr faults
  }
}
if {$faults} {
  puts "MODEL CHECK FAIL: $faults differences between $::env(CHECK_MODEL) and the block"
  exit 1
}
puts "MODEL CHECK PASS: $::env(CHECK_MODEL)"
