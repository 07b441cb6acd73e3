# Clock nets on Metal4 to TopMetal1
# On the lower layers a clk_cap trunk net took 1.008 ns at global route
# (signoff-1). With clock nets on Metal4 and Metal5 alone (trial r5g, same
# tree), fast hold went from -1.178 to -0.437 ns and the clk_cap spread at
# fast from 1.504 to 0.679 ns, at 235 overflowed edges against 230.
# Metal4 is blocked over the flat east banks and Metal5 runs across them,
# so a clock net from one east channel to the next went round the bank
# pair, up to 1,100 um where the banks are 260 um apart: clknet_6_60 read
# 0.416 ns of slew at global route and 0.34 ns routed, and five more trunk
# nets between the channels 0.23 to 0.32 ns (clk-1). TopMetal1 runs
# upright over the banks between the supply straps at a 100 um pitch, so
# clock nets may take it (CLOCK_TOP_LAYER); signal nets stay on Metal2 to
# Metal5. The detailed router is given the same top layer
# (flow/detail_route_setup.tcl, flow/eco.tcl). In trial
# clk-10 (rel3's tree) every one of those nets came under 0.19 ns at global
# route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(CLOCK_TOP_LAYER)

# Hold margin at the SRAM inputs for the repair at global route
source [file join [file dirname [info script]] sram_hold_margin.tcl]
