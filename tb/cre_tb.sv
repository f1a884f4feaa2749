module cre_tb;

  import fakeram_256x128_pkg::*;

  // TEST SELECTION
  string test_list[$];
  int test_index = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.909;
  bit failed = 1'b0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [21:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [22:0] m_axis_tuser;
  logic m_axis_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rosefish_cre dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONSTANTS
  localparam int MARK_TRIGGER = 1;
  localparam int MARK_STREAM = 2;
  localparam int SWEEP_FIRST = 3;                 // stall edges after the triggering beat
  localparam int SWEEP_LAST = 18;
  localparam int CLEAR_EDGES = 256;
  localparam int STALL_LIMIT = 4000;              // cycles without progress before a wait fails
  localparam int SETTLE_CYCLES = 40;
  localparam logic [3:0] RING_READ = 4'h1;
  localparam logic [3:0] RING_WRITE = 4'h2;
  localparam logic [3:0] RING_REPLY = 4'h3;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [31:0] ID_VALUE = 32'h5246_4352;
  localparam logic [31:0] RANGE_MASK = 32'h8000_07FF;
  localparam logic [31:0] EXP_MASK = 32'h0000_0FFF;
  localparam int STATUS_IN_RESET = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_SYNCED = 2;
  localparam int STATUS_PENDING = 3;
  localparam int STATUS_BAD_OP = 4;
  localparam int STATUS_MISS = 5;
  localparam logic [7:0] TAG_ADDRESS = 8'h7E;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Ring half periods are kept to multiples of 10 ps, so every ring edge stays 2 ps off the 5 ps grid
  // of the clk edges and never shares a time step with one.
  real ring_half_period_ns = 5.0;

  initial begin
    #3.217;
    forever #(ring_half_period_ns) ring_clk = ~ring_clk;
  end

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // FAILURE AND RANDOM NUMBERS
  // A failure is printed by one process, so that every call stays small.
  string fail_reason = "";

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      fail_reason = $sformatf("%s at cycle %0d", reason, cycle);
    end
  endfunction

  initial begin
    wait (failed);
    $display("BENCH FAIL %s: %s", test_name, fail_reason);
    for (int i = test_index + 1; i < test_list.size(); i++) $display("TEST NOT RUN %s", test_list[i]);
    $finish;
  end

  // Each test sets its own deadline.
  real deadline_ns = 120000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime >= deadline_ns) fail("watchdog");
    end
  end

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // INGRESS DRIVER
  typedef struct {
    logic [21:0] user;
    logic [127:0] data;
    int gap;
    int mark;
    int index;                                    // workload beat number, else -1
  } beat_t;

  beat_t ingress_queue[$];
  beat_t current;
  bit offering = 1'b0;
  int idle = -1;
  int unsigned offered_at = 0;
  int unsigned accepted_count = 0;
  int unsigned last_progress = 0;
  int unsigned last_trigger_at = 0;
  bit trigger_seen = 1'b0;
  int unsigned stream_beats = 0;
  int unsigned sweeps_predicted = 0;
  int unsigned stall_edges = 0;                   // predicted low edges of s_axis_tready on FP64 stream beats
  bit stream_checks = 1'b1;                       // off while the core reset is asserted

  always @(posedge clk) begin
    if (stream_checks && offering && (current.mark & MARK_STREAM) && cycle >= offered_at) check_ready();
    if (s_axis_tvalid && s_axis_tready) begin
      accepted(current, cycle, offered_at);
      offering = 1'b0;
      idle = -1;
    end
    if (!offering && ingress_queue.size() != 0) begin
      if (idle < 0) idle = ingress_queue[0].gap;
      if (idle == 0) begin
        current = ingress_queue.pop_front();
        offering = 1'b1;
        offered_at = cycle + 1;
        idle = -1;
      end else begin
        idle--;
      end
    end
    s_axis_tvalid <= offering;
    s_axis_tdata <= current.data;
    s_axis_tuser <= current.user;
    s_axis_tlast <= next_random() % 7 == 0;
  end

  // Offer the next queued beat at once, between edges, so that it is seen at the coming edge.
  task automatic offer_now();
    if (!offering && ingress_queue.size() != 0) begin
      current = ingress_queue.pop_front();
      offering = 1'b1;
      offered_at = cycle;
      idle = -1;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = current.data;
      s_axis_tuser = current.user;
    end
  endtask

  task automatic flush_ingress();
    ingress_queue.delete();
    offering = 1'b0;
    idle = -1;
    s_axis_tvalid = 1'b0;
  endtask

  function automatic void accepted(beat_t beat, int unsigned at, int unsigned offered);
    accepted_count++;
    last_progress = at;
    if (beat.mark & MARK_STREAM) stream_beats++;
    if (beat.mark & MARK_TRIGGER) begin
      trigger_seen = 1'b1;
      last_trigger_at = at;
      sweeps_predicted++;
    end
    predict_grant(beat, at);
    if (beat.index >= 0) workload_accepted(beat, at, offered);
    else if (latency_tracking) workload_command(beat);
  endfunction

  // GRANT PREDICTION
  // Beats are granted in order, one edge after acceptance at the earliest. A sweep takes the next 16
  // slots, word by word, starting with the bank that the triggering beat does not use. A drain or clear
  // is granted in the slot of its first word and takes one slot per word of its window in ascending
  // order. A grant whose read meets the write of another word in its bank (the grant three edges
  // earlier) is held, unless a grant on its own word in the last three edges forwards the data. A held
  // update waits one edge, or two when a slot on the other bank was granted at the edge before the
  // hold, and a held sweep or drain slot always waits two. A clear slot reads nothing and is never held.
  // s_axis_tready is low exactly while two accepted beats wait for their grants.
  //
  // A peer drain, or an FP64 drain while the egress is held back, can also wait for room in the egress
  // FIFO, whose size is not given at the ports. Such a drain, and a discarded beat, restarts the
  // prediction, and the case files only check stalls once it has long finished.
  localparam int HOLD_UPDATE = 1;                 // edges a held slot waits before it tries again
  localparam int HOLD_UPDATE_BEHIND = 2;          // update held behind a grant on the other bank
  localparam int HOLD_SLOT = 2;
  localparam int HOLD_NEVER = 0;

  logic [31:0] core_range[8];
  int unsigned slot_edge[$];
  int slot_bank[$];
  int slot_word[$];
  int unsigned last_slot = 0;
  int unsigned predicted_grants[$];

  function automatic void reset_prediction();
    slot_edge.delete();
    slot_bank.delete();
    slot_word.delete();
    predicted_grants.delete();
    last_slot = 0;
  endfunction

  function automatic int unsigned take_slot(int unsigned earliest, int bank, int word, int hold_edges);
    int unsigned grant;
    bit conflict;
    bit forwarded;
    bit behind;
    bit held;
    grant = earliest > last_slot + 1 ? earliest : last_slot + 1;
    do begin
      conflict = 1'b0;
      forwarded = 1'b0;
      behind = 1'b0;
      foreach (slot_edge[i]) begin
        if (slot_edge[i] + 3 == grant && slot_bank[i] == bank && slot_word[i] != word) conflict = 1'b1;
        if (slot_edge[i] + 3 >= grant && slot_bank[i] == bank && slot_word[i] == word) forwarded = 1'b1;
        if (slot_edge[i] + 1 == grant && slot_bank[i] != bank) behind = 1'b1;
      end
      held = conflict && !forwarded && hold_edges != HOLD_NEVER;
      if (held) grant += hold_edges == HOLD_UPDATE && behind ? HOLD_UPDATE_BEHIND : hold_edges;
    end while (held);
    slot_edge.push_back(grant);
    slot_bank.push_back(bank);
    slot_word.push_back(word);
    if (slot_edge.size() > 64) begin
      void'(slot_edge.pop_front());
      void'(slot_bank.pop_front());
      void'(slot_word.pop_front());
    end
    last_slot = grant;
    return grant;
  endfunction

  function automatic void predict_command(int op, logic [31:0] range_value, int unsigned at);
    int first_pair;
    int last_pair;
    int hold_edges;
    int unsigned grant;
    if (!range_value[31] || range_value[10:5] == 0 || range_value[10:5] > 32 || op == 4 ||
        (op == 3 && (ready_percent != 100 || ready_wait != 0))) begin
      reset_prediction();
      return;
    end
    first_pair = 16 * int'(range_value[4:0]);
    last_pair = 16 * (int'(range_value[4:0]) + int'(range_value[10:5])) - 1;
    if (last_pair > 511) last_pair = 511;
    hold_edges = op == 5 ? HOLD_NEVER : HOLD_SLOT;
    for (int pair = first_pair; pair <= last_pair; pair++) begin
      grant = take_slot(pair == first_pair ? at + 1 : 0, pair % 2, pair / 2, hold_edges);
      if (pair == first_pair) predicted_grants.push_back(grant);
    end
  endfunction

  function automatic void predict_grant(beat_t beat, int unsigned at);
    logic [31:0] range_value;
    int op;
    int offset;
    int address;
    int first_bank;
    op = int'(beat.user[21:19]);
    offset = int'(beat.user[15:6]);
    if (op == 0) offset = offset & ~1;
    range_value = core_range[beat.user[18:16]];
    if (op >= 3 && op <= 5) begin
      predict_command(op, range_value, at);
      return;
    end
    if (op > 5 || !range_value[31] || range_value[10:5] == 0 || range_value[10:5] > 32 ||
        offset / 32 >= int'(range_value[10:5]) ||
        int'(range_value[4:0]) + offset / 32 > 31) begin
      reset_prediction();
      return;
    end
    address = 32 * int'(range_value[4:0]) + offset;
    predicted_grants.push_back(take_slot(at + 1, (address / 2) % 2, address / 4, HOLD_UPDATE));
    if (beat.mark & MARK_TRIGGER) begin
      first_bank = 1 - (address / 2) % 2;
      for (int slot = 0; slot < 16; slot++) begin
        void'(take_slot(0, slot % 2 == 0 ? first_bank : 1 - first_bank, 8 * (address / 32) + slot / 2, HOLD_SLOT));
      end
    end
  endfunction

  function automatic void check_ready();
    bit ready;
    while (predicted_grants.size() != 0 && predicted_grants[0] < cycle) void'(predicted_grants.pop_front());
    ready = predicted_grants.size() <= 1;
    if (s_axis_tready !== ready) begin
      fail($sformatf("s_axis_tready %b at edge %0d with a stream beat offered (user %06h), expected %b",
                     s_axis_tready, cycle, current.user, ready));
    end
    if (!ready && current.index >= measure_first && current.index < measure_first + measure_beats) stall_edges++;
  endfunction

  // EGRESS MONITOR
  typedef struct packed {
    logic [22:0] user;
    logic [127:0] data;
    logic last;
  } egress_t;

  egress_t expected_queue[$];
  int ready_percent = 100;
  int ready_wait = 0;                             // edges of m_axis_tvalid before m_axis_tready may rise
  int unsigned valid_edges = 0;
  bit egress_live = 1'b0;
  bit hold_check = 1'b0;
  bit held_valid = 1'b0;
  egress_t held;
  int unsigned egress_count = 0;

  always @(posedge clk) begin
    egress_t seen;
    egress_t expected;
    seen.user = m_axis_tuser;
    seen.data = m_axis_tdata;
    seen.last = m_axis_tlast;
    if (egress_live) begin
      if (hold_check && held_valid && (!m_axis_tvalid || seen != held)) begin
        fail($sformatf("egress beat %0d changed before it was taken", egress_count));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected egress beat user %06h data %032h last %0d", seen.user, seen.data, seen.last));
        end else begin
          expected = expected_queue.pop_front();
          if (seen != expected) begin
            fail($sformatf("egress beat %0d: expected user %06h data %032h last %0d, seen user %06h data %032h last %0d",
                           egress_count, expected.user, expected.data, expected.last,
                           seen.user, seen.data, seen.last));
          end
        end
        egress_count++;
        last_progress = cycle;
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held = seen;
    end else begin
      held_valid = 1'b0;
    end
    valid_edges = m_axis_tvalid === 1'b1 && !m_axis_tready ? valid_edges + 1 : 0;
    m_axis_tready <= next_random() % 100 < ready_percent && valid_edges >= ready_wait;
  end

  // EDGE TRACE
  int unsigned trace_from = 0;
  int unsigned trace_to = 0;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle < trace_to) begin
      $display("edge %0d rst_n %b in %b%b %06h %032h out %b%b %06h %032h %b", cycle, rst_n, s_axis_tvalid,
               s_axis_tready, s_axis_tuser, s_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tuser, m_axis_tdata,
               m_axis_tlast);
    end
  end

  // CORE RESET CHECKS
  int unsigned reset_check_from = 3;
  int unsigned reset_check_to = 32'hFFFF_FFFF;

  always @(posedge clk) begin
    if (cycle >= reset_check_from && cycle <= reset_check_to) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b at edge %0d, expected low from edge %0d to %0d",
                       s_axis_tready, m_axis_tvalid, cycle, reset_check_from, reset_check_to));
      end
    end
  end

  // RING MONITOR
  logic [47:0] ring_seen[$];
  int unsigned ring_seen_at[$];
  bit ring_live = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_live && ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
      ring_seen_at.push_back(ring_cycle);
    end
  end

  function automatic logic [47:0] frame(logic [3:0] command, logic [3:0] hops, logic [7:0] address,
                                        logic [31:0] data);
    return {command, hops, address, data};
  endfunction

  // RING DRIVER
  // Queued frames go out on consecutive ring edges, each with the edge that samples it. Edges are
  // counted here and not in tasks, because a task resumed by an edge can see the count already advanced.
  logic [47:0] ring_tx[$];
  int unsigned ring_tx_edges[$];
  bit ring_tagging = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_tx.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx.pop_front();
      ring_tx_edges.push_back(ring_cycle + 1);
    end else if (ring_tagging) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame(RING_READ, 4'd1, TAG_ADDRESS, ring_cycle + 1);
      ring_tx_edges.push_back(ring_cycle + 1);
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // One process runs every ring exchange, so that its body is built once. Each frame sent must leave
  // exactly one ring cycle later, and a single access must come back as a reply with hop count 0 and
  // the same address. The frames that left stay in ring_seen.
  logic [47:0] ring_request[$];
  string ring_what = "";
  bit ring_single = 1'b0;
  bit ring_busy = 1'b0;

  initial begin
    forever begin
      wait (ring_busy);
      ring_seen.delete();
      ring_seen_at.delete();
      ring_tx_edges.delete();
      foreach (ring_request[i]) ring_tx.push_back(ring_request[i]);
      wait (ring_tx.size() == 0);
      repeat (3) @(negedge ring_clk);
      if (ring_seen.size() != ring_request.size()) begin
        fail($sformatf("%s: %0d ring frames left the node, expected %0d", ring_what, ring_seen.size(),
                       ring_request.size()));
      end
      foreach (ring_seen_at[i]) begin
        if (ring_seen_at[i] != ring_tx_edges[i] + 1) begin
          fail($sformatf("%s: frame %0d left at ring edge %0d, expected %0d", ring_what, i, ring_seen_at[i],
                         ring_tx_edges[i] + 1));
        end
      end
      if (ring_single && ring_seen.size() == 1 && ring_seen[0][47:32] !== {RING_REPLY, 4'd0, ring_request[0][39:32]}) begin
        fail($sformatf("%s answered with frame %012h", ring_what, ring_seen[0]));
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_exchange(input logic [47:0] frames[$], string what);
    ring_request = frames;
    ring_what = what;
    ring_single = 1'b0;
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic ring_expect(input logic [47:0] frames[$], input logic [47:0] outputs[$], string what);
    ring_exchange(frames, what);
    foreach (outputs[i]) begin
      if (ring_seen[i] !== outputs[i]) begin
        fail($sformatf("%s: frame %0d left as %012h, expected %012h", what, i, ring_seen[i], outputs[i]));
      end
    end
  endtask

  task automatic ring_access(input logic [3:0] command, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    ring_request = {frame(command, 4'd0, address, data)};
    ring_what = "register access";
    ring_single = 1'b1;
    ring_busy = 1'b1;
    wait (!ring_busy);
    value = ring_seen.size() == 1 ? ring_seen[0][31:0] : 32'h0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(RING_READ, address, 32'hA5A5_5A5A, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] reply);
    logic [31:0] value;
    ring_access(RING_WRITE, address, data, value);
    if (value !== reply) begin
      fail($sformatf("write of %08h to register %02h answered %08h, expected %08h", data, address, value, reply));
    end
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int tries, string what);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      ring_read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, status, value, mask));
  endtask

  // WINDOW REGISTERS
  logic [31:0] shadow_range[8];
  logic [31:0] shadow_exp[8];
  int unsigned commit_count = 0;

  task automatic clear_shadow();
    foreach (shadow_range[w]) begin
      shadow_range[w] = '0;
      shadow_exp[w] = '0;
    end
    commit_count = 0;
  endtask

  task automatic write_window(input int window, input logic [31:0] range_value, input logic [31:0] exp_value);
    ring_write(8'h10 + 8'(2 * window), range_value, range_value & RANGE_MASK);
    ring_write(8'h11 + 8'(2 * window), exp_value, exp_value & EXP_MASK);
    shadow_range[window] = range_value & RANGE_MASK;
    shadow_exp[window] = exp_value & EXP_MASK;
  endtask

  int windows = 8;                                // a variable bound keeps the loop rolled

  task automatic check_window_registers(string what);
    logic [31:0] value;
    for (int w = 0; w < windows; w++) begin
      ring_read(8'h10 + 8'(2 * w), value);
      if (value !== shadow_range[w]) fail($sformatf("%s: WINDOW_RANGE %0d reads %08h, expected %08h", what, w,
                                                    value, shadow_range[w]));
      ring_read(8'h11 + 8'(2 * w), value);
      if (value !== shadow_exp[w]) fail($sformatf("%s: WINDOW_EXP %0d reads %08h, expected %08h", what, w,
                                                  value, shadow_exp[w]));
    end
    ring_read(REG_COMMIT, value);
    if (value !== 32'(commit_count & 16'hFFFF)) begin
      fail($sformatf("%s: COMMIT reads %08h, expected %0d", what, value, commit_count));
    end
  endtask

  task automatic wait_synced(string what);
    poll_status((1 << STATUS_SYNCED) | (1 << STATUS_PENDING) | (1 << STATUS_READY) | (1 << STATUS_IN_RESET),
                (1 << STATUS_SYNCED) | (1 << STATUS_READY), 40, what);
  endtask

  task automatic commit();
    commit_count++;
    ring_write(REG_COMMIT, 32'h0, 32'(commit_count & 16'hFFFF));
    core_range = shadow_range;
    wait_synced("commit");
  endtask

  // A second commit while the first transfer runs must leave a pending transfer behind. The
  // acknowledge needs two ring edges to come back, so the transfer is still open at the STATUS read.
  // Reads of ID between the two commits move the second one into the release of the request or past
  // the end of the transfer. The STATUS read then checks only synced, and the data that follows shows
  // which table the core holds.
  task automatic double_commit(input int window, input logic [31:0] exp_value, input int fillers);
    logic [47:0] frames[$];
    logic [47:0] outputs[$];
    logic [31:0] status;
    frames.push_back(frame(RING_WRITE, 4'd0, REG_COMMIT, 32'h0));
    frames.push_back(frame(RING_WRITE, 4'd0, 8'h11 + 8'(2 * window), exp_value));
    outputs.push_back(frame(RING_REPLY, 4'd0, REG_COMMIT, 32'(commit_count + 1)));
    outputs.push_back(frame(RING_REPLY, 4'd0, 8'h11 + 8'(2 * window), exp_value & EXP_MASK));
    for (int i = 0; i < fillers; i++) begin
      frames.push_back(frame(RING_READ, 4'd0, REG_ID, 32'h0));
      outputs.push_back(frame(RING_REPLY, 4'd0, REG_ID, ID_VALUE));
    end
    frames.push_back(frame(RING_WRITE, 4'd0, REG_COMMIT, 32'h0));
    frames.push_back(frame(RING_READ, 4'd0, REG_STATUS, 32'h0));
    outputs.push_back(frame(RING_REPLY, 4'd0, REG_COMMIT, 32'(commit_count + 2)));
    ring_exchange(frames, "double commit");
    foreach (outputs[i]) begin
      if (ring_seen[i] !== outputs[i]) begin
        fail($sformatf("double commit: frame %0d left as %012h, expected %012h", i, ring_seen[i], outputs[i]));
      end
    end
    status = ring_seen[fillers + 3][31:0];
    if (ring_seen[fillers + 3][47:32] !== {RING_REPLY, 4'd0, REG_STATUS} || status[STATUS_SYNCED] !== 1'b0 ||
        (fillers == 0 && status[STATUS_PENDING] !== 1'b1)) begin
      fail($sformatf("second commit %0d frames behind the first: STATUS reply %012h, expected synced clear%s",
                     fillers + 2, ring_seen[fillers + 3], fillers == 0 ? " and commit_pending set" : ""));
    end
    commit_count += 2;
    shadow_exp[window] = exp_value & EXP_MASK;
    core_range = shadow_range;
    wait_synced("double commit");
  endtask

  // Commit, then reset the ring node in the next ring cycle, while the transfer runs.
  task automatic commit_with_ring_reset();
    int unsigned taken;
    ring_seen.delete();
    ring_seen_at.delete();
    ring_tx_edges.delete();
    ring_tx.push_back(frame(RING_WRITE, 4'd0, REG_COMMIT, 32'h0));
    wait (ring_tx_edges.size() == 1);
    taken = ring_tx_edges[0];
    while (ring_cycle <= taken) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    if (ring_seen.size() != 1 || ring_seen[0] !== frame(RING_REPLY, 4'd0, REG_COMMIT, 32'(commit_count + 1)) ||
        ring_seen_at[0] != taken + 1) begin
      fail("commit taken just before a ring reset was not answered");
    end
    core_range = shadow_range;
    clear_shadow();
    poll_status((1 << STATUS_READY) | (1 << STATUS_IN_RESET) | (1 << STATUS_SYNCED), 1 << STATUS_READY, 8,
                "core after a ring reset");
    check_window_registers("after a ring reset during a transfer");
  endtask

  // SCRIPTS
  // Fields a, b, c and data by line kind: W window, range, -, exponent; D window, filler frames, -,
  // exponent; B user, gap, mark, data; E user, -, last, data; N count, lines; S mask, value; F first
  // pass, passes, measured; R percent, edges of valid before ready; A, O, G one number; Z commit during
  // the reset.
  byte script_tag[$];
  int script_a[$];
  int script_b[$];
  int script_c[$];
  logic [127:0] script_data[$];
  string script_name[$];

  // workload tables
  logic [63:0] value_bits[64];
  logic [63:0] value_lanes[8][64][4];
  logic [63:0] peer_lanes[32][4];
  int value_count = 0;
  int peer_count = 0;
  bit workload_trigger[int];
  int fp64_passes = 0;

  task automatic load_script(string name);
    int fd;
    string line;
    string word;
    int index;
    int window;
    string label;
    logic [63:0] lanes[4];
    logic [127:0] data;
    int a;
    int b;
    int c;
    fd = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 1 || line[0] == "#" || line[0] == "\n") continue;
      case (line[0])
        "V": begin
          void'($sscanf(line, "%s %d %h", word, index, lanes[0]));
          value_bits[index] = lanes[0];
          if (index + 1 > value_count) value_count = index + 1;
        end
        "L": begin
          void'($sscanf(line, "%s %d %d %h %h %h %h", word, window, index, lanes[0], lanes[1], lanes[2], lanes[3]));
          for (int k = 0; k < 4; k++) value_lanes[window][index][k] = lanes[k];
        end
        "P": begin
          void'($sscanf(line, "%s %d %h %h %h %h", word, index, lanes[0], lanes[1], lanes[2], lanes[3]));
          for (int k = 0; k < 4; k++) peer_lanes[index][k] = lanes[k];
          if (index + 1 > peer_count) peer_count = index + 1;
        end
        "T": begin
          void'($sscanf(line, "%s %d", word, index));
          workload_trigger[index] = 1'b1;
        end
        default: begin
          a = 0;
          b = 0;
          c = 0;
          data = '0;
          label = "";
          case (line[0])
            "K": void'($sscanf(line, "%s %s", word, label));
            "W": void'($sscanf(line, "%s %d %h %h", word, a, b, data));
            "D": void'($sscanf(line, "%s %d %h %d", word, a, data, b));
            "B": void'($sscanf(line, "%s %h %h %d %d", word, a, data, b, c));
            "E": void'($sscanf(line, "%s %h %h %d", word, a, data, c));
            "N": void'($sscanf(line, "%s %d %d", word, a, b));
            "G", "A", "O", "Z": void'($sscanf(line, "%s %d", word, a));
            "R": void'($sscanf(line, "%s %d %d", word, a, b));
            "F": void'($sscanf(line, "%s %d %d %d", word, a, b, c));
            "S": void'($sscanf(line, "%s %h %h", word, a, b));
            "C", "Q", "X", "Y", "M", "I", "U": ;
            default: fail({"unreadable line in tests/cases/", name, ".txt: ", line});
          endcase
          script_tag.push_back(line[0]);
          script_a.push_back(a);
          script_b.push_back(b);
          script_c.push_back(c);
          script_data.push_back(data);
          script_name.push_back(label);
        end
      endcase
    end
    $fclose(fd);
  endtask

  function automatic int find_label(string label);
    foreach (script_tag[i]) begin
      if (script_tag[i] == "K" && script_name[i] == label) return i;
    end
    fail({"no label ", label, " in the case file"});
    return 0;
  endfunction

  function automatic void push_beat(int line, int index);
    beat_t beat;
    beat.user = script_a[line][21:0];
    beat.data = script_data[line];
    beat.gap = script_b[line];
    beat.mark = script_c[line];
    beat.index = index;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void push_expected(int line);
    egress_t beat;
    beat.user = script_a[line][22:0];
    beat.data = script_data[line];
    beat.last = script_c[line][0];
    expected_queue.push_back(beat);
  endfunction

  // Wait until every queued beat is taken and every expected egress beat has left.
  task automatic wait_quiet();
    last_progress = cycle;
    while (ingress_queue.size() != 0 || offering || expected_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress: %0d beats waiting, %0d egress beats missing",
                       ingress_queue.size() + int'(offering), expected_queue.size()));
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  task automatic wait_accepted(input int unsigned count);
    last_progress = cycle;
    while (accepted_count < count) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) fail("ingress stopped accepting beats");
    end
  endtask

  task automatic wait_egress(input int unsigned count);
    last_progress = cycle;
    while (egress_count < count) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) fail("egress stopped");
    end
  endtask

  // Run the lines after a label up to the next label, or the whole script for an empty label. One
  // process runs every script, so that the command bodies are built once.
  string script_request = "";
  bit script_busy = 1'b0;

  initial begin
    forever begin
      wait (script_busy);
      run_script_lines(script_request);
      script_busy = 1'b0;
    end
  end

  task automatic run_script(string label);
    script_request = label;
    script_busy = 1'b1;
    wait (!script_busy);
  endtask

  task automatic run_script_lines(string label);
    int line;
    int stop;
    line = label == "" ? 0 : find_label(label) + 1;
    stop = script_tag.size();
    while (line < stop && !(label != "" && script_tag[line] == "K")) begin
      case (script_tag[line])
        "K": ;
        "W": write_window(script_a[line], script_b[line], script_data[line][31:0]);
        "C": begin
          wait_quiet();
          commit();
        end
        "D": begin
          wait_quiet();
          double_commit(script_a[line], script_data[line][31:0], script_b[line]);
        end
        "X": begin
          wait_quiet();
          commit_with_ring_reset();
        end
        "B": push_beat(line, -1);
        "E": push_expected(line);
        "N": begin
          for (int count = 0; count < script_a[line]; count++) begin
            for (int k = 1; k <= script_b[line]; k++) push_beat(line + k, -1);
          end
          line += script_b[line];
        end
        "Q": wait_quiet();
        "R": begin
          ready_percent = script_a[line];
          ready_wait = script_b[line];
        end
        "S": begin
          wait_quiet();
          poll_status(script_a[line], script_b[line], 6, "sticky status bits");
        end
        "F": push_fp64_stream(script_a[line], script_b[line], script_c[line]);
        "G": push_peer_stream(script_a[line]);
        "A": wait_accepted(accepted_count + script_a[line]);
        "O": wait_egress(egress_count + script_a[line]);
        "M": check_window_registers("window registers");
        "I": wait_synced("core table");
        "Z": core_reset_in_traffic(script_a[line]);
        "Y": begin
          ring_reset_in_traffic();
          check_window_registers("after a ring reset");
          poll_status((1 << STATUS_READY) | (1 << STATUS_IN_RESET) | (1 << STATUS_SYNCED), 1 << STATUS_READY, 8,
                      "core after a ring reset");
        end
        "U": ring_registers();
        default: fail("unknown script line");
      endcase
      line++;
    end
  endtask

  // RESETS
  // Assert the core reset between edges. Edges t and t+1 run normally, and from edge t+2 neither port
  // may transfer. The beat on offer stays until then, so that one taken at t or t+1 must be lost.
  task automatic core_reset_assert(output int unsigned t);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    t = cycle;
    stream_checks = 1'b0;
    hold_check = 1'b0;
    reset_check_from = t + 2;
    reset_check_to = 32'hFFFF_FFFF;
    while (cycle <= t + 2) @(negedge clk);
    egress_live = 1'b0;
    flush_ingress();
    expected_queue.delete();
    reset_prediction();
  endtask

  // Release the core reset between edges, optionally with a beat offered for the first edge after it.
  task automatic core_reset_release(input bit offer_first, output int unsigned u);
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    u = cycle;
    stream_checks = 1'b1;
    reset_check_to = u + CLEAR_EDGES;
    egress_live = 1'b1;
    hold_check = 1'b1;
    if (offer_first) begin
      fork
        begin
          #0.001;
          offer_now();
        end
      join_none
    end
  endtask

  // The reload transfer starts when the reset takes effect and stays open until the reset ends, so a
  // commit in the meantime must wait as commit_pending. The next queued beat is offered for the first
  // edge after the reset ends.
  task automatic core_reset_in_traffic(input bit commit_in_reset);
    int unsigned t;
    int unsigned u;
    core_reset_assert(t);
    poll_status((1 << STATUS_IN_RESET) | (1 << STATUS_READY) | (1 << STATUS_SYNCED) | (1 << STATUS_BAD_OP) |
                (1 << STATUS_MISS), 1 << STATUS_IN_RESET, 8, "STATUS during a core reset");
    if (commit_in_reset) begin
      commit_count++;
      ring_write(REG_COMMIT, 32'h0, 32'(commit_count & 16'hFFFF));
      core_range = shadow_range;
      poll_status((1 << STATUS_PENDING) | (1 << STATUS_SYNCED) | (1 << STATUS_IN_RESET),
                  (1 << STATUS_PENDING) | (1 << STATUS_IN_RESET), 1, "commit during a core reset");
    end
    check_window_registers("core in reset");
    core_reset_release(1'b1, u);
  endtask

  task automatic wait_ready();
    int unsigned start;
    start = cycle;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 3000) fail("s_axis_tready did not rise after the core reset");
    end
  endtask

  task automatic power_up();
    int unsigned u;
    clear_shadow();
    core_range = shadow_range;
    repeat (3) @(posedge ring_clk);
    #3.0 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_live = 1'b1;
    core_reset_release(1'b0, u);
    wait_ready();
    poll_status(8'h3B, 1 << STATUS_READY, 8, "STATUS after power-up");
  endtask

  // Tagged frames pass through every ring edge while the ring reset comes and goes.
  int tag_edges = 24;

  // The pin changes between edges, where the edge count is settled: t and u are the next edges.
  task automatic ring_reset_in_traffic();
    int unsigned t;
    int unsigned u;
    int unsigned tag;
    bit seen[int unsigned];
    ring_seen.delete();
    ring_seen_at.delete();
    ring_tx_edges.delete();
    @(negedge ring_clk);
    ring_tagging = 1'b1;
    repeat (5) @(negedge ring_clk);
    #1.3 ring_rst_n = 1'b0;
    t = ring_cycle;
    repeat (7) @(negedge ring_clk);
    #2.1 ring_rst_n = 1'b1;
    u = ring_cycle;
    repeat (tag_edges - 12) @(negedge ring_clk);
    ring_tagging = 1'b0;
    repeat (3) @(negedge ring_clk);
    foreach (ring_seen[i]) begin
      tag = ring_seen[i][31:0];
      if (ring_seen[i] !== frame(RING_READ, 4'd0, TAG_ADDRESS, tag) || ring_seen_at[i] != tag + 1) begin
        fail($sformatf("ring reset: frame %012h left at ring edge %0d", ring_seen[i], ring_seen_at[i]));
      end
      if (tag >= t + 2 && tag <= u + 1) begin
        fail($sformatf("ring reset: frame taken at edge %0d passed (reset edges %0d to %0d)", tag, t, u));
      end
      seen[tag] = 1'b1;
    end
    foreach (ring_tx_edges[i]) begin
      if ((ring_tx_edges[i] < t + 2 || ring_tx_edges[i] > u + 1) && !seen.exists(ring_tx_edges[i])) begin
        fail($sformatf("ring reset: frame taken at edge %0d was lost (reset edges %0d to %0d)", ring_tx_edges[i],
                       t, u));
      end
    end
    clear_shadow();
  endtask

  // WORKLOAD
  localparam int PAIRS = 512;
  localparam int PEER_FIRST = 896;

  logic [63:0] model_lanes[1024][4];

  typedef struct {
    int word;
    logic [127:0] data[4];
    bit [3:0] changed;
    int unsigned accepted_at;
    bit contended;
  } pending_t;

  pending_t pending_writes[$];
  bit latency_tracking = 1'b0;
  int unsigned worst_latency = 0;
  int unsigned matched_writes = 0;
  int unsigned logged_writes = 0;
  int measure_first = 32'h7FFF_FFFF;              // first beat of the measured FP64 passes
  int measure_beats = 0;
  int unsigned fp64_first_offer = 0;
  int unsigned fp64_last_accept = 0;
  int unsigned fp64_sweeps = 0;

  function automatic beat_t workload_beat(int index, int segment_first);
    beat_t beat;
    int pass;
    int element;
    int low;
    int high;
    int half;
    int fp64_total;
    fp64_total = fp64_passes * PAIRS;
    beat.gap = 0;
    beat.index = index;
    if (index < fp64_total) begin
      pass = index / PAIRS;
      element = 2 * (index % PAIRS);
      low = (element + 5 * pass) % value_count;
      high = (element + 1 + 5 * pass) % value_count;
      beat.user = {3'd0, 3'(element / 128), 10'(element % 128), 2'd3, 4'd0};
      beat.data = {value_bits[high], value_bits[low]};
      beat.mark = index >= segment_first + 3 ? MARK_STREAM : 0;
    end else begin
      pass = (index - fp64_total) / 256;
      element = PEER_FIRST + ((index - fp64_total) % 256) / 2;
      half = (index - fp64_total) % 2;
      low = (element + 3 * pass) % peer_count;
      beat.user = {half ? 3'd2 : 3'd1, 3'd7, 10'(element % 128), 2'd0, 4'd0};
      beat.data = {peer_lanes[low][2 * half + 1], peer_lanes[low][2 * half]};
      beat.mark = index >= segment_first + 3 ? MARK_STREAM : 0;
    end
    if (workload_trigger.exists(index)) beat.mark |= MARK_TRIGGER;
    return beat;
  endfunction

  task automatic push_fp64_stream(input int first, input int passes, input int measured);
    if (first + passes > fp64_passes) fp64_passes = first + passes;
    if (measured) begin
      measure_first = first * PAIRS;
      measure_beats = passes * PAIRS;
    end
    for (int index = first * PAIRS; index < (first + passes) * PAIRS; index++) begin
      ingress_queue.push_back(workload_beat(index, first * PAIRS));
    end
  endtask

  task automatic push_peer_stream(input int passes);
    int first;
    first = fp64_passes * PAIRS;
    for (int index = first; index < first + passes * 256; index++) ingress_queue.push_back(workload_beat(index, first));
  endtask

  function automatic void fold_element(int element);
    logic [63:0] old[4];
    logic [63:0] carry;
    for (int k = 0; k < 4; k++) old[k] = model_lanes[element][k];
    model_lanes[element][0] = {12'd0, old[0][51:0]};
    for (int k = 1; k < 4; k++) begin
      carry = {{52{old[k - 1][63]}}, old[k - 1][63:52]};
      model_lanes[element][k] = (k == 3 ? old[3] : {12'd0, old[k][51:0]}) + carry;
    end
  endfunction

  // Track the lanes of each workload beat so that its write-back can be found by address and data.
  function automatic void workload_accepted(beat_t beat, int unsigned at, int unsigned offered);
    pending_t entry;
    logic [63:0] previous[2][4];
    int element;
    int window;
    int pair;
    int op;
    int low;
    int high;
    int pass;
    op = int'(beat.user[21:19]);
    window = int'(beat.user[18:16]);
    element = 128 * window + int'(beat.user[15:6]);
    pair = element / 2;
    for (int k = 0; k < 4; k++) begin
      previous[0][k] = model_lanes[2 * pair][k];
      previous[1][k] = model_lanes[2 * pair + 1][k];
    end
    if (op == 0) begin
      pass = beat.index / PAIRS;
      low = (element + 5 * pass) % value_count;
      high = (element + 1 + 5 * pass) % value_count;
      for (int k = 0; k < 4; k++) begin
        model_lanes[element][k] += value_lanes[window][low][k];
        model_lanes[element + 1][k] += value_lanes[window][high][k];
      end
      if (beat.index == measure_first) fp64_first_offer = offered;
      if (beat.index >= measure_first) fp64_last_accept = at;
    end else begin
      for (int k = 0; k < 2; k++) begin
        model_lanes[element][2 * (op - 1) + k] += beat.data[64 * k +: 64];
      end
    end
    entry.word = pair / 2;
    entry.accepted_at = at;
    entry.contended = trigger_seen && (at == last_trigger_at + 1 || at == last_trigger_at + 2);
    for (int k = 0; k < 4; k++) begin
      entry.data[k] = {model_lanes[2 * pair + 1][k], model_lanes[2 * pair][k]};
      entry.changed[k] = entry.data[k] != {previous[1][k], previous[0][k]};
    end
    if (entry.changed != 0) pending_writes.push_back(entry);
    if (beat.mark & MARK_TRIGGER) begin
      if (op == 0 && beat.index >= measure_first) fp64_sweeps++;
      for (int e = 32 * (element / 32); e < 32 * (element / 32) + 32; e++) fold_element(e);
    end
  endfunction

  // A drain or clear empties the lanes of its window, in grant order with the beats around it.
  function automatic void workload_command(beat_t beat);
    logic [31:0] range_value;
    range_value = core_range[beat.user[18:16]];
    if (beat.user[21:19] >= 3 && beat.user[21:19] <= 5 && range_value[31]) begin
      for (int e = 32 * int'(range_value[4:0]); e < 32 * int'(range_value[4:0] + range_value[10:5]); e++) begin
        for (int k = 0; k < 4; k++) model_lanes[e][k] = '0;
      end
    end
  endfunction

  // The SRAM model logs writes at the clock edge; they are read back at the following falling edge.
  always @(negedge clk) begin
    int unsigned write_edge;
    bit found;
    write_edge = cycle - 1;
    if (write_edge >= trace_from && write_edge < trace_to) begin
      foreach (writes[i]) $display("write edge %0d word %0d data %032h %s", write_edge, writes[i].addr,
                                   writes[i].data, writes[i].instance_name);
    end
    if (latency_tracking) begin
      foreach (writes[i]) begin
        logged_writes++;
        found = 1'b0;
        for (int p = 0; p < pending_writes.size() && !found; p++) begin
          if (writes[i].addr == 8'(pending_writes[p].word)) begin
            for (int k = 0; k < 4; k++) begin
              if (pending_writes[p].changed[k] && writes[i].data == pending_writes[p].data[k]) found = 1'b1;
            end
            if (found) begin
              if (!pending_writes[p].contended && write_edge - pending_writes[p].accepted_at > worst_latency) begin
                worst_latency = write_edge - pending_writes[p].accepted_at;
              end
              matched_writes++;
              pending_writes.delete(p);
            end
          end
        end
      end
      if (pending_writes.size() != 0 && write_edge - pending_writes[0].accepted_at > 40) begin
        fail($sformatf("no write-back of word %0d with the expected data, beat accepted at edge %0d",
                       pending_writes[0].word, pending_writes[0].accepted_at));
      end
    end
    writes.delete();
  end

  task automatic test_workload();
    real ratio;
    int unsigned cycles;
    int unsigned start;
    foreach (model_lanes[e, k]) model_lanes[e][k] = '0;
    load_script("workload");
    power_up();
    latency_tracking = 1'b1;
    start = cycle;
    run_script("");
    latency_tracking = 1'b0;
    if (matched_writes == 0 || pending_writes.size() != 0) fail("write-back of the workload beats not seen");
    if (fp64_sweeps == 0) fail("no sweep predicted in the workload");
    if (stall_edges != (SWEEP_LAST - SWEEP_FIRST + 1) * fp64_sweeps) begin
      fail($sformatf("%0d sweeps on the FP64 stream predicted %0d stall edges", fp64_sweeps, stall_edges));
    end
    cycles = fp64_last_accept - fp64_first_offer + 1 - stall_edges;
    ratio = real'(measure_beats) / real'(cycles);
    $display("workload: %0d beats, %0d sweeps, %0d egress beats, %0d cycles", accepted_count, sweeps_predicted,
             egress_count, cycle - start);
    $display("FIGURE seq_beats_per_cycle %0.4f", ratio);
    $display("FIGURE wb_latency_cycles %0d", worst_latency);
  endtask

  // RING REGISTERS
  task automatic ring_registers();
    logic [47:0] frames[$];
    logic [47:0] outputs[$];
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] unlisted[$];

    // identification and ignored writes
    ring_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    ring_write(REG_ID, 32'h1234_5678, ID_VALUE);
    ring_read(REG_STATUS, status);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, status);
    unlisted = {8'h03, 8'h0F, 8'h20, 8'h21, 8'h80, 8'hFF};
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 32'hFFFF_FFFF, 32'h0);
      ring_read(unlisted[i], value);
      if (value !== 32'h0) fail($sformatf("unlisted register %02h reads %08h", unlisted[i], value));
    end

    // window registers keep only their fields
    write_window(3, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    write_window(4, 32'h1234_5678, 32'h8765_4321);
    write_window(3, 32'h8000_0421, 32'h0000_0800);
    check_window_registers("window registers");

    // frames for other nodes, replies and unknown commands
    frames = {frame(RING_READ, 4'd1, REG_ID, 32'hDEAD_BEEF), frame(RING_WRITE, 4'd2, 8'h18, 32'h8000_0021),
              frame(RING_REPLY, 4'd0, 8'h10, 32'h1111_2222), frame(RING_REPLY, 4'd7, REG_COMMIT, 32'h3),
              frame(4'h0, 4'd0, REG_ID, 32'h5), frame(4'h4, 4'd0, 8'h10, 32'h6), frame(4'hF, 4'd3, 8'h11, 32'h7),
              frame(RING_WRITE, 4'd15, 8'h12, 32'h8000_0001)};
    outputs = {frame(RING_READ, 4'd0, REG_ID, 32'hDEAD_BEEF), frame(RING_WRITE, 4'd1, 8'h18, 32'h8000_0021),
               frame(RING_REPLY, 4'd0, 8'h10, 32'h1111_2222), frame(RING_REPLY, 4'd7, REG_COMMIT, 32'h3),
               frame(4'h0, 4'd0, REG_ID, 32'h5), frame(4'h4, 4'd0, 8'h10, 32'h6), frame(4'hF, 4'd3, 8'h11, 32'h7),
               frame(RING_WRITE, 4'd14, 8'h12, 32'h8000_0001)};
    ring_expect(frames, outputs, "frames passing the node");
    check_window_registers("after passing frames");

    // a read through two nodes: the first passes it on, the second answers
    frames = {frame(RING_READ, 4'd1, 8'h16, 32'h0)};
    outputs = {frame(RING_READ, 4'd0, 8'h16, 32'h0)};
    ring_expect(frames, outputs, "read for the next node");
    frames = outputs;
    outputs = {frame(RING_REPLY, 4'd0, 8'h16, shadow_range[3])};
    ring_expect(frames, outputs, "read fed back as the next node");
    frames = {frame(RING_REPLY, 4'd0, 8'h16, 32'h0)};
    ring_expect(frames, frames, "reply forwarded unchanged");

    // back-to-back accesses answer on consecutive edges
    frames = {frame(RING_WRITE, 4'd0, 8'h1E, 32'h8000_0044), frame(RING_READ, 4'd0, 8'h1E, 32'h0),
              frame(RING_READ, 4'd0, REG_ID, 32'h0), frame(RING_WRITE, 4'd0, 8'h1F, 32'hFFFF_F001)};
    outputs = {frame(RING_REPLY, 4'd0, 8'h1E, 32'h8000_0044), frame(RING_REPLY, 4'd0, 8'h1E, 32'h8000_0044),
               frame(RING_REPLY, 4'd0, REG_ID, ID_VALUE), frame(RING_REPLY, 4'd0, 8'h1F, 32'h0000_0001)};
    ring_expect(frames, outputs, "back-to-back accesses");
    shadow_range[7] = 32'h8000_0044;
    shadow_exp[7] = 32'h1;
    write_window(7, 32'h0, 32'h0);
    write_window(3, 32'h0, 32'h0);
    write_window(4, 32'h0, 32'h0);
  endtask

  // RING RESET AFTER THE RELOAD COPY
  // Each trial commits window 0, resets the core and pulls ring_rst_n low for one ring cycle, so that
  // the synchronized ring reset acts at a single ring edge shortly after the core's reload copy. The
  // reload request is up before rst_n rises, so the copy comes at the third clk edge after the rise,
  // and both pins are placed from the port timing alone.
  real copy_ring_periods_ns[3] = '{10.0, 33.6, 182.0};
  int copy_trials[3] = '{6, 6, 3};               // ring edge offsets per ring period
  int unsigned copy_runs = 0;
  int unsigned copy_misses = 0;
  string copy_first_miss = "";

  task automatic set_ring_period(input real period);
    ring_half_period_ns = period / 2.0;
    repeat (2) @(posedge ring_clk);
  endtask

  // The ring reset acts at the fourth ring edge after start. The core copy lands on the last clk edge
  // at least offset_ns before it, three edges after the one that core_reset_release waits for.
  task automatic resets_around_copy(input real offset_ns, output real copy_ns, output real ring_edge_ns);
    real ring_period;
    real clk_period;
    real start;
    int unsigned t;
    int unsigned u;
    ring_period = 2.0 * ring_half_period_ns;
    core_reset_assert(t);
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    start = $realtime;
    @(posedge clk);
    clk_period = $realtime - start;

    @(posedge ring_clk);
    ring_edge_ns = $realtime + 4.0 * ring_period;
    fork
      begin
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        while ($realtime + 5.0 * clk_period <= ring_edge_ns - offset_ns) @(posedge clk);
        core_reset_release(1'b0, u);
        while (cycle != u + 2) @(negedge clk);
        @(posedge clk);
        copy_ns = $realtime;
      end
    join
  endtask

  task automatic ring_reset_copy_trial(input real offset_ns, input bit check_registers);
    real copy_ns;
    real ring_edge_ns;
    real ring_period;
    logic [31:0] status;
    int unsigned expected;
    int unsigned missing;
    int unsigned start;
    string what;

    // committed table, then both resets
    run_script("config");
    resets_around_copy(offset_ns, copy_ns, ring_edge_ns);
    clear_shadow();
    ring_period = 2.0 * ring_half_period_ns;
    what = $sformatf("ring %0.1f ns, ring reset %0.1f clk periods after the reload copy", ring_period,
                     (ring_edge_ns - copy_ns) / period_ns);
    if (ring_edge_ns < copy_ns || ring_edge_ns - copy_ns >= ring_period) begin
      fail({what, ": ring reset placed outside the first ring cycle after the copy"});
    end

    // traffic on the copied table
    wait_ready();
    repeat (8) @(posedge ring_clk);
    run_script("traffic");
    expected = expected_queue.size();
    start = cycle;
    while ((ingress_queue.size() != 0 || offering || expected_queue.size() != 0) && cycle - start < 1000) begin
      @(posedge clk);
    end
    missing = expected_queue.size();
    expected_queue.delete();

    // status and registers over the ring
    ring_read(REG_STATUS, status);
    if (check_registers) check_window_registers("after a ring reset behind the reload copy");
    $display("ring_reset_copy: %s: STATUS %02h, %0d of %0d drain beats", what, status, expected - missing, expected);
    copy_runs++;
    if (missing != 0 || status !== 32'h0000_0002) begin
      if (copy_misses == 0) begin
        copy_first_miss = $sformatf("%s: STATUS %02h, expected 02, %0d of %0d drain beats missing", what, status,
                                    missing, expected);
      end
      copy_misses++;
    end
  endtask

  task automatic test_ring_reset_copy();
    real offset_ns;
    load_script("ring_reset_copy");
    power_up();
    foreach (copy_ring_periods_ns[p]) begin
      set_ring_period(copy_ring_periods_ns[p]);
      for (int trial = 0; trial < copy_trials[p]; trial++) begin
        offset_ns = trial * (copy_ring_periods_ns[p] - 1.5 * period_ns) / (copy_trials[p] - 1);
        ring_reset_copy_trial(offset_ns, p == 0 && trial == 0);
      end
    end
    if (copy_misses != 0) begin
      fail($sformatf("%0d of %0d ring resets behind the reload copy lost the table; first at %s", copy_misses,
                     copy_runs, copy_first_miss));
    end

    // the next commit brings synced back
    set_ring_period(10.0);
    run_script("config");
    run_script("traffic");
  endtask

  // DRAIN RATE
  // An FP64 drain of the whole store must send its 512 beats one a cycle. The bound leaves 8 edges for
  // the first drain reads, which the writes of up to four updates still in flight can each hold once.
  // The command sections that follow are judged by the stall check of the beats behind them.
  localparam int DRAIN_SLACK = 8;

  bit rate_live = 1'b0;
  int unsigned rate_beats = 0;
  int unsigned rate_first = 0;
  int unsigned rate_last = 0;
  int unsigned rate_accepts[$];

  always @(posedge clk) begin
    if (rate_live && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (rate_beats == 0) rate_first = cycle;
      rate_last = cycle;
      rate_beats++;
    end
    if (rate_live && s_axis_tvalid && s_axis_tready === 1'b1) rate_accepts.push_back(cycle);
  end

  task automatic test_drain_rate();
    int unsigned drains;
    int unsigned misses;
    int unsigned span;
    int unsigned accept_span;
    int unsigned commands;
    string first_miss;
    drains = 0;
    misses = 0;
    commands = 0;
    first_miss = "";
    load_script("drain_rate");
    power_up();
    run_script("config");
    wait_quiet();

    foreach (script_tag[i]) begin
      if (script_tag[i] != "K" || script_name[i] == "config") continue;

      // a command behind two others
      if (script_name[i].substr(0, 6) == "command") begin
        run_script(script_name[i]);
        wait_quiet();
        commands++;
        continue;
      end

      rate_beats = 0;
      rate_accepts.delete();
      rate_live = 1'b1;
      run_script(script_name[i]);
      wait_quiet();
      rate_live = 1'b0;

      // beats and edges of this drain
      span = rate_last - rate_first + 1;
      accept_span = rate_accepts[rate_accepts.size() - 1] - rate_accepts[0] + 1;
      $display("drain_rate: %s: update beats %0d, accepted with the drain over %0d edges, %0d beats in %0d edges",
               script_name[i], rate_accepts.size() - 1, accept_span, rate_beats, span);
      if (rate_beats != PAIRS) fail($sformatf("%s: %0d egress beats, expected %0d", script_name[i], rate_beats, PAIRS));
      if (drains == 0 && accept_span != rate_accepts.size()) begin
        fail($sformatf("%s: beats not accepted on consecutive edges", script_name[i]));
      end
      if (span > PAIRS + DRAIN_SLACK) begin
        if (misses == 0) first_miss = $sformatf("%s, %0d beats in %0d edges", script_name[i], rate_beats, span);
        misses++;
      end
      drains++;
    end
    if (misses != 0) begin
      fail($sformatf("%0d of %0d FP64 drains took more than %0d edges for %0d beats; first %s", misses, drains,
                     PAIRS + DRAIN_SLACK, PAIRS, first_miss));
    end
    $display("drain_rate: %0d commands behind two others, %0d stream beats checked behind them", commands,
             stream_beats);
    if (commands == 0 || stream_beats == 0) fail("no command section checked");
  endtask

  // FRAGMENTS
  // The labels whose names begin with "fragment" are sent back to back. A fragment that begins on the
  // pair where the one before it ended loses two edges at the junction. At any other junction the banks
  // still alternate here, as within one fragment, so no edge is lost, and one that breaks the alternation
  // may lose one.
  localparam int JUNCTION_LOSS = 2;

  int fragment_beats[$];
  int shared_junctions = 0;
  int other_junctions = 0;

  function automatic int beat_pair(int line);
    logic [31:0] range_value;
    range_value = core_range[script_a[line][18:16]];
    return (32 * int'(range_value[4:0]) + int'(script_a[line][15:6])) / 2;
  endfunction

  task automatic send_fragments();
    int beats;
    int first_pair;
    int last_pair;
    fragment_beats.delete();
    shared_junctions = 0;
    other_junctions = 0;
    last_pair = -1;
    rate_accepts.delete();
    rate_live = 1'b1;

    foreach (script_tag[i]) begin
      if (script_tag[i] != "K" || script_name[i].substr(0, 7) != "fragment") continue;

      // pairs at each end and the edges the junction may lose
      beats = 0;
      for (int line = i + 1; line < script_tag.size() && script_tag[line] != "K"; line++) begin
        if (script_tag[line] != "B") continue;
        if (beats == 0) first_pair = beat_pair(line);
        if (beats == 0 && last_pair == first_pair) shared_junctions++;
        else if (beats == 0 && last_pair >= 0 && last_pair % 2 == first_pair % 2) other_junctions++;
        last_pair = beat_pair(line);
        beats++;
      end
      fragment_beats.push_back(beats);

      run_script(script_name[i]);
    end
    wait_quiet();
    rate_live = 1'b0;
  endtask

  task automatic check_fragment_rate();
    int unsigned beats;
    int unsigned edges;
    int unsigned limit;
    beats = rate_accepts.size();
    if (beats == 0 || beats != fragment_beats.sum()) begin
      fail($sformatf("%0d fragment beats accepted, expected %0d", beats, fragment_beats.sum()));
      return;
    end
    edges = rate_accepts[beats - 1] - rate_accepts[0] + 1;
    limit = beats + JUNCTION_LOSS * shared_junctions + other_junctions;
    $display("%s: %0d fragments, %0d junctions on a shared pair, %0d beats in %0d edges, %0.4f beats per cycle",
             test_name, fragment_beats.size(), shared_junctions, beats, edges, real'(beats) / real'(edges));
    if (edges > limit) begin
      fail($sformatf("%0d fragment beats took %0d edges, expected at most %0d", beats, edges, limit));
    end
  endtask

  // Junction sections are label pairs NAME_a and NAME_b, sent back to back after an idle gap. B starts
  // on another pair than the one where A ended, or behind peer halves when NAME begins with "peer".
  // A held beat shows at the acceptance of the beat two behind it, once the slice is full, so the
  // loss is bounded per beat from B's first acceptance and not edge by edge.
  localparam int OTHER_JUNCTION_LOSS = 1;
  localparam int PEER_JUNCTION_LOSS = 3;

  function automatic int label_beats(int label_line);
    int beats;
    beats = 0;
    for (int line = label_line + 1; line < script_tag.size() && script_tag[line] != "K"; line++) begin
      if (script_tag[line] == "B") beats++;
    end
    return beats;
  endfunction

  task automatic send_junction(string name);
    int beats_a;
    int beats_b;
    int bound;
    int loss;
    int unsigned first_b;
    beats_a = label_beats(find_label({name, "_a"}));
    beats_b = label_beats(find_label({name, "_b"}));
    bound = name.substr(0, 3) == "peer" ? PEER_JUNCTION_LOSS : OTHER_JUNCTION_LOSS;

    // both fragments with no gap
    rate_accepts.delete();
    rate_live = 1'b1;
    run_script({name, "_a"});
    run_script({name, "_b"});
    wait_quiet();
    rate_live = 1'b0;
    if (rate_accepts.size() != beats_a + beats_b) begin
      fail($sformatf("%s: %0d beats accepted, expected %0d", name, rate_accepts.size(), beats_a + beats_b));
      return;
    end

    // B's beats against one a cycle from its first
    first_b = rate_accepts[beats_a];
    for (int i = 1; i < beats_b; i++) begin
      if (rate_accepts[beats_a + i] > first_b + i + bound) begin
        fail($sformatf("%s: beat %0d of B accepted %0d edges after B's first, expected at most %0d", name, i,
                       rate_accepts[beats_a + i] - first_b, i + bound));
        return;
      end
    end

    // edges lost over both fragments
    loss = rate_accepts[beats_a + beats_b - 1] - rate_accepts[0] + 1 - (beats_a + beats_b);
    $display("%s: %s, %0d + %0d beats, lost edges %0d", test_name, name, beats_a, beats_b, loss);
    if (loss > bound) fail($sformatf("%s: lost edges %0d at the junction, expected at most %0d", name, loss, bound));
  endtask

  // Fragment A ends with the low half of a pair and B begins with its high half, which is forwarded
  // from A's last beat and cannot be held. B's second beat meets the write of the pair two before it in
  // its bank, and waits two edges because B's first beat was granted on the other bank at the edge
  // before. The slice still takes B's third beat, so every later beat is accepted two edges late.
  task automatic test_junction();
    int held_from;
    int expected;
    int sections;
    string name;
    load_script("junction");
    power_up();
    run_script("config");
    send_fragments();
    check_fragment_rate();

    // acceptance edges from A's first beat
    held_from = fragment_beats[0] + 3;
    foreach (rate_accepts[i]) begin
      expected = i < held_from ? i : i + JUNCTION_LOSS;
      if (rate_accepts[i] - rate_accepts[0] != expected) begin
        fail($sformatf("fragment beat %0d accepted %0d edges after the first, expected %0d", i,
                       rate_accepts[i] - rate_accepts[0], expected));
        break;
      end
    end

    run_script("drain");
    wait_quiet();

    // junction sections, and the drain after each group
    sections = 0;
    foreach (script_tag[i]) begin
      if (script_tag[i] != "K") continue;
      name = script_name[i];
      if (name.len() < 3 || name.substr(0, 7) == "fragment") continue;
      if (name.substr(name.len() - 2, name.len() - 1) == "_a") begin
        send_junction(name.substr(0, name.len() - 3));
        sections++;
      end else if (name.substr(name.len() - 6, name.len() - 1) == "_drain") begin
        run_script(name);
        wait_quiet();
      end
    end
    if (sections == 0) fail("no junction section in the case file");
  endtask

  task automatic test_fragments();
    load_script("fragments");
    power_up();
    run_script("config");
    send_fragments();
    check_fragment_rate();
    run_script("drain");
  endtask

  // TEST LIST
  // Tests named in one +test list run in turn. Between two tests both domains are reset and the bench
  // returns to its state at time 0, so that each test runs as it would alone.
  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_list.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic restart_bench();
    int unsigned t;

    // both domains into reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_live = 1'b0;
    ring_tagging = 1'b0;
    ring_tx.delete();
    core_reset_assert(t);
    ring_half_period_ns = 5.0;
    repeat (2) @(posedge ring_clk);

    // ingress, egress and prediction
    accepted_count = 0;
    last_trigger_at = 0;
    trigger_seen = 1'b0;
    stream_beats = 0;
    sweeps_predicted = 0;
    stall_edges = 0;
    egress_count = 0;
    ready_percent = 100;
    ready_wait = 0;

    // scripts and workload tables
    script_tag.delete();
    script_a.delete();
    script_b.delete();
    script_c.delete();
    script_data.delete();
    script_name.delete();
    value_count = 0;
    peer_count = 0;
    workload_trigger.delete();
    fp64_passes = 0;
    foreach (model_lanes[e, k]) model_lanes[e][k] = '0;
    pending_writes.delete();
    latency_tracking = 1'b0;
    worst_latency = 0;
    matched_writes = 0;
    logged_writes = 0;
    measure_first = 32'h7FFF_FFFF;
    measure_beats = 0;
    fp64_first_offer = 0;
    fp64_last_accept = 0;
    fp64_sweeps = 0;

    // ring reset, drain rate and fragment tests
    copy_runs = 0;
    copy_misses = 0;
    copy_first_miss = "";
    rate_live = 1'b0;
    rate_beats = 0;
    rate_first = 0;
    rate_last = 0;
    rate_accepts.delete();
    fragment_beats.delete();
    shared_junctions = 0;
    other_junctions = 0;
  endtask

  task automatic run_test();
    int unsigned start;
    start = cycle;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    void'(next_random());
    deadline_ns = $realtime + (test_name == "workload" ? 120000.0 : 60000.0);
    if (test_name == "ring_reset_copy") deadline_ns = $realtime + 200000.0;

    case (test_name)
      "workload": test_workload();
      "ring_reset_copy": test_ring_reset_copy();
      "drain_rate": test_drain_rate();
      "junction": test_junction();
      "fragments": test_fragments();
      "bypass", "peer", "specials", "sweep", "backpressure", "core_reset", "ring_reset", "ring", "hazards", "random": begin
        load_script(test_name);
        power_up();
        run_script("");
      end
      default: fail("unknown test");
    endcase

    // end of test
    wait_quiet();
    if (m_axis_tvalid !== 1'b0) fail("egress still valid at the end");
    if (pending_writes.size() != 0) fail("write-backs still pending at the end");
    $display("%s: %0d beats, %0d egress beats, %0d stream beats, %0d sweeps, %0d cycles", test_name,
             accepted_count, egress_count, stream_beats, sweeps_predicted, cycle - start);

    // A failure found at the end is printed by the failure process, which also ends the run.
    if (failed) wait (!failed);
    $display("TEST PASS %s", test_name);
  endtask

  // MAIN
  initial begin
    string list;
    list = test_name;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    split_tests(list);
    foreach (test_list[i]) begin
      test_index = i;
      test_name = test_list[i];
      if (i != 0) restart_bench();
      run_test();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
