{
  "top": "hornshark_fca",
  "files": [
    "rtl/fca_pkg.sv",
    "rtl/fca_sync.sv",
    "rtl/fca_sync_reset.sv",
    "rtl/fca_reset_sync.sv",
    "rtl/fca_clock_gate.sv",
    "rtl/fca_clock_mux.sv",
    "rtl/fca_sram_sp256x64.sv",
    "rtl/fca_sram_dp512x32.sv",
    "rtl/fca_clocks.sv",
    "rtl/fca_port_west.sv",
    "rtl/fca_timebase.sv",
    "rtl/fca_ingress.sv",
    "rtl/fca_allocator.sv",
    "rtl/fca_crossbar.sv",
    "rtl/fca_bank.sv",
    "rtl/fca_drain.sv",
    "rtl/fca_regfile.sv",
    "rtl/fca_reg_port.sv",
    "rtl/hornshark_fca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_cap", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_ts", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_cap_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hornshark_fca_tb",
    "files": ["tb/hornshark_fca_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=bursts_small", "+test=bursts_large", "+test=single_site",
                  "+test=overflow", "+test=ready_random +seed=3", "+test=registers", "+test=reset_drn +seed=5",
                  "+test=reset_alone +seed=7", "+test=reset_min +seed=11", "+test=reset_transfer +seed=13"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fca_ref.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/hornshark_fca.sdc"]},
  "goal": {"figure": "bench_drain_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
