// Four-stage normalizer from folded lanes to a correctly rounded FP64 result.
module cre_normalize
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [LANES*64-1:0]       in_lanes,
  input  logic [FLAG_BITS-1:0]      in_flags,
  input  logic [EXP_BITS-1:0]       in_base_exp,
  output logic                      out_valid,
  output logic [63:0]               out_result
);

  // The 220-bit magnitude is padded with this many zeros above it, so one left
  // shift serves normal results (shift by 54 + leading zeros) and subnormal
  // results down to the point where every bit falls below the guard bit.
  localparam int PAD_BITS = 54;
  localparam int SHIFT_BITS = RANGE_BITS + PAD_BITS;        // 274
  localparam int COUNT_BITS = 256;                          // leading-zero tree width
  localparam int BIAS_OFFSET = 1295;                        // 1023 + 219 + 53

  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [10:0] INF_EXP = 11'h7FF;

  // STAGE 1: EXACT SUM

  logic [RANGE_BITS-1:0] low_terms;
  logic [RANGE_BITS-1:0] high_terms;
  logic [RANGE_BITS-1:0] sign_constant;
  logic [RANGE_BITS-1:0] partial_sum;
  logic [RANGE_BITS-1:0] partial_carry;
  logic [RANGE_BITS-1:0] element_sum;

  // Lanes 0 to 2 enter with their sign bit inverted and a constant that
  // subtracts 2^63 at each of their anchors, which replaces sign extension.
  // Lane 3 enters unsigned because the sum is taken modulo 2^220.
  assign low_terms = {52'd0, ~in_lanes[191], in_lanes[190:128], 40'd0, ~in_lanes[63], in_lanes[62:0]};
  assign high_terms = {in_lanes[255:192], 40'd0, ~in_lanes[127], in_lanes[126:64], 52'd0};
  assign sign_constant = ~((RANGE_BITS'(1) << 63) | (RANGE_BITS'(1) << 115) | (RANGE_BITS'(1) << 167)) + RANGE_BITS'(1);

  assign partial_sum = low_terms ^ high_terms ^ sign_constant;
  assign partial_carry = ((low_terms & high_terms) | (low_terms & sign_constant) | (high_terms & sign_constant)) << 1;
  assign element_sum = partial_sum + partial_carry;

  logic signed [EXP_BITS:0] base_wide;
  logic signed [EXP_BITS:0] exp_offset;
  logic [8:0] subnormal_shift;
  logic is_nan;
  logic is_inf;

  assign base_wide = {in_base_exp[EXP_BITS-1], in_base_exp};
  assign exp_offset = base_wide + (EXP_BITS+1)'(BIAS_OFFSET);

  // Clamp to 0 to 511. Any shift above 273 leaves a normal result, so the
  // upper clamp only has to stay clear of it.
  logic offset_negative;
  logic offset_large;

  assign offset_negative = exp_offset[EXP_BITS];
  assign offset_large = |exp_offset[EXP_BITS-1:9];
  assign subnormal_shift = (exp_offset[8:0] | {9{offset_large}}) & {9{~offset_negative}};

  assign is_nan = in_flags[FLAG_NAN] | in_flags[FLAG_RANGE] | (in_flags[FLAG_POS_INF] & in_flags[FLAG_NEG_INF]);
  assign is_inf = in_flags[FLAG_POS_INF] | in_flags[FLAG_NEG_INF];

  logic stage1_clk;
  logic stage1_valid;
  logic [RANGE_BITS-1:0] stage1_sum;
  logic signed [EXP_BITS:0] stage1_exp_offset;
  logic [8:0] stage1_subnormal_shift;
  logic stage1_nan;
  logic stage1_inf;
  logic stage1_inf_negative;

  cre_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_sum <= element_sum;
    stage1_exp_offset <= exp_offset;
    stage1_subnormal_shift <= subnormal_shift;
    stage1_nan <= is_nan;
    stage1_inf <= is_inf;
    stage1_inf_negative <= in_flags[FLAG_NEG_INF];
  end

  // STAGE 2: MAGNITUDE AND LEADING ZEROS

  logic value_negative;
  logic [RANGE_BITS-1:0] lower_set [0:8];
  logic [RANGE_BITS-1:0] magnitude;

  assign value_negative = stage1_sum[RANGE_BITS-1];

  // Negation keeps every bit up to the lowest one and inverts the bits above
  // it. A prefix OR finds those bits without waiting for the sign, which then
  // enters only at the last gate instead of at the start of a carry chain.
  assign lower_set[0] = {stage1_sum[RANGE_BITS-2:0], 1'b0};

  for (genvar level = 0; level < 8; level++) begin : gen_prefix
    assign lower_set[level+1] = lower_set[level] | (lower_set[level] << (1 << level));
  end

  assign magnitude = stage1_sum ^ (lower_set[8] & {RANGE_BITS{value_negative}});

  // Radix-2 tree over the magnitude padded to 256 bits, most significant node
  // first. The count of a node has as many bits as its level, so the lower
  // half is selected by setting the top bit rather than through an adder.
  logic [COUNT_BITS-1:0] count_input;
  logic [7:0] leading_zeros;
  logic magnitude_zero;

  assign count_input = {magnitude, {(COUNT_BITS - RANGE_BITS){1'b0}}};

  for (genvar level = 1; level <= 8; level++) begin : gen_level
    localparam int NODES = COUNT_BITS >> level;
    logic [NODES-1:0] found;
    logic [level-1:0] count [NODES];

    for (genvar node = 0; node < NODES; node++) begin : gen_node
      logic upper_found;
      logic lower_found;

      if (level == 1) begin : gen_leaf
        assign upper_found = count_input[COUNT_BITS-1-2*node];
        assign lower_found = count_input[COUNT_BITS-2-2*node];
        assign count[node] = ~upper_found;
      end else begin : gen_inner
        logic [level-2:0] upper_count;
        logic [level-2:0] lower_count;

        assign upper_found = gen_level[level-1].found[2*node];
        assign lower_found = gen_level[level-1].found[2*node+1];
        assign upper_count = gen_level[level-1].count[2*node];
        assign lower_count = gen_level[level-1].count[2*node+1];
        assign count[node] = upper_found ? {1'b0, upper_count} : {1'b1, lower_count};
      end

      assign found[node] = upper_found | lower_found;
    end
  end

  assign leading_zeros = gen_level[8].count[0];
  assign magnitude_zero = ~gen_level[8].found[0];

  logic stage2_clk;
  logic stage2_valid;
  logic [RANGE_BITS-1:0] stage2_magnitude;
  logic [7:0] stage2_leading_zeros;
  logic stage2_zero;
  logic stage2_negative;
  logic signed [EXP_BITS:0] stage2_exp_offset;
  logic [8:0] stage2_subnormal_shift;
  logic stage2_nan;
  logic stage2_inf;
  logic stage2_inf_negative;

  cre_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_magnitude <= magnitude;
    stage2_leading_zeros <= leading_zeros;
    stage2_zero <= magnitude_zero;
    stage2_negative <= value_negative;
    stage2_exp_offset <= stage1_exp_offset;
    stage2_subnormal_shift <= stage1_subnormal_shift;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_negative <= stage1_inf_negative;
  end

  // STAGE 3: ALIGNMENT

  logic [8:0] normal_shift;
  logic [8:0] shift;
  logic [SHIFT_BITS-1:0] aligned;
  logic [RANGE_BITS-1:0] below_guard;
  logic sticky;
  logic signed [EXP_BITS+1:0] exp_difference;
  logic [EXP_BITS-1:0] exp_base;

  // A subnormal result stops the shift at the bit of weight 2^-1074.
  assign normal_shift = 9'(PAD_BITS) + {1'b0, stage2_leading_zeros};
  assign shift = (normal_shift < stage2_subnormal_shift) ? normal_shift : stage2_subnormal_shift;

  // Largest steps first, so the later steps only carry the bits that can
  // still reach the significand and guard positions.
  logic [SHIFT_BITS-1:0] shift_step [0:9];

  assign shift_step[9] = {{PAD_BITS{1'b0}}, stage2_magnitude};

  for (genvar level = 8; level >= 0; level--) begin : gen_shift
    assign shift_step[level] = shift[level] ? (shift_step[level+1] << (1 << level)) : shift_step[level+1];
  end

  assign aligned = shift_step[0];
  assign below_guard = {RANGE_BITS{1'b1}} >> shift;
  assign sticky = |(stage2_magnitude & below_guard);

  // Biased exponent less one, zero for subnormals. The significand adds its
  // leading one on top when it is packed.
  assign exp_difference = {stage2_exp_offset[EXP_BITS], stage2_exp_offset} - (EXP_BITS+2)'(shift);
  assign exp_base = exp_difference[EXP_BITS-1:0] & {EXP_BITS{~exp_difference[EXP_BITS+1]}};

  logic stage3_clk;
  logic stage3_valid;
  logic [52:0] stage3_significand;
  logic stage3_guard;
  logic stage3_sticky;
  logic [EXP_BITS-1:0] stage3_exp_base;
  logic stage3_zero;
  logic stage3_negative;
  logic stage3_nan;
  logic stage3_inf;
  logic stage3_inf_negative;

  cre_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_significand <= aligned[SHIFT_BITS-1 -: 53];
    stage3_guard <= aligned[SHIFT_BITS-54];
    stage3_sticky <= sticky;
    stage3_exp_base <= exp_base;
    stage3_zero <= stage2_zero;
    stage3_negative <= stage2_negative;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_negative <= stage2_inf_negative;
  end

  // STAGE 4: ROUNDING AND SPECIALS

  logic round_up;
  logic [53:0] incremented;
  logic [53:0] rounded;
  logic [EXP_BITS:0] exp_choice [0:2];
  logic [2:0] overflow_choice;
  logic [EXP_BITS:0] exp_field;
  logic overflow;
  logic [63:0] result;

  // The increment and the three possible exponents are formed beside the
  // rounding decision, which then only selects among them.
  assign round_up = stage3_guard & (stage3_sticky | stage3_significand[0]);
  assign incremented = {1'b0, stage3_significand} + 54'd1;
  assign rounded = round_up ? incremented : {1'b0, stage3_significand};

  for (genvar carry = 0; carry <= 2; carry++) begin : gen_exp_choice
    assign exp_choice[carry] = {1'b0, stage3_exp_base} + (EXP_BITS+1)'(carry);
    assign overflow_choice[carry] = exp_choice[carry] >= (EXP_BITS+1)'(INF_EXP);
  end

  assign exp_field = exp_choice[rounded[53:52]];
  assign overflow = overflow_choice[rounded[53:52]];

  always_comb begin
    if (stage3_nan) begin
      result = QUIET_NAN;
    end else if (stage3_inf) begin
      result = {stage3_inf_negative, INF_EXP, 52'd0};
    end else if (stage3_zero) begin
      result = '0;
    end else if (overflow) begin
      result = {stage3_negative, INF_EXP, 52'd0};
    end else begin
      result = {stage3_negative, exp_field[10:0], rounded[51:0]};
    end
  end

  logic output_clk;

  cre_clock_gate u_output_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_result <= result;
  end

  // VALID PIPELINE

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid <= stage3_valid;
    end
  end

endmodule
