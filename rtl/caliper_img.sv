// ============================================================================
// caliper_img.sv : w-corrected E-field imaging engine, top level
// ============================================================================
module caliper_img #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int PORTS = 2 * LANES;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst;
  logic lite_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n;
  end

  // One reset register a unit, each placed near its loads, so that no single
  // flip-flop drives the whole core. Synthesis would merge the copies, which
  // are equal, without the keep attribute.
  logic core_rst_axis_in;
  logic core_rst_gridder;
  logic core_rst_sequencer;
  logic core_rst_regfile;
  logic core_rst_image_acc;
  logic core_rst_axis_out;

  (* keep *) always_ff @(posedge clk) core_rst_axis_in   <= !rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_gridder   <= !rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_sequencer <= !rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_regfile   <= !rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_image_acc <= !rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_axis_out  <= !rst_n;

  always_ff @(posedge s_axil_aclk) begin
    lite_rst <= !s_axil_aresetn;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic                    accept_en;
  logic                    ant_valid;
  logic [7:0]              ant_index;
  logic [7:0]              ant_volt;
  logic                    ant_last;
  logic                    ant_take;
  logic                    drop;
  logic                    grid_go;
  logic                    grid_done;
  logic                    grid_idle;

  logic                    core_ready;
  logic                    engine_busy;
  logic [15:0]             int_len;
  logic [15:0]             sample_count;
  logic [15:0]             drop_count;
  logic [15:0]             image_count;
  logic                    out_empty;
  logic                    image_sent;

  logic [3:0]              gdr_grid_ce;
  logic [3:0]              gdr_grid_we;
  logic [7:0]              gdr_grid_addr;
  logic [127:0]            gdr_grid_wdata;
  logic                    seq_grid_own;
  logic [3:0]              seq_grid_ce;
  logic [3:0]              seq_grid_we;
  logic [3:0][7:0]         seq_grid_addr;
  logic [127:0]            seq_grid_wdata;
  logic [3:0]              grid_ce;
  logic [3:0]              grid_we;
  logic [3:0][7:0]         grid_addr;
  logic [3:0][127:0]       grid_wdata;
  logic [3:0][127:0]       grid_rdata;

  logic                    eng_tbl_ce;
  logic [7:0]              eng_tbl_addr;
  logic                    tbl_ce;
  logic                    tbl_we;
  logic [7:0]              tbl_addr;
  logic [31:0]             tbl_wdata;
  logic [31:0]             tbl_rdata;

  logic [2:0]              eng_scr_ce;
  logic [7:0]              eng_scr_addr;
  logic [2:0]              scr_ce;
  logic [2:0]              scr_we;
  logic [2:0][7:0]         scr_addr;
  logic [127:0]            scr_wdata;
  logic [2:0][127:0]       scr_rdata;

  logic                    sum_ce;
  logic                    sum_we;
  logic [7:0]              sum_addr;
  logic [127:0]            sum_wdata;
  logic [127:0]            sum_rdata;
  logic                    img_ce;
  logic                    img_we;
  logic [7:0]              img_addr;
  logic [127:0]            img_wdata;
  logic [127:0]            img_rdata;

  logic [PORTS-1:0][4:0]   rd_addr;
  logic [PORTS-1:0][31:0]  rd_data;
  logic [PORTS-1:0]        wr_en;
  logic [PORTS-1:0][4:0]   wr_addr;
  logic [PORTS-1:0][31:0]  wr_data;

  logic [LANES-1:0]        iss_valid;
  logic                    iss_store;
  logic [LANES-1:0][31:0]  iss_coef_a;
  logic [LANES-1:0][31:0]  iss_coef_b;
  logic [LANES-1:0][4:0]   iss_dst_a;
  logic [LANES-1:0][4:0]   iss_dst_b;
  logic [15:0]             iss_tag;
  logic [LANES-1:0]        ld_we_a;
  logic [LANES-1:0]        ld_we_b;
  logic [LANES-1:0][4:0]   ld_dst_a;
  logic [LANES-1:0][4:0]   ld_dst_b;
  logic [LANES-1:0][31:0]  ld_data_a;
  logic [LANES-1:0][31:0]  ld_data_b;
  logic [LANES-1:0]        st_valid;
  logic [LANES-1:0][15:0]  st_tag;

  logic                    acc_push;
  logic [63:0]             acc_data;
  logic                    acc_last;

  logic                    cfg_req;
  logic                    cfg_write;
  logic [1:0]              cfg_target;
  logic [9:0]              cfg_index;
  logic [31:0]             cfg_wdata;
  logic [3:0]              cfg_wstrb;
  logic                    cfg_done;
  logic                    cfg_err;
  logic [31:0]             cfg_rdata;

  // --------------------------------------------------------------------------
  // Input stream and gridder
  // --------------------------------------------------------------------------
  axis_in u_axis_in (
    .clk           (clk),
    .rst           (core_rst_axis_in),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .accept_en     (accept_en),
    .ant_valid     (ant_valid),
    .ant_index     (ant_index),
    .ant_volt      (ant_volt),
    .ant_last      (ant_last),
    .ant_take      (ant_take),
    .drop          (drop)
  );

  gridder u_gridder (
    .clk        (clk),
    .rst        (core_rst_gridder),
    .test_mode  (test_mode),
    .grid_go    (grid_go),
    .ant_valid  (ant_valid),
    .ant_index  (ant_index),
    .ant_volt   (ant_volt),
    .ant_last   (ant_last),
    .ant_take   (ant_take),
    .grid_done  (grid_done),
    .grid_idle  (grid_idle),
    .tbl_ce     (eng_tbl_ce),
    .tbl_addr   (eng_tbl_addr),
    .tbl_rdata  (tbl_rdata),
    .grid_ce    (gdr_grid_ce),
    .grid_we    (gdr_grid_we),
    .grid_addr  (gdr_grid_addr),
    .grid_wdata (gdr_grid_wdata),
    .grid_rdata (grid_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer, register file and lanes
  // --------------------------------------------------------------------------
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst            (core_rst_sequencer),
    .test_mode      (test_mode),
    .accept_en      (accept_en),
    .drop           (drop),
    .grid_go        (grid_go),
    .grid_done      (grid_done),
    .grid_idle      (grid_idle),
    .int_len        (int_len),
    .core_ready     (core_ready),
    .engine_busy    (engine_busy),
    .sample_count   (sample_count),
    .drop_count     (drop_count),
    .image_count    (image_count),
    .out_empty      (out_empty),
    .image_sent     (image_sent),
    .seq_grid_own   (seq_grid_own),
    .seq_grid_ce    (seq_grid_ce),
    .seq_grid_we    (seq_grid_we),
    .seq_grid_addr  (seq_grid_addr),
    .seq_grid_wdata (seq_grid_wdata),
    .grid_rdata     (grid_rdata),
    .scr_ce         (eng_scr_ce),
    .scr_addr       (eng_scr_addr),
    .scr_rdata      (scr_rdata),
    .rd_addr        (rd_addr),
    .iss_valid      (iss_valid),
    .iss_store      (iss_store),
    .iss_coef_a     (iss_coef_a),
    .iss_coef_b     (iss_coef_b),
    .iss_dst_a      (iss_dst_a),
    .iss_dst_b      (iss_dst_b),
    .iss_tag        (iss_tag),
    .ld_we_a        (ld_we_a),
    .ld_we_b        (ld_we_b),
    .ld_dst_a       (ld_dst_a),
    .ld_dst_b       (ld_dst_b),
    .ld_data_a      (ld_data_a),
    .ld_data_b      (ld_data_b),
    .st_valid       (st_valid),
    .st_tag         (st_tag),
    .st_data        (wr_data)
  );

  regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk       (clk),
    .rst       (core_rst_regfile),
    .test_mode (test_mode),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic core_rst_lane;

    (* keep *) always_ff @(posedge clk) core_rst_lane <= !rst_n;

    fft_lane u_lane (
      .clk        (clk),
      .rst        (core_rst_lane),
      .test_mode  (test_mode),
      .rd_a       (rd_data[2*n]),
      .rd_b       (rd_data[2*n+1]),
      .iss_valid  (iss_valid[n]),
      .iss_store  (iss_store),
      .iss_coef_a (iss_coef_a[n]),
      .iss_coef_b (iss_coef_b[n]),
      .iss_dst_a  (iss_dst_a[n]),
      .iss_dst_b  (iss_dst_b[n]),
      .iss_tag    (iss_tag),
      .ld_we_a    (ld_we_a[n]),
      .ld_we_b    (ld_we_b[n]),
      .ld_dst_a   (ld_dst_a[n]),
      .ld_dst_b   (ld_dst_b[n]),
      .ld_data_a  (ld_data_a[n]),
      .ld_data_b  (ld_data_b[n]),
      .wr_en_a    (wr_en[2*n]),
      .wr_en_b    (wr_en[2*n+1]),
      .wr_addr_a  (wr_addr[2*n]),
      .wr_addr_b  (wr_addr[2*n+1]),
      .wr_data_a  (wr_data[2*n]),
      .wr_data_b  (wr_data[2*n+1]),
      .st_valid   (st_valid[n]),
      .st_tag     (st_tag[n])
    );
  end

  // --------------------------------------------------------------------------
  // Layer sum, image and output
  // --------------------------------------------------------------------------
  image_acc u_image_acc (
    .clk       (clk),
    .rst       (core_rst_image_acc),
    .test_mode (test_mode),
    .st_valid  (st_valid[0]),
    .st_tag    (st_tag[0]),
    .st_data   ({wr_data[3], wr_data[2], wr_data[1], wr_data[0]}),
    .sum_ce    (sum_ce),
    .sum_we    (sum_we),
    .sum_addr  (sum_addr),
    .sum_wdata (sum_wdata),
    .sum_rdata (sum_rdata),
    .img_ce    (img_ce),
    .img_we    (img_we),
    .img_addr  (img_addr),
    .img_wdata (img_wdata),
    .img_rdata (img_rdata),
    .acc_push  (acc_push),
    .acc_data  (acc_data),
    .acc_last  (acc_last)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .rst           (core_rst_axis_out),
    .test_mode     (test_mode),
    .acc_push      (acc_push),
    .acc_data      (acc_data),
    .acc_last      (acc_last),
    .out_empty     (out_empty),
    .image_sent    (image_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite and configuration path
  // --------------------------------------------------------------------------
  axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .lite_clk       (s_axil_aclk),
    .lite_rst       (lite_rst),
    .s_axil_aresetn (s_axil_aresetn),
    .test_mode      (test_mode),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .int_len        (int_len),
    .core_ready     (core_ready),
    .engine_busy    (engine_busy),
    .sample_count   (sample_count),
    .drop_count     (drop_count),
    .image_count    (image_count),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  cfg_port u_cfg_port (
    .clk          (clk),
    .core_rst     (core_rst),
    .lite_clk     (s_axil_aclk),
    .lite_rst     (lite_rst),
    .test_mode    (test_mode),
    .core_ready   (core_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_done     (cfg_done),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .eng_tbl_ce   (eng_tbl_ce),
    .eng_tbl_addr (eng_tbl_addr),
    .eng_scr_ce   (eng_scr_ce),
    .eng_scr_addr (eng_scr_addr),
    .tbl_ce       (tbl_ce),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .scr_ce       (scr_ce),
    .scr_we       (scr_we),
    .scr_addr     (scr_addr),
    .scr_wdata    (scr_wdata),
    .scr_rdata    (scr_rdata)
  );

  // --------------------------------------------------------------------------
  // Grid ownership
  // --------------------------------------------------------------------------
  for (genvar g = 0; g < 4; g++) begin : g_grid_port
    assign grid_ce[g]    = seq_grid_own ? seq_grid_ce[g]   : gdr_grid_ce[g];
    assign grid_we[g]    = seq_grid_own ? seq_grid_we[g]   : gdr_grid_we[g];
    assign grid_addr[g]  = seq_grid_own ? seq_grid_addr[g] : gdr_grid_addr;
    assign grid_wdata[g] = seq_grid_own ? seq_grid_wdata   : gdr_grid_wdata;
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  sram_256x128 u_grid0 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (grid_ce[0]),
    .we    (grid_we[0]),
    .addr  (grid_addr[0]),
    .wdata (grid_wdata[0]),
    .rdata (grid_rdata[0])
  );

  sram_256x128 u_grid1 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (grid_ce[1]),
    .we    (grid_we[1]),
    .addr  (grid_addr[1]),
    .wdata (grid_wdata[1]),
    .rdata (grid_rdata[1])
  );

  sram_256x128 u_grid2 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (grid_ce[2]),
    .we    (grid_we[2]),
    .addr  (grid_addr[2]),
    .wdata (grid_wdata[2]),
    .rdata (grid_rdata[2])
  );

  sram_256x128 u_grid3 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (grid_ce[3]),
    .we    (grid_we[3]),
    .addr  (grid_addr[3]),
    .wdata (grid_wdata[3]),
    .rdata (grid_rdata[3])
  );

  sram_256x128 u_screen1 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (scr_ce[0]),
    .we    (scr_we[0]),
    .addr  (scr_addr[0]),
    .wdata (scr_wdata),
    .rdata (scr_rdata[0])
  );

  sram_256x128 u_screen2 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (scr_ce[1]),
    .we    (scr_we[1]),
    .addr  (scr_addr[1]),
    .wdata (scr_wdata),
    .rdata (scr_rdata[1])
  );

  sram_256x128 u_screen3 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (scr_ce[2]),
    .we    (scr_we[2]),
    .addr  (scr_addr[2]),
    .wdata (scr_wdata),
    .rdata (scr_rdata[2])
  );

  sram_256x128 u_sum (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (sum_ce),
    .we    (sum_we),
    .addr  (sum_addr),
    .wdata (sum_wdata),
    .rdata (sum_rdata)
  );

  sram_256x128 u_image (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (img_ce),
    .we    (img_we),
    .addr  (img_addr),
    .wdata (img_wdata),
    .rdata (img_rdata)
  );

  sram_256x32 u_table (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (tbl_ce),
    .we    (tbl_we),
    .addr  (tbl_addr),
    .wdata (tbl_wdata),
    .rdata (tbl_rdata)
  );

endmodule
