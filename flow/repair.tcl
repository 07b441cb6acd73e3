# Setup repair before detailed placement
# Hold is left for the clock tree, since ideal clocks give it no meaning yet.
# The passes are capped because a path that misses by whole nanoseconds is a
# pipelining fault. The buffer move is left out: on this design it strung
# twenty and more single buffers in series onto the allocator paths (place-2),
# which cost more than they gained.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -repair_tns 20 -max_passes 20 -max_buffer_percent 5 -skip_last_gasp

# Supplies of the cells that repair added
global_connect
