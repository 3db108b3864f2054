// ============================================================================
// formal_models.sv : kit cell and macro models for the proofs
// ============================================================================

// The latch makes the enable a clock-gating pattern that formalff
// -declockgate recognizes. latch_to_wire.v then removes it, because the
// proofs step one clock edge at a time.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
