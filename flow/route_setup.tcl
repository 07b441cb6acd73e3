# Clock nets on Metal4 and Metal5
# On the lower layers a clk_cap trunk net took 1.008 ns at global route
# (signoff-1). With clock nets on Metal4 and Metal5 alone (trial r5g, same
# tree), fast hold went from -1.178 to -0.437 ns and the clk_cap spread at
# fast from 1.504 to 0.679 ns, at 235 overflowed edges against 230.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Hold margin at the SRAM inputs for the repair at global route
source [file join [file dirname [info script]] sram_hold_margin.tcl]
