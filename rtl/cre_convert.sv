// FP64 to signed lane contributions at a window's base exponent.
module cre_convert
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      value_valid,
  input  logic [63:0]               value,
  input  logic [EXP_BITS-1:0]       base_exp,
  output logic [LANES*64-1:0]       lanes,
  output logic [FLAG_BITS-1:0]      flags
);

  // The significand is shifted left by p + 52, so its bits of weight below the
  // base fall off the bottom and window bit j sits at bit j + 52.
  localparam int FRACTION_BITS = 52;
  localparam int MAX_POSITION = WINDOW_BITS + FRACTION_BITS - 1;       // 247
  localparam int SHIFTED_BITS = FRACTION_BITS + 1 + MAX_POSITION;       // 300
  localparam int EXP_SUM_BITS = EXP_BITS + 2;

  // UNPACK

  logic sign;
  logic [10:0] exponent;
  logic [FRACTION_BITS-1:0] fraction;
  logic exponent_zero;
  logic exponent_max;
  logic [FRACTION_BITS:0] significand;
  logic [10:0] exponent_effective;

  assign sign = value[63];
  assign exponent = value[62:52];
  assign fraction = value[51:0];
  assign exponent_zero = (exponent == 11'd0);
  assign exponent_max = (exponent == 11'h7FF);
  assign significand = {~exponent_zero, fraction};
  assign exponent_effective = {exponent[10:1], exponent[0] | exponent_zero};

  // POSITION

  // Shift = E - base + 52 = e - 1023 - base, where subnormals use e = 1.
  logic signed [EXP_SUM_BITS-1:0] exponent_wide;
  logic signed [EXP_SUM_BITS-1:0] base_wide;
  logic signed [EXP_SUM_BITS-1:0] shift_signed;
  logic shift_negative;
  logic shift_too_large;
  logic [7:0] shift;

  assign exponent_wide = {3'b000, exponent_effective};
  assign base_wide = {{2{base_exp[EXP_BITS-1]}}, base_exp};
  assign shift_signed = exponent_wide - base_wide - EXP_SUM_BITS'(1023);
  assign shift_negative = shift_signed < 0;
  assign shift_too_large = shift_signed > EXP_SUM_BITS'(MAX_POSITION);
  assign shift = shift_signed[7:0];

  // ALIGN

  logic [SHIFTED_BITS-1:0] shifted;
  logic [WINDOW_BITS-1:0] window;
  logic significand_nonzero;
  logic above_window;

  assign shifted = {{(SHIFTED_BITS - FRACTION_BITS - 1){1'b0}}, significand} << shift;
  assign window = shifted[MAX_POSITION -: WINDOW_BITS];
  assign significand_nonzero = |significand;
  assign above_window = shift_too_large ? significand_nonzero : |shifted[SHIFTED_BITS-1:MAX_POSITION+1];

  // FLAGS AND FIELDS

  logic is_nan;
  logic is_inf;
  logic out_of_range;
  logic contributes;
  logic [FLAG_BITS-1:0] next_flags;
  logic [WINDOW_BITS-1:0] next_window;

  assign is_nan = exponent_max & (fraction != '0);
  assign is_inf = exponent_max & (fraction == '0);
  assign out_of_range = ~exponent_max & ~shift_negative & above_window;
  assign contributes = value_valid & ~exponent_max & ~shift_negative & ~above_window;

  always_comb begin
    next_flags = '0;
    next_flags[FLAG_NAN] = value_valid & is_nan;
    next_flags[FLAG_POS_INF] = value_valid & is_inf & ~sign;
    next_flags[FLAG_NEG_INF] = value_valid & is_inf & sign;
    next_flags[FLAG_RANGE] = value_valid & out_of_range;
  end

  assign next_window = contributes ? window : '0;

  // REGISTER

  logic [WINDOW_BITS-1:0] window_reg;
  logic negative_reg;

  always_ff @(posedge clk) begin
    window_reg <= next_window;
    negative_reg <= sign;
    flags <= next_flags;
  end

  // NEGATE PER LANE

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int FIELD_BITS = (k == LANES - 1) ? TOP_FIELD_BITS : LANE_STRIDE;
    logic [63:0] field;

    assign field = {{(64 - FIELD_BITS){1'b0}}, window_reg[LANE_STRIDE*k +: FIELD_BITS]};
    assign lanes[64*k +: 64] = negative_reg ? -field : field;
  end

endmodule
