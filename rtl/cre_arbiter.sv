// Bank arbiter: grant slots, hazards and bypass selects, sweeps, drains and the start-up clear.
module cre_arbiter
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // INGRESS HEAD
  input  logic                      head_valid,
  input  logic                      head_update,
  input  logic                      head_peer,
  input  logic                      head_command,
  input  logic                      head_drain_fp64,
  input  logic                      head_drain_peer,
  input  logic                      head_miss,
  input  logic                      head_reserved,
  input  logic [ELEMENT_BITS-2:0]   head_pair,
  input  logic [GRANULE_BITS-1:0]   head_first_granule,
  input  logic [GRANULE_BITS-1:0]   head_last_granule,
  input  logic [WINDOW_ID_BITS-1:0] head_window,
  input  logic [EXP_BITS-1:0]       head_base_exp,
  output logic                      pop,

  // CORE STATE
  input  logic                      table_loaded,
  output logic                      running,
  output logic                      bad_op,
  output logic                      window_miss,

  // BANK PORTS
  output logic                      bank_a_enable,
  output logic                      bank_a_write,
  output logic [WORD_ADDR_BITS-1:0] bank_a_address,
  output logic                      bank_b_enable,
  output logic                      bank_b_write,
  output logic [WORD_ADDR_BITS-1:0] bank_b_address,
  output logic                      write_zero,

  // READ CAPTURE
  output logic                      read_capture,
  output logic                      read_bank,
  output logic [WORD_ADDR_BITS-1:0] read_address,

  // OPERAND SELECT, ONE CYCLE AHEAD
  output logic                      select_sum_next,
  output logic                      select_history_1_next,
  output logic                      select_history_2_next,
  output logic                      select_read_next,
  output logic                      fold_next,

  // RESULT LOADS
  output logic                      history_1_load,
  output logic                      history_2_load,
  output logic                      drain_load,

  // DRAIN WORD, VALID WITH DRAIN_LOAD
  output logic                      drain_fp64,
  output logic                      drain_peer,
  output logic                      drain_last,
  output logic [WINDOW_ID_BITS-1:0] drain_window,
  output logic [ELEMENT_BITS-1:0]   drain_offset,
  output logic [EXP_BITS-1:0]       drain_base_exp,

  // EGRESS CREDITS
  input  logic                      credit_return
);

  localparam int PAIR_BITS = ELEMENT_BITS - 1;
  localparam int SLOT_BITS = $clog2(SWEEP_WORDS);
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int PEER_BEATS = 4;
  localparam int GRANULE_PAIR_BITS = PAIR_BITS - GRANULE_BITS;

  // A peer word is sent from the drain registers over four cycles, so the next
  // drain word waits that long. An FP64 word reaches the egress FIFO four cycles
  // later than a peer word, so a peer word waits that much longer behind one.
  localparam logic [2:0] PEER_WAIT = 3'(PEER_BEATS - 1);
  localparam logic [2:0] FP64_WAIT = 3'(NORMALIZE_LATENCY);

  typedef struct packed {
    logic write;                            // writes its word back
    logic read;                             // reads the macro
    logic fold;
    logic zero;                             // writes zeros and clear flags
    logic drain_fp64;
    logic drain_peer;
    logic last;
    logic bank;
    logic [WORD_ADDR_BITS-1:0] word;
    logic [WINDOW_ID_BITS-1:0] window;
    logic [EXP_BITS-1:0] base_exp;
    logic [PAIR_BITS-1:0] offset;           // pair offset within the window
  } op_t;

  // START-UP CLEAR
  logic initializing;
  logic [WORD_ADDR_BITS-1:0] init_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
      init_word <= '0;
      running <= 1'b0;
    end else begin
      if (initializing) begin
        init_word <= init_word + 1'b1;
        if (init_word == '1) begin
          initializing <= 1'b0;
        end
      end
      if (~initializing & table_loaded) begin
        running <= 1'b1;
      end
    end
  end

  // SWEEP AND COMMAND STATE
  logic sweep_active;
  logic [GRANULE_BITS-1:0] sweep_granule;
  logic [SLOT_BITS-1:0] sweep_slot;
  logic sweep_first_bank;

  logic command_active;
  logic held_fp64;
  logic held_peer;
  logic [WINDOW_ID_BITS-1:0] held_window;
  logic [EXP_BITS-1:0] held_base_exp;
  logic [PAIR_BITS-1:0] held_pair;
  logic [PAIR_BITS-1:0] held_offset;
  logic [GRANULE_BITS-1:0] held_last_granule;

  // COMMAND SLOT
  // A drain or clear at the head takes its first word in the slot that grants it.
  logic command_fp64;
  logic command_peer;
  logic command_read;
  logic [PAIR_BITS-1:0] command_pair;
  logic [PAIR_BITS-1:0] command_offset;
  logic command_last;

  logic [PAIR_BITS-1:0] start_pair;

  assign start_pair = {head_first_granule, GRANULE_PAIR_BITS'(0)};
  assign command_fp64 = command_active ? held_fp64 : head_drain_fp64;
  assign command_peer = command_active ? held_peer : head_drain_peer;
  assign command_read = command_fp64 | command_peer;
  assign command_pair = command_active ? held_pair : start_pair;
  assign command_offset = command_active ? held_offset : '0;
  assign command_last = command_active & (held_pair == {held_last_granule, {GRANULE_PAIR_BITS{1'b1}}});

  // SWEEP SLOT
  logic sweep_bank;
  logic [WORD_ADDR_BITS-1:0] sweep_word;

  assign sweep_bank = sweep_first_bank ^ sweep_slot[0];
  assign sweep_word = {sweep_granule, sweep_slot[SLOT_BITS-1:1]};

  // CANDIDATE
  logic head_turn;
  logic command_turn;
  op_t candidate;

  assign head_turn = running & head_valid & ~sweep_active & ~command_active;
  assign command_turn = command_active | (head_turn & head_command);

  always_comb begin
    candidate = '0;
    if (sweep_active) begin
      candidate.write = 1'b1;
      candidate.read = 1'b1;
      candidate.fold = 1'b1;
      candidate.bank = sweep_bank;
      candidate.word = sweep_word;
    end else if (command_turn) begin
      candidate.write = 1'b1;
      candidate.read = command_read;
      candidate.fold = command_read;
      candidate.zero = 1'b1;
      candidate.drain_fp64 = command_fp64;
      candidate.drain_peer = command_peer;
      candidate.last = command_last;
      candidate.bank = command_pair[0];
      candidate.word = command_pair[PAIR_BITS-1:1];
      candidate.window = command_active ? held_window : head_window;
      candidate.base_exp = command_active ? held_base_exp : head_base_exp;
      candidate.offset = command_offset;
    end else if (head_turn) begin
      candidate.write = head_update;
      candidate.read = head_update;
      candidate.bank = head_pair[0];
      candidate.word = head_pair[PAIR_BITS-1:1];
    end
  end

  // PIPELINE STAGES
  // An operation passes issue (the macro samples its read), read (the data
  // arrives), add, sum (the result is written back) and history, one a cycle.
  op_t issue_op;
  op_t read_op;
  op_t add_op;
  op_t sum_op;
  logic history_write;

  // GRANT
  // Each source is checked against the pipeline on its own, from registers,
  // and the grant only picks among the answers. A running sweep or command
  // updates its own state from its own answer.
  logic sweep_forward;
  logic held_forward;
  logic start_forward;
  logic head_forward;
  logic sweep_blocked;
  logic held_blocked;
  logic start_blocked;
  logic sweep_retry;                                // sweep slot held by a bank last cycle
  logic command_retry;                              // drain slot held by a bank last cycle
  logic head_retry;                                 // update held by a bank last cycle, behind the other bank
  logic sweep_go;
  logic held_go;
  logic start_go;
  logic head_go;
  logic skip_read;
  logic read_needed;
  logic grant;
  logic head_grant;
  logic command_start;
  logic [CREDIT_BITS-1:0] credits;
  logic [2:0] peer_wait;
  logic [2:0] fp64_wait;

  function automatic logic same_word(input logic write, input logic bank, input logic [WORD_ADDR_BITS-1:0] word,
                                     input logic other_bank, input logic [WORD_ADDR_BITS-1:0] other_word);
    return write & (bank == other_bank) & (word == other_word);
  endfunction

  // A word written at distance 1 to 3 comes from the bypass, so its read is skipped.
  function automatic logic forwarded(input logic [PAIR_BITS-1:0] pair);
    return same_word(issue_op.write, issue_op.bank, issue_op.word, pair[0], pair[PAIR_BITS-1:1])
         | same_word(read_op.write, read_op.bank, read_op.word, pair[0], pair[PAIR_BITS-1:1])
         | same_word(add_op.write, add_op.bank, add_op.word, pair[0], pair[PAIR_BITS-1:1]);
  endfunction

  // Otherwise a read of the bank that the add stage writes next cycle must wait.
  function automatic logic bank_busy(input logic bank);
    return add_op.write & (add_op.bank == bank);
  endfunction

  // A drain word is read only with room in the egress FIFO for all its beats.
  function automatic logic credit_ok(input logic fp64, input logic peer);
    return (~fp64 | ((credits != '0) & (peer_wait == '0)))
         & (~peer | ((credits >= CREDIT_BITS'(PEER_BEATS)) & (peer_wait == '0) & (fp64_wait == '0)));
  endfunction

  // One process, so that every simulator follows the state the functions read.
  always_comb begin
    sweep_forward = forwarded({sweep_word, sweep_bank});
    held_forward = forwarded(held_pair);
    start_forward = forwarded(start_pair);
    head_forward = forwarded(head_pair);

    sweep_blocked = ~sweep_forward & bank_busy(sweep_bank);
    held_blocked = (held_fp64 | held_peer) & ~held_forward & bank_busy(held_pair[0]);
    start_blocked = (head_drain_fp64 | head_drain_peer) & ~start_forward & bank_busy(start_pair[0]);

    sweep_go = ~sweep_blocked & ~sweep_retry;
    held_go = ~held_blocked & ~command_retry & credit_ok(held_fp64, held_peer);
    start_go = ~start_blocked & ~command_retry & credit_ok(head_drain_fp64, head_drain_peer);
    head_go = ~head_update | head_forward | ~bank_busy(head_pair[0]) & ~head_retry;
  end

  // A sweep or drain slot that a bank holds waits one more cycle. Granted one
  // cycle late, it would leave the next slot to meet the write of the slot
  // before it on the same bank, and every later slot would then be held once.
  // An update that a bank holds waits one more cycle when the operation granted
  // in the cycle before writes the other bank: granted one cycle late, the
  // next update on that other bank would meet its write, and the stream would
  // go on at one grant every other cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_retry <= 1'b0;
      command_retry <= 1'b0;
      head_retry <= 1'b0;
    end else begin
      sweep_retry <= sweep_active & sweep_blocked & ~sweep_retry;
      command_retry <= ~sweep_active & (command_active ? held_blocked : head_turn & head_command & start_blocked)
                     & ~command_retry;
      head_retry <= head_turn & ~head_command & head_update & ~head_forward & bank_busy(head_pair[0])
                  & issue_op.write & (issue_op.bank != head_pair[0]) & ~head_retry;
    end
  end

  assign head_grant = head_turn & (head_command ? start_go : head_go);
  assign command_start = head_grant & head_command;
  assign grant = sweep_active ? sweep_go : (command_active ? held_go : head_grant);
  assign pop = head_grant;

  assign skip_read = sweep_active ? sweep_forward
                   : (command_active ? held_forward : (head_command ? start_forward : head_forward));
  assign read_needed = candidate.read & ~skip_read;

  op_t granted;

  always_comb begin
    granted = candidate;
    granted.write = grant & candidate.write;
    granted.read = grant & read_needed;
    granted.drain_fp64 = grant & candidate.drain_fp64;
    granted.drain_peer = grant & candidate.drain_peer;
  end

  always_ff @(posedge clk) begin
    issue_op <= granted;
    read_op <= issue_op;
    add_op <= read_op;
    sum_op <= add_op;
    history_write <= sum_op.write;
    if (rst) begin
      issue_op.write <= 1'b0;
      issue_op.read <= 1'b0;
      issue_op.drain_fp64 <= 1'b0;
      issue_op.drain_peer <= 1'b0;
      read_op.write <= 1'b0;
      read_op.read <= 1'b0;
      read_op.drain_fp64 <= 1'b0;
      read_op.drain_peer <= 1'b0;
      add_op.write <= 1'b0;
      add_op.drain_fp64 <= 1'b0;
      add_op.drain_peer <= 1'b0;
      sum_op.write <= 1'b0;
      sum_op.drain_fp64 <= 1'b0;
      sum_op.drain_peer <= 1'b0;
      history_write <= 1'b0;
    end
  end

  // BANK PORTS
  // The add stage writes one cycle after these registers load, when the macro
  // also samples the read of the operation granted now.
  logic write_a;
  logic write_b;
  logic read_a;
  logic read_b;

  assign write_a = add_op.write & ~add_op.bank;
  assign write_b = add_op.write & add_op.bank;
  assign read_a = grant & read_needed & ~candidate.bank;
  assign read_b = grant & read_needed & candidate.bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_a_enable <= 1'b0;
      bank_a_write <= 1'b0;
      bank_b_enable <= 1'b0;
      bank_b_write <= 1'b0;
    end else begin
      bank_a_enable <= initializing | write_a | read_a;
      bank_a_write <= initializing | write_a;
      bank_b_enable <= initializing | write_b | read_b;
      bank_b_write <= initializing | write_b;
    end
    bank_a_address <= initializing ? init_word : (write_a ? add_op.word : candidate.word);
    bank_b_address <= initializing ? init_word : (write_b ? add_op.word : candidate.word);
    write_zero <= initializing | add_op.zero;
  end

  // READ CAPTURE AND BYPASS SELECTS
  // The issue stage is compared with the three stages ahead of it, one cycle
  // before the read stage needs the answer, and the selects are registered so
  // that they reach the adders from flops. A zero-writing operation forwards
  // nothing. The flags store has its own read address, which moves only with
  // a read, to keep its wide multiplexer off the stage registers.
  logic ahead_1;
  logic ahead_2;
  logic ahead_3;

  assign ahead_1 = same_word(read_op.write, read_op.bank, read_op.word, issue_op.bank, issue_op.word);
  assign ahead_2 = same_word(add_op.write, add_op.bank, add_op.word, issue_op.bank, issue_op.word);
  assign ahead_3 = same_word(sum_op.write, sum_op.bank, sum_op.word, issue_op.bank, issue_op.word);

  always_ff @(posedge clk) begin
    if (rst) begin
      select_sum_next <= 1'b0;
      select_history_1_next <= 1'b0;
      select_history_2_next <= 1'b0;
    end else begin
      select_sum_next <= issue_op.write & ahead_1 & ~read_op.zero;
      select_history_1_next <= issue_op.write & ~ahead_1 & ahead_2 & ~add_op.zero;
      select_history_2_next <= issue_op.write & ~ahead_1 & ~ahead_2 & ahead_3 & ~sum_op.zero;
    end
    if (issue_op.read) begin
      read_bank <= issue_op.bank;
      read_address <= issue_op.word;
    end
  end

  assign read_capture = read_op.read;
  assign select_read_next = read_op.read;
  assign fold_next = read_op.fold;

  // RESULT LOADS AND DRAIN WORD
  assign history_1_load = sum_op.write;
  assign history_2_load = history_write;
  assign drain_load = sum_op.drain_fp64 | sum_op.drain_peer;
  assign drain_fp64 = sum_op.drain_fp64;
  assign drain_peer = sum_op.drain_peer;
  assign drain_last = sum_op.last;
  assign drain_window = sum_op.window;
  assign drain_offset = {sum_op.offset, 1'b0};
  assign drain_base_exp = sum_op.base_exp;

  // GRANULE COUNTERS
  // A granted beat is added to its counter one cycle later, so the grant only
  // registers its granule. Each counter keeps registered flags of how close
  // it is to the threshold (near bit k: at least the threshold less 1 + k),
  // and the trigger picks the flag for the weight of the beat at the head plus
  // that of a beat still pending on the same granule.
  logic [GRANULE_BITS-1:0] head_granule;
  logic update_grant;
  logic trigger;
  logic counter_clear;
  logic counted_valid;                              // beat granted last cycle
  logic [GRANULE_BITS-1:0] counted_index;
  logic counted_peer;
  logic counted_trigger;
  logic [GRANULES-1:0] counted_granule;
  logic [GRANULES-1:0][3:0] near;
  logic [3:0] head_near;
  logic pending;
  logic [1:0] near_index;

  assign head_granule = head_pair[PAIR_BITS-1 -: GRANULE_BITS];
  assign update_grant = head_grant & head_update;
  assign counted_granule = {GRANULES{counted_valid}} & (GRANULES'(1) << counted_index);

  assign head_near = near[head_granule];
  assign pending = counted_valid & (counted_index == head_granule);
  assign near_index = 2'(head_peer) + (pending ? (counted_peer ? 2'd2 : 2'd1) : 2'd0);
  assign trigger = update_grant & head_near[near_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= update_grant;
    end
    counted_index <= head_granule;
    counted_peer <= head_peer;
    counted_trigger <= trigger;
  end

  // The counters of a drained window clear one cycle after its command is
  // granted, when held_pair still points into the first granule. No beat can
  // be granted in between, because the command runs.
  logic [GRANULES-1:0] drained_granules;

  assign drained_granules = ({GRANULES{1'b1}} << held_pair[PAIR_BITS-1 -: GRANULE_BITS])
                          & ({GRANULES{1'b1}} >> ~held_last_granule);

  for (genvar g = 0; g < GRANULES; g++) begin : gen_granule
    logic [GRANULE_COUNT_BITS-1:0] beat_count;
    logic [GRANULE_COUNT_BITS-1:0] counted_sum;
    logic [GRANULE_COUNT_BITS-1:0] count_next;
    logic [3:0] near_flags;

    assign counted_sum = beat_count + (counted_peer ? GRANULE_COUNT_BITS'(2) : GRANULE_COUNT_BITS'(1));

    always_comb begin
      count_next = beat_count;
      if (rst | (counter_clear & drained_granules[g])) begin
        count_next = '0;
      end else if (counted_granule[g]) begin
        count_next = counted_trigger ? '0 : counted_sum;
      end
    end

    always_ff @(posedge clk) begin
      beat_count <= count_next;
      for (int k = 0; k < 4; k++) begin
        near_flags[k] <= count_next >= GRANULE_COUNT_BITS'(SWEEP_THRESHOLD - 1 - k);
      end
    end

    assign near[g] = near_flags;
  end

  // SWEEP
  // The sweep starts with the bank that the triggering beat does not use. On a
  // stream of consecutive pairs no sweep slot then meets a bank conflict. Its
  // granule and first bank follow the head until the sweep starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
    end else if (trigger) begin
      sweep_active <= 1'b1;
    end else if (sweep_active & sweep_go & (sweep_slot == '1)) begin
      sweep_active <= 1'b0;
    end
    if (~sweep_active) begin
      sweep_granule <= head_granule;
      sweep_slot <= '0;
      sweep_first_bank <= ~head_pair[0];
    end else if (sweep_go) begin
      sweep_slot <= sweep_slot + 1'b1;
    end
  end

  // DRAIN AND CLEAR
  // The held fields follow the head until a command starts, and step on with
  // each further slot while it runs.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_active <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (command_active) begin
        command_active <= ~(held_go & command_last);
      end else begin
        command_active <= command_start;
      end
      counter_clear <= command_start;
    end
    if (~command_active) begin
      held_fp64 <= head_drain_fp64;
      held_peer <= head_drain_peer;
      held_window <= head_window;
      held_base_exp <= head_base_exp;
      held_pair <= start_pair + 1'b1;
      held_offset <= PAIR_BITS'(1);
      held_last_granule <= head_last_granule;
    end else if (held_go) begin
      held_pair <= held_pair + 1'b1;
      held_offset <= held_offset + 1'b1;
    end
  end

  // EGRESS CREDITS
  // The returned credit is added ahead of the grant, which only picks the sum.
  logic [CREDIT_BITS-1:0] credits_kept;

  assign credits_kept = credits + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(EGRESS_DEPTH);
      peer_wait <= '0;
      fp64_wait <= '0;
    end else begin
      if (grant & candidate.drain_fp64) begin
        credits <= credits_kept - 1'b1;
      end else if (grant & candidate.drain_peer) begin
        credits <= credits_kept - CREDIT_BITS'(PEER_BEATS);
      end else begin
        credits <= credits_kept;
      end
      if (grant & candidate.drain_peer) begin
        peer_wait <= PEER_WAIT;
      end else if (peer_wait != '0) begin
        peer_wait <= peer_wait - 1'b1;
      end
      if (grant & candidate.drain_fp64) begin
        fp64_wait <= FP64_WAIT;
      end else if (fp64_wait != '0) begin
        fp64_wait <= fp64_wait - 1'b1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_op <= 1'b0;
      window_miss <= 1'b0;
    end else begin
      if (head_grant & head_reserved) begin
        bad_op <= 1'b1;
      end
      if (head_grant & head_miss) begin
        window_miss <= 1'b1;
      end
    end
  end

endmodule
