`timescale 1ns/1ps

// Room of the task stream, on the three cases of tests/cases/task_room
module hga_task_room_tb;

  // Case limits
  localparam int MAX_TASKS = 128;
  localparam int MAX_FILL = 512;
  localparam int MAX_ROWS = 64;
  localparam int PARTS = 6;
  localparam int SETTINGS = 7;
  localparam int MAX_QUEUE = 1024;

  // Parts of the case files
  localparam int PART_CASE1_START = 0;
  localparam int PART_CASE1_TASKS = 1;
  localparam int PART_CASE2_START = 2;
  localparam int PART_CASE2_TASKS = 3;
  localparam int PART_CASE3_START = 4;
  localparam int PART_CASE3_TASKS = 5;

  // Descriptors offered, and those taken while the result stream is held
  localparam int OFFERED = 20;
  localparam int BURST = 12;
  localparam int TAKEN_HELD = 14;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [3:0] OP_RESTART = 4'd6;

  // Limits, in core cycles except AXI_TIMEOUT (cfg cycles)
  localparam int AXI_TIMEOUT = 300;
  localparam int STREAM_LIMIT = 20000;
  localparam int QUIET_WINDOW = 1000;
  localparam int MARKER_LIMIT = 64;
  localparam int RUN_LIMIT = 200000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Streams
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic         fill_first = 1'b0;
  logic         fill_restart = 1'b0;
  logic [255:0] fill_data = '0;
  logic         task_valid = 1'b0;
  logic         task_ready;
  logic [63:0]  task_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [255:0] res_data;

  // AXI4-Lite
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  // Scan held off
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  hga_tile dut (.*);

  real period_ns = 0.833;

  initial begin
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;

    // cfg_clk toggles on every core_clk rising edge, so its rising edges sit on core_clk's
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Core edges are numbered from 1, and after the falling edge that follows edge n, core_edge is n
  int core_edge = 0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // Pass and fail
  // A failed case is reported and the bench goes on with the next one after a core reset, so
  // that one run shows what each case finds.
  string case_name = "start";
  int failures = 0;
  bit case_failed = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s (core edge %0d)", case_name, message, core_edge);
    failures++;
    case_failed = 1'b1;
  endfunction

  always @(posedge core_clk)
    if (core_edge > RUN_LIMIT)
      $fatal(1, "BENCH FAIL: %s: run not finished after %0d core cycles", case_name, RUN_LIMIT);

  // Case files
  logic [63:0]  task_words [MAX_TASKS];
  logic [259:0] fill_words [MAX_FILL];
  logic [255:0] expect_rows [MAX_ROWS];
  logic [43:0]  config_words [SETTINGS];
  logic [55:0]  part_words [PARTS];

  int part_tasks [PARTS];
  int part_fill [PARTS];
  int part_rows [PARTS];
  int part_error [PARTS];
  int first_task [PARTS];
  int first_fill [PARTS];
  int first_row [PARTS];
  int settings = 0;

  task automatic load_case(string folder);
    int tasks = 0;
    int fill = 0;
    int rows = 0;

    $readmemh({folder, "parts.hex"}, part_words);
    foreach (part_words[index]) begin
      if ($isunknown(part_words[index]))
        $fatal(1, "BENCH FAIL: %sparts.hex has fewer than %0d parts", folder, PARTS);
      first_task[index] = tasks;
      first_fill[index] = fill;
      first_row[index] = rows;
      part_tasks[index] = int'(part_words[index][55:40]);
      part_fill[index] = int'(part_words[index][39:24]);
      part_rows[index] = int'(part_words[index][23:8]);
      part_error[index] = int'(part_words[index][7:0]);
      tasks += part_tasks[index];
      fill += part_fill[index];
      rows += part_rows[index];
    end
    if (tasks > MAX_TASKS || fill > MAX_FILL || rows > MAX_ROWS)
      $fatal(1, "BENCH FAIL: case too large for the testbench arrays: %s", folder);
    $readmemh({folder, "tasks.hex"}, task_words, 0, tasks - 1);
    $readmemh({folder, "fill.hex"}, fill_words, 0, fill - 1);
    $readmemh({folder, "expect.hex"}, expect_rows, 0, rows - 1);
    $readmemh({folder, "config.hex"}, config_words);
    foreach (config_words[index])
      if (!$isunknown(config_words[index]))
        settings = index + 1;
    $display("case %s: %0d descriptors, %0d fill beats and %0d result rows in %0d parts", folder, tasks, fill,
             rows, PARTS);
  endtask

  // Stream sources
  // Each source offers its queue back to back from the first beat not yet taken. Dropping the
  // queue at a core reset is done by setting its end to what has been taken.
  logic [63:0]  task_queue [MAX_QUEUE];
  logic [257:0] fill_queue [MAX_QUEUE];
  int tasks_queued = 0;
  int tasks_taken = 0;
  int fill_queued = 0;
  int fill_taken = 0;

  // Edge of each descriptor taken, and of the first edge at which each was offered
  int taken_edge [MAX_QUEUE];
  int offered_edge [MAX_QUEUE];

  always @(posedge core_clk) begin
    if (task_valid && offered_edge[tasks_taken] == 0)
      offered_edge[tasks_taken] = core_edge + 1;
    if (task_valid && task_ready === 1'b1) begin
      taken_edge[tasks_taken] = core_edge + 1;
      tasks_taken++;
    end
    if (fill_valid && fill_ready === 1'b1)
      fill_taken++;
  end

  always @(negedge core_clk) begin
    task_valid = tasks_taken < tasks_queued;
    task_data = task_valid ? task_queue[tasks_taken] : '0;
    fill_valid = fill_taken < fill_queued;
    {fill_restart, fill_first, fill_data} = fill_valid ? fill_queue[fill_taken] : '0;
  end

  task automatic queue_part(int part);
    for (int index = first_task[part]; index < first_task[part] + part_tasks[part]; index++) begin
      task_queue[tasks_queued] = task_words[index];
      offered_edge[tasks_queued] = 0;
      tasks_queued++;
    end
    for (int index = first_fill[part]; index < first_fill[part] + part_fill[part]; index++) begin
      fill_queue[fill_queued] = {fill_words[index][257], fill_words[index][256], fill_words[index][255:0]};
      fill_queued++;
    end
  endtask

  task automatic drop_queues();
    tasks_queued = tasks_taken;
    fill_queued = fill_taken;
  endtask

  // Last edges at which the ready outputs were high, for the hang messages
  int fill_ready_edge = 0;
  int task_ready_edge = 0;

  always @(posedge core_clk) begin
    if (fill_ready === 1'b1)
      fill_ready_edge = core_edge + 1;
    if (task_ready === 1'b1)
      task_ready_edge = core_edge + 1;
  end

  // Result rows against the model, from the markers of each core reset on
  bit watching = 1'b0;
  int rows_taken = 0;
  int rows_expected = 0;
  int row_base = 0;
  int last_row_edge = 0;

  always @(posedge core_clk) begin
    if (watching && res_valid === 1'b1 && res_ready) begin
      if (rows_taken >= rows_expected)
        fail($sformatf("result row %0d where %0d are expected: %064h", rows_taken + 1, rows_expected, res_data));
      else if (res_data !== expect_rows[row_base + rows_taken])
        fail($sformatf("result row %0d: expected %064h got %064h", rows_taken + 1,
                       expect_rows[row_base + rows_taken], res_data));
      rows_taken++;
      last_row_edge = core_edge + 1;
    end
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_taken = 1'b0;
    int waited = 0;

    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    while (!(address_done && data_done && response_taken)) begin
      @(posedge cfg_clk);
      address_done |= axil_awvalid && axil_awready === 1'b1;
      data_done |= axil_wvalid && axil_wready === 1'b1;
      response_taken = axil_bvalid === 1'b1;
      response = axil_bresp;
      @(negedge core_clk);
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "BENCH FAIL: write to 0x%03h not answered in %0d cfg cycles", address, AXI_TIMEOUT);
    end
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;

    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    while (!data_taken) begin
      @(posedge cfg_clk);
      address_done |= axil_arvalid && axil_arready === 1'b1;
      data_taken = axil_rvalid === 1'b1;
      data = axil_rdata;
      response = axil_rresp;
      @(negedge core_clk);
      if (address_done)
        axil_arvalid = 1'b0;
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "BENCH FAIL: read of 0x%03h not answered in %0d cfg cycles", address, AXI_TIMEOUT);
    end
    axil_rready = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s read 0x%08h (%b), expected 0x%08h", what, data, response, expected));
  endtask

  // Waits, each bounded and named in its message
  task automatic wait_taken(string what);
    int start = core_edge;
    while (tasks_taken < tasks_queued || fill_taken < fill_queued) begin
      @(negedge core_clk);
      if (core_edge - start > STREAM_LIMIT) begin
        if (fill_taken < fill_queued)
          fail($sformatf("fill stream hung in %s: %0d fill beats not taken after %0d cycles, fill_ready low since edge %0d",
                         what, fill_queued - fill_taken, STREAM_LIMIT, fill_ready_edge));
        if (tasks_taken < tasks_queued)
          fail($sformatf("task stream hung in %s: %0d descriptors not taken after %0d cycles, task_ready low since edge %0d",
                         what, tasks_queued - tasks_taken, STREAM_LIMIT, task_ready_edge));
        return;
      end
    end
  endtask

  task automatic wait_rows(string what);
    int start = core_edge;
    while (rows_taken < rows_expected) begin
      @(negedge core_clk);
      if (core_edge - start > STREAM_LIMIT) begin
        fail($sformatf("result stream hung in %s: %0d of %0d rows after %0d cycles, res_valid %b", what,
                       rows_taken, rows_expected, STREAM_LIMIT, res_valid));
        return;
      end
    end
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    logic [1:0] response;
    int start = core_edge;
    forever begin
      axi_read(ADDR_STATUS, status, response);
      if (response === OKAY && (status & STATUS_BUSY) == 0)
        return;
      if (core_edge - start > STREAM_LIMIT) begin
        fail($sformatf("tile still busy %0d cycles into %s, STATUS 0x%08h", STREAM_LIMIT, what, status));
        return;
      end
    end
  endtask

  // Core reset and the restart markers
  task automatic restart_core();
    logic [31:0] status;
    logic [1:0] response;
    int waited = 0;

    drop_queues();
    watching = 1'b0;
    res_ready = 1'b1;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;

    task_queue[tasks_queued] = {OP_RESTART, 60'h0};
    offered_edge[tasks_queued] = 0;
    tasks_queued++;
    fill_queue[fill_queued] = {1'b1, 1'b0, 256'h0};
    fill_queued++;
    while (tasks_taken < tasks_queued || fill_taken < fill_queued) begin
      @(negedge core_clk);
      if (++waited > MARKER_LIMIT)
        $fatal(1, "BENCH FAIL: %s: restart markers not taken %0d cycles after the release", case_name,
               MARKER_LIMIT);
    end
    rows_taken = 0;
    rows_expected = 0;
    watching = 1'b1;

    // The markers reach issue and the fill head a few cycles after they are taken
    do begin
      axi_read(ADDR_STATUS, status, response);
      if (++waited > MARKER_LIMIT)
        $fatal(1, "BENCH FAIL: %s: STATUS 0x%08h after the markers", case_name, status);
    end while (response !== OKAY || status !== 32'h0);
  endtask

  // Loads of a case, all done before its tasks are offered
  task automatic case_start(int part);
    if (part_rows[part] != 0)
      $fatal(1, "BENCH FAIL: the start part %0d has result rows", part);
    queue_part(part);
    wait_taken("the start");
    wait_idle("the start");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after the start");
  endtask

  task automatic expect_rows_of(int part);
    rows_taken = 0;
    rows_expected = part_rows[part];
    row_base = first_row[part];
  endtask

  // No row beyond the expected ones, then an empty tile and no error
  task automatic finish_case(int part);
    int window_start = core_edge;

    while (core_edge - window_start < QUIET_WINDOW)
      @(negedge core_clk);
    wait_idle("the end of the case");
    expect_register(ADDR_STATUS, 32'h0, "STATUS at the end");
    expect_register(ADDR_ERROR, 32'(part_error[part]), "ERROR");
  endtask

  // Cases 1 and 2: more one-row tasks than fit, offered with the result stream held
  task automatic capacity_case(int number, int start, int part, string kind);
    logic [31:0] status;
    logic [1:0] response;
    int base;
    int taken;
    int last_taken;
    int quiet_start;
    int hold_start;
    bit ready_seen;
    bit valid_seen;

    case_name = $sformatf("case %0d", number);
    case_failed = 1'b0;
    restart_core();
    case_start(start);
    if (case_failed)
      return;

    @(negedge core_clk);
    res_ready = 1'b0;
    base = tasks_taken;
    expect_rows_of(part);
    queue_part(part);

    // Wait for a window in which no descriptor is taken
    hold_start = core_edge;
    last_taken = tasks_taken;
    quiet_start = core_edge;
    while (core_edge - quiet_start < QUIET_WINDOW) begin
      @(negedge core_clk);
      if (tasks_taken != last_taken) begin
        last_taken = tasks_taken;
        quiet_start = core_edge;
      end
      if (core_edge - hold_start > STREAM_LIMIT) begin
        fail($sformatf("task stream still taking descriptors %0d cycles after the first was offered", STREAM_LIMIT));
        break;
      end
    end
    taken = tasks_taken - base;
    ready_seen = task_ready;
    valid_seen = res_valid;

    if (taken != TAKEN_HELD)
      fail($sformatf("%0d descriptors taken with the result stream held, expected %0d", taken, TAKEN_HELD));
    if (ready_seen !== 1'b0)
      fail($sformatf("task_ready %b after %0d quiet cycles with the result stream held, expected 0", ready_seen,
                     QUIET_WINDOW));
    axi_read(ADDR_STATUS, status, response);
    if (response !== OKAY || (status & STATUS_BUSY) == 0)
      fail($sformatf("STATUS read 0x%08h (%b) with descriptors waiting, expected BUSY set", status, response));
    $display("%s: %0d of %0d %s descriptors taken with res_ready low, the last at cycle %0d after the first was offered, task_ready %b, res_valid %b, STATUS 0x%08h",
             case_name, taken, part_tasks[part], kind, taken_edge[base + taken - 1] - offered_edge[base] + 1,
             ready_seen, valid_seen, status);

    // Release the result stream
    @(negedge core_clk);
    res_ready = 1'b1;
    wait_taken(case_name);
    wait_rows(case_name);
    if (rows_taken < rows_expected)
      return;
    finish_case(part);
    if (!case_failed)
      $display("case %0d: %0d %s descriptors, %0d taken while res_ready was low, then all taken and %0d rows equal to the model's, the last at edge %0d, ERROR 0x%02h",
               number, part_tasks[part], kind, taken, rows_taken, last_row_edge, part_error[part]);
  endtask

  // Case 3: a burst that fits on an idle tile with the result stream free. The documents
  // promise only one descriptor a cycle at most, so the take edges are printed, not checked.
  task automatic rate_case(int number, int start, int part);
    int base;
    int gap;
    int widest = 0;
    string edges = "";

    case_name = $sformatf("case %0d", number);
    case_failed = 1'b0;
    restart_core();
    case_start(start);
    if (case_failed)
      return;

    base = tasks_taken;
    expect_rows_of(part);
    queue_part(part);
    wait_taken(case_name);
    if (case_failed)
      return;
    wait_rows(case_name);
    if (case_failed)
      return;

    for (int index = 0; index < part_tasks[part]; index++) begin
      edges = {edges, $sformatf(" %0d", taken_edge[base + index] - offered_edge[base] + 1)};
      if (index > 0) begin
        gap = taken_edge[base + index] - taken_edge[base + index - 1];
        if (gap > widest)
          widest = gap;
      end
    end
    $display("%s: %0d descriptors taken in cycles%s after the first was offered, widest gap %0d cycles", case_name,
             part_tasks[part], edges, widest);

    finish_case(part);
    if (!case_failed)
      $display("case %0d: %0d descriptors taken in %0d cycles with res_ready high, %0d rows equal to the model's, the last at edge %0d, ERROR 0x%02h",
               number, part_tasks[part], taken_edge[base + part_tasks[part] - 1] - offered_edge[base] + 1,
               rows_taken, last_row_edge, part_error[part]);
  endtask

  // Main sequence
  initial begin
    logic [31:0] id;
    logic [1:0] response;

    load_case("tests/cases/task_room/");
    if (part_tasks[PART_CASE1_TASKS] != OFFERED || part_rows[PART_CASE1_TASKS] != OFFERED ||
        part_tasks[PART_CASE2_TASKS] != OFFERED || part_rows[PART_CASE2_TASKS] != OFFERED ||
        part_tasks[PART_CASE3_TASKS] != BURST || part_rows[PART_CASE3_TASKS] != BURST)
      $fatal(1, "BENCH FAIL: the case files do not have the shape of the three cases");

    // Power-on, with the configuration written before the first core release
    repeat (16)
      @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (8)
      @(negedge core_clk);
    axi_read(ADDR_ID, id, response);
    if (response !== OKAY || id[31:16] != 16'h4847 || (id[7:0] != 8'd16 && id[7:0] != 8'd32))
      $fatal(1, "BENCH FAIL: ID read 0x%08h (%b)", id, response);
    $display("%0d lanes, map version 0x%02h", id[7:0], id[15:8]);
    for (int index = 0; index < settings; index++) begin
      axi_write(config_words[index][43:32], config_words[index][31:0], response);
      if (response !== OKAY)
        $fatal(1, "BENCH FAIL: write of 0x%08h to 0x%03h answered %b", config_words[index][31:0],
               config_words[index][43:32], response);
    end

    capacity_case(1, PART_CASE1_START, PART_CASE1_TASKS, "VERTEX");
    capacity_case(2, PART_CASE2_START, PART_CASE2_TASKS, "PROJECT");
    rate_case(3, PART_CASE3_START, PART_CASE3_TASKS);

    if (failures > 0)
      $fatal(1, "BENCH FAIL: %0d checks failed", failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
