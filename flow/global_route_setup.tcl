# Global route setup
source [file join [file dirname [info script]] route_setup.tcl]

# Estimates with the kit's vias and the sign-off's corner capacitance
# The repair at global route timed release 1.0's worst path at -0.232 ns
# on the platform's values, where its extraction after detailed routing read
# -1.780 ns. With the kit's 20 ohm cuts, the corner capacitance and long
# wires scaled as measured (WIRE_SCALE), the same database reads -1.563 ns.
set ::hornshark_wire_scale $::env(WIRE_SCALE)
source [file join [file dirname [info script]] layer_rc.tcl]
