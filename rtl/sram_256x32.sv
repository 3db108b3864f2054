// ============================================================================
// sram_256x32.sv : single-port 256 x 32 SRAM wrapper
// ============================================================================
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The clock runs only in cycles with an access. The gate has no reset
  // term, because the macro has no reset and must see no edge with its
  // enable low.
  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  fakeram7_256x32 u_ram (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
