# Layer and via parasitics of the routed ECO and its extraction
#
# Vias
# The platform's via values (2 ohm a cut on Via1 to Via4, 0.4 on TopVia1,
# 0.22 on TopVia2) are a tenth of the kit's technology LEF, and set_layer_rc
# writes them into the database's technology, where extraction reads them.
# Sign-off extracts with the LEF's resistances. With the platform's values,
# the routed ECO's own extraction read func setup at slow as -0.315 ns on the
# signoff-4 database where sign-off read -0.920 ns, on the same SDC,
# libraries and database; with the LEF's it reads -0.920 ns. Each cut layer
# here takes the RESISTANCE of the technology LEF.
#
# Capacitance per corner
# Sign-off takes the slow corner with 1.12 times the extracted capacitance
# and the fast one with 0.88 (the C_UNIT of its SPEF files). The estimates
# of each loaded corner take the platform's wire capacitance scaled alike.
# Every line of the platform's file must be one of the forms read here.
#
# The stages before global route still estimate with the platform's file.

proc hornshark_lef_cut_resistance {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  set found [dict create]
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohm]} {
      dict set found $layer $ohm
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  return $found
}

proc hornshark_layer_rc {} {
  # Wires, per corner
  set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]
  # A session may scale the estimated wires' resistance and capacitance
  # alike by ::hornshark_wire_scale (the routed ECO, flow/eco.tcl).
  # Extraction does not read these values.
  set wire_scale 1.0
  if {[info exists ::hornshark_wire_scale]} {
    set wire_scale $::hornshark_wire_scale
  }
  set platform_file $::env(PLATFORM_DIR)/setRC.tcl
  set wires {}
  set file [open $platform_file]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} \
           $line -> layer res cap]} {
      lappend wires [list set_layer_rc -layer $layer -resistance [expr {$res * $wire_scale}]] $cap
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} \
           $line -> kind res cap]} {
      lappend wires [list set_wire_rc -$kind -resistance [expr {$res * $wire_scale}]] $cap
    } elseif {![regexp {^set_layer_rc -via \S+ -resistance \S+$} $line]} {
      error "layer_rc: unread line in $platform_file: $line"
    }
  }
  if {[llength $wires] == 0} {
    error "layer_rc: no wire values in $platform_file"
  }
  # A session with one corner loaded names it "default"; the flow's
  # single-corner sessions give its name in CORNER.
  set scales {}
  foreach corner [sta::scenes] {
    set name $corner
    if {$corner eq "default"} {
      set name typ
      if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
        set name $::env(CORNER)
      }
    }
    if {![dict exists $cap_scale $name]} {
      error "layer_rc: no capacitance scale for the corner $name"
    }
    set scale [dict get $cap_scale $name]
    lappend scales "$name x$scale"
    foreach {command cap} $wires {
      {*}$command -corner $corner -capacitance [expr {$cap * $scale * $wire_scale}]
    }
  }

  # Vias, from the technology LEF
  set cuts [hornshark_lef_cut_resistance $::env(TECH_LEF)]
  set tech [ord::get_db_tech]
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cuts $via]} {
      error "layer_rc: no RESISTANCE for $via in $::env(TECH_LEF)"
    }
    set ohm [dict get $cuts $via]
    # set_layer_rc takes the libraries' resistance unit (kilo-ohm here) and
    # writes ohms into the database's technology, which extraction reads.
    set_layer_rc -via $via -resistance [sta::resistance_sta_ui $ohm]
    set held [[$tech findLayer $via] getResistance]
    if {abs($held - $ohm) > 1e-6} {
      error "layer_rc: $via holds $held ohm in the database, not $ohm"
    }
  }
  puts "layer_rc: wire capacitance per corner [join $scales {, }];\
    estimated wires x$wire_scale;\
    cut resistance from the technology LEF:\
    [join [lmap {name ohm} $cuts {format "%s %s" $name $ohm}] {, }] ohm"
}

hornshark_layer_rc
