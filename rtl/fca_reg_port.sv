// Register port. The host runs a four-phase request/acknowledge handshake on
// clk_reg, and the access itself is performed once per request in clk_cap.
// A request level crosses to clk_cap and a done level crosses back, while the
// command and the read data wait in registers that load only at the start of
// a transfer and at its access. The clk_reg side acknowledges only while
// clk_cap is out of reset, so a request that meets a clk_cap reset is
// performed again once that reset ends.
module fca_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_cap,
  input  logic        rst_cap_n,
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic [7:0]  command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        reg_done;
  logic        cap_ready;
  logic        start;
  logic        finish;
  logic        cap_request;
  logic        load;
  logic        apply;
  logic        done;
  logic [31:0] read_data;

  // clk_reg side
  assign start = reg_req & ~reg_ack & ~request & ~reg_done;
  assign finish = request & reg_done & cap_ready;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The command is held for the whole transfer and has no reset, so a reset
  // of either side never changes an access that the other side may still
  // perform.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      command_addr <= reg_addr;
      command_write <= reg_write;
      command_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (finish) begin
      reg_rdata <= read_data;
    end
  end

  fca_sync u_done_sync (
    .clk (clk_reg),
    .d   (done),
    .q   (reg_done)
  );

  // This is a data qualifier, not a reset, so the scan bypass stays off.
  fca_reset_sync u_cap_ready (
    .clk       (clk_reg),
    .rst_in_n  (rst_cap_n),
    .test_mode (1'b0),
    .rst_out_n (cap_ready)
  );

  // clk_cap side
  fca_sync u_request_sync (
    .clk (clk_cap),
    .d   (request),
    .q   (cap_request)
  );

  // The command is copied into clk_cap one edge ahead of the access, and the
  // register file decodes it one edge ahead of the edge at which the write
  // lands and the read data is taken, so that both paths start at clk_cap
  // registers.
  always_ff @(posedge clk_cap or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      load <= 1'b0;
      access <= 1'b0;
      apply <= 1'b0;
      done <= 1'b0;
    end else begin
      load <= cap_request & ~done & ~load & ~access & ~apply;
      access <= load;
      apply <= access;
      if (apply) begin
        done <= 1'b1;
      end else if (!cap_request) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cap) begin
    if (load) begin
      access_addr <= command_addr;
      access_write <= command_write;
      access_wdata <= command_wdata;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (apply) begin
      read_data <= access_rdata;
    end
  end

endmodule
