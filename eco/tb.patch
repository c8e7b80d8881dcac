--- a/tb/hga_tile_tb.sv
+++ b/tb/hga_tile_tb.sv
@@ -25,6 +25,8 @@
   localparam logic [11:0] ADDR_CYCLES = 12'h044;
   localparam logic [11:0] ADDR_CONFLICTS = 12'h048;
   localparam logic [11:0] ADDR_MAX_LATENCY = 12'h04C;
+  localparam logic [11:0] ADDR_FILL_WAITS = 12'h054;
+  localparam logic [11:0] ADDR_RESULT_WAITS = 12'h058;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -363,9 +365,12 @@
 
   // Result back-pressure
   int stretch_left = 0;
+  bit result_hold = 1'b0;
 
   always @(posedge core_clk) begin
-    if (stretch_left > 0) begin
+    if (result_hold) begin
+      res_ready <= 1'b0;
+    end else if (stretch_left > 0) begin
       stretch_left <= stretch_left - 1;
     end else if (long_stalls) begin
       if (res_ready) begin
@@ -396,6 +401,117 @@
       fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
   end
 
+  // Wait counters as the ports show them
+  // Core edges are numbered as core_cycle counts them. Every edge is judged on the values it
+  // samples, and the counts held after each edge are what FILL_WAITS and RESULT_WAITS must hold.
+  logic [31:0] fill_waits = '0;
+  logic [31:0] result_waits = '0;
+  logic [31:0] fill_waits_earlier = '0;
+  logic [31:0] result_waits_earlier = '0;
+  bit fill_restart_phase = 1'b1;
+
+  // Bus requests in flight, for the write that a response ends and the latency of each read
+  logic [11:0] write_addresses [$];
+  logic [35:0] write_payloads [$];
+  int read_accepts [$];
+
+  // Counts that the last read must return, and its edges
+  logic [31:0] read_fill_waits = '0;
+  logic [31:0] read_result_waits = '0;
+  logic [31:0] read_fill_live = '0;
+  logic [31:0] read_result_live = '0;
+  int read_edge = 0;
+  int read_latency = 0;
+
+  // Result wait of the edge at which the last CONTROL[0] clear acted
+  bit clear_lost_result = 1'b0;
+
+  // cfg_clk as it stood after the last core edge, so that a core edge knows whether cfg_clk
+  // rises with it
+  bit cfg_high = 1'b0;
+  int last_cfg_edge = 0;
+  bit rvalid_before = 1'b0;
+  bit bvalid_before = 1'b0;
+
+  always @(negedge core_clk)
+    cfg_high <= cfg_clk;
+
+  always @(posedge core_clk) begin
+    int edge_now;
+    bit fill_wait;
+    bit result_wait;
+    bit clear;
+    logic [11:0] address;
+    logic [35:0] payload;
+
+    edge_now = core_cycle + 1;
+    clear = 1'b0;
+
+    // Bus handshakes on cfg edges, all dropped by the cfg logic reset
+    if (!cfg_high) begin
+      last_cfg_edge = edge_now;
+      if (!cfg_reset_history[2]) begin
+        write_addresses.delete();
+        write_payloads.delete();
+        read_accepts.delete();
+      end else begin
+        if (axil_awvalid && axil_awready === 1'b1)
+          write_addresses.push_back(axil_awaddr);
+        if (axil_wvalid && axil_wready === 1'b1)
+          write_payloads.push_back({axil_wstrb, axil_wdata});
+        if (axil_arvalid && axil_arready === 1'b1)
+          read_accepts.push_back(edge_now);
+      end
+    end
+
+    // Read data are taken at the edge before this one, from the counts of the cycles before
+    // it, and read as 0 while that edge has the core logic in reset
+    if (axil_rvalid === 1'b1 && !rvalid_before) begin
+      read_edge = edge_now - 1;
+      read_latency = read_accepts.size() > 0 ? read_edge - read_accepts.pop_front() : 0;
+      read_fill_live = fill_waits_earlier;
+      read_result_live = result_waits_earlier;
+      read_fill_waits = core_reset_history[3] ? fill_waits_earlier : '0;
+      read_result_waits = core_reset_history[3] ? result_waits_earlier : '0;
+    end
+
+    // A write response raised at the edge before this one clears at this edge
+    if (axil_bvalid === 1'b1 && !bvalid_before && write_addresses.size() > 0 && write_payloads.size() > 0) begin
+      address = write_addresses.pop_front();
+      payload = write_payloads.pop_front();
+      clear = address == ADDR_CONTROL && payload[32] && payload[0];
+    end
+
+    // Events of the cycle that this edge ends
+    fill_wait = !fill_restart_phase && fill_ready === 1'b1 && !fill_valid;
+    result_wait = res_valid === 1'b1 && !res_ready;
+    fill_waits_earlier = fill_waits;
+    result_waits_earlier = result_waits;
+    if (!core_reset_history[2]) begin
+      fill_waits = '0;
+      result_waits = '0;
+      fill_restart_phase = 1'b1;
+    end else if (clear) begin
+      clear_lost_result = result_wait;
+      fill_waits = '0;
+      result_waits = '0;
+    end else begin
+      fill_waits = fill_waits + 32'(fill_wait);
+      result_waits = result_waits + 32'(result_wait);
+    end
+
+    // The marker beat ends the restart phase, so waits count from the next cycle on
+    if (core_reset_history[2] && fill_restart_phase && fill_valid && fill_ready === 1'b1 && fill_restart)
+      fill_restart_phase = 1'b0;
+
+    rvalid_before = axil_rvalid === 1'b1;
+    bvalid_before = axil_bvalid === 1'b1;
+  end
+
+  function automatic bit cfg_edge_at(int core_edge);
+    return (core_edge - last_cfg_edge) % 2 == 0;
+  endfunction
+
   // Task and fill streams
   int tasks_sent = 0;
   int fill_sent = 0;
@@ -665,7 +781,9 @@
     cfg_rst_n = 1'b1;
     cfg_cycles(3);
     expect_register(ADDR_STATUS, STATUS_RESTART, "STATUS after power-on reset");
+    expect_waits("in the restart phase after power-on");
     send_restart();
+    expect_waits("after the restart markers");
   endtask
 
   // RESTART descriptor and marker beat, with random bits wherever the tile must ignore them
@@ -729,6 +847,8 @@
     logic [31:0] cycles;
     logic [31:0] conflicts;
     logic [31:0] latency;
+    logic [31:0] fill_waits_read;
+    logic [31:0] result_waits_read;
     int run_cycles;
 
     wait_idle();
@@ -738,13 +858,21 @@
     read_register(ADDR_CYCLES, cycles);
     read_register(ADDR_CONFLICTS, conflicts);
     read_register(ADDR_MAX_LATENCY, latency);
+    read_register(ADDR_FILL_WAITS, fill_waits_read);
+    check_wait_read(ADDR_FILL_WAITS, fill_waits_read, "at the end");
+    read_register(ADDR_RESULT_WAITS, result_waits_read);
+    check_wait_read(ADDR_RESULT_WAITS, result_waits_read, "at the end");
     run_cycles = core_cycle;
     end_conflicts = int'(conflicts);
     $display("counters: %0d neighbors, %0d busy cycles, %0d conflict cycles, latency %0d",
              neighbors, cycles, conflicts, latency);
+    $display("wait counters: %0d fill, %0d result in %0d cycles", fill_waits_read, result_waits_read, run_cycles);
     if (cycles > run_cycles || neighbors > cycles || conflicts > cycles)
       fail($sformatf("counters out of range: %0d neighbors, %0d busy cycles, %0d conflict cycles in %0d cycles",
                      neighbors, cycles, conflicts, run_cycles));
+    if (fill_waits_read > run_cycles || result_waits_read > run_cycles)
+      fail($sformatf("wait counters out of range: %0d fill and %0d result waits in %0d cycles", fill_waits_read,
+                     result_waits_read, run_cycles));
     if (counters_exact) begin
       if (neighbors != vertex_entries(first, last))
         fail($sformatf("NEIGHBORS expected %0d got %0d", vertex_entries(first, last), neighbors));
@@ -765,6 +893,117 @@
     expect_register(ADDR_CYCLES, 32'h0, "CYCLES after CONTROL clear");
     expect_register(ADDR_CONFLICTS, 32'h0, "CONFLICTS after CONTROL clear");
     expect_register(ADDR_MAX_LATENCY, 32'h0, "MAX_LATENCY after CONTROL clear");
+    expect_waits("after CONTROL clear");
+  endtask
+
+  // Wait counters, each read against the count of the edge at which its data were taken
+  task automatic check_wait_read(logic [11:0] address, logic [31:0] data, string what);
+    logic [31:0] expected;
+    expected = address == ADDR_FILL_WAITS ? read_fill_waits : read_result_waits;
+    if (data !== expected)
+      fail($sformatf("%s: %s expected %0d got %0d (data taken at core edge %0d)", what,
+                     address == ADDR_FILL_WAITS ? "FILL_WAITS" : "RESULT_WAITS", expected, data, read_edge));
+  endtask
+
+  task automatic expect_waits(string what);
+    logic [31:0] fill;
+    logic [31:0] result;
+    read_register(ADDR_FILL_WAITS, fill);
+    check_wait_read(ADDR_FILL_WAITS, fill, what);
+    read_register(ADDR_RESULT_WAITS, result);
+    check_wait_read(ADDR_RESULT_WAITS, result, what);
+    $display("waits %s: %0d fill, %0d result", what, fill, result);
+  endtask
+
+  // Read whose data the tile is to take at core edge target, presented as early as the
+  // latency of the last read asks
+  task automatic read_at_edge(logic [11:0] address, int target, output logic [31:0] data);
+    int accept;
+    accept = target - read_latency;
+    while (core_cycle < accept - 1)
+      core_cycles(1);
+    read_register(address, data);
+  endtask
+
+  // Stream progress when the last core reset was asserted
+  int fill_at_reset;
+  int rows_at_reset;
+
+  // Core reset with a read aimed at edge k+3, the first edge at which the counters read as
+  // reset. At that edge the counters still hold the counts of the cycles before the reset, so
+  // only the read mask can return 0.
+  task automatic core_reset_with_read(logic [11:0] address);
+    logic [31:0] data;
+    int entry;
+
+    entry = core_cycle + 1;
+    if (!cfg_edge_at(entry + 3))
+      entry++;
+    while (entry + 3 - read_latency <= core_cycle)
+      entry += 2;
+    fork
+      begin
+        while (core_cycle < entry - 1)
+          core_cycles(1);
+        core_rst_n = 1'b0;
+        fill_at_reset = fill_sent;
+        rows_at_reset = rows_received;
+      end
+      read_at_edge(address, entry + 3, data);
+    join
+    check_wait_read(address, data, "read as the core reset acts");
+    $display("read of 0x%03h taken at edge k+%0d of a core reset: %0d, with %0d fill and %0d result waits before it",
+             address, read_edge - entry, data, read_fill_live, read_result_live);
+  endtask
+
+  // Core reset release with a read aimed at edge m+3, the first edge at which the counters read
+  // live again
+  task automatic release_core_reset_with_read(logic [11:0] address);
+    logic [31:0] data;
+    int exit_edge;
+
+    if (!cfg_edge_at(core_cycle + 4))
+      core_cycles(1);
+    exit_edge = core_cycle + 1;
+    fork
+      release_core_reset();
+      read_at_edge(address, exit_edge + 3, data);
+    join
+    check_wait_read(address, data, "read as the core reset ends");
+    $display("read of 0x%03h taken at edge m+%0d after a core reset: %0d", address, read_edge - exit_edge, data);
+  endtask
+
+  // CONTROL clear while a result row is held back, so that the edge at which the clear acts
+  // ends a cycle with a result wait. That wait is lost and the ones after it count.
+  task automatic clear_in_traffic(part_t part);
+    int waited = 0;
+
+    while (rows_received < part.first_row + 1)
+      core_cycles(1);
+    if (rows_received >= part.first_row + part.rows - 1)
+      fail("testbench: too few result rows left for a clear under back-pressure");
+    result_hold = 1'b1;
+    while (res_valid !== 1'b1) begin
+      core_cycles(1);
+      if (++waited > STALL_LIMIT)
+        fail("testbench: no result row to hold back");
+    end
+    core_cycles(4);
+    write_register(ADDR_CONTROL, 32'h1);
+    if (!clear_lost_result)
+      fail("testbench: the clear's edge had no result wait");
+    expect_waits("after a clear with a result row held back");
+    result_hold = 1'b0;
+  endtask
+
+  // Wait counters read while rows flow, so that reads meet edges that count
+  task automatic read_waits_in_traffic(part_t part);
+    while (rows_received < part.first_row + 1)
+      core_cycles(1);
+    while (rows_received < part.first_row + part.rows - 2) begin
+      expect_waits("in traffic");
+      core_cycles(40 + int'(draw(STREAM_AXI) % 80));
+    end
   endtask
 
   // Throughput figures
@@ -807,8 +1046,8 @@
   task automatic check_id();
     logic [31:0] id;
     read_register(ADDR_ID, id);
-    if (id[31:8] != 24'h4847_01 || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
-      fail($sformatf("ID expected 0x484701 with 16 or 32 lanes, got 0x%08h", id));
+    if (id[31:8] != 24'h4847_02 || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
+      fail($sformatf("ID expected 0x484702 with 16 or 32 lanes, got 0x%08h", id));
   endtask
 
   // Three reads sent back to back while the first read data is held back
@@ -875,6 +1114,11 @@
       fail($sformatf("unmapped read returned 0x%08h", data));
     read_register(12'h030, data, SLVERR);
     read_register(12'h050, data, SLVERR);
+    read_register(12'h05C, data, SLVERR);
+    read_register(12'h056, data, SLVERR);
+    if (data !== 0)
+      fail($sformatf("misaligned read in RESULT_WAITS returned 0x%08h", data));
+    read_register(12'h800, data, SLVERR);
     read_register(12'hFFC, data, SLVERR);
     expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after unmapped reads");
     write_register(ADDR_ERROR, AXI_ERROR, 4'b0001);
@@ -885,6 +1129,8 @@
     write_register(12'h023, 32'h1234_5678, 4'hF, SLVERR);
     write_register(12'h034, 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_register(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_register(12'h050, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_register(12'h055, 32'hFFFF_FFFF, 4'hF, SLVERR);
     expect_settings("after misaligned and unmapped writes");
     expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after bad writes");
 
@@ -908,12 +1154,17 @@
     read_register(ADDR_MAX_LATENCY, previous);
     write_register(ADDR_MAX_LATENCY, ~previous);
     expect_register(ADDR_MAX_LATENCY, previous, "MAX_LATENCY after a write");
+    expect_waits("before writes to the wait counters");
+    write_register(ADDR_FILL_WAITS, ~read_fill_waits);
+    write_register(ADDR_RESULT_WAITS, ~read_result_waits);
+    expect_waits("after writes to the wait counters");
     expect_register(ADDR_ERROR, expected_error, "ERROR after writes to read-only registers");
 
     // CONTROL needs its low byte strobe
     read_register(ADDR_NEIGHBORS, previous);
     write_register(ADDR_CONTROL, 32'h1, 4'b1110);
     expect_register(ADDR_NEIGHBORS, previous, "NEIGHBORS after CONTROL without its byte strobe");
+    expect_waits("after CONTROL without its byte strobe");
 
     // Byte strobes and field widths
     write_register(ADDR_SLOPE, 32'h1234_5678, 4'b0001);
@@ -1013,7 +1264,11 @@
 
     case (test_name)
       "workload", "skewed": begin
-        run_traffic(main_part);
+        fork
+          run_traffic(main_part);
+          if (test_name == "workload")
+            read_waits_in_traffic(main_part);
+        join
         check_end_state(main_part.error, main_part.error == 0, 0, task_count);
         report_figures(test_name == "workload" ? "" : "skewed_");
         check_id();
@@ -1026,7 +1281,11 @@
         check_counter_clear();
       end
       "project", "halfswap", "edges", "shadow", "stalls": begin
-        run_traffic(main_part);
+        fork
+          run_traffic(main_part);
+          if (test_name == "stalls")
+            read_waits_in_traffic(main_part);
+        join
         check_end_state(main_part.error, main_part.error == 0, 0, task_count);
         check_counter_clear();
       end
@@ -1036,7 +1295,10 @@
         write_register(ADDR_ERROR, main_part.error);
         expect_register(ADDR_ERROR, 32'h0, "ERROR cleared between the parts");
         check_counter_clear();
-        run_traffic(after_part);
+        fork
+          run_traffic(after_part);
+          clear_in_traffic(after_part);
+        join
         check_end_state(after_part.error, 1'b0, after_part.first_task, task_count);
         check_counter_clear();
       end
@@ -1090,10 +1352,10 @@
         fill_hold_rows = 0;
         while (fill_sent < cut + 2)
           core_cycles(1);
-        core_rst_n = 1'b0;
-        $display("core reset with %0d of %0d fill rows and %0d of %0d result rows taken", fill_sent,
-                 main_part.fill, rows_received, main_part.rows);
-        if (rows_received >= main_part.rows)
+        core_reset_with_read(ADDR_FILL_WAITS);
+        $display("core reset with %0d of %0d fill rows and %0d of %0d result rows taken", fill_at_reset,
+                 main_part.fill, rows_at_reset, main_part.rows);
+        if (rows_at_reset >= main_part.rows)
           fail("testbench: the last vertex finished before the core reset");
 
         // Core registers read their reset values, the register file keeps its settings
@@ -1105,6 +1367,7 @@
         expect_register(ADDR_CYCLES, 32'h0, "CYCLES in core reset");
         expect_register(ADDR_MAX_LATENCY, 32'h0, "MAX_LATENCY in core reset");
         expect_register(ADDR_ERROR, 32'h0, "ERROR in core reset");
+        expect_waits("in core reset");
         expect_settings("register file in core reset");
         if (fill_valid !== 1'b1 || fill_sent >= main_part.fill)
           fail("testbench: no row of the cut load left to send through the reset");
@@ -1115,7 +1378,8 @@
         task_valid = 1'b1;
         task_data = task_words[after_part.first_task];
         rows_expected = after_part.first_row + after_part.rows;
-        release_core_reset();
+        release_core_reset_with_read(ADDR_RESULT_WAITS);
+        expect_waits("after core reset");
         send_tasks(after_part.first_task + 1, after_part.first_task + after_part.tasks);
       end
     join
@@ -1154,7 +1418,7 @@
       send_fill(stale_part.first_fill, stale_part.first_fill + 3);
     join
     expect_register(ADDR_STATUS, STATUS_BUSY | STATUS_LOAD_OPEN, "STATUS with load A open and B waiting");
-    core_rst_n = 1'b0;
+    core_reset_with_read(ADDR_RESULT_WAITS);
     $display("second core reset with loads A and B taken and three rows of A written");
 
     // D waits in the router until the tile leaves reset
@@ -1165,19 +1429,21 @@
       send_fill(stale_part.first_fill + 3, marker);
       begin
         cfg_cycles(2);
-        release_core_reset();
+        release_core_reset_with_read(ADDR_FILL_WAITS);
         send_tasks(stale_part.first_task + 3, restart);
       end
     join
     core_cycles(4);
     expect_register(ADDR_STATUS, STATUS_RESTART, "STATUS with the stale traffic dropped");
     expect_register(ADDR_ERROR, 32'h0, "ERROR with the stale traffic dropped");
+    expect_waits("with the stale traffic dropped");
 
     // C issues before the fill marker and waits for its rows
     send_tasks(restart, restart + 2);
     core_cycles(4);
     expect_register(ADDR_STATUS, STATUS_RESTART | STATUS_LOAD_OPEN | STATUS_BUSY,
                     "STATUS with C open before the fill marker");
+    expect_waits("with C open before the fill marker");
 
     fork
       send_tasks(restart + 2, stale_part.first_task + stale_part.tasks);
@@ -1200,6 +1466,10 @@
     read_register(12'h050, data, SLVERR);
     expect_register(ADDR_ERROR, AXI_ERROR, "ERROR after an unmapped read");
 
+    // One clear before the cfg reset, which must neither repeat nor undo it
+    write_register(ADDR_CONTROL, 32'h1);
+    expect_waits("after a clear before the cfg reset");
+
     // Open a read with its data held back and a write address without data
     axil_arvalid = 1'b1;
     axil_araddr = ADDR_SLOPE;
@@ -1265,6 +1535,7 @@
         model_reset();
         expect_settings("register file after cfg reset");
         expect_register(ADDR_ERROR, 32'h0, "ERROR after cfg reset");
+        expect_waits("after cfg reset");
         check_id();
 
         // The write address open before the reset must be gone, so this data goes to BETA0 only
