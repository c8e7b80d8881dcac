// Fill segments of the fetcher, followed from each row's take to the bank write of each segment
module hga_fill_monitor;

  import hga_pkg::*;

  // A segment is written at most this many cycles after its row is taken
  localparam int WAIT_LIMIT = 17;

  wire       clk = hga_tile_tb.dut.u_fetch.clk;
  wire       running = hga_tile_tb.dut.u_fetch.rst_n;
  wire       row_taken = hga_tile_tb.dut.u_fetch.seg_load;
  wire [8:0] row = hga_tile_tb.dut.u_fetch.fr_row;
  wire [7:0] bank_written = hga_tile_tb.dut.u_fetch.feat_we;
  wire       request_full = hga_tile_tb.dut.u_fetch.rq_full;
  wire       request_fired = hga_tile_tb.dut.u_fetch.rq_valid;
  wire [8:0] request_row = hga_tile_tb.dut.u_fetch.rq_row;
  wire [1:0] request_kind = hga_tile_tb.dut.u_fetch.rq_kind;
  wire       request_last = hga_tile_tb.dut.u_fetch.rq_last;

  string test_name = "workload";
  bit aging_required;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    aging_required = test_name == "conflicts";
  end

  int cycle = 0;
  int held_cycles = 0;
  int held_last = 0;
  int forced_writes = 0;
  int longest_wait = 0;
  bit failed = 1'b0;

  // Cycle in which each waiting segment's row was taken, oldest first, a queue for each bank
  int taken [8][$];

  function automatic void complain(string message);
    if (!failed)
      $display("BENCH FAIL fill monitor: %s (core cycle %0d)", message, hga_tile_tb.core_cycle);
    failed = 1'b1;
    $error("%s", message);
  endfunction

  function automatic logic [7:0] row_banks(logic [2:0] first);
    logic [7:0] banks = '0;
    for (int segment = 0; segment < 4; segment++)
      banks[3'(first + 3'(segment))] = 1'b1;
    return banks;
  endfunction

  always @(posedge clk) begin
    logic [7:0] wanted;
    bit held;
    bit justified;
    int waited;

    if (running !== 1'b1) begin
      foreach (taken[bank])
        taken[bank].delete();
    end else begin
      // A request that stays in its register without firing is held by the aging rule
      held = request_full === 1'b1 && request_fired !== 1'b1;
      wanted = (request_full === 1'b1 && request_kind != KIND_EMPTY) ? row_banks(request_row[2:0]) : '0;
      justified = 1'b0;

      for (int bank = 0; bank < 8; bank++) begin
        if (bank_written[bank] === 1'b1) begin
          if (taken[bank].size() == 0) begin
            complain($sformatf("bank %0d written with no fill segment waiting for it", bank));
          end else begin
            waited = cycle - taken[bank].pop_front();
            if (waited > longest_wait)
              longest_wait = waited;
            if (held && wanted[bank]) begin
              forced_writes++;
              justified |= waited == WAIT_LIMIT;
            end
          end
        end
        if (taken[bank].size() != 0 && cycle - taken[bank][0] == WAIT_LIMIT)
          complain($sformatf("segment for bank %0d not written %0d cycles after its row was taken",
                             bank, WAIT_LIMIT));
      end

      if (held) begin
        held_cycles++;
        held_last += request_last === 1'b1;
        if (!justified)
          complain($sformatf("request for row %0d held with no segment of %0d cycles written to its banks",
                             request_row, WAIT_LIMIT));
      end

      if (row_taken === 1'b1)
        for (int segment = 0; segment < 4; segment++)
          taken[3'(row[2:0] + 3'(segment))].push_back(cycle);
    end
    cycle++;
  end

  final begin
    $display("FIGURE held_cycles %0d", held_cycles);
    $display("FIGURE forced_writes %0d", forced_writes);
    $display("FIGURE held_last_requests %0d", held_last);
    $display("FIGURE longest_segment_wait %0d", longest_wait);
    if (hga_tile_tb.end_conflicts >= 0 && held_cycles != hga_tile_tb.end_conflicts)
      complain($sformatf("%0d held cycles seen, CONFLICTS read %0d", held_cycles, hga_tile_tb.end_conflicts));
    if (aging_required && (held_cycles == 0 || forced_writes == 0))
      complain("the aging rule never held a request");
  end

endmodule
