// Ingress register slice with beat decode and window check, converters and the contribution bus.
module cre_ingress
  import cre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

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
  localparam int PAIR_BITS = ELEMENT_BITS - 1;

  // A beat as the slice holds it: the port fields, its op decoded, and the
  // parts of its window entry that the rest of the decode needs.
  typedef struct packed {
    logic [MACRO_BITS-1:0] data;
    logic accumulate;
    logic command;
    logic reserved;
    logic fp64;
    logic peer_low;
    logic peer_high;
    logic drain_fp64;
    logic drain_peer;
    logic [1:0] half_valid;
    logic [FLAG_BITS-1:0] peer_flags;
    logic [WINDOW_ID_BITS-1:0] window;
    logic [ELEMENT_BITS-1:0] offset;
    logic live;                             // enabled, granule count 1 to 32
    logic [GRANULE_BITS-1:0] base_granule;
    logic [GRANULE_BITS-1:0] limit;         // highest granule offset in the window
    logic [EXP_BITS-1:0] base_exp;
  } beat_t;

  // WINDOW TABLE
  // These depend on the core's table alone and settle long before the beat
  // arrives. The highest granule offset that a window accepts is the smaller
  // of its count less one and the distance of its base from granule 31.
  logic [WINDOWS-1:0] window_live;
  logic [WINDOWS-1:0][GRANULE_BITS-1:0] window_base;
  logic [WINDOWS-1:0][GRANULE_BITS-1:0] window_limit;
  logic [WINDOWS-1:0][EXP_BITS-1:0] window_exp;

  for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
    logic [WINDOW_ENTRY_BITS-1:0] entry;
    logic [COUNT_BITS-1:0] granule_count;
    logic [GRANULE_BITS-1:0] count_limit;
    logic [GRANULE_BITS-1:0] top_limit;

    assign entry = windows[WINDOW_ENTRY_BITS*w +: WINDOW_ENTRY_BITS];
    assign granule_count = entry[EXP_BITS +: COUNT_BITS];
    assign window_base[w] = entry[EXP_BITS+COUNT_BITS +: GRANULE_BITS];
    assign window_exp[w] = entry[EXP_BITS-1:0];
    assign window_live[w] = entry[WINDOW_ENTRY_BITS-1] & (granule_count != '0)
                          & (granule_count <= COUNT_BITS'(GRANULES));

    assign count_limit = GRANULE_BITS'(granule_count - 1'b1);
    assign top_limit = ~window_base[w];
    assign window_limit[w] = (count_limit < top_limit) ? count_limit : top_limit;
  end

  // BEAT CAPTURE
  // A beat takes its window entry from the table as it is accepted. Only
  // multiplexers lie between the port and the slice, because the port
  // fields arrive late in the cycle. The offset is checked against the
  // window once the beat is held.
  logic [2:0] op;
  logic [WINDOW_ID_BITS-1:0] window;
  beat_t beat;

  assign op = s_axis_tuser[S_USER_OP_LSB +: 3];
  assign window = s_axis_tuser[S_USER_WINDOW_LSB +: WINDOW_ID_BITS];

  always_comb begin
    beat.data = s_axis_tdata;
    beat.accumulate = (op == OP_ACC_FP64) | (op == OP_ACC_PEER_LOW) | (op == OP_ACC_PEER_HIGH);
    beat.command = (op == OP_DRAIN_FP64) | (op == OP_DRAIN_PEER) | (op == OP_CLEAR);
    beat.reserved = ~beat.accumulate & ~beat.command;
    beat.fp64 = (op == OP_ACC_FP64);
    beat.peer_low = (op == OP_ACC_PEER_LOW);
    beat.peer_high = (op == OP_ACC_PEER_HIGH);
    beat.drain_fp64 = (op == OP_DRAIN_FP64);
    beat.drain_peer = (op == OP_DRAIN_PEER);
    beat.half_valid = s_axis_tuser[S_USER_HALF_LSB +: 2];
    beat.peer_flags = s_axis_tuser[S_USER_FLAGS_LSB +: FLAG_BITS];
    beat.window = window;
    beat.offset = s_axis_tuser[S_USER_OFFSET_LSB +: ELEMENT_BITS];
    beat.live = window_live[window];
    beat.base_granule = window_base[window];
    beat.limit = window_limit[window];
    beat.base_exp = window_exp[window];
  end

  // REGISTER SLICE
  // Two entries with a read and a write pointer. A free entry loads the port
  // at every edge, so only the pointers and the full flags depend on the grant.
  logic ready;
  logic accept;
  logic read_pointer;
  logic write_pointer;
  logic [1:0] entry_full;
  logic [1:0] entry_full_next;
  beat_t [1:0] entries;

  // The synchronized reset closes the port at the edge where it first acts,
  // before the registered ready has fallen, so no beat enters a core in reset.
  assign s_axis_tready = ready & ~rst;
  assign accept = s_axis_tvalid & s_axis_tready;

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic popped;
    logic filled;
    logic entry_clk;
    beat_t entry;

    assign popped = pop & (read_pointer == 1'(e));
    assign filled = accept & (write_pointer == 1'(e));
    assign entry_full_next[e] = (entry_full[e] & ~popped) | filled;

    cre_clock_gate u_entry_gate (
      .clk(clk),
      .enable(~entry_full[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_full <= entry_full_next;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ accept;
      ready <= running & ~(&entry_full_next);
    end
  end

  // WINDOW CHECK AND ELEMENT PAIR
  // Worked out in both entries, so that the read pointer only picks a result.
  logic [1:0] entry_update;
  logic [1:0] entry_command;
  logic [1:0] entry_miss;
  logic [1:0][PAIR_BITS-1:0] entry_pair;

  for (genvar e = 0; e < 2; e++) begin : gen_check
    logic [GRANULE_BITS-1:0] offset_granule;
    logic in_window;

    assign offset_granule = entries[e].offset[ELEMENT_BITS-GRANULE_BITS +: GRANULE_BITS];
    assign in_window = entries[e].live & (offset_granule <= entries[e].limit);

    assign entry_update[e] = entries[e].accumulate & in_window;
    assign entry_command[e] = entries[e].command & entries[e].live;
    assign entry_miss[e] = (entries[e].accumulate & ~in_window) | (entries[e].command & ~entries[e].live);
    assign entry_pair[e] = {entries[e].base_granule + offset_granule,
                            entries[e].offset[ELEMENT_BITS-GRANULE_BITS-1:1]};
  end

  // HEAD BEAT
  // The read pointer always names the older beat, so the head is valid
  // whenever either entry is full.
  beat_t head;

  assign head = entries[read_pointer];
  assign head_valid = |entry_full;
  assign head_update = entry_update[read_pointer];
  assign head_peer = head.peer_low | head.peer_high;
  assign head_command = entry_command[read_pointer];
  assign head_drain_fp64 = head.drain_fp64;
  assign head_drain_peer = head.drain_peer;
  assign head_miss = entry_miss[read_pointer];
  assign head_reserved = head.reserved;
  assign head_pair = entry_pair[read_pointer];
  assign head_first_granule = head.base_granule;
  assign head_last_granule = head.base_granule + head.limit;
  assign head_window = head.window;
  assign head_base_exp = head.base_exp;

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
    value <= head.data;
    base_exp <= head.base_exp;
    value_valid <= head.half_valid & {2{issue_update & head.fp64}};
    peer_low <= issue_update & head.peer_low;
    peer_high <= issue_update & head.peer_high;
    peer_odd <= head.offset[0];
    peer_flags_issue <= head.peer_flags;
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
