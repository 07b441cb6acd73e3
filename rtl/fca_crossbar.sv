// Registered 16-to-1 record select for each bank. The allocator hands over
// the site of each grant rank one-hot and the write count's low bits at the
// grant, and bank b takes rank (b - grant_base) mod 8. The select stays
// one-hot, so each bank port is an AND-OR of the sites' head records.
module fca_crossbar
  import fca_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SITES-1:0][ENTRY_WIDTH-1:0]   head,
  input  logic [BANKS-1:0]                    bank_valid,
  input  logic [BANKS-1:0][SITES-1:0]         rank_site,
  input  logic [2:0]                          grant_base,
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
    logic [SITES-1:0]         select;
    logic [ENTRY_WIDTH-1:0]   entry;
    logic [SITE_WIDTH-1:0]    site;
    logic [RECORD_WIDTH-1:0]  record_q;

    assign select = rank_site[3'(3'(b) - grant_base)];

    always_comb begin
      entry = '0;
      site = '0;
      for (int s = 0; s < SITES; s++) begin
        entry = entry | ({ENTRY_WIDTH{select[s]}} & head[s]);
        site = site | ({SITE_WIDTH{select[s]}} & SITE_WIDTH'(s));
      end
    end

    fca_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= {entry[ENTRY_WIDTH-1:MASK_WIDTH], site, entry[MASK_WIDTH-1:0]};
    end

    assign wrecord_q[b] = record_q;
  end

endmodule
