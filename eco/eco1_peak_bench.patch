--- a/tb/hornshark_fca_tb.sv
+++ b/tb/hornshark_fca_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [7:0] ADDR_STOP = 8'h01;
   localparam logic [7:0] ADDR_CLEAR = 8'h02;
   localparam logic [7:0] ADDR_LEVEL = 8'h03;
+  localparam logic [7:0] ADDR_PEAK = 8'h04;
   localparam logic [7:0] ADDR_QUOTA = 8'h10;
   localparam logic [7:0] ADDR_COUNT = 8'h20;
   localparam logic [7:0] ADDR_LOST = 8'h30;
@@ -33,6 +34,10 @@
 
   localparam int NEVER = 32'h7fff_ffff;
 
+  localparam logic [31:0] RELEASE_ID = 32'h4643_0002;
+  localparam int RING_FULL = 2048;
+  localparam int DRAIN_FULL = 512;
+
   // design ports
   logic        clk_cap = 1'b0;
   logic        rst_cap_n = 1'b0;
@@ -87,6 +92,7 @@
   );
 
   string   test_name = "";
+  string   cases_folder = "tests/cases";
   int      seed = 1;
   realtime period = 0.0;
   int      workload_cycles = 24000;
@@ -338,6 +344,7 @@
   int          traffic_mode = TRAFFIC_OFF;
   logic [15:0] traffic_sites = '0;
   int          traffic_max_sites = 4;
+  int          traffic_until = NEVER;
   int          pattern_next = 0;
   int          pattern_end = 0;
   logic [15:0] planned_fails [int];
@@ -360,7 +367,7 @@
     next = cycle + 1;
     valid = '0;
     case (traffic_mode)
-      TRAFFIC_EVERY: valid = traffic_sites;
+      TRAFFIC_EVERY: valid = (next <= traffic_until) ? traffic_sites : '0;
       TRAFFIC_RANDOM: valid = random_sites(traffic_max_sites);
       TRAFFIC_PATTERN: begin
         if (pattern_next < pattern_end) begin
@@ -627,6 +634,7 @@
     #0.5;
     traffic_mode = mode;
     traffic_sites = sites;
+    traffic_until = NEVER;
     first_edge = cycle + 1;
   endtask
 
@@ -817,7 +825,7 @@
 
   task automatic test_single_site();
     int unused;
-    run_cases("tests/cases/single_site.hex", READY_HIGH);
+    run_cases({cases_folder, "/single_site.hex"}, READY_HIGH);
 
     // quotas 1, 3, 65535 and 0 at once
     reg_write_quiet(ADDR_QUOTA + 8'd9, 1);
@@ -931,7 +939,9 @@
     bit aborted;
     int stable_phase = -1;
 
-    $readmemh("tests/cases/registers.hex", register_words);
+    $readmemh({cases_folder, "/registers.hex"}, register_words);
+    if (register_words[0] !== RELEASE_ID)
+      fail($sformatf("%s/registers.hex holds ID %h, not this release's %h", cases_folder, register_words[0], RELEASE_ID));
 
     // every address after reset, written, and read back
     for (int a = 0; a < 256; a++) begin
@@ -1057,6 +1067,7 @@
   task automatic expect_reset_state(input string what);
     reg_expect(ADDR_STOP, 0, what);
     reg_expect(ADDR_LEVEL, 0, what);
+    reg_expect(ADDR_PEAK, 0, what);
     for (int s = 0; s < 16; s++) begin
       reg_expect(ADDR_QUOTA + s[7:0], 0, what);
       reg_expect(ADDR_COUNT + s[7:0], 0, what);
@@ -1236,7 +1247,7 @@
 
     // an access raised right after rst_reg_n ends
     reg_reset(3, 2.0);
-    reg_expect(ADDR_ID, 32'h4643_0001, "first access after rst_reg_n");
+    reg_expect(ADDR_ID, RELEASE_ID, "first access after rst_reg_n");
     reg_expect(ADDR_QUOTA + 8'd5, 16'h0077, "quota kept over rst_reg_n");
     cap_cycles(200);
     wait_drained();
@@ -1304,7 +1315,7 @@
     set_traffic(TRAFFIC_RANDOM, '0, unused);
     cap_cycles(300);
     reg_reset(3, 2.0);
-    reg_expect(ADDR_ID, 32'h4643_0001, "after rst_reg_n at its minimum");
+    reg_expect(ADDR_ID, RELEASE_ID, "after rst_reg_n at its minimum");
     cap_cycles(300);
     wait_drained();
     check_counts("rst_reg_n at its minimum");
@@ -1401,6 +1412,324 @@
     check_counts("resets in a transfer");
   endtask
 
+  // PEAK register
+
+  // site 15 on every vector, the reference of the access-edge calibration
+  task automatic reference_on(output int first);
+    set_traffic(TRAFFIC_EVERY, 16'h8000, first);
+    reference_start = first - expected_count[15];
+  endtask
+
+  task automatic phase_access(input logic [7:0] address, input bit write, input logic [31:0] data, input int phase,
+                              output logic [31:0] value, output int raised, input int plan_offset = 0,
+                              input int plan_count = 0);
+    bit aborted;
+    reg_transfer(address, write, data, value, aborted, phase, 16'h8000, plan_offset, plan_count);
+    if (aborted) fail($sformatf("transfer to %h aborted", address));
+    raised = reg_raised_cycle;
+  endtask
+
+  function automatic logic [31:0] level_word(int drain, int ring);
+    return {6'b0, drain[9:0], 4'b0, ring[11:0]};
+  endfunction
+
+  // edges from a lone fail to the first LEVEL read that counts its record in the ring
+  int level_delay = -1;
+
+  // A PEAK write between two LEVEL reads while one field falls one record per clk_drn
+  // cycle and the other holds, all at one clk_reg phase. Site 15 fails only around the
+  // calibration reads, because its records would otherwise hold the ring up.
+  task automatic peak_write_draining(input string what, input bit ring_falls, input logic [31:0] data,
+                                     input logic [31:0] first_peak);
+    for (int phase = 0; phase < 5; phase++) begin
+      int first, latency_before, latency_after;
+      int raised_one, raised_write, raised_two;
+      int edge_one, edge_write, edge_two;
+      int fall_one, fall_two, hold_one, hold_two, expected_fall;
+      logic [31:0] peak_before, level_one, level_two, old_peak, peak_after, peak_later, unused;
+      bit aborted;
+
+      reference_on(first);
+      cap_cycles(4);
+      calibrate(phase, latency_before);
+      traffic_off();
+      cap_cycles(100);
+      reg_read(ADDR_PEAK, peak_before);
+
+      // a retry follows a write of the attempt before, so only the first is compared
+      if (phase == 0 && peak_before !== first_peak) fail($sformatf("%s: PEAK reads %h, expected %h", what, peak_before, first_peak));
+
+      phase_access(ADDR_LEVEL, 1'b0, '0, phase, level_one, raised_one);
+      phase_access(ADDR_PEAK, 1'b1, data, phase, old_peak, raised_write);
+      phase_access(ADDR_LEVEL, 1'b0, '0, phase, level_two, raised_two);
+
+      // reads, other writes and the unused neighbour address leave PEAK alone
+      reg_read(ADDR_PEAK, peak_after);
+      reg_write_quiet(ADDR_CLEAR, 32'h0);
+      reg_transfer(ADDR_PEAK + 8'd1, 1'b1, 32'hffff_ffff, unused, aborted);
+      if (aborted || unused !== 0) fail($sformatf("%s: write to the unused address %h returned %h", what, ADDR_PEAK + 8'd1, unused));
+      reg_read(ADDR_PEAK, peak_later);
+
+      cap_cycles(40);
+      reference_on(first);
+      cap_cycles(4);
+      calibrate(phase, latency_after);
+      traffic_off();
+      if (latency_before != latency_after) begin
+        $display("%s: access latency moved from %0d to %0d at phase %0d, trying another phase", what, latency_before, latency_after, phase);
+        continue;
+      end
+      edge_one = raised_one + latency_before;
+      edge_write = raised_write + latency_before;
+      edge_two = raised_two + latency_before;
+      if ((edge_write - edge_one) % 2 != 0 || (edge_two - edge_write) % 2 != 0) begin
+        $display("%s: accesses at edges %0d, %0d and %0d are not an even number apart, trying another phase", what, edge_one, edge_write, edge_two);
+        continue;
+      end
+      $display("%s: LEVEL %h at edge %0d, PEAK written at edge %0d, LEVEL %h at edge %0d", what, level_one, edge_one, edge_write, level_two, edge_two);
+
+      fall_one = ring_falls ? int'(level_one[11:0]) : int'(level_one[25:16]);
+      fall_two = ring_falls ? int'(level_two[11:0]) : int'(level_two[25:16]);
+      hold_one = ring_falls ? int'(level_one[25:16]) : int'(level_one[11:0]);
+      hold_two = ring_falls ? int'(level_two[25:16]) : int'(level_two[11:0]);
+      if (2 * (fall_one - fall_two) != edge_two - edge_one)
+        fail($sformatf("%s: level fell from %0d to %0d in %0d edges with the port ready", what, fall_one, fall_two, edge_two - edge_one));
+      if (hold_one != hold_two) fail($sformatf("%s: the other level moved from %0d to %0d", what, hold_one, hold_two));
+      if (old_peak !== peak_before) fail($sformatf("%s: PEAK write returned %h, expected %h", what, old_peak, peak_before));
+      if (peak_later !== peak_after) fail($sformatf("%s: PEAK moved from %h to %h on other accesses", what, peak_after, peak_later));
+
+      expected_fall = fall_one - (edge_write - edge_one) / 2;
+      if (ring_falls) begin
+        // LEVEL reads at one phase see every other edge, and a full drain FIFO may show
+        // one record less at the others, so that field is known only up to full.
+        if (peak_after[11:0] != expected_fall || peak_after[25:16] < hold_one || peak_after[25:16] > DRAIN_FULL ||
+            (peak_after & 32'hfc00_f000) != 0)
+          fail($sformatf("%s: PEAK reads %h, expected ring %0d and drain FIFO %0d to %0d", what, peak_after, expected_fall, hold_one, DRAIN_FULL));
+      end else begin
+        if (hold_one != 0 || peak_after !== level_word(expected_fall, 0))
+          fail($sformatf("%s: PEAK reads %h, expected %h", what, peak_after, level_word(expected_fall, 0)));
+      end
+      return;
+    end
+    fail($sformatf("%s: no clk_reg phase gave a steady access latency", what));
+  endtask
+
+  // The ring rises one record per edge from site 15 alone while the drain FIFO is full
+  // and the port is stalled. Site 15 stops so that the ring reaches its last new peak
+  // exactly at the access edge of a PEAK write. The offset from a fail to the level
+  // that shows it is taken from a LEVEL read at a known edge.
+  task automatic peak_write_rising(input logic [31:0] data, inout int ring_start);
+    for (int phase = 0; phase < 5; phase++) begin
+      int first, latency_before, latency_after, delay, stop_edge;
+      int raised_one, raised_read, raised_write;
+      int edge_one, edge_read, edge_write, ring_one;
+      logic [31:0] level_one, peak_rising, old_peak, peak_after, level_after, level_end;
+
+      reference_on(first);
+      calibrate(phase, latency_before);
+      phase_access(ADDR_LEVEL, 1'b0, '0, phase, level_one, raised_one);
+      edge_one = raised_one + latency_before;
+      ring_one = int'(level_one[11:0]);
+      delay = edge_one - first - (ring_one - ring_start);
+      phase_access(ADDR_PEAK, 1'b0, '0, phase, peak_rising, raised_read);
+      stop_edge = NEVER;
+      fork
+        phase_access(ADDR_PEAK, 1'b1, data, phase, old_peak, raised_write);
+        begin
+          @(posedge reg_req);
+          stop_edge = cycle + latency_before - delay - 1;
+          traffic_until = stop_edge;
+        end
+      join
+      if (stop_edge < raised_write + 1) fail($sformatf("access latency %0d is too short to stop site 15 %0d edges ahead", latency_before, delay + 1));
+      cap_cycles(8);
+      reg_read(ADDR_PEAK, peak_after);
+      reg_read(ADDR_LEVEL, level_after);
+
+      reference_on(first);
+      calibrate(phase, latency_after);
+      traffic_off();
+      cap_cycles(8);
+      reg_read(ADDR_LEVEL, level_end);
+      ring_start = int'(level_end[11:0]);
+      if (level_end[25:16] != DRAIN_FULL) fail($sformatf("rising ring: LEVEL %h with the port stalled", level_end));
+      if (latency_before != latency_after) begin
+        $display("rising ring: access latency moved from %0d to %0d at phase %0d, trying another phase", latency_before, latency_after, phase);
+        continue;
+      end
+      edge_read = raised_read + latency_before;
+      edge_write = raised_write + latency_before;
+      $display("rising ring: LEVEL %h at edge %0d, PEAK read at edge %0d, written at edge %0d, fail to level %0d edges",
+               level_one, edge_one, edge_read, edge_write, delay);
+      level_delay = delay;
+
+      if (level_one[25:16] != DRAIN_FULL) fail($sformatf("rising ring: LEVEL %h with the port stalled", level_one));
+      if (level_after !== level_word(DRAIN_FULL, ring_one + edge_write - edge_one))
+        fail($sformatf("rising ring: LEVEL %h after the write, expected the ring to stop at %0d", level_after, ring_one + edge_write - edge_one));
+
+      // reads return the peak before their edge, which is one record below that edge's level
+      if (peak_rising !== level_word(DRAIN_FULL, ring_one + edge_read - 1 - edge_one))
+        fail($sformatf("rising ring: PEAK read %h at edge %0d, expected %h", peak_rising, edge_read, level_word(DRAIN_FULL, ring_one + edge_read - 1 - edge_one)));
+      if (old_peak !== level_word(DRAIN_FULL, ring_one + edge_write - 1 - edge_one))
+        fail($sformatf("rising ring: PEAK write returned %h, expected %h", old_peak, level_word(DRAIN_FULL, ring_one + edge_write - 1 - edge_one)));
+      if (peak_after !== level_after)
+        fail($sformatf("rising ring: PEAK reads %h after a write at a new peak, expected %h", peak_after, level_after));
+      return;
+    end
+    fail("rising ring: no clk_reg phase gave a steady access latency");
+  endtask
+
+  // A lone fail at site 15 puts one record in an empty ring at the access edge of a PEAK
+  // write, while the drain FIFO empties below the peak that an earlier write left.
+  task automatic peak_write_first_record();
+    for (int phase = 0; phase < 5; phase++) begin
+      int first, latency_before, latency_after, unused, fifo_write;
+      int raised_zero, raised_one, raised_write, raised_check;
+      int edge_zero, edge_one, edge_write, edge_check;
+      logic [31:0] restarted, level_zero, level_one, old_peak, peak_after, level_check, returned;
+      bit aborted;
+
+      if (level_delay < 0) fail("first record: no fail-to-level delay measured");
+
+      // drain FIFO about 300 records, ring empty, port ready
+      wait_drained();
+      ready_mode = READY_LOW;
+      set_traffic(TRAFFIC_EVERY, 16'h0c30, unused);
+      cap_cycles(75);
+      traffic_off();
+      cap_cycles(340);
+      ready_mode = READY_HIGH;
+
+      reference_on(first);
+      cap_cycles(4);
+      calibrate(phase, latency_before);
+      traffic_off();
+      cap_cycles(40);
+      reg_transfer(ADDR_PEAK, 1'b1, 32'h0, returned, aborted);
+      reg_read(ADDR_PEAK, restarted);
+      if (aborted || restarted[11:0] != 0) fail($sformatf("first record: PEAK %h after a write with the ring empty", restarted));
+
+      phase_access(ADDR_LEVEL, 1'b0, '0, phase, level_zero, raised_zero);
+      phase_access(ADDR_LEVEL, 1'b0, '0, phase, level_one, raised_one);
+      phase_access(ADDR_PEAK, 1'b1, 32'h5555_aaaa, phase, old_peak, raised_write, latency_before - level_delay - 1, 1);
+      reg_read(ADDR_PEAK, peak_after);
+      phase_access(ADDR_LEVEL, 1'b0, '0, phase, level_check, raised_check, latency_before - level_delay - 1, 1);
+
+      cap_cycles(20);
+      reference_on(first);
+      cap_cycles(4);
+      calibrate(phase, latency_after);
+      traffic_off();
+      if (latency_before != latency_after) begin
+        $display("first record: access latency moved from %0d to %0d at phase %0d, trying another phase", latency_before, latency_after, phase);
+        continue;
+      end
+      edge_zero = raised_zero + latency_before;
+      edge_one = raised_one + latency_before;
+      edge_write = raised_write + latency_before;
+      edge_check = raised_check + latency_before;
+      if ((edge_one - edge_zero) % 2 != 0 || (edge_write - edge_one) % 2 != 0) begin
+        $display("first record: accesses at edges %0d, %0d and %0d are not an even number apart, trying another phase", edge_zero, edge_one, edge_write);
+        continue;
+      end
+      $display("first record: LEVEL %h at edge %0d and %h at edge %0d, PEAK written at edge %0d", level_zero, edge_zero, level_one, edge_one, edge_write);
+
+      if (level_zero[11:0] != 0 || level_one[11:0] != 0 || 2 * (level_zero[25:16] - level_one[25:16]) != edge_one - edge_zero)
+        fail($sformatf("first record: LEVEL %h then %h in %0d edges, expected an empty ring and a steady drain", level_zero, level_one, edge_one - edge_zero));
+      if (level_check[11:0] != 1) fail($sformatf("first record: LEVEL %h at edge %0d, the first that counts a lone record", level_check, edge_check));
+
+      // The record's move into the drain FIFO may add one to the FIFO's level after the write.
+      fifo_write = int'(level_one[25:16]) - (edge_write - edge_one) / 2;
+      if (old_peak !== restarted) fail($sformatf("first record: PEAK write returned %h, expected %h", old_peak, restarted));
+      if (peak_after[11:0] != 1 || peak_after[25:16] < fifo_write || peak_after[25:16] > fifo_write + 1 || (peak_after & 32'hfc00_f000) != 0)
+        fail($sformatf("first record: PEAK reads %h, expected ring 1 and drain FIFO %0d or %0d", peak_after, fifo_write, fifo_write + 1));
+      return;
+    end
+    fail("first record: no clk_reg phase gave a steady access latency");
+  endtask
+
+  task automatic test_peak();
+    logic [31:0] value;
+    logic [31:0] held;
+    logic [31:0] returned;
+    bit aborted;
+    int ring_start;
+    int unused;
+
+    reg_expect(ADDR_PEAK, 0, "PEAK after reset");
+
+    // Burst with the port stalled. Eight sites write every bank in every cycle and hold
+    // the drain back, so four sites follow them until the drain FIFO is full as well.
+    ready_mode = READY_LOW;
+    cap_cycles(4);
+    set_traffic(TRAFFIC_EVERY, 16'h5a5a, unused);
+    cap_cycles(300);
+    set_traffic(TRAFFIC_EVERY, 16'h0303, unused);
+    cap_cycles(600);
+    traffic_off();
+    cap_cycles(40);
+    reg_expect(ADDR_LEVEL, level_word(DRAIN_FULL, RING_FULL), "ring and drain FIFO full");
+    reg_expect(ADDR_PEAK, level_word(DRAIN_FULL, RING_FULL), "ring and drain FIFO full");
+
+    // write while the ring drains
+    ready_mode = READY_HIGH;
+    peak_write_draining("draining ring", 1'b1, 32'hffff_ffff, level_word(DRAIN_FULL, RING_FULL));
+
+    // port stalled again with the ring part full, then a write of both levels as they stand
+    do begin
+      cap_cycles(64);
+      reg_read(ADDR_LEVEL, value);
+    end while (value[11:0] > 700);
+    ready_mode = READY_LOW;
+    cap_cycles(30);
+    reg_read(ADDR_LEVEL, value);
+    if (value[25:16] != DRAIN_FULL) fail($sformatf("LEVEL %h with the port stalled", value));
+    reg_read(ADDR_PEAK, held);
+    reg_transfer(ADDR_PEAK, 1'b1, 32'h0, returned, aborted);
+    if (aborted || returned !== held) fail($sformatf("PEAK write with the ring held returned %h, expected %h", returned, held));
+    reg_expect(ADDR_PEAK, value, "write with the ring held");
+    ring_start = int'(value[11:0]);
+
+    // write at the edge of a new ring peak
+    peak_write_rising(32'h1234_5678, ring_start);
+
+    // write while the drain FIFO empties behind an empty ring
+    ready_mode = READY_HIGH;
+    do begin
+      cap_cycles(64);
+      reg_read(ADDR_LEVEL, value);
+    end while (value[11:0] != 0);
+    peak_write_draining("draining FIFO", 1'b0, 32'h0000_0800, level_word(DRAIN_FULL, ring_start));
+
+    // write at the edge of a new ring peak with the drain FIFO below its own
+    peak_write_first_record();
+    wait_drained();
+    check_counts("peak");
+
+    // rst_cap_n in traffic, with a read held over it
+    ready_mode = READY_LOW;
+    traffic_max_sites = 8;
+    set_traffic(TRAFFIC_RANDOM, '0, unused);
+    cap_cycles(600);
+    reg_read(ADDR_PEAK, value);
+    if (value[11:0] == 0 || value[25:16] != DRAIN_FULL) fail($sformatf("PEAK %h before rst_cap_n", value));
+    fork
+      begin
+        cap_reset(16, 2.0);
+        traffic_off();
+      end
+      begin
+        cap_cycles(4);
+        reg_read(ADDR_PEAK, held);
+      end
+    join
+    if (held !== 0) fail($sformatf("PEAK read held over rst_cap_n returned %h", held));
+    reg_expect(ADDR_PEAK, 0, "first access after rst_cap_n");
+    reg_expect(ADDR_LEVEL, 0, "first access after rst_cap_n");
+    wait_drained();
+    check_counts("peak after rst_cap_n");
+  endtask
+
   // main
 
   initial begin
@@ -1408,6 +1737,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("cycles=%d", workload_cycles)) workload_cycles = 24000;
+    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
     if (!$value$plusargs("period_ns=%f", requested)) requested = 8.333;
     random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
     if (random_state == 0) random_state = 1;
@@ -1430,16 +1760,17 @@
     start_block();
     case (test_name)
       "workload": test_workload();
-      "bursts_small": run_cases("tests/cases/bursts_small.hex", READY_HIGH);
-      "bursts_large": run_cases("tests/cases/bursts_large.hex", READY_HIGH);
+      "bursts_small": run_cases({cases_folder, "/bursts_small.hex"}, READY_HIGH);
+      "bursts_large": run_cases({cases_folder, "/bursts_large.hex"}, READY_HIGH);
       "single_site": test_single_site();
       "overflow": test_overflow();
-      "ready_random": run_cases("tests/cases/ready_random.hex", READY_RANDOM);
+      "ready_random": run_cases({cases_folder, "/ready_random.hex"}, READY_RANDOM);
       "registers": test_registers();
       "reset_drn": test_reset_drn();
       "reset_alone": test_reset_alone();
       "reset_min": test_reset_min();
       "reset_transfer": test_reset_transfer();
+      "peak": test_peak();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d clk_cap cycles, %0d records delivered", test_name, cycle, delivered_total);
--- a/model/fca_ref.py
+++ b/model/fca_ref.py
@@ -15,7 +15,7 @@
 RING_SLOTS = 2048
 DRAIN_LOW_MARK = 32
 COUNT_MAX = 0xFFFF
-BLOCK_ID = 0x46430001
+BLOCK_ID = 0x46430002
 GENERATOR = "python3 model/fca_ref.py --write tests/cases"
 
 
@@ -47,6 +47,7 @@
 ADDR_STOP = 0x01
 ADDR_CLEAR = 0x02
 ADDR_LEVEL = 0x03
+ADDR_PEAK = 0x04
 ADDR_QUOTA = 0x10
 ADDR_COUNT = 0x20
 ADDR_LOST = 0x30
@@ -86,10 +87,11 @@
     step(e) models edge e: register writes first, then the pops of the grants
     made in cycle e-2, then the fails sampled at edge e-1, then the grant of
     cycle e. level_high(e) says whether the drain FIFO holds DRAIN_LOW_MARK
-    records or more in cycle e, which the specification leaves to the drain.
+    records or more in cycle e, which the specification leaves to the drain,
+    and drain_level(e) gives the drain FIFO level in cycle e.
     """
 
-    def __init__(self, depth, level_high=None, two_epochs=True, drained=None, pointer=0):
+    def __init__(self, depth, level_high=None, two_epochs=True, drained=None, pointer=0, drain_level=None):
         self.depth = depth
         self.sites = [Site(s, depth) for s in range(SITES)]
         self.epochs = []
@@ -97,7 +99,11 @@
         self.two_epochs = two_epochs
         self.level_high = level_high or (lambda edge: False)
         self.drained = drained or (lambda edge, written: 0)
+        self.drain_level = drain_level or (lambda edge: 0)
         self.write_count = 0
+        self.ring_peak = 0
+        self.drain_peak = 0
+        self.reads = []
         self.pops = {}
         self.sequence = []
         self.grants_per_cycle = []
@@ -115,13 +121,18 @@
                     site.lost = 0
                     site.stop = False
 
+    def ring_level(self):
+        return (self.write_count - self.drained(self.edge, self.write_count)) & 0xFFF
+
     def read_register(self, address):
         if address == ADDR_ID:
             return BLOCK_ID
         if address == ADDR_STOP:
             return sum(1 << s.number for s in self.sites if s.stop)
         if address == ADDR_LEVEL:
-            return (self.write_count - self.drained(self.edge, self.write_count)) & 0xFFF
+            return ((self.drain_level(self.edge) & 0x3FF) << 16) | self.ring_level()
+        if address == ADDR_PEAK:
+            return (self.drain_peak << 16) | self.ring_peak
         if ADDR_QUOTA <= address < ADDR_QUOTA + SITES:
             return self.sites[address - ADDR_QUOTA].quota
         if ADDR_COUNT <= address < ADDR_COUNT + SITES:
@@ -132,7 +143,18 @@
 
     # one edge
 
-    def step(self, sampled, next_sampled, writes=()):
+    # A read at an edge returns the registers before it, and PEAK takes the
+    # levels of that edge, so both are taken before anything else moves.
+    def step(self, sampled, next_sampled, writes=(), reads=()):
+        self.reads = [self.read_register(address) for address in reads]
+        level = self.read_register(ADDR_LEVEL)
+        ring, drain = level & 0xFFF, level >> 16
+        if any(address == ADDR_PEAK for address, _ in writes):
+            self.ring_peak, self.drain_peak = ring, drain
+        else:
+            self.ring_peak = max(self.ring_peak, ring)
+            self.drain_peak = max(self.drain_peak, drain)
+
         self.edge += 1
         edge = self.edge
 
@@ -459,6 +481,51 @@
            (0x89ABCDEF, 0x123456, 9, 0xA))
     expect("Gray round trip", all(from_gray(to_gray(v)) == v for v in (0, 1, 2, 0x7FFFFFFF, 0xFFFFFFFF)), True)
     expect("ID after reset", register_reset_value(ADDR_ID), BLOCK_ID)
+    expect("PEAK after reset, and written data not kept",
+           (register_reset_value(ADDR_PEAK), register_write_mask(ADDR_PEAK)), (0, 0))
+
+    # PEAK over a burst of 160 records that drains one record every two cycles
+    # from cycle 60 on, with a drain FIFO level that climbs to 40 and falls.
+    def peak_model():
+        return Capture(2, drained=lambda cycle, written: min(written, max(0, (cycle - 60) // 2)),
+                       drain_level=lambda cycle: max(0, 40 - abs(cycle - 70)))
+
+    def run_edges(model, edges, pattern=(), writes=None, reads=None):
+        levels, seen = [], {}
+        padded = list(pattern) + [0, 0]
+        for index in range(edges):
+            sampled = padded[index] if index < len(padded) else 0
+            following = padded[index + 1] if index + 1 < len(padded) else 0
+            levels.append(model.read_register(ADDR_LEVEL))
+            edge = model.edge + 1
+            model.step(sampled, following, writes=(writes or {}).get(edge, ()), reads=(reads or {}).get(edge, ()))
+            if model.reads:
+                seen[edge] = model.reads
+        return levels, seen
+
+    burst = every_vector(range(8), 20)
+    model = peak_model()
+    levels, _ = run_edges(model, 200, burst)
+    ring_levels = [v & 0xFFF for v in levels]
+    expect("ring peak of a burst", model.read_register(ADDR_PEAK) & 0xFFF, max(ring_levels))
+    expect("ring peak is the burst", max(ring_levels), 160)
+    expect("drain FIFO peak", model.read_register(ADDR_PEAK) >> 16, 40)
+
+    model = peak_model()
+    levels, seen = run_edges(model, 200, burst, writes={100: [(ADDR_PEAK, 0xFFFFFFFF)]}, reads={100: [ADDR_PEAK]})
+    expect("write returns the peak before its edge", seen[100][0], (40 << 16) | 160)
+    expect("write in mid-drain restarts both fields at its edge", model.read_register(ADDR_PEAK), levels[99])
+    expect("ring level at the write", levels[99] & 0xFFF, 141)
+
+    model = peak_model()
+    levels, seen = run_edges(model, 30, burst, writes={8: [(ADDR_PEAK, 0)]}, reads={9: [ADDR_PEAK], 12: [ADDR_PEAK]})
+    expect("ring level is a new peak at the write", (levels[7] & 0xFFF) > max(v & 0xFFF for v in levels[:7]), True)
+    expect("write at a new peak holds that edge's level", seen[9][0] & 0xFFF, levels[7] & 0xFFF)
+    expect("read at an update edge returns the old peak", seen[12][0] & 0xFFF, levels[10] & 0xFFF)
+
+    model = peak_model()
+    run_edges(model, 90, burst, writes={86: [(ADDR_PEAK, 0)]})
+    expect("write below both old peaks", model.read_register(ADDR_PEAK), (25 << 16) | 148)
 
     # A wrong expectation must be reported, or the checks above prove nothing.
     planted = run_pattern(every_vector([5], 100), 2)
--- a/design.json
+++ b/design.json
@@ -37,7 +37,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=bursts_small", "+test=bursts_large", "+test=single_site",
                   "+test=overflow", "+test=ready_random +seed=3", "+test=registers", "+test=reset_drn +seed=5",
-                  "+test=reset_alone +seed=7", "+test=reset_min +seed=11", "+test=reset_transfer +seed=13"]
+                  "+test=reset_alone +seed=7", "+test=reset_min +seed=11", "+test=reset_transfer +seed=13",
+                  "+test=peak"]
   },
   "spec": "doc/plan.rst",
   "model": "model/fca_ref.py",
