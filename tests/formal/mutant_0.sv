// ============================================================================
// mutant_0.sv : sequencer decisions with the gridder's idle flag mutated
// ============================================================================
// The mutant computes idle_q from s3_valid and s4_valid alone. grid_idle is
// read only by the sequencer, in rows_start, in drop_clear and through its
// own idle_q, so the mutant behaves as the original as long as both
// decisions come out the same with the mutant's flags. The two flags are
// rebuilt here beside the original ones. SELFTEST holds the flag at 1.
module mutant_0 (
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
  // rst_n low in one cycle sets every core reset register in the next, and
  // both idle flags equal the mutant's after that reset cycle.
  logic reset_seen_q = 1'b0;
  logic checking_q   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen_q <= 1'b1;
    if (reset_seen_q) checking_q <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Mutant flags
  // --------------------------------------------------------------------------
  logic idle_mutant_q;
  logic seq_idle_mutant_q;

  always_ff @(posedge clk) begin
`ifdef SELFTEST
    idle_mutant_q <= 1'b1;
`else
    idle_mutant_q <= dut.u_gridder.rst ? 1'b1 : !(dut.u_gridder.s3_valid | dut.u_gridder.s4_valid);
`endif
    seq_idle_mutant_q <= dut.u_sequencer.rst ? 1'b0 : idle_mutant_q;
  end

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------
  // Phase code 1 is GRID.
  logic grid_phase;
  logic rows_start_mutant;
  logic drop_clear_mutant;

  assign grid_phase        = dut.u_sequencer.phase_q == 2'd1;
  assign rows_start_mutant = grid_phase && (dut.u_sequencer.done_seen_q || dut.u_sequencer.grid_done)
                          && idle_mutant_q;
  assign drop_clear_mutant = grid_phase && !rows_start_mutant && dut.u_sequencer.drop_pending_q
                          && !dut.u_sequencer.done_seen_q && idle_mutant_q && seq_idle_mutant_q;

  // A decision taken in reset is overridden, so it is not compared
  always_comb begin
    if (checking_q && !dut.u_sequencer.rst) begin
      assert (rows_start_mutant == dut.u_sequencer.rows_start);
      assert (drop_clear_mutant == dut.u_sequencer.drop_clear);
    end
  end

endmodule
