# Stock synthesis, then the count by unit and a flat netlist

source $::env(SCRIPTS_DIR)/synth.tcl

# Mapped cells get public names inside their own module, so that flattening
# prefixes each with its instance path (g_bank[3].u_bank._120_).
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Cell count by unit
# Units are the top's instances. Buffers are listed apart because the
# floorplan step removes the mapper's buffers before placement.
set top $::env(DESIGN_NAME)
set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-16s %8s %8s %8s %8s" unit cells buffers logic macros]
set units {
  fca_port_west u_port_west.* fca_ingress g_ingress* fca_timebase u_timebase.*
  fca_allocator u_allocator.* fca_crossbar u_crossbar.* fca_bank g_bank*
  fca_drain u_drain.* fca_regfile u_regfile.* fca_reg_port u_reg_port.* fca_clocks u_clocks.*
}
set total_cells 0
set total_buffers 0
set total_macros 0
foreach {unit pattern} $units {
  set cells [lindex [tee -q -s result.string select -count $top/t:sg13g2_* $top/n:$pattern %i] 0]
  set buffers [lindex [tee -q -s result.string select -count $top/t:sg13g2_buf_* $top/n:$pattern %i] 0]
  set macros [lindex [tee -q -s result.string select -count $top/t:RM_* $top/n:$pattern %i] 0]
  puts $report [format "%-16s %8d %8d %8d %8d" $unit $cells $buffers [expr {$cells - $buffers}] $macros]
  incr total_cells $cells
  incr total_buffers $buffers
  incr total_macros $macros
}
set all_cells [lindex [tee -q -s result.string select -count $top/t:sg13g2_*] 0]
set all_buffers [lindex [tee -q -s result.string select -count $top/t:sg13g2_buf_*] 0]
set top_cells [expr {$all_cells - $total_cells}]
set top_buffers [expr {$all_buffers - $total_buffers}]
puts $report [format "%-16s %8d %8d %8d %8d" top $top_cells $top_buffers [expr {$top_cells - $top_buffers}] 0]
puts $report [format "%-16s %8d %8d %8d %8d" total $all_cells $all_buffers [expr {$all_cells - $all_buffers}] $total_macros]
close $report

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
