// ============================================================================
// mutant_8.sv : layer-3 high square bit 9 is 0 where read
// ============================================================================
// The mutant holds high_im_q[3][9] at 0. Its only reader is the partial
// stage, which loads with v4 (in reset it loads 0). The assumption is the
// reachable range of the layer sum: the part squared here is assumed within
// -4,096 to 4,095, about twice the 2,070 derived in the verification notes,
// so its high byte lies in -16 to 15 and its square is at most 256.
// SELFTEST checks bit 8, which a high byte of -16 sets.
module mutant_8 (
  input  logic         clk,
  input  logic         rst,
  input  logic         st_valid,
  input  logic [15:0]  st_tag,
  input  logic [127:0] st_data,
  input  logic [127:0] sum_rdata,
  input  logic [127:0] img_rdata
);

  image_acc dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .st_valid  (st_valid),
    .st_tag    (st_tag),
    .st_data   (st_data),
    .sum_ce    (),
    .sum_we    (),
    .sum_addr  (),
    .sum_wdata (),
    .sum_rdata (sum_rdata),
    .img_ce    (),
    .img_we    (),
    .img_addr  (),
    .img_wdata (),
    .img_rdata (img_rdata),
    .acc_push  (),
    .acc_data  (),
    .acc_last  ()
  );

  // Reachable range of the squared part
  logic [15:0] part;

  assign part = dut.sum_q[127:112];

  always_comb begin
    if (dut.v3 && dut.layer3 == 2'd3) begin
      assume (part[15:12] == {4{part[15]}});
    end
  end

`ifdef SELFTEST
  localparam int BIT = 8;
`else
  localparam int BIT = 9;
`endif

  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checking_q <= 1'b1;
  end

  always_comb begin
    if (checking_q && dut.v4) begin
      assert (!dut.high_im_q[3][BIT]);
    end
  end

endmodule
