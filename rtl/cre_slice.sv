// One lane column of the store: a macro of each bank, the two lane adders and their history.
module cre_slice
  import cre_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                      clk,
  input  logic                      scan_en,

  // BANK PORTS
  input  logic                      bank_a_enable,
  input  logic                      bank_a_write,
  input  logic [WORD_ADDR_BITS-1:0] bank_a_address,
  input  logic                      bank_b_enable,
  input  logic                      bank_b_write,
  input  logic [WORD_ADDR_BITS-1:0] bank_b_address,
  input  logic                      write_zero,

  // READ CAPTURE
  input  logic                      read_capture,
  input  logic                      read_bank,

  // OPERAND SELECT, ONE CYCLE AHEAD
  input  logic                      select_sum_next,
  input  logic                      select_history_1_next,
  input  logic                      select_history_2_next,
  input  logic                      select_read_next,
  input  logic                      fold_next,

  // RESULT LOADS
  input  logic                      history_1_load,
  input  logic                      history_2_load,
  input  logic                      drain_load,

  // DATA
  input  logic [MACRO_BITS-1:0]     contribution,
  input  logic [MACRO_BITS-1:0]     carry,
  output logic [2*OVERLAP_BITS-1:0] overlap,
  output logic [MACRO_BITS-1:0]     drain_data
);

  logic [MACRO_BITS-1:0] sum;
  logic [MACRO_BITS-1:0] write_data;
  logic [MACRO_BITS-1:0] bank_a_data;
  logic [MACRO_BITS-1:0] bank_b_data;

  // MACROS
  // Drains, clears and the start-up clear write zeros. The sum register still
  // holds the fold of a drain, so the zero is forced here.
  assign write_data = sum & {MACRO_BITS{~write_zero}};

  cre_sram_256x128 u_bank_a (
    .clk(clk),
    .ce(bank_a_enable),
    .we(bank_a_write),
    .addr(bank_a_address),
    .wdata(write_data),
    .rdata(bank_a_data)
  );

  cre_sram_256x128 u_bank_b (
    .clk(clk),
    .ce(bank_b_enable),
    .we(bank_b_write),
    .addr(bank_b_address),
    .wdata(write_data),
    .rdata(bank_b_data)
  );

  // READ REGISTER
  logic read_clk;
  logic [MACRO_BITS-1:0] read_data;

  cre_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_bank ? bank_b_data : bank_a_data;
  end

  // CONTRIBUTION REGISTER
  logic [MACRO_BITS-1:0] contribution_reg;

  always_ff @(posedge clk) begin
    contribution_reg <= contribution;
  end

  // HISTORY AND DRAIN REGISTERS
  logic history_1_clk;
  logic history_2_clk;
  logic drain_clk;
  logic [MACRO_BITS-1:0] history_1;
  logic [MACRO_BITS-1:0] history_2;

  cre_clock_gate u_history_1_gate (
    .clk(clk),
    .enable(history_1_load),
    .scan_en(scan_en),
    .gated_clk(history_1_clk)
  );

  cre_clock_gate u_history_2_gate (
    .clk(clk),
    .enable(history_2_load),
    .scan_en(scan_en),
    .gated_clk(history_2_clk)
  );

  cre_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_load),
    .scan_en(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge history_1_clk) begin
    history_1 <= sum;
  end

  always_ff @(posedge history_2_clk) begin
    history_2 <= history_1;
  end

  always_ff @(posedge drain_clk) begin
    drain_data <= sum;
  end

  // LANE ADDERS
  cre_lane_adder #(
    .LANE(LANE)
  ) u_adder_0 (
    .clk(clk),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .read_data(read_data[LANE_BITS-1:0]),
    .history_1(history_1[LANE_BITS-1:0]),
    .history_2(history_2[LANE_BITS-1:0]),
    .contribution(contribution_reg[LANE_BITS-1:0]),
    .carry(carry[LANE_BITS-1:0]),
    .overlap(overlap[OVERLAP_BITS-1:0]),
    .sum(sum[LANE_BITS-1:0])
  );

  cre_lane_adder #(
    .LANE(LANE)
  ) u_adder_1 (
    .clk(clk),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .read_data(read_data[MACRO_BITS-1:LANE_BITS]),
    .history_1(history_1[MACRO_BITS-1:LANE_BITS]),
    .history_2(history_2[MACRO_BITS-1:LANE_BITS]),
    .contribution(contribution_reg[MACRO_BITS-1:LANE_BITS]),
    .carry(carry[MACRO_BITS-1:LANE_BITS]),
    .overlap(overlap[2*OVERLAP_BITS-1:OVERLAP_BITS]),
    .sum(sum[MACRO_BITS-1:LANE_BITS])
  );

endmodule
