# Setup repair before detailed placement
# Hold is left for the clock tree, since ideal clocks give it no meaning yet.
# The passes are capped because a path that misses by whole nanoseconds is a
# pipelining fault, and repair on it only strings buffers.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_passes 20 -max_buffer_percent 5 -skip_last_gasp
