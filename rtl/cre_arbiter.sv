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
  logic [PAIR_BITS-1:0] command_pair;
  logic [PAIR_BITS-1:0] command_offset;
  logic command_last;

  assign command_fp64 = command_active ? held_fp64 : head_drain_fp64;
  assign command_peer = command_active ? held_peer : head_drain_peer;
  assign command_pair = command_active ? held_pair : {head_first_granule, GRANULE_PAIR_BITS'(0)};
  assign command_offset = command_active ? held_offset : '0;
  assign command_last = command_active & (held_pair == {held_last_granule, {GRANULE_PAIR_BITS{1'b1}}});

  // CANDIDATE
  logic head_turn;
  logic candidate_valid;
  op_t candidate;

  assign head_turn = running & head_valid & ~sweep_active & ~command_active;

  always_comb begin
    candidate_valid = 1'b0;
    candidate = '0;
    if (sweep_active) begin
      candidate_valid = 1'b1;
      candidate.write = 1'b1;
      candidate.read = 1'b1;
      candidate.fold = 1'b1;
      candidate.bank = sweep_first_bank ^ sweep_slot[0];
      candidate.word = {sweep_granule, sweep_slot[SLOT_BITS-1:1]};
    end else if (command_active | (head_turn & head_command)) begin
      candidate_valid = 1'b1;
      candidate.write = 1'b1;
      candidate.read = command_fp64 | command_peer;
      candidate.fold = command_fp64 | command_peer;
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
      candidate_valid = 1'b1;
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
  logic history_zero;
  logic history_bank;
  logic [WORD_ADDR_BITS-1:0] history_word;

  // GRANT
  logic skip_read;
  logic read_needed;
  logic bank_busy;
  logic credit_ok;
  logic grant;
  logic head_grant;
  logic [CREDIT_BITS-1:0] credits;
  logic [2:0] peer_wait;
  logic [2:0] fp64_wait;

  function automatic logic same_word(input logic write, input logic bank, input logic [WORD_ADDR_BITS-1:0] word,
                                     input logic other_bank, input logic [WORD_ADDR_BITS-1:0] other_word);
    return write & (bank == other_bank) & (word == other_word);
  endfunction

  // A word written at distance 1 to 3 comes from the bypass, so its read is skipped.
  // Otherwise a read of the bank that the add stage writes next cycle must wait.
  assign skip_read = same_word(issue_op.write, issue_op.bank, issue_op.word, candidate.bank, candidate.word)
                   | same_word(read_op.write, read_op.bank, read_op.word, candidate.bank, candidate.word)
                   | same_word(add_op.write, add_op.bank, add_op.word, candidate.bank, candidate.word);
  assign read_needed = candidate.read & ~skip_read;
  assign bank_busy = add_op.write & (add_op.bank == candidate.bank);

  assign credit_ok = (~candidate.drain_fp64 | ((credits != '0) & (peer_wait == '0)))
                   & (~candidate.drain_peer | ((credits >= CREDIT_BITS'(PEER_BEATS)) & (peer_wait == '0) & (fp64_wait == '0)));

  assign grant = candidate_valid & ~(read_needed & bank_busy) & credit_ok;
  assign head_grant = grant & head_turn;
  assign pop = head_grant;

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
    history_zero <= sum_op.zero;
    history_bank <= sum_op.bank;
    history_word <= sum_op.word;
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
  // Compares against the stages one cycle ahead, so the selects reach the
  // adders from flops. A zero-writing operation forwards nothing.
  logic hit_1;
  logic hit_2;
  logic hit_3;

  assign read_capture = read_op.read;
  assign read_bank = read_op.bank;
  assign read_address = read_op.word;

  assign hit_1 = same_word(add_op.write, add_op.bank, add_op.word, read_op.bank, read_op.word);
  assign hit_2 = same_word(sum_op.write, sum_op.bank, sum_op.word, read_op.bank, read_op.word);
  assign hit_3 = same_word(history_write, history_bank, history_word, read_op.bank, read_op.word);

  assign select_sum_next = read_op.write & hit_1 & ~add_op.zero;
  assign select_history_1_next = read_op.write & ~hit_1 & hit_2 & ~sum_op.zero;
  assign select_history_2_next = read_op.write & ~hit_1 & ~hit_2 & hit_3 & ~history_zero;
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
  // A granted beat is added to its counter one cycle later, to keep the
  // decode out of the counter update. Until then the trigger compare sees the
  // sum with the pending beat. A triggered granule takes no beat in that
  // cycle, because its sweep holds the ingress.
  logic [GRANULE_BITS-1:0] head_granule;
  logic [GRANULES-1:0] near_single;
  logic [GRANULES-1:0] near_double;
  logic update_grant;
  logic trigger;
  logic counter_clear;
  logic [GRANULES-1:0] counted_granule;             // one-hot, beat granted last cycle
  logic counted_peer;
  logic counted_trigger;

  assign head_granule = head_pair[PAIR_BITS-1 -: GRANULE_BITS];
  assign update_grant = head_grant & head_update;
  assign trigger = update_grant & (head_peer ? near_double[head_granule] : near_single[head_granule]);

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_granule <= '0;
    end else begin
      counted_granule <= {GRANULES{update_grant}} & (GRANULES'(1) << head_granule);
    end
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
    logic [GRANULE_COUNT_BITS-1:0] current;

    assign counted_sum = beat_count + (counted_peer ? GRANULE_COUNT_BITS'(2) : GRANULE_COUNT_BITS'(1));
    assign current = counted_granule[g] ? counted_sum : beat_count;
    assign near_single[g] = current >= GRANULE_COUNT_BITS'(SWEEP_THRESHOLD - 1);
    assign near_double[g] = current >= GRANULE_COUNT_BITS'(SWEEP_THRESHOLD - 2);

    always_ff @(posedge clk) begin
      if (rst | (counter_clear & drained_granules[g])) begin
        beat_count <= '0;
      end else if (counted_granule[g]) begin
        beat_count <= counted_trigger ? '0 : counted_sum;
      end
    end
  end

  // SWEEP
  // The sweep starts with the bank that the triggering beat does not use. On a
  // stream of consecutive pairs no sweep slot then meets a bank conflict.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
    end else if (trigger) begin
      sweep_active <= 1'b1;
    end else if (grant & sweep_active & (sweep_slot == '1)) begin
      sweep_active <= 1'b0;
    end
    if (trigger) begin
      sweep_granule <= head_granule;
      sweep_slot <= '0;
      sweep_first_bank <= ~head_pair[0];
    end else if (grant & sweep_active) begin
      sweep_slot <= sweep_slot + 1'b1;
    end
  end

  // DRAIN AND CLEAR
  logic command_grant;

  assign command_grant = grant & candidate.zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_active <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (command_grant) begin
        command_active <= ~command_last;
      end
      counter_clear <= head_grant & head_command;
    end
    if (command_grant) begin
      held_pair <= command_pair + 1'b1;
      held_offset <= command_offset + 1'b1;
    end
    if (head_grant & head_command) begin
      held_fp64 <= head_drain_fp64;
      held_peer <= head_drain_peer;
      held_window <= head_window;
      held_base_exp <= head_base_exp;
      held_last_granule <= head_last_granule;
    end
  end

  // EGRESS CREDITS
  logic [CREDIT_BITS-1:0] credits_taken;

  assign credits_taken = (grant & candidate.drain_fp64) ? CREDIT_BITS'(1)
                       : ((grant & candidate.drain_peer) ? CREDIT_BITS'(PEER_BEATS) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(EGRESS_DEPTH);
      peer_wait <= '0;
      fp64_wait <= '0;
    end else begin
      credits <= credits - credits_taken + CREDIT_BITS'(credit_return);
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
