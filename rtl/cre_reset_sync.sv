// Reset synchronizer turning an asynchronous active-low pin into a synchronous active-high reset.
module cre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
