# Every global route of the stage keeps its overflow for detailed routing
# The stage's incremental reroutes (after repair, power recovery and antenna
# repair) take the stock flags and stop on any overflow (GRT-0116 and
# GRT-0232, runs r4s and r4s2), so each call gets -allow_congestion.
# An incremental reroute gets two rounds of rip-up, not the first route's
# ten: in r4s3 each antenna round took about ten minutes with ten rounds,
# and the overflow it leaves goes to detailed routing either way. The router
# keeps the last count for the reroutes inside repair_antennas.
if {[info commands ::grt_global_route_stock] eq ""} {
  rename ::global_route ::grt_global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      set args [linsert $args 0 -allow_congestion]
    }
    if {("-start_incremental" in $args || "-end_incremental" in $args)
        && "-congestion_iterations" ni $args} {
      set args [linsert $args 0 -congestion_iterations 2]
    }
    ::grt_global_route_stock {*}$args
  }
}
# Antenna repair after detailed routing reroutes through the same router.
grt::set_allow_congestion 1

# Clock nets without their non-default rules
# The tree builder gives its nets double spacing. Under overflow the router
# drops that rule one net at a time and starts its rounds again: on the clean
# build of 2fcf5d4 it had done so 23 times in 26 minutes of the first route.
# The nets are then routed at the default width and spacing, in global and
# detailed routing alike.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"

# Clock nets on Metal4 and Metal5
# On the lower layers a clk_cap trunk net took 1.008 ns at global route
# (signoff-1). With clock nets on Metal4 and Metal5 alone (trial r5g, same
# tree), fast hold went from -1.178 to -0.437 ns and the clk_cap spread at
# fast from 1.504 to 0.679 ns, at 235 overflowed edges against 230.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
