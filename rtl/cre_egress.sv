// Drain output: normalizers, peer beat sequencing, result FIFO and the AXI4-Stream master.
module cre_egress
  import cre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // DRAIN WORD, LOADED WITH THE SLICE DRAIN REGISTERS
  input  logic                        drain_load,
  input  logic                        drain_fp64,
  input  logic                        drain_peer,
  input  logic                        drain_last,
  input  logic [WINDOW_ID_BITS-1:0]   drain_window,
  input  logic [ELEMENT_BITS-1:0]     drain_offset,
  input  logic [EXP_BITS-1:0]         drain_base_exp,
  input  logic [LANES*MACRO_BITS-1:0] drain_data,       // slice drain registers
  input  logic [2*FLAG_BITS-1:0]      drain_flags,      // flag drain register
  output logic                        credit_return,

  // AXI4-STREAM MASTER
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic [MACRO_BITS-1:0]       m_axis_tdata,
  output logic [M_USER_BITS-1:0]      m_axis_tuser,
  output logic                        m_axis_tlast
);

  localparam int ENTRY_BITS = 1 + M_USER_BITS + MACRO_BITS;
  localparam int POINTER_BITS = $clog2(EGRESS_DEPTH);
  localparam int SIDE_STAGES = NORMALIZE_LATENCY;

  // DRAIN WORD REGISTER
  logic word_clk;
  logic [WINDOW_ID_BITS-1:0] word_window;
  logic [ELEMENT_BITS-1:0] word_offset;
  logic word_last;
  logic [EXP_BITS-1:0] word_base_exp;
  logic normalize_valid;
  logic [3:0] peer_beats;                       // one-hot beat of a peer word

  cre_clock_gate u_word_gate (
    .clk(clk),
    .enable(drain_load),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_window <= drain_window;
    word_offset <= drain_offset;
    word_last <= drain_last;
    word_base_exp <= drain_base_exp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normalize_valid <= 1'b0;
      peer_beats <= '0;
    end else begin
      normalize_valid <= drain_load & drain_fp64;
      peer_beats <= {peer_beats[2:0], drain_load & drain_peer};
    end
  end

  // ELEMENT LANES
  logic [LANES*64-1:0] lanes_even;
  logic [LANES*64-1:0] lanes_odd;

  for (genvar m = 0; m < LANES; m++) begin : gen_lane
    assign lanes_even[64*m +: 64] = drain_data[MACRO_BITS*m +: 64];
    assign lanes_odd[64*m +: 64] = drain_data[MACRO_BITS*m+64 +: 64];
  end

  // NORMALIZERS
  logic [1:0] result_valid;
  logic [63:0] result_even;
  logic [63:0] result_odd;

  cre_normalize u_normalize_0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(normalize_valid),
    .in_lanes(lanes_even),
    .in_flags(drain_flags[FLAG_BITS-1:0]),
    .in_base_exp(word_base_exp),
    .out_valid(result_valid[0]),
    .out_result(result_even)
  );

  cre_normalize u_normalize_1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(normalize_valid),
    .in_lanes(lanes_odd),
    .in_flags(drain_flags[2*FLAG_BITS-1:FLAG_BITS]),
    .in_base_exp(word_base_exp),
    .out_valid(result_valid[1]),
    .out_result(result_odd)
  );

  // FP64 SIDEBAND
  // Window, offset, flags and last travel beside the normalizers and meet
  // their results at the FIFO.
  localparam int SIDE_BITS = WINDOW_ID_BITS + ELEMENT_BITS + 1 + 2 * FLAG_BITS;

  logic [SIDE_STAGES-1:0][SIDE_BITS-1:0] side;

  always_ff @(posedge clk) begin
    side[0] <= {word_window, word_offset, word_last, drain_flags};
    for (int i = 1; i < SIDE_STAGES; i++) begin
      side[i] <= side[i-1];
    end
  end

  logic [WINDOW_ID_BITS-1:0] side_window;
  logic [ELEMENT_BITS-1:0] side_offset;
  logic side_last;
  logic [2*FLAG_BITS-1:0] side_flags;

  assign {side_window, side_offset, side_last, side_flags} = side[SIDE_STAGES-1];

  // PEER BEATS
  // Element 2p low lanes, element 2p high lanes, then the same for 2p+1.
  logic peer_write;
  logic peer_odd;
  logic peer_upper;
  logic [LANES*64-1:0] peer_lanes;
  logic [FLAG_BITS-1:0] peer_flags;
  logic [ENTRY_BITS-1:0] peer_entry;

  assign peer_write = |peer_beats;
  assign peer_odd = peer_beats[2] | peer_beats[3];
  assign peer_upper = peer_beats[1] | peer_beats[3];
  assign peer_lanes = peer_odd ? lanes_odd : lanes_even;
  assign peer_flags = peer_odd ? drain_flags[2*FLAG_BITS-1:FLAG_BITS] : drain_flags[FLAG_BITS-1:0];

  assign peer_entry = {word_last & peer_beats[3],
                       peer_upper ? KIND_PEER_HIGH : KIND_PEER_LOW,
                       word_window,
                       word_offset | ELEMENT_BITS'(peer_odd),
                       {FLAG_BITS{1'b0}},
                       peer_flags,
                       peer_upper ? peer_lanes[2*MACRO_BITS-1:MACRO_BITS] : peer_lanes[MACRO_BITS-1:0]};

  // FIFO WRITE
  logic fp64_write;
  logic fifo_write;
  logic [ENTRY_BITS-1:0] fp64_entry;
  logic [ENTRY_BITS-1:0] write_entry;

  assign fp64_write = result_valid[0] & result_valid[1];
  assign fp64_entry = {side_last, KIND_FP64, side_window, side_offset, side_flags, result_odd, result_even};
  assign fifo_write = fp64_write | peer_write;
  assign write_entry = fp64_write ? fp64_entry : peer_entry;

  // FIFO
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] fill;
  logic [EGRESS_DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic load_output;
  logic output_valid;

  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    cre_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_write & (write_pointer == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entries[i] = entry;
  end

  // A beat moves to the output register when it is empty or being taken, and
  // its FIFO entry returns to the arbiter as a credit.
  assign load_output = (fill != '0) & (~output_valid | m_axis_tready);

  // The synchronized reset withdraws the beat at the edge where it first acts.
  assign m_axis_tvalid = output_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      output_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(fifo_write);
      read_pointer <= read_pointer + POINTER_BITS'(load_output);
      fill <= fill + (POINTER_BITS+1)'(fifo_write) - (POINTER_BITS+1)'(load_output);
      if (load_output) begin
        output_valid <= 1'b1;
      end else if (m_axis_tready) begin
        output_valid <= 1'b0;
      end
      credit_return <= load_output;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  cre_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= entries[read_pointer];
  end

endmodule
