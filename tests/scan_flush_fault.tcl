# Plant one scan fault in a stitched database and write the netlist

read_db $::env(SCAN_FAULT_DATABASE)
set block [ord::get_db_block]

# Next scan input along a chain, past any buffers that repair put on it
proc next_scan_input {net} {
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SCD" || ($name eq "D" && [string match *dllrq* [[$inst getMaster] getName]])} {
          return $iterm
        }
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
          }
        }
        if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1} {
          lappend further {*}$outputs
        }
      }
    }
    set nets $further
  }
  error "chain ends at [$net getName]"
}

# Scan input pin of the flop at a position in a chain
proc chain_flop_input {block chain position} {
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq "scan_in\[$chain\]"} {
      set net [$bterm getNet]
    }
  }
  set count 0
  while {1} {
    set iterm [next_scan_input $net]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$count == $position} {
        return $iterm
      }
      incr count
    }
    set net [[$inst findITerm Q] getNet]
  }
}

switch $::env(SCAN_FAULT) {
  cut {
    set victim [chain_flop_input $block 3 20]
    puts "fault: scan input of [[$victim getInst] getName] left open"
    $victim disconnect
  }
  cross {
    set first [chain_flop_input $block 1 10]
    set second [chain_flop_input $block 6 30]
    set first_net [$first getNet]
    set second_net [$second getNet]
    puts "fault: scan inputs of [[$first getInst] getName] and [[$second getInst] getName] exchanged"
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  none {
    puts "fault: none"
  }
}

write_verilog $::env(SCAN_FAULT_NETLIST)
