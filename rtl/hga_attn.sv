// Attention unit. For every neighbor row it forms the score a_src . h_u + a_tgt . h_v from 32
// INT8 products and an adder tree, applies LeakyReLU, rounds the score to BF16 and turns
// exp(score) into a BF16 weight (significand and lane shift) through a 64-segment table of
// 2^(k/64). The weight reaches the MAC array ATTN_LATENCY cycles after the operand register, and
// the exact weight sum of each relation run goes to the fusion unit after the run's last neighbor.
module hga_attn
  import hga_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ar_valid,
  input  logic [1:0]    ar_kind,
  input  logic [1:0]    ar_rel,
  input  logic          ar_rel_last,
  input  logic          ar_last,
  input  logic [255:0]  ar_data,

  input  logic          snoop_valid,
  input  logic [2:0]    snoop_idx,
  input  logic [255:0]  fr_data,

  input  logic [7:0]    cp_slope,
  input  logic [4:0]    cp_score_shift,

  output logic          w_valid,
  output logic [1:0]    w_kind,
  output logic [1:0]    w_rel,
  output logic          w_rel_last,
  output logic          w_last,
  output logic [7:0]    w_sig,
  output logic [4:0]    w_sh,

  output logic          ws_valid,
  output logic [1:0]    ws_rel,
  output logic [38:0]   ws_sum
);

  localparam int FEATURES = 32 / LANES;
  
  // round(512 * 2^(k/64)), k = 0..64, halves rounded up
  function automatic logic [10:0] segment(input logic [6:0] k);
    case (k)
      7'd0: segment = 11'd512;
      7'd1: segment = 11'd518;
      7'd2: segment = 11'd523;
      7'd3: segment = 11'd529;
      7'd4: segment = 11'd535;
      7'd5: segment = 11'd540;
      7'd6: segment = 11'd546;
      7'd7: segment = 11'd552;
      7'd8: segment = 11'd558;
      7'd9: segment = 11'd564;
      7'd10: segment = 11'd571;
      7'd11: segment = 11'd577;
      7'd12: segment = 11'd583;
      7'd13: segment = 11'd589;
      7'd14: segment = 11'd596;
      7'd15: segment = 11'd602;
      7'd16: segment = 11'd609;
      7'd17: segment = 11'd616;
      7'd18: segment = 11'd622;
      7'd19: segment = 11'd629;
      7'd20: segment = 11'd636;
      7'd21: segment = 11'd643;
      7'd22: segment = 11'd650;
      7'd23: segment = 11'd657;
      7'd24: segment = 11'd664;
      7'd25: segment = 11'd671;
      7'd26: segment = 11'd679;
      7'd27: segment = 11'd686;
      7'd28: segment = 11'd693;
      7'd29: segment = 11'd701;
      7'd30: segment = 11'd709;
      7'd31: segment = 11'd716;
      7'd32: segment = 11'd724;
      7'd33: segment = 11'd732;
      7'd34: segment = 11'd740;
      7'd35: segment = 11'd748;
      7'd36: segment = 11'd756;
      7'd37: segment = 11'd764;
      7'd38: segment = 11'd773;
      7'd39: segment = 11'd781;
      7'd40: segment = 11'd790;
      7'd41: segment = 11'd798;
      7'd42: segment = 11'd807;
      7'd43: segment = 11'd816;
      7'd44: segment = 11'd825;
      7'd45: segment = 11'd834;
      7'd46: segment = 11'd843;
      7'd47: segment = 11'd852;
      7'd48: segment = 11'd861;
      7'd49: segment = 11'd870;
      7'd50: segment = 11'd880;
      7'd51: segment = 11'd890;
      7'd52: segment = 11'd899;
      7'd53: segment = 11'd909;
      7'd54: segment = 11'd919;
      7'd55: segment = 11'd929;
      7'd56: segment = 11'd939;
      7'd57: segment = 11'd949;
      7'd58: segment = 11'd960;
      7'd59: segment = 11'd970;
      7'd60: segment = 11'd981;
      7'd61: segment = 11'd991;
      7'd62: segment = 11'd1002;
      7'd63: segment = 11'd1013;
      7'd64: segment = 11'd1024;
      default: segment = 11'd0;
    endcase
  endfunction

  // Round to 8 significant bits, ties to even, on the two's complement value. The leading bit
  // is found on value ^ sign, which differs from the magnitude's only at a power of two, where
  // nothing is rounded off.
  function automatic logic signed [22:0] round_bf16(input logic signed [21:0] value);
    logic [21:0] ones;
    logic [21:0] smear;
    logic [21:0] dropped;
    logic [21:0] guard_bit;
    logic [21:0] lsb_bit;
    logic [21:0] kept;
    logic guard;
    logic sticky;
    logic lsb;
    ones = value ^ {22{value[21]}};
    smear[21] = ones[21];
    for (int i = 20; i >= 0; i--) begin
      smear[i] = smear[i+1] | ones[i];
    end
    dropped = smear >> 8;
    guard_bit = dropped & ~(dropped >> 1);
    lsb_bit = (smear >> 7) & ~dropped;
    lsb_bit = lsb_bit & ~(lsb_bit >> 1);
    guard = |(value & guard_bit);
    sticky = |(value & dropped & ~guard_bit);
    lsb = |(value & lsb_bit);
    kept = value & ~dropped;
    round_bf16 = 23'($signed(kept));
    if (guard && (sticky || lsb)) begin
      round_bf16 = round_bf16 + 23'(lsb_bit);
    end
  endfunction

  // Attention vectors, a_src of relation r at 2r and a_tgt at 2r+1
  logic [255:0] vector [8];

  for (genvar v = 0; v < 8; v++) begin : g_vector
    logic vector_clk;
    logic [255:0] value;

    hga_clock_gate u_gate (
      .clk         (clk),
      .enable      (snoop_valid && snoop_idx == 3'(v)),
      .test_enable (scan_en),
      .gclk        (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      value <= fr_data;
    end

    assign vector[v] = value;
  end

  // Operation tags along the pipeline
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] rel;
    logic       rel_last;
    logic       last;
  } tag_t;

  // Stage k holds the tag of the row k cycles after the operand register
  localparam int LAST_TAG = ATTN_LATENCY - 1;

  tag_t tag [1:LAST_TAG];
  tag_t tag_in;

  assign tag_in = '{valid: ar_valid, kind: ar_kind, rel: ar_rel, rel_last: ar_rel_last, last: ar_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST_TAG; k++) begin
        tag[k].valid <= 1'b0;
      end
    end else begin
      tag[1].valid <= tag_in.valid;
      for (int k = 2; k <= LAST_TAG; k++) begin
        tag[k].valid <= tag[k-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1][5:0] <= tag_in[5:0];
    for (int k = 2; k <= LAST_TAG; k++) begin
      tag[k][5:0] <= tag[k-1][5:0];
    end
  end

  // Second cycle of a row with two features a lane
  logic phase;

  if (FEATURES == 2) begin : g_two_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= ar_valid && !phase;
      end
    end
  end else begin : g_one_phase
    assign phase = 1'b0;
  end

  // Products, one a lane slice
  logic [255:0] selected;
  logic signed [15:0] product [LANES];

  assign selected = vector[{ar_rel, ar_kind == KIND_TARGET}];

  for (genvar j = 0; j < LANES; j++) begin : g_product
    logic signed [7:0] weight;
    logic signed [7:0] feature;

    assign weight = selected[8*(FEATURES*j + int'(phase)) +: 8];
    assign feature = ar_data[8*(FEATURES*j + int'(phase)) +: 8];

    always_ff @(posedge clk) begin
      product[j] <= weight * feature;
    end
  end

  // Adder tree, four products a partial sum
  localparam int QUADS = LANES / 4;

  logic signed [17:0] quad [QUADS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < QUADS; g++) begin
      quad[g] <= 18'(product[4*g]) + 18'(product[4*g+1])
                 + 18'(product[4*g+2]) + 18'(product[4*g+3]);
    end
  end

  // One feature a lane adds a level of pairs in the cycle that two features a lane spend on
  // the odd half, so both widths keep ATTN_LATENCY.
  logic signed [20:0] dot;

  if (FEATURES == 2) begin : g_tree_two
    logic signed [17:0] quad_even [QUADS];

    always_ff @(posedge clk) begin
      quad_even <= quad;
    end

    always_comb begin
      dot = '0;
      for (int g = 0; g < QUADS; g++) begin
        dot = dot + 21'(quad_even[g]) + 21'(quad[g]);
      end
    end
  end else begin : g_tree_one
    logic signed [18:0] pair [QUADS/2];

    always_ff @(posedge clk) begin
      for (int g = 0; g < QUADS / 2; g++) begin
        pair[g] <= 19'(quad[2*g]) + 19'(quad[2*g+1]);
      end
    end

    always_comb begin
      dot = '0;
      for (int g = 0; g < QUADS / 2; g++) begin
        dot = dot + 21'(pair[g]);
      end
    end
  end

  // Score with the run's target term
  logic signed [20:0] target_term;
  logic signed [21:0] score;

  always_ff @(posedge clk) begin
    if (tag[3].valid && tag[3].kind == KIND_TARGET) begin
      target_term <= dot;
    end
  end

  always_ff @(posedge clk) begin
    score <= 22'(dot) + ((tag[3].kind == KIND_TARGET) ? 22'sd0 : 22'(target_term));
  end

  // LeakyReLU
  logic signed [21:0] leaky;
  logic signed [30:0] sloped;

  assign sloped = score * $signed({1'b0, cp_slope});

  always_ff @(posedge clk) begin
    leaky <= score[21] ? 22'(sloped >>> 8) : score;
  end

  // BF16 rounding
  logic signed [22:0] rounded;

  always_ff @(posedge clk) begin
    rounded <= round_bf16(leaky);
  end

  // Score shift and clamp to [-8, 8) in 1/256 units
  logic signed [30:0] scaled;
  logic signed [11:0] fixed;

  assign scaled = (31'(rounded) <<< 8) >>> cp_score_shift;

  always_ff @(posedge clk) begin
    if (scaled > 31'sd2047) begin
      fixed <= 12'sd2047;
    end else if (scaled < -31'sd2048) begin
      fixed <= -12'sd2048;
    end else begin
      fixed <= 12'(scaled);
    end
  end

  // Times log2(e) in Q14
  logic signed [26:0] log_product;
  logic signed [12:0] exponent_in;

  assign log_product = fixed * 27'sd23637;

  always_ff @(posedge clk) begin
    exponent_in <= 13'(log_product >>> 14);
  end

  // Table, interpolation and significand rounding
  logic [7:0] fraction;
  logic [5:0] index;
  logic [1:0] step;
  logic [10:0] low;
  logic [10:0] high;
  logic [11:0] mantissa;
  logic [8:0] sig_round;
  logic signed [4:0] whole;
  logic [7:0] sig_next;
  logic [4:0] sh_next;

  assign fraction = exponent_in[7:0];
  assign index = fraction[7:2];
  assign step = fraction[1:0];
  assign whole = exponent_in[12:8];
  assign low = segment({1'b0, index});
  assign high = segment(7'(index) + 7'd1);
  assign mantissa = 12'({low, 2'b00}) + 12'(high - low) * 12'(step);
  assign sig_round = 9'(mantissa[11:4]) + 9'(mantissa[3] && (mantissa[2:0] != '0 || mantissa[4]));

  always_comb begin
    if (sig_round[8]) begin
      sig_next = 8'd128;
      sh_next = 5'(whole + 5'sd13);
    end else begin
      sig_next = sig_round[7:0];
      sh_next = 5'(whole + 5'sd12);
    end
  end

  // Weight to the MAC array, TARGET rows dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= tag[LAST_TAG].valid && tag[LAST_TAG].kind != KIND_TARGET;
    end
  end

  always_ff @(posedge clk) begin
    w_kind <= tag[LAST_TAG].kind;
    w_rel <= tag[LAST_TAG].rel;
    w_rel_last <= tag[LAST_TAG].rel_last;
    w_last <= tag[LAST_TAG].last;
    w_sig <= sig_next;
    w_sh <= sh_next;
  end

  // Exact weight sum of the run, in units of 2^-19
  logic [38:0] weight_total;
  logic [38:0] weight_acc;
  logic weight_fresh;
  logic weight_add;

  assign weight_add = w_valid && w_kind == KIND_NEIGHBOR;
  assign weight_total = (weight_fresh ? 39'd0 : weight_acc) + (39'(w_sig) << w_sh);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_fresh <= 1'b1;
      ws_valid <= 1'b0;
    end else begin
      if (weight_add) begin
        weight_fresh <= w_rel_last;
      end
      ws_valid <= weight_add && w_rel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_add) begin
      weight_acc <= weight_total;
    end
    ws_sum <= weight_total;
    ws_rel <= w_rel;
  end

endmodule
