// ============================================================================
// axil_regs.sv : AXI4-Lite slave and configuration registers
// ============================================================================
module axil_regs #(
  parameter int LANES = 2
) (
  input  logic        lite_clk,
  input  logic        lite_rst,
  input  logic        s_axil_aresetn,
  input  logic        test_mode,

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

  output logic [15:0] int_len,
  input  logic        core_ready,
  input  logic        engine_busy,
  input  logic [15:0] sample_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] image_count,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [1:0]  cfg_target,
  output logic [9:0]  cfg_index,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_done,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h43494D47;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] REG_ID           = 3'd0;
  localparam logic [2:0] REG_PARAM        = 3'd1;
  localparam logic [2:0] REG_INT_LEN      = 3'd2;
  localparam logic [2:0] REG_STATUS       = 3'd3;
  localparam logic [2:0] REG_SAMPLE_COUNT = 3'd4;
  localparam logic [2:0] REG_DROP_COUNT   = 3'd5;
  localparam logic [2:0] REG_IMAGE_COUNT  = 3'd6;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  // The index holds the register number in [2:0] for the register space,
  // the word number for the table and 32 l + m for a screen.
  typedef struct packed {
    logic       config_space;
    logic       mapped;
    logic [1:0] target;
    logic [9:0] index;
  } access_t;

  function automatic access_t decode(input logic [15:2] address);
    logic    table_space;
    logic    screen_space;
    logic    register_space;
    access_t access;

    table_space    = address[15:10] == 6'b000001;
    screen_space   = address[15:14] == 2'b00 && address[13:12] != 2'b00;
    register_space = address[15:5] == '0 && address[4:2] != 3'd7;

    access.config_space = table_space || screen_space;
    access.mapped       = table_space || screen_space || register_space;
    access.target       = address[13:12];
    access.index        = table_space ? {2'b00, address[9:2]} : address[11:2];
    return access;
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  logic        write_ready_q;
  logic        write_pending_q;
  logic        bvalid_q;
  logic        write_take;
  logic        write_finish;
  logic        write_gclk;
  access_t     write_access_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;

  logic        config_busy_q;
  logic        config_write_q;

  assign write_take   = write_ready_q && s_axil_awvalid && s_axil_wvalid;
  assign write_finish = write_pending_q && (!write_access_q.config_space || (cfg_done && config_write_q));

  // The readies also see the reset pin, because lite_rst comes one edge later
  // and the channels would otherwise be open at the second edge of a reset.
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      write_ready_q   <= 1'b0;
      write_pending_q <= 1'b0;
      bvalid_q        <= 1'b0;
    end else begin
      write_ready_q   <= s_axil_aresetn && s_axil_awvalid && s_axil_wvalid && !write_ready_q && !write_pending_q
                      && !bvalid_q;
      write_pending_q <= write_take || (write_pending_q && !write_finish);
      bvalid_q        <= write_finish || (bvalid_q && !s_axil_bready);
    end
  end

  clock_gate u_write_gate (
    .clk     (lite_clk),
    .en      (write_take || lite_rst),
    .test_en (test_mode),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (lite_rst) begin
      write_access_q <= '0;
      write_data_q   <= '0;
      write_strobe_q <= '0;
    end else begin
      write_access_q <= decode(s_axil_awaddr[15:2]);
      write_data_q   <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
  end

  // Write response
  logic [1:0] write_response;
  logic [1:0] bresp_q;
  logic       bresp_gclk;

  always_comb begin
    if (!write_access_q.mapped) begin
      write_response = RESP_DECERR;
    end else if (write_access_q.config_space && cfg_err) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_OKAY;
    end
  end

  clock_gate u_bresp_gate (
    .clk     (lite_clk),
    .en      (write_finish || lite_rst),
    .test_en (test_mode),
    .gclk    (bresp_gclk)
  );

  always_ff @(posedge bresp_gclk) begin
    if (lite_rst) begin
      bresp_q <= RESP_OKAY;
    end else begin
      bresp_q <= write_response;
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready  = write_ready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;

  // --------------------------------------------------------------------------
  // INT_LEN
  // --------------------------------------------------------------------------
  logic        int_len_write;
  logic        int_len_gclk;
  logic [15:0] int_len_q;

  assign int_len_write = write_finish && write_access_q.mapped && !write_access_q.config_space
                         && write_access_q.index[2:0] == REG_INT_LEN;

  clock_gate u_int_len_gate (
    .clk     (lite_clk),
    .en      (int_len_write || lite_rst),
    .test_en (test_mode),
    .gclk    (int_len_gclk)
  );

  always_ff @(posedge int_len_gclk) begin
    if (lite_rst) begin
      int_len_q <= 16'd1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_strobe_q[b]) begin
          int_len_q[8*b +: 8] <= write_data_q[8*b +: 8];
        end
      end
    end
  end

  assign int_len = int_len_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        read_ready_q;
  logic        read_pending_q;
  logic        rvalid_q;
  logic        read_take;
  logic        read_finish;
  logic        read_gclk;
  access_t     read_access_q;

  assign read_take   = read_ready_q && s_axil_arvalid;
  assign read_finish = read_pending_q && (!read_access_q.config_space || (cfg_done && !config_write_q));

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      read_ready_q   <= 1'b0;
      read_pending_q <= 1'b0;
      rvalid_q       <= 1'b0;
    end else begin
      read_ready_q   <= s_axil_aresetn && s_axil_arvalid && !read_ready_q && !read_pending_q && !rvalid_q;
      read_pending_q <= read_take || (read_pending_q && !read_finish);
      rvalid_q       <= read_finish || (rvalid_q && !s_axil_rready);
    end
  end

  clock_gate u_read_gate (
    .clk     (lite_clk),
    .en      (read_take || lite_rst),
    .test_en (test_mode),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (lite_rst) begin
      read_access_q <= '0;
    end else begin
      read_access_q <= decode(s_axil_araddr[15:2]);
    end
  end

  // Register read multiplexer
  logic [31:0] register_data;

  always_comb begin
    case (read_access_q.index[2:0])
      REG_ID:           register_data = BLOCK_ID;
      REG_PARAM:        register_data = {28'd0, 4'(LANES)};
      REG_INT_LEN:      register_data = {16'd0, int_len_q};
      REG_STATUS:       register_data = {30'd0, engine_busy, core_ready};
      REG_SAMPLE_COUNT: register_data = {16'd0, sample_count};
      REG_DROP_COUNT:   register_data = {16'd0, drop_count};
      REG_IMAGE_COUNT:  register_data = {16'd0, image_count};
      default:          register_data = '0;
    endcase
  end

  // Read response
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        rdata_gclk;

  always_comb begin
    if (!read_access_q.mapped) begin
      read_data     = '0;
      read_response = RESP_DECERR;
    end else if (read_access_q.config_space) begin
      read_data     = cfg_rdata;
      read_response = cfg_err ? RESP_SLVERR : RESP_OKAY;
    end else begin
      read_data     = register_data;
      read_response = RESP_OKAY;
    end
  end

  clock_gate u_rdata_gate (
    .clk     (lite_clk),
    .en      (read_finish || lite_rst),
    .test_en (test_mode),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (lite_rst) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= read_data;
      rresp_q <= read_response;
    end
  end

  assign s_axil_arready = read_ready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

  // --------------------------------------------------------------------------
  // Table and screen requests
  // --------------------------------------------------------------------------
  // One request is outstanding at a time. A write that waits together with
  // a read is sent first, and the choice is held until cfg_done.
  logic write_wants_config;
  logic read_wants_config;

  assign write_wants_config = write_pending_q && write_access_q.config_space;
  assign read_wants_config  = read_pending_q && read_access_q.config_space;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      config_busy_q  <= 1'b0;
      config_write_q <= 1'b0;
    end else if (config_busy_q) begin
      config_busy_q  <= !cfg_done;
    end else begin
      config_busy_q  <= write_wants_config || read_wants_config;
      config_write_q <= write_wants_config;
    end
  end

  assign cfg_req    = config_busy_q;
  assign cfg_write  = config_write_q;
  assign cfg_target = config_write_q ? write_access_q.target : read_access_q.target;
  assign cfg_index  = config_write_q ? write_access_q.index : read_access_q.index;
  assign cfg_wdata  = write_data_q;
  assign cfg_wstrb  = write_strobe_q;

endmodule
