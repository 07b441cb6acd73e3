// hornshark-fca top-level testbench
module hornshark_fca_tb;

  import fca_pkg::*;

  localparam realtime TS_PERIOD = 10.0;
  localparam realtime REG_PERIOD = 40.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STOP = 8'h01;
  localparam logic [7:0] ADDR_CLEAR = 8'h02;
  localparam logic [7:0] ADDR_LEVEL = 8'h03;
  localparam logic [7:0] ADDR_QUOTA = 8'h10;
  localparam logic [7:0] ADDR_COUNT = 8'h20;
  localparam logic [7:0] ADDR_LOST = 8'h30;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_EVERY = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_PATTERN = 3;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam byte STATUS_IGNORED = 0;
  localparam byte STATUS_COUNTED = 1;
  localparam byte STATUS_FREE = 2;

  localparam int CLASS_IGNORED = 0;
  localparam int CLASS_FREE = 1;
  localparam int CLASS_NORMAL = 2;

  localparam int NEVER = 32'h7fff_ffff;

  // design ports
  logic        clk_cap = 1'b0;
  logic        rst_cap_n = 1'b0;
  logic [15:0] fail_valid = '0;
  logic [63:0] fail_mask = '0;
  logic [23:0] fail_vector = '0;
  wire  [15:0] fail_stop;
  wire         clk_drn;
  wire  [63:0] drn_data;
  wire         drn_valid;
  logic        drn_ready = 1'b0;
  logic        clk_ts = 1'b0;
  logic [31:0] ts_gray = '0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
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

  string   test_name = "";
  int      seed = 1;
  realtime period = 0.0;
  int      workload_cycles = 24000;

  // run control

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, %0t, clk_cap cycle %0d)", message, test_name, $realtime, cycle);
    $error("%s", message);
    $finish;
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [31:0] to_gray(logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [23:0] vector_of(int edge_index);
    logic [23:0] index = edge_index[23:0];
    return (index * 24'h9E3779) ^ {seed[7:0], 16'h5A3C};
  endfunction

  function automatic int saturate(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // clocks

  initial begin
    int half;
    half = 0;
    wait (period > 0.0);
    forever begin
      half++;
      #(half * period / 2.0 - $realtime);
      clk_cap = ~clk_cap;
    end
  end

  initial begin
    int half;
    half = 0;
    wait (period > 0.0);
    #2.71;
    forever begin
      half++;
      #(2.71 + half * TS_PERIOD / 2.0 - $realtime);
      clk_ts = ~clk_ts;
    end
  end

  initial begin
    int half;
    half = 0;
    wait (period > 0.0);
    #5.3;
    forever begin
      half++;
      #(5.3 + half * REG_PERIOD / 2.0 - $realtime);
      clk_reg = ~clk_reg;
    end
  end

  // time base: a Gray count that steps 1 ns after each clk_ts edge
  logic [31:0] ts_count = '0;
  realtime     ts_history_time [0:63];
  logic [31:0] ts_history_value [0:63];
  int          ts_edges = 0;

  always @(posedge clk_ts) begin
    ts_history_time[ts_edges % 64] = $realtime;
    ts_history_value[ts_edges % 64] = ts_count;
    ts_edges++;
    #1;
    ts_count = ts_count + 1;
    ts_gray = to_gray(ts_count);
  end

  // value that the clk_ts register held at an instant; a tie takes the older value when early
  function automatic logic [31:0] ts_held_at(realtime instant, bit early);
    logic [31:0] value = ts_history_value[(ts_edges > 64) ? ts_edges % 64 : 0];
    int first = (ts_edges > 64) ? ts_edges - 64 : 0;
    for (int k = first; k < ts_edges; k++) begin
      realtime edge_time = ts_history_time[k % 64];
      if (early ? (edge_time < instant) : (edge_time <= instant)) value = ts_history_value[k % 64];
    end
    return value;
  endfunction

  // clk_cap edge bookkeeping
  int      cycle = 0;
  realtime cap_edge_time = 0.0;
  int      release_edges = 0;
  int      reset_low_edges = 0;

  logic [15:0] sample_valid [int];
  logic [63:0] sample_mask [int];
  logic [31:0] window_low [int];
  logic [31:0] window_high [int];
  int          cycle_of_vector [int];
  byte         fail_status [int];
  bit          delivered_key [int];
  bit          pin_log [int];

  // expected counts, quota and stop of each site
  int   expected_count [16];
  int   expected_quota [16];
  bit   expected_stop [16];
  int   counted_since [16];
  int   delivered_since [16];
  int   count_start [16];
  bit   count_uncertain [16];
  bit   free_mode [16];
  int   pin_unknown_until [16];
  logic [15:0] stop_history [0:7];

  logic [15:0] pending_valid = '0;
  int          pending_cycle = 0;
  int          pending_class = CLASS_IGNORED;

  int counted_total = 0;
  int delivered_total = 0;
  int delivery_cycle = 0;
  int delivered_counted_total = 0;
  int last_delivered_cycle = 0;
  logic [31:0] last_time = '0;
  bit   have_last_time = 1'b0;
  int   pre_reset_cycle = -1;
  int   reset_grace_end = -1;

  function automatic logic [15:0] stop_vector();
    logic [15:0] value = '0;
    for (int s = 0; s < 16; s++) value[s] = expected_stop[s];
    return value;
  endfunction

  function automatic void decide(int sampled_cycle, logic [15:0] valid, int sample_class);
    for (int s = 0; s < 16; s++) begin
      int key = sampled_cycle * 16 + s;
      if (!valid[s]) continue;
      if (sample_class == CLASS_FREE || free_mode[s]) begin
        fail_status[key] = STATUS_FREE;
        if (sample_class == CLASS_FREE && !free_mode[s]) count_uncertain[s] = 1'b1;
      end else if (expected_stop[s]) begin
        fail_status[key] = STATUS_IGNORED;
      end else begin
        fail_status[key] = STATUS_COUNTED;
        expected_count[s] = saturate(expected_count[s] + 1);
        counted_since[s]++;
        counted_total++;
        if (expected_quota[s] != 0 && expected_count[s] >= expected_quota[s]) expected_stop[s] = 1'b1;
      end
    end
  endfunction

  function automatic void record_sample(int edge_index, logic [15:0] valid, int sample_class);
    realtime edge_time = $realtime;
    sample_valid[edge_index] = valid;
    sample_mask[edge_index] = fail_mask;
    cycle_of_vector[int'(fail_vector)] = edge_index;
    window_low[edge_index] = ts_held_at(edge_time - 6.0 * period, 1'b1);
    window_high[edge_index] = ts_held_at(edge_time - 2.0 * period, 1'b0);
    if (sample_class == CLASS_IGNORED) begin
      for (int s = 0; s < 16; s++) if (valid[s]) fail_status[edge_index * 16 + s] = STATUS_IGNORED;
    end
  endfunction

  always @(posedge clk_cap) begin
    int   sample_class;
    logic [15:0] expected_pins;
    cycle++;
    cap_edge_time = $realtime;

    if (!rst_cap_n) begin
      release_edges = 0;
      reset_low_edges++;
    end else begin
      release_edges++;
      reset_low_edges = 0;
    end

    // fails sampled at the previous edge are decided at this one
    if (pending_valid != 0 && rst_cap_n) decide(pending_cycle, pending_valid, pending_class);
    pending_valid = '0;

    // the stop register feeds the west output register, so the pin follows two edges later
    stop_history[cycle % 8] = stop_vector();
    expected_pins = stop_history[(cycle + 6) % 8];
    for (int s = 0; s < 16; s++) begin
      if (free_mode[s]) begin
        pin_log[cycle * 16 + s] = fail_stop[s];
      end else if (pin_unknown_until[s] < cycle && fail_stop[s] !== expected_pins[s]) begin
        fail($sformatf("fail_stop[%0d] is %b, expected %b", s, fail_stop[s], expected_pins[s]));
      end
    end

    // new sample
    if (!rst_cap_n || release_edges <= 2) sample_class = CLASS_IGNORED;
    else if (release_edges == 3) sample_class = CLASS_FREE;
    else sample_class = CLASS_NORMAL;
    if (fail_valid != 0) record_sample(cycle, fail_valid, sample_class);
    if (sample_class != CLASS_IGNORED) begin
      pending_valid = fail_valid;
      pending_cycle = cycle;
      pending_class = sample_class;
    end

    // ports once the reset has reached the clk_drn side
    if (!rst_cap_n && reset_low_edges >= 12) begin
      if (drn_valid) fail("drn_valid high while rst_cap_n is asserted");
      if (clk_drn && !test_mode) fail("clk_drn not held low while rst_cap_n is asserted");
      if (fail_stop != 0) fail("fail_stop high while rst_cap_n is asserted");
    end
  end

  // rst_cap_n empties the block and clears every count, quota and stop
  always @(negedge rst_cap_n) begin
    if (cycle > 0) begin
      pre_reset_cycle = cycle;
      reset_grace_end = test_mode ? cycle : cycle + 12;
    end
    pending_valid = '0;
    for (int s = 0; s < 16; s++) begin
      expected_count[s] = 0;
      expected_quota[s] = 0;
      expected_stop[s] = 1'b0;
      counted_since[s] = 0;
      delivered_since[s] = 0;
      count_start[s] = cycle + 1;
      count_uncertain[s] = 1'b0;
    end
    for (int k = 0; k < 8; k++) stop_history[k] = '0;
    counted_total = 0;
    delivered_counted_total = 0;
  end

  // traffic driver: fails for the next edge, 1 ns after this one
  int          traffic_mode = TRAFFIC_OFF;
  logic [15:0] traffic_sites = '0;
  int          traffic_max_sites = 4;
  int          pattern_next = 0;
  int          pattern_end = 0;
  logic [15:0] planned_fails [int];
  logic [31:0] case_words [0:16383];

  function automatic logic [15:0] random_sites(int most);
    logic [15:0] sites = '0;
    int wanted;
    if (random_next() % 2 == 0) return '0;
    wanted = random_range(1, most);
    while ($countones(sites) < wanted) sites[random_next() % 16] = 1'b1;
    return sites;
  endfunction

  always begin
    int next;
    logic [15:0] valid;
    @(posedge clk_cap);
    #1;
    next = cycle + 1;
    valid = '0;
    case (traffic_mode)
      TRAFFIC_EVERY: valid = traffic_sites;
      TRAFFIC_RANDOM: valid = random_sites(traffic_max_sites);
      TRAFFIC_PATTERN: begin
        if (pattern_next < pattern_end) begin
          valid = case_words[pattern_next][15:0];
          pattern_next++;
        end
      end
      default: valid = '0;
    endcase
    if (planned_fails.exists(next)) begin
      valid |= planned_fails[next];
      planned_fails.delete(next);
    end

    // the third edge after a reset may or may not capture, so it gets no fail
    if (rst_cap_n && release_edges == 2) valid = '0;
    fail_valid = valid;
    for (int s = 0; s < 16; s++) fail_mask[4 * s +: 4] = random_next() % 16;
    fail_vector = vector_of(next);
  end

  // drain port
  int ready_mode = READY_LOW;
  int ready_run = 0;
  int drn_edges = 0;
  bit measure_on = 1'b0;
  bit measure_started = 1'b0;
  int measure_ready_cycles = 0;
  int measure_records = 0;
  bit idle_check_on = 1'b0;
  int idle_check_after = 0;

  function automatic void deliver(logic [63:0] record);
    logic [31:0] stamp = record[63:32];
    logic [23:0] vector = record[31:8];
    int site = int'(record[7:4]);
    int sampled_cycle;
    int key;
    if (!cycle_of_vector.exists(int'(vector))) fail($sformatf("record %h has a vector that was never driven", record));
    sampled_cycle = cycle_of_vector[int'(vector)];
    key = sampled_cycle * 16 + site;
    if (!sample_valid[sampled_cycle][site]) fail($sformatf("record %h: site %0d had no fail in cycle %0d", record, site, sampled_cycle));
    if (!fail_status.exists(key) || fail_status[key] == STATUS_IGNORED)
      fail($sformatf("record %h of a fail that must be ignored (cycle %0d)", record, sampled_cycle));
    if (delivered_key.exists(key)) fail($sformatf("record %h delivered twice", record));
    if (record[3:0] != sample_mask[sampled_cycle][4 * site +: 4]) fail($sformatf("record %h has the wrong mask", record));
    if (stamp - window_low[sampled_cycle] > window_high[sampled_cycle] - window_low[sampled_cycle])
      fail($sformatf("record %h: time outside %h..%h", record, window_low[sampled_cycle], window_high[sampled_cycle]));
    if (sampled_cycle < last_delivered_cycle)
      fail($sformatf("record %h of cycle %0d after a record of cycle %0d", record, sampled_cycle, last_delivered_cycle));
    if (have_last_time && stamp - last_time >= 32'h8000_0000) fail($sformatf("record %h: time went backwards", record));
    if (sampled_cycle <= pre_reset_cycle && cycle > reset_grace_end)
      fail($sformatf("record %h from before rst_cap_n delivered after the reset", record));
    delivered_key[key] = 1'b1;
    last_delivered_cycle = sampled_cycle;
    last_time = stamp;
    have_last_time = 1'b1;
    delivered_total++;
    delivery_cycle = cycle;
    if (fail_status[key] == STATUS_COUNTED && sampled_cycle >= count_start[site]) begin
      delivered_since[site]++;
      delivered_counted_total++;
    end
  endfunction

  always @(posedge clk_drn) begin
    bit transfer;
    drn_edges++;
    transfer = drn_valid && drn_ready;
    if (transfer) deliver(drn_data);

    if (measure_on) begin
      if (transfer) measure_started = 1'b1;
      if (measure_started && drn_ready) measure_ready_cycles++;
      if (measure_started && transfer) measure_records++;
    end
    if (idle_check_on && delivered_total >= idle_check_after && drn_ready && !drn_valid
        && counted_total > delivered_counted_total)
      fail($sformatf("idle drain cycle while %0d records are held", counted_total - delivered_counted_total));

    #1;
    case (ready_mode)
      READY_HIGH: drn_ready = 1'b1;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          drn_ready = ~drn_ready;
          ready_run = drn_ready ? random_range(1, 8) : random_range(1, 4);
        end
        ready_run--;
      end
      default: drn_ready = 1'b0;
    endcase
  end

  // clk_drn: every phase is one clk_cap period, and only a reset may stretch a low phase
  realtime drn_rise_time = -1.0;
  realtime drn_fall_time = -1.0;
  bit      drn_reset_seen = 1'b0;
  bit      drn_checking = 1'b0;

  // clk_cap edges from the end of rst_cap_n to the first clk_drn edge
  localparam int DRN_RESTART_MOST = 5;
  int      release_cycle = -1;
  int      drn_restart_worst = 0;

  always @(negedge rst_cap_n) begin
    drn_reset_seen = 1'b1;
    release_cycle = -1;
  end

  // Phases are judged from the end of the first reset on, because a netlist
  // starts from a random state that only the reset makes known.
  always @(posedge rst_cap_n) begin
    drn_checking = 1'b1;
    drn_reset_seen = 1'b1;
    release_cycle = test_mode ? -1 : cycle;
  end

  always @(posedge clk_drn) begin
    realtime low;
    if (release_cycle >= 0) begin
      if (cycle - release_cycle > DRN_RESTART_MOST)
        fail($sformatf("clk_drn restarted %0d clk_cap edges after rst_cap_n rose", cycle - release_cycle));
      if (cycle - release_cycle > drn_restart_worst) drn_restart_worst = cycle - release_cycle;
      release_cycle = -1;
    end
    if (drn_checking && !test_mode && $realtime - cap_edge_time > 0.001) fail("clk_drn rose away from a clk_cap edge");
    if (drn_checking && drn_fall_time >= 0.0 && !test_mode) begin
      low = $realtime - drn_fall_time;
      if (!drn_reset_seen && (low < period - 0.002 || low > period + 0.002))
        fail($sformatf("clk_drn low phase of %0.3f ns", low));
      if (drn_reset_seen && low < period - 0.002) fail($sformatf("clk_drn low phase of %0.3f ns after a reset", low));
    end
    drn_rise_time = $realtime;
  end

  always @(negedge clk_drn) begin
    realtime high;
    high = $realtime - drn_rise_time;
    if (drn_checking && !test_mode && $realtime - cap_edge_time > 0.001) fail("clk_drn fell away from a clk_cap edge");
    if (drn_checking && !test_mode && drn_rise_time >= 0.0 && (high < period - 0.002 || high > period + 0.002))
      fail($sformatf("clk_drn high phase of %0.3f ns", high));
    drn_fall_time = $realtime;
    drn_reset_seen = !rst_cap_n;
  end

  // register port
  int      reg_edges = 0;
  int      reg_reset_edges = 0;
  int      cap_reset_reg_edges = 0;
  logic    ack_before = 1'b0;
  logic    req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit      reg_busy = 1'b0;
  int      reg_raised_cycle = 0;
  bit      reg_ack_in_cap_reset = 1'b0;

  // Two crossings lie between reg_req and reg_ack, so the bound outside test mode
  // allows each of them one more cycle than the simulation takes.
  localparam int ACK_DELAY_MOST = 10;
  localparam int ACK_DELAY_TEST_MOST = 12;

  bit      reg_reset_between = 1'b0;
  int      ack_count = 0;
  int      request_edge = 0;
  bit      request_met_reset = 1'b0;
  int      ack_delay_worst = 0;
  int      ack_delay_test_worst = 0;

  // In test mode the clk_reg root follows clk_cap, so the host and these checks do too.
  function automatic void watch_port();
    reg_edges++;
    if (!rst_reg_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (!rst_cap_n) cap_reset_reg_edges++;
    else cap_reset_reg_edges = 0;

    if (reg_reset_edges >= 1 && reg_ack) fail("reg_ack high while rst_reg_n is asserted");
    if (reg_ack && !ack_before && !req_before) fail("reg_ack rose without a request");
    if (reg_ack && !ack_before && cap_reset_reg_edges > 3) fail("reg_ack rose while rst_cap_n is asserted");
    if (reg_ack && !ack_before && !rst_cap_n) reg_ack_in_cap_reset = 1'b1;
    if (reg_ack && ack_before && rst_cap_n && cap_reset_reg_edges == 0 && reg_rdata != rdata_before)
      fail("reg_rdata changed while reg_ack is high");
    if (!reg_ack && ack_before && req_before && rst_reg_n && !reg_reset_between) fail("reg_ack fell while reg_req was high");
    reg_reset_between = 1'b0;

    // request to acknowledge, for transfers that no reset met
    if (!rst_reg_n || !rst_cap_n) request_met_reset = 1'b1;
    if (reg_req && !req_before) begin
      request_edge = reg_edges;
      request_met_reset = !rst_reg_n || !rst_cap_n;
    end
    if (reg_ack && !ack_before && !request_met_reset) begin
      int delay = reg_edges - request_edge;
      if (test_mode) begin
        if (delay > ACK_DELAY_TEST_MOST) fail($sformatf("reg_ack rose %0d clk_cap cycles after reg_req in test mode", delay));
        if (delay > ack_delay_test_worst) ack_delay_test_worst = delay;
      end else begin
        if (delay > ACK_DELAY_MOST) fail($sformatf("reg_ack rose %0d clk_reg cycles after reg_req", delay));
        if (delay > ack_delay_worst) ack_delay_worst = delay;
      end
    end

    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  endfunction

  always @(posedge clk_reg) if (!test_mode) watch_port();

  always @(posedge clk_cap) if (test_mode) watch_port();

  always @(negedge rst_cap_n or negedge rst_reg_n) request_met_reset = 1'b1;

  always @(negedge rst_reg_n) reg_reset_between = 1'b1;

  always @(posedge reg_ack) ack_count++;

  task automatic host_edge();
    if (test_mode) @(posedge clk_cap);
    else @(posedge clk_reg);
  endtask

  task automatic host_edge_or_reset();
    if (test_mode) @(posedge clk_cap or negedge rst_reg_n);
    else @(posedge clk_reg or negedge rst_reg_n);
  endtask

  // One four-phase transfer. The host drops a transfer when rst_reg_n is asserted,
  // unless told to hold reg_req over the reset, which then starts a new transfer.
  task automatic reg_transfer(input logic [7:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] rdata, output bit aborted,
                              input int phase = -1, input logic [15:0] plan_sites = '0, input int plan_offset = 0,
                              input int plan_count = 0, input bit hold_request = 1'b0);
    int waited;
    if (reg_busy) fail("two register transfers at once");
    reg_busy = 1'b1;
    aborted = 1'b0;
    rdata = '0;
    do host_edge(); while (!rst_reg_n || (phase >= 0 && reg_edges % 5 != phase));
    #1;
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_raised_cycle = cycle;
    for (int k = 0; k < plan_count; k++) begin
      int edge_index = cycle + plan_offset + k;
      if (edge_index <= cycle + 1) fail("planned fail is already past");
      planned_fails[edge_index] = (planned_fails.exists(edge_index) ? planned_fails[edge_index] : 16'h0) | plan_sites;
    end

    waited = 0;
    forever begin
      host_edge_or_reset();
      if (!rst_reg_n && !hold_request) break;
      if (rst_reg_n && reg_ack) break;
      waited++;
      if (waited > 600) fail($sformatf("no reg_ack for address %h", address));
    end
    if (!rst_reg_n) begin
      reg_req = 1'b0;
      aborted = 1'b1;
      wait (rst_reg_n);
      reg_busy = 1'b0;
      return;
    end
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      host_edge_or_reset();
      if (!rst_reg_n || !reg_ack) break;
      waited++;
      if (waited > 600) fail($sformatf("reg_ack stays high for address %h", address));
    end
    if (!rst_reg_n) wait (rst_reg_n);
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    bit aborted;
    reg_transfer(address, 1'b0, '0, rdata, aborted);
    if (aborted) fail("read aborted");
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== wanted) fail($sformatf("%s: address %h reads %h, expected %h", what, address, value, wanted));
  endtask

  // A write whose effect the bench model takes over once it is acknowledged; sites it
  // touches must have no fail in flight.
  task automatic reg_write_quiet(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit aborted;
    logic [15:0] touched = '0;
    if (address == ADDR_CLEAR) touched = data[15:0];
    if (address >= ADDR_QUOTA && address < ADDR_QUOTA + 16) touched[address - ADDR_QUOTA] = 1'b1;
    for (int s = 0; s < 16; s++) if (touched[s]) pin_unknown_until[s] = NEVER;
    reg_transfer(address, 1'b1, data, rdata, aborted);
    if (aborted) fail("write aborted");
    if (address >= ADDR_QUOTA && address < ADDR_QUOTA + 16) begin
      if (rdata !== expected_quota[address - ADDR_QUOTA]) fail($sformatf("quota write returned %h, expected the old quota %h", rdata, expected_quota[address - ADDR_QUOTA]));
      expected_quota[address - ADDR_QUOTA] = data[15:0];
    end
    if (address == ADDR_CLEAR) begin
      if (rdata !== 0) fail("CLEAR write returned a value");
      for (int s = 0; s < 16; s++) begin
        if (!touched[s]) continue;
        expected_count[s] = 0;
        expected_stop[s] = 1'b0;
        counted_since[s] = 0;
        delivered_since[s] = 0;
        count_start[s] = cycle + 1;
        count_uncertain[s] = 1'b0;
      end
    end
    for (int s = 0; s < 16; s++) if (touched[s]) pin_unknown_until[s] = cycle + 4;
  endtask

  // run helpers

  task automatic cap_cycles(int count);
    repeat (count) @(posedge clk_cap);
  endtask

  // returns the sample edge of the first fail it sets up
  task automatic set_traffic(input int mode, input logic [15:0] sites, output int first_edge);
    @(posedge clk_cap);
    #0.5;
    traffic_mode = mode;
    traffic_sites = sites;
    first_edge = cycle + 1;
  endtask

  task automatic traffic_off();
    int unused;
    set_traffic(TRAFFIC_OFF, '0, unused);
  endtask

  task automatic wait_drained();
    int quiet = 0;
    int seen = delivered_total;
    int waited = 0;
    traffic_off();
    ready_mode = READY_HIGH;
    while (quiet < 200) begin
      @(posedge clk_cap);
      waited++;
      if (waited > 40000) fail("the drain does not empty");
      if (delivered_total != seen) begin
        seen = delivered_total;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  int lost_low [16];
  int lost_high [16];
  int lost_total_low = 0;
  int lost_total_high = 0;
  bit lost_bounds_on = 1'b0;

  task automatic check_counts(input string what);
    logic [31:0] value;
    int lost_sum = 0;
    int lost_seen [16];
    bit outside = 1'b0;
    reg_read(ADDR_LEVEL, value);
    if (value[11:0] != 0 || value[25:16] != 0) fail($sformatf("%s: LEVEL %h after the drain emptied", what, value));
    reg_read(ADDR_STOP, value);
    for (int s = 0; s < 16; s++) begin
      if (free_mode[s] || count_uncertain[s]) continue;
      if (value[s] !== expected_stop[s]) fail($sformatf("%s: STOP bit %0d is %b, expected %b", what, s, value[s], expected_stop[s]));
    end
    for (int s = 0; s < 16; s++) begin
      int missing;
      if (free_mode[s] || count_uncertain[s]) continue;
      missing = counted_since[s] - delivered_since[s];
      reg_expect(ADDR_COUNT + s[7:0], saturate(expected_count[s]), what);
      reg_read(ADDR_LOST + s[7:0], value);
      if (value !== saturate(missing))
        fail($sformatf("%s: LOST[%0d] reads %0d but %0d fails are missing", what, s, value, missing));
      lost_seen[s] = missing;
      if (lost_bounds_on && (missing < lost_low[s] || missing > lost_high[s])) outside = 1'b1;
      lost_sum += missing;
    end
    if (lost_bounds_on && (lost_sum < lost_total_low || lost_sum > lost_total_high)) outside = 1'b1;
    if (outside) begin
      for (int s = 0; s < 16; s++)
        $display("%s: site %0d lost %0d, reference model %0d to %0d", what, s, lost_seen[s], lost_low[s], lost_high[s]);
      fail($sformatf("%s: %0d lost, reference model gives %0d to %0d, per site above", what, lost_sum, lost_total_low, lost_total_high));
    end
    $display("%s: %0d records delivered, %0d lost", what, delivered_total, lost_sum);
  endtask

  task automatic clear_all();
    reg_write_quiet(ADDR_CLEAR, 32'h0000_ffff);
  endtask

  // cases written by the reference model
  task automatic run_cases(input string path, input int case_ready);
    int index;
    int cases;
    for (int k = 0; k < 16384; k++) case_words[k] = '0;
    $readmemh(path, case_words);
    if (case_words[0] != INGRESS_DEPTH) fail($sformatf("%s was made for depth %0d", path, case_words[0]));
    cases = case_words[1];
    if (cases == 0) fail($sformatf("%s holds no case", path));
    index = 2;
    for (int c = 0; c < cases; c++) begin
      int length = case_words[index];
      int flags = case_words[index + 1];
      int unused;
      int waited = 0;
      index += 2;
      for (int s = 0; s < 16; s++) begin
        lost_low[s] = case_words[index + length + s];
        lost_high[s] = case_words[index + length + 16 + s];
      end
      lost_total_low = case_words[index + length + 32];
      lost_total_high = case_words[index + length + 33];

      counted_total = 0;
      delivered_counted_total = 0;
      idle_check_after = delivered_total + 4;
      idle_check_on = flags[0];
      ready_mode = case_ready;
      @(posedge clk_cap);
      #0.5;
      pattern_next = index;
      pattern_end = index + length;
      traffic_mode = TRAFFIC_PATTERN;
      wait (pattern_next == pattern_end);
      set_traffic(TRAFFIC_OFF, '0, unused);
      while (flags[0] && counted_total != delivered_counted_total && waited < 20000) begin
        @(posedge clk_cap);
        waited++;
      end
      idle_check_on = 1'b0;
      wait_drained();
      lost_bounds_on = 1'b1;
      check_counts($sformatf("%s case %0d", path, c));
      lost_bounds_on = 1'b0;
      clear_all();
      index += length + 34;
    end
  endtask

  // reset and start
  task automatic start_block();
    ready_mode = READY_LOW;
    for (int s = 0; s < 16; s++) pin_unknown_until[s] = 0;
    cap_cycles(20);
    @(posedge clk_reg);
    #2;
    rst_reg_n = 1'b1;
    @(posedge clk_cap);
    #2;
    rst_cap_n = 1'b1;
    cap_cycles(8);
    ready_mode = READY_HIGH;
  endtask

  task automatic cap_reset(input int length, input realtime offset);
    @(posedge clk_cap);
    #(offset);
    rst_cap_n = 1'b0;
    repeat (length) @(posedge clk_cap);
    #(offset);
    rst_cap_n = 1'b1;
  endtask

  task automatic reg_reset(input int length, input realtime offset);
    host_edge();
    #(offset);
    rst_reg_n = 1'b0;
    repeat (length) host_edge();
    #(offset);
    rst_reg_n = 1'b1;
  endtask

  // runs

  task automatic test_workload();
    bit reading = 1'b1;
    int unused;
    traffic_max_sites = 8;
    measure_on = 1'b1;
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    fork
      begin
        cap_cycles(workload_cycles);
        measure_on = 1'b0;
        reading = 1'b0;
      end
      begin
        while (reading) begin
          logic [31:0] value;
          int site = random_range(0, 15);
          int count_before;
          reg_read(ADDR_LEVEL, value);
          if (value[11:0] > 2048 || value[25:16] > 512) fail($sformatf("LEVEL %h out of range", value));
          count_before = expected_count[site];
          reg_read(ADDR_COUNT + site[7:0], value);
          if (value < count_before || value > expected_count[site])
            fail($sformatf("COUNT[%0d] read %0d outside %0d..%0d", site, value, count_before, expected_count[site]));
          repeat (40) @(posedge clk_reg);
        end
      end
    join
    if (measure_ready_cycles == 0) fail("no record delivered in the window");
    $display("FIGURE drain_permille %0d", (1000 * measure_records) / measure_ready_cycles);
    $display("workload: %0d records in %0d ready clk_drn cycles", measure_records, measure_ready_cycles);
    wait_drained();
    check_counts("workload");
  endtask

  task automatic test_single_site();
    int unused;
    run_cases("tests/cases/single_site.hex", READY_HIGH);

    // quotas 1, 3, 65535 and 0 at once
    reg_write_quiet(ADDR_QUOTA + 8'd9, 1);
    reg_write_quiet(ADDR_QUOTA + 8'd7, 3);
    reg_write_quiet(ADDR_QUOTA + 8'd2, 65535);
    set_traffic(TRAFFIC_EVERY, 16'h4284, unused);
    cap_cycles(600);
    wait_drained();
    check_counts("quotas 0, 1, 3 and 65535");
    if (!expected_stop[9] || !expected_stop[7] || expected_stop[2] || expected_stop[14]) fail("stop model");

    // a clear lets the stopped sites capture up to their quotas again
    reg_write_quiet(ADDR_CLEAR, 32'h0000_0280);
    set_traffic(TRAFFIC_EVERY, 16'h0280, unused);
    cap_cycles(20);
    wait_drained();
    check_counts("quotas after a clear");

    // quota 0 again
    reg_write_quiet(ADDR_QUOTA + 8'd9, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd7, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd2, 0);
    clear_all();
    set_traffic(TRAFFIC_EVERY, 16'h0280, unused);
    cap_cycles(50);
    wait_drained();
    check_counts("quota 0 after a stop");

    // quota 65535 is reached, and a count without a quota saturates
    clear_all();
    reg_write_quiet(ADDR_QUOTA + 8'd11, 65535);
    set_traffic(TRAFFIC_EVERY, 16'h0808, unused);
    cap_cycles(65540);
    wait_drained();
    check_counts("quota 65535 and a saturated count");
    if (!expected_stop[11] || expected_stop[3] || expected_count[3] != 65535) fail("quota 65535 model");
  endtask

  task automatic test_overflow();
    logic [31:0] value;
    int unused;

    // ring and FIFOs fill with the port stalled, and two sites stop on the way
    reg_write_quiet(ADDR_QUOTA + 8'd1, 150);
    reg_write_quiet(ADDR_QUOTA + 8'd6, 250);
    ready_mode = READY_LOW;
    traffic_max_sites = 12;
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    cap_cycles(1500);
    reg_read(ADDR_LEVEL, value);
    if (value[11:0] != 2048 || value[25:16] != 512) fail($sformatf("LEVEL %h with the ring and drain FIFO full", value));
    if (!expected_stop[1] || !expected_stop[6]) fail("quota sites did not stop in the overflow run");
    traffic_max_sites = 4;
    ready_mode = READY_RANDOM;
    cap_cycles(3000);
    wait_drained();
    check_counts("overflow");
    reg_write_quiet(ADDR_QUOTA + 8'd1, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd6, 0);
    clear_all();

    // drain FIFO above its mark, then eight sites on every vector
    ready_mode = READY_LOW;
    set_traffic(TRAFFIC_EVERY, 16'h0007, unused);
    cap_cycles(30);
    traffic_off();
    cap_cycles(60);
    reg_read(ADDR_LEVEL, value);
    if (value[25:16] < DRAIN_LOW_MARK) fail($sformatf("LEVEL %h: drain FIFO below its mark", value));
    ready_mode = READY_RANDOM;
    set_traffic(TRAFFIC_EVERY, 16'h5a5a, unused);
    cap_cycles(600);
    traffic_off();
    cap_cycles(400);
    wait_drained();
    check_counts("eight sites with the drain FIFO above its mark");
  endtask

  // register map

  logic [31:0] register_words [0:511];

  function automatic logic [31:0] sweep_data(int address);
    logic [7:0] a = address[7:0];
    return {a, ~a, a ^ 8'h5a, ~a ^ 8'ha5};
  endfunction

  // Edges of the reference site: COUNT[15] read at edge e returns e - 1 - reference_start.
  int reference_start = 0;

  task automatic calibrate(input int phase, output int latency);
    logic [31:0] value;
    bit aborted;
    reg_transfer(ADDR_COUNT + 8'd15, 1'b0, '0, value, aborted, phase);
    latency = int'(value) + reference_start + 1 - reg_raised_cycle;
  endtask

  task automatic expect_records(input int site, input int first, input int last, input int keep_first,
                                input int keep_last, input int keep_first2, input int keep_last2, input string what);
    for (int m = first; m <= last; m++) begin
      bit wanted = (m >= keep_first && m <= keep_last) || (m >= keep_first2 && m <= keep_last2);
      bit got = delivered_key.exists(m * 16 + site);
      if (sample_valid.exists(m) && sample_valid[m][site] && got != wanted)
        fail($sformatf("%s: record of site %0d, cycle %0d %s", what, site, m, got ? "delivered" : "missing"));
    end
  endtask

  task automatic test_registers();
    logic [31:0] expected [0:255];
    logic [31:0] value;
    bit aborted;
    int stable_phase = -1;

    $readmemh("tests/cases/registers.hex", register_words);

    // every address after reset, written, and read back
    for (int a = 0; a < 256; a++) begin
      expected[a] = register_words[2 * a];
      reg_expect(a[7:0], expected[a], "after reset");
    end
    for (int a = 0; a < 256; a++) begin
      reg_transfer(a[7:0], 1'b1, sweep_data(a), value, aborted);
      if (value !== expected[a]) fail($sformatf("write to %h returned %h, expected %h", a, value, expected[a]));
      expected[a] = (expected[a] & ~register_words[2 * a + 1]) | (sweep_data(a) & register_words[2 * a + 1]);
    end
    for (int a = 0; a < 256; a++) reg_expect(a[7:0], expected[a], "after writes");
    for (int s = 0; s < 16; s++) begin
      expected_quota[s] = expected[ADDR_QUOTA + s];
      reg_write_quiet(ADDR_QUOTA + s[7:0], 0);
    end

    // Writes and reads that meet a fail at one edge. The access edge is found from the
    // count of site 15, which fails on every vector, and each action is taken at the
    // same clk_reg phase as the reads around it.
    for (int phase = 0; phase < 5 && stable_phase < 0; phase++) begin
      int latency [0:5];
      int raised [0:4];
      int edge_quota, edge_clear, edge_against, edge_stop_read, edge_count_read;
      int first;
      logic [31:0] stop_read, count_read;

      for (int s = 4; s <= 9; s++) free_mode[s] = 1'b1;
      reg_write_quiet(ADDR_QUOTA + 8'd6, 3);
      reg_write_quiet(ADDR_QUOTA + 8'd7, 2);
      reg_write_quiet(ADDR_QUOTA + 8'd8, 2);
      set_traffic(TRAFFIC_EVERY, 16'h8050, first);
      reference_start = first;
      cap_cycles(6);

      calibrate(phase, latency[0]);
      reg_transfer(ADDR_QUOTA + 8'd4, 1'b1, 1, value, aborted, phase);
      raised[0] = reg_raised_cycle;
      if (value !== 0) fail("quota write returned a wrong old value");
      expected_quota[4] = 1;
      calibrate(phase, latency[1]);
      reg_transfer(ADDR_CLEAR, 1'b1, 32'h0040, value, aborted, phase);
      raised[1] = reg_raised_cycle;
      calibrate(phase, latency[2]);
      if (latency[2] < 4) fail($sformatf("register access latency %0d is too short to plan fails", latency[2]));
      reg_transfer(ADDR_CLEAR, 1'b1, 32'h0080, value, aborted, phase, 16'h0080, latency[2] - 2, 2);
      raised[2] = reg_raised_cycle;
      calibrate(phase, latency[3]);
      reg_transfer(ADDR_STOP, 1'b0, '0, stop_read, aborted, phase, 16'h0100, latency[3] - 2, 2);
      raised[3] = reg_raised_cycle;
      calibrate(phase, latency[4]);
      reg_transfer(ADDR_COUNT + 8'd9, 1'b0, '0, count_read, aborted, phase, 16'h0200, latency[4] - 1, 1);
      raised[4] = reg_raised_cycle;
      calibrate(phase, latency[5]);
      cap_cycles(10);
      wait_drained();

      if (latency[0] == latency[5]) begin
        stable_phase = phase;
        for (int k = 1; k <= 5; k++)
          if (latency[k] != latency[0]) fail($sformatf("status reads disagree on the access latency: %0d, %0d", latency[0], latency[k]));
        edge_quota = raised[0] + latency[0];
        edge_clear = raised[1] + latency[0];
        edge_against = raised[2] + latency[0];
        edge_stop_read = raised[3] + latency[0];
        edge_count_read = raised[4] + latency[0];
        $display("registers: access latency %0d clk_cap edges at clk_reg phase %0d", latency[0], phase);

        // quota written below the count at the edge of a fail: that fail is compared with the new quota
        expect_records(4, first, cycle, first, edge_quota - 1, 0, -1, "quota write meeting a fail");
        reg_expect(ADDR_COUNT + 8'd4, edge_quota - first, "quota write meeting a fail");
        reg_expect(ADDR_LOST + 8'd4, 0, "quota write meeting a fail");
        if (pin_log[(edge_quota + 1) * 16 + 4] !== 1'b0 || pin_log[(edge_quota + 2) * 16 + 4] !== 1'b1)
          fail("fail_stop[4] does not rise two edges after the stopping fail is decided");

        // clear at the edge of a fail at a stopped site: the fail counts after the clear
        expect_records(6, first, cycle, first, first + 2, edge_clear - 1, edge_clear + 1, "clear meeting a fail");
        reg_expect(ADDR_COUNT + 8'd6, 3, "clear meeting a fail");
        if (pin_log[(edge_clear + 1) * 16 + 6] !== 1'b1 || pin_log[(edge_clear + 2) * 16 + 6] !== 1'b0 ||
            pin_log[(edge_clear + 3) * 16 + 6] !== 1'b0 || pin_log[(edge_clear + 4) * 16 + 6] !== 1'b1)
          fail("fail_stop[6] around a clear that meets a fail");

        // clear at the edge where the quota is reached: the site is not stopped and counts 1
        expect_records(7, first, cycle, edge_against - 2, edge_against - 1, 0, -1, "clear against a stop");
        reg_expect(ADDR_COUNT + 8'd7, 1, "clear against a stop");
        for (int m = edge_against; m <= edge_against + 6; m++)
          if (pin_log[m * 16 + 7] !== 1'b0) fail("fail_stop[7] rose although a clear met the stop");

        // reads return the value before the access edge
        if (stop_read[8] !== 1'b0) fail("STOP read at the edge of the stop returned the new value");
        if (count_read !== 0) fail($sformatf("COUNT read at the edge of a fail returned %0d", count_read));
        expect_records(8, first, cycle, edge_stop_read - 2, edge_stop_read - 1, 0, -1, "stop read");
        expect_records(9, first, cycle, edge_count_read - 1, edge_count_read - 1, 0, -1, "count read");
        reg_read(ADDR_STOP, value);
        if (value[8] !== 1'b1 || value[7] !== 1'b0 || value[6] !== 1'b1 || value[4] !== 1'b1)
          fail($sformatf("STOP reads %h after the meeting cases", value));
        reg_expect(ADDR_COUNT + 8'd8, 2, "stop read");
        reg_expect(ADDR_COUNT + 8'd9, 1, "count read");
      end else begin
        $display("registers: access latency moved from %0d to %0d at phase %0d, trying another phase", latency[0], latency[5], phase);
      end

      reg_write_quiet(ADDR_QUOTA + 8'd4, 0);
      reg_write_quiet(ADDR_QUOTA + 8'd6, 0);
      reg_write_quiet(ADDR_QUOTA + 8'd7, 0);
      reg_write_quiet(ADDR_QUOTA + 8'd8, 0);
      check_counts("meeting cases");
      clear_all();
      for (int s = 4; s <= 9; s++) free_mode[s] = 1'b0;
    end
    if (stable_phase < 0) fail("no clk_reg phase gave a steady access latency");
  endtask

  // resets

  task automatic random_quotas();
    for (int k = 0; k < 4; k++) begin
      int s = random_range(0, 15);
      reg_write_quiet(ADDR_QUOTA + s[7:0], random_range(1, 120));
    end
  endtask

  task automatic expect_reset_state(input string what);
    reg_expect(ADDR_STOP, 0, what);
    reg_expect(ADDR_LEVEL, 0, what);
    for (int s = 0; s < 16; s++) begin
      reg_expect(ADDR_QUOTA + s[7:0], 0, what);
      reg_expect(ADDR_COUNT + s[7:0], 0, what);
      reg_expect(ADDR_LOST + s[7:0], 0, what);
    end
  endtask

  task automatic test_reset_drn();
    realtime offsets [0:5] = '{1.0, 1.0, 0.3, 0.3, 4.5, 4.5};
    int unused;
    for (int k = 0; k < 6; k++) begin
      logic [31:0] value;
      random_quotas();
      traffic_max_sites = 6;
      ready_mode = READY_RANDOM;
      set_traffic(TRAFFIC_RANDOM, '0, unused);
      cap_cycles(random_range(200, 400));

      // even runs assert the reset in a high phase of clk_drn, odd runs in a low phase
      forever begin
        @(posedge clk_cap);
        #(offsets[k]);
        if (clk_drn == (k % 2 == 0)) break;
      end
      rst_cap_n = 1'b0;
      repeat (random_range(16, 30)) @(posedge clk_cap);
      #2;
      rst_cap_n = 1'b1;

      // first access right after the release
      reg_read(ADDR_LEVEL, value);
      if (value[11:0] > 200) fail($sformatf("LEVEL %h right after rst_cap_n", value));
      cap_cycles(300);
      wait_drained();
      check_counts($sformatf("rst_cap_n in a %s phase of clk_drn", k % 2 == 0 ? "high" : "low"));
      for (int s = 0; s < 16; s++) reg_write_quiet(ADDR_QUOTA + s[7:0], 0);
      clear_all();
    end
  endtask

  // test mode

  // A pulse inside the high phase of clk_cap, so no edge sees the reset pin low.
  task automatic reset_pulse();
    @(posedge clk_cap);
    #2.0;
    rst_cap_n = 1'b0;
    #0.5;
    if (drn_valid) fail("drn_valid high during a rst_cap_n pulse in test mode");
    if (fail_stop != 0) fail("fail_stop high during a rst_cap_n pulse in test mode");
    #1.0;
    rst_cap_n = 1'b1;
  endtask

  // Switch under both resets while every clock is low, so that no root sees a runt edge.
  task automatic enter_test_mode();
    @(posedge clk_cap);
    #2;
    rst_cap_n = 1'b0;
    rst_reg_n = 1'b0;
    cap_cycles(4);
    do begin
      @(negedge clk_cap);
      #0.2;
    end while (clk_ts || clk_reg || clk_drn);
    test_mode = 1'b1;
    cap_cycles(20);
    @(posedge clk_reg);
    #2;
    rst_reg_n = 1'b1;
    @(posedge clk_cap);
    #2;
    rst_cap_n = 1'b1;
    cap_cycles(8);
  endtask

  task automatic test_mode_resets();
    logic [31:0] value;
    int unused;

    enter_test_mode();

    // ring full and sites stopped, then one pulse
    reg_write_quiet(ADDR_QUOTA + 8'd2, 40);
    reg_write_quiet(ADDR_QUOTA + 8'd13, 90);
    ready_mode = READY_LOW;
    traffic_max_sites = 12;
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    cap_cycles(500);
    traffic_off();
    cap_cycles(8);
    reg_read(ADDR_LEVEL, value);
    if (value[11:0] == 0 || value[25:16] == 0) fail($sformatf("LEVEL %h before the pulse", value));
    reg_read(ADDR_STOP, value);
    if (value[2] !== 1'b1 || value[13] !== 1'b1) fail($sformatf("STOP %h before the pulse", value));
    reset_pulse();
    expect_reset_state("rst_cap_n pulse in test mode");

    // pulses in traffic
    for (int k = 0; k < 40; k++) begin
      if (k % 10 == 0) begin
        traffic_off();
        cap_cycles(12);
        random_quotas();
      end
      traffic_max_sites = 8;
      ready_mode = READY_RANDOM;
      set_traffic(TRAFFIC_RANDOM, '0, unused);
      cap_cycles(random_range(20, 90));
      reset_pulse();
    end
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    cap_cycles(300);
    wait_drained();
    check_counts("rst_cap_n pulses in test mode");
  endtask

  task automatic test_reset_alone();
    logic [31:0] value;
    bit aborted;
    int unused;

    lone_fails();

    // rst_reg_n alone: capture and registers carry on
    reg_write_quiet(ADDR_QUOTA + 8'd3, 500);
    reg_write_quiet(ADDR_QUOTA + 8'd5, 16'h0404);
    traffic_max_sites = 5;
    ready_mode = READY_RANDOM;
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    cap_cycles(200);
    fork
      reg_transfer(ADDR_QUOTA + 8'd5, 1'b1, 32'h0000_1234, value, aborted);
      begin
        repeat (2) @(posedge clk_reg);
        reg_reset(4, 7.0);
      end
    join
    if (!aborted) fail("transfer was not cut by rst_reg_n");
    reg_read(ADDR_QUOTA + 8'd3, value);
    if (value !== 500) fail($sformatf("QUOTA[3] reads %h after rst_reg_n", value));
    reg_read(ADDR_QUOTA + 8'd5, value);
    if (value !== 32'h0404 && value !== 32'h1234) fail($sformatf("QUOTA[5] reads %h after rst_reg_n cut its write", value));
    expected_quota[5] = value;
    cap_cycles(200);
    wait_drained();
    check_counts("rst_reg_n alone");

    // rst_cap_n alone, with a write waiting at the port
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    cap_cycles(150);
    fork
      begin
        reg_transfer(ADDR_QUOTA + 8'd5, 1'b1, 32'h0000_2222, value, aborted);
        if (aborted) fail("write aborted without rst_reg_n");
      end
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        #3;
        rst_cap_n = 1'b0;
        cap_cycles(24);
        #3;
        rst_cap_n = 1'b1;
      end
    join
    wait (!reg_busy);
    expected_quota[5] = 32'h2222;
    reg_expect(ADDR_QUOTA + 8'd5, 32'h2222, "write held over rst_cap_n");
    reg_expect(ADDR_QUOTA + 8'd3, 0, "quota after rst_cap_n");

    // an access raised in the first clk_reg cycle after rst_cap_n ends
    cap_cycles(100);
    @(posedge clk_cap);
    #2;
    rst_cap_n = 1'b0;
    cap_cycles(16);
    #2;
    rst_cap_n = 1'b1;
    expected_quota[5] = 0;
    reg_write_quiet(ADDR_QUOTA + 8'd5, 16'h0077);
    reg_expect(ADDR_QUOTA + 8'd5, 16'h0077, "first access after rst_cap_n");

    // an access raised right after rst_reg_n ends
    reg_reset(3, 2.0);
    reg_expect(ADDR_ID, 32'h4643_0001, "first access after rst_reg_n");
    reg_expect(ADDR_QUOTA + 8'd5, 16'h0077, "quota kept over rst_reg_n");
    cap_cycles(200);
    wait_drained();
    check_counts("rst_cap_n alone");

    test_mode_resets();

    // rst_cap_n pulses, and both resets, in each clk_cap cycle of a write
    for (int step = 0; step < 16; step++) cap_pulse_in_write(step);
    for (int step = 0; step < 12; step++) both_resets_in_write(step);
  endtask

  task automatic test_reset_min();
    int unused;
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;

      // the first reset meets every site stopped
      if (k == 0) begin
        for (int s = 0; s < 16; s++) reg_write_quiet(ADDR_QUOTA + s[7:0], random_range(1, 20));
      end else begin
        random_quotas();
      end
      traffic_max_sites = 8;
      ready_mode = READY_RANDOM;
      set_traffic(TRAFFIC_RANDOM, '0, unused);
      cap_cycles(random_range(600, 1200));
      if (k == 0) begin
        reg_read(ADDR_STOP, value);
        if (value[15:0] !== 16'hffff) fail($sformatf("STOP %h before the first minimum reset", value));
      end
      ready_mode = READY_RANDOM;

      // traffic stops as the reset ends, so every count must read zero afterwards
      if (k == 0) begin
        cap_reset(16, 2.0);
        traffic_off();
      end else if (k == 1) begin
        fork
          begin
            cap_reset(16, 2.0);
            traffic_off();
          end
          reg_reset(3, 2.0);
        join
      end else begin
        fork
          begin
            cap_reset(16, 3.0);
            traffic_off();
          end
          begin
            cap_cycles(9);
            reg_reset(3, 11.0);
          end
        join
      end
      expect_reset_state($sformatf("minimum reset %0d", k));
      ready_mode = READY_RANDOM;
      set_traffic(TRAFFIC_RANDOM, '0, unused);
      cap_cycles(400);
      wait_drained();
      check_counts($sformatf("traffic after minimum reset %0d", k));
      clear_all();
    end

    // rst_reg_n alone at its minimum, with capture running
    random_quotas();
    set_traffic(TRAFFIC_RANDOM, '0, unused);
    cap_cycles(300);
    reg_reset(3, 2.0);
    reg_expect(ADDR_ID, 32'h4643_0001, "after rst_reg_n at its minimum");
    cap_cycles(300);
    wait_drained();
    check_counts("rst_reg_n at its minimum");
  endtask

  // register port against resets, and response bounds

  localparam int LONE_FAIL_MOST = 13;
  int lone_fail_worst = 0;
  int valid_rise_cycle = 0;

  always @(posedge drn_valid) valid_rise_cycle = cycle;

  // one fail into an empty block, in every bank at both clk_drn phases
  task automatic lone_fails();
    wait_drained();
    for (int k = 0; k < 16; k++) begin
      int first;
      int delay;
      int site = (7 * k) % 16;
      int delivered_before = delivered_total;
      do begin
        @(posedge clk_cap);
        #0.5;
      end while (clk_drn != k[3]);
      first = cycle + 2;
      planned_fails[first] = 16'h0001 << site;
      while (delivered_total == delivered_before) begin
        @(posedge clk_cap);
        if (cycle > first + 200) fail($sformatf("lone fail of cycle %0d not delivered", first));
      end

      // drn_ready is high, so the record moves at the first clk_drn edge that sees drn_valid
      delay = valid_rise_cycle - first;
      if (delay > LONE_FAIL_MOST || delivery_cycle != valid_rise_cycle + 2)
        fail($sformatf("lone fail of cycle %0d: drn_valid rose %0d clk_cap edges after its edge 1, and the record moved %0d edges later",
                       first, delay, delivery_cycle - valid_rise_cycle));
      if (delay > lone_fail_worst) lone_fail_worst = delay;
    end
  endtask

  // rst_cap_n for its minimum length, falling the given time after a clk_reg edge of a transfer
  task automatic cap_reset_in_transfer(input int step, input realtime offset, input int acks_before,
                                       output int acks_at_reset);
    wait (reg_req);
    repeat (step) @(posedge clk_reg);
    #(offset);
    acks_at_reset = ack_count - acks_before;
    rst_cap_n = 1'b0;
    repeat (16) @(posedge clk_cap);
    #2;
    rst_cap_n = 1'b1;
  endtask

  // rst_cap_n near the acknowledge of a write, and the next write raised after the given
  // number of clk_reg edges
  task automatic cap_reset_near_ack(input int step, input realtime offset, input int gap);
    logic [31:0] first_returned, second_returned;
    bit aborted;
    int acks_before;
    int acks_at_reset;
    string what = $sformatf("rst_cap_n %0.1f ns after clk_reg edge %0d of a write", offset, step);

    reg_write_quiet(ADDR_QUOTA + 8'd5, 2);
    reg_write_quiet(ADDR_QUOTA + 8'd3, 7);
    reg_expect(ADDR_QUOTA + 8'd3, 7, what);
    acks_before = ack_count;
    fork
      begin
        reg_transfer(ADDR_QUOTA + 8'd5, 1'b1, 9, first_returned, aborted);
        repeat (gap) @(posedge clk_reg);
        reg_transfer(ADDR_QUOTA + 8'd6, 1'b1, 4, second_returned, aborted);
      end
      cap_reset_in_transfer(step, offset, acks_before, acks_at_reset);
    join

    // a write acknowledged before the reset was cleared by it, any other is performed after it
    expected_quota[5] = (acks_at_reset >= 1) ? 0 : 9;
    expected_quota[6] = (acks_at_reset >= 2) ? 0 : 4;
    if (first_returned !== ((acks_at_reset >= 1) ? 2 : 0))
      fail($sformatf("%s: write to QUOTA[5] returned %h", what, first_returned));
    if (second_returned !== 0) fail($sformatf("%s: write to QUOTA[6] returned %h", what, second_returned));
    reg_expect(ADDR_QUOTA + 8'd6, expected_quota[6], what);
    reg_expect(ADDR_QUOTA + 8'd5, expected_quota[5], what);
    reg_expect(ADDR_QUOTA + 8'd3, 0, what);
    reg_write_quiet(ADDR_QUOTA + 8'd5, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd6, 0);
  endtask

  // the same for a read, which returns the value from before the reset only once acknowledged
  task automatic cap_reset_near_read(input int step, input realtime offset);
    logic [31:0] returned;
    bit aborted;
    int acks_before;
    int acks_at_reset;
    string what = $sformatf("rst_cap_n %0.1f ns after clk_reg edge %0d of a read", offset, step);

    reg_write_quiet(ADDR_QUOTA + 8'd3, 7);
    acks_before = ack_count;
    fork
      reg_transfer(ADDR_QUOTA + 8'd3, 1'b0, '0, returned, aborted);
      cap_reset_in_transfer(step, offset, acks_before, acks_at_reset);
    join
    if (returned !== ((acks_at_reset >= 1) ? 7 : 0)) fail($sformatf("%s: QUOTA[3] read returned %h", what, returned));
    reg_expect(ADDR_QUOTA + 8'd3, 0, what);
  endtask

  // to 1.3 ns after the step-th clk_cap edge from the one at which reg_req was raised
  task automatic transfer_edge(input int step);
    wait (reg_req);
    if (step == 0) begin
      #0.3;
    end else begin
      repeat (step) @(posedge clk_cap);
      #1.3;
    end
  endtask

  // a rst_cap_n pulse of 300 ps in a clk_cap cycle of a write, in test mode
  task automatic cap_pulse_in_write(input int step);
    logic [31:0] first_returned, second_returned;
    bit aborted;
    int acks_before;
    int acks_at_pulse = 0;
    string what = $sformatf("rst_cap_n pulse in clk_cap cycle %0d of a write", step);

    reg_write_quiet(ADDR_QUOTA + 8'd9, 16'h0035);
    acks_before = ack_count;
    fork
      begin
        reg_transfer(ADDR_QUOTA + 8'd9, 1'b1, 32'h0000_06c9, first_returned, aborted);
        reg_transfer(ADDR_QUOTA + 8'd10, 1'b1, 32'h0000_002b, second_returned, aborted);
      end
      begin
        transfer_edge(step);
        acks_at_pulse = ack_count - acks_before;
        rst_cap_n = 1'b0;
        #0.3;
        rst_cap_n = 1'b1;
      end
    join

    expected_quota[9] = (acks_at_pulse >= 1) ? 0 : 16'h06c9;
    expected_quota[10] = (acks_at_pulse >= 2) ? 0 : 16'h002b;
    if (first_returned !== ((acks_at_pulse >= 1) ? 32'h0035 : 0))
      fail($sformatf("%s: write to QUOTA[9] returned %h", what, first_returned));
    if (second_returned !== 0) fail($sformatf("%s: write to QUOTA[10] returned %h", what, second_returned));
    reg_expect(ADDR_QUOTA + 8'd10, expected_quota[10], what);
    reg_expect(ADDR_QUOTA + 8'd9, expected_quota[9], what);
    reg_write_quiet(ADDR_QUOTA + 8'd9, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd10, 0);
  endtask

  // Both resets at once in a clk_cap cycle of a write of 5 to QUOTA[3], in test mode,
  // rst_reg_n for three clk_cap cycles. The pulse clears a write performed before it.
  task automatic both_resets_in_write(input int step);
    logic [31:0] returned;
    bit aborted;
    int unused;
    string what = $sformatf("both resets in clk_cap cycle %0d of a write", step);

    fork
      reg_transfer(ADDR_QUOTA + 8'd3, 1'b1, 5, returned, aborted);
      begin
        transfer_edge(step);
        rst_cap_n = 1'b0;
        rst_reg_n = 1'b0;
        #0.3;
        rst_cap_n = 1'b1;
        repeat (3) @(posedge clk_cap);
        #1.3;
        rst_reg_n = 1'b1;
      end
    join
    reg_expect(ADDR_QUOTA + 8'd3, 0, what);

    // twelve fails, and no stop at the fifth
    set_traffic(TRAFFIC_EVERY, 16'h0008, unused);
    cap_cycles(12);
    traffic_off();
    wait_drained();
    check_counts(what);
    reg_expect(ADDR_QUOTA + 8'd3, 0, what);
  endtask

  // rst_reg_n for three clk_cap cycles in a clk_cap cycle of a write, in test mode. The
  // host holds reg_req over the reset, or drops it and raises a write elsewhere just after.
  task automatic reg_reset_in_write(input int step, input bit hold_request);
    logic [31:0] first_returned, second_returned;
    bit first_aborted, aborted;
    string how = hold_request ? "held" : "dropped";
    string what = $sformatf("rst_reg_n in clk_cap cycle %0d of a write, reg_req %s", step, how);

    reg_write_quiet(ADDR_QUOTA + 8'd11, 16'h0123);
    reg_write_quiet(ADDR_QUOTA + 8'd12, 16'h0456);
    reg_write_quiet(ADDR_QUOTA + 8'd13, 16'h0789);
    fork
      reg_transfer(ADDR_QUOTA + 8'd11, 1'b1, 16'h0abc, first_returned, first_aborted, -1, '0, 0, 0, hold_request);
      begin
        transfer_edge(step);
        rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_cap);
        #1.3;
        rst_reg_n = 1'b1;
      end
    join
    reg_transfer(ADDR_QUOTA + 8'd12, 1'b1, 16'h0def, second_returned, aborted);
    if (aborted) fail($sformatf("%s: second write aborted", what));
    expected_quota[12] = 16'h0def;

    // once or never for a dropped write, and every acknowledge with its own access
    if (!first_aborted && first_returned !== 16'h0123 && (!hold_request || first_returned !== 16'h0abc))
      fail($sformatf("%s: write to QUOTA[11] returned %h", what, first_returned));
    if (second_returned !== 16'h0456) fail($sformatf("%s: write to QUOTA[12] returned %h", what, second_returned));
    reg_expect(ADDR_QUOTA + 8'd12, 16'h0def, what);
    reg_read(ADDR_QUOTA + 8'd11, first_returned);
    if (first_returned !== 16'h0abc && (hold_request || !first_aborted || first_returned !== 16'h0123))
      fail($sformatf("%s: QUOTA[11] reads %h", what, first_returned));
    reg_expect(ADDR_QUOTA + 8'd13, 16'h0789, what);
    expected_quota[11] = first_returned;
    reg_write_quiet(ADDR_QUOTA + 8'd11, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd12, 0);
    reg_write_quiet(ADDR_QUOTA + 8'd13, 0);
  endtask

  // a reset in each clk_reg cycle of a write, and of a read, at its minimum length
  task automatic test_reset_transfer();
    logic [31:0] value;
    bit aborted;
    int unused;
    traffic_max_sites = 4;
    ready_mode = READY_RANDOM;
    for (int which = 0; which < 2; which++) begin
      for (int step = 0; step < 8; step++) begin
        bit req_high_at_release;
        logic [15:0] old_quota = 16'h5a5a;
        logic [15:0] new_quota = 16'ha5a5;
        int site = step;

        reg_write_quiet(ADDR_QUOTA + site[7:0], old_quota);
        set_traffic(TRAFFIC_RANDOM, '0, unused);
        req_high_at_release = 1'b0;
        fork
          reg_transfer(ADDR_QUOTA + site[7:0], 1'b1, new_quota, value, aborted);
          begin
            @(posedge clk_reg);
            repeat (step) @(posedge clk_reg);
            #13;
            if (which == 0) begin
              rst_reg_n = 1'b0;
              repeat (3) @(posedge clk_reg);
              #13;
              rst_reg_n = 1'b1;
            end else begin
              rst_cap_n = 1'b0;
              repeat (16) @(posedge clk_cap);
              #13;
              req_high_at_release = reg_req;
              rst_cap_n = 1'b1;
            end
          end
        join
        wait (!reg_busy);
        traffic_off();
        reg_read(ADDR_QUOTA + site[7:0], value);
        if (which == 0) begin
          if (value !== old_quota && value !== new_quota)
            fail($sformatf("rst_reg_n in cycle %0d of a write left QUOTA %h", step, value));
          expected_quota[site] = value;
        end else begin
          if (value !== 0 && value !== new_quota)
            fail($sformatf("rst_cap_n in cycle %0d of a write left QUOTA %h", step, value));
          if (req_high_at_release && value !== new_quota)
            fail($sformatf("write waiting over rst_cap_n in cycle %0d was not performed", step));
          expected_quota[site] = value;
        end

        // a read cut the same way returns the value before or after the reset, whole
        reg_write_quiet(ADDR_QUOTA + site[7:0], old_quota);
        fork
          reg_transfer(ADDR_QUOTA + site[7:0], 1'b0, '0, value, aborted);
          begin
            @(posedge clk_reg);
            repeat (step) @(posedge clk_reg);
            #13;
            if (which == 0) begin
              rst_reg_n = 1'b0;
              repeat (3) @(posedge clk_reg);
              #13;
              rst_reg_n = 1'b1;
            end else begin
              reg_ack_in_cap_reset = 1'b0;
              rst_cap_n = 1'b0;
              repeat (16) @(posedge clk_cap);
              #13;
              req_high_at_release = reg_req;
              rst_cap_n = 1'b1;
            end
          end
        join
        wait (!reg_busy);
        if (!aborted) begin
          if (value !== old_quota && value !== 0)
            fail($sformatf("read cut in cycle %0d returned %h", step, value));
          if (which == 1 && req_high_at_release && value !== 0)
            fail($sformatf("read waiting over rst_cap_n in cycle %0d returned the old value %h", step, value));
        end
        expected_quota[site] = (which == 1) ? 0 : old_quota;
        reg_expect(ADDR_QUOTA + site[7:0], expected_quota[site], "quota after a cut read");
        reg_write_quiet(ADDR_QUOTA + site[7:0], 0);
      end
    end

    // rst_cap_n around the acknowledging clk_reg edge, the next write at once or later
    for (int step = 0; step < 8; step++) begin
      cap_reset_near_ack(step, 0.1, 0);
      cap_reset_near_ack(step, 0.1, 6);
      cap_reset_near_ack(step, 20.0, 0);
      cap_reset_near_ack(step, 39.8, 0);
      cap_reset_near_read(step, 0.1);
      cap_reset_near_read(step, 20.0);
      cap_reset_near_read(step, 39.8);
    end

    // rst_reg_n at its minimum in each clk_cap cycle of a write, in test mode
    enter_test_mode();
    for (int step = 0; step < 16; step++) begin
      reg_reset_in_write(step, 1'b1);
      reg_reset_in_write(step, 1'b0);
    end
    wait_drained();
    check_counts("resets in a transfer");
  endtask

  // main

  initial begin
    realtime requested;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", workload_cycles)) workload_cycles = 24000;
    if (!$value$plusargs("period_ns=%f", requested)) requested = 8.333;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    ts_count = (test_name == "workload") ? 32'hffff_f000 : random_next();
    ts_gray = to_gray(ts_count);
    for (int s = 0; s < 16; s++) begin
      expected_count[s] = 0;
      expected_quota[s] = 0;
      expected_stop[s] = 1'b0;
      counted_since[s] = 0;
      delivered_since[s] = 0;
      count_start[s] = 0;
      count_uncertain[s] = 1'b0;
      free_mode[s] = 1'b0;
      pin_unknown_until[s] = NEVER;
    end
    for (int k = 0; k < 8; k++) stop_history[k] = '0;
    period = requested;

    start_block();
    case (test_name)
      "workload": test_workload();
      "bursts_small": run_cases("tests/cases/bursts_small.hex", READY_HIGH);
      "bursts_large": run_cases("tests/cases/bursts_large.hex", READY_HIGH);
      "single_site": test_single_site();
      "overflow": test_overflow();
      "ready_random": run_cases("tests/cases/ready_random.hex", READY_RANDOM);
      "registers": test_registers();
      "reset_drn": test_reset_drn();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "reset_transfer": test_reset_transfer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d clk_cap cycles, %0d records delivered", test_name, cycle, delivered_total);
    $display("%s: worst reg_ack delay %0d clk_reg cycles, %0d clk_cap cycles in test mode", test_name, ack_delay_worst, ack_delay_test_worst);
    $display("%s: worst clk_drn restart %0d clk_cap edges, drn_valid %0d clk_cap edges after a lone fail", test_name, drn_restart_worst, lone_fail_worst);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    wait (period > 0.0);
    #(4.0e6);
    fail("watchdog: run did not finish in 4 ms");
  end

endmodule
