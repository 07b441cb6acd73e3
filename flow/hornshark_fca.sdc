# hornshark-fca functional mode

source /opt/signoff/sdc.tcl

# clk_cap
create_clock -name clk_cap -period 8.333 [get_ports clk_cap]
set_clock_uncertainty -setup 0.25 [get_clocks clk_cap]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cap]

# clk_drn
# The divided clock is defined on the clock mux after the divider register,
# because the tree builder crashes on a generated clock at a register output.
create_generated_clock -name clk_drn -source [get_ports clk_cap] -divide_by 2 \
  [get_pins u_clocks.u_drn_mux.u_cell/X]
create_generated_clock -name clk_drn_out -source [get_pins u_clocks.u_drn_mux.u_cell/X] \
  -master_clock clk_drn -divide_by 1 [get_ports clk_drn]
set_clock_uncertainty -setup 0.5 [get_clocks {clk_drn clk_drn_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_drn clk_drn_out}]

# clk_ts
create_clock -name clk_ts -period 10.0 [get_ports clk_ts]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ts]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ts]

# clk_reg
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Test controls
# test_mode low selects the functional clock roots and the reset
# synchronizers. Left free, it would also carry clk_cap into the clk_drn,
# clk_ts and clk_reg trees. scan_en stays free so that the flow repairs hold
# on the scan paths.
set_case_analysis 0 [get_ports test_mode]
# OpenSTA does not cut the clock arc of a mux whose select is constant, so the
# test input of each root mux is disabled here to keep clk_cap out of the
# clk_drn, clk_ts and clk_reg trees.
set_disable_timing -from A1 -to X \
  [get_cells {u_clocks.u_drn_mux.u_cell u_clocks.u_ts_mux.u_cell u_clocks.u_reg_mux.u_cell}]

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
set clock_ports [get_ports {clk_cap clk_ts clk_reg}]
set data_inputs [get_ports {fail_* drn_ready ts_* reg_* rst_* scan_* test_mode}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# West edge: site inputs and stop-on-fail
set cap_outside [at_mean_arrival clk_cap]
set fail_inputs [get_ports {fail_valid* fail_mask* fail_vector*}]
set_input_delay {*}$cap_outside -max 3.7 $fail_inputs
set_input_delay {*}$cap_outside -min 0.0 $fail_inputs
set_output_delay {*}$cap_outside -max 3.7 [get_ports fail_stop*]
set_output_delay {*}$cap_outside -min 0.0 [get_ports fail_stop*]

# South edge: drain port
# The port is timed against the forwarded clk_drn at its pin, as the result
# bridge samples it.
set_input_delay -clock clk_drn_out -max 7.5 [get_ports drn_ready]
set_input_delay -clock clk_drn_out -min 0.0 [get_ports drn_ready]
set_output_delay -clock clk_drn_out -max 7.5 [get_ports {drn_data* drn_valid}]
set_output_delay -clock clk_drn_out -min 0.0 [get_ports {drn_data* drn_valid}]

# East edge: Gray time
set ts_outside [at_mean_arrival clk_ts]
set_input_delay {*}$ts_outside -max 4.5 [get_ports ts_gray*]
set_input_delay {*}$ts_outside -min 0.0 [get_ports ts_gray*]

# East edge: register port
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_addr* reg_write reg_wdata* reg_req}]
set reg_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay {*}$reg_outside -max 18.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 18.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# North edge: scan ports at 30% of the clk_cap period
# Chains 0 to 6 start on clk_cap registers. Chain 7 starts on the clk_ts
# registers, so its input is timed against clk_ts, as the ts_gray inputs are.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$cap_outside -max 2.5 $chain_inputs
set_input_delay {*}$cap_outside -min 0.0 $chain_inputs
set_input_delay {*}[at_mean_arrival clk_ts] -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_ts] -min 0.0 [get_ports {scan_in[7]}]
# Chains 0 to 6 end on clk_cap registers. Chain 7 ends on the clk_reg
# registers, so its output is timed against clk_reg at 30% of its period.
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$cap_outside -max 2.5 $chain_outputs
set_output_delay {*}$cap_outside -min 0.0 $chain_outputs
set_output_delay {*}$reg_outside -max 12.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
# scan_en is static here (see Scan enable below); its arrival is the clk_cap
# edge at the port, without the tree's latency.
set_input_delay -clock clk_cap -max 0.0 [get_ports scan_en]
set_input_delay -clock clk_cap -min 0.0 [get_ports scan_en]

# Gray time crossing
# ts_sample is Gray coded and at most one bit moves between clk_cap samples,
# so the synchronizer needs only a bound of one clk_cap period on its input.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_cap]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_cap]

# Register port crossing
# The request and done levels pass through synchronizers, and the command and
# read data are held stable for the whole transfer, so each direction needs
# only a bound of one clk_cap period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_cap]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_cap]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_cap] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_cap] -to [get_clocks clk_reg]

# Scan enable
# scan_en is held low through the whole of functional operation and changes
# only in test, so it is bounded like the asynchronous inputs instead of
# taking a clk_cap budget into the clk_ts and clk_drn registers. The bound
# counts from the port: a full clk_cap period to every scan enable pin.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan paths between trees
# The lockup steps of chain 7 (clk_ts, then clk_drn, then clk_reg, in the
# order that the stitching fixes) are timed in this mode as crossings. They
# carry no data here and get the same bound as the other crossings.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_drn]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_drn]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_drn] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_drn] -to [get_clocks clk_reg]

# Resets
# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so the pins need only a bound of one clk_cap period.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_cap_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_cap_n rst_reg_n}]
