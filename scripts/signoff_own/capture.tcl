# Setup and hold of the scan capture cycles at one corner
# The sign-off times the modes func and shift. In a scan test's capture
# cycles (test_mode high, scan_en low) the scan clock drives all four trees
# and every register takes its functional input, so paths between the trees
# that func times as asynchronous or not at all are timed here, against
# flow/hornshark_fca_capture.sdc. Both slacks must be at least zero.

set here [file dirname [info script]]
source $here/load.tcl
if {!$routed} {
  note "clocks ideal, the database is not routed"
} else {
  set_propagated_clock [all_clocks]
  note "clocks propagated"
}
set clocks [get_clocks *]
if {[llength $clocks] == 0} {
  error "no clock in $sdc_file"
}
set wns(setup) [sta::worst_slack -max]
set wns(hold) [sta::worst_slack -min]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    # no constrained path is no pass
    note "$kind: no constrained path"
    check ${kind}_ns 0 none 0
    continue
  }
  note [format "%s worst %.3f ns at %s from %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  check ${kind}_ns [expr {$wns($kind) >= 0}] [format %.3f $wns($kind)] 0
}
# between registers alone, which is where the four trees meet
set path [lindex [find_timing_paths -path_delay min -from [all_registers] -to [all_registers] \
  -group_path_count 1] 0]
if {$path ne ""} {
  note [format "hold worst between registers %.3f ns at %s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts "DONE $tag"
