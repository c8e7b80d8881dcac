--- a/tb/hga_tile_tb.sv
+++ b/tb/hga_tile_tb.sv
@@ -37,6 +37,8 @@
   localparam logic [31:0] STATUS_LOAD_OPEN = 32'h2;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
   localparam logic [31:0] STATUS_RESTART = 32'h8;
+  localparam logic [31:0] STATUS_RESULT_VALID = 32'h10;
+  localparam logic [23:0] ID_VERSION = 24'h4847_03;
 
   localparam int GATHER_LATENCY = 4;
   localparam logic [63:0] EMPTY_VERTEX = 64'h4000_0000_0000_0000;
@@ -104,7 +106,9 @@
   hga_tile dut (.*);
 
   // Run options
+  // A result test named by +then= runs after the main test, on the same tile.
   string test_name = "workload";
+  string then_name = "";
   int unsigned seed = 1;
   real period_ns = 0.943;
 
@@ -364,12 +368,20 @@
   end
 
   // Result back-pressure
+  // With held_row set, res_ready drops at the edge that takes the row before it, so that row
+  // waits at the output until result_take raises res_ready.
   int stretch_left = 0;
   bit result_hold = 1'b0;
+  bit result_take = 1'b0;
+  int held_row = -1;
 
   always @(posedge core_clk) begin
     if (result_hold) begin
       res_ready <= 1'b0;
+    end else if (result_take) begin
+      res_ready <= 1'b1;
+    end else if (held_row >= 0 && rows_received + int'(res_valid === 1'b1 && res_ready) >= held_row) begin
+      res_ready <= 1'b0;
     end else if (stretch_left > 0) begin
       stretch_left <= stretch_left - 1;
     end else if (long_stalls) begin
@@ -426,6 +438,16 @@
   // Result wait of the edge at which the last CONTROL[0] clear acted
   bit clear_lost_result = 1'b0;
 
+  // STATUS.RESULT_VALID and CORE_RESET that the last read must return, from res_valid in the
+  // cycle that ends at its data edge and the one before
+  bit read_result_valid = 1'b0;
+  bit read_core_reset = 1'b0;
+  bit read_result_turn = 1'b0;
+  bit read_result_port = 1'b0;
+  bit result_valid_before = 1'b0;
+  bit result_valid_earlier = 1'b0;
+  int last_take_edge = 0;
+
   // cfg_clk as it stood after the last core edge, so that a core edge knows whether cfg_clk
   // rises with it
   bit cfg_high = 1'b0;
@@ -473,6 +495,10 @@
       read_result_live = result_waits_earlier;
       read_fill_waits = core_reset_history[3] ? fill_waits_earlier : '0;
       read_result_waits = core_reset_history[3] ? result_waits_earlier : '0;
+      read_core_reset = !core_reset_history[3];
+      read_result_valid = core_reset_history[3] && result_valid_before;
+      read_result_turn = result_valid_before != result_valid_earlier;
+      read_result_port = result_valid_before;
     end
 
     // A write response raised at the edge before this one clears at this edge
@@ -504,6 +530,11 @@
     if (core_reset_history[2] && fill_restart_phase && fill_valid && fill_ready === 1'b1 && fill_restart)
       fill_restart_phase = 1'b0;
 
+    if (res_valid === 1'b1 && res_ready)
+      last_take_edge = edge_now;
+    result_valid_earlier = result_valid_before;
+    result_valid_before = res_valid === 1'b1;
+
     rvalid_before = axil_rvalid === 1'b1;
     bvalid_before = axil_bvalid === 1'b1;
   end
@@ -741,11 +772,40 @@
     axi_read(address, data, response);
     if (response !== expected_response)
       fail($sformatf("read of 0x%03h answered %b, expected %b", address, response, expected_response));
+    if (address == ADDR_STATUS && response == OKAY)
+      check_status_read(data);
   endtask
 
+  // Every STATUS read, against what the ports showed at its data edge
+  int status_reads = 0;
+  int status_reads_valid = 0;
+  int status_reads_turn = 0;
+  int status_reads_in_reset = 0;
+
+  function automatic void check_status_read(logic [31:0] data);
+    if (data[4] !== read_result_valid)
+      fail($sformatf("STATUS 0x%08h taken at core edge %0d: RESULT_VALID expected %b (res_valid %b, core reset %b)",
+                     data, read_edge, read_result_valid, read_result_port, read_core_reset));
+    if (data[2] !== read_core_reset)
+      fail($sformatf("STATUS 0x%08h taken at core edge %0d: CORE_RESET expected %b", data, read_edge,
+                     read_core_reset));
+    if (read_core_reset && data !== STATUS_CORE_RESET)
+      fail($sformatf("STATUS 0x%08h taken at core edge %0d in core reset, expected 0x%08h", data, read_edge,
+                     STATUS_CORE_RESET));
+    if (data[31:5] !== '0)
+      fail($sformatf("STATUS 0x%08h taken at core edge %0d has unused bits set", data, read_edge));
+    status_reads++;
+    status_reads_valid += int'(read_result_valid);
+    status_reads_turn += int'(read_result_turn);
+    status_reads_in_reset += int'(read_core_reset);
+  endfunction
+
+  // STATUS.RESULT_VALID is taken from the ports, as read_register has checked it
   task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
     logic [31:0] data;
     read_register(address, data);
+    if (address == ADDR_STATUS)
+      expected[4] = read_result_valid;
     if (data !== expected)
       fail($sformatf("%s: register 0x%03h expected 0x%08h got 0x%08h", what, address, expected, data));
   endtask
@@ -1037,6 +1097,8 @@
     read_register(ADDR_ID, id);
     if (id[7:0] != 8'd32)
       fail($sformatf("test conflicts needs the 32-lane build, ID reads 0x%08h", id));
+    if (id[31:8] != ID_VERSION)
+      fail($sformatf("ID expected 0x%06h20 at 32 lanes, got 0x%08h", ID_VERSION, id));
     if (end_conflicts <= 0)
       fail("CONFLICTS stayed 0, so no fill segment ever held a request");
     $display("FIGURE lanes %0d", id[7:0]);
@@ -1046,8 +1108,8 @@
   task automatic check_id();
     logic [31:0] id;
     read_register(ADDR_ID, id);
-    if (id[31:8] != 24'h4847_02 || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
-      fail($sformatf("ID expected 0x484702 with 16 or 32 lanes, got 0x%08h", id));
+    if (id[31:8] != ID_VERSION || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
+      fail($sformatf("ID expected 0x%06h with 16 or 32 lanes, got 0x%08h", ID_VERSION, id));
   endtask
 
   // Three reads sent back to back while the first read data is held back
@@ -1229,9 +1291,11 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("then=%s", then_name));
     seed_streams();
     model_reset();
-    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
+    $display("test %s%s, seed %0d, core_clk period %0.3f ns", test_name,
+             then_name != "" ? {" then ", then_name} : "", seed, period_ns);
 
     case (test_name)
       "workload", "skewed", "shadow", "conflicts": begin
@@ -1252,12 +1316,17 @@
       default: ;
     endcase
 
-    load_case({"tests/cases/", test_name, "/"}, main_part);
+    if (result_test(test_name))
+      load_result_case(test_name);
+    else
+      load_case({"tests/cases/", test_name, "/"}, main_part);
     if (test_name == "reset_core" || test_name == "reset_cfg" || test_name == "reconfig" ||
         test_name == "overfill")
       load_case({"tests/cases/", test_name, "/after/"}, after_part);
     if (test_name == "reset_core")
       load_case({"tests/cases/", test_name, "/stale/"}, stale_part);
+    if (then_name != "" && (!result_test(then_name) || result_test(test_name)))
+      fail({"no follow-on test ", then_name, " after ", test_name});
     cycle_limit = 40000 + 16 * (task_count + fill_count) + 300 * row_count;
     expected_error = main_part.error;
     start_up();
@@ -1311,9 +1380,19 @@
       "reset_core": run_reset_core();
       "reset_cfg": run_reset_cfg();
       "reconfig": run_reconfig();
+      "result_hold", "result_reset": run_result_test(test_name);
       default: fail({"unknown test ", test_name});
     endcase
 
+    // The follow-on case is loaded only now, so that the main test's counts cover its own tasks
+    if (then_name != "") begin
+      load_result_case(then_name);
+      cycle_limit = core_cycle + 40000 + 16 * (task_count + fill_count) + 300 * row_count;
+      run_result_test(then_name);
+    end
+
+    $display("STATUS reads: %0d checked, %0d with RESULT_VALID, %0d at a change of res_valid, %0d in core reset",
+             status_reads, status_reads_valid, status_reads_turn, status_reads_in_reset);
     $display("FIGURE cycles %0d", core_cycle);
     pass();
   end
@@ -1616,4 +1695,321 @@
     end
   endtask
 
+  // Result tests
+  part_t hold_part;
+  part_t hold_after_part;
+  part_t reset_part;
+
+  // Descriptors, fill beats and result rows of each round of result_reset
+  localparam int RESET_ROUNDS = 6;
+  logic [47:0] round_words [RESET_ROUNDS];
+
+  function automatic bit result_test(string name);
+    return name == "result_hold" || name == "result_reset";
+  endfunction
+
+  task automatic load_result_case(string name);
+    string folder;
+    int tasks = 0;
+    int fill = 0;
+    int rows = 0;
+
+    folder = {"tests/cases/", name, "/"};
+    if (name == "result_hold") begin
+      load_case(folder, hold_part);
+      load_case({folder, "after/"}, hold_after_part);
+      return;
+    end
+
+    load_case(folder, reset_part);
+    if (!file_exists({folder, "rounds.hex"}))
+      fail({"missing case file ", folder, "rounds.hex"});
+    $readmemh({folder, "rounds.hex"}, round_words);
+    foreach (round_words[round]) begin
+      tasks += int'(round_words[round][47:32]);
+      fill += int'(round_words[round][31:16]);
+      rows += int'(round_words[round][15:0]);
+    end
+    if (tasks != reset_part.tasks || fill != reset_part.fill || rows != reset_part.rows)
+      fail({"rounds.hex does not add up to sizes.hex in ", folder});
+  endtask
+
+  task automatic run_result_test(string name);
+    task_gap_percent = 20;
+    fill_gap_percent = 20;
+    longest_gap = 6;
+    ready_percent = 75;
+    long_stalls = 1'b0;
+    if (name == "result_hold") begin
+      ready_percent = 40;
+      run_result_hold();
+    end else begin
+      run_result_reset();
+    end
+  endtask
+
+  task automatic expect_status(logic [31:0] expected, string what);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    if (data !== expected)
+      fail($sformatf("%s: STATUS expected 0x%08h got 0x%08h (data taken at core edge %0d)", what, expected,
+                     data, read_edge));
+  endtask
+
+  // STATUS polled until BUSY falls, with the last row held at the output
+  task automatic wait_busy_low(string what);
+    logic [31:0] status;
+    int polls = 0;
+    do begin
+      read_register(ADDR_STATUS, status);
+      if (++polls > 100)
+        fail($sformatf("%s: STATUS still 0x%08h after %0d reads", what, status, polls));
+    end while (status[0]);
+    if (status !== STATUS_RESULT_VALID)
+      fail($sformatf("%s: STATUS 0x%08h once BUSY fell, expected 0x%08h (data taken at core edge %0d)", what,
+                     status, STATUS_RESULT_VALID, read_edge));
+  endtask
+
+  // STATUS read back to back while rows leave, so that reads meet res_valid as it rises and falls
+  task automatic read_status_in_traffic(part_t part);
+    logic [31:0] status;
+    while (rows_received < part.first_row + 1)
+      core_cycles(1);
+    while (rows_received < part.first_row + part.rows - 2) begin
+      read_register(ADDR_STATUS, status);
+      core_cycles(int'(draw(STREAM_AXI) % 3));
+    end
+  endtask
+
+  // Two batches, each with its last row held at the output until BUSY has fallen. The second
+  // batch also holds its row through a cfg reset.
+  task automatic run_result_hold();
+    write_config(hold_part);
+    check_counter_clear();
+    hold_batch(hold_part, 0, 1'b1, 1'b0);
+    hold_batch(hold_after_part, 1, 1'b0, 1'b1);
+    check_end_state(hold_after_part.error, 1'b1, hold_part.first_task,
+                    hold_after_part.first_task + hold_after_part.tasks);
+    check_id();
+  endtask
+
+  // The held row is then taken at an edge chosen so that a STATUS read takes its data that
+  // many edges later
+  task automatic hold_batch(part_t part, int offset, bit read_in_traffic, bit cfg_reset);
+    logic [31:0] status;
+    int last_row;
+    int take_edge;
+    int held_from;
+
+    last_row = part.first_row + part.rows - 1;
+    rows_expected = last_row + 1;
+    held_row = last_row;
+    fork
+      send_tasks(part.first_task, part.first_task + part.tasks);
+      send_fill(part.first_fill, part.first_fill + part.fill);
+      if (read_in_traffic)
+        read_status_in_traffic(part);
+    join
+    wait_rows(last_row);
+    held_from = core_cycle;
+
+    wait_busy_low("last row of a batch held");
+    core_cycles(20 + int'(draw(STREAM_RESULT) % 40));
+    expect_status(STATUS_RESULT_VALID, "last row of a batch still held");
+    expect_waits("with the last row held");
+    if (cfg_reset)
+      cfg_reset_with_row_held(last_row);
+
+    take_edge = core_cycle + 4;
+    while (!cfg_edge_at(take_edge + offset))
+      take_edge++;
+    fork
+      read_at_edge(ADDR_STATUS, take_edge + offset, status);
+      begin
+        while (core_cycle < take_edge - 2)
+          core_cycles(1);
+        held_row = -1;
+        result_take = 1'b1;
+        wait_rows(last_row + 1);
+        result_take = 1'b0;
+      end
+    join
+    if (last_take_edge != take_edge || read_edge != take_edge + offset)
+      fail($sformatf("testbench: row taken at edge %0d and STATUS read at %0d, aimed at %0d and %0d",
+                     last_take_edge, read_edge, take_edge, take_edge + offset));
+    if (status !== (offset == 0 ? STATUS_RESULT_VALID : 32'h0))
+      fail($sformatf("STATUS 0x%08h read at edge %0d, %0d after the held row was taken", status, read_edge,
+                     offset));
+    $display("last row held from edge %0d and taken at edge %0d, STATUS 0x%08h at edge %0d", held_from,
+             last_take_edge, status, read_edge);
+    expect_status(32'h0, "after the held row was taken");
+  endtask
+
+  // Cfg reset alone while the last row waits at the output. The row stays, the core counters
+  // and wait counters keep their counts, and the first access after the reset is a STATUS read
+  // held valid through the release, which must be taken at edge m+4 and return 0x10.
+  task automatic cfg_reset_with_row_held(int last_row);
+    logic [11:0] counters [4];
+    logic [31:0] counts [4];
+    logic [31:0] data;
+    int release_cycle;
+
+    counters = '{ADDR_NEIGHBORS, ADDR_CYCLES, ADDR_CONFLICTS, ADDR_MAX_LATENCY};
+    foreach (counters[index])
+      read_register(counters[index], counts[index]);
+    read_register(12'h050, data, SLVERR);
+    expect_register(ADDR_ERROR, AXI_ERROR, "ERROR before a cfg reset with a row held");
+
+    cfg_rst_n = 1'b0;
+    cfg_cycles(4);
+    if (res_valid !== 1'b1 || rows_received != last_row)
+      fail("held row left the output during the cfg reset");
+    cfg_rst_n = 1'b1;
+    release_cycle = cfg_cycle;
+    read_register(ADDR_STATUS, data);
+    if (read_accept_cycle != release_cycle + 4)
+      fail($sformatf("first read after the cfg reset taken %0d cfg edges after the release, expected 4",
+                     read_accept_cycle - release_cycle));
+    if (data !== STATUS_RESULT_VALID)
+      fail($sformatf("first read after a cfg reset with a row held: STATUS expected 0x%08h got 0x%08h",
+                     STATUS_RESULT_VALID, data));
+    if (res_valid !== 1'b1 || rows_received != last_row)
+      fail("held row left the output before the first read after the cfg reset");
+
+    foreach (counters[index])
+      expect_register(counters[index], counts[index], "core counter across a cfg reset with a row held");
+    expect_waits("across a cfg reset with a row held");
+    expect_register(ADDR_ERROR, 32'h0, "ERROR after a cfg reset with a row held");
+    model_reset();
+    expect_settings("register file after a cfg reset with a row held");
+    $display("cfg reset with a row held: STATUS 0x%08h at edge %0d, counters %0d %0d %0d %0d kept", data,
+             read_edge, counts[0], counts[1], counts[2], counts[3]);
+  endtask
+
+  // Core resets, each with the last row of a round at the output. Round r aims its STATUS reads
+  // at edges k+r and m+r, except round 4, which reads at k+2 and takes the row at k+2.
+  task automatic run_result_reset();
+    int first_task;
+    int first_fill;
+    int first_row;
+    int tasks;
+    int fill;
+    int rows;
+
+    write_config(reset_part);
+    first_task = reset_part.first_task;
+    first_fill = reset_part.first_fill;
+    first_row = reset_part.first_row;
+    for (int round = 0; round < RESET_ROUNDS; round++) begin
+      tasks = int'(round_words[round][47:32]);
+      fill = int'(round_words[round][31:16]);
+      rows = int'(round_words[round][15:0]);
+      rows_expected = first_row + rows;
+      if (round < RESET_ROUNDS - 1)
+        held_row = rows_expected - 1;
+      fork
+        send_tasks(first_task, first_task + tasks);
+        send_fill(first_fill, first_fill + fill);
+      join
+      if (round < RESET_ROUNDS - 1) begin
+        wait_rows(rows_expected - 1);
+        reset_with_row_held(round < 4 ? round : 2, round, round == 4);
+      end else begin
+        wait_rows(rows_expected);
+        check_end_state(reset_part.error, 1'b1, first_task, first_task + tasks);
+      end
+      first_task += tasks;
+      first_fill += fill;
+      first_row += rows;
+    end
+  endtask
+
+  task automatic reset_with_row_held(int entry_offset, int exit_offset, bit take);
+    logic [31:0] entry_status;
+    logic [31:0] exit_status;
+    int last_row;
+    int entry;
+    int exit_edge;
+    string outcome;
+
+    last_row = rows_expected - 1;
+    wait_busy_low("last row of a round held");
+
+    // Reset, with res_ready raised for edge k+2 to take the row or for k+3 to find it gone
+    entry = core_cycle + 1;
+    while (!cfg_edge_at(entry + entry_offset) || entry + entry_offset - read_latency <= core_cycle)
+      entry++;
+    fork
+      begin
+        while (core_cycle < entry - 1)
+          core_cycles(1);
+        core_rst_n = 1'b0;
+        core_cycles(take ? 1 : 2);
+        held_row = -1;
+        result_take = 1'b1;
+      end
+      read_at_edge(ADDR_STATUS, entry + entry_offset, entry_status);
+    join
+    while (core_cycle < entry + 3)
+      core_cycles(1);
+    if (read_edge != entry + entry_offset)
+      fail($sformatf("testbench: STATUS read at edge %0d, aimed at k+%0d = %0d", read_edge, entry_offset,
+                     entry + entry_offset));
+    if (entry_status !== (entry_offset < 3 ? STATUS_RESULT_VALID : STATUS_CORE_RESET))
+      fail($sformatf("STATUS 0x%08h at edge k+%0d of a core reset with a row at the output", entry_status,
+                     entry_offset));
+    if (take) begin
+      if (rows_received != last_row + 1 || last_take_edge != entry + 2)
+        fail($sformatf("testbench: held row not taken at edge k+2 (%0d), last taken at %0d", entry + 2,
+                       last_take_edge));
+      outcome = "taken at k+2";
+    end else begin
+      if (rows_received != last_row)
+        fail("held row taken during the core reset");
+      rows_received = last_row + 1;
+      outcome = "dropped";
+    end
+    expect_status(STATUS_CORE_RESET, "in core reset after a row was held");
+    expect_waits("in core reset after a row was held");
+
+    // RESTART and the marker beat wait at the ports through the release
+    task_valid = 1'b1;
+    task_data = {OP_RESTART, 28'(draw(STREAM_RESTART)), draw(STREAM_RESTART)};
+    fill_valid = 1'b1;
+    fill_restart = 1'b1;
+    fill_first = draw(STREAM_RESTART) % 2 == 1;
+    for (int word = 0; word < 8; word++)
+      fill_data[32 * word +: 32] = draw(STREAM_RESTART);
+    exit_edge = core_cycle + 1;
+    while (!cfg_edge_at(exit_edge + exit_offset) || exit_edge + exit_offset - read_latency <= core_cycle)
+      exit_edge++;
+    fork
+      begin
+        while (core_cycle < exit_edge - 1)
+          core_cycles(1);
+        core_rst_n = 1'b1;
+        repeat (5)
+          @(posedge core_clk);
+        if (task_ready !== 1'b1 || fill_ready !== 1'b1)
+          fail($sformatf("RESTART and marker not taken at edge m+4: task_ready %b fill_ready %b", task_ready,
+                         fill_ready));
+        @(negedge core_clk);
+        task_valid = 1'b0;
+        fill_valid = 1'b0;
+        fill_restart = 1'b0;
+        result_take = 1'b0;
+      end
+      read_at_edge(ADDR_STATUS, exit_edge + exit_offset, exit_status);
+    join
+    if (read_edge != exit_edge + exit_offset)
+      fail($sformatf("testbench: STATUS read at edge %0d, aimed at m+%0d = %0d", read_edge, exit_offset,
+                     exit_edge + exit_offset));
+    if (exit_status !== (exit_offset < 3 ? STATUS_CORE_RESET : STATUS_RESTART))
+      fail($sformatf("STATUS 0x%08h at edge m+%0d of a core reset", exit_status, exit_offset));
+    $display("core reset with a row held: STATUS 0x%08h at k+%0d, 0x%08h at m+%0d, row %s", entry_status,
+             entry_offset, exit_status, exit_offset, outcome);
+    core_cycles(4);
+    expect_status(32'h0, "after the restart markers");
+  endtask
+
 endmodule
