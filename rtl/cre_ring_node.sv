// Configuration ring node with its registers and the window table transfer to the core.
module cre_ring_node
  import cre_pkg::*;
(
  input  logic                                 ring_clk,
  input  logic                                 ring_rst,
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 ring_in_valid,
  input  logic [RING_BITS-1:0]                 ring_in_data,
  output logic                                 ring_out_valid,
  output logic [RING_BITS-1:0]                 ring_out_data,
  output logic [WINDOWS*WINDOW_ENTRY_BITS-1:0] windows,
  output logic                                 table_loaded,
  input  logic                                 core_ready,
  input  logic                                 bad_op,
  input  logic                                 window_miss
);

  localparam int TABLE_BITS = WINDOWS * WINDOW_ENTRY_BITS;
  localparam int FIELD_BITS = 12;                           // each window register holds 12 bits

  // FRAME DECODE

  logic [3:0] command;
  logic [3:0] hops;
  logic [7:0] address;
  logic [31:0] frame_data;
  logic access;
  logic take;
  logic write;

  assign command = ring_in_data[47:44];
  assign hops = ring_in_data[43:40];
  assign address = ring_in_data[39:32];
  assign frame_data = ring_in_data[31:0];
  assign access = (command == RING_READ) | (command == RING_WRITE);
  assign take = ring_in_valid & access & (hops == 4'd0);
  assign write = take & (command == RING_WRITE);

  logic window_address;
  logic [WINDOW_ID_BITS-1:0] window_select;
  logic exp_select;
  logic commit_write;

  assign window_address = (address[7:4] == REG_WINDOW_BASE[7:4]);
  assign window_select = address[3:1];
  assign exp_select = address[0];
  assign commit_write = write & (address == REG_COMMIT);

  // WORKING COPY

  // Register formats: range is {enable, granule count, base granule} packed
  // into 12 bits, exponent is the 12-bit base exponent.
  logic [FIELD_BITS-1:0] working_range [WINDOWS];
  logic [FIELD_BITS-1:0] working_exp [WINDOWS];
  logic [FIELD_BITS-1:0] written_range;
  logic [FIELD_BITS-1:0] written_exp;
  logic [TABLE_BITS-1:0] working_table;

  assign written_range = {frame_data[31], frame_data[10:0]};
  assign written_exp = frame_data[11:0];

  for (genvar w = 0; w < WINDOWS; w++) begin : gen_working
    logic range_write;
    logic exp_write;
    logic range_clk;
    logic exp_clk;

    assign range_write = write & window_address & (window_select == w) & ~exp_select;
    assign exp_write = write & window_address & (window_select == w) & exp_select;

    cre_clock_gate u_range_gate (
      .clk(ring_clk),
      .enable(range_write | ring_rst),
      .scan_en(scan_en),
      .gated_clk(range_clk)
    );

    cre_clock_gate u_exp_gate (
      .clk(ring_clk),
      .enable(exp_write | ring_rst),
      .scan_en(scan_en),
      .gated_clk(exp_clk)
    );

    logic [FIELD_BITS-1:0] range_value;
    logic [FIELD_BITS-1:0] exp_value;

    always_ff @(posedge range_clk) begin
      range_value <= ring_rst ? '0 : written_range;
    end

    always_ff @(posedge exp_clk) begin
      exp_value <= ring_rst ? '0 : written_exp;
    end

    assign working_range[w] = range_value;
    assign working_exp[w] = exp_value;

    // Table entry: enable, base granule, granule count, base exponent
    assign working_table[WINDOW_ENTRY_BITS*w +: WINDOW_ENTRY_BITS] =
      {working_range[w][11], working_range[w][4:0], working_range[w][10:5], working_exp[w]};
  end

  // STATUS SYNCHRONIZERS

  logic core_reset_flag;                                   // core domain copy of rst
  logic core_ack;
  logic reload;
  logic reset_synced;
  logic ready_synced;
  logic bad_op_synced;
  logic miss_synced;
  logic ack_synced;
  logic reload_synced;

  cre_sync u_reset_sync (.clk(ring_clk), .d(core_reset_flag), .q(reset_synced));
  cre_sync u_ready_sync (.clk(ring_clk), .d(core_ready), .q(ready_synced));
  cre_sync u_bad_op_sync (.clk(ring_clk), .d(bad_op), .q(bad_op_synced));
  cre_sync u_miss_sync (.clk(ring_clk), .d(window_miss), .q(miss_synced));
  cre_sync u_ack_sync (.clk(ring_clk), .d(core_ack), .q(ack_synced));
  cre_sync u_reload_sync (.clk(ring_clk), .d(reload), .q(reload_synced));

  // TRANSFER CONTROL

  // A transfer raises request, waits for the acknowledge, then stays in
  // release until the acknowledge falls. A ring reset enters release, so no
  // new request can meet the acknowledge of a transfer it cut short. The
  // synchronizers still hold samples from before the reset, so release also
  // lasts two more edges after it, and only then reads ack and reload.
  logic request;
  logic releasing;
  logic [1:0] settle;                                      // edges before release reads the synchronizers
  logic commit_pending;
  logic table_current;                                     // the core got the committed copy
  logic clear_pending;
  logic [15:0] commit_count;
  logic idle;
  logic settled;
  logic release_done;
  logic start_commit;
  logic start_reload;
  logic load_committed;
  logic clear_committed;

  assign idle = ~request & ~releasing;
  assign settled = (settle == 2'd0);
  assign release_done = releasing & settled & ~ack_synced;
  assign start_commit = (idle & commit_write) | (release_done & (commit_pending | commit_write));
  assign start_reload = (idle | release_done) & reload_synced & ~start_commit;
  assign load_committed = ~ring_rst & start_commit;

  // The committed copy is cleared only at an edge where the request is already
  // low, so it never changes under a core copy that the request started.
  assign clear_committed = clear_pending & ~request;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      releasing <= 1'b1;
      settle <= 2'd2;
      commit_pending <= 1'b0;
      table_current <= 1'b0;
      clear_pending <= 1'b1;
      commit_count <= '0;
    end else begin
      commit_count <= commit_count + 16'(commit_write);

      if (clear_committed) begin
        clear_pending <= 1'b0;
      end

      if (~settled) begin
        settle <= settle - 2'd1;
      end

      if (request) begin
        if (ack_synced) begin
          request <= 1'b0;
          releasing <= 1'b1;
          table_current <= 1'b1;
        end
        if (commit_write) begin
          commit_pending <= 1'b1;
        end
      end else if (releasing & ~release_done) begin
        if (commit_write) begin
          commit_pending <= 1'b1;
        end
      end else if (start_commit | start_reload) begin
        request <= 1'b1;
        releasing <= 1'b0;
        commit_pending <= 1'b0;
      end else begin
        releasing <= 1'b0;
      end
    end
  end

  // COMMITTED COPY

  logic committed_clk;
  logic [TABLE_BITS-1:0] committed;

  cre_clock_gate u_committed_gate (
    .clk(ring_clk),
    .enable(load_committed | clear_committed),
    .scan_en(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed <= load_committed ? working_table : '0;
  end

  // REGISTER READ

  logic core_in_reset;
  logic synced;
  logic [31:0] status;
  logic [15:0] commit_count_next;
  logic [FIELD_BITS-1:0] range_after;
  logic [FIELD_BITS-1:0] exp_after;
  logic [31:0] read_value;

  assign core_in_reset = reset_synced;
  assign synced = idle & table_current & ~reload_synced & ~core_in_reset;
  assign status = {26'd0, miss_synced & ~core_in_reset, bad_op_synced & ~core_in_reset, commit_pending, synced,
                   ready_synced & ~core_in_reset, core_in_reset};
  assign commit_count_next = commit_count + 16'(commit_write);
  assign range_after = write ? written_range : working_range[window_select];
  assign exp_after = write ? written_exp : working_exp[window_select];

  always_comb begin
    read_value = '0;
    if (address == REG_ID) begin
      read_value = ID_VALUE;
    end else if (address == REG_STATUS) begin
      read_value = status;
    end else if (address == REG_COMMIT) begin
      read_value = {16'd0, commit_count_next};
    end else if (window_address & exp_select) begin
      read_value = {20'd0, exp_after};
    end else if (window_address) begin
      read_value = {range_after[11], 20'd0, range_after[10:0]};
    end
  end

  // FRAME OUT

  logic [RING_BITS-1:0] frame_out;

  always_comb begin
    if (take) begin
      frame_out = {RING_REPLY, 4'd0, address, read_value};
    end else if (access) begin
      frame_out = {command, hops - 4'd1, address, frame_data};
    end else begin
      frame_out = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_data <= frame_out;
  end

  // CORE SIDE

  logic request_synced;
  logic copy;
  logic table_clk;

  cre_sync u_request_sync (.clk(clk), .d(request), .q(request_synced));

  // The acknowledge doubles as the delayed request, so a copy is made only on
  // the rising edge of the synchronized request, never while rst is high.
  assign copy = request_synced & ~core_ack & ~rst;

  always_ff @(posedge clk) begin
    core_reset_flag <= rst;
    if (rst) begin
      core_ack <= 1'b0;
      reload <= 1'b1;
      table_loaded <= 1'b0;
    end else begin
      core_ack <= request_synced;
      if (copy) begin
        reload <= 1'b0;
        table_loaded <= 1'b1;
      end
    end
  end

  cre_clock_gate u_table_gate (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    windows <= committed;
  end

endmodule
