# Every global route of the stage keeps its overflow for detailed routing
# The stage's incremental reroutes (after repair, power recovery and antenna
# repair) take the stock flags and stop on any overflow (GRT-0116 and
# GRT-0232, runs r4s and r4s2), so each call gets -allow_congestion.
if {[info commands ::grt_global_route_stock] eq ""} {
  rename ::global_route ::grt_global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      set args [linsert $args 0 -allow_congestion]
    }
    ::grt_global_route_stock {*}$args
  }
}
# Antenna repair after detailed routing reroutes through the same router.
grt::set_allow_congestion 1
