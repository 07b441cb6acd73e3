# Supplies of the buffers that timing-driven placement has added
global_connect

# Scan chains in placement order
source [file join [file dirname [info script]] scan_stitch.tcl]
