// Element flags in flip-flops, written and forwarded on the schedule of the macros.
module cre_flags
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // WRITE PORTS, SAME CYCLE AS THE MACROS
  input  logic                      bank_a_write,
  input  logic [WORD_ADDR_BITS-1:0] bank_a_address,
  input  logic                      bank_b_write,
  input  logic [WORD_ADDR_BITS-1:0] bank_b_address,
  input  logic                      write_zero,

  // READ CAPTURE
  input  logic                      read_capture,
  input  logic                      read_bank,
  input  logic [WORD_ADDR_BITS-1:0] read_address,

  // OPERAND SELECT, ONE CYCLE AHEAD
  input  logic                      select_sum_next,
  input  logic                      select_history_1_next,
  input  logic                      select_history_2_next,
  input  logic                      select_read_next,

  // RESULT LOADS
  input  logic                      history_1_load,
  input  logic                      history_2_load,
  input  logic                      drain_load,

  input  logic [2*FLAG_BITS-1:0]    contribution,
  output logic [2*FLAG_BITS-1:0]    drain_flags
);

  localparam int WORD_FLAGS = 2 * FLAG_BITS;

  logic [WORD_FLAGS-1:0] sum;
  logic [WORD_FLAGS-1:0] write_data;
  logic [WORDS-1:0][WORD_FLAGS-1:0] store_a;
  logic [WORDS-1:0][WORD_FLAGS-1:0] store_b;

  assign write_data = sum & {WORD_FLAGS{~write_zero}};

  // STORE
  // A clock gate serves a group of eight words of one bank, and each word
  // loads through its own enable, which keeps the clock tree to 64 gates.
  localparam int GROUP_WORDS = 8;
  localparam int GROUP_BITS = 3;
  localparam int GROUPS = WORDS / GROUP_WORDS;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic bank_a_clk;
    logic bank_b_clk;

    cre_clock_gate u_bank_a_gate (
      .clk(clk),
      .enable(bank_a_write && (bank_a_address[WORD_ADDR_BITS-1:GROUP_BITS] == (WORD_ADDR_BITS-GROUP_BITS)'(g))),
      .scan_en(scan_en),
      .gated_clk(bank_a_clk)
    );

    cre_clock_gate u_bank_b_gate (
      .clk(clk),
      .enable(bank_b_write && (bank_b_address[WORD_ADDR_BITS-1:GROUP_BITS] == (WORD_ADDR_BITS-GROUP_BITS)'(g))),
      .scan_en(scan_en),
      .gated_clk(bank_b_clk)
    );

    for (genvar w = 0; w < GROUP_WORDS; w++) begin : gen_word
      logic [WORD_FLAGS-1:0] flags_a;
      logic [WORD_FLAGS-1:0] flags_b;

      always_ff @(posedge bank_a_clk) begin
        if (bank_a_address[GROUP_BITS-1:0] == GROUP_BITS'(w)) begin
          flags_a <= write_data;
        end
      end

      always_ff @(posedge bank_b_clk) begin
        if (bank_b_address[GROUP_BITS-1:0] == GROUP_BITS'(w)) begin
          flags_b <= write_data;
        end
      end

      assign store_a[GROUP_WORDS*g+w] = flags_a;
      assign store_b[GROUP_WORDS*g+w] = flags_b;
    end
  end

  // READ REGISTER
  // Read one cycle after the macro samples its address. A write in between
  // comes from the operation at distance 3, which the bypass overrides.
  logic read_clk;
  logic [WORD_FLAGS-1:0] read_flags;

  cre_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_flags <= read_bank ? store_b[read_address] : store_a[read_address];
  end

  // CONTRIBUTION REGISTER AND SELECTS
  logic [WORD_FLAGS-1:0] contribution_reg;
  logic use_sum;
  logic use_history_1;
  logic use_history_2;
  logic use_read;

  always_ff @(posedge clk) begin
    contribution_reg <= contribution;
    use_sum <= select_sum_next;
    use_history_1 <= select_history_1_next;
    use_history_2 <= select_history_2_next;
    use_read <= select_read_next;
  end

  // HISTORY AND DRAIN REGISTERS
  logic history_1_clk;
  logic history_2_clk;
  logic drain_clk;
  logic [WORD_FLAGS-1:0] history_1;
  logic [WORD_FLAGS-1:0] history_2;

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
    drain_flags <= sum;
  end

  // FLAG SUM
  logic [WORD_FLAGS-1:0] operand;

  assign operand = (sum & {WORD_FLAGS{use_sum}})
                 | (history_1 & {WORD_FLAGS{use_history_1}})
                 | (history_2 & {WORD_FLAGS{use_history_2}})
                 | (read_flags & {WORD_FLAGS{use_read}});

  always_ff @(posedge clk) begin
    sum <= operand | contribution_reg;
  end

endmodule
