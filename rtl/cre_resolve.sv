// Carry resolver: passes each lane's overlap bits, sign-extended, to the lane above during a fold.
module cre_resolve
  import cre_pkg::*;
(
  input  logic                                clk,
  input  logic                                fold_next,
  input  logic [(LANES-1)*2*OVERLAP_BITS-1:0] overlap,    // lanes 0 to LANES-2, even element first
  output logic [LANES*MACRO_BITS-1:0]         carry       // lane k, element e at 128k + 64e
);

  // Lane 0 has nothing below it
  assign carry[MACRO_BITS-1:0] = '0;

  for (genvar k = 1; k < LANES; k++) begin : gen_lane
    // Each lane keeps its own fold flop in its slice channel
    logic fold;

    (* keep *)
    always_ff @(posedge clk) begin
      fold <= fold_next;
    end

    for (genvar e = 0; e < 2; e++) begin : gen_element
      logic [OVERLAP_BITS-1:0] upper;

      assign upper = overlap[2*OVERLAP_BITS*(k-1) + OVERLAP_BITS*e +: OVERLAP_BITS];
      assign carry[MACRO_BITS*k + LANE_BITS*e +: LANE_BITS] = {{LANE_STRIDE{upper[OVERLAP_BITS-1]}}, upper}
                                                           & {LANE_BITS{fold}};
    end
  end

endmodule
