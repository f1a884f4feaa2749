// Four-state model of the SRAM macro for the reset check: contents start unknown.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= 128'bx;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 128'bx;
    end
  end

endmodule
