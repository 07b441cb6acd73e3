// Clock roots, clk_drn divider and reset synchronizers. clk_drn is clk_cap
// divided by two in one register. The divider and the clk_drn reset follow a
// plain synchronizer of rst_cap_n instead of an asynchronous clear, so clk_drn
// always stops after a full high phase and the clk_drn reset is timed against
// clk_drn. In test mode every root is switched to clk_cap.
module fca_clocks (
  input  logic clk_cap,
  input  logic clk_ts,
  input  logic clk_reg,
  input  logic rst_cap_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic clk_drn,
  output logic clk_ts_root,
  output logic clk_reg_root,
  output logic rst_cap_sync_n,
  output logic rst_drn_sync_n,
  output logic rst_reg_sync_n
);

  logic drn_run;
  logic drn_run_q;
  logic drn_enable;
  logic drn_divider;

  // clk_cap reset
  fca_reset_sync u_cap_reset (
    .clk       (clk_cap),
    .rst_in_n  (rst_cap_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cap_sync_n)
  );

  // clk_drn reset and divider
  fca_sync u_run_sync (
    .clk (clk_cap),
    .d   (rst_cap_n),
    .q   (drn_run)
  );

  always_ff @(posedge clk_cap) begin
    drn_run_q <= drn_run;
  end

  assign rst_drn_sync_n = test_mode ? rst_cap_n : drn_run_q;

  // The divider stops low at the edge at which the clk_drn reset asserts, and
  // starts one clk_cap cycle after that reset releases. No rising clk_drn
  // edge therefore meets either edge of the reset.
  assign drn_enable = drn_run & drn_run_q;

  always_ff @(posedge clk_cap) begin
    drn_divider <= drn_enable & ~drn_divider;
  end

  fca_clock_mux u_drn_mux (
    .clk_func    (drn_divider),
    .clk_test    (clk_cap),
    .select_test (test_mode),
    .clk_out     (clk_drn)
  );

  // asynchronous roots
  fca_clock_mux u_ts_mux (
    .clk_func    (clk_ts),
    .clk_test    (clk_cap),
    .select_test (test_mode),
    .clk_out     (clk_ts_root)
  );

  fca_clock_mux u_reg_mux (
    .clk_func    (clk_reg),
    .clk_test    (clk_cap),
    .select_test (test_mode),
    .clk_out     (clk_reg_root)
  );

  // clk_reg reset
  fca_reset_sync u_reg_reset (
    .clk       (clk_reg_root),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

endmodule
