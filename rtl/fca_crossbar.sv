// registered 16-to-1 record select for each bank
module fca_crossbar
  import fca_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SITES-1:0][ENTRY_WIDTH-1:0]   head,
  input  logic [BANKS-1:0]                    bank_valid,
  input  logic [BANKS-1:0][SITE_WIDTH-1:0]    bank_site,
  output logic [BANKS-1:0]                    wvalid_q,
  output logic [BANKS-1:0][RECORD_WIDTH-1:0]  wrecord_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wvalid_q <= '0;
    end else begin
      wvalid_q <= bank_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic                     record_clk;
    logic [ENTRY_WIDTH-1:0]   entry;
    logic [RECORD_WIDTH-1:0]  record_q;

    assign entry = head[bank_site[b]];

    fca_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= {entry[ENTRY_WIDTH-1:MASK_WIDTH], bank_site[b], entry[MASK_WIDTH-1:0]};
    end

    assign wrecord_q[b] = record_q;
  end

endmodule
