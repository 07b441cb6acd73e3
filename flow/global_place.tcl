# Scan chains in placement order
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the buffers that timing-driven placement and stitching added
global_connect
