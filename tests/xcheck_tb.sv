// Four-state reset check: no control output is unknown once reset has acted.
// With +rtl, the run also holds the RTL's scan outputs, which are low until
// the chains are stitched after placement (interface: scan_out), at 0 in
// every sample from the first.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CAP_PERIOD = 8.333;
  localparam real TS_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;
  localparam int CAP_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 3;

  logic        clk_cap = 1'b0;
  logic        rst_cap_n = 1'b1;
  logic [15:0] fail_valid = '0;
  logic [63:0] fail_mask = '0;
  logic [23:0] fail_vector = '0;
  logic [15:0] fail_stop;
  logic        clk_drn;
  logic [63:0] drn_data;
  logic        drn_valid;
  logic        drn_ready = 1'b1;
  logic        clk_ts = 1'b0;
  logic [31:0] ts_gray = '0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic [7:0]  reg_addr = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hornshark_fca dut (
    .clk_cap     (clk_cap),
    .rst_cap_n   (rst_cap_n),
    .fail_valid  (fail_valid),
    .fail_mask   (fail_mask),
    .fail_vector (fail_vector),
    .fail_stop   (fail_stop),
    .clk_drn     (clk_drn),
    .drn_data    (drn_data),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .clk_ts      (clk_ts),
    .ts_gray     (ts_gray),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // clk_ts and clk_reg start at odd offsets so that no edge of theirs meets
  // a clk_cap edge or a reset edge.
  always #(CAP_PERIOD / 2) clk_cap = ~clk_cap;

  initial begin
    #3.1;
    forever #(TS_PERIOD / 2) clk_ts = ~clk_ts;
  end

  initial begin
    #7.7;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Gray time count
  logic [31:0] time_count = '0;

  always @(posedge clk_ts) begin
    time_count <= time_count + 1;
    ts_gray <= (time_count + 1) ^ ((time_count + 1) >> 1);
  end

  // Resets
  // Both fall together after the design has run a while from unknown state,
  // and each is held for exactly its minimum length.
  real cap_release;
  real reg_release;

  initial begin
    #50.3;
    rst_cap_n = 1'b0;
    rst_reg_n = 1'b0;
    cap_release = $realtime + CAP_RESET_CYCLES * CAP_PERIOD;
    reg_release = $realtime + REG_RESET_CYCLES * REG_PERIOD;
    fork
      begin
        #(REG_RESET_CYCLES * REG_PERIOD);
        rst_reg_n = 1'b1;
      end
      begin
        #(CAP_RESET_CYCLES * CAP_PERIOD);
        rst_cap_n = 1'b1;
      end
    join
  end

  // Control outputs, sampled every 0.5 ns after each reset's release
  int unknown_stop;
  int unknown_valid;
  int unknown_ack;
  int unknown_clock;
  int scan_not_low;
  bit rtl;

  initial begin
    unknown_stop = 0;
    unknown_valid = 0;
    unknown_ack = 0;
    unknown_clock = 0;
    scan_not_low = 0;
    rtl = $test$plusargs("rtl");
    while ($realtime < 50.0) begin
      #0.5;
      if (rtl && scan_out !== 8'h00) begin
        if (scan_not_low == 0) $display("scan_out %b at %0.1f ns", scan_out, $realtime);
        scan_not_low++;
      end
    end
    $display("before reset: fail_stop %b, drn_valid %b, reg_ack %b, clk_drn %b",
             fail_stop, drn_valid, reg_ack, clk_drn);
    #10;
    while ($realtime < 50.3 + 100 * CAP_PERIOD) begin
      #0.5;
      if ($realtime >= cap_release && $isunknown(fail_stop)) begin
        if (unknown_stop == 0) $display("fail_stop %b at %0.1f ns", fail_stop, $realtime);
        unknown_stop++;
      end
      if ($realtime >= cap_release && $isunknown(drn_valid)) begin
        if (unknown_valid == 0) $display("drn_valid %b at %0.1f ns", drn_valid, $realtime);
        unknown_valid++;
      end
      if ($realtime >= cap_release && $isunknown(clk_drn)) begin
        if (unknown_clock == 0) $display("clk_drn %b at %0.1f ns", clk_drn, $realtime);
        unknown_clock++;
      end
      if ($realtime >= reg_release && $isunknown(reg_ack)) begin
        if (unknown_ack == 0) $display("reg_ack %b at %0.1f ns", reg_ack, $realtime);
        unknown_ack++;
      end
      if (rtl && scan_out !== 8'h00) begin
        if (scan_not_low == 0) $display("scan_out %b at %0.1f ns", scan_out, $realtime);
        scan_not_low++;
      end
    end
    $display("unknown samples: fail_stop %0d, drn_valid %0d, reg_ack %0d, clk_drn %0d",
             unknown_stop, unknown_valid, unknown_ack, unknown_clock);
    if (rtl) begin
      $display("RTL scan_out samples not low: %0d", scan_not_low);
    end
    if (unknown_stop + unknown_valid + unknown_ack + unknown_clock + scan_not_low == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
