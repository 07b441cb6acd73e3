// Register port. The host runs a four-phase request/acknowledge handshake on
// clk_reg, and the access is performed once per request in clk_cap, with a
// request level crossing to clk_cap and a done level crossing back. The
// request flip-flop alone samples whether clk_cap is out of reset, and its
// fall is the acknowledge, so reg_ack, the request level and reg_rdata always
// follow one decision. Each reset clears the handshake levels of its side,
// and a new transfer starts only once the done level is seen afresh.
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
  logic        busy;
  logic [7:0]  command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        reg_done;
  logic        reg_settled;
  logic        cap_ready;
  logic        start;
  logic        finish;
  logic        cap_request;
  logic        load;
  logic        apply;
  logic        done;
  logic [31:0] read_data;

  // clk_reg side
  assign start = reg_req & reg_settled & ~busy & ~request & ~reg_done;
  assign finish = reg_done & cap_ready;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      busy <= request | (busy & reg_req);
    end
  end

  // busy rises one edge after request and falls only when request is low,
  // so the two never change at one edge in opposite senses and reg_ack has
  // no glitch
  assign reg_ack = busy & ~request;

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

  // loaded at every edge at which request may fall, from read data that is
  // held from its access on, so the edge that acknowledges also loads it
  always_ff @(posedge clk_reg) begin
    if (request & reg_done) begin
      reg_rdata <= read_data;
    end
  end

  fca_sync_reset u_done_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (done),
    .q     (reg_done)
  );

  // A clk_reg reset leaves the done level of clk_cap unknown to this side,
  // so a new transfer waits two edges for the synchronizer to show it again.
  fca_reset_sync u_reg_settle (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_out_n (reg_settled)
  );

  // clk_cap reset state on clk_reg: cleared at once by the clk_cap reset and
  // released after two clk_reg edges. Only request samples it. The scan
  // bypass stays off, since this is a data qualifier and not a reset.
  fca_reset_sync u_cap_ready (
    .clk       (clk_reg),
    .rst_in_n  (rst_cap_n),
    .test_mode (1'b0),
    .rst_out_n (cap_ready)
  );

  // clk_cap side
  fca_sync_reset u_request_sync (
    .clk   (clk_cap),
    .rst_n (rst_cap_n),
    .d     (request),
    .q     (cap_request)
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
      if (apply & cap_request) begin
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
