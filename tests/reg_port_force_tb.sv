// Register port runs that force the port's own state
`timescale 1ns/1ps
module reg_port_force_tb;

  localparam realtime CAP_PERIOD = 8.333;
  localparam realtime TS_PERIOD = 10.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam int CAP_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACK_WAIT_MOST = 200;

  localparam logic [7:0] ADDR_STOP = 8'h01;
  localparam logic [7:0] ADDR_QUOTA = 8'h10;
  localparam logic [7:0] ADDR_COUNT = 8'h20;

  logic        clk_cap = 1'b0;
  logic        rst_cap_n = 1'b1;
  logic [15:0] fail_valid = '0;
  logic [63:0] fail_mask = '0;
  logic [23:0] fail_vector = '0;
  wire  [15:0] fail_stop;
  wire         clk_drn;
  wire  [63:0] drn_data;
  wire         drn_valid;
  logic        drn_ready = 1'b1;
  logic        clk_ts = 1'b0;
  logic [31:0] ts_gray = '0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic [7:0]  reg_addr = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  string label = "";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s at %0.3f ns", label, message, $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("PASS %s", label);
    else $display("FAIL %s: %0d checks failed", label, errors);
    $finish;
  endtask

  // clocks
  // In test mode every root follows clk_cap, so clk_ts and clk_reg stay low.
  initial begin
    int half;
    half = 0;
    forever begin
      half++;
      #(half * CAP_PERIOD / 2.0 - $realtime);
      clk_cap = ~clk_cap;
    end
  end

  initial begin
    int half;
    half = 0;
    #2.71;
    while (!test_mode) begin
      half++;
      #(2.71 + half * TS_PERIOD / 2.0 - $realtime);
      clk_ts = ~clk_ts;
    end
  end

  initial begin
    int half;
    half = 0;
    #5.3;
    while (!test_mode) begin
      half++;
      #(5.3 + half * REG_PERIOD / 2.0 - $realtime);
      clk_reg = ~clk_reg;
    end
  end

  // handshake watch
  bit          watching = 1'b0;
  logic [7:0]  pending_addr = '0;
  logic        pending_write = 1'b0;
  logic [31:0] pending_wdata = '0;
  bit          own_access = 1'b0;
  realtime     ack_time = -1.0;
  realtime     cap_fall_time = -1.0;

  // An access belongs to the pending transfer when it carries its command.
  // A clk_cap reset voids the accesses seen so far, since a transfer that is
  // acknowledged after the reset must have been performed again.
  always @(posedge clk_cap) begin
    if (dut.u_reg_port.access === 1'b1 && dut.u_reg_port.access_addr === pending_addr &&
        dut.u_reg_port.access_write === pending_write &&
        (!pending_write || dut.u_reg_port.access_wdata === pending_wdata)) begin
      own_access = 1'b1;
    end
  end

  always @(negedge rst_cap_n) begin
    cap_fall_time = $realtime;
    own_access = 1'b0;
  end

  always @(posedge reg_ack) begin
    ack_time = $realtime;
    if (watching && !reg_req) fail("reg_ack rose while reg_req is low");
    else if (watching && !own_access)
      fail($sformatf("reg_ack rose for the %s of address 0x%h before its own access",
                     pending_write ? "write" : "read", pending_addr));
  end

  always @(negedge reg_ack) begin
    if (watching && reg_req) fail("reg_ack fell while reg_req is high");
  end

  // trace
  bit tracing = 1'b0;

  always @(posedge dut.clk_reg_root) begin
    if (tracing && !test_mode) begin
      #0.05;
      $display("%10.3f clk_reg  rst_cap_n %b req %b ack %b rdata %h | request %b reg_done %b cap_ready %b",
               $realtime, rst_cap_n, reg_req, reg_ack, reg_rdata,
               dut.u_reg_port.request, dut.u_reg_port.reg_done, dut.u_reg_port.cap_ready);
    end
  end

  always @(posedge clk_cap) begin
    if (tracing) begin
      #0.05;
      $display("%10.3f clk_cap  rst_cap_n %b req %b ack %b | request %b sync %b%b load %b access %b addr %h apply %b done %b",
               $realtime, rst_cap_n, reg_req, reg_ack, dut.u_reg_port.request,
               dut.u_reg_port.u_request_sync.stage1, dut.u_reg_port.u_request_sync.stage2,
               dut.u_reg_port.load, dut.u_reg_port.access, dut.u_reg_port.access_addr,
               dut.u_reg_port.apply, dut.u_reg_port.done);
    end
  end

  // host
  // The host acts 1 ns after its clock edge and so sees the values of that edge.
  task automatic host_edge();
    if (test_mode) @(posedge clk_cap);
    else @(posedge clk_reg);
    #1;
  endtask

  task automatic transfer(input logic [7:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] rdata, output realtime acknowledged);
    int waited = 0;

    host_edge();
    pending_addr = address;
    pending_write = write;
    pending_wdata = data;
    own_access = 1'b0;
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;

    do begin
      host_edge();
      waited++;
      if (waited > ACK_WAIT_MOST) begin
        fail($sformatf("no reg_ack for address 0x%h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    acknowledged = ack_time;
    reg_req = 1'b0;

    waited = 0;
    do begin
      host_edge();
      if (reg_ack === 1'b1 && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack is high");
      waited++;
      if (waited > ACK_WAIT_MOST) begin
        fail($sformatf("reg_ack stays high for address 0x%h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    realtime acknowledged;
    transfer(address, 1'b1, data, rdata, acknowledged);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    realtime acknowledged;
    transfer(address, 1'b0, '0, value, acknowledged);
    if (value !== wanted) fail($sformatf("%s reads %0d, expected %0d", what, value, wanted));
  endtask

  // Split at the acknowledge edge
  // Just before the clk_reg edge at which the port acknowledges, request is
  // held at 1 through that edge and rst_cap_n falls 0.1 ns after it. A port
  // whose acknowledge does not come from request alone raises reg_ack here
  // and still performs the transfer again after the reset.
  task automatic split_at_ack();
    int edges = 0;

    do begin
      @(negedge clk_reg);
      edges++;
      if (edges > ACK_WAIT_MOST) begin
        fail("no acknowledge edge found");
        finish_run();
      end
    end while ((dut.u_reg_port.request & dut.u_reg_port.reg_done & dut.u_reg_port.cap_ready) !== 1'b1);

    @(posedge clk_reg);
    force dut.u_reg_port.request = 1'b1;
    #0.1;
    rst_cap_n = 1'b0;
    #0.1;
    release dut.u_reg_port.request;
    #(CAP_RESET_CYCLES * CAP_PERIOD - 0.1);
    rst_cap_n = 1'b1;
  endtask

  task automatic start_functional();
    rst_cap_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #3;
    rst_reg_n = 1'b1;
    @(posedge clk_cap);
    #2;
    rst_cap_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    watching = 1'b1;
  endtask

  task automatic report_side(input string what, input realtime acknowledged, output bit early);
    early = acknowledged < cap_fall_time;
    $display("%s: reg_ack rose at %0.3f ns, rst_cap_n fell at %0.3f ns, so it is %s",
             what, acknowledged, cap_fall_time,
             early ? "complete before the reset" : "performed after the reset");
  endtask

  task automatic run_split_write();
    logic [31:0] rdata;
    realtime acknowledged;
    bit early;

    start_functional();
    write_register(ADDR_QUOTA + 8'd3, 7);
    expect_register(ADDR_QUOTA + 8'd3, 7, "QUOTA[3] before the split");

    fork
      split_at_ack();
      transfer(ADDR_QUOTA + 8'd5, 1'b1, 9, rdata, acknowledged);
    join
    report_side("write of QUOTA[5]", acknowledged, early);

    write_register(ADDR_QUOTA + 8'd6, 4);
    expect_register(ADDR_QUOTA + 8'd6, 4, "QUOTA[6]");
    expect_register(ADDR_QUOTA + 8'd5, early ? 0 : 9,
                    early ? "QUOTA[5] (acknowledged before the reset)" : "QUOTA[5] (acknowledged after the reset)");
    expect_register(ADDR_QUOTA + 8'd3, 0, "QUOTA[3] after the reset");
  endtask

  task automatic run_split_read();
    logic [31:0] rdata;
    realtime acknowledged;
    bit early;

    start_functional();
    write_register(ADDR_QUOTA + 8'd3, 7);
    expect_register(ADDR_QUOTA + 8'd3, 7, "QUOTA[3] before the split");

    fork
      split_at_ack();
      transfer(ADDR_QUOTA + 8'd3, 1'b0, '0, rdata, acknowledged);
    join
    report_side("read of QUOTA[3]", acknowledged, early);
    if (rdata !== (early ? 32'd7 : 32'd0))
      fail($sformatf("split read of QUOTA[3] returned %h, expected %0d", rdata, early ? 7 : 0));

    write_register(ADDR_QUOTA + 8'd6, 4);
    expect_register(ADDR_QUOTA + 8'd6, 4, "QUOTA[6]");
    expect_register(ADDR_QUOTA + 8'd3, 0, "QUOTA[3] after the reset");
  endtask

  // Power-up in test mode
  // The port starts inside a write of 5 to QUOTA[3] that has crossed to
  // clk_cap and has not yet been performed, with no host request behind it.
  // Only registers that release 1.3's port shares are set, so busy and its
  // flop reg_ack are left unknown. The mended reg_ack is busy and not
  // request, low while request is 1, and the old one loads 0 at the first
  // edge since reg_req is low. The done synchronizer starts at 0 like done
  // itself, so that no edge acts on an unknown level.
  bit stop_watch = 1'b0;
  bit stop_seen = 1'b0;

  always @(posedge clk_cap) begin
    #1;
    if (stop_watch && !stop_seen && fail_stop[3] !== 1'b0) begin
      stop_seen = 1'b1;
      fail($sformatf("fail_stop[3] is %b", fail_stop[3]));
    end
  end

  task automatic power_up_state();
    force dut.u_reg_port.request = 1'b1;
    force dut.u_reg_port.u_request_sync.stage1 = 1'b1;
    force dut.u_reg_port.u_request_sync.stage2 = 1'b1;
    force dut.u_reg_port.u_done_sync.stage1 = 1'b0;
    force dut.u_reg_port.u_done_sync.stage2 = 1'b0;
    force dut.u_reg_port.command_addr = ADDR_QUOTA + 8'd3;
    force dut.u_reg_port.command_write = 1'b1;
    force dut.u_reg_port.command_wdata = 32'd5;
    force dut.u_reg_port.load = 1'b0;
    force dut.u_reg_port.access = 1'b0;
    force dut.u_reg_port.apply = 1'b0;
    force dut.u_reg_port.done = 1'b0;
    #0.1;
    release dut.u_reg_port.request;
    release dut.u_reg_port.u_request_sync.stage1;
    release dut.u_reg_port.u_request_sync.stage2;
    release dut.u_reg_port.u_done_sync.stage1;
    release dut.u_reg_port.u_done_sync.stage2;
    release dut.u_reg_port.command_addr;
    release dut.u_reg_port.command_write;
    release dut.u_reg_port.command_wdata;
    release dut.u_reg_port.load;
    release dut.u_reg_port.access;
    release dut.u_reg_port.apply;
    release dut.u_reg_port.done;
  endtask

  task automatic run_power_up(input int pulse_edge);
    logic [31:0] value;
    realtime acknowledged;

    power_up_state();

    // both resets together, 300 ps, inside the high phase
    repeat (pulse_edge) @(posedge clk_cap);
    #1.3;
    rst_cap_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.3;
    rst_cap_n = 1'b1;
    rst_reg_n = 1'b1;
    watching = 1'b1;
    repeat (20) @(posedge clk_cap);

    // 12 fails at site 3
    stop_watch = 1'b1;
    for (int k = 0; k < 12; k++) begin
      @(posedge clk_cap);
      #1;
      fail_valid[3] = 1'b1;
      fail_mask[15:12] = 4'(k + 1);
      fail_vector = 24'(k);
    end
    @(posedge clk_cap);
    #1;
    fail_valid = '0;
    fail_mask = '0;
    repeat (8) @(posedge clk_cap);
    stop_watch = 1'b0;

    expect_register(ADDR_QUOTA + 8'd3, 0, "QUOTA[3]");
    transfer(ADDR_STOP, 1'b0, '0, value, acknowledged);
    if (value[3] !== 1'b0) fail($sformatf("STOP reads %h, site 3 stopped", value));
    expect_register(ADDR_COUNT + 8'd3, 12, "COUNT[3]");
  endtask

  // run selection
  initial begin
    string name;
    int pulse_edge;

    if (!$value$plusargs("case=%s", name)) name = "";
    tracing = $test$plusargs("trace");
    if (name == "power_up") begin
      if (!$value$plusargs("edge=%d", pulse_edge)) pulse_edge = 1;
      label = $sformatf("power_up edge %0d", pulse_edge);
      test_mode = 1'b1;
      run_power_up(pulse_edge);
    end else if (name == "split_write") begin
      label = name;
      run_split_write();
    end else if (name == "split_read") begin
      label = name;
      run_split_read();
    end else begin
      label = name;
      fail("unknown case, use +case=split_write, split_read or power_up +edge=N");
    end
    finish_run();
  end

  // watchdog
  initial begin
    #50_000;
    fail("run did not end");
    finish_run();
  end

endmodule
