// ============================================================================
// fourstate_tb.v : control outputs known after reset, netlist
// ============================================================================
`timescale 1ns/1ps
module fourstate_tb;

  reg         clk = 1'b0;
  reg         lite_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         lite_rst_n = 1'b0;
  reg  [31:0] s_axis_tdata = 32'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         s_axis_tlast = 1'b0;
  reg         m_axis_tready = 1'b0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire [7:0]  scan_out;

  integer cycle;
  integer errors = 0;

  always #0.5 clk = !clk;

  // lite_clk rises with every second rising edge of clk
  always @(posedge clk) lite_clk <= !lite_clk;

  caliper_img dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_aclk    (lite_clk),
    .s_axil_aresetn (lite_rst_n),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  wire [10:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast,
                         s_axil_awready, s_axil_wready, s_axil_bresp,
                         s_axil_bvalid, s_axil_arready, s_axil_rresp[0]};

  // Both resets at their minimum lengths, from the unknown start
  // +no_reset leaves both resets high, which must fail the check
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n      = 1'b1;
      lite_rst_n = 1'b1;
    end
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 3 && ^{control, s_axil_rvalid, s_axil_rresp[1]} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("cycle %0d: unknown control output %b %b %b", cycle, control, s_axil_rvalid, s_axil_rresp);
      end
    end
    if (s_axis_tready !== 1'b1) begin
      errors = errors + 1;
      $display("s_axis_tready not high after the grid clear");
    end
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d", errors);
    $finish;
  end

endmodule
