// ============================================================================
// mutant_92.sv : sequencer whose step_q takes an unknown value in reset
// ============================================================================
// The proof script connects step_unknown to the D input of step_q, which
// covers the original (0) and the mutant (step_d). Store tag and data count
// only with st_valid[0]. Each output must be known wherever a unit reads it.
// The self-test connects sample_count_unknown to sample_count_q instead.
module mutant_92 (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 drop,
  input  logic                 grid_done,
  input  logic                 grid_idle,
  input  logic [15:0]          int_len,
  input  logic                 out_empty,
  input  logic                 image_sent,
  input  logic [3:0][127:0]    grid_rdata,
  input  logic [2:0][127:0]    scr_rdata,
  input  logic [1:0]           st_valid,
  input  logic [1:0][15:0]     st_tag,
  input  logic [3:0][31:0]     st_data
);

  logic                  accept_en;
  logic                  grid_go;
  logic                  core_ready;
  logic                  engine_busy;
  logic [15:0]           sample_count;
  logic [15:0]           drop_count;
  logic [15:0]           image_count;
  logic                  seq_grid_own;
  logic [3:0]            seq_grid_ce;
  logic [3:0]            seq_grid_we;
  logic [3:0][7:0]       seq_grid_addr;
  logic [127:0]          seq_grid_wdata;
  logic [2:0]            scr_ce;
  logic [7:0]            scr_addr;
  logic [3:0][4:0]       rd_addr;
  logic [1:0]            iss_valid;
  logic                  iss_store;
  logic [1:0][31:0]      iss_coef_a;
  logic [1:0][31:0]      iss_coef_b;
  logic [1:0][4:0]       iss_dst_a;
  logic [1:0][4:0]       iss_dst_b;
  logic [15:0]           iss_tag;
  logic [1:0]            ld_we_a;
  logic [1:0]            ld_we_b;
  logic [1:0][4:0]       ld_dst_a;
  logic [1:0][4:0]       ld_dst_b;
  logic [1:0][31:0]      ld_data_a;
  logic [1:0][31:0]      ld_data_b;

  sequencer #(
    .LANES (2)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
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
    .scr_ce         (scr_ce),
    .scr_addr       (scr_addr),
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
    .st_tag         ({st_tag[1], st_valid[0] ? st_tag[0] : 16'bx}),
    .st_data        (st_valid[0] ? st_data : 128'bx)
  );

  // --------------------------------------------------------------------------
  // Unknown reset values
  // --------------------------------------------------------------------------
  (* keep *) logic [5:0]  step_unknown;
  (* keep *) logic [15:0] sample_count_unknown;

  assign step_unknown         = rst ? 6'bx : dut.step_d;
  assign sample_count_unknown = rst ? 16'bx : dut.sample_count_d;

  // --------------------------------------------------------------------------
  // Outputs where read
  // --------------------------------------------------------------------------
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checking_q <= 1'b1;
  end

  logic [71:0] always_read;

  assign always_read = {accept_en, grid_go, core_ready, engine_busy, sample_count, drop_count, image_count,
                        seq_grid_own, seq_grid_ce, seq_grid_we, scr_ce, iss_valid, iss_store, ld_we_a, ld_we_b};

  always_comb begin
    if (checking_q) begin
      assert ((always_read ^ always_read) === 72'd0);
      assert (scr_ce === 3'd0 || (scr_addr ^ scr_addr) === 8'd0);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_grid
    always_comb begin
      if (checking_q) begin
        assert (seq_grid_ce[g] === 1'b0 || (seq_grid_addr[g] ^ seq_grid_addr[g]) === 8'd0);
        assert (seq_grid_we[g] === 1'b0 || (seq_grid_wdata ^ seq_grid_wdata) === 128'd0);
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic [127:0] issue;
    logic [36:0]  load_a;
    logic [36:0]  load_b;

    assign issue  = {rd_addr[2*n], rd_addr[2*n + 1], iss_coef_a[n], iss_coef_b[n], iss_dst_a[n], iss_dst_b[n],
                     iss_tag, 12'd0};
    assign load_a = {ld_dst_a[n], ld_data_a[n]};
    assign load_b = {ld_dst_b[n], ld_data_b[n]};

    always_comb begin
      if (checking_q) begin
        assert (iss_valid[n] === 1'b0 || (issue ^ issue) === 128'd0);
        assert (ld_we_a[n] === 1'b0 || (load_a ^ load_a) === 37'd0);
        assert (ld_we_b[n] === 1'b0 || (load_b ^ load_b) === 37'd0);
      end
    end
  end

endmodule
