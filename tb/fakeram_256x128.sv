// Behavioural model of the 256x128 single-port SRAM macro for simulation.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import fakeram_256x128_pkg::*;

  logic [127:0] mem [0:255];

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // WRITE LOG
  always @(posedge clk) begin
    if (ce_in && we_in && record_enable) begin
      write_record_t record;
      record.sim_time = $time;
      record.instance_name = $sformatf("%m");
      record.addr = addr_in;
      record.data = wd_in;
      writes.push_back(record);
    end
  end

endmodule
