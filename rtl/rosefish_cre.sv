// Rosefish-CRE reproducible accumulator engine.
module rosefish_cre
  import cre_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                      clk,
  input  logic                      rst_n,

  // INGRESS
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  input  logic [MACRO_BITS-1:0]     s_axis_tdata,
  input  logic [S_USER_BITS-1:0]    s_axis_tuser,
  input  logic                      s_axis_tlast,     // fragment end, not used

  // EGRESS
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,
  output logic [MACRO_BITS-1:0]     m_axis_tdata,
  output logic [M_USER_BITS-1:0]    m_axis_tuser,
  output logic                      m_axis_tlast,

  // CONFIGURATION RING
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  // SCAN
  input  logic                      scan_en,
  input  logic [8:0]                scan_in,
  output logic [8:0]                scan_out
);

  // The flow stitches the chains, so scan_in is left unconnected here
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic ring_rst;

  cre_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  cre_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // CONFIGURATION RING
  logic [WINDOWS*WINDOW_ENTRY_BITS-1:0] windows;
  logic table_loaded;
  logic running;
  logic bad_op;
  logic window_miss;

  cre_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .windows(windows),
    .table_loaded(table_loaded),
    .core_ready(running),
    .bad_op(bad_op),
    .window_miss(window_miss)
  );

  // INGRESS
  logic pop;
  logic head_valid;
  logic head_update;
  logic head_peer;
  logic head_command;
  logic head_drain_fp64;
  logic head_drain_peer;
  logic head_miss;
  logic head_reserved;
  logic [ELEMENT_BITS-2:0] head_pair;
  logic [GRANULE_BITS-1:0] head_first_granule;
  logic [GRANULE_BITS-1:0] head_last_granule;
  logic [WINDOW_ID_BITS-1:0] head_window;
  logic [EXP_BITS-1:0] head_base_exp;
  logic [LANES*MACRO_BITS-1:0] contribution;
  logic [2*FLAG_BITS-1:0] contribution_flags;

  cre_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .running(running),
    .windows(windows),
    .pop(pop),
    .head_valid(head_valid),
    .head_update(head_update),
    .head_peer(head_peer),
    .head_command(head_command),
    .head_drain_fp64(head_drain_fp64),
    .head_drain_peer(head_drain_peer),
    .head_miss(head_miss),
    .head_reserved(head_reserved),
    .head_pair(head_pair),
    .head_first_granule(head_first_granule),
    .head_last_granule(head_last_granule),
    .head_window(head_window),
    .head_base_exp(head_base_exp),
    .contribution(contribution),
    .contribution_flags(contribution_flags)
  );

  // ARBITER
  logic bank_a_enable;
  logic bank_a_write;
  logic [WORD_ADDR_BITS-1:0] bank_a_address;
  logic bank_b_enable;
  logic bank_b_write;
  logic [WORD_ADDR_BITS-1:0] bank_b_address;
  logic write_zero;
  logic read_capture;
  logic read_bank;
  logic [WORD_ADDR_BITS-1:0] read_address;
  logic select_sum_next;
  logic select_history_1_next;
  logic select_history_2_next;
  logic select_read_next;
  logic fold_next;
  logic history_1_load;
  logic history_2_load;
  logic drain_load;
  logic drain_fp64;
  logic drain_peer;
  logic drain_last;
  logic [WINDOW_ID_BITS-1:0] drain_window;
  logic [ELEMENT_BITS-1:0] drain_offset;
  logic [EXP_BITS-1:0] drain_base_exp;
  logic credit_return;

  cre_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_update(head_update),
    .head_peer(head_peer),
    .head_command(head_command),
    .head_drain_fp64(head_drain_fp64),
    .head_drain_peer(head_drain_peer),
    .head_miss(head_miss),
    .head_reserved(head_reserved),
    .head_pair(head_pair),
    .head_first_granule(head_first_granule),
    .head_last_granule(head_last_granule),
    .head_window(head_window),
    .head_base_exp(head_base_exp),
    .pop(pop),
    .table_loaded(table_loaded),
    .running(running),
    .bad_op(bad_op),
    .window_miss(window_miss),
    .bank_a_enable(bank_a_enable),
    .bank_a_write(bank_a_write),
    .bank_a_address(bank_a_address),
    .bank_b_enable(bank_b_enable),
    .bank_b_write(bank_b_write),
    .bank_b_address(bank_b_address),
    .write_zero(write_zero),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .read_address(read_address),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .history_1_load(history_1_load),
    .history_2_load(history_2_load),
    .drain_load(drain_load),
    .drain_fp64(drain_fp64),
    .drain_peer(drain_peer),
    .drain_last(drain_last),
    .drain_window(drain_window),
    .drain_offset(drain_offset),
    .drain_base_exp(drain_base_exp),
    .credit_return(credit_return)
  );

  // SLICES
  // One instance per lane, written out so that the macros are found under
  // u_slice_0 to u_slice_3. This assumes LANES = 4.
  logic [(LANES-1)*2*OVERLAP_BITS-1:0] overlap_below;
  logic [LANES*2*OVERLAP_BITS-1:0] overlap;
  logic [LANES*MACRO_BITS-1:0] carry;
  logic [LANES*MACRO_BITS-1:0] drain_data;

  cre_slice #(
    .LANE(0)
  ) u_slice_0 (
    .clk(clk),
    .scan_en(scan_en),
    .bank_a_enable(bank_a_enable),
    .bank_a_write(bank_a_write),
    .bank_a_address(bank_a_address),
    .bank_b_enable(bank_b_enable),
    .bank_b_write(bank_b_write),
    .bank_b_address(bank_b_address),
    .write_zero(write_zero),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .history_1_load(history_1_load),
    .history_2_load(history_2_load),
    .drain_load(drain_load),
    .contribution(contribution[MACRO_BITS*0 +: MACRO_BITS]),
    .carry(carry[MACRO_BITS*0 +: MACRO_BITS]),
    .overlap(overlap[2*OVERLAP_BITS*0 +: 2*OVERLAP_BITS]),
    .drain_data(drain_data[MACRO_BITS*0 +: MACRO_BITS])
  );

  cre_slice #(
    .LANE(1)
  ) u_slice_1 (
    .clk(clk),
    .scan_en(scan_en),
    .bank_a_enable(bank_a_enable),
    .bank_a_write(bank_a_write),
    .bank_a_address(bank_a_address),
    .bank_b_enable(bank_b_enable),
    .bank_b_write(bank_b_write),
    .bank_b_address(bank_b_address),
    .write_zero(write_zero),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .history_1_load(history_1_load),
    .history_2_load(history_2_load),
    .drain_load(drain_load),
    .contribution(contribution[MACRO_BITS*1 +: MACRO_BITS]),
    .carry(carry[MACRO_BITS*1 +: MACRO_BITS]),
    .overlap(overlap[2*OVERLAP_BITS*1 +: 2*OVERLAP_BITS]),
    .drain_data(drain_data[MACRO_BITS*1 +: MACRO_BITS])
  );

  cre_slice #(
    .LANE(2)
  ) u_slice_2 (
    .clk(clk),
    .scan_en(scan_en),
    .bank_a_enable(bank_a_enable),
    .bank_a_write(bank_a_write),
    .bank_a_address(bank_a_address),
    .bank_b_enable(bank_b_enable),
    .bank_b_write(bank_b_write),
    .bank_b_address(bank_b_address),
    .write_zero(write_zero),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .history_1_load(history_1_load),
    .history_2_load(history_2_load),
    .drain_load(drain_load),
    .contribution(contribution[MACRO_BITS*2 +: MACRO_BITS]),
    .carry(carry[MACRO_BITS*2 +: MACRO_BITS]),
    .overlap(overlap[2*OVERLAP_BITS*2 +: 2*OVERLAP_BITS]),
    .drain_data(drain_data[MACRO_BITS*2 +: MACRO_BITS])
  );

  cre_slice #(
    .LANE(3)
  ) u_slice_3 (
    .clk(clk),
    .scan_en(scan_en),
    .bank_a_enable(bank_a_enable),
    .bank_a_write(bank_a_write),
    .bank_a_address(bank_a_address),
    .bank_b_enable(bank_b_enable),
    .bank_b_write(bank_b_write),
    .bank_b_address(bank_b_address),
    .write_zero(write_zero),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .fold_next(fold_next),
    .history_1_load(history_1_load),
    .history_2_load(history_2_load),
    .drain_load(drain_load),
    .contribution(contribution[MACRO_BITS*3 +: MACRO_BITS]),
    .carry(carry[MACRO_BITS*3 +: MACRO_BITS]),
    .overlap(overlap[2*OVERLAP_BITS*3 +: 2*OVERLAP_BITS]),
    .drain_data(drain_data[MACRO_BITS*3 +: MACRO_BITS])
  );

  // The top lane keeps its own overlap bits
  assign overlap_below = overlap[(LANES-1)*2*OVERLAP_BITS-1:0];

  cre_resolve u_resolve (
    .clk(clk),
    .fold_next(fold_next),
    .overlap(overlap_below),
    .carry(carry)
  );

  // FLAGS
  logic [2*FLAG_BITS-1:0] drain_flags;

  cre_flags u_flags (
    .clk(clk),
    .scan_en(scan_en),
    .bank_a_write(bank_a_write),
    .bank_a_address(bank_a_address),
    .bank_b_write(bank_b_write),
    .bank_b_address(bank_b_address),
    .write_zero(write_zero),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .read_address(read_address),
    .select_sum_next(select_sum_next),
    .select_history_1_next(select_history_1_next),
    .select_history_2_next(select_history_2_next),
    .select_read_next(select_read_next),
    .history_1_load(history_1_load),
    .history_2_load(history_2_load),
    .drain_load(drain_load),
    .contribution(contribution_flags),
    .drain_flags(drain_flags)
  );

  // EGRESS
  cre_egress u_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .drain_load(drain_load),
    .drain_fp64(drain_fp64),
    .drain_peer(drain_peer),
    .drain_last(drain_last),
    .drain_window(drain_window),
    .drain_offset(drain_offset),
    .drain_base_exp(drain_base_exp),
    .drain_data(drain_data),
    .drain_flags(drain_flags),
    .credit_return(credit_return),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

endmodule
