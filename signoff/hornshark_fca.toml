# hornshark-fca sign-off configuration
include = "signoff/hornshark_fca.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/hornshark_fca/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hornshark_fca/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hornshark_fca/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/hornshark_fca.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hornshark_fca_shift.sdc"]

# Gray time: each bit is one step from its previous sample
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.ts_sample*"]
reason = "Gray count, at most one bit changes between clk_cap samples"
modes = ["func"]

# register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*", "u_reg_port.done*"]
reason = "four-phase request and done levels of the register port"
modes = ["func"]

# register port command, held from the start of a transfer until its access
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_addr*", "u_reg_port.command_write*", "u_reg_port.command_wdata*"]
reason = "held in clk_reg registers for the whole transfer; clk_cap reads them only on the access that follows the synchronized request"
modes = ["func"]

# register port read data, held from the access until the next one
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data*"]
reason = "loaded at the access and read in clk_reg only after the synchronized done level"
modes = ["func"]

# divider run level: both edges of rst_cap_n synchronized, no asynchronous clear
[[crossing]]
scheme = "synchroniser"
from = ["rst_cap_n"]
to = ["u_clocks.u_run_sync*"]
reason = "stops and starts the clk_drn divider on clk_cap edges only"
modes = ["func"]

# clk_cap reset state seen from clk_reg
[[crossing]]
scheme = "reset"
from = ["u_clocks.u_cap_reset*"]
to = ["u_reg_port.u_cap_ready*"]
reason = "clears a reset synchronizer on clk_reg at once and releases it after two clk_reg edges; its output is sampled by one flip-flop only, the request level, which decides each acknowledge at one clk_reg edge"
modes = ["func"]

# scan enable, static in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held low through functional operation; it changes only in test"
modes = ["func"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_cap_n", "rst_reg_n"]
reason = "asserted asynchronously, released through two-stage synchronizers"
modes = ["func"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of chain 7 at each change of clock tree"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register is 16 bits wide, so the upper half of the write data lands nowhere"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the ordering model's counterexample, kept as a test of the bench
[[fault]]
patch = "tests/faults/read_in_flight.patch"
fails = "bench"

# hand-off views kept in the repository (make handoff-views)
[[rebuilt]]
committed = "handoff/hornshark_fca.lef"
built = "build/handoff/hornshark_fca.lef"

[[rebuilt]]
committed = "handoff/hornshark_fca_*.lib"
built = "build/handoff/hornshark_fca_*.lib"
