# Detailed route setup
# The detailed router takes the block's signal layer range and no clock
# range: with Metal2 to Metal5 it stopped on the first clock guide on
# TopMetal1 (DRT-0155, rel5), and its own layer options are obsolete in
# this OpenROAD (DRT-0509). The range therefore reaches the clock layers'
# top here; signal nets keep to their guides on Metal2 to Metal5.
source [file join [file dirname [info script]] route_setup.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(CLOCK_TOP_LAYER)
