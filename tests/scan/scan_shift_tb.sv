// Scan shift through every chain of the hga_tile netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int COMPARED = 256;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + COMPARED;

  logic clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Functional inputs rest at 0, and both clocks shift at the same rate
  hga_tile dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (clk),
    .cfg_rst_n    (1'b1),
    .fill_valid   (1'b0),
    .fill_ready   (),
    .fill_first   (1'b0),
    .fill_data    ('0),
    .task_valid   (1'b0),
    .task_ready   (),
    .task_data    ('0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_data     (),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  ('0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Pattern: a 0011 flush sequence, then a xorshift stream of each chain's own
  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 16) begin
          pattern[chain][cycle] = cycle[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][cycle] = state[0];
        end
      end
    end
  end

  // Shift
  // A bit driven after falling edge k is taken at rising edge k + 1 and
  // leaves a chain of L flops L rising edges later, so it is seen at
  // falling edge k + L, inverted if the chain inverts.
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    automatic int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTING[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain,
                       cycle - LENGTH[chain], scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, %0d bits compared, %0d mismatches", chain,
               CLOCK[chain], LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < COMPARED) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
