# Scan chain tracing on an OpenDB block, for the ECO's patch session
# (eco/patch.tcl) and the hand-off's scan order (scripts/scan_order.tcl).
# A chain runs from its scan-in buffer (scan_in_buffer_N) through scan flops
# (the SCD pin), lockup latches (scan_lockup_*), and the shift mode's hold
# buffers and delay cells, to its scan-out buffer (scan_out_buffer_N).

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc chain_input {inst} {
  foreach pin {SCD D A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
# Chain number of a scan flop, found back through the chain to its scan-in
# buffer. Lockup latches and the shift mode's hold buffers pass it on.
proc chain_of {inst} {
  for {set step 0} {$step < 20000} {incr step} {
    set input [chain_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> chain]} {
      return $chain
    }
  }
  return ""
}
# The pin that carries the chain on from a scan flop's output: the next scan
# input, lockup latch or scan-out buffer, reached through the shift mode's
# hold buffers and delay cells alone
proc chain_pin {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match scan_out_buffer_* [$inst getName]]
        || [string match scan_lockup_* [$inst getName]]} {
      return $iterm
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [chain_pin [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
proc chain_next {net} {
  set iterm [chain_pin $net]
  if {$iterm eq ""} {
    return ""
  }
  return [$iterm getInst]
}
# The cells of a chain in shift order, from the scan-in buffer to the
# scan-out buffer: scan flops and lockup latches. Fails if the chain does not
# reach its scan-out buffer.
proc chain_cells {block chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    error "scan trace: no scan_in_buffer_$chain"
  }
  set net [[$buffer findITerm X] getNet]
  set cells {}
  for {set step 0} {$step < 20000} {incr step} {
    set inst [chain_next $net]
    if {$inst eq ""} {
      error "scan trace: chain $chain breaks after [llength $cells] cells"
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      if {[$inst getName] ne "scan_out_buffer_$chain"} {
        error "scan trace: chain $chain ends at [$inst getName]"
      }
      return $cells
    }
    lappend cells $inst
    set net [[$inst findITerm Q] getNet]
  }
  error "scan trace: chain $chain does not end"
}
# Scan flops of a chain (lockup latches left out)
proc chain_length {block chain} {
  set length 0
  foreach inst [chain_cells $block $chain] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
    }
  }
  return $length
}
