// ============================================================================
// mutant_1.sv : table read data with the chip enable held high
// ============================================================================
// The mutant holds tbl_ce at 1, so the table reads at its current address
// in every cycle. Only tbl_rdata changes, and it is read by the gridder and
// by cfg_port. Both units are rebuilt here with the mutant's read data and
// must drive the same values as the original ones wherever they are read.
// SELFTEST gives the mutant fresh data only after a gridder read.
module mutant_1 (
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
  input  logic        s_axil_rready,
  input  logic [31:0] table_word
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
  // The rebuilt units start from any state, as the original ones do, and
  // are equal to them once the first reset has reached both.
  logic reset_seen_q = 1'b0;
  logic checking_q   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen_q <= 1'b1;
    if (reset_seen_q) checking_q <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Mutant read data
  // --------------------------------------------------------------------------
  // The original's read data is free in every cycle, which includes a macro
  // that keeps its last word while its clock is stopped. After a cycle in
  // which the original reads, both macros hold the same content and read
  // the same address, so the mutant returns the same word. After any other
  // cycle it returns table_word, which stands for any content.
  logic        access_q;
  logic [31:0] mutant_rdata;

  always_ff @(posedge clk) begin
`ifdef SELFTEST
    access_q <= dut.eng_tbl_ce;
`else
    access_q <= dut.tbl_ce;
`endif
  end

  assign mutant_rdata = access_q ? dut.tbl_rdata : table_word;

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------
  // The lite side holds cfg_target from cfg_req to cfg_done, which cfg_port
  // asserts in simulation as request_held. The lite domain is cut out here,
  // so the target is assumed to hold from the read to the merge.
  logic [1:0] target_q;

  always_ff @(posedge clk) begin
    target_q <= dut.cfg_target;
  end

  always_comb begin
    if (dut.u_cfg_port.merge_q && !dut.u_cfg_port.clear) begin
      assume (dut.cfg_target == target_q);
    end
  end

  // --------------------------------------------------------------------------
  // Mutant gridder
  // --------------------------------------------------------------------------
  logic            gridder_ant_take;
  logic            gridder_done;
  logic            gridder_idle;
  logic            gridder_tbl_ce;
  logic [7:0]      gridder_tbl_addr;
  logic [3:0]      gridder_grid_ce;
  logic [3:0]      gridder_grid_we;
  logic [7:0]      gridder_grid_addr;
  logic [127:0]    gridder_grid_wdata;

  gridder mutant_gridder (
    .clk        (clk),
    .rst        (dut.core_rst_gridder),
    .test_mode  (1'b0),
    .grid_go    (dut.grid_go),
    .ant_valid  (dut.ant_valid),
    .ant_index  (dut.ant_index),
    .ant_volt   (dut.ant_volt),
    .ant_last   (dut.ant_last),
    .ant_take   (gridder_ant_take),
    .grid_done  (gridder_done),
    .grid_idle  (gridder_idle),
    .tbl_ce     (gridder_tbl_ce),
    .tbl_addr   (gridder_tbl_addr),
    .tbl_rdata  (mutant_rdata),
    .grid_ce    (gridder_grid_ce),
    .grid_we    (gridder_grid_we),
    .grid_addr  (gridder_grid_addr),
    .grid_wdata (gridder_grid_wdata),
    .grid_rdata (dut.grid_rdata)
  );

  // --------------------------------------------------------------------------
  // Mutant cfg_port
  // --------------------------------------------------------------------------
  // Its own tbl_ce is left open, because the mutant's enable is the constant
  // behind mutant_rdata.
  logic            port_done;
  logic            port_err;
  logic [31:0]     port_rdata;
  logic            port_tbl_we;
  logic [7:0]      port_tbl_addr;
  logic [31:0]     port_tbl_wdata;
  logic [2:0]      port_scr_ce;
  logic [2:0]      port_scr_we;
  logic [2:0][7:0] port_scr_addr;
  logic [127:0]    port_scr_wdata;

  cfg_port mutant_cfg_port (
    .clk          (clk),
    .core_rst     (dut.core_rst),
    .lite_clk     (s_axil_aclk),
    .lite_rst     (dut.lite_rst),
    .test_mode    (1'b0),
    .core_ready   (dut.core_ready),
    .cfg_req      (dut.cfg_req),
    .cfg_write    (dut.cfg_write),
    .cfg_target   (dut.cfg_target),
    .cfg_index    (dut.cfg_index),
    .cfg_wdata    (dut.cfg_wdata),
    .cfg_wstrb    (dut.cfg_wstrb),
    .cfg_done     (port_done),
    .cfg_err      (port_err),
    .cfg_rdata    (port_rdata),
    .eng_tbl_ce   (dut.eng_tbl_ce),
    .eng_tbl_addr (dut.eng_tbl_addr),
    .eng_scr_ce   (dut.eng_scr_ce),
    .eng_scr_addr (dut.eng_scr_addr),
    .tbl_ce       (),
    .tbl_we       (port_tbl_we),
    .tbl_addr     (port_tbl_addr),
    .tbl_wdata    (port_tbl_wdata),
    .tbl_rdata    (mutant_rdata),
    .scr_ce       (port_scr_ce),
    .scr_we       (port_scr_we),
    .scr_addr     (port_scr_addr),
    .scr_wdata    (port_scr_wdata),
    .scr_rdata    (dut.scr_rdata)
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  // Control outputs count in every cycle, an address with its chip enable
  // and write data with its write enable. The lite side may sample cfg_done
  // and cfg_rdata at any edge.
  always_comb begin
    if (checking_q) begin
      assert ({gridder_ant_take, gridder_done, gridder_idle, gridder_tbl_ce, gridder_tbl_addr,
               gridder_grid_ce, gridder_grid_we}
              == {dut.ant_take, dut.grid_done, dut.grid_idle, dut.eng_tbl_ce, dut.eng_tbl_addr,
                  dut.gdr_grid_ce, dut.gdr_grid_we});
      assert (gridder_grid_ce == 4'd0 || gridder_grid_addr == dut.gdr_grid_addr);
      assert (gridder_grid_we == 4'd0 || gridder_grid_wdata == dut.gdr_grid_wdata);

      assert ({port_done, port_err, port_rdata, port_tbl_we, port_scr_ce, port_scr_we}
              == {dut.cfg_done, dut.cfg_err, dut.cfg_rdata, dut.tbl_we, dut.scr_ce, dut.scr_we});
      assert (!dut.tbl_ce || port_tbl_addr == dut.tbl_addr);
      assert (!port_tbl_we || port_tbl_wdata == dut.tbl_wdata);
      assert (port_scr_we == 3'd0 || port_scr_wdata == dut.scr_wdata);
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_screen
    always_comb begin
      if (checking_q) begin
        assert (!port_scr_ce[s] || port_scr_addr[s] == dut.scr_addr[s]);
      end
    end
  end

endmodule
