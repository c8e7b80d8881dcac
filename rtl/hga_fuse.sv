// Fusion accumulator. At every run end it drains the MAC shadow LANES/8 accumulators a cycle,
// converting each INT32 sum to FP32, multiplying it by the run's factor c = beta / S * 2^-11 and
// adding it into the FP32 vertex sum of that accumulator. The factor comes from the run's exact
// weight sum and a 64-entry reciprocal table while the drain converts its first group. The last
// run of a vertex is requantized straight into the result assembly row, which also takes
// projection rows and the zero rows of empty vertices, and the full row then moves to the result
// output register.
module hga_fuse
  import hga_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          arm_n,
  input  logic          scan_en,

  input  logic          end_valid,
  input  logic [1:0]    end_kind,
  input  logic [1:0]    end_rel,
  input  logic          end_last,
  input  logic [1023:0] shadow,

  input  logic          ws_valid,
  input  logic [1:0]    ws_rel,
  input  logic [38:0]   ws_sum,

  input  logic [127:0]  cp_beta,
  input  logic [4:0]    cp_vshift,
  input  logic [4:0]    cp_pshift,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data,
  output logic          res_credit,
  output logic          task_done
);

  // end_rel is not needed: the factor is selected by ws_rel before the run end arrives
  logic unused_end_rel;

  assign unused_end_rel = ^end_rel;

  localparam logic [31:0] FP_NAN = 32'h7fc0_0000;

  // Drain width and length. The fetcher spaces run ends GROUPS cycles apart (END_GAP), so
  // the two must change together.
  localparam int DRAIN_LANES = LANES / 8;
  localparam int GROUPS = 32 / DRAIN_LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // round(2^24 / (1 + (i + 0.5) / 64)), i = 0..63
  function automatic logic [23:0] reciprocal(input logic [5:0] i);
    case (i)
      6'd0: reciprocal = 24'd16647160;
      6'd1: reciprocal = 24'd16393005;
      6'd2: reciprocal = 24'd16146494;
      6'd3: reciprocal = 24'd15907286;
      6'd4: reciprocal = 24'd15675063;
      6'd5: reciprocal = 24'd15449523;
      6'd6: reciprocal = 24'd15230380;
      6'd7: reciprocal = 24'd15017368;
      6'd8: reciprocal = 24'd14810232;
      6'd9: reciprocal = 24'd14608732;
      6'd10: reciprocal = 24'd14412642;
      6'd11: reciprocal = 24'd14221746;
      6'd12: reciprocal = 24'd14035841;
      6'd13: reciprocal = 24'd13854733;
      6'd14: reciprocal = 24'd13678240;
      6'd15: reciprocal = 24'd13506186;
      6'd16: reciprocal = 24'd13338408;
      6'd17: reciprocal = 24'd13174746;
      6'd18: reciprocal = 24'd13015052;
      6'd19: reciprocal = 24'd12859184;
      6'd20: reciprocal = 24'd12707004;
      6'd21: reciprocal = 24'd12558384;
      6'd22: reciprocal = 24'd12413200;
      6'd23: reciprocal = 24'd12271335;
      6'd24: reciprocal = 24'd12132676;
      6'd25: reciprocal = 24'd11997115;
      6'd26: reciprocal = 24'd11864551;
      6'd27: reciprocal = 24'd11734883;
      6'd28: reciprocal = 24'd11608020;
      6'd29: reciprocal = 24'd11483870;
      6'd30: reciprocal = 24'd11362347;
      6'd31: reciprocal = 24'd11243370;
      6'd32: reciprocal = 24'd11126858;
      6'd33: reciprocal = 24'd11012737;
      6'd34: reciprocal = 24'd10900932;
      6'd35: reciprocal = 24'd10791375;
      6'd36: reciprocal = 24'd10683998;
      6'd37: reciprocal = 24'd10578737;
      6'd38: reciprocal = 24'd10475530;
      6'd39: reciprocal = 24'd10374317;
      6'd40: reciprocal = 24'd10275041;
      6'd41: reciprocal = 24'd10177648;
      6'd42: reciprocal = 24'd10082083;
      6'd43: reciprocal = 24'd9988296;
      6'd44: reciprocal = 24'd9896238;
      6'd45: reciprocal = 24'd9805861;
      6'd46: reciprocal = 24'd9717121;
      6'd47: reciprocal = 24'd9629972;
      6'd48: reciprocal = 24'd9544372;
      6'd49: reciprocal = 24'd9460280;
      6'd50: reciprocal = 24'd9377658;
      6'd51: reciprocal = 24'd9296466;
      6'd52: reciprocal = 24'd9216668;
      6'd53: reciprocal = 24'd9138228;
      6'd54: reciprocal = 24'd9061112;
      6'd55: reciprocal = 24'd8985287;
      6'd56: reciprocal = 24'd8910721;
      6'd57: reciprocal = 24'd8837381;
      6'd58: reciprocal = 24'd8765239;
      6'd59: reciprocal = 24'd8694266;
      6'd60: reciprocal = 24'd8624432;
      6'd61: reciprocal = 24'd8555712;
      6'd62: reciprocal = 24'd8488078;
      6'd63: reciprocal = 24'd8421505;
      default: reciprocal = 24'd0;
    endcase
  endfunction

  function automatic logic [5:0] leading_zeros32(input logic [31:0] value);
    leading_zeros32 = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        leading_zeros32 = 6'(31 - i);
      end
    end
  endfunction

  function automatic logic [5:0] leading_zeros39(input logic [38:0] value);
    leading_zeros39 = 6'd39;
    for (int i = 0; i < 39; i++) begin
      if (value[i]) begin
        leading_zeros39 = 6'(38 - i);
      end
    end
  endfunction

  function automatic logic [4:0] leading_zeros28(input logic [27:0] value);
    leading_zeros28 = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zeros28 = 5'(27 - i);
      end
    end
  endfunction

  // FP32 multiply in two steps: product, then normalization and rounding
  typedef struct packed {
    logic              nan;
    logic              inf;
    logic              zero;
    logic              sign;
    logic signed [9:0] exp;
    logic [47:0]       full;
  } mul_product_t;

  typedef struct packed {
    logic              nan;
    logic              inf;
    logic              zero;
    logic              sign;
    logic signed [9:0] exp;
    logic [23:0]       mant;
    logic              guard;
    logic              sticky;
  } mul_norm_t;

  function automatic mul_product_t mul_product(input logic [31:0] a, input logic [31:0] b);
    logic a_zero;
    logic b_zero;
    logic a_inf;
    logic b_inf;
    logic [23:0] a_sig;
    logic [23:0] b_sig;
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_inf = a[30:23] == 8'hff;
    b_inf = b[30:23] == 8'hff;
    a_sig = {1'b1, a[22:0]};
    b_sig = {1'b1, b[22:0]};
    mul_product.nan = (a_inf && a[22:0] != '0) || (b_inf && b[22:0] != '0)
                      || (a_inf && b_zero) || (a_zero && b_inf);
    mul_product.inf = a_inf || b_inf;
    mul_product.zero = a_zero || b_zero;
    mul_product.sign = a[31] ^ b[31];
    mul_product.exp = 10'(a[30:23]) + 10'(b[30:23]) - 10'sd127;
    mul_product.full = a_sig * b_sig;
  endfunction

  function automatic mul_norm_t mul_normalize(input mul_product_t p);
    logic [47:0] full;
    full = p.full;
    mul_normalize.nan = p.nan;
    mul_normalize.inf = p.inf;
    mul_normalize.zero = p.zero;
    mul_normalize.sign = p.sign;
    if (full[47]) begin
      mul_normalize.exp = p.exp + 10'sd1;
      mul_normalize.mant = full[47:24];
      mul_normalize.guard = full[23];
      mul_normalize.sticky = full[22:0] != '0;
    end else begin
      mul_normalize.exp = p.exp;
      mul_normalize.mant = full[46:23];
      mul_normalize.guard = full[22];
      mul_normalize.sticky = full[21:0] != '0;
    end
  endfunction

  // Rounds a product to FP32. A result in the binade below the smallest normal rounds to it
  // only from all-ones significands, as IEEE rounding onto the subnormal grid would, and is
  // otherwise flushed to zero. The factor path passes scale = 11 for its exact 2^-11 step.
  function automatic logic [31:0] mul_round(input mul_norm_t n, input logic [3:0] scale);
    logic up;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [9:0] exp;
    logic signed [9:0] scaled;
    up = n.guard && (n.sticky || n.mant[0]);
    rounded = 25'(n.mant) + 25'(up);
    exp = n.exp + 10'(rounded[24]);
    scaled = exp - 10'(scale);
    if (n.nan) begin
      mul_round = FP_NAN;
    end else if (n.inf) begin
      mul_round = {n.sign, 8'hff, 23'd0};
    end else if (n.zero) begin
      mul_round = {n.sign, 31'd0};
    end else if (exp >= 10'sd255) begin
      mul_round = {n.sign, 8'hff, 23'd0};
    end else if (scaled >= 10'sd1) begin
      mul_round = {n.sign, scaled[7:0], rounded[22:0]};
    end else if (scale == 4'd0 && n.exp == 10'sd0 && n.mant == '1) begin
      mul_round = {n.sign, 8'd1, 23'd0};
    end else begin
      mul_round = {n.sign, 31'd0};
    end
  endfunction

  // FP32 add in three steps: alignment, addition with leading zeros, normalization and rounding
  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        inf_sign;
    logic        zero_sign;
    logic        sign;
    logic        subtract;
    logic [7:0]  exp;
    logic [23:0] larger;
    logic [26:0] smaller;
  } add_align_t;

  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        inf_sign;
    logic        zero_sign;
    logic        sign;
    logic [7:0]  exp;
    logic [27:0] sum;
    logic [4:0]  zeros;
  } add_sum_t;

  function automatic add_align_t add_align(input logic [31:0] a, input logic [31:0] b);
    logic a_inf;
    logic b_inf;
    logic a_nan;
    logic b_nan;
    logic [31:0] x;
    logic [31:0] y;
    logic [7:0] distance;
    logic [23:0] y_sig;
    logic [50:0] shifted;
    a_inf = a[30:23] == 8'hff && a[22:0] == '0;
    b_inf = b[30:23] == 8'hff && b[22:0] == '0;
    a_nan = a[30:23] == 8'hff && a[22:0] != '0;
    b_nan = b[30:23] == 8'hff && b[22:0] != '0;
    add_align.nan = a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    add_align.inf = a_inf || b_inf;
    add_align.inf_sign = a_inf ? a[31] : b[31];
    add_align.zero_sign = a[31] && b[31];
    if (b[30:0] > a[30:0]) begin
      x = b;
      y = a;
    end else begin
      x = a;
      y = b;
    end
    add_align.sign = x[31];
    add_align.subtract = x[31] != y[31];
    add_align.exp = x[30:23];
    add_align.larger = (x[30:23] == 8'd0) ? 24'd0 : {1'b1, x[22:0]};
    y_sig = (y[30:23] == 8'd0) ? 24'd0 : {1'b1, y[22:0]};
    distance = x[30:23] - y[30:23];
    shifted = {y_sig, 27'd0} >> ((distance > 8'd27) ? 8'd27 : distance);
    add_align.smaller = {shifted[50:25], shifted[24:0] != '0};
  endfunction

  function automatic add_sum_t add_sum(input add_align_t a);
    add_sum.nan = a.nan;
    add_sum.inf = a.inf;
    add_sum.inf_sign = a.inf_sign;
    add_sum.zero_sign = a.zero_sign;
    add_sum.sign = a.sign;
    add_sum.exp = a.exp;
    if (a.subtract) begin
      add_sum.sum = {1'b0, a.larger, 3'd0} - 28'(a.smaller);
    end else begin
      add_sum.sum = {1'b0, a.larger, 3'd0} + 28'(a.smaller);
    end
    add_sum.zeros = leading_zeros28(add_sum.sum);
  endfunction

  // Sums of normal numbers that fall below the normal range are exact, so they are flushed
  function automatic logic [31:0] add_round(input add_sum_t s);
    logic [27:0] norm;
    logic signed [9:0] exp_norm;
    logic up;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [9:0] exp;
    norm = s.sum << s.zeros;
    exp_norm = 10'(s.exp) + 10'sd1 - 10'(s.zeros);
    up = norm[3] && (norm[2:0] != '0 || norm[4]);
    rounded = 25'(norm[27:4]) + 25'(up);
    exp = exp_norm + 10'(rounded[24]);
    if (s.nan) begin
      add_round = FP_NAN;
    end else if (s.inf) begin
      add_round = {s.inf_sign, 8'hff, 23'd0};
    end else if (s.sum == '0) begin
      add_round = {s.zero_sign, 31'd0};
    end else if (exp_norm < 10'sd1) begin
      add_round = {s.sign, 31'd0};
    end else if (exp >= 10'sd255) begin
      add_round = {s.sign, 8'hff, 23'd0};
    end else begin
      add_round = {s.sign, exp[7:0], rounded[22:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Relation factor from the weight sum

  logic [37:0] sum_norm;
  logic signed [6:0] sum_exp;
  logic [31:0] beta;

  always_ff @(posedge clk) begin
    if (ws_valid) begin
      sum_norm <= 38'(ws_sum << leading_zeros39(ws_sum));
      sum_exp <= 7'sd19 - 7'(leading_zeros39(ws_sum));
      beta <= cp_beta[32*ws_rel +: 32];
    end
  end

  // Only the top six fraction bits of the rounded sum index the table
  logic sum_up;
  logic sum_carry;
  logic [6:0] table_index;
  logic [7:0] recip_exp;
  logic [31:0] recip;
  logic [31:0] factor_beta;

  assign sum_up = sum_norm[14] && (sum_norm[13:0] != '0 || sum_norm[15]);
  assign sum_carry = sum_up && sum_norm[31:15] == '1;
  assign table_index = 7'(sum_norm[37:32]) + 7'(sum_carry);
  assign recip_exp = 8'(9'sd126 - 9'(sum_exp) - 9'(table_index[6]));

  always_ff @(posedge clk) begin
    recip <= {1'b0, recip_exp, reciprocal(table_index[5:0])[22:0]};
    factor_beta <= beta;
  end

  mul_product_t factor_product;
  logic [31:0] factor;

  always_ff @(posedge clk) begin
    factor_product <= mul_product(factor_beta, recip);
    factor <= mul_round(mul_normalize(factor_product), 4'd11);
  end

  // ---------------------------------------------------------------------------
  // Drain sequencing, one group of DRAIN_LANES accumulators a cycle

  typedef struct packed {
    logic       valid;
    logic [GROUP_BITS-1:0] group;
    logic [1:0] kind;
    logic       last;
    logic       first;
  } drain_tag_t;

  localparam int STAGES = 9;
  localparam int TAG_BITS = $bits(drain_tag_t) - 1;

  drain_tag_t tag [1:STAGES];
  drain_tag_t tag_in;
  logic [GROUP_BITS-1:0] group;
  logic [1:0] run_kind;
  logic run_last;
  logic run_first;
  logic vertex_start;
  logic draining;

  assign draining = end_valid || group != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      vertex_start <= 1'b1;
    end else begin
      group <= draining ? group + 1'b1 : '0;
      if (end_valid && end_kind == END_REL) begin
        vertex_start <= end_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      run_kind <= end_kind;
      run_last <= end_last;
      run_first <= vertex_start;
    end
  end

  always_comb begin
    tag_in.valid = draining;
    tag_in.group = group;
    if (end_valid) begin
      tag_in.kind = end_kind;
      tag_in.last = end_last;
      tag_in.first = vertex_start;
    end else begin
      tag_in.kind = run_kind;
      tag_in.last = run_last;
      tag_in.first = run_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        tag[k].valid <= 1'b0;
      end
    end else begin
      tag[1].valid <= tag_in.valid;
      for (int k = 2; k <= STAGES; k++) begin
        tag[k].valid <= tag[k-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1][TAG_BITS-1:0] <= tag_in[TAG_BITS-1:0];
    for (int k = 2; k <= STAGES; k++) begin
      tag[k][TAG_BITS-1:0] <= tag[k-1][TAG_BITS-1:0];
    end
  end

  // The factor is held for the whole drain, since the next run's factor can arrive before
  // this drain's last group has been multiplied. It is taken two cycles after end_valid, which
  // with ws_valid two cycles ahead of end_valid (32 lanes) is the cycle the factor appears.
  logic [31:0] factor_hold;

  always_ff @(posedge clk) begin
    if (tag[2].valid && tag[2].group == '0) begin
      factor_hold <= factor;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain lanes

  logic [31:0] vertex_sum [GROUPS][DRAIN_LANES];
  logic [7:0] result_byte [DRAIN_LANES];
  logic [7:0] proj_byte [DRAIN_LANES];

  // Stage 1: shadow read
  logic [31:0] drain_int [DRAIN_LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < DRAIN_LANES; l++) begin
      drain_int[l] <= shadow[32*DRAIN_LANES*group + 32*l +: 32];
    end
  end

  for (genvar l = 0; l < DRAIN_LANES; l++) begin : g_drain
    // Stage 2: magnitude and leading zeros
    logic        int_sign;
    logic [31:0] int_mag;
    logic [31:0] count_mag;
    logic [5:0]  count_zeros;

    assign int_mag = drain_int[l][31] ? 32'(-drain_int[l]) : drain_int[l];

    always_ff @(posedge clk) begin
      int_sign <= drain_int[l][31];
      count_mag <= int_mag;
      count_zeros <= leading_zeros32(int_mag);
    end

    // Stage 3: normalization and rounding to FP32
    logic [31:0] norm_mag;
    logic        int_up;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] int_round;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  int_exp;
    logic [31:0] lane_value;

    assign norm_mag = count_mag << count_zeros[4:0];
    assign int_up = norm_mag[7] && (norm_mag[6:0] != '0 || norm_mag[8]);
    assign int_round = 25'(norm_mag[31:8]) + 25'(int_up);
    assign int_exp = 8'd158 - 8'(count_zeros) + 8'(int_round[24]);

    always_ff @(posedge clk) begin
      lane_value <= count_zeros[5] ? 32'd0 : {int_sign, int_exp, int_round[22:0]};
    end

    // Stages 4 and 5: times the factor
    mul_product_t product_full;
    logic [31:0]  product;

    always_ff @(posedge clk) begin
      product_full <= mul_product(lane_value, factor_hold);
      product <= mul_round(mul_normalize(product_full), 4'd0);
    end

    // Stages 6 to 8: into the vertex sum, which starts at +0 for every vertex
    logic [31:0] previous;
    add_align_t  sum_align;
    add_sum_t    sum_add;
    logic [31:0] total;

    // The vertex sum is read a stage early, to keep its multiplexer out of the adder's compare.
    // A run reads a group at stage 4 that the previous run writes at stage 8, so run ends must
    // be at least 5 cycles apart, and they are a drain apart.
    always_ff @(posedge clk) begin
      previous <= tag[4].first ? 32'd0 : vertex_sum[tag[4].group][l];
    end

    always_ff @(posedge clk) begin
      sum_align <= add_align(previous, product);
      sum_add <= add_sum(sum_align);
      total <= add_round(sum_add);
    end

    // Stage 9: requantization, value / 2^vshift to the nearest integer
    logic              total_nan;
    logic              total_inf;
    logic              total_sign;
    logic signed [9:0] total_exp;
    logic [23:0]       total_sig;
    logic [31:0]       total_wide;
    logic              quant_zero;
    logic              quant_saturate;
    logic              quant_sign;
    logic [7:0]        quant_int;
    logic              quant_guard;
    logic              quant_sticky;

    assign total_nan = total[30:23] == 8'hff && total[22:0] != '0;
    assign total_inf = total[30:23] == 8'hff && total[22:0] == '0;
    assign total_sign = total[31];
    assign total_exp = 10'(total[30:23]) - 10'sd127 - 10'(cp_vshift);
    assign total_sig = {1'b1, total[22:0]};
    assign total_wide = 32'({total_sig, 24'd0} >> (10'sd23 - total_exp));

    always_ff @(posedge clk) begin
      quant_zero <= total_nan || total[30:23] == 8'd0 || total_exp < -10'sd1;
      quant_saturate <= total_inf || total_exp > 10'sd6;
      quant_sign <= total_sign;
      quant_int <= total_wide[31:24];
      quant_guard <= total_wide[23];
      quant_sticky <= total_wide[22:0] != '0;
    end

    logic [8:0] quant_round;

    assign quant_round = 9'(quant_int) + 9'(quant_guard && (quant_sticky || quant_int[0]));

    always_comb begin
      if (quant_zero) begin
        result_byte[l] = 8'd0;
      end else if (quant_saturate) begin
        result_byte[l] = quant_sign ? 8'h80 : 8'h7f;
      end else if (quant_sign) begin
        result_byte[l] = 8'(-quant_round);
      end else begin
        result_byte[l] = (quant_round > 9'd127) ? 8'h7f : quant_round[7:0];
      end
    end

    // Projection rows: acc / 2^pshift rounded half to even, saturated
    logic signed [63:0] proj_wide;
    logic signed [31:0] proj_floor;
    logic               proj_guard;
    logic               proj_sticky;
    logic signed [32:0] proj_round;

    assign proj_wide = $signed({drain_int[l], 32'd0}) >>> cp_pshift;

    always_ff @(posedge clk) begin
      proj_floor <= proj_wide[63:32];
      proj_guard <= proj_wide[31];
      proj_sticky <= proj_wide[30:0] != '0;
    end

    assign proj_round = 33'(proj_floor) + 33'(proj_guard && (proj_sticky || proj_floor[0]));

    always_ff @(posedge clk) begin
      if (proj_round > 33'sd127) begin
        proj_byte[l] <= 8'h7f;
      end else if (proj_round < -33'sd128) begin
        proj_byte[l] <= 8'h80;
      end else begin
        proj_byte[l] <= 8'(proj_round);
      end
    end
  end

  // Vertex sums, one clock gate for each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_vertex_sum
    logic sum_clk;

    hga_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag[8].valid && tag[8].kind == END_REL && !tag[8].last && tag[8].group == GROUP_BITS'(g)),
      .test_enable (scan_en),
      .gclk        (sum_clk)
    );

    for (genvar l = 0; l < DRAIN_LANES; l++) begin : g_lane
      logic [31:0] value;

      always_ff @(posedge sum_clk) begin
        value <= g_drain[l].total;
      end

      assign vertex_sum[g][l] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Result assembly row and output register

  logic        row_write;
  logic [GROUP_BITS-1:0] row_group;
  logic [8*DRAIN_LANES-1:0] row_bytes;
  logic [255:0] row;
  logic        row_full;
  logic        row_move;
  logic        row_clk;
  logic        proj_write;
  logic        late_write;

  // Projection rows are written as soon as they are rounded. They cannot meet a vertex row
  // here because a projection row takes 32 cycles of weight rows after its request, while
  // the vertex rows ahead of it finish their drain.
  assign proj_write = tag[3].valid && tag[3].kind == END_PROJ;
  assign late_write = tag[STAGES].valid && (tag[STAGES].kind == END_EMPTY
                      || (tag[STAGES].kind == END_REL && tag[STAGES].last));
  assign row_write = proj_write || late_write;

  always_comb begin
    row_group = proj_write ? tag[3].group : tag[STAGES].group;
    for (int l = 0; l < DRAIN_LANES; l++) begin
      if (proj_write) begin
        row_bytes[8*l +: 8] = proj_byte[l];
      end else if (tag[STAGES].kind == END_EMPTY) begin
        row_bytes[8*l +: 8] = 8'd0;
      end else begin
        row_bytes[8*l +: 8] = result_byte[l];
      end
    end
  end

  hga_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_write),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (row_group == GROUP_BITS'(g)) begin
        row[8*DRAIN_LANES*g +: 8*DRAIN_LANES] <= row_bytes;
      end
    end
  end

  assign row_move = row_full && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full <= 1'b0;
      task_done <= 1'b0;
    end else begin
      if (row_write && row_group == LAST_GROUP) begin
        row_full <= 1'b1;
      end else if (row_move) begin
        row_full <= 1'b0;
      end
      task_done <= row_write && row_group == LAST_GROUP && (proj_write ? tag[3].last : tag[STAGES].last);
    end
  end

  always_ff @(posedge clk) begin
    if (!arm_n || !rst_n) begin
      res_valid <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      if (row_move) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      res_credit <= res_valid && res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (row_move) begin
      res_data <= row;
    end
  end

endmodule
