`timescale 1ns/1ps

// Self-checking testbench of hga_tile, one case of tests/cases per run
module hga_tile_tb;

  // Case limits
  localparam int MAX_TASKS = 4096;
  localparam int MAX_FILL = 16384;
  localparam int MAX_ROWS = 8192;
  localparam int MAX_CONFIG = 64;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_SLOPE = 12'h010;
  localparam logic [11:0] ADDR_SCORE = 12'h014;
  localparam logic [11:0] ADDR_REQUANT = 12'h018;
  localparam logic [11:0] ADDR_BETA0 = 12'h020;
  localparam logic [11:0] ADDR_BETA1 = 12'h024;
  localparam logic [11:0] ADDR_BETA2 = 12'h028;
  localparam logic [11:0] ADDR_BETA3 = 12'h02C;
  localparam logic [11:0] ADDR_NEIGHBORS = 12'h040;
  localparam logic [11:0] ADDR_CYCLES = 12'h044;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h048;
  localparam logic [11:0] ADDR_MAX_LATENCY = 12'h04C;
  localparam logic [11:0] ADDR_FILL_WAITS = 12'h054;
  localparam logic [11:0] ADDR_RESULT_WAITS = 12'h058;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ERROR_BAD_DESC = 32'h1;
  localparam logic [31:0] AXI_ERROR = 32'h8;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_LOAD_OPEN = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_RESTART = 32'h8;
  localparam logic [31:0] STATUS_RESULT_VALID = 32'h10;
  localparam logic [23:0] ID_VERSION = 24'h4847_03;

  localparam int GATHER_LATENCY = 4;
  localparam logic [63:0] EMPTY_VERTEX = 64'h4000_0000_0000_0000;
  localparam logic [3:0] OP_RESTART = 4'd6;

  // Watchdog limits, in core cycles except AXI_TIMEOUT (cfg cycles)
  localparam int STALL_LIMIT = 5000;
  localparam int AXI_TIMEOUT = 300;

  // Core cycles a fill row flagged late in its case is held back
  localparam int LATE_ROW_GAP = 200;

  // Random streams
  localparam int STREAM_TASK = 0;
  localparam int STREAM_FILL = 1;
  localparam int STREAM_RESULT = 2;
  localparam int STREAM_AXI = 3;
  localparam int STREAM_DATA = 4;
  localparam int STREAM_RESTART = 5;
  localparam int STREAMS = 6;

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
  logic         res_ready = 1'b0;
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

  // Run options
  // A result test named by +then= runs after the main test, on the same tile.
  string test_name = "workload";
  string then_name = "";
  int unsigned seed = 1;
  real period_ns = 0.943;

  initial begin
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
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

  // Cycle counts and reset history
  int core_cycle = 0;
  int cfg_cycle = 0;
  logic [3:0] core_reset_history = 4'b0000;
  logic [3:0] cfg_reset_history = 4'b0000;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_history <= {core_reset_history[2:0], core_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_reset_history <= {cfg_reset_history[2:0], cfg_rst_n};
  end

  // With k and m the first edges that sample a reset pin low and high again, the domain's
  // handshake outputs must read low at every edge from k+3 to m+3. Outputs are not judged
  // before the fifth edge: from a random start the first reset needs three edges to reach
  // them through the synchronizer.
  wire core_quiet = !core_reset_history[2] || !core_reset_history[3];
  wire cfg_quiet = !cfg_reset_history[2] || !cfg_reset_history[3];
  wire core_judged = core_cycle >= 4;
  wire cfg_judged = cfg_cycle >= 4;

  // Pass and fail
  bit failed = 1'b0;
  bit passed = 1'b0;

  function automatic void fail(string message);
    if (!failed && !passed)
      $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void pass();
    if (failed)
      return;
    passed = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  // Random numbers
  logic [31:0] random_state [STREAMS];

  function automatic logic [31:0] draw(int stream);
    logic [31:0] x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic void seed_streams();
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = (seed + 1) * 32'h9E37_79B9 ^ (stream + 1) * 32'h7F4A_7C15;
      if (random_state[stream] == 0)
        random_state[stream] = 32'h1234_5678;
      void'(draw(stream));
    end
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  // Stimulus settings, chosen per test
  int task_gap_percent = 20;
  int fill_gap_percent = 20;
  int longest_gap = 6;
  int ready_percent = 75;
  bit long_stalls = 1'b0;
  int axi_ready_percent = 60;

  function automatic int pick_gap(int stream, int percent);
    if (!chance(stream, percent))
      return 0;
    return 1 + draw(stream) % longest_gap;
  endfunction

  // Case files
  logic [63:0]  task_words [MAX_TASKS];
  logic [259:0] fill_words [MAX_FILL];
  logic [255:0] expect_rows [MAX_ROWS];
  logic [43:0]  config_words [MAX_CONFIG];
  logic [31:0]  size_words [5];

  // A case, or one part of it, as loaded into the arrays
  typedef struct {
    int first_task;
    int tasks;
    int first_fill;
    int fill;
    int first_row;
    int rows;
    int first_config;
    int writes;
    logic [31:0] error;
  } part_t;

  int task_count = 0;
  int fill_count = 0;
  int row_count = 0;
  int config_count = 0;
  logic [31:0] expected_error;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Each part is appended behind those already loaded
  task automatic load_case(string folder, output part_t part);
    string names [5] = '{"tasks.hex", "fill.hex", "expect.hex", "config.hex", "sizes.hex"};

    foreach (names[index])
      if (!file_exists({folder, names[index]}))
        fail({"missing case file ", folder, names[index]});

    $readmemh({folder, "sizes.hex"}, size_words, 0, 4);
    part.first_task = task_count;
    part.tasks = size_words[0];
    part.first_fill = fill_count;
    part.fill = size_words[1];
    part.first_row = row_count;
    part.rows = size_words[2];
    part.first_config = config_count;
    part.writes = size_words[3];
    part.error = size_words[4];
    task_count += part.tasks;
    fill_count += part.fill;
    row_count += part.rows;
    config_count += part.writes;
    if (task_count > MAX_TASKS || fill_count > MAX_FILL || row_count > MAX_ROWS || config_count > MAX_CONFIG)
      fail({"case too large for the testbench arrays: ", folder});

    if (part.tasks > 0)
      $readmemh({folder, "tasks.hex"}, task_words, part.first_task, task_count - 1);
    if (part.fill > 0)
      $readmemh({folder, "fill.hex"}, fill_words, part.first_fill, fill_count - 1);
    if (part.rows > 0)
      $readmemh({folder, "expect.hex"}, expect_rows, part.first_row, row_count - 1);
    if (part.writes > 0)
      $readmemh({folder, "config.hex"}, config_words, part.first_config, config_count - 1);
    $display("case %s: %0d tasks, %0d fill rows, %0d result rows, %0d register writes, ERROR 0x%0h",
             folder, part.tasks, part.fill, part.rows, part.writes, part.error);
  endtask

  // Neighbor entries of VERTEX descriptors first to last - 1
  function automatic int vertex_entries(int first, int last);
    int total = 0;
    for (int index = first; index < last; index++)
      if (task_words[index][63:60] == 4'd4)
        total += int'(task_words[index][23:16]);
    return total;
  endfunction

  function automatic bit has_gather(int first, int last);
    for (int index = first; index < last; index++) begin
      if (task_words[index][63:60] == 4'd5)
        return 1'b1;
      if (task_words[index][63:60] == 4'd4 && task_words[index][23:16] != 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Handshake rules, checked on every channel in both directions
  logic         channel_waiting [8];
  logic [257:0] channel_held [8];

  initial
    foreach (channel_waiting[index])
      channel_waiting[index] = 1'b0;

  function automatic void check_channel(int id, string name, bit enable, logic valid, logic ready,
                                        logic [257:0] payload);
    if (enable && channel_waiting[id]) begin
      assert (valid === 1'b1)
        else fail({name, " valid fell before ready"});
      assert (payload === channel_held[id])
        else fail($sformatf("%s payload changed while waiting for ready: %0h then %0h", name,
                            channel_held[id], payload));
    end
    channel_waiting[id] = enable && valid === 1'b1 && ready !== 1'b1;
    channel_held[id] = payload;
  endfunction

  always @(posedge core_clk) begin
    if (core_judged && core_quiet)
      assert (fill_ready === 1'b0 && task_ready === 1'b0 && res_valid === 1'b0)
        else fail($sformatf("core domain in reset but fill_ready %b task_ready %b res_valid %b",
                            fill_ready, task_ready, res_valid));
    check_channel(0, "fill", core_judged && !core_quiet, fill_valid, fill_ready,
                  {fill_restart, fill_first, fill_data});
    check_channel(1, "task", core_judged && !core_quiet, task_valid, task_ready, 258'(task_data));
    check_channel(2, "res", core_judged && !core_quiet, res_valid, res_ready, 258'(res_data));
  end

  always @(posedge cfg_clk) begin
    if (cfg_judged && cfg_quiet)
      assert (axil_awready === 1'b0 && axil_wready === 1'b0 && axil_arready === 1'b0 &&
              axil_bvalid === 1'b0 && axil_rvalid === 1'b0)
        else fail($sformatf("cfg domain in reset but awready %b wready %b arready %b bvalid %b rvalid %b",
                            axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    check_channel(3, "axil aw", cfg_judged && !cfg_quiet, axil_awvalid, axil_awready, 258'(axil_awaddr));
    check_channel(4, "axil w", cfg_judged && !cfg_quiet, axil_wvalid, axil_wready, 258'({axil_wstrb, axil_wdata}));
    check_channel(5, "axil b", cfg_judged && !cfg_quiet, axil_bvalid, axil_bready, 258'(axil_bresp));
    check_channel(6, "axil ar", cfg_judged && !cfg_quiet, axil_arvalid, axil_arready, 258'(axil_araddr));
    check_channel(7, "axil r", cfg_judged && !cfg_quiet, axil_rvalid, axil_rready, 258'({axil_rresp, axil_rdata}));
  end

  // Result rows, in order
  int rows_expected = 0;
  int rows_received = 0;
  int last_row_cycle = 0;

  always @(posedge core_clk) begin
    if (core_judged && res_valid === 1'b1 && res_ready) begin
      if (rows_received >= rows_expected)
        fail($sformatf("unexpected result row %0d: got %064h", rows_received, res_data));
      else if (res_data !== expect_rows[rows_received])
        fail($sformatf("row %0d expected %064h got %064h", rows_received, expect_rows[rows_received],
                       res_data));
      rows_received <= rows_received + 1;
      last_row_cycle <= core_cycle;
    end
  end

  // Result back-pressure
  // With held_row set, res_ready drops at the edge that takes the row before it, so that row
  // waits at the output until result_take raises res_ready.
  int stretch_left = 0;
  bit result_hold = 1'b0;
  bit result_take = 1'b0;
  int held_row = -1;

  always @(posedge core_clk) begin
    if (result_hold) begin
      res_ready <= 1'b0;
    end else if (result_take) begin
      res_ready <= 1'b1;
    end else if (held_row >= 0 && rows_received + int'(res_valid === 1'b1 && res_ready) >= held_row) begin
      res_ready <= 1'b0;
    end else if (stretch_left > 0) begin
      stretch_left <= stretch_left - 1;
    end else if (long_stalls) begin
      if (res_ready) begin
        res_ready <= 1'b0;
        stretch_left <= 100 + int'(draw(STREAM_RESULT) % 400);
      end else begin
        res_ready <= 1'b1;
        stretch_left <= 10 + int'(draw(STREAM_RESULT) % 60);
      end
    end else begin
      res_ready <= chance(STREAM_RESULT, ready_percent);
    end
  end

  // Watchdog
  int last_progress = 0;
  int cycle_limit = 100000;

  always @(posedge core_clk) begin
    if ((fill_valid && fill_ready === 1'b1) || (task_valid && task_ready === 1'b1) ||
        (res_valid === 1'b1 && res_ready) || (axil_arvalid && axil_arready === 1'b1) ||
        (axil_awvalid && axil_awready === 1'b1) || !core_rst_n)
      last_progress <= core_cycle;
    else if (core_cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (%0d of %0d rows received)",
                     STALL_LIMIT, rows_received, rows_expected));
    if (core_cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // Wait counters as the ports show them
  // Core edges are numbered as core_cycle counts them. Every edge is judged on the values it
  // samples, and the counts held after each edge are what FILL_WAITS and RESULT_WAITS must hold.
  logic [31:0] fill_waits = '0;
  logic [31:0] result_waits = '0;
  logic [31:0] fill_waits_earlier = '0;
  logic [31:0] result_waits_earlier = '0;
  bit fill_restart_phase = 1'b1;

  // Bus requests in flight, for the write that a response ends and the latency of each read
  logic [11:0] write_addresses [$];
  logic [35:0] write_payloads [$];
  int read_accepts [$];

  // Counts that the last read must return, and its edges
  logic [31:0] read_fill_waits = '0;
  logic [31:0] read_result_waits = '0;
  logic [31:0] read_fill_live = '0;
  logic [31:0] read_result_live = '0;
  int read_edge = 0;
  int read_latency = 0;

  // Result wait of the edge at which the last CONTROL[0] clear acted
  bit clear_lost_result = 1'b0;

  // STATUS.RESULT_VALID and CORE_RESET that the last read must return, from res_valid in the
  // cycle that ends at its data edge and the one before
  bit read_result_valid = 1'b0;
  bit read_core_reset = 1'b0;
  bit read_result_turn = 1'b0;
  bit read_result_port = 1'b0;
  bit result_valid_before = 1'b0;
  bit result_valid_earlier = 1'b0;
  int last_take_edge = 0;

  // cfg_clk as it stood after the last core edge, so that a core edge knows whether cfg_clk
  // rises with it
  bit cfg_high = 1'b0;
  int last_cfg_edge = 0;
  bit rvalid_before = 1'b0;
  bit bvalid_before = 1'b0;

  always @(negedge core_clk)
    cfg_high <= cfg_clk;

  always @(posedge core_clk) begin
    int edge_now;
    bit fill_wait;
    bit result_wait;
    bit clear;
    logic [11:0] address;
    logic [35:0] payload;

    edge_now = core_cycle + 1;
    clear = 1'b0;

    // Bus handshakes on cfg edges, all dropped by the cfg logic reset
    if (!cfg_high) begin
      last_cfg_edge = edge_now;
      if (!cfg_reset_history[2]) begin
        write_addresses.delete();
        write_payloads.delete();
        read_accepts.delete();
      end else begin
        if (axil_awvalid && axil_awready === 1'b1)
          write_addresses.push_back(axil_awaddr);
        if (axil_wvalid && axil_wready === 1'b1)
          write_payloads.push_back({axil_wstrb, axil_wdata});
        if (axil_arvalid && axil_arready === 1'b1)
          read_accepts.push_back(edge_now);
      end
    end

    // Read data are taken at the edge before this one, from the counts of the cycles before
    // it, and read as 0 while that edge has the core logic in reset
    if (axil_rvalid === 1'b1 && !rvalid_before) begin
      read_edge = edge_now - 1;
      read_latency = read_accepts.size() > 0 ? read_edge - read_accepts.pop_front() : 0;
      read_fill_live = fill_waits_earlier;
      read_result_live = result_waits_earlier;
      read_fill_waits = core_reset_history[3] ? fill_waits_earlier : '0;
      read_result_waits = core_reset_history[3] ? result_waits_earlier : '0;
      read_core_reset = !core_reset_history[3];
      read_result_valid = core_reset_history[3] && result_valid_before;
      read_result_turn = result_valid_before != result_valid_earlier;
      read_result_port = result_valid_before;
    end

    // A write response raised at the edge before this one clears at this edge
    if (axil_bvalid === 1'b1 && !bvalid_before && write_addresses.size() > 0 && write_payloads.size() > 0) begin
      address = write_addresses.pop_front();
      payload = write_payloads.pop_front();
      clear = address == ADDR_CONTROL && payload[32] && payload[0];
    end

    // Events of the cycle that this edge ends
    fill_wait = !fill_restart_phase && fill_ready === 1'b1 && !fill_valid;
    result_wait = res_valid === 1'b1 && !res_ready;
    fill_waits_earlier = fill_waits;
    result_waits_earlier = result_waits;
    if (!core_reset_history[2]) begin
      fill_waits = '0;
      result_waits = '0;
      fill_restart_phase = 1'b1;
    end else if (clear) begin
      clear_lost_result = result_wait;
      fill_waits = '0;
      result_waits = '0;
    end else begin
      fill_waits = fill_waits + 32'(fill_wait);
      result_waits = result_waits + 32'(result_wait);
    end

    // The marker beat ends the restart phase, so waits count from the next cycle on
    if (core_reset_history[2] && fill_restart_phase && fill_valid && fill_ready === 1'b1 && fill_restart)
      fill_restart_phase = 1'b0;

    if (res_valid === 1'b1 && res_ready)
      last_take_edge = edge_now;
    result_valid_earlier = result_valid_before;
    result_valid_before = res_valid === 1'b1;

    rvalid_before = axil_rvalid === 1'b1;
    bvalid_before = axil_bvalid === 1'b1;
  end

  function automatic bit cfg_edge_at(int core_edge);
    return (core_edge - last_cfg_edge) % 2 == 0;
  endfunction

  // Task and fill streams
  int tasks_sent = 0;
  int fill_sent = 0;
  int first_task_cycle = -1;

  // The fill stream waits before row fill_hold_at until fill_hold_rows results have been taken
  int fill_hold_at = MAX_FILL;
  int fill_hold_rows = 0;

  // Procedural stimulus samples at the rising edge and drives at the falling edge of core_clk,
  // because a flop in Verilator can see a non-blocking drive from a process woken on its edge.
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      @(negedge core_clk);
    end
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) begin
      @(posedge cfg_clk);
      @(negedge core_clk);
    end
  endtask

  task automatic send_tasks(int first, int last);
    bit taken;
    for (int index = first; index < last; index++) begin
      core_cycles(pick_gap(STREAM_TASK, task_gap_percent));
      task_valid = 1'b1;
      task_data = task_words[index];
      do begin
        @(posedge core_clk);
        taken = task_ready === 1'b1;
        if (taken && first_task_cycle < 0)
          first_task_cycle = core_cycle;
        @(negedge core_clk);
      end while (!taken);
      tasks_sent++;
      task_valid = 1'b0;
      task_data = {draw(STREAM_DATA), draw(STREAM_DATA)};
    end
  endtask

  task automatic send_fill(int first, int last);
    bit taken;
    for (int index = first; index < last; index++) begin
      core_cycles(pick_gap(STREAM_FILL, fill_gap_percent));
      while (index == fill_hold_at && rows_received < fill_hold_rows)
        core_cycles(1);
      if (fill_words[index][258])
        core_cycles(LATE_ROW_GAP);
      fill_valid = 1'b1;
      fill_first = fill_words[index][256];
      fill_restart = fill_words[index][257];
      fill_data = fill_words[index][255:0];
      do begin
        @(posedge core_clk);
        taken = fill_ready === 1'b1;
        @(negedge core_clk);
      end while (!taken);
      fill_sent++;
      fill_valid = 1'b0;
      fill_restart = 1'b0;
      fill_first = draw(STREAM_DATA) % 2 == 1;
      for (int word = 0; word < 8; word++)
        fill_data[32 * word +: 32] = draw(STREAM_DATA);
    end
  endtask

  task automatic wait_rows(int count);
    while (rows_received < count)
      core_cycles(1);
  endtask

  // Register file as software sees it
  logic [31:0] model_registers [16];

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_SLOPE: return 32'h0000_00FF;
      ADDR_SCORE: return 32'h0000_001F;
      ADDR_REQUANT: return 32'h0000_1F1F;
      ADDR_BETA0, ADDR_BETA1, ADDR_BETA2, ADDR_BETA3: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_reset();
    foreach (model_registers[index])
      model_registers[index] = '0;
    model_registers[ADDR_SLOPE[5:2]] = 32'h33;
    model_registers[ADDR_SCORE[5:2]] = 32'h8;
    for (int relation = 0; relation < 4; relation++)
      model_registers[int'(ADDR_BETA0[5:2]) + relation] = 32'h3F80_0000;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    if (field_mask(address) == 0)
      return;
    value = model_registers[address[5:2]];
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        value[8 * lane +: 8] = data[8 * lane +: 8];
    model_registers[address[5:2]] = value & field_mask(address);
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    return model_registers[address[5:2]];
  endfunction

  // AXI4-Lite master
  int write_accept_cycle;
  int write_response_cycle;
  int read_accept_cycle;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited = 0;

    axil_bready = 1'b0;
    forever begin
      if (!address_done && waited >= address_delay) begin
        axil_awvalid = 1'b1;
        axil_awaddr = address;
      end
      if (!data_done && waited >= data_delay) begin
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = strobe;
      end
      @(posedge cfg_clk);
      waited++;
      if (axil_bvalid === 1'b1)
        fail($sformatf("write response to 0x%03h before its address and data were taken", address));
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      if (address_taken || data_taken)
        write_accept_cycle = cfg_cycle;
      @(negedge core_clk);
      if (address_taken) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
        axil_awaddr = 12'(draw(STREAM_AXI));
      end
      if (data_taken) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
        axil_wdata = draw(STREAM_AXI);
        axil_wstrb = 4'(draw(STREAM_AXI));
      end
      if (address_done && data_done)
        break;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write to 0x%03h not taken in %0d cfg cycles", address, AXI_TIMEOUT));
    end

    waited = 0;
    do begin
      axil_bready = chance(STREAM_AXI, axi_ready_percent);
      @(posedge cfg_clk);
      response_taken = axil_bvalid === 1'b1 && axil_bready;
      response = axil_bresp;
      write_response_cycle = cfg_cycle;
      @(negedge core_clk);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("no write response for 0x%03h in %0d cfg cycles", address, AXI_TIMEOUT));
    end while (!response_taken);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited = 0;

    axil_rready = 1'b0;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do begin
      @(posedge cfg_clk);
      if (axil_rvalid === 1'b1)
        fail($sformatf("read data for 0x%03h before its address was taken", address));
      address_taken = axil_arready === 1'b1;
      read_accept_cycle = cfg_cycle;
      @(negedge core_clk);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("read of 0x%03h not taken in %0d cfg cycles", address, AXI_TIMEOUT));
    end while (!address_taken);
    axil_arvalid = 1'b0;
    axil_araddr = 12'(draw(STREAM_AXI));

    waited = 0;
    do begin
      axil_rready = chance(STREAM_AXI, axi_ready_percent);
      @(posedge cfg_clk);
      data_taken = axil_rvalid === 1'b1 && axil_rready;
      data = axil_rdata;
      response = axil_rresp;
      @(negedge core_clk);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("no read data for 0x%03h in %0d cfg cycles", address, AXI_TIMEOUT));
    end while (!data_taken);
    axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    axi_write(address, data, strobe, response, int'(draw(STREAM_AXI) % 3), int'(draw(STREAM_AXI) % 3));
    if (response !== expected_response)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b, expected %b", data, address, response,
                     expected_response));
    if (response == OKAY)
      model_write(address, data, strobe);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of 0x%03h answered %b, expected %b", address, response, expected_response));
    if (address == ADDR_STATUS && response == OKAY)
      check_status_read(data);
  endtask

  // Every STATUS read, against what the ports showed at its data edge
  int status_reads = 0;
  int status_reads_valid = 0;
  int status_reads_turn = 0;
  int status_reads_in_reset = 0;

  function automatic void check_status_read(logic [31:0] data);
    if (data[4] !== read_result_valid)
      fail($sformatf("STATUS 0x%08h taken at core edge %0d: RESULT_VALID expected %b (res_valid %b, core reset %b)",
                     data, read_edge, read_result_valid, read_result_port, read_core_reset));
    if (data[2] !== read_core_reset)
      fail($sformatf("STATUS 0x%08h taken at core edge %0d: CORE_RESET expected %b", data, read_edge,
                     read_core_reset));
    if (read_core_reset && data !== STATUS_CORE_RESET)
      fail($sformatf("STATUS 0x%08h taken at core edge %0d in core reset, expected 0x%08h", data, read_edge,
                     STATUS_CORE_RESET));
    if (data[31:5] !== '0)
      fail($sformatf("STATUS 0x%08h taken at core edge %0d has unused bits set", data, read_edge));
    status_reads++;
    status_reads_valid += int'(read_result_valid);
    status_reads_turn += int'(read_result_turn);
    status_reads_in_reset += int'(read_core_reset);
  endfunction

  // STATUS.RESULT_VALID is taken from the ports, as read_register has checked it
  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (address == ADDR_STATUS)
      expected[4] = read_result_valid;
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h expected 0x%08h got 0x%08h", what, address, expected, data));
  endtask

  task automatic expect_settings(string what);
    foreach (model_registers[index])
      if (field_mask(12'(index * 4)) != 0)
        expect_register(12'(index * 4), model_registers[index], what);
  endtask

  task automatic write_config(part_t part);
    for (int index = part.first_config; index < part.first_config + part.writes; index++)
      write_register(config_words[index][43:32], config_words[index][31:0]);
    expect_settings("configuration read back");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status == 0)
        return;
    end
    fail($sformatf("STATUS still 0x%08h after the last result", status));
  endtask

  // Resets
  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_cycles(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_cycles(3);
    expect_register(ADDR_STATUS, STATUS_RESTART, "STATUS after power-on reset");
    expect_waits("in the restart phase after power-on");
    send_restart();
    expect_waits("after the restart markers");
  endtask

  // RESTART descriptor and marker beat, with random bits wherever the tile must ignore them
  task automatic send_restart();
    bit descriptor_taken = 1'b0;
    bit marker_taken = 1'b0;

    task_valid = 1'b1;
    task_data = {OP_RESTART, 28'(draw(STREAM_RESTART)), draw(STREAM_RESTART)};
    fill_valid = 1'b1;
    fill_restart = 1'b1;
    fill_first = draw(STREAM_RESTART) % 2 == 1;
    for (int word = 0; word < 8; word++)
      fill_data[32 * word +: 32] = draw(STREAM_RESTART);
    while (!(descriptor_taken && marker_taken)) begin
      @(posedge core_clk);
      descriptor_taken |= task_valid && task_ready === 1'b1;
      marker_taken |= fill_valid && fill_ready === 1'b1;
      @(negedge core_clk);
      task_valid = !descriptor_taken;
      fill_valid = !marker_taken;
      fill_restart = !marker_taken;
    end
  endtask

  // Releases core_rst_n with a descriptor and a fill beat held valid, which must both be taken
  // at the fourth edge after the release
  task automatic release_core_reset();
    int release_cycle;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    release_cycle = core_cycle;
    repeat (4)
      @(posedge core_clk);
    if (task_ready !== 1'b1 || fill_ready !== 1'b1)
      fail($sformatf("no transfer at the fourth edge after core reset exit: task_ready %b fill_ready %b",
                     task_ready, fill_ready));
    $display("core reset exit at edge %0d, first transfers at edge %0d", release_cycle, core_cycle);
    @(negedge core_clk);
    tasks_sent++;
    task_valid = 1'b0;
  endtask

  // Common run: configuration, traffic, results, final state
  task automatic run_traffic(part_t part);
    write_config(part);
    rows_expected = part.first_row + part.rows;
    fork
      send_tasks(part.first_task, part.first_task + part.tasks);
      send_fill(part.first_fill, part.first_fill + part.fill);
    join
    wait_rows(rows_expected);
  endtask

  // CONFLICTS as read at the end of the last run, -1 before any
  int end_conflicts = -1;

  // Final ERROR, idle STATUS and counters; exact counts cover tasks first to last - 1
  task automatic check_end_state(logic [31:0] error, bit counters_exact, int first, int last);
    logic [31:0] neighbors;
    logic [31:0] cycles;
    logic [31:0] conflicts;
    logic [31:0] latency;
    logic [31:0] fill_waits_read;
    logic [31:0] result_waits_read;
    int run_cycles;

    wait_idle();
    expect_register(ADDR_ERROR, error, "ERROR at the end");

    read_register(ADDR_NEIGHBORS, neighbors);
    read_register(ADDR_CYCLES, cycles);
    read_register(ADDR_CONFLICTS, conflicts);
    read_register(ADDR_MAX_LATENCY, latency);
    read_register(ADDR_FILL_WAITS, fill_waits_read);
    check_wait_read(ADDR_FILL_WAITS, fill_waits_read, "at the end");
    read_register(ADDR_RESULT_WAITS, result_waits_read);
    check_wait_read(ADDR_RESULT_WAITS, result_waits_read, "at the end");
    run_cycles = core_cycle;
    end_conflicts = int'(conflicts);
    $display("counters: %0d neighbors, %0d busy cycles, %0d conflict cycles, latency %0d",
             neighbors, cycles, conflicts, latency);
    $display("wait counters: %0d fill, %0d result in %0d cycles", fill_waits_read, result_waits_read, run_cycles);
    if (cycles > run_cycles || neighbors > cycles || conflicts > cycles)
      fail($sformatf("counters out of range: %0d neighbors, %0d busy cycles, %0d conflict cycles in %0d cycles",
                     neighbors, cycles, conflicts, run_cycles));
    if (fill_waits_read > run_cycles || result_waits_read > run_cycles)
      fail($sformatf("wait counters out of range: %0d fill and %0d result waits in %0d cycles", fill_waits_read,
                     result_waits_read, run_cycles));
    if (counters_exact) begin
      if (neighbors != vertex_entries(first, last))
        fail($sformatf("NEIGHBORS expected %0d got %0d", vertex_entries(first, last), neighbors));
      if (has_gather(first, last) && latency != GATHER_LATENCY)
        fail($sformatf("MAX_LATENCY expected %0d got %0d", GATHER_LATENCY, latency));
      if (has_gather(first, last) && cycles == 0)
        fail("CYCLES stayed 0 through the run");
    end

    // No row may follow the last expected one
    core_cycles(64);
  endtask

  task automatic check_counter_clear();
    write_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL reads as zero");
    expect_register(ADDR_NEIGHBORS, 32'h0, "NEIGHBORS after CONTROL clear");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after CONTROL clear");
    expect_register(ADDR_CONFLICTS, 32'h0, "CONFLICTS after CONTROL clear");
    expect_register(ADDR_MAX_LATENCY, 32'h0, "MAX_LATENCY after CONTROL clear");
    expect_waits("after CONTROL clear");
  endtask

  // Wait counters, each read against the count of the edge at which its data were taken
  task automatic check_wait_read(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] expected;
    expected = address == ADDR_FILL_WAITS ? read_fill_waits : read_result_waits;
    if (data !== expected)
      fail($sformatf("%s: %s expected %0d got %0d (data taken at core edge %0d)", what,
                     address == ADDR_FILL_WAITS ? "FILL_WAITS" : "RESULT_WAITS", expected, data, read_edge));
  endtask

  task automatic expect_waits(string what);
    logic [31:0] fill;
    logic [31:0] result;
    read_register(ADDR_FILL_WAITS, fill);
    check_wait_read(ADDR_FILL_WAITS, fill, what);
    read_register(ADDR_RESULT_WAITS, result);
    check_wait_read(ADDR_RESULT_WAITS, result, what);
    $display("waits %s: %0d fill, %0d result", what, fill, result);
  endtask

  // Read whose data the tile is to take at core edge target, presented as early as the
  // latency of the last read asks
  task automatic read_at_edge(logic [11:0] address, int target, output logic [31:0] data);
    int accept;
    accept = target - read_latency;
    while (core_cycle < accept - 1)
      core_cycles(1);
    read_register(address, data);
  endtask

  // Stream progress when the last core reset was asserted
  int fill_at_reset;
  int rows_at_reset;

  // Core reset with a read aimed at edge k+3, the first edge at which the counters read as
  // reset. At that edge the counters still hold the counts of the cycles before the reset, so
  // only the read mask can return 0.
  task automatic core_reset_with_read(logic [11:0] address);
    logic [31:0] data;
    int entry;

    entry = core_cycle + 1;
    if (!cfg_edge_at(entry + 3))
      entry++;
    while (entry + 3 - read_latency <= core_cycle)
      entry += 2;
    fork
      begin
        while (core_cycle < entry - 1)
          core_cycles(1);
        core_rst_n = 1'b0;
        fill_at_reset = fill_sent;
        rows_at_reset = rows_received;
      end
      read_at_edge(address, entry + 3, data);
    join
    check_wait_read(address, data, "read as the core reset acts");
    $display("read of 0x%03h taken at edge k+%0d of a core reset: %0d, with %0d fill and %0d result waits before it",
             address, read_edge - entry, data, read_fill_live, read_result_live);
  endtask

  // Core reset release with a read aimed at edge m+3, the first edge at which the counters read
  // live again
  task automatic release_core_reset_with_read(logic [11:0] address);
    logic [31:0] data;
    int exit_edge;

    if (!cfg_edge_at(core_cycle + 4))
      core_cycles(1);
    exit_edge = core_cycle + 1;
    fork
      release_core_reset();
      read_at_edge(address, exit_edge + 3, data);
    join
    check_wait_read(address, data, "read as the core reset ends");
    $display("read of 0x%03h taken at edge m+%0d after a core reset: %0d", address, read_edge - exit_edge, data);
  endtask

  // CONTROL clear while a result row is held back, so that the edge at which the clear acts
  // ends a cycle with a result wait. That wait is lost and the ones after it count.
  task automatic clear_in_traffic(part_t part);
    int waited = 0;

    while (rows_received < part.first_row + 1)
      core_cycles(1);
    if (rows_received >= part.first_row + part.rows - 1)
      fail("testbench: too few result rows left for a clear under back-pressure");
    result_hold = 1'b1;
    while (res_valid !== 1'b1) begin
      core_cycles(1);
      if (++waited > STALL_LIMIT)
        fail("testbench: no result row to hold back");
    end
    core_cycles(4);
    write_register(ADDR_CONTROL, 32'h1);
    if (!clear_lost_result)
      fail("testbench: the clear's edge had no result wait");
    expect_waits("after a clear with a result row held back");
    result_hold = 1'b0;
  endtask

  // Wait counters read while rows flow, so that reads meet edges that count
  task automatic read_waits_in_traffic(part_t part);
    while (rows_received < part.first_row + 1)
      core_cycles(1);
    while (rows_received < part.first_row + part.rows - 2) begin
      expect_waits("in traffic");
      core_cycles(40 + int'(draw(STREAM_AXI) % 80));
    end
  endtask

  // Throughput figures
  task automatic report_figures(string prefix);
    logic [31:0] id;
    logic [31:0] neighbors;
    logic [31:0] cycles;
    logic [31:0] latency;
    int port_cycles;

    read_register(ADDR_ID, id);
    read_register(ADDR_NEIGHBORS, neighbors);
    read_register(ADDR_CYCLES, cycles);
    read_register(ADDR_MAX_LATENCY, latency);
    if (cycles == 0)
      fail("CYCLES is 0, no rate can be given");
    port_cycles = last_row_cycle - first_task_cycle;
    $display("rate at the ports: %0d entries in %0d cycles from first task to last row",
             vertex_entries(0, task_count), port_cycles);
    $display("FIGURE %sneighbors_per_cycle %0.4f", prefix, real'(neighbors) / real'(cycles));
    if (prefix == "") begin
      $display("FIGURE lanes %0d", id[7:0]);
      $display("FIGURE gather_latency_cycles %0d", latency);
    end
  endtask

  // Fill writes that wait for banks under a steady gather. Only at 32 lanes can requests come
  // in consecutive cycles, so only there can a segment wait long enough to hold one.
  task automatic check_conflicts();
    logic [31:0] id;
    read_register(ADDR_ID, id);
    if (id[7:0] != 8'd32)
      fail($sformatf("test conflicts needs the 32-lane build, ID reads 0x%08h", id));
    if (id[31:8] != ID_VERSION)
      fail($sformatf("ID expected 0x%06h20 at 32 lanes, got 0x%08h", ID_VERSION, id));
    if (end_conflicts <= 0)
      fail("CONFLICTS stayed 0, so no fill segment ever held a request");
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE conflict_cycles %0d", end_conflicts);
  endtask

  task automatic check_id();
    logic [31:0] id;
    read_register(ADDR_ID, id);
    if (id[31:8] != ID_VERSION || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
      fail($sformatf("ID expected 0x%06h with 16 or 32 lanes, got 0x%08h", ID_VERSION, id));
  endtask

  // Three reads sent back to back while the first read data is held back
  task automatic check_read_queue();
    logic [11:0] addresses [3];
    logic [31:0] expected [3];
    logic [31:0] data;
    logic [1:0] response;
    bit address_taken;
    bit data_taken;
    int issued = 0;
    int returned = 0;
    int waited = 0;

    addresses = '{ADDR_SLOPE, ADDR_BETA2, ADDR_SCORE};
    foreach (addresses[index])
      expected[index] = model_value(addresses[index]);
    while (returned < 3) begin
      if (issued < 3) begin
        axil_arvalid = 1'b1;
        axil_araddr = addresses[issued];
      end
      axil_rready = waited >= 12 && chance(STREAM_AXI, axi_ready_percent);
      @(posedge cfg_clk);
      address_taken = axil_arvalid && axil_arready === 1'b1;
      data_taken = axil_rvalid === 1'b1 && axil_rready;
      data = axil_rdata;
      response = axil_rresp;
      @(negedge core_clk);
      if (address_taken) begin
        issued++;
        axil_arvalid = 1'b0;
      end
      if (data_taken) begin
        if (returned >= issued || response !== OKAY || data !== expected[returned])
          fail($sformatf("queued read %0d of 0x%03h returned 0x%08h (%b), expected 0x%08h", returned,
                         addresses[returned], data, response, expected[returned]));
        returned++;
      end
      if (++waited > AXI_TIMEOUT)
        fail("queued reads not answered");
    end
    axil_rready = 1'b0;
  endtask

  // AXI4-Lite rules: errors, read-only registers, strobes, W1C, a write and a read together
  task automatic check_axi_rules();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] write_response;
    logic [1:0] read_response;

    check_id();

    // Misaligned and unmapped reads
    read_register(12'h011, data, SLVERR);
    if (data !== 0)
      fail($sformatf("misaligned read returned 0x%08h", data));
    expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after a misaligned read");
    write_register(ADDR_ERROR, AXI_ERROR);
    expect_register(ADDR_ERROR, expected_error, "ERROR after clearing AXI_ERROR");
    read_register(12'h01C, data, SLVERR);
    if (data !== 0)
      fail($sformatf("unmapped read returned 0x%08h", data));
    read_register(12'h030, data, SLVERR);
    read_register(12'h050, data, SLVERR);
    read_register(12'h05C, data, SLVERR);
    read_register(12'h056, data, SLVERR);
    if (data !== 0)
      fail($sformatf("misaligned read in RESULT_WAITS returned 0x%08h", data));
    read_register(12'h800, data, SLVERR);
    read_register(12'hFFC, data, SLVERR);
    expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after unmapped reads");
    write_register(ADDR_ERROR, AXI_ERROR, 4'b0001);
    expect_register(ADDR_ERROR, expected_error, "ERROR after clearing AXI_ERROR");

    // Misaligned and unmapped writes change nothing
    write_register(12'h012, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h023, 32'h1234_5678, 4'hF, SLVERR);
    write_register(12'h034, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h050, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h055, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_settings("after misaligned and unmapped writes");
    expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after bad writes");

    // Writing 0 leaves ERROR bits alone
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after writing 0");
    write_register(ADDR_ERROR, AXI_ERROR, 4'b1110);
    expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after a W1C without its byte strobe");
    write_register(ADDR_ERROR, AXI_ERROR);
    expect_register(ADDR_ERROR, expected_error, "ERROR after W1C");

    // Read-only registers ignore writes with OKAY
    read_register(ADDR_ID, previous);
    write_register(ADDR_ID, ~previous);
    expect_register(ADDR_ID, previous, "ID after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    read_register(ADDR_NEIGHBORS, previous);
    write_register(ADDR_NEIGHBORS, ~previous);
    expect_register(ADDR_NEIGHBORS, previous, "NEIGHBORS after a write");
    read_register(ADDR_MAX_LATENCY, previous);
    write_register(ADDR_MAX_LATENCY, ~previous);
    expect_register(ADDR_MAX_LATENCY, previous, "MAX_LATENCY after a write");
    expect_waits("before writes to the wait counters");
    write_register(ADDR_FILL_WAITS, ~read_fill_waits);
    write_register(ADDR_RESULT_WAITS, ~read_result_waits);
    expect_waits("after writes to the wait counters");
    expect_register(ADDR_ERROR, expected_error, "ERROR after writes to read-only registers");

    // CONTROL needs its low byte strobe
    read_register(ADDR_NEIGHBORS, previous);
    write_register(ADDR_CONTROL, 32'h1, 4'b1110);
    expect_register(ADDR_NEIGHBORS, previous, "NEIGHBORS after CONTROL without its byte strobe");
    expect_waits("after CONTROL without its byte strobe");

    // Byte strobes and field widths
    write_register(ADDR_SLOPE, 32'h1234_5678, 4'b0001);
    write_register(ADDR_BETA1, 32'hAABB_CCDD, 4'b1010);
    write_register(ADDR_BETA2, 32'h1122_3344, 4'b0101);
    write_register(ADDR_BETA3, 32'h5566_7788, 4'b0000);
    write_register(ADDR_REQUANT, 32'hFFFF_FFFF, 4'b0010);
    write_register(ADDR_SCORE, 32'hFFFF_FFFF);
    expect_settings("after strobed writes");
    write_register(ADDR_REQUANT, 32'h0000_0A05);
    write_register(ADDR_SCORE, 32'h0000_0007);
    expect_settings("after full writes");

    // Address after data and data after address
    axi_write(ADDR_SLOPE, 32'h0000_00C1, 4'hF, write_response, 4, 0);
    if (write_response !== OKAY)
      fail("write with data ahead of address not answered OKAY");
    model_write(ADDR_SLOPE, 32'h0000_00C1, 4'hF);
    axi_write(ADDR_BETA0, 32'h4000_0000, 4'hF, write_response, 0, 5);
    if (write_response !== OKAY)
      fail("write with address ahead of data not answered OKAY");
    model_write(ADDR_BETA0, 32'h4000_0000, 4'hF);
    expect_settings("after split writes");

    // A write and a read of one register presented together
    previous = model_value(ADDR_SCORE);
    fork
      axi_write(ADDR_SCORE, 32'h0000_0015, 4'hF, write_response);
      axi_read(ADDR_SCORE, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY)
      fail("write and read of SCORE together not both answered OKAY");
    model_write(ADDR_SCORE, 32'h0000_0015, 4'hF);
    $display("write and read of SCORE taken at cfg cycles %0d and %0d, write answered at %0d",
             write_accept_cycle, read_accept_cycle, write_response_cycle);
    if (read_accept_cycle <= write_accept_cycle) begin
      if (data !== previous)
        fail($sformatf("read of SCORE taken with or before its write returned 0x%08h, expected the old 0x%08h",
                       data, previous));
    end else if (read_accept_cycle > write_response_cycle) begin
      if (data !== model_value(ADDR_SCORE))
        fail($sformatf("read of SCORE taken after the write response returned 0x%08h, expected 0x%08h", data,
                       model_value(ADDR_SCORE)));
    end else if (data !== previous && data !== model_value(ADDR_SCORE)) begin
      fail($sformatf("read of SCORE during its write returned 0x%08h, neither old nor new value", data));
    end
    expect_settings("after the write and read together");
    check_read_queue();

    // Core error bits clear by W1C too
    if (expected_error != 0) begin
      write_register(ADDR_ERROR, expected_error);
      expect_register(ADDR_ERROR, 32'h0, "ERROR after clearing every bit");
    end
  endtask

  // Main sequence
  part_t main_part;
  part_t after_part;
  part_t stale_part;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    seed_streams();
    model_reset();
    $display("test %s%s, seed %0d, core_clk period %0.3f ns", test_name,
             then_name != "" ? {" then ", then_name} : "", seed, period_ns);

    case (test_name)
      "workload", "skewed", "shadow", "conflicts": begin
        task_gap_percent = 2;
        fill_gap_percent = 2;
        longest_gap = 2;
        ready_percent = 97;
      end
      "edges": begin
        fill_gap_percent = 50;
        longest_gap = 40;
      end
      "stalls": begin
        task_gap_percent = 10;
        fill_gap_percent = 10;
        long_stalls = 1'b1;
      end
      default: ;
    endcase

    if (result_test(test_name))
      load_result_case(test_name);
    else
      load_case({"tests/cases/", test_name, "/"}, main_part);
    if (test_name == "reset_core" || test_name == "reset_cfg" || test_name == "reconfig" ||
        test_name == "overfill")
      load_case({"tests/cases/", test_name, "/after/"}, after_part);
    if (test_name == "reset_core")
      load_case({"tests/cases/", test_name, "/stale/"}, stale_part);
    if (then_name != "" && (!result_test(then_name) || result_test(test_name)))
      fail({"no follow-on test ", then_name, " after ", test_name});
    cycle_limit = 40000 + 16 * (task_count + fill_count) + 300 * row_count;
    expected_error = main_part.error;
    start_up();

    case (test_name)
      "workload", "skewed": begin
        fork
          run_traffic(main_part);
          if (test_name == "workload")
            read_waits_in_traffic(main_part);
        join
        check_end_state(main_part.error, main_part.error == 0, 0, task_count);
        report_figures(test_name == "workload" ? "" : "skewed_");
        check_id();
        check_counter_clear();
      end
      "conflicts": begin
        run_traffic(main_part);
        check_end_state(main_part.error, main_part.error == 0, 0, task_count);
        check_conflicts();
        check_counter_clear();
      end
      "project", "halfswap", "edges", "shadow", "stalls": begin
        fork
          run_traffic(main_part);
          if (test_name == "stalls")
            read_waits_in_traffic(main_part);
        join
        check_end_state(main_part.error, main_part.error == 0, 0, task_count);
        check_counter_clear();
      end
      "overfill": begin
        run_traffic(main_part);
        check_end_state(main_part.error, 1'b0, 0, main_part.tasks);
        write_register(ADDR_ERROR, main_part.error);
        expect_register(ADDR_ERROR, 32'h0, "ERROR cleared between the parts");
        check_counter_clear();
        fork
          run_traffic(after_part);
          clear_in_traffic(after_part);
        join
        check_end_state(after_part.error, 1'b0, after_part.first_task, task_count);
        check_counter_clear();
      end
      "errors": begin
        run_traffic(main_part);
        check_end_state(main_part.error, 1'b0, 0, task_count);
        check_axi_rules();
        check_counter_clear();
      end
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reconfig": run_reconfig();
      "result_hold", "result_reset": run_result_test(test_name);
      default: fail({"unknown test ", test_name});
    endcase

    // The follow-on case is loaded only now, so that the main test's counts cover its own tasks
    if (then_name != "") begin
      load_result_case(then_name);
      cycle_limit = core_cycle + 40000 + 16 * (task_count + fill_count) + 300 * row_count;
      run_result_test(then_name);
    end

    $display("STATUS reads: %0d checked, %0d with RESULT_VALID, %0d at a change of res_valid, %0d in core reset",
             status_reads, status_reads_valid, status_reads_turn, status_reads_in_reset);
    $display("FIGURE cycles %0d", core_cycle);
    pass();
  end

  // Core reset in the middle of a load, with the router still sending that load's rows
  task automatic run_reset_core();
    logic [63:0] last_load;
    int load_rows;
    int cut;

    write_config(main_part);
    rows_expected = main_part.rows;

    // The reset cuts the last descriptor, a LOAD_FEAT, after a few of its rows, while the
    // vertices before it are gathered
    last_load = task_words[main_part.tasks - 1];
    load_rows = int'(last_load[24:16]);
    if (last_load[63:60] != 4'd1 || load_rows < 40)
      fail("testbench: reset_core case does not end with a long LOAD_FEAT");
    cut = main_part.fill - load_rows + 2 + int'(draw(STREAM_FILL) % 24);
    fill_hold_at = cut;
    fill_hold_rows = MAX_ROWS + 1;

    fork
      send_tasks(0, main_part.tasks);
      send_fill(0, after_part.first_fill + after_part.fill);
      begin
        while (fill_sent < cut || rows_received < main_part.rows - 1)
          core_cycles(1);
        if (tasks_sent != main_part.tasks)
          fail("core reset due before every descriptor of the first part was taken");
        expect_register(ADDR_ERROR, main_part.error, "ERROR before core reset");
        expect_register(ADDR_STATUS, 32'h3, "STATUS with the last load open");

        // Reset two rows after the fill resumes, so that a row is in the segment buffer
        fill_hold_rows = 0;
        while (fill_sent < cut + 2)
          core_cycles(1);
        core_reset_with_read(ADDR_FILL_WAITS);
        $display("core reset with %0d of %0d fill rows and %0d of %0d result rows taken", fill_at_reset,
                 main_part.fill, rows_at_reset, main_part.rows);
        if (rows_at_reset >= main_part.rows)
          fail("testbench: the last vertex finished before the core reset");

        // Core registers read their reset values, the register file keeps its settings
        cfg_cycles(2);
        if (rows_received < main_part.rows)
          rows_received = main_part.rows;
        expect_register(ADDR_STATUS, STATUS_CORE_RESET, "STATUS in core reset");
        expect_register(ADDR_NEIGHBORS, 32'h0, "NEIGHBORS in core reset");
        expect_register(ADDR_CYCLES, 32'h0, "CYCLES in core reset");
        expect_register(ADDR_MAX_LATENCY, 32'h0, "MAX_LATENCY in core reset");
        expect_register(ADDR_ERROR, 32'h0, "ERROR in core reset");
        expect_waits("in core reset");
        expect_settings("register file in core reset");
        if (fill_valid !== 1'b1 || fill_sent >= main_part.fill)
          fail("testbench: no row of the cut load left to send through the reset");

        // The RESTART that starts part two waits with the remaining fill rows
        if (task_words[after_part.first_task][63:60] != OP_RESTART)
          fail("testbench: reset_core/after does not start with RESTART");
        task_valid = 1'b1;
        task_data = task_words[after_part.first_task];
        rows_expected = after_part.first_row + after_part.rows;
        release_core_reset_with_read(ADDR_RESULT_WAITS);
        expect_waits("after core reset");
        send_tasks(after_part.first_task + 1, after_part.first_task + after_part.tasks);
      end
    join
    wait_rows(rows_expected);
    if (fill_sent != after_part.first_fill + after_part.fill)
      fail($sformatf("%0d fill rows taken, %0d sent", fill_sent, after_part.first_fill + after_part.fill));

    check_end_state(after_part.error, (after_part.error & ERROR_BAD_DESC) == 0, after_part.first_task,
                    after_part.first_task + after_part.tasks);
    expect_settings("register file after core reset");
    write_register(ADDR_ERROR, after_part.error);
    expect_register(ADDR_ERROR, 32'h0, "ERROR cleared after part two");

    run_stale_reset();
    expect_settings("register file after the second core reset");
  endtask

  // Second core reset, with loads A and B taken and three rows of A written. Descriptors D and
  // E and the other rows of A, B and D still come from the router after the reset.
  task automatic run_stale_reset();
    int marker;
    int restart;

    marker = stale_part.first_fill;
    while (marker < stale_part.first_fill + stale_part.fill && !fill_words[marker][257])
      marker++;
    restart = stale_part.first_task;
    while (restart < stale_part.first_task + stale_part.tasks && task_words[restart][63:60] != OP_RESTART)
      restart++;
    if (marker - stale_part.first_fill < 4 || restart - stale_part.first_task < 4)
      fail("testbench: reset_core/stale has no stale traffic before its markers");
    rows_expected = stale_part.first_row + stale_part.rows;

    fork
      send_tasks(stale_part.first_task, stale_part.first_task + 2);
      send_fill(stale_part.first_fill, stale_part.first_fill + 3);
    join
    expect_register(ADDR_STATUS, STATUS_BUSY | STATUS_LOAD_OPEN, "STATUS with load A open and B waiting");
    core_reset_with_read(ADDR_RESULT_WAITS);
    $display("second core reset with loads A and B taken and three rows of A written");

    // D waits in the router until the tile leaves reset
    core_cycles(3);
    task_valid = 1'b1;
    task_data = task_words[stale_part.first_task + 2];
    fork
      send_fill(stale_part.first_fill + 3, marker);
      begin
        cfg_cycles(2);
        release_core_reset_with_read(ADDR_FILL_WAITS);
        send_tasks(stale_part.first_task + 3, restart);
      end
    join
    core_cycles(4);
    expect_register(ADDR_STATUS, STATUS_RESTART, "STATUS with the stale traffic dropped");
    expect_register(ADDR_ERROR, 32'h0, "ERROR with the stale traffic dropped");
    expect_waits("with the stale traffic dropped");

    // C issues before the fill marker and waits for its rows
    send_tasks(restart, restart + 2);
    core_cycles(4);
    expect_register(ADDR_STATUS, STATUS_RESTART | STATUS_LOAD_OPEN | STATUS_BUSY,
                    "STATUS with C open before the fill marker");
    expect_waits("with C open before the fill marker");

    fork
      send_tasks(restart + 2, stale_part.first_task + stale_part.tasks);
      send_fill(marker, stale_part.first_fill + stale_part.fill);
    join
    wait_rows(rows_expected);
    check_end_state(stale_part.error, (stale_part.error & ERROR_BAD_DESC) == 0, restart,
                    stale_part.first_task + stale_part.tasks);
  endtask

  // Configuration reset while a vertex is gathered and an AXI4-Lite read and write are open
  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    bit read_open;
    bit write_open;

    write_config(main_part);
    read_register(12'h050, data, SLVERR);
    expect_register(ADDR_ERROR, AXI_ERROR, "ERROR after an unmapped read");

    // One clear before the cfg reset, which must neither repeat nor undo it
    write_register(ADDR_CONTROL, 32'h1);
    expect_waits("after a clear before the cfg reset");

    // Open a read with its data held back and a write address without data
    axil_arvalid = 1'b1;
    axil_araddr = ADDR_SLOPE;
    axil_awvalid = 1'b1;
    axil_awaddr = ADDR_SCORE;
    axil_rready = 1'b0;
    read_open = 1'b0;
    write_open = 1'b0;
    for (waited = 0; !(read_open && write_open); waited++) begin
      @(posedge cfg_clk);
      read_open |= axil_arvalid && axil_arready === 1'b1;
      write_open |= axil_awvalid && axil_awready === 1'b1;
      @(negedge core_clk);
      if (read_open)
        axil_arvalid = 1'b0;
      if (write_open)
        axil_awvalid = 1'b0;
      if (waited > AXI_TIMEOUT)
        fail("open read and write address not taken");
    end

    rows_expected = main_part.rows;
    fork
      send_tasks(0, main_part.tasks);
      send_fill(0, main_part.fill);
      begin
        while (rows_received < main_part.rows - 1)
          core_cycles(1);
        cfg_rst_n = 1'b0;
        if (axil_rvalid !== 1'b1)
          fail("open read lost its data before the cfg reset");
        cfg_cycles(4);
        cfg_rst_n = 1'b1;

        // Address valid from the first edge out of reset, taken at the fourth edge after it
        @(posedge cfg_clk);
        @(negedge core_clk);
        axil_arvalid = 1'b1;
        axil_araddr = ADDR_SLOPE;
        repeat (4)
          @(posedge cfg_clk);
        if (axil_arready !== 1'b1)
          fail("read not taken at the fourth edge after cfg reset exit");
        @(negedge core_clk);
        axil_arvalid = 1'b0;
        waited = 0;
        do begin
          axil_rready = chance(STREAM_AXI, axi_ready_percent);
          @(posedge cfg_clk);
          read_open = !(axil_rvalid === 1'b1 && axil_rready);
          data = axil_rdata;
          response = axil_rresp;
          @(negedge core_clk);
          if (++waited > AXI_TIMEOUT)
            fail("no data for the first read after cfg reset");
        end while (read_open);
        axil_rready = 1'b0;
        if (response !== OKAY || data !== 32'h33)
          fail($sformatf("first read after cfg reset returned 0x%08h (%b), expected SLOPE reset value 0x33",
                         data, response));
        $display("cfg reset done with %0d of %0d result rows taken", rows_received, main_part.rows);

        model_reset();
        expect_settings("register file after cfg reset");
        expect_register(ADDR_ERROR, 32'h0, "ERROR after cfg reset");
        expect_waits("after cfg reset");
        check_id();

        // The write address open before the reset must be gone, so this data goes to BETA0 only
        write_register(ADDR_BETA0, 32'h3F80_0000);
        expect_settings("register file after the first write past cfg reset");
      end
    join
    wait_rows(main_part.rows);

    // The last vertex has to finish on its own copies before part two issues with the reset values
    rows_expected = after_part.first_row + after_part.rows;
    fork
      send_tasks(after_part.first_task, after_part.first_task + after_part.tasks);
      send_fill(after_part.first_fill, after_part.first_fill + after_part.fill);
    join
    wait_rows(rows_expected);

    check_end_state(after_part.error, main_part.error == 0 && after_part.error == 0, 0, task_count);
  endtask

  // Configuration writes while the last vertex of each part is gathered
  task automatic run_reconfig();
    int extra_first;

    // Empty vertices after part two, with their zero rows
    extra_first = task_count;
    for (int index = 0; index < 3; index++) begin
      task_words[task_count] = EMPTY_VERTEX;
      expect_rows[row_count] = '0;
      task_count++;
      row_count++;
    end

    write_config(main_part);
    rows_expected = main_part.rows;
    fork
      send_tasks(0, main_part.tasks);
      send_fill(0, main_part.fill);
    join
    while (rows_received < main_part.rows - 1)
      core_cycles(1);

    // BETA1 and BETA3 first, then the empty vertex, then every other register
    rows_expected = row_count;
    write_part_config(after_part, 1'b1);
    send_tasks(after_part.first_task, after_part.first_task + 1);
    core_cycles(8);
    write_part_config(after_part, 1'b0);
    if (rows_received >= main_part.rows)
      fail("testbench: the last vertex of part one finished before the configuration changed");
    expect_settings("configuration of part two");

    fork
      send_tasks(after_part.first_task + 1, after_part.first_task + after_part.tasks);
      send_fill(after_part.first_fill, after_part.first_fill + after_part.fill);
    join
    while (rows_received < after_part.first_row + after_part.rows - 1)
      core_cycles(1);

    // BETA1 alone, to a value that BETA3 does not hold
    write_register(ADDR_BETA1, 32'hC000_0000);
    send_tasks(extra_first, task_count);
    if (rows_received >= after_part.first_row + after_part.rows)
      fail("testbench: the last vertex of part two finished before BETA1 changed");
    wait_rows(rows_expected);

    check_end_state(after_part.error, main_part.error == 0 && after_part.error == 0, 0, task_count);
    expect_settings("configuration at the end");
  endtask

  // Writes of one part's config.hex, BETA1 and BETA3 alone or all others
  task automatic write_part_config(part_t part, bit odd_betas);
    logic [11:0] address;
    for (int index = part.first_config; index < part.first_config + part.writes; index++) begin
      address = config_words[index][43:32];
      if ((address == ADDR_BETA1 || address == ADDR_BETA3) == odd_betas)
        write_register(address, config_words[index][31:0]);
    end
  endtask

  // Result tests
  part_t hold_part;
  part_t hold_after_part;
  part_t reset_part;

  // Descriptors, fill beats and result rows of each round of result_reset
  localparam int RESET_ROUNDS = 6;
  logic [47:0] round_words [RESET_ROUNDS];

  function automatic bit result_test(string name);
    return name == "result_hold" || name == "result_reset";
  endfunction

  task automatic load_result_case(string name);
    string folder;
    int tasks = 0;
    int fill = 0;
    int rows = 0;

    folder = {"tests/cases/", name, "/"};
    if (name == "result_hold") begin
      load_case(folder, hold_part);
      load_case({folder, "after/"}, hold_after_part);
      return;
    end

    load_case(folder, reset_part);
    if (!file_exists({folder, "rounds.hex"}))
      fail({"missing case file ", folder, "rounds.hex"});
    $readmemh({folder, "rounds.hex"}, round_words);
    foreach (round_words[round]) begin
      tasks += int'(round_words[round][47:32]);
      fill += int'(round_words[round][31:16]);
      rows += int'(round_words[round][15:0]);
    end
    if (tasks != reset_part.tasks || fill != reset_part.fill || rows != reset_part.rows)
      fail({"rounds.hex does not add up to sizes.hex in ", folder});
  endtask

  task automatic run_result_test(string name);
    task_gap_percent = 20;
    fill_gap_percent = 20;
    longest_gap = 6;
    ready_percent = 75;
    long_stalls = 1'b0;
    if (name == "result_hold") begin
      ready_percent = 40;
      run_result_hold();
    end else begin
      run_result_reset();
    end
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data !== expected)
      fail($sformatf("%s: STATUS expected 0x%08h got 0x%08h (data taken at core edge %0d)", what, expected,
                     data, read_edge));
  endtask

  // STATUS polled until BUSY falls, with the last row held at the output
  task automatic wait_busy_low(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      if (++polls > 100)
        fail($sformatf("%s: STATUS still 0x%08h after %0d reads", what, status, polls));
    end while (status[0]);
    if (status !== STATUS_RESULT_VALID)
      fail($sformatf("%s: STATUS 0x%08h once BUSY fell, expected 0x%08h (data taken at core edge %0d)", what,
                     status, STATUS_RESULT_VALID, read_edge));
  endtask

  // STATUS read back to back while rows leave, so that reads meet res_valid as it rises and falls
  task automatic read_status_in_traffic(part_t part);
    logic [31:0] status;
    while (rows_received < part.first_row + 1)
      core_cycles(1);
    while (rows_received < part.first_row + part.rows - 2) begin
      read_register(ADDR_STATUS, status);
      core_cycles(int'(draw(STREAM_AXI) % 3));
    end
  endtask

  // Two batches, each with its last row held at the output until BUSY has fallen. The second
  // batch also holds its row through a cfg reset.
  task automatic run_result_hold();
    write_config(hold_part);
    check_counter_clear();
    hold_batch(hold_part, 0, 1'b1, 1'b0);
    hold_batch(hold_after_part, 1, 1'b0, 1'b1);
    check_end_state(hold_after_part.error, 1'b1, hold_part.first_task,
                    hold_after_part.first_task + hold_after_part.tasks);
    check_id();
  endtask

  // The held row is then taken at an edge chosen so that a STATUS read takes its data that
  // many edges later
  task automatic hold_batch(part_t part, int offset, bit read_in_traffic, bit cfg_reset);
    logic [31:0] status;
    int last_row;
    int take_edge;
    int held_from;

    last_row = part.first_row + part.rows - 1;
    rows_expected = last_row + 1;
    held_row = last_row;
    fork
      send_tasks(part.first_task, part.first_task + part.tasks);
      send_fill(part.first_fill, part.first_fill + part.fill);
      if (read_in_traffic)
        read_status_in_traffic(part);
    join
    wait_rows(last_row);
    held_from = core_cycle;

    wait_busy_low("last row of a batch held");
    core_cycles(20 + int'(draw(STREAM_RESULT) % 40));
    expect_status(STATUS_RESULT_VALID, "last row of a batch still held");
    expect_waits("with the last row held");
    if (cfg_reset)
      cfg_reset_with_row_held(last_row);

    take_edge = core_cycle + 4;
    while (!cfg_edge_at(take_edge + offset))
      take_edge++;
    fork
      read_at_edge(ADDR_STATUS, take_edge + offset, status);
      begin
        while (core_cycle < take_edge - 2)
          core_cycles(1);
        held_row = -1;
        result_take = 1'b1;
        wait_rows(last_row + 1);
        result_take = 1'b0;
      end
    join
    if (last_take_edge != take_edge || read_edge != take_edge + offset)
      fail($sformatf("testbench: row taken at edge %0d and STATUS read at %0d, aimed at %0d and %0d",
                     last_take_edge, read_edge, take_edge, take_edge + offset));
    if (status !== (offset == 0 ? STATUS_RESULT_VALID : 32'h0))
      fail($sformatf("STATUS 0x%08h read at edge %0d, %0d after the held row was taken", status, read_edge,
                     offset));
    $display("last row held from edge %0d and taken at edge %0d, STATUS 0x%08h at edge %0d", held_from,
             last_take_edge, status, read_edge);
    expect_status(32'h0, "after the held row was taken");
  endtask

  // Cfg reset alone while the last row waits at the output. The row stays, the core counters
  // and wait counters keep their counts, and the first access after the reset is a STATUS read
  // held valid through the release, which must be taken at edge m+4 and return 0x10.
  task automatic cfg_reset_with_row_held(int last_row);
    logic [11:0] counters [4];
    logic [31:0] counts [4];
    logic [31:0] data;
    int release_cycle;

    counters = '{ADDR_NEIGHBORS, ADDR_CYCLES, ADDR_CONFLICTS, ADDR_MAX_LATENCY};
    foreach (counters[index])
      read_register(counters[index], counts[index]);
    read_register(12'h050, data, SLVERR);
    expect_register(ADDR_ERROR, AXI_ERROR, "ERROR before a cfg reset with a row held");

    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    if (res_valid !== 1'b1 || rows_received != last_row)
      fail("held row left the output during the cfg reset");
    cfg_rst_n = 1'b1;
    release_cycle = cfg_cycle;
    read_register(ADDR_STATUS, data);
    if (read_accept_cycle != release_cycle + 4)
      fail($sformatf("first read after the cfg reset taken %0d cfg edges after the release, expected 4",
                     read_accept_cycle - release_cycle));
    if (data !== STATUS_RESULT_VALID)
      fail($sformatf("first read after a cfg reset with a row held: STATUS expected 0x%08h got 0x%08h",
                     STATUS_RESULT_VALID, data));
    if (res_valid !== 1'b1 || rows_received != last_row)
      fail("held row left the output before the first read after the cfg reset");

    foreach (counters[index])
      expect_register(counters[index], counts[index], "core counter across a cfg reset with a row held");
    expect_waits("across a cfg reset with a row held");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after a cfg reset with a row held");
    model_reset();
    expect_settings("register file after a cfg reset with a row held");
    $display("cfg reset with a row held: STATUS 0x%08h at edge %0d, counters %0d %0d %0d %0d kept", data,
             read_edge, counts[0], counts[1], counts[2], counts[3]);
  endtask

  // Core resets, each with the last row of a round at the output. Round r aims its STATUS reads
  // at edges k+r and m+r, except round 4, which reads at k+2 and takes the row at k+2.
  task automatic run_result_reset();
    int first_task;
    int first_fill;
    int first_row;
    int tasks;
    int fill;
    int rows;

    write_config(reset_part);
    first_task = reset_part.first_task;
    first_fill = reset_part.first_fill;
    first_row = reset_part.first_row;
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      tasks = int'(round_words[round][47:32]);
      fill = int'(round_words[round][31:16]);
      rows = int'(round_words[round][15:0]);
      rows_expected = first_row + rows;
      if (round < RESET_ROUNDS - 1)
        held_row = rows_expected - 1;
      fork
        send_tasks(first_task, first_task + tasks);
        send_fill(first_fill, first_fill + fill);
      join
      if (round < RESET_ROUNDS - 1) begin
        wait_rows(rows_expected - 1);
        reset_with_row_held(round < 4 ? round : 2, round, round == 4);
      end else begin
        wait_rows(rows_expected);
        check_end_state(reset_part.error, 1'b1, first_task, first_task + tasks);
      end
      first_task += tasks;
      first_fill += fill;
      first_row += rows;
    end
  endtask

  task automatic reset_with_row_held(int entry_offset, int exit_offset, bit take);
    logic [31:0] entry_status;
    logic [31:0] exit_status;
    int last_row;
    int entry;
    int exit_edge;
    string outcome;

    last_row = rows_expected - 1;
    wait_busy_low("last row of a round held");

    // Reset, with res_ready raised for edge k+2 to take the row or for k+3 to find it gone
    entry = core_cycle + 1;
    while (!cfg_edge_at(entry + entry_offset) || entry + entry_offset - read_latency <= core_cycle)
      entry++;
    fork
      begin
        while (core_cycle < entry - 1)
          core_cycles(1);
        core_rst_n = 1'b0;
        core_cycles(take ? 1 : 2);
        held_row = -1;
        result_take = 1'b1;
      end
      read_at_edge(ADDR_STATUS, entry + entry_offset, entry_status);
    join
    while (core_cycle < entry + 3)
      core_cycles(1);
    if (read_edge != entry + entry_offset)
      fail($sformatf("testbench: STATUS read at edge %0d, aimed at k+%0d = %0d", read_edge, entry_offset,
                     entry + entry_offset));
    if (entry_status !== (entry_offset < 3 ? STATUS_RESULT_VALID : STATUS_CORE_RESET))
      fail($sformatf("STATUS 0x%08h at edge k+%0d of a core reset with a row at the output", entry_status,
                     entry_offset));
    if (take) begin
      if (rows_received != last_row + 1 || last_take_edge != entry + 2)
        fail($sformatf("testbench: held row not taken at edge k+2 (%0d), last taken at %0d", entry + 2,
                       last_take_edge));
      outcome = "taken at k+2";
    end else begin
      if (rows_received != last_row)
        fail("held row taken during the core reset");
      rows_received = last_row + 1;
      outcome = "dropped";
    end
    expect_status(STATUS_CORE_RESET, "in core reset after a row was held");
    expect_waits("in core reset after a row was held");

    // RESTART and the marker beat wait at the ports through the release
    task_valid = 1'b1;
    task_data = {OP_RESTART, 28'(draw(STREAM_RESTART)), draw(STREAM_RESTART)};
    fill_valid = 1'b1;
    fill_restart = 1'b1;
    fill_first = draw(STREAM_RESTART) % 2 == 1;
    for (int word = 0; word < 8; word++)
      fill_data[32 * word +: 32] = draw(STREAM_RESTART);
    exit_edge = core_cycle + 1;
    while (!cfg_edge_at(exit_edge + exit_offset) || exit_edge + exit_offset - read_latency <= core_cycle)
      exit_edge++;
    fork
      begin
        while (core_cycle < exit_edge - 1)
          core_cycles(1);
        core_rst_n = 1'b1;
        repeat (5)
          @(posedge core_clk);
        if (task_ready !== 1'b1 || fill_ready !== 1'b1)
          fail($sformatf("RESTART and marker not taken at edge m+4: task_ready %b fill_ready %b", task_ready,
                         fill_ready));
        @(negedge core_clk);
        task_valid = 1'b0;
        fill_valid = 1'b0;
        fill_restart = 1'b0;
        result_take = 1'b0;
      end
      read_at_edge(ADDR_STATUS, exit_edge + exit_offset, exit_status);
    join
    if (read_edge != exit_edge + exit_offset)
      fail($sformatf("testbench: STATUS read at edge %0d, aimed at m+%0d = %0d", read_edge, exit_offset,
                     exit_edge + exit_offset));
    if (exit_status !== (exit_offset < 3 ? STATUS_CORE_RESET : STATUS_RESTART))
      fail($sformatf("STATUS 0x%08h at edge m+%0d of a core reset", exit_status, exit_offset));
    $display("core reset with a row held: STATUS 0x%08h at k+%0d, 0x%08h at m+%0d, row %s", entry_status,
             entry_offset, exit_status, exit_offset, outcome);
    core_cycles(4);
    expect_status(32'h0, "after the restart markers");
  endtask

endmodule
