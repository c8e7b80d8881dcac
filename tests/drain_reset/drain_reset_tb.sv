`timescale 1ns/1ps

// Core resets timed into the fusion drain, on the rounds of tests/cases/drain_reset
module hga_drain_reset_tb;

  // Case limits
  localparam int MAX_TASKS = 512;
  localparam int MAX_FILL = 4096;
  localparam int MAX_ROWS = 256;
  localparam int MAX_ROUNDS = 9;
  localparam int MAX_RUNS = 32;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_SCORE = 12'h014;
  localparam logic [11:0] ADDR_NEIGHBORS = 12'h040;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [3:0] OP_VERTEX = 4'd4;
  localparam logic [3:0] OP_RESTART = 4'd6;

  // Configuration registers, in map order
  localparam int SETTINGS = 7;
  localparam logic [11:0] SETTING_ADDRESS [SETTINGS] = '{12'h010, 12'h014, 12'h018, 12'h020, 12'h024,
                                                          12'h028, 12'h02C};
  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'hFF, 32'h1F, 32'h1F1F, 32'hFFFF_FFFF,
                                                       32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] SETTING_RESET [SETTINGS] = '{32'h33, 32'h8, 32'h0, 32'h3F80_0000,
                                                        32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000};
  localparam string SETTING_NAME [SETTINGS] = '{"SLOPE", "SCORE", "REQUANT", "BETA0", "BETA1", "BETA2",
                                                 "BETA3"};

  // Limits, in core cycles except AXI_TIMEOUT (cfg cycles)
  localparam int AXI_TIMEOUT = 300;
  localparam int CYCLE_LIMIT = 40000;
  localparam int MARKER_LIMIT = 64;

  // Held reset: cycles from the logic reset to the release, with the register checks inside
  localparam int LONG_HOLD = 120;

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

  // Core edges are numbered from 1. Inside a process woken by an edge, that edge is
  // core_edge + 1, and after the falling edge that follows, it is core_edge.
  int core_edge = 0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // Pass and fail
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (core edge %0d, %0.3f ns)", message, core_edge, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // Random bits, for fields that the tile must ignore
  logic [31:0] noise = 32'h2545_F491;

  function automatic logic [31:0] draw();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // Case files
  logic [63:0]  task_words [MAX_TASKS];
  logic [259:0] fill_words [MAX_FILL];
  logic [255:0] expect_rows [MAX_ROWS];
  logic [43:0]  config_words [SETTINGS];
  logic [31:0]  size_words [5];
  logic [47:0]  round_words [MAX_ROUNDS];

  int rounds = 0;
  int round_tasks [MAX_ROUNDS];
  int round_fill [MAX_ROUNDS];
  int round_rows [MAX_ROUNDS];
  int first_task [MAX_ROUNDS];
  int first_fill [MAX_ROUNDS];
  int first_row [MAX_ROUNDS];

  task automatic load_case(string folder);
    int tasks = 0;
    int fill = 0;
    int rows = 0;

    $readmemh({folder, "sizes.hex"}, size_words);
    if (size_words[0] > MAX_TASKS || size_words[1] > MAX_FILL || size_words[2] > MAX_ROWS ||
        size_words[3] > SETTINGS)
      fail({"case too large for the testbench arrays: ", folder});
    $readmemh({folder, "tasks.hex"}, task_words, 0, size_words[0] - 1);
    $readmemh({folder, "fill.hex"}, fill_words, 0, size_words[1] - 1);
    $readmemh({folder, "expect.hex"}, expect_rows, 0, size_words[2] - 1);
    $readmemh({folder, "config.hex"}, config_words, 0, size_words[3] - 1);
    $readmemh({folder, "rounds.hex"}, round_words);

    foreach (round_words[index]) begin
      if ($isunknown(round_words[index]))
        break;
      first_task[index] = tasks;
      first_fill[index] = fill;
      first_row[index] = rows;
      round_tasks[index] = int'(round_words[index][47:32]);
      round_fill[index] = int'(round_words[index][31:16]);
      round_rows[index] = int'(round_words[index][15:0]);
      tasks += round_tasks[index];
      fill += round_fill[index];
      rows += round_rows[index];
      rounds++;
    end
    if (tasks != size_words[0] || fill != size_words[1] || rows != size_words[2] || size_words[4] != 0)
      fail("rounds.hex does not add up to sizes.hex");
    $display("case %s: %0d rounds of %0d descriptors, %0d fill beats and %0d result rows", folder, rounds,
             round_tasks[0], round_fill[0], round_rows[0]);
  endtask

  // Fill beats of a round ahead of its first LOAD_ADJ
  function automatic int beats_before_adjacency(int round);
    int total = 0;
    for (int index = first_task[round]; index < first_task[round] + round_tasks[round]; index++)
      case (task_words[index][63:60])
        4'd1: total += int'(task_words[index][24:16]);
        4'd2: total += int'(task_words[index][22:16]);
        4'd3: return total;
        default: ;
      endcase
    return total;
  endfunction

  function automatic int round_entries(int round);
    int total = 0;
    for (int index = first_task[round]; index < first_task[round] + round_tasks[round]; index++)
      if (task_words[index][63:60] == OP_VERTEX)
        total += int'(task_words[index][23:16]);
    return total;
  endfunction

  // Register file as written
  logic [31:0] settings [SETTINGS];
  bit [SETTINGS-1:0] read_since_reset;

  // Reset plan
  // Run ends are counted from 0 in each round. Run end 3 is the second run of vertex B, which
  // drains into the vertex sums, and run end 4 is its last, which drains into the result row.
  // The cycle is counted from the run end to the edge of the logic reset, k+3, and below the
  // drain length it is the drain cycle that this edge ends. A reset placed at the row has the
  // row of B taken at edge k+2, the last edge at which the port may still take it.
  typedef enum int {IDLE, FIRST, MIDDLE, LAST, AFTER, ROW} place_t;

  int plan_run [MAX_ROUNDS] = '{-1, 3, 3, 4, 4, 4, 4, 4, -1};
  place_t plan_place [MAX_ROUNDS] = '{IDLE, MIDDLE, LAST, MIDDLE, LAST, FIRST, AFTER, ROW, IDLE};
  bit plan_long [MAX_ROUNDS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

  // The reset before round 0 is idle and long
  function automatic int reset_run(int round);
    return round < 0 ? -1 : plan_run[round];
  endfunction

  function automatic place_t reset_place(int round);
    return round < 0 ? IDLE : plan_place[round];
  endfunction

  function automatic bit reset_long(int round);
    return round < 0 ? 1'b1 : plan_long[round];
  endfunction

  int drain_cycles = 0;

  // Edges of the run ends and rows of round 0, counted from its start
  int schedule [MAX_RUNS];
  int row_schedule [MAX_RUNS];

  function automatic int place_cycle(place_t place, int run);
    case (place)
      FIRST: return 0;
      MIDDLE: return drain_cycles / 2;
      LAST: return drain_cycles - 1;
      AFTER: return drain_cycles + 4;
      ROW: return row_schedule[1] + 1 - schedule[run];
      default: return -1;
    endcase
  endfunction

  function automatic string place_text(place_t place);
    case (place)
      FIRST: return "first";
      MIDDLE: return "middle";
      LAST: return "last";
      AFTER: return "after the drain";
      ROW: return "row of B at k+2";
      default: return "idle";
    endcase
  endfunction

  // Drain probe in the fusion unit. A run end starts drain cycle 0, and the group counter
  // gives the drain cycle after it.
  wire probe_end = dut.u_fuse.end_valid === 1'b1;
  wire probe_draining = dut.u_fuse.draining === 1'b1;
  wire [7:0] probe_group = 8'(dut.u_fuse.group);

  // Round and reset state, shared by the sequence and the monitors
  int round = 0;
  int round_start = 0;
  int run_ends = 0;
  int last_run_end = 0;
  int resets = 0;
  int reset_round = -1;
  int reset_edge = 0;
  int landing_edge = -1;
  int release_edge = 0;
  bit in_reset = 1'b1;

  // Result rows
  int row_round = 0;
  int row_index = 0;
  int rows_at_reset = 0;
  bit quiet = 1'b0;
  int quiet_beats = 0;
  int last_row_edge = 0;

  // First transfers after a release
  bit markers_armed = 1'b0;
  int restart_edge = -1;
  int marker_edge = -1;

  // Which expected row a row equals, or else the row of the cut round that it is nearest to
  function automatic string find_row(logic [255:0] data);
    int best = -1;
    int best_bytes = -1;
    int bytes;

    for (int owner = 0; owner < rounds; owner++)
      for (int index = 0; index < round_rows[owner]; index++)
        if (expect_rows[first_row[owner] + index] === data)
          return $sformatf("equals row %0d of round %0d", index, owner);
    if (reset_round < 0)
      return "matches no expected row";
    for (int index = 0; index < round_rows[reset_round]; index++) begin
      bytes = 0;
      for (int feature = 0; feature < 32; feature++)
        bytes += int'(expect_rows[first_row[reset_round] + index][8 * feature +: 8] === data[8 * feature +: 8]);
      if (bytes > best_bytes) begin
        best = index;
        best_bytes = bytes;
      end
    end
    return $sformatf("matches no expected row, and has %0d of 32 bytes of row %0d of round %0d", best_bytes, best,
                     reset_round);
  endfunction

  always @(posedge core_clk) begin
    int now;
    int cycle;
    now = core_edge + 1;

    // Run ends of the round, as edges from its start
    if (probe_end) begin
      if (run_ends < MAX_RUNS && round == 0)
        schedule[run_ends] = now - round_start;
      run_ends++;
      last_run_end = now;
    end

    // The logic reset must end the planned drain cycle
    if (now == landing_edge) begin
      cycle = place_cycle(reset_place(reset_round), reset_run(reset_round));
      if (reset_place(reset_round) == IDLE) begin
        if (probe_draining)
          fail($sformatf("testbench: idle core reset %0d fell in a drain", resets));
      end else if (run_ends != reset_run(reset_round) + 1 || now - last_run_end != cycle ||
                   (cycle < drain_cycles && !(probe_draining && probe_group == 8'(cycle))) ||
                   (cycle >= drain_cycles && probe_draining)) begin
        fail($sformatf("testbench: core reset %0d missed its drain: %0d run ends, the last %0d edges before the logic reset, draining %b, group %0d, planned run end %0d and cycle %0d",
                       resets, run_ends, now - last_run_end, probe_draining, probe_group,
                       reset_run(reset_round), cycle));
      end
      if (reset_place(reset_round) == ROW && last_row_edge != now - 1)
        fail($sformatf("testbench: core reset %0d planned at the row of B, whose last row was taken at edge k+%0d",
                       resets, last_row_edge - reset_edge));
      rows_at_reset = row_index;
      if (reset_round >= 0 && row_index < 1)
        fail($sformatf("testbench: round %0d gave no row before core reset %0d", reset_round, resets));
      row_round = reset_round + 1;
      row_index = 0;
      quiet = 1'b1;
      quiet_beats = 0;
    end

    // From the logic reset on, no row may be offered until the next round could give one. A
    // vertex reads its feature rows only after their load has ended and its entries only after
    // they are written, so that is not before the first adjacency row of the round is taken.
    if (quiet && res_valid !== 1'b0)
      fail($sformatf("stale row: res_valid %b at edge k+%0d of core reset %0d (%s of run end %0d of round %0d), with %0d of the %0d fill beats of round %0d that come before its adjacency taken. The row %s.",
                     res_valid, now - reset_edge, resets, place_text(reset_place(reset_round)),
                     reset_run(reset_round), reset_round, quiet_beats, beats_before_adjacency(reset_round + 1),
                     reset_round + 1, find_row(res_data)));

    // Rows in order, bit-exact against the model
    if (res_valid === 1'b1 && res_ready) begin
      if (row_index >= round_rows[row_round])
        fail($sformatf("round %0d: unexpected row %0d: %064h", row_round, row_index, res_data));
      else if (res_data !== expect_rows[first_row[row_round] + row_index])
        fail($sformatf("round %0d row %0d%s expected %064h got %064h (%s)", row_round, row_index,
                       row_index == 0 && row_round > 0 ? ", the first task after a core reset," : "",
                       expect_rows[first_row[row_round] + row_index], res_data, find_row(res_data)));
      last_row_edge = now;
      if (row_round == 0 && row_index < MAX_RUNS)
        row_schedule[row_index] = now - round_start;
      row_index++;
    end

    // Descriptors and beats taken
    if (task_valid && task_ready === 1'b1) begin
      if (markers_armed && task_data[63:60] == OP_RESTART && restart_edge < 0)
        restart_edge = now;
    end
    if (fill_valid && fill_ready === 1'b1) begin
      if (markers_armed && fill_restart && marker_edge < 0)
        marker_edge = now;
      if (quiet && !markers_armed) begin
        quiet_beats++;
        quiet = quiet_beats <= beats_before_adjacency(reset_round + 1);
      end
    end

    if (now > CYCLE_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // Ports in reset: from edge k+3 to edge m+3 of every core reset the handshake outputs read 0
  always @(posedge core_clk) begin
    int now;
    now = core_edge + 1;
    if (resets > 0 && now >= reset_edge + 3 && (in_reset || now <= release_edge + 3))
      if (fill_ready !== 1'b0 || task_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core reset %0d: fill_ready %b task_ready %b res_valid %b at edge k+%0d", resets,
                       fill_ready, task_ready, res_valid, now - reset_edge));
  end

  // AXI4-Lite master, shared by the sequence and the background reader
  bit bus_taken = 1'b0;
  bit background_on = 1'b0;
  int read_edge = 0;
  int background_reads = 0;
  int reads_in_reset = 0;

  task automatic bus_grab();
    background_on = 1'b0;
    while (bus_taken)
      @(negedge core_clk);
    bus_taken = 1'b1;
  endtask

  task automatic bus_free();
    bus_taken = 1'b0;
    background_on = 1'b1;
  endtask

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
      if (address_done) begin
        axil_awvalid = 1'b0;
        axil_awaddr = 12'(draw());
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
        axil_wdata = draw();
      end
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("write to 0x%03h not answered in %0d cfg cycles", address, AXI_TIMEOUT));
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
      read_edge = core_edge + 1;
      @(negedge core_clk);
      if (address_done) begin
        axil_arvalid = 1'b0;
        axil_araddr = 12'(draw());
      end
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("read of 0x%03h not answered in %0d cfg cycles", address, AXI_TIMEOUT));
    end
    axil_rready = 1'b0;
    if (resets > 0 && read_edge >= reset_edge + 3 && (in_reset || read_edge <= release_edge + 2))
      reads_in_reset++;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string what);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %b", what, data, address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s: 0x%03h read 0x%08h (%b), expected 0x%08h", what, address, data, response, expected));
  endtask

  task automatic expect_settings(string what);
    for (int index = 0; index < SETTINGS; index++) begin
      expect_register(SETTING_ADDRESS[index], settings[index], {what, ", ", SETTING_NAME[index]});
      read_since_reset[index] = 1'b1;
    end
  endtask

  // Reads of the register file in every free bus slot, across every reset entry and exit
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int index;

    index = 0;
    forever begin
      if (!background_on || bus_taken) begin
        @(negedge core_clk);
        continue;
      end
      bus_taken = 1'b1;
      axi_read(SETTING_ADDRESS[index], data, response);
      bus_taken = 1'b0;
      if (response !== OKAY || data !== settings[index])
        fail($sformatf("%s read 0x%08h (%b) at edge %0d, written 0x%08h", SETTING_NAME[index], data, response,
                       read_edge, settings[index]));
      read_since_reset[index] = 1'b1;
      background_reads++;
      index = (index + 1) % SETTINGS;
    end
  end

  // Streams of one round, back to back
  bit tasks_done = 1'b1;
  bit fill_done = 1'b1;

  task automatic send_tasks(int first, int last);
    tasks_done = 1'b0;
    for (int index = first; index < last; index++) begin
      task_valid = 1'b1;
      task_data = task_words[index];
      do
        @(posedge core_clk);
      while (task_ready !== 1'b1);
      @(negedge core_clk);
    end
    task_valid = 1'b0;
    task_data = {draw(), draw()};
    tasks_done = 1'b1;
  endtask

  task automatic send_fill(int first, int last);
    fill_done = 1'b0;
    for (int index = first; index < last; index++) begin
      fill_valid = 1'b1;
      fill_first = fill_words[index][256];
      fill_restart = fill_words[index][257];
      fill_data = fill_words[index][255:0];
      do
        @(posedge core_clk);
      while (fill_ready !== 1'b1);
      @(negedge core_clk);
    end
    fill_valid = 1'b0;
    fill_restart = 1'b0;
    fill_done = 1'b1;
  endtask

  // RESTART descriptor and marker beat, with random bits wherever the tile ignores them
  task automatic offer_markers();
    restart_edge = -1;
    marker_edge = -1;
    markers_armed = 1'b1;
    task_valid = 1'b1;
    task_data = {OP_RESTART, 28'(draw()), draw()};
    fill_valid = 1'b1;
    fill_restart = 1'b1;
    fill_first = draw() % 2 == 1;
    for (int word = 0; word < 8; word++)
      fill_data[32 * word +: 32] = draw();
  endtask

  // The markers are held valid from the release and must both be taken at edge m+4, where the
  // next round starts
  task automatic wait_markers();
    int waited = 0;
    while (restart_edge < 0 || marker_edge < 0) begin
      @(negedge core_clk);
      if (restart_edge >= 0)
        task_valid = 1'b0;
      if (marker_edge >= 0) begin
        fill_valid = 1'b0;
        fill_restart = 1'b0;
      end
      if (++waited > MARKER_LIMIT)
        fail($sformatf("markers not taken %0d cycles after the release at edge %0d", MARKER_LIMIT, release_edge));
    end
    markers_armed = 1'b0;
    if (restart_edge != release_edge + 4 || marker_edge != release_edge + 4)
      fail($sformatf("first transfers after core reset %0d: RESTART at edge m+%0d and marker at m+%0d, not at m+4",
                     resets, restart_edge - release_edge, marker_edge - release_edge));
    round_start = restart_edge;
    run_ends = 0;
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    release_edge = core_edge + 1;
    in_reset = 1'b0;
  endtask

  // Register checks while the core is held in reset
  task automatic check_in_reset(string what);
    logic [31:0] score;

    bus_grab();
    expect_register(ADDR_STATUS, STATUS_CORE_RESET, {what, ", STATUS"});
    expect_register(ADDR_NEIGHBORS, 32'h0, {what, ", NEIGHBORS"});
    expect_register(ADDR_ERROR, 32'h0, {what, ", ERROR"});
    expect_settings(what);

    // One write there and back, so that the bus is seen to write as well
    score = settings[1];
    settings[1] = (score ^ 32'h15) & SETTING_MASK[1];
    write_register(ADDR_SCORE, settings[1], what);
    expect_register(ADDR_SCORE, settings[1], {what, ", SCORE after a write"});
    settings[1] = score;
    write_register(ADDR_SCORE, settings[1], what);
    expect_register(ADDR_SCORE, settings[1], {what, ", SCORE written back"});
    bus_free();
  endtask

  // Core reset whose first low sample is edge k. A long hold has the register checks inside
  // it. A short one has the two low samples that the interface asks for, at k and k+1, so m is
  // k+2. The markers are offered only after edge k+2, because a transfer taken there is lost
  // with the work of the core.
  task automatic reset_core(int k, bit long_hold);
    int cut_start;

    if (core_edge >= k - 1)
      fail($sformatf("testbench: core reset %0d due at edge %0d, with edge %0d already past", resets + 1, k, core_edge));
    while (core_edge < k - 1)
      @(negedge core_clk);
    if (!tasks_done || !fill_done)
      fail($sformatf("testbench: round %0d still sending at core reset %0d", round, resets + 1));
    if (read_since_reset != '1)
      fail($sformatf("testbench: not every register was read back between core resets %0d and %0d", resets,
                     resets + 1));

    resets++;
    reset_round = round;
    reset_edge = k;
    landing_edge = k + 3;
    cut_start = round_start;
    read_since_reset = '0;
    reads_in_reset = 0;
    core_rst_n = 1'b0;
    in_reset = 1'b1;

    if (long_hold) begin
      while (core_edge < k + 3)
        @(negedge core_clk);
      check_in_reset($sformatf("in core reset %0d", resets));
      while (core_edge < k + 3 + LONG_HOLD)
        @(negedge core_clk);
      offer_markers();
      release_core();
    end else begin
      @(negedge core_clk);
      @(negedge core_clk);
      release_core();
      @(negedge core_clk);
      offer_markers();
    end
    wait_markers();

    if (reset_place(reset_round) == IDLE)
      $display("core reset %0d before round %0d, idle: k %0d, m at k+%0d, register reads inside it %0d, markers taken at m+4",
               resets, reset_round + 1, reset_edge, release_edge - reset_edge, reads_in_reset);
    else
      $display("core reset %0d in round %0d: run end %0d at edge %0d, logic reset at edge k+3 = %0d, %0d cycles into a drain of %0d (%s), m at k+%0d, rows before it %0d, register reads inside it %0d, markers taken at m+4",
               resets, reset_round, reset_run(reset_round), cut_start + schedule[reset_run(reset_round)],
               reset_edge + 3, place_cycle(reset_place(reset_round), reset_run(reset_round)), drain_cycles,
               place_text(reset_place(reset_round)), release_edge - reset_edge, rows_at_reset, reads_in_reset);
  endtask

  // Main sequence
  initial begin
    logic [31:0] id;
    logic [1:0] response;
    int k;
    int waited;

    load_case("tests/cases/drain_reset/");
    if (rounds != MAX_ROUNDS)
      fail($sformatf("testbench: the plan has %0d rounds and the case %0d", MAX_ROUNDS, rounds));
    foreach (settings[index])
      settings[index] = SETTING_RESET[index];
    for (int index = 0; index < size_words[3]; index++)
      for (int setting = 0; setting < SETTINGS; setting++)
        if (config_words[index][43:32] == SETTING_ADDRESS[setting])
          settings[setting] = config_words[index][31:0] & SETTING_MASK[setting];

    // Power-on, then the register file is written and kept through an idle core reset
    repeat (16)
      @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (8)
      @(negedge core_clk);
    bus_grab();
    axi_read(ADDR_ID, id, response);
    if (response !== OKAY || id[31:16] != 16'h4847 || (id[7:0] != 8'd16 && id[7:0] != 8'd32))
      fail($sformatf("ID read 0x%08h (%b)", id, response));
    drain_cycles = 256 / int'(id[7:0]);
    $display("%0d lanes, a drain of %0d cycles", id[7:0], drain_cycles);
    offer_markers();
    release_core();
    wait_markers();
    for (int index = 0; index < SETTINGS; index++)
      if (settings[index] !== SETTING_RESET[index])
        write_register(SETTING_ADDRESS[index], settings[index], "after power-on");
    expect_settings("after power-on");
    bus_free();
    round = -1;
    reset_core(core_edge + 2, reset_long(round));

    for (round = 0; round < rounds; round++) begin
      fork
        send_tasks(first_task[round], first_task[round] + round_tasks[round]);
        send_fill(first_fill[round], first_fill[round] + round_fill[round]);
      join_none

      if (round == rounds - 1) begin
        waited = 0;
        while (row_index < round_rows[round] || !tasks_done || !fill_done) begin
          @(negedge core_clk);
          if (++waited > CYCLE_LIMIT)
            fail($sformatf("round %0d: %0d of %0d rows", round, row_index, round_rows[round]));
        end
      end else if (plan_place[round] == IDLE) begin
        while (row_index < round_rows[round] || !tasks_done || !fill_done)
          @(negedge core_clk);
        repeat (16)
          @(negedge core_clk);
        reset_core(core_edge + 2, plan_long[round]);
      end else begin
        k = round_start + schedule[plan_run[round]] + place_cycle(plan_place[round], plan_run[round]) - 3;
        reset_core(k, plan_long[round]);
      end
    end

    // Final round: no row after the last, an idle tile, and the registers as written
    repeat (64)
      @(negedge core_clk);
    bus_grab();
    waited = 0;
    forever begin
      logic [31:0] status;
      axi_read(ADDR_STATUS, status, response);
      if (status == 0)
        break;
      if (++waited > 50)
        fail($sformatf("STATUS 0x%08h after the last row", status));
    end
    expect_register(ADDR_ERROR, 32'h0, "ERROR at the end");
    expect_register(ADDR_NEIGHBORS, 32'(round_entries(rounds - 1)), "NEIGHBORS of the last round");
    expect_settings("at the end");
    if (read_since_reset != '1)
      fail("testbench: not every register was read back after the last core reset");
    $display("run end schedule of a round, edges from its RESTART: %0d %0d %0d %0d %0d %0d %0d", schedule[0],
             schedule[1], schedule[2], schedule[3], schedule[4], schedule[5], schedule[6]);
    $display("rows of a round taken at edges %0d %0d %0d from its RESTART", row_schedule[0], row_schedule[1],
             row_schedule[2]);
    $display("%0d core resets, %0d background register reads", resets, background_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
