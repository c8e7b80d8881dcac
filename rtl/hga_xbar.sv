// Gather crossbar. A fired request's tag and port selects are registered at edge 1, the
// four banks it read are captured in their read registers at edge 2 while the selects are
// copied once per byte, and each 64-bit port register takes its segment through an 8:1
// mux at edge 3. Fill rows wait in two row slots, stored by bank position, and every bank
// write bus takes its data from the slot the fetcher names for that bank.
module hga_xbar
  import hga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rq_valid,
  // Only the row's first bank matters here, the fetcher drives the word address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   rq_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   rq_kind,
  input  logic [1:0]   rq_rel,
  input  logic         rq_rel_last,
  input  logic         rq_last,
  input  logic [3:0]   rq_stamp,

  input  logic [511:0] feat_rd,

  input  logic         seg_load,
  input  logic [15:0]  wr_seg,
  input  logic [255:0] fr_data,
  output logic [511:0] feat_wd,

  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [1:0]   op_rel,
  output logic         op_rel_last,
  output logic         op_last,
  output logic [3:0]   op_stamp,
  output logic [255:0] op_data
);

  // Request tag as it travels beside the data
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] rel;
    logic       rel_last;
    logic       last;
    logic [3:0] stamp;
  } tag_t;

  tag_t rq_tag;
  tag_t tag_1;
  tag_t tag_2;
  tag_t tag_3;
  logic         valid_1;
  logic         valid_2;
  logic [7:0]   capture_1;
  logic [2:0]   select_1 [4];
  logic [2:0]   select_2 [4][8];
  logic [7:0]   bank_clk;
  logic [511:0] bank_q;

  assign rq_tag = '{kind: rq_kind, rel: rq_rel, rel_last: rq_rel_last, last: rq_last, stamp: rq_stamp};

  // Edge 1: tag, capture mask and port selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      capture_1 <= '0;
    end else begin
      valid_1 <= rq_valid;
      if (rq_valid && rq_kind != KIND_EMPTY) begin
        capture_1 <= 8'(({8'h0f, 8'h0f} << rq_row[2:0]) >> 8);
      end else begin
        capture_1 <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= rq_tag;
    for (int s = 0; s < 4; s++) begin
      select_1[s] <= rq_row[2:0] + 3'(s);
    end
  end

  // Edge 2: bank read registers, loaded only for the banks read
  for (genvar b = 0; b < 8; b++) begin : g_bank
    hga_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_1[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );

    logic [63:0] read_q;

    always_ff @(posedge bank_clk[b]) begin
      read_q <= feat_rd[64*b +: 64];
    end

    assign bank_q[64*b +: 64] = read_q;
  end

  // One select copy per byte keeps the fanout of each select to eight mux bits
  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        select_2[s][k] <= select_1[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      op_valid <= valid_2;
    end
  end

  // Edge 3: port registers
  always_ff @(posedge clk) begin
    tag_3 <= tag_2;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        op_data[64*s + 8*k +: 8] <= bank_q[64*select_2[s][k] + 8*k +: 8];
      end
    end
  end

  assign op_kind = tag_3.kind;
  assign op_rel = tag_3.rel;
  assign op_rel_last = tag_3.rel_last;
  assign op_last = tag_3.last;
  assign op_stamp = tag_3.stamp;

  // Fill segment buffer
  //
  // The fetcher packs its steering into wr_seg: bit b gives bank b the younger row (the older
  // otherwise), bits 9:8 are the low bits of the first bank of the row taken this cycle, and
  // bit 10 moves the younger row into the older slot. A row is rotated as it is taken, so that
  // position p holds the segment for banks p and p + 4. The older slot loads only from the
  // younger, so neither needs an input mux.
  logic [7:0]  from_younger;
  logic [1:0]  take_first;
  logic        shift;
  logic        older_clk;
  logic        younger_clk;
  logic [63:0] rotated [4];
  logic [63:0] older_q [4];
  logic [63:0] younger_q [4];

  assign from_younger = wr_seg[7:0];
  assign take_first = wr_seg[9:8];
  assign shift = wr_seg[10];

  // Bits 15:11 are spare and driven low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] wr_seg_spare;
  assign wr_seg_spare = wr_seg[15:11];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] segment;
      segment = 2'(p) - take_first;
      rotated[p] = fr_data[64*segment +: 64];
    end
  end

  hga_clock_gate u_younger_gate (
    .clk         (clk),
    .enable      (seg_load),
    .test_enable (scan_en),
    .gclk        (younger_clk)
  );

  hga_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (older_clk)
  );

  always_ff @(posedge younger_clk) begin
    younger_q <= rotated;
  end

  always_ff @(posedge older_clk) begin
    older_q <= younger_q;
  end

  // Write steering
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      feat_wd[64*b +: 64] = from_younger[b] ? younger_q[b % 4] : older_q[b % 4];
    end
  end

endmodule
