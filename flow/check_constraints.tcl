# Constraints on the globally placed design
# A name in the SDC that matches nothing only warns in OpenSTA, so each lookup
# is counted here and the check fails on the first empty one.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
source $::env(MODE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename original_$query $query
}

set failures 0
foreach query $empty_queries {
  puts "matches nothing: $query"
  incr failures
}

# Unconstrained endpoints and registers with more than one clock
# Scan inputs stay undriven until the chains are stitched after global
# placement, and a port that carries a generated clock is no endpoint.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set listing $::env(OBJECTS_DIR)/check_setup_[file rootname [file tail $::env(MODE_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -multiple_clock > $listing
set section ""
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach line [split [exec cat $listing] "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set section unconstrained
  } elseif {[regexp {multiple clocks} $line]} {
    set section multiple
  } elseif {[regexp {^Warning} $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {$section eq "unconstrained" && ([regexp {/(SCD|SCE)$} $pin] || $pin in $clock_ports)} continue
    # A path from an asynchronous input has no clock, so check_setup lists
    # its endpoint even where a set_max_delay gives it a slack.
    if {$section eq "unconstrained" && ![catch {get_property [get_pins $pin] slack_max} slack]
        && [string is double -strict $slack] && $slack < 1e29} continue
    puts "$section: $pin"
    incr failures
  }
}

if {$failures} {
  puts "constraint check failed: $failures"
  exit 1
}
puts "constraint check passed: [file tail $::env(MODE_SDC)]"
