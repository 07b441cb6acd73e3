// Tester time: Gray sample on clk_ts, synchronized and converted in clk_cap
module fca_timebase
  import fca_pkg::*;
(
  input  logic                  clk_ts,
  input  logic                  clk_cap,
  input  logic [TIME_WIDTH-1:0] ts_gray,
  output logic [TIME_WIDTH-1:0] time_q
);

  localparam int LEVELS = 5;

  logic [TIME_WIDTH-1:0] ts_sample;
  logic [TIME_WIDTH-1:0] gray_sync;
  (* keep *) logic [TIME_WIDTH-1:0] prefix [LEVELS+1];
  logic [TIME_WIDTH-1:0] time_binary;

  // No register of the time path has a reset. The sample only ever holds
  // values one Gray step apart, so every synchronized value is a real time.
  always_ff @(posedge clk_ts) begin
    ts_sample <= ts_gray;
  end

  fca_sync #(
    .WIDTH (TIME_WIDTH)
  ) u_sync (
    .clk (clk_cap),
    .d   (ts_sample),
    .q   (gray_sync)
  );

  // Gray to binary
  // Binary bit i is the XOR of Gray bits 31 down to i, built here as a
  // Sklansky prefix of five XOR levels. The levels are kept because synthesis
  // otherwise folds them into a chain of about 30 gates (near 6 ns at the
  // slow corner).
  assign prefix[0] = gray_sync;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < TIME_WIDTH; i++) begin : g_bit
      localparam int BASE = (i / (2 * SPAN)) * (2 * SPAN);
      if (i - BASE < SPAN) begin : g_merge
        assign prefix[level+1][i] = prefix[level][i] ^ prefix[level][BASE+SPAN];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  // conversion and distribution registers
  always_ff @(posedge clk_cap) begin
    time_binary <= prefix[LEVELS];
    time_q <= time_binary;
  end

endmodule
