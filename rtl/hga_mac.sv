// MAC array. Each lane multiplies a feature byte by a 9-bit signed operand, shifts the product
// by the weight's exponent and adds it into a saturating INT32 accumulator. In aggregation the
// neighbor row waits in a delay line until its attention weight arrives, and the run's sums are
// copied to the shadow register for the fusion drain. In projection the lanes take one weight row
// a cycle from the weight buffer and one byte of the source row as the common operand.
module hga_mac
  import hga_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          op_valid,
  input  logic [1:0]    op_kind,
  input  logic [1:0]    op_rel,
  input  logic          op_rel_last,
  input  logic          op_last,
  input  logic [3:0]    op_stamp,
  input  logic [255:0]  op_data,
  input  logic [3:0]    now,

  output logic          st_lat_valid,
  output logic [3:0]    st_lat,

  output logic          ar_valid,
  output logic [1:0]    ar_kind,
  output logic [1:0]    ar_rel,
  output logic          ar_rel_last,
  output logic          ar_last,
  output logic [255:0]  ar_data,

  input  logic          w_valid,
  input  logic [1:0]    w_kind,
  input  logic [1:0]    w_rel,
  input  logic          w_rel_last,
  input  logic          w_last,
  input  logic [7:0]    w_sig,
  input  logic [4:0]    w_sh,

  input  logic          wt_rd_valid,
  input  logic          wt_rd_first,
  input  logic          wt_rd_last,
  input  logic [255:0]  wt_rd_data,

  output logic          end_valid,
  output logic [1:0]    end_kind,
  output logic [1:0]    end_rel,
  output logic          end_last,
  output logic [1023:0] shadow
);

  // Features per lane, and the last feature's phase
  localparam int FEATURES = 32 / LANES;
  localparam logic LAST_PHASE = (FEATURES == 2);

  // Lane operand register
  logic operand_clk;

  hga_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= op_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    ar_kind <= op_kind;
    ar_rel <= op_rel;
    ar_rel_last <= op_rel_last;
    ar_last <= op_last;
    ar_data <= op_data;
  end

  // Request-to-operand latency. The stamp is the counter value in the request's bank read cycle
  // and the operand register loads as the counter steps once more, hence now + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_lat_valid <= 1'b0;
    end else begin
      st_lat_valid <= op_valid && op_kind != KIND_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    st_lat <= now + 4'd1 - op_stamp;
  end

  // Row delay line
  logic [255:0] row_delay [1:ATTN_LATENCY-1];
  logic [255:0] row_last;
  logic [ATTN_LATENCY:1] row_busy;
  logic delay_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_busy <= '0;
    end else begin
      row_busy <= {row_busy[ATTN_LATENCY-1:1], ar_valid};
    end
  end

  hga_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (ar_valid || row_busy != '0),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    row_delay[1] <= ar_data;
    for (int k = 2; k < ATTN_LATENCY; k++) begin
      row_delay[k] <= row_delay[k-1];
    end
  end

  // Weight row register, placed beside the weight buffer
  logic [255:0] weight_row;
  logic weight_valid;
  logic weight_first;
  logic weight_last;
  logic weight_clk;

  hga_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (wt_rd_valid),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_row <= wt_rd_data;
    weight_first <= wt_rd_first;
    weight_last <= wt_rd_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= wt_rd_valid;
    end
  end

  // Projection control at the multiplier
  logic proj_valid;
  logic proj_first;
  logic proj_last;
  logic proj_task_last;
  logic proj_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proj_valid <= 1'b0;
    end else begin
      proj_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      proj_first <= weight_first;
      proj_last <= weight_last;
    end
  end

  // The last stage of the delay line doubles as the repeater of the weight row, since the
  // fetcher keeps every neighbor row clear of it while a projection runs.
  always_ff @(posedge clk) begin
    if (weight_valid) begin
      row_last <= weight_row;
    end else if (!proj_hold) begin
      row_last <= row_delay[ATTN_LATENCY-1];
    end
  end

  // Second phase of a row with two features a lane
  logic second;
  logic second_proj;
  logic second_emit;
  logic second_accumulate;
  logic second_end;
  logic [1:0] second_kind;
  logic [1:0] second_rel;
  logic second_last;
  logic [7:0] second_sig;
  logic [4:0] second_sh;

  // Multiplier operands and control
  logic mult_proj;
  logic mult_first;
  logic mult_phase;
  logic mult_accumulate;
  logic mult_end;
  logic mult_emit;
  logic [1:0] mult_kind;
  logic [1:0] mult_rel;
  logic mult_last;
  logic [7:0] mult_sig;
  logic [4:0] mult_sh;
  logic [8:0] mult_common;
  logic [247:0] source_row;

  always_comb begin
    mult_phase = 1'b0;
    mult_proj = proj_valid;
    mult_first = proj_first;
    mult_accumulate = proj_valid || (w_valid && w_kind == KIND_NEIGHBOR);
    mult_end = proj_valid ? proj_last : w_rel_last;
    mult_emit = proj_valid ? proj_last : (w_valid && (w_kind == KIND_EMPTY || w_rel_last));
    mult_kind = proj_valid ? END_PROJ : ((w_kind == KIND_EMPTY) ? END_EMPTY : END_REL);
    mult_rel = proj_valid ? 2'd0 : w_rel;
    mult_last = proj_valid ? (proj_last && proj_task_last) : w_last;
    mult_sig = w_sig;
    mult_sh = proj_valid ? 5'd8 : w_sh;
    if (second) begin
      mult_phase = 1'b1;
      mult_proj = second_proj;
      mult_accumulate = second_accumulate;
      mult_end = second_end;
      mult_emit = second_emit;
      mult_kind = second_kind;
      mult_rel = second_rel;
      mult_last = second_last;
      mult_sig = second_sig;
      mult_sh = second_sh;
    end

    // Byte 0 of the source row comes straight from the operand register
    if (!mult_accumulate) begin
      mult_common = 9'd0;
    end else if (mult_proj) begin
      mult_common = mult_first ? {ar_data[7], ar_data[7:0]} : {source_row[7], source_row[7:0]};
    end else begin
      mult_common = {1'b0, mult_sig};
    end
  end

  // Odd phase, replaying the control of the even one
  if (FEATURES == 2) begin : g_two_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= !second && (proj_valid || w_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (!second) begin
        second_proj <= proj_valid;
        second_accumulate <= mult_accumulate;
        second_end <= mult_end;
        second_emit <= mult_emit;
        second_kind <= mult_kind;
        second_rel <= mult_rel;
        second_last <= mult_last;
        second_sig <= mult_sig;
        second_sh <= mult_sh;
      end
    end
  end else begin : g_one_phase
    assign second = 1'b0;
    assign second_proj = 1'b0;
    assign second_accumulate = 1'b0;
    assign second_end = 1'b0;
    assign second_emit = 1'b0;
    assign second_kind = '0;
    assign second_rel = '0;
    assign second_last = 1'b0;
    assign second_sig = '0;
    assign second_sh = '0;
  end

  // Source row shifts one byte for every weight row it meets
  logic row_step;

  assign row_step = mult_proj && mult_phase == LAST_PHASE;

  always_ff @(posedge clk) begin
    if (row_step) begin
      source_row <= mult_first ? ar_data[255:8] : {8'd0, source_row[247:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (proj_valid && proj_first) begin
      proj_task_last <= ar_last;
    end
  end

  // The weight row stays in the repeater for the second phase
  assign proj_hold = (FEATURES == 2) && proj_valid;

  // Product and term stage control
  logic product_phase;
  logic product_end;
  logic product_emit;
  logic [1:0] product_kind;
  logic [1:0] product_rel;
  logic product_last;
  logic [4:0] product_sh;
  logic product_accumulate;
  logic term_phase;
  logic term_end;
  logic term_emit;
  logic [1:0] term_kind;
  logic [1:0] term_rel;
  logic term_last;
  logic term_accumulate;
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_accumulate <= 1'b0;
      product_emit <= 1'b0;
      term_accumulate <= 1'b0;
      term_emit <= 1'b0;
    end else begin
      product_accumulate <= mult_accumulate;
      product_emit <= mult_emit && mult_phase == LAST_PHASE;
      term_accumulate <= product_accumulate;
      term_emit <= product_emit;
    end
  end

  always_ff @(posedge clk) begin
    product_phase <= mult_phase;
    product_end <= mult_accumulate && mult_end && mult_phase == LAST_PHASE;
    product_kind <= mult_kind;
    product_rel <= mult_rel;
    product_last <= mult_last;
    product_sh <= mult_sh;
    term_phase <= product_phase;
    term_end <= product_end;
    term_kind <= product_kind;
    term_rel <= product_rel;
    term_last <= product_last;
  end

  // A run starts from zero instead of clearing the accumulators at its end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (term_accumulate) begin
      fresh <= term_end || (fresh && term_phase != LAST_PHASE);
    end
  end

  // Shadow registers load only at a run end
  logic shadow_clk;

  hga_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (term_end),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [7:0] lane_byte;
    logic signed [15:0] product;
    logic signed [30:0] shifted;
    logic signed [30:0] term;
    logic signed [31:0] acc [FEATURES];
    logic signed [31:0] acc_in;
    logic signed [32:0] total;
    logic signed [31:0] sum;

    // The common operand reaches every lane, so the multiply gets a stage of its own and the
    // exponent shift fills the stage before the accumulator.
    assign lane_byte = row_last[8*(FEATURES*j + int'(mult_phase)) +: 8];

    always_ff @(posedge clk) begin
      product <= $signed(mult_common) * lane_byte;
    end

    assign shifted = 31'((39'(product) <<< product_sh) >>> 8);

    always_ff @(posedge clk) begin
      term <= shifted;
    end

    // Accumulate loop: add, saturate, register
    if (FEATURES == 2) begin : g_select
      assign acc_in = fresh ? 32'sd0 : (term_phase ? acc[1] : acc[0]);
    end else begin : g_single
      assign acc_in = fresh ? 32'sd0 : acc[0];
    end
    assign total = 33'(acc_in) + 33'(term);

    always_comb begin
      if (total[32] != total[31]) begin
        sum = total[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
      end else begin
        sum = total[31:0];
      end
    end

    for (genvar f = 0; f < FEATURES; f++) begin : g_feature
      always_ff @(posedge clk) begin
        if (term_phase == f[0]) begin
          acc[f] <= sum;
        end
      end

      always_ff @(posedge shadow_clk) begin
        shadow[32*(FEATURES*j + f) +: 32] <= (term_phase == f[0]) ? sum : acc[f];
      end
    end
  end

  // Run end to the fusion unit, with the shadow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= term_emit;
    end
  end

  always_ff @(posedge clk) begin
    end_kind <= term_kind;
    end_rel <= term_rel;
    end_last <= term_last;
  end

endmodule
