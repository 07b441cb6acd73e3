# Setup and hold slack of this mode and corner, for comparison with sign-off

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "SLACK %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f clocks %s" \
  $tag $setup_wns $setup_tns $hold_wns $hold_tns [expr {$tree_built ? "propagated" : "ideal"}]]
