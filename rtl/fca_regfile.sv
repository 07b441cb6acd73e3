// Register file: decode, quotas, clear strobes and the status read multiplexer
module fca_regfile
  import fca_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                access,
  input  logic                                write,
  input  logic [7:0]                          addr,
  input  logic [31:0]                         wdata,
  output logic [31:0]                         rdata,
  output logic [SITES-1:0][COUNT_WIDTH-1:0]   quota_value,
  output logic [SITES-1:0]                    clear,
  input  logic [SITES-1:0]                    stop,
  input  logic [SITES-1:0][COUNT_WIDTH-1:0]   fail_count,
  input  logic [SITES-1:0][COUNT_WIDTH-1:0]   lost_count,
  input  logic [SEQ_WIDTH-1:0]                write_count,
  input  logic [SEQ_WIDTH-1:0]                drain_count,
  input  logic [LEVEL_WIDTH-1:0]              drain_level
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STOP = 8'h01;
  localparam logic [7:0] ADDR_CLEAR = 8'h02;
  localparam logic [7:0] ADDR_LEVEL = 8'h03;
  localparam logic [3:0] PAGE_QUOTA = 4'h1;
  localparam logic [3:0] PAGE_COUNT = 4'h2;
  localparam logic [3:0] PAGE_LOST = 4'h3;

  logic                                write_access;
  logic [3:0]                          site;
  logic [SITES-1:0][COUNT_WIDTH-1:0]   quota;
  logic [SITES-1:0]                    quota_write_q;
  logic [COUNT_WIDTH-1:0]              quota_data_q;
  logic [SITES-1:0]                    clear_q;
  logic [SEQ_WIDTH-1:0]                ring_level;

  assign write_access = access & write;
  assign site = addr[3:0];

  // write strobes
  // A write is decoded in the access cycle and lands one edge later, at the
  // edge at which the register port also takes the read data. The quota and
  // clear paths into the ingress then start at registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quota_write_q <= '0;
      clear_q <= '0;
    end else begin
      for (int s = 0; s < SITES; s++) begin
        quota_write_q[s] <= write_access && addr == {PAGE_QUOTA, 4'(s)};
      end
      clear_q <= (write_access && addr == ADDR_CLEAR) ? wdata[SITES-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      quota_data_q <= wdata[COUNT_WIDTH-1:0];
    end
  end

  // quotas
  // A quota applied at this edge already drives quota_value, so a fail
  // decided at the same edge is compared with the new quota.
  for (genvar s = 0; s < SITES; s++) begin : g_quota
    assign quota_value[s] = quota_write_q[s] ? quota_data_q : quota[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quota <= '0;
    end else begin
      quota <= quota_value;
    end
  end

  assign clear = clear_q;

  // status read
  assign ring_level = write_count - drain_count;

  always_comb begin
    rdata = '0;
    if (addr == ADDR_ID) begin
      rdata = BLOCK_ID;
    end else if (addr == ADDR_STOP) begin
      rdata[SITES-1:0] = stop;
    end else if (addr == ADDR_LEVEL) begin
      rdata = {6'b0, drain_level, 4'b0, ring_level};
    end else if (addr[7:4] == PAGE_QUOTA) begin
      rdata[COUNT_WIDTH-1:0] = quota[site];
    end else if (addr[7:4] == PAGE_COUNT) begin
      rdata[COUNT_WIDTH-1:0] = fail_count[site];
    end else if (addr[7:4] == PAGE_LOST) begin
      rdata[COUNT_WIDTH-1:0] = lost_count[site];
    end
  end

endmodule
