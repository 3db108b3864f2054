// ============================================================================
// caliper_img_tb.sv : self-checking top-level testbench
// ============================================================================
module caliper_img_tb;

  // --------------------------------------------------------------------------
  // Case memories
  // --------------------------------------------------------------------------
  localparam int PROG_WORDS = 16384;
  localparam int IN_WORDS   = 8192;
  localparam int OUT_WORDS  = 16384;
  localparam int DATA_WORDS = 16384;

  logic [159:0] prog_mem [PROG_WORDS];
  logic [32:0]  in_mem   [IN_WORDS];
  logic [64:0]  out_mem  [OUT_WORDS];
  logic [31:0]  data_mem [DATA_WORDS];

  // Command opcodes
  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_CLK       = 8'h01;
  localparam logic [7:0] OP_LCLK      = 8'h02;
  localparam logic [7:0] OP_SEND      = 8'h03;
  localparam logic [7:0] OP_WAIT_IN   = 8'h04;
  localparam logic [7:0] OP_WAIT_OUT  = 8'h05;
  localparam logic [7:0] OP_OUT_HOLD  = 8'h06;
  localparam logic [7:0] OP_OUT_MODE  = 8'h07;
  localparam logic [7:0] OP_IN_MODE   = 8'h08;
  localparam logic [7:0] OP_RST_CORE  = 8'h09;
  localparam logic [7:0] OP_RST_LITE  = 8'h0A;
  localparam logic [7:0] OP_RST_BOTH  = 8'h0B;
  localparam logic [7:0] OP_STREAM_AT = 8'h0C;
  localparam logic [7:0] OP_OUT_AT    = 8'h0D;
  localparam logic [7:0] OP_WRITE     = 8'h0E;
  localparam logic [7:0] OP_READ      = 8'h0F;
  localparam logic [7:0] OP_WAIT_W    = 8'h10;
  localparam logic [7:0] OP_WAIT_R    = 8'h11;
  localparam logic [7:0] OP_BULK      = 8'h12;
  localparam logic [7:0] OP_POLL      = 8'h13;
  localparam logic [7:0] OP_LITE_MODE = 8'h14;
  localparam logic [7:0] OP_FIGURE    = 8'h15;
  localparam logic [7:0] OP_RAND_CLK  = 8'h16;
  localparam logic [7:0] OP_STEP      = 8'h17;
  localparam logic [7:0] OP_QUIET     = 8'h18;
  localparam logic [7:0] OP_HEADER    = 8'hA5;

  // Command flags
  localparam int F_NOWAIT = 0;
  localparam int F_ALT    = 1;

  localparam int WAIT_LIMIT = 400000;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  period_ns;
  logic clk;
  logic s_axil_aclk;

  // The lite clock toggles on every rising edge of clk, so both rise in the
  // same time step and no bench process sees one edge before the other.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk         = 1'b0;
    s_axil_aclk = 1'b0;
    // The period comes from a plusarg, so the delay is not a constant
    // verilator lint_off ZERODLY
    forever begin
      #(period_ns * 1ns / 2.0);
      clk         = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(period_ns * 1ns / 2.0);
      clk         = 1'b0;
    end
    // verilator lint_on ZERODLY
  end

  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        rst_n;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        s_axil_aresetn;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [7:0]  scan_out;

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
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int    errors;
  string test_name;

  // Random source
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_below(int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % bound;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  task automatic abort(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------
  // Counts of edges at which each reset input was seen low or high in a row.
  // The block registers both resets once, so its outputs follow two edges
  // after the input.
  int  core_low;
  int  core_high;
  int  lite_low;
  bit  started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low  <= core_low + 1;
      core_high <= 0;
    end else begin
      core_low  <= 0;
      core_high <= core_high + 1;
    end
  end

  always @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      lite_low <= lite_low + 1;
    end else begin
      lite_low <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Input stream driver
  // --------------------------------------------------------------------------
  int     in_next;
  int     in_limit;
  int     in_mode;
  int     in_jump_req;
  int     in_jump_ack;
  int     in_jump_to;
  bit     in_first = 1'b1;
  bit     figure_armed;
  longint figure_start;
  longint figure_max;

  always @(posedge clk) begin
    automatic bit take = s_axis_tvalid && s_axis_tready;
    automatic int next = in_next;

    if (take) begin
      next = in_next + 1;
      if (in_first) begin
        if (figure_armed && cycle - figure_start > figure_max) begin
          figure_max <= cycle - figure_start;
        end
        figure_start <= cycle;
        figure_armed <= 1'b1;
      end
      in_first <= s_axis_tlast;
    end

    if (in_jump_req != in_jump_ack) begin
      next = in_jump_to;
      in_jump_ack  <= in_jump_req;
      in_first     <= 1'b1;
      figure_armed <= 1'b0;
    end

    // Hold a presented beat until it is taken
    if (s_axis_tvalid && !take && in_jump_req == in_jump_ack) begin
      s_axis_tvalid <= 1'b1;
    end else if (next < in_limit && (in_mode == 0 || random_below(4) != 0)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= in_mem[next][31:0];
      s_axis_tlast  <= in_mem[next][32];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
      s_axis_tlast  <= 1'b0;
    end

    in_next <= next;
  end

  // Input ready rules
  always @(posedge clk) begin
    if (started && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready is unknown");
    end
    if (started && s_axis_tready && core_low >= 2) begin
      fail("s_axis_tready high during rst_n");
    end
    if (started && s_axis_tready && rst_n && core_high < 256) begin
      fail($sformatf("s_axis_tready high %0d cycles after rst_n, within the clear", core_high));
    end
  end

  // --------------------------------------------------------------------------
  // Output stream sink and checker
  // --------------------------------------------------------------------------
  int    out_next;
  int    out_total;
  int    out_hold = 1 << 30;
  int    out_mode;
  int    out_stall;
  int    out_jump_req;
  int    out_jump_ack;
  int    out_jump_to;
  logic  out_held;
  logic [64:0] out_last_beat;
  int    out_run;

  always @(posedge clk) begin
    // Before the first reset has reached the block its state is random, so
    // the sink counts no beat until the case has started.
    automatic bit take = started && m_axis_tvalid && m_axis_tready;
    automatic int next = out_next;
    automatic logic [64:0] beat = {m_axis_tlast, m_axis_tdata};

    if (take) begin
      if (out_next >= out_total) begin
        fail($sformatf("output beat %0d is more than the %0d expected: %h", out_next, out_total, beat));
      end else if (beat !== out_mem[out_next]) begin
        fail($sformatf("output beat %0d: expected %h, got %h", out_next, out_mem[out_next], beat));
      end
      next = out_next + 1;
    end

    if (out_jump_req != out_jump_ack) begin
      next = out_jump_to;
      out_jump_ack <= out_jump_req;
    end
    out_next <= next;

    // Random ready with occasional long stalls
    if (out_stall > 0) begin
      out_stall <= out_stall - 1;
      m_axis_tready <= 1'b0;
    end else if (out_mode != 0 && random_below(200) == 0) begin
      out_stall <= 100 + random_below(800);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= next < out_hold && (out_mode == 0 || random_below(3) != 0);
    end

    // Beat held while not taken
    if (started && core_low == 0 && core_high > 2) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid is unknown");
      end
      if (out_held && !m_axis_tvalid) begin
        fail("m_axis_tvalid dropped before the beat was taken");
      end
      if (out_held && m_axis_tvalid && beat !== out_last_beat) begin
        fail("m_axis_tdata or m_axis_tlast changed before the beat was taken");
      end
    end
    if (started && core_low >= 2 && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid not low during rst_n");
    end
    out_held      <= m_axis_tvalid && !m_axis_tready && rst_n;
    out_last_beat <= beat;

    // A column store starts only once the buffer and its output register are
    // both empty, so m_axis_tvalid must fall within every 16 beats taken
    if (!started || !m_axis_tvalid) begin
      out_run <= 0;
    end else if (take) begin
      if (out_run == 16) begin
        fail($sformatf("output beat %0d is the 17th taken without m_axis_tvalid falling", out_next));
      end
      out_run <= out_run + 1;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master, write channel
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CH_IDLE,
    CH_ADDR,
    CH_RESP
  } channel_t;

  int          lite_mode;
  int          wr_req;
  int          wr_done;
  logic [15:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [3:0]  wr_resp_ok;
  channel_t    wr_state;

  always @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_bready  <= 1'b0;
      if (wr_state != CH_IDLE) begin
        wr_done <= wr_req;
      end
      wr_state <= CH_IDLE;
    end else begin
      case (wr_state)
        CH_IDLE: begin
          if (wr_req != wr_done) begin
            s_axil_awaddr  <= wr_addr;
            s_axil_awvalid <= 1'b1;
            s_axil_wdata   <= wr_data;
            s_axil_wstrb   <= wr_strb;
            s_axil_wvalid  <= 1'b1;
            wr_state       <= CH_ADDR;
          end
        end
        CH_ADDR: begin
          if (s_axil_awready !== s_axil_wready) begin
            fail("s_axil_awready and s_axil_wready differ");
          end
          if (s_axil_awready === 1'b1) begin
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid  <= 1'b0;
            s_axil_bready  <= lite_mode == 0 || random_below(4) == 0;
            wr_state       <= CH_RESP;
          end
        end
        default: begin
          if (s_axil_bvalid && s_axil_bready) begin
            if (!wr_resp_ok[s_axil_bresp]) begin
              fail($sformatf("write 0x%04h: response %0d, allowed set %b", wr_addr, s_axil_bresp, wr_resp_ok));
            end
            s_axil_bready <= 1'b0;
            wr_done       <= wr_req;
            wr_state      <= CH_IDLE;
          end else begin
            s_axil_bready <= lite_mode == 0 || random_below(4) == 0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master, read channel
  // --------------------------------------------------------------------------
  int          rd_req;
  int          rd_done;
  logic [15:0] rd_addr;
  logic [31:0] rd_expect;
  logic [31:0] rd_alt;
  logic [31:0] rd_mask;
  logic        rd_alt_ok;
  logic        rd_check;
  logic [3:0]  rd_resp_ok;
  logic [31:0] rd_last;
  channel_t    rd_state;

  always @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_arvalid <= 1'b0;
      s_axil_rready  <= 1'b0;
      if (rd_state != CH_IDLE) begin
        rd_done <= rd_req;
      end
      rd_state <= CH_IDLE;
    end else begin
      case (rd_state)
        CH_IDLE: begin
          if (rd_req != rd_done) begin
            s_axil_araddr  <= rd_addr;
            s_axil_arvalid <= 1'b1;
            rd_state       <= CH_ADDR;
          end
        end
        CH_ADDR: begin
          if (s_axil_arready === 1'b1) begin
            s_axil_arvalid <= 1'b0;
            s_axil_rready  <= lite_mode == 0 || random_below(4) == 0;
            rd_state       <= CH_RESP;
          end
        end
        default: begin
          if (s_axil_rvalid && s_axil_rready) begin
            if (!rd_resp_ok[s_axil_rresp]) begin
              fail($sformatf("read 0x%04h: response %0d, allowed set %b", rd_addr, s_axil_rresp, rd_resp_ok));
            end
            if (rd_check
                && (s_axil_rdata & rd_mask) !== (rd_expect & rd_mask)
                && !(rd_alt_ok && (s_axil_rdata & rd_mask) === (rd_alt & rd_mask))) begin
              if (rd_alt_ok) begin
                fail($sformatf("read 0x%04h: expected %h or %h under mask %h, got %h",
                               rd_addr, rd_expect, rd_alt, rd_mask, s_axil_rdata));
              end else begin
                fail($sformatf("read 0x%04h: expected %h under mask %h, got %h",
                               rd_addr, rd_expect, rd_mask, s_axil_rdata));
              end
            end
            rd_last       <= s_axil_rdata;
            s_axil_rready <= 1'b0;
            rd_done       <= rd_req;
            rd_state      <= CH_IDLE;
          end else begin
            s_axil_rready <= lite_mode == 0 || random_below(4) == 0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite slave rules
  // --------------------------------------------------------------------------
  bit          w_open;
  bit          r_open;
  int          w_wait;
  int          r_wait;
  logic        b_held;
  logic        r_held;
  logic [1:0]  b_last;
  logic [33:0] r_last;

  always @(posedge s_axil_aclk) begin
    if (!started || lite_low > 0 || !s_axil_aresetn) begin
      w_open <= 1'b0;
      r_open <= 1'b0;
      b_held <= 1'b0;
      r_held <= 1'b0;
      if (started && lite_low >= 2
          && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)) begin
        fail("AXI4-Lite ready or valid high during s_axil_aresetn");
      end
    end else begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail("AXI4-Lite ready or valid output is unknown");
      end
      if (s_axil_bvalid && $isunknown(s_axil_bresp)) begin
        fail("s_axil_bresp is unknown");
      end
      if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})) begin
        fail("s_axil_rdata or s_axil_rresp is unknown");
      end

      // Ready only as a handshake
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) begin
        fail("s_axil_awready without a write presented");
      end
      if (s_axil_arready && !s_axil_arvalid) begin
        fail("s_axil_arready without a read presented");
      end

      // Responses only for taken transfers, held until taken
      if (s_axil_bvalid && !w_open) begin
        fail("s_axil_bvalid without an open write");
      end
      if (s_axil_rvalid && !r_open) begin
        fail("s_axil_rvalid without an open read");
      end
      if (b_held && (!s_axil_bvalid || s_axil_bresp !== b_last)) begin
        fail("write response changed before it was taken");
      end
      if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_last)) begin
        fail("read response changed before it was taken");
      end
      b_held <= s_axil_bvalid && !s_axil_bready;
      r_held <= s_axil_rvalid && !s_axil_rready;
      b_last <= s_axil_bresp;
      r_last <= {s_axil_rresp, s_axil_rdata};

      // Completion within 16 lite cycles of the handshake
      if (s_axil_awvalid && s_axil_awready) begin
        w_open <= 1'b1;
        w_wait <= 0;
      end else if (s_axil_bvalid && s_axil_bready) begin
        w_open <= 1'b0;
      end else if (w_open && !s_axil_bvalid) begin
        w_wait <= w_wait + 1;
        if (w_wait == 16) begin
          fail($sformatf("write 0x%04h not answered in 16 lite cycles", wr_addr));
        end
      end
      if (s_axil_arvalid && s_axil_arready) begin
        r_open <= 1'b1;
        r_wait <= 0;
      end else if (s_axil_rvalid && s_axil_rready) begin
        r_open <= 1'b0;
      end else if (r_open && !s_axil_rvalid) begin
        r_wait <= r_wait + 1;
        if (r_wait == 16) begin
          fail($sformatf("read 0x%04h not answered in 16 lite cycles", rd_addr));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  longint cycle_limit;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      abort($sformatf("watchdog: no end after %0d cycles", cycle_limit));
    end
  end

  // --------------------------------------------------------------------------
  // Command helpers
  // --------------------------------------------------------------------------
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_lite;
    while (!s_axil_aclk) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_write;
    automatic int guard = 0;
    while (wr_req != wr_done) begin
      @(posedge clk);
      guard++;
      if (guard > 4000) begin
        abort($sformatf("write 0x%04h never completed", wr_addr));
      end
    end
  endtask

  task automatic wait_read;
    automatic int guard = 0;
    while (rd_req != rd_done) begin
      @(posedge clk);
      guard++;
      if (guard > 4000) begin
        abort($sformatf("read 0x%04h never completed", rd_addr));
      end
    end
  endtask

  task automatic post_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, logic [3:0] resp_ok);
    wait_write();
    wr_addr    <= addr;
    wr_data    <= data;
    wr_strb    <= strb;
    wr_resp_ok <= resp_ok;
    wr_req     <= wr_req + 1;
    @(posedge clk);
  endtask

  task automatic post_read(logic [15:0] addr, logic [31:0] expect_data, logic [31:0] alt, logic [31:0] mask,
                           logic alt_ok, logic check, logic [3:0] resp_ok);
    wait_read();
    rd_addr    <= addr;
    rd_expect  <= expect_data;
    rd_alt     <= alt;
    rd_mask    <= mask;
    rd_alt_ok  <= alt_ok;
    rd_check   <= check;
    rd_resp_ok <= resp_ok;
    rd_req     <= rd_req + 1;
    @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic lite_reset(int cycles);
    wait_until_lite();
    s_axil_aresetn <= 1'b0;
    repeat (2 * cycles) @(posedge clk);
    s_axil_aresetn <= 1'b1;
  endtask

  task automatic wait_in(int target);
    automatic int guard = 0;
    while (in_next < target) begin
      @(posedge clk);
      guard++;
      if (guard > WAIT_LIMIT) begin
        abort($sformatf("input stream stuck at beat %0d, waiting for %0d", in_next, target));
      end
    end
  endtask

  task automatic wait_out(int target);
    automatic int guard = 0;
    while (out_next < target) begin
      @(posedge clk);
      guard++;
      if (guard > WAIT_LIMIT) begin
        abort($sformatf("output stream stuck at beat %0d, waiting for %0d", out_next, target));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------
  // Written as an always block that never loops, so that its nonblocking
  // drives are ordinary sequential stimulus.
  always begin
    automatic int    seed = 1;
    automatic int    pc;
    automatic string path;
    automatic bit    done = 1'b0;

    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    cycle_limit    = 3000000;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed * 32'h9E3779B9);
    end

    path = $sformatf("tests/cases/%s_prog.hex", test_name);
    $readmemh(path, prog_mem);
    path = $sformatf("tests/cases/%s_in.hex", test_name);
    $readmemh(path, in_mem);
    path = $sformatf("tests/cases/%s_out.hex", test_name);
    $readmemh(path, out_mem);
    path = $sformatf("tests/cases/%s_data.hex", test_name);
    $readmemh(path, data_mem);

    if (prog_mem[0][159:152] !== OP_HEADER) begin
      abort($sformatf("no case files for test %s", test_name));
    end
    out_total   = int'(prog_mem[0][95:64]);
    cycle_limit = longint'(prog_mem[0][127:96]);
    $display("CASE %s seed %0d: %0d commands, %0d input beats, %0d output beats",
             test_name, seed, prog_mem[0][143:128], prog_mem[0][63:32], out_total);

    // Reset both domains before the case starts
    repeat (8) @(posedge clk);
    wait_until_lite();
    rst_n          <= 1'b1;
    s_axil_aresetn <= 1'b1;
    started        <= 1'b1;
    @(posedge clk);

    for (pc = 1; pc < PROG_WORDS && !done; pc++) begin
      automatic logic [159:0] command = prog_mem[pc];
      automatic logic [7:0]   op      = command[159:152];
      automatic logic [7:0]   flags   = command[151:144];
      automatic logic [15:0]  addr    = command[143:128];
      automatic logic [31:0]  arg     = command[127:96];
      automatic logic [31:0]  data    = command[95:64];
      automatic logic [31:0]  alt     = command[63:32];
      automatic logic [31:0]  mask    = command[31:0];

      case (op)
        OP_END: begin
          wait_out(int'(arg));
          wait_write();
          wait_read();
          wait_clk(2000);
          if (out_next != int'(arg)) begin
            fail($sformatf("%0d output beats, expected %0d", out_next, arg));
          end
          done = 1'b1;
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
          end
          $finish;
        end

        OP_CLK: begin
          wait_clk(int'(arg));
        end

        OP_LCLK: begin
          wait_until_lite();
          wait_clk(2 * int'(arg));
        end

        OP_SEND: begin
          in_limit <= int'(arg);
          @(posedge clk);
        end

        OP_WAIT_IN: begin
          wait_in(int'(arg));
        end

        OP_WAIT_OUT: begin
          wait_out(int'(arg));
        end

        OP_OUT_HOLD: begin
          out_hold <= int'(arg);
          @(posedge clk);
        end

        OP_OUT_MODE: begin
          out_mode <= int'(arg);
          @(posedge clk);
        end

        OP_IN_MODE: begin
          in_mode <= int'(arg);
          @(posedge clk);
        end

        OP_RST_CORE: begin
          if (flags[F_NOWAIT]) begin
            fork
              core_reset(int'(arg));
            join_none
            @(posedge clk);
          end else begin
            core_reset(int'(arg));
          end
        end

        OP_RST_LITE: begin
          if (flags[F_NOWAIT]) begin
            fork
              lite_reset(int'(arg));
            join_none
            @(posedge clk);
          end else begin
            lite_reset(int'(arg));
          end
        end

        OP_RST_BOTH: begin
          wait_until_lite();
          fork
            core_reset(int'(arg));
            lite_reset(int'(data));
          join
        end

        OP_STREAM_AT: begin
          in_jump_to  <= int'(arg);
          in_jump_req <= in_jump_req + 1;
          @(posedge clk);
          @(posedge clk);
        end

        OP_OUT_AT: begin
          out_jump_to  <= int'(arg);
          out_jump_req <= out_jump_req + 1;
          @(posedge clk);
          @(posedge clk);
        end

        OP_WRITE: begin
          post_write(addr, data, arg[3:0], arg[11:8]);
          if (!flags[F_NOWAIT]) begin
            wait_write();
          end
        end

        OP_READ: begin
          post_read(addr, data, alt, mask, flags[F_ALT], 1'b1, arg[11:8]);
          if (!flags[F_NOWAIT]) begin
            wait_read();
          end
        end

        OP_WAIT_W: begin
          wait_write();
        end

        OP_WAIT_R: begin
          wait_read();
        end

        OP_BULK: begin
          for (int i = 0; i < int'(arg); i++) begin
            post_write(addr + 16'(4 * i), data_mem[int'(data) + i], 4'hF, 4'b0001);
          end
          wait_write();
        end

        OP_POLL: begin
          automatic int guard = 0;
          do begin
            post_read(addr, '0, '0, '0, 1'b0, 1'b0, 4'b0001);
            wait_read();
            guard++;
            if (guard > 5000) begin
              abort($sformatf("poll of 0x%04h never saw %h under mask %h", addr, data, mask));
            end
          end while ((rd_last & mask) !== (data & mask));
        end

        OP_LITE_MODE: begin
          lite_mode <= int'(arg);
          @(posedge clk);
        end

        OP_FIGURE: begin
          $display("FIGURE cycles_per_sample %0d", figure_max);
        end

        OP_RAND_CLK: begin
          automatic int count = random_below(arg + 1);
          $display("STEP random wait of %0d cycles", count);
          wait_clk(count);
        end

        OP_STEP: begin
          $display("STEP %0d at cycle %0d", arg, cycle);
        end

        OP_QUIET: begin
          // No output beat may arrive for the given number of cycles
          automatic int beats_before = out_next;
          wait_clk(int'(arg));
          if (out_next != beats_before) begin
            fail($sformatf("%0d output beats where none were expected", out_next - beats_before));
          end
        end

        default: begin
          abort($sformatf("unknown command %h at %0d", op, pc));
        end
      endcase
    end
    if (!done) begin
      abort("command list has no end");
    end
    forever @(posedge clk);
  end

endmodule
