// ============================================================================
// top_order.sv : issue and store order of the original caliper_img
// ============================================================================
// Every issue reads register-file entries that a port has written since the
// last reset, and lane 1 stores in every cycle in which lane 0 does.
// SELFTEST leaves port 3 out of the loaded entries.
module top_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready
);

  caliper_img dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  // --------------------------------------------------------------------------
  // First reset
  // --------------------------------------------------------------------------
  // rst_n low in one cycle sets every core reset register in the next, so
  // from the cycle after that all units have left their start values.
  logic reset_seen_q = 1'b0;
  logic checking_q   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen_q <= 1'b1;
    if (reset_seen_q) checking_q <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Loaded entries
  // --------------------------------------------------------------------------
  logic [31:0] loaded_q;

  always_ff @(posedge clk) begin
    if (dut.core_rst_regfile) begin
      loaded_q <= '0;
    end else begin
`ifdef SELFTEST
      for (int p = 0; p < 3; p++) begin
`else
      for (int p = 0; p < 4; p++) begin
`endif
        if (dut.wr_en[p]) loaded_q[dut.wr_addr[p]] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Order
  // --------------------------------------------------------------------------
  for (genvar n = 0; n < 2; n++) begin : g_lane
    always_comb begin
      if (checking_q && dut.iss_valid[n]) begin
        assert (loaded_q[dut.rd_addr[2*n]] && loaded_q[dut.rd_addr[2*n + 1]]);
      end
    end
  end

  always_comb begin
    if (checking_q) begin
      assert (!dut.st_valid[0] || dut.st_valid[1]);
    end
  end

endmodule
