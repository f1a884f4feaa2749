// One 64-bit lane of one element: operand bypass, fold and add into the sum register.
module cre_lane_adder
  import cre_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                    clk,

  // OPERAND SELECT, ONE CYCLE AHEAD
  input  logic                    select_sum_next,
  input  logic                    select_history_1_next,
  input  logic                    select_history_2_next,
  input  logic                    select_read_next,
  input  logic                    fold_next,

  // OPERANDS
  input  logic [LANE_BITS-1:0]    read_data,
  input  logic [LANE_BITS-1:0]    history_1,
  input  logic [LANE_BITS-1:0]    history_2,
  input  logic [LANE_BITS-1:0]    contribution,
  input  logic [LANE_BITS-1:0]    carry,          // folded overlap of the lane below
  output logic [OVERLAP_BITS-1:0] overlap,
  output logic [LANE_BITS-1:0]    sum
);

  localparam int LOW_BITS = LANE_STRIDE;
  localparam bit TOP_LANE = (LANE == LANES - 1);

  // SELECT REGISTERS
  // Each adder keeps its own copy of the selects so that every flop drives one
  // local multiplexer, and keep stops synthesis from merging the copies.
  logic use_sum;
  logic use_history_1;
  logic use_history_2;
  logic use_read;
  logic use_sum_upper;
  logic use_history_1_upper;
  logic use_history_2_upper;
  logic use_read_upper;
  logic keep_upper_next;

  // A fold clears bits 63:52 of the operand in every lane but the top one
  assign keep_upper_next = TOP_LANE | ~fold_next;

  (* keep *)
  always_ff @(posedge clk) begin
    use_sum <= select_sum_next;
    use_history_1 <= select_history_1_next;
    use_history_2 <= select_history_2_next;
    use_read <= select_read_next;
    use_sum_upper <= select_sum_next & keep_upper_next;
    use_history_1_upper <= select_history_1_next & keep_upper_next;
    use_history_2_upper <= select_history_2_next & keep_upper_next;
    use_read_upper <= select_read_next & keep_upper_next;
  end

  // OPERAND
  // The sum feedback passes a single AND-OR level. The older sources are
  // combined beside it.
  logic [LOW_BITS-1:0] older_low;
  logic [OVERLAP_BITS-1:0] older_upper;
  logic [OVERLAP_BITS-1:0] older_upper_kept;
  logic [LANE_BITS-1:0] operand;

  assign older_low = (history_1[LOW_BITS-1:0] & {LOW_BITS{use_history_1}})
                   | (history_2[LOW_BITS-1:0] & {LOW_BITS{use_history_2}})
                   | (read_data[LOW_BITS-1:0] & {LOW_BITS{use_read}});
  assign older_upper = (history_1[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_history_1}})
                     | (history_2[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_history_2}})
                     | (read_data[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_read}});
  assign older_upper_kept = (history_1[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_history_1_upper}})
                          | (history_2[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_history_2_upper}})
                          | (read_data[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_read_upper}});

  assign operand[LOW_BITS-1:0] = (sum[LOW_BITS-1:0] & {LOW_BITS{use_sum}}) | older_low;
  assign operand[LANE_BITS-1:LOW_BITS] = (sum[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_sum_upper}})
                                       | older_upper_kept;

  // Overlap for the lane above, never cleared by the fold
  assign overlap = (sum[LANE_BITS-1:LOW_BITS] & {OVERLAP_BITS{use_sum}}) | older_upper;

  // ADD
  // The contribution is zero during a fold and the carry is zero otherwise,
  // so one OR gate joins them.
  always_ff @(posedge clk) begin
    sum <= operand + (contribution | carry);
  end

endmodule
