// Scan flush through every chain of the netlist
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;
  localparam real PERIOD = 40.0;

  logic        clk_cap = 1'b0;
  logic        rst_cap_n = 1'b1;
  logic [15:0] fail_valid = '0;
  logic [63:0] fail_mask = '0;
  logic [23:0] fail_vector = '0;
  logic [15:0] fail_stop;
  logic        clk_drn;
  logic [63:0] drn_data;
  logic        drn_valid;
  logic        drn_ready = 1'b0;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // Each chain gets 0011 at its own phase, then one 1 at its own place, then
  // zeros. A chain that is one flop short or long, or joined to another
  // chain's tail, shows a mismatch.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 32) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end
    return logic'(cycle == 40 + 2 * chain);
  endfunction

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  int total_errors;
  int value;

  always #(PERIOD / 2) clk_cap = ~clk_cap;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("SCAN FLUSH FAIL: no +length%0d", i);
        $finish;
      end
      length[i] = value;
      longest = (length[i] > longest) ? length[i] : longest;
      errors[i] = 0;
      checked[i] = 0;
    end

    // Bit n goes in ahead of rising edge n + 1 and is read at the falling
    // edge after rising edge n + length.
    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = pattern_bit(i, 0);
    end
    for (int cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      @(negedge clk_cap);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== pattern_bit(i, cycle - length[i])) begin
            if (errors[i] < 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i],
                       pattern_bit(i, cycle - length[i]));
            end
            errors[i]++;
          end
        end
        scan_in[i] = pattern_bit(i, cycle);
      end
    end

    total_errors = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d checked %0d errors %0d", i, length[i], checked[i], errors[i]);
      total_errors += errors[i];
    end
    if (total_errors == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
