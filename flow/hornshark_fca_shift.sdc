# hornshark-fca scan shift mode

source /opt/signoff/sdc.tcl

# clk_scan
# The scan clock enters on clk_cap and reaches every register through the
# clock muxes, so one clock stands for all four trees.
create_clock -name clk_scan -period 40.0 [get_ports clk_cap]
# forwarded copy at the clk_drn pin
create_generated_clock -name clk_scan_drn -source [get_ports clk_cap] -divide_by 1 \
  [get_ports clk_drn]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_scan clk_scan_drn}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_scan clk_scan_drn}]

# Test controls
# test_mode high switches the clk_drn, clk_ts and clk_reg roots to clk_cap and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_cap_n rst_reg_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock slew
# Clock pins must see 150 ps at the typical corner. Buffer output slew at
# slow is 1.54 times that at typical in the kit's tables, so the trees are
# held to 0.23 ns, which the slow corner binds.
set_max_transition -clock_path 0.23 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_cap clk_ts clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
  [get_ports {fail_* drn_ready ts_* reg_* rst_* scan_* test_mode}]
set_load 0.020 [all_outputs]

# Clocked ports at 30% of the scan period
# clk_ts and clk_reg are deselected by test_mode and carry no clock here.
set scan_outside [at_mean_arrival clk_scan]
set inputs [get_ports {fail_valid* fail_mask* fail_vector* drn_ready ts_gray* reg_addr* reg_write reg_wdata* reg_req scan_in*}]
set outputs [get_ports {fail_stop* drn_data* drn_valid reg_rdata* reg_ack scan_out*}]
set_input_delay {*}$scan_outside -max 12.0 $inputs
set_input_delay {*}$scan_outside -min 0.0 $inputs
set_output_delay {*}$scan_outside -max 12.0 $outputs
set_output_delay {*}$scan_outside -min 0.0 $outputs
