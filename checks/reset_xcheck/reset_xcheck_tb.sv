// Four-state check that no control output is unknown once a reset has acted.
`timescale 1ps/1ps
module reset_xcheck_tb;

  localparam logic [3:0] RING_READ = 4'h1;
  localparam logic [3:0] RING_WRITE = 4'h2;
  localparam logic [3:0] RING_REPLY = 4'h3;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [2:0] OP_ACC_FP64 = 3'd0;
  localparam logic [2:0] OP_DRAIN_FP64 = 3'd3;
  localparam int PAIRS = 16;                    // one granule of window 0

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'bx;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = 'x;
  logic [21:0] s_axis_tuser = 'x;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'bx;
  logic [127:0] m_axis_tdata;
  logic [22:0] m_axis_tuser;
  logic m_axis_tlast;
  logic ring_in_valid = 1'bx;
  logic [47:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [8:0] scan_out;

  always #454 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  rosefish_cre dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(1'bx),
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
    .scan_en(1'b0),
    .scan_in(9'bx),
    .scan_out(scan_out)
  );

  // INPUTS AT POWER-UP
  // Data inputs are unknown whenever their valid is low. The neighbours
  // come out of reset with the block, so every input is unknown until the
  // edge before the block's own reset acts, the third after the pin fell.
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  bit egress_live = 1'b0;

  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    egress_live = 1'b1;
    @(posedge clk);
    core_judged = 1'b1;
  end

  initial begin
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    ring_judged = 1'b1;
  end

  // EGRESS BACK-PRESSURE
  // Ready is taken away on one edge in three, except while a phase holds it low.
  bit egress_stopped = 1'b0;
  int egress_phase = 0;

  always @(negedge clk) begin
    if (egress_live) begin
      egress_phase = (egress_phase + 1) % 3;
      m_axis_tready = !egress_stopped && egress_phase != 0;
    end
  end

  // MONITORS
  // Outputs are sampled on the falling edge of their clock, from the first
  // one after the power-up reset has acted to the end of the run. Note that
  // $isunknown is applied to each signal on its own, because Icarus 13 can
  // return 1 for a concatenation of known bits.
  int core_samples = 0;
  int ring_samples = 0;
  int core_unknown = 0;
  int ring_unknown = 0;
  int beats_out = 0;
  int drains_out = 0;

  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(scan_out[7:0])
          || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast))) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("unknown core output at %0t ps: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out[7:0] %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out[7:0]);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_samples++;
      if ($isunknown(ring_out_valid) || $isunknown(scan_out[8])) begin
        ring_unknown++;
        if (ring_unknown <= 5) begin
          $display("unknown ring output at %0t ps: ring_out_valid %b scan_out[8] %b", $time, ring_out_valid,
                   scan_out[8]);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      if (m_axis_tlast === 1'b1) begin
        drains_out++;
      end
    end
  end

  // The first failure ends the run, because the sequence cannot go on from it.
  function automatic void fail(string reason);
    $display("RESET XCHECK FAIL %s (%0d core and %0d ring samples with an unknown control output)", reason,
             core_unknown, ring_unknown);
    $finish;
  endfunction

  // RING ACCESS
  // A frame with hop count 0 is taken by the node and comes back as a reply
  // one ring cycle later.
  logic [47:0] reply;

  task automatic ring_send(input logic [3:0] command, input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {command, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  task automatic ring_access(input logic [3:0] command, input logic [7:0] address, input logic [31:0] data);
    ring_send(command, address, data);
    reply = 'x;
    repeat (3) begin
      if (ring_out_valid === 1'b1 && ring_out_data[47:32] === {RING_REPLY, 4'd0, address}) begin
        reply = ring_out_data;
        return;
      end
      @(negedge ring_clk);
    end
    fail($sformatf("no reply to a ring access of register %02h", address));
  endtask

  task automatic wait_synced(string what);
    for (int i = 0; i < 50; i++) begin
      ring_access(RING_READ, REG_STATUS, 32'h0);
      if (reply[2:0] === 3'b110) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS never showed the core ready and synced", what));
  endtask

  // INGRESS
  // A beat stays offered until s_axis_tready takes it, and the next one
  // follows at once.
  task automatic offer(input logic [127:0] data, input logic [21:0] user);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        return;
      end
    end
    fail("a beat waited 2000 cycles for s_axis_tready");
  endtask

  task automatic ingress_idle();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
  endtask

  function automatic logic [21:0] fp64_user(input int pair);
    return {OP_ACC_FP64, 3'd0, 10'(2 * pair), 2'b11, 4'b0000};
  endfunction

  task automatic accumulate_pairs(input int count);
    for (int p = 0; p < count; p++) begin
      offer({64'h4004_0000_0000_0000 + 64'(p), 64'hBFF0_0000_0000_0000 - 64'(p)}, fp64_user(p % PAIRS));
    end
    ingress_idle();
  endtask

  task automatic drain_window();
    offer('x, {OP_DRAIN_FP64, 3'd0, 16'h0000});
    ingress_idle();
  endtask

  task automatic wait_drains(input int count);
    for (int i = 0; i < 5000 && drains_out < count; i++) begin
      @(posedge clk);
    end
    if (drains_out < count) begin
      fail($sformatf("%0d drains ended, expected %0d", drains_out, count));
    end
  endtask

  task automatic wait_ready(string what);
    for (int i = 0; i < 2000 && s_axis_tready !== 1'b1; i++) begin
      @(posedge clk);
    end
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready is %b after the %s", s_axis_tready, what));
    end
  endtask

  // SEQUENCE
  initial begin
    // power-up with both resets low
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("power-up clear");

    // window 0: one granule at base exponent -60
    ring_access(RING_WRITE, 8'h10, 32'h8000_0020);
    ring_access(RING_WRITE, 8'h11, 32'h0000_0FC4);
    ring_access(RING_WRITE, REG_COMMIT, 32'h0);
    wait_synced("first commit");
    accumulate_pairs(PAIRS + 4);
    drain_window();
    wait_drains(1);

    // core reset alone, with a drain held by egress back-pressure
    accumulate_pairs(PAIRS);
    egress_stopped = 1'b1;
    drain_window();
    repeat (40) @(posedge clk);
    fork
      accumulate_pairs(PAIRS);
    join_none
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    egress_stopped = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    disable fork;
    accumulate_pairs(2);
    wait_ready("core reset");
    wait_synced("core reset");
    accumulate_pairs(PAIRS);
    drain_window();
    wait_drains(2);

    // ring reset alone, with a ring access and ingress traffic under way
    fork
      accumulate_pairs(6 * PAIRS);
      begin
        ring_send(RING_READ, REG_ID, 32'h0);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
    ring_access(RING_READ, REG_ID, 32'h0);
    if (reply[31:0] !== 32'h5246_4352) begin
      fail($sformatf("ID reads %h after the ring reset", reply[31:0]));
    end
    drain_window();
    wait_drains(3);
    repeat (20) @(posedge ring_clk);

    // VERDICT
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready is %b at the end", s_axis_tready));
    end
    if (core_unknown > 0 || ring_unknown > 0) begin
      fail("unknown control outputs");
    end
    $display("RESET XCHECK PASS %0d core and %0d ring samples judged, %0d egress beats in %0d drains", core_samples,
             ring_samples, beats_out, drains_out);
    $finish;
  end

  initial begin
    #50us;
    fail("watchdog: the sequence did not finish in 50 us");
    $finish;
  end

endmodule
