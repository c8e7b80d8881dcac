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

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ERROR_BAD_DESC = 32'h1;
  localparam logic [31:0] AXI_ERROR = 32'h8;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_LOAD_OPEN = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_RESTART = 32'h8;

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
  string test_name = "workload";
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
  int stretch_left = 0;

  always @(posedge core_clk) begin
    if (stretch_left > 0) begin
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
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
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
    send_restart();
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

  // Final ERROR, idle STATUS and counters; exact counts cover tasks first to last - 1
  task automatic check_end_state(logic [31:0] error, bit counters_exact, int first, int last);
    logic [31:0] neighbors;
    logic [31:0] cycles;
    logic [31:0] conflicts;
    logic [31:0] latency;
    int run_cycles;

    wait_idle();
    expect_register(ADDR_ERROR, error, "ERROR at the end");

    read_register(ADDR_NEIGHBORS, neighbors);
    read_register(ADDR_CYCLES, cycles);
    read_register(ADDR_CONFLICTS, conflicts);
    read_register(ADDR_MAX_LATENCY, latency);
    run_cycles = core_cycle;
    $display("counters: %0d neighbors, %0d busy cycles, %0d conflict cycles, latency %0d",
             neighbors, cycles, conflicts, latency);
    if (cycles > run_cycles || neighbors > cycles || conflicts > cycles)
      fail($sformatf("counters out of range: %0d neighbors, %0d busy cycles, %0d conflict cycles in %0d cycles",
                     neighbors, cycles, conflicts, run_cycles));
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

  task automatic check_id();
    logic [31:0] id;
    read_register(ADDR_ID, id);
    if (id[31:8] != 24'h4847_01 || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
      fail($sformatf("ID expected 0x484701 with 16 or 32 lanes, got 0x%08h", id));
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
    read_register(12'hFFC, data, SLVERR);
    expect_register(ADDR_ERROR, expected_error | AXI_ERROR, "ERROR after unmapped reads");
    write_register(ADDR_ERROR, AXI_ERROR, 4'b0001);
    expect_register(ADDR_ERROR, expected_error, "ERROR after clearing AXI_ERROR");

    // Misaligned and unmapped writes change nothing
    write_register(12'h012, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h023, 32'h1234_5678, 4'hF, SLVERR);
    write_register(12'h034, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR);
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
    expect_register(ADDR_ERROR, expected_error, "ERROR after writes to read-only registers");

    // CONTROL needs its low byte strobe
    read_register(ADDR_NEIGHBORS, previous);
    write_register(ADDR_CONTROL, 32'h1, 4'b1110);
    expect_register(ADDR_NEIGHBORS, previous, "NEIGHBORS after CONTROL without its byte strobe");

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
    seed_streams();
    model_reset();
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload", "skewed", "shadow": begin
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

    load_case({"tests/cases/", test_name, "/"}, main_part);
    if (test_name == "reset_core" || test_name == "reset_cfg" || test_name == "reconfig" ||
        test_name == "overfill")
      load_case({"tests/cases/", test_name, "/after/"}, after_part);
    if (test_name == "reset_core")
      load_case({"tests/cases/", test_name, "/stale/"}, stale_part);
    cycle_limit = 40000 + 16 * (task_count + fill_count) + 300 * row_count;
    expected_error = main_part.error;
    start_up();

    case (test_name)
      "workload", "skewed": begin
        run_traffic(main_part);
        check_end_state(main_part.error, main_part.error == 0, 0, task_count);
        report_figures(test_name == "workload" ? "" : "skewed_");
        check_id();
        check_counter_clear();
      end
      "project", "halfswap", "edges", "shadow", "stalls": begin
        run_traffic(main_part);
        check_end_state(main_part.error, main_part.error == 0, 0, task_count);
        check_counter_clear();
      end
      "overfill": begin
        run_traffic(main_part);
        check_end_state(main_part.error, 1'b0, 0, main_part.tasks);
        write_register(ADDR_ERROR, main_part.error);
        expect_register(ADDR_ERROR, 32'h0, "ERROR cleared between the parts");
        check_counter_clear();
        run_traffic(after_part);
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
      default: fail({"unknown test ", test_name});
    endcase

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
        core_rst_n = 1'b0;
        $display("core reset with %0d of %0d fill rows and %0d of %0d result rows taken", fill_sent,
                 main_part.fill, rows_received, main_part.rows);
        if (rows_received >= main_part.rows)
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
        expect_settings("register file in core reset");
        if (fill_valid !== 1'b1 || fill_sent >= main_part.fill)
          fail("testbench: no row of the cut load left to send through the reset");

        // The RESTART that starts part two waits with the remaining fill rows
        if (task_words[after_part.first_task][63:60] != OP_RESTART)
          fail("testbench: reset_core/after does not start with RESTART");
        task_valid = 1'b1;
        task_data = task_words[after_part.first_task];
        rows_expected = after_part.first_row + after_part.rows;
        release_core_reset();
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
    core_rst_n = 1'b0;
    $display("second core reset with loads A and B taken and three rows of A written");

    // D waits in the router until the tile leaves reset
    core_cycles(3);
    task_valid = 1'b1;
    task_data = task_words[stale_part.first_task + 2];
    fork
      send_fill(stale_part.first_fill + 3, marker);
      begin
        cfg_cycles(2);
        release_core_reset();
        send_tasks(stale_part.first_task + 3, restart);
      end
    join
    core_cycles(4);
    expect_register(ADDR_STATUS, STATUS_RESTART, "STATUS with the stale traffic dropped");
    expect_register(ADDR_ERROR, 32'h0, "ERROR with the stale traffic dropped");

    // C issues before the fill marker and waits for its rows
    send_tasks(restart, restart + 2);
    core_cycles(4);
    expect_register(ADDR_STATUS, STATUS_RESTART | STATUS_LOAD_OPEN | STATUS_BUSY,
                    "STATUS with C open before the fill marker");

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

endmodule
