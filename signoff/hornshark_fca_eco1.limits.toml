# hornshark-fca: the specification's limits for the first ECO on the frozen top level,
# the same as the frozen design's
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.333               # longest bound on a crossing or an asynchronous input: one clk_cap period

# functional mode clocks: uncertainty [hold, setup] = [50 ps, 3% of the period]
[[timing.clock]]
name = ["clk_cap"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_drn*"]                # the divided clock and its forwarded copy at the port
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_ts"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift: one 25 MHz scan clock through all four trees
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional ports by interface
[[timing.port]]
name = ["fail_*"]                  # west edge: site inputs and stop-on-fail, on clk_cap
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["drn_*"]                   # south edge: drain port, on clk_drn
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ts_*"]                    # east edge: Gray time, on clk_ts
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["reg_*"]                   # east edge: register port, on clk_reg
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*"]                  # scan ports where the functional mode times them
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_*"]                   # clock ports in every mode
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = ["*"]                       # scan shift: every clocked port, on the scan clock
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]                       # resets and test controls
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained drain throughput: records per thousand clk_drn cycles with the port ready
[[goal]]
figure = "bench_drain_permille"
min = 995

# outline, fixed at RTL freeze: the die box is 2,000 um square and its north-east
# quarter is cut away, so the L covers 3.0 mm2; the figure is the box
[[goal]]
figure = "die_area_um2"
min = 3996000
max = 4000000
