// Wrap of FILL_WAITS and RESULT_WAITS from 0xFFFFFFFF to 0
`timescale 1ns/1ps

module wait_wrap_tb;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam logic [11:0] ADDR_FILL_WAITS = 12'h054;
  localparam logic [11:0] ADDR_RESULT_WAITS = 12'h058;
  localparam logic [31:0] START_COUNT = 32'hFFFF_FFF0;
  localparam int WAIT_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 2000;

  // Descriptors: RESTART, a VERTEX without entries, and a LOAD_FEAT of two rows into half 1,
  // which does not wait for the vertex of half 0
  localparam logic [63:0] RESTART = 64'h6000_0000_0000_0000;
  localparam logic [63:0] EMPTY_VERTEX = 64'h4000_0000_0000_0000;
  localparam logic [63:0] LOAD_TWO_ROWS = 64'h1000_0000_0002_0100;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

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

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  hga_tile dut (.*);

  // cfg_clk rises with every second core_clk edge
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // Waits counted at the ports once the counters have been forced
  bit counting = 1'b0;
  int fill_events = 0;
  int result_events = 0;
  int cycles = 0;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (counting) begin
      if (fill_ready === 1'b1 && !fill_valid)
        fill_events <= fill_events + 1;
      if (res_valid === 1'b1 && !res_ready)
        result_events <= result_events + 1;
    end
    if (cycles > TIMEOUT_CYCLES) begin
      $display("WRAP FAIL timeout after %0d core cycles", cycles);
      $error("timeout");
      $finish;
    end
  end

  // Inputs change on falling edges only
  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic send_task(logic [63:0] descriptor);
    task_valid = 1'b1;
    task_data = descriptor;
    do
      @(posedge core_clk);
    while (task_ready !== 1'b1);
    @(negedge core_clk);
    task_valid = 1'b0;
  endtask

  task automatic send_beat(bit marker, logic [255:0] data);
    fill_valid = 1'b1;
    fill_restart = marker;
    fill_data = data;
    do
      @(posedge core_clk);
    while (fill_ready !== 1'b1);
    @(negedge core_clk);
    fill_valid = 1'b0;
    fill_restart = 1'b0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do
      @(posedge cfg_clk);
    while (axil_arready !== 1'b1);
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do
      @(posedge cfg_clk);
    while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    @(negedge core_clk);
    axil_rready = 1'b0;
  endtask

  // Counts past 0xFFFFFFFF must come back through 0
  bit failed = 1'b0;

  task automatic check_wrap(string name, logic [11:0] address, int events);
    logic [31:0] data;
    logic [31:0] expected;
    expected = START_COUNT + 32'(events);
    read_register(address, data);
    $display("%s from 0x%08h with %0d waits reads 0x%08h, expected 0x%08h", name, START_COUNT, events, data,
             expected);
    if (events <= int'(~START_COUNT)) begin
      $display("WRAP FAIL %s: only %0d waits, too few to pass 0xFFFFFFFF", name, events);
      failed = 1'b1;
    end
    if (data !== expected) begin
      $display("WRAP FAIL %s reads 0x%08h, expected 0x%08h", name, data, expected);
      failed = 1'b1;
    end
  endtask

  initial begin
    // Both resets, then the restart markers
    core_cycles(16);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(6);
    fork
      send_task(RESTART);
      send_beat(1'b1, '0);
    join

    // A result row held back and a load without rows, so that both counters count every cycle
    send_task(EMPTY_VERTEX);
    send_task(LOAD_TWO_ROWS);
    while (res_valid !== 1'b1 || fill_ready !== 1'b1)
      core_cycles(1);

    // The force takes one edge, whose waits are not counted, and release keeps the value
    force dut.u_ctrl.count_fill_waits = START_COUNT;
    force dut.u_ctrl.count_result_waits = START_COUNT;
    core_cycles(1);
    release dut.u_ctrl.count_fill_waits;
    release dut.u_ctrl.count_result_waits;
    counting = 1'b1;
    core_cycles(WAIT_CYCLES);

    // Take the row and send the load its rows, then let the counters settle
    res_ready = 1'b1;
    send_beat(1'b0, {8{32'h0102_0304}});
    send_beat(1'b0, {8{32'h0506_0708}});
    while (res_valid === 1'b1 || fill_ready === 1'b1)
      core_cycles(1);
    core_cycles(8);

    check_wrap("FILL_WAITS", ADDR_FILL_WAITS, fill_events);
    check_wrap("RESULT_WAITS", ADDR_RESULT_WAITS, result_events);
    if (failed) begin
      $error("wait counters did not wrap");
    end else begin
      $display("WRAP PASS");
    end
    $finish;
  end

endmodule
