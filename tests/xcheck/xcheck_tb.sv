// Four-state check that no control output of hga_tile is unknown once a reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 16;

  // An output is judged from the fourth edge of its clock after its reset
  // input falls, by when the synchronizer has cleared the handshakes, and from
  // then on through every later reset and access.
  localparam int ENTRY_EDGES = 4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic         fill_ready;
  logic         task_ready;
  logic         res_valid;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [1:0]   axil_rresp;

  // cfg_clk at half rate, its rising edges on core_clk rising edges
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  hga_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .fill_valid   (1'b0),
    .fill_ready   (fill_ready),
    .fill_first   (1'b0),
    .fill_data    ('0),
    .task_valid   (1'b0),
    .task_ready   (task_ready),
    .task_data    ('0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (4'hf),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Monitors, at each falling edge of the output's clock
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;
  int core_samples = 0;
  int cfg_samples = 0;
  int responses = 0;
  int unknown = 0;

  task automatic judge(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $error("%s is %b at %0t", name, value, $realtime);
      end
      unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_judged) begin
      judge("fill_ready", fill_ready);
      judge("task_ready", task_ready);
      judge("res_valid", res_valid);
      core_samples++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judged) begin
      judge("axil_awready", axil_awready);
      judge("axil_wready", axil_wready);
      judge("axil_arready", axil_arready);
      judge("axil_bvalid", axil_bvalid);
      judge("axil_bresp", axil_bresp);
      judge("axil_rvalid", axil_rvalid);
      judge("axil_rresp", axil_rresp);
      cfg_samples++;
      responses += (axil_bvalid === 1'b1) + (axil_rvalid === 1'b1);
    end
  end

  // Resets
  task automatic reset_core();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (ENTRY_EDGES) @(posedge core_clk);
    core_judged = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_cfg();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (ENTRY_EDGES) @(posedge cfg_clk);
    cfg_judged = 1'b1;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // One write and one read, so that each response code is driven once
  task automatic bus_access();
    @(negedge cfg_clk);
    axil_awaddr = 12'h010;
    axil_wdata = 32'h0000_0040;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < 20 && (axil_awvalid || axil_wvalid); cycle++) begin
      @(posedge cfg_clk);
      if (axil_awready === 1'b1) axil_awvalid <= 1'b0;
      if (axil_wready === 1'b1) axil_wvalid <= 1'b0;
      @(negedge cfg_clk);
    end
    axil_bready = 1'b1;
    repeat (4) @(negedge cfg_clk);
    axil_bready = 1'b0;

    axil_araddr = 12'h010;
    axil_arvalid = 1'b1;
    for (int cycle = 0; cycle < 20 && axil_arvalid; cycle++) begin
      @(posedge cfg_clk);
      if (axil_arready === 1'b1) axil_arvalid <= 1'b0;
      @(negedge cfg_clk);
    end
    axil_rready = 1'b1;
    repeat (4) @(negedge cfg_clk);
    axil_rready = 1'b0;
    if (axil_awvalid || axil_wvalid || axil_arvalid) begin
      $error("the bus access was not accepted");
      unknown++;
    end
  endtask

  // Cases, each from the unknown state of power-up:
  //   both  both resets together
  //   core  the cfg domain is reset first, then the core domain alone
  //   cfg   the core domain is reset first, then the cfg domain alone
  initial begin
    string reset_case;
    if (!$value$plusargs("reset=%s", reset_case)) begin
      reset_case = "both";
    end

    case (reset_case)
      "both": begin
        fork
          reset_core();
          reset_cfg();
        join
      end
      "core": begin
        reset_cfg();
        repeat (IDLE_CYCLES) @(posedge cfg_clk);
        reset_core();
      end
      "cfg": begin
        reset_core();
        repeat (IDLE_CYCLES) @(posedge core_clk);
        reset_cfg();
      end
      default: $fatal(1, "unknown case +reset=%s", reset_case);
    endcase

    repeat (IDLE_CYCLES) @(posedge cfg_clk);
    bus_access();
    repeat (IDLE_CYCLES) @(posedge cfg_clk);

    $display("reset %s: %0d core and %0d cfg samples, %0d with a response, %0d unknown", reset_case,
             core_samples, cfg_samples, responses, unknown);
    if (unknown > 0 || core_samples == 0 || cfg_samples == 0 || responses == 0) begin
      $fatal(1, "control outputs unknown after the %s reset", reset_case);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
