# Clock, hold buffer and slack checks of one mode at one corner

set here [file dirname [info script]]
source $here/load.tcl
source $here/clock_tree.tcl
source $here/hold_buffers.tcl
source $here/slack.tcl
puts "DONE $tag"
