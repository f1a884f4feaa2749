// Shifts a pseudo-random stream through every scan chain of the netlist and compares each output.
`timescale 1ps/1ps
module scan_shift_tb;

  `include "chain_record.svh"   // CHAINS, RING_CHAIN, CYCLES, chain_length(), chain_inverted()

  localparam int CORE_HALF_PS = 5000;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_OFFSET_PS = 2300;   // keeps the two shift clocks apart

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire [22:0] m_axis_tuser;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  // Resets are held inactive and every functional input is held at zero,
  // so only scan_en and the chains decide what the flops take.
  rosefish_cre dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'b0),
    .s_axis_tuser(22'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(48'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #CORE_HALF_PS clk = 1'b1;
      #CORE_HALF_PS clk = 1'b0;
    end
  end

  initial begin
    #RING_OFFSET_PS;
    forever begin
      #RING_HALF_PS ring_clk = 1'b1;
      #RING_HALF_PS ring_clk = 1'b0;
    end
  end

  // STIMULUS
  // Bit i of a chain's stream is driven before shift edge i + 1. Each chain
  // has its own xorshift generator, so no two chains carry the same stream.
  logic stream [CHAINS][CYCLES + 1];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_6A4D);
      for (int i = 0; i <= CYCLES; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[k][i] = state[31];
      end
      scan_in[k] = stream[k][0];
    end
  end

  // COMPARISON
  // After shift edge n a chain of length L shows bit n - L of its stream,
  // inverted when the record says so. Each output is sampled on the falling
  // edge, before the next bit is driven.
  int edges [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int done_chains = 0;

  for (genvar k = 0; k < CHAINS; k++) begin : gen_chain
    if (k == RING_CHAIN) begin : gen_ring
      always @(negedge ring_clk) shift_step(k);
    end else begin : gen_core
      always @(negedge clk) shift_step(k);
    end
  end

  task automatic shift_step(input int k);
    if (edges[k] >= CYCLES) begin
      return;
    end
    edges[k]++;
    if (edges[k] >= chain_length(k)) begin
      compared[k]++;
      if (scan_out[k] !== (stream[k][edges[k] - chain_length(k)] ^ chain_inverted(k))) begin
        mismatches[k]++;
        if (mismatches[k] <= 3) begin
          $display("chain %0d: shift edge %0d gives %b, expected %b", k, edges[k], scan_out[k],
                   stream[k][edges[k] - chain_length(k)] ^ chain_inverted(k));
        end
      end
    end
    scan_in[k] = stream[k][edges[k]];
    if (edges[k] == CYCLES) begin
      done_chains++;
    end
  endtask

  initial begin
    #(64'(CYCLES + 8) * 2 * RING_HALF_PS + RING_OFFSET_PS);
    $display("chain shifting did not finish: %0d of %0d chains done", done_chains, CHAINS);
    $finish;
  end

  initial begin
    wait (done_chains == CHAINS);
    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d", k, chain_length(k), chain_inverted(k),
               compared[k], mismatches[k]);
    end
    $finish;
  end

endmodule
