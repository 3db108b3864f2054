// ============================================================================
// latch_to_wire.v : clock-gate enable latches as plain wires
// ============================================================================
(* techmap_celltype = "$dlatch" *)
module latch_to_wire (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1'b1;

  input              EN;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  assign Q = D;
endmodule
