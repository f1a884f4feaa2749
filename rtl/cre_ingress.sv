// Ingress register slice, beat decode and window check, converters and the contribution bus.
module cre_ingress
  import cre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // AXI4-STREAM SLAVE
  input  logic                                 s_axis_tvalid,
  output logic                                 s_axis_tready,
  input  logic [MACRO_BITS-1:0]                s_axis_tdata,
  input  logic [S_USER_BITS-1:0]               s_axis_tuser,

  // CONTROL
  input  logic                                 running,
  input  logic [WINDOWS*WINDOW_ENTRY_BITS-1:0] windows,
  input  logic                                 pop,

  // HEAD BEAT
  output logic                                 head_valid,
  output logic                                 head_update,
  output logic                                 head_peer,
  output logic                                 head_command,
  output logic                                 head_drain_fp64,
  output logic                                 head_drain_peer,
  output logic                                 head_miss,
  output logic                                 head_reserved,
  output logic [ELEMENT_BITS-2:0]              head_pair,
  output logic [GRANULE_BITS-1:0]              head_first_granule,
  output logic [GRANULE_BITS-1:0]              head_last_granule,
  output logic [WINDOW_ID_BITS-1:0]            head_window,
  output logic [EXP_BITS-1:0]                  head_base_exp,

  // CONTRIBUTIONS, REGISTERED BY THE SLICES
  output logic [LANES*MACRO_BITS-1:0]          contribution,
  output logic [2*FLAG_BITS-1:0]               contribution_flags
);

  localparam int COUNT_BITS = WINDOW_ENTRY_BITS - 1 - GRANULE_BITS - EXP_BITS;
  localparam int BEAT_BITS = MACRO_BITS + S_USER_BITS;

  // REGISTER SLICE
  logic head_full;
  logic spare_full;
  logic spare_full_next;
  logic accept;
  logic ready;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] spare_beat;

  // The synchronized reset closes the port at the edge where it first acts,
  // before the registered ready has fallen, so no beat enters a core in reset.
  assign s_axis_tready = ready & ~rst;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign spare_full_next = ~pop & (spare_full | (accept & head_full));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_full <= (head_full & ~pop) | spare_full | accept;
      spare_full <= spare_full_next;
      ready <= running & ~spare_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~head_full | pop) begin
      head_beat <= spare_full ? spare_beat : {s_axis_tuser, s_axis_tdata};
    end
    if (accept & head_full & ~pop) begin
      spare_beat <= {s_axis_tuser, s_axis_tdata};
    end
  end

  assign head_valid = head_full;

  // FIELDS
  logic [MACRO_BITS-1:0] head_data;
  logic [S_USER_BITS-1:0] head_user;
  logic [2:0] op;
  logic [ELEMENT_BITS-1:0] offset;
  logic [1:0] half_valid;
  logic [FLAG_BITS-1:0] peer_flags;

  assign head_data = head_beat[MACRO_BITS-1:0];
  assign head_user = head_beat[BEAT_BITS-1:MACRO_BITS];
  assign op = head_user[S_USER_OP_LSB +: 3];
  assign head_window = head_user[S_USER_WINDOW_LSB +: WINDOW_ID_BITS];
  assign offset = head_user[S_USER_OFFSET_LSB +: ELEMENT_BITS];
  assign half_valid = head_user[S_USER_HALF_LSB +: 2];
  assign peer_flags = head_user[S_USER_FLAGS_LSB +: FLAG_BITS];

  // WINDOW LOOKUP
  logic [WINDOW_ENTRY_BITS-1:0] entry;
  logic window_enable;
  logic [GRANULE_BITS-1:0] base_granule;
  logic [COUNT_BITS-1:0] granule_count;

  assign entry = windows[WINDOW_ENTRY_BITS*head_window +: WINDOW_ENTRY_BITS];
  assign window_enable = entry[WINDOW_ENTRY_BITS-1];
  assign base_granule = entry[EXP_BITS+COUNT_BITS +: GRANULE_BITS];
  assign granule_count = entry[EXP_BITS +: COUNT_BITS];
  assign head_base_exp = entry[EXP_BITS-1:0];

  // BOUNDS CHECK
  logic [GRANULE_BITS:0] granule;
  logic [COUNT_BITS:0] window_end;
  logic window_live;
  logic in_window;
  logic accumulate;
  logic command;

  assign granule = {1'b0, base_granule} + {1'b0, offset[ELEMENT_BITS-1 -: GRANULE_BITS]};
  assign window_end = (COUNT_BITS+1)'(base_granule) + (COUNT_BITS+1)'(granule_count);
  assign window_live = window_enable & (granule_count != '0) & (granule_count <= COUNT_BITS'(GRANULES));
  assign in_window = ((COUNT_BITS)'(offset[ELEMENT_BITS-1 -: GRANULE_BITS]) < granule_count) & ~granule[GRANULE_BITS];

  assign accumulate = (op == OP_ACC_FP64) | (op == OP_ACC_PEER_LOW) | (op == OP_ACC_PEER_HIGH);
  assign command = (op == OP_DRAIN_FP64) | (op == OP_DRAIN_PEER) | (op == OP_CLEAR);

  assign head_update = accumulate & window_live & in_window;
  assign head_command = command & window_live;
  assign head_miss = (accumulate | command) & ~head_update & ~head_command;
  assign head_reserved = ~accumulate & ~command;
  assign head_peer = (op == OP_ACC_PEER_LOW) | (op == OP_ACC_PEER_HIGH);
  assign head_drain_fp64 = (op == OP_DRAIN_FP64);
  assign head_drain_peer = (op == OP_DRAIN_PEER);
  assign head_pair = {granule[GRANULE_BITS-1:0], offset[ELEMENT_BITS-GRANULE_BITS-1:1]};

  // A window that runs past the last granule is drained up to granule 31
  assign head_first_granule = base_granule;
  assign head_last_granule = (window_end >= (COUNT_BITS+1)'(GRANULES)) ? GRANULE_BITS'(GRANULES - 1)
                                                                     : GRANULE_BITS'(window_end - 1'b1);

  // ISSUE REGISTERS, EDGE 1
  logic [MACRO_BITS-1:0] value;
  logic [EXP_BITS-1:0] base_exp;
  logic [1:0] value_valid;
  logic peer_low;
  logic peer_high;
  logic peer_odd;
  logic [FLAG_BITS-1:0] peer_flags_issue;
  logic issue_update;

  assign issue_update = pop & head_update;

  always_ff @(posedge clk) begin
    value <= head_data;
    base_exp <= head_base_exp;
    value_valid <= half_valid & {2{issue_update & (op == OP_ACC_FP64)}};
    peer_low <= issue_update & (op == OP_ACC_PEER_LOW);
    peer_high <= issue_update & (op == OP_ACC_PEER_HIGH);
    peer_odd <= offset[0];
    peer_flags_issue <= peer_flags;
  end

  // CONVERTERS
  logic [LANES*64-1:0] lanes_even;
  logic [LANES*64-1:0] lanes_odd;
  logic [FLAG_BITS-1:0] flags_even;
  logic [FLAG_BITS-1:0] flags_odd;

  cre_convert u_convert_0 (
    .clk(clk),
    .value_valid(value_valid[0]),
    .value(value[63:0]),
    .base_exp(base_exp),
    .lanes(lanes_even),
    .flags(flags_even)
  );

  cre_convert u_convert_1 (
    .clk(clk),
    .value_valid(value_valid[1]),
    .value(value[127:64]),
    .base_exp(base_exp),
    .lanes(lanes_odd),
    .flags(flags_odd)
  );

  // PEER LANES, EDGE 2
  // Peer lanes skip the converters and wait here for one cycle to meet their output.
  logic [MACRO_BITS-1:0] peer_data;
  logic [FLAG_BITS-1:0] peer_flags_even;
  logic [FLAG_BITS-1:0] peer_flags_odd;

  always_ff @(posedge clk) begin
    peer_data <= value;
    peer_flags_even <= peer_flags_issue & {FLAG_BITS{(peer_low | peer_high) & ~peer_odd}};
    peer_flags_odd <= peer_flags_issue & {FLAG_BITS{(peer_low | peer_high) & peer_odd}};
  end

  // CONTRIBUTION BUS
  for (genvar m = 0; m < LANES; m++) begin : gen_lane
    logic peer_here;
    logic peer_to_even;
    logic peer_to_odd;
    logic [63:0] peer_lane;

    if (m < 2) begin : gen_low
      assign peer_here = peer_low;
    end else begin : gen_high
      assign peer_here = peer_high;
    end

    always_ff @(posedge clk) begin
      peer_to_even <= peer_here & ~peer_odd;
      peer_to_odd <= peer_here & peer_odd;
    end

    assign peer_lane = peer_data[64*(m%2) +: 64];
    assign contribution[MACRO_BITS*m +: 64] = lanes_even[64*m +: 64] | (peer_lane & {64{peer_to_even}});
    assign contribution[MACRO_BITS*m+64 +: 64] = lanes_odd[64*m +: 64] | (peer_lane & {64{peer_to_odd}});
  end

  assign contribution_flags = {flags_odd | peer_flags_odd, flags_even | peer_flags_even};

endmodule
