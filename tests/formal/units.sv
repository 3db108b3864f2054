// ============================================================================
// units.sv : unknown values that no unit reads, unit by unit
// ============================================================================
// A value written 'x is one that the unit never reads, so any value may
// stand there. After x-propagation, a value is known where it equals itself
// bit for bit. SELFTEST lets an unknown value reach a read, which each
// proof must then fail.

// ----------------------------------------------------------------------------
// Lane
// ----------------------------------------------------------------------------
// Issue inputs count only with iss_valid, load inputs only with their write
// enable. Write data counts with its enable, store tag and data with
// st_valid.
module lane_known (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] rd_a,
  input  logic [31:0] rd_b,
  input  logic        iss_valid,
  input  logic        iss_store,
  input  logic [31:0] iss_coef_a,
  input  logic [31:0] iss_coef_b,
  input  logic [4:0]  iss_dst_a,
  input  logic [4:0]  iss_dst_b,
  input  logic [15:0] iss_tag,
  input  logic        ld_we_a,
  input  logic        ld_we_b,
  input  logic [4:0]  ld_dst_a,
  input  logic [4:0]  ld_dst_b,
  input  logic [31:0] ld_data_a,
  input  logic [31:0] ld_data_b
);

  logic        wr_en_a;
  logic        wr_en_b;
  logic [4:0]  wr_addr_a;
  logic [4:0]  wr_addr_b;
  logic [31:0] wr_data_a;
  logic [31:0] wr_data_b;
  logic        st_valid;
  logic [15:0] st_tag;

  fft_lane dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
`ifdef SELFTEST
    .rd_a       (32'bx),
`else
    .rd_a       (iss_valid ? rd_a : 32'bx),
`endif
    .rd_b       (iss_valid ? rd_b : 32'bx),
    .iss_valid  (iss_valid),
    .iss_store  (iss_store),
    .iss_coef_a (iss_valid ? iss_coef_a : 32'bx),
    .iss_coef_b (iss_valid ? iss_coef_b : 32'bx),
    .iss_dst_a  (iss_valid ? iss_dst_a : 5'bx),
    .iss_dst_b  (iss_valid ? iss_dst_b : 5'bx),
    .iss_tag    (iss_valid ? iss_tag : 16'bx),
    .ld_we_a    (ld_we_a),
    .ld_we_b    (ld_we_b),
    .ld_dst_a   (ld_we_a ? ld_dst_a : 5'bx),
    .ld_dst_b   (ld_we_b ? ld_dst_b : 5'bx),
    .ld_data_a  (ld_we_a ? ld_data_a : 32'bx),
    .ld_data_b  (ld_we_b ? ld_data_b : 32'bx),
    .wr_en_a    (wr_en_a),
    .wr_en_b    (wr_en_b),
    .wr_addr_a  (wr_addr_a),
    .wr_addr_b  (wr_addr_b),
    .wr_data_a  (wr_data_a),
    .wr_data_b  (wr_data_b),
    .st_valid   (st_valid),
    .st_tag     (st_tag)
  );

  // Checked from the first reset on
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checking_q <= 1'b1;
  end

  always_comb begin
    if (checking_q) begin
      assert (({wr_en_a, wr_en_b, st_valid} ^ {wr_en_a, wr_en_b, st_valid}) === 3'd0);
      assert (wr_en_a === 1'b0 || ({wr_addr_a, wr_data_a} ^ {wr_addr_a, wr_data_a}) === 37'd0);
      assert (wr_en_b === 1'b0 || ({wr_addr_b, wr_data_b} ^ {wr_addr_b, wr_data_b}) === 37'd0);
      assert (st_valid === 1'b0
              || ({st_tag, wr_data_a, wr_data_b} ^ {st_tag, wr_data_a, wr_data_b}) === 80'd0);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Layer sum and image
// ----------------------------------------------------------------------------
// Store tag and data count only with st_valid. The outputs count in every
// cycle, a macro pin only where the macro uses it.
module image_known (
  input  logic         clk,
  input  logic         rst,
  input  logic         st_valid,
  input  logic [15:0]  st_tag,
  input  logic [127:0] st_data,
  input  logic [127:0] sum_rdata,
  input  logic [127:0] img_rdata
);

  logic         sum_ce;
  logic         sum_we;
  logic [7:0]   sum_addr;
  logic [127:0] sum_wdata;
  logic         img_ce;
  logic         img_we;
  logic [7:0]   img_addr;
  logic [127:0] img_wdata;
  logic         acc_push;
  logic [63:0]  acc_data;
  logic         acc_last;

  image_acc dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .st_valid  (st_valid),
    .st_tag    (st_valid ? st_tag : 16'bx),
`ifdef SELFTEST
    .st_data   (128'bx),
`else
    .st_data   (st_valid ? st_data : 128'bx),
`endif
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

  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checking_q <= 1'b1;
  end

  logic [69:0] outputs;

  assign outputs = {acc_push, acc_data, acc_last, sum_ce, sum_we, img_ce, img_we};

  always_comb begin
    if (checking_q) begin
      assert ((outputs ^ outputs) === 70'd0);
      assert (sum_ce === 1'b0 || (sum_addr ^ sum_addr) === 8'd0);
      assert (sum_we === 1'b0 || (sum_wdata ^ sum_wdata) === 128'd0);
      assert (img_ce === 1'b0 || (img_addr ^ img_addr) === 8'd0);
      assert (img_we === 1'b0 || (img_wdata ^ img_wdata) === 128'd0);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------
// The reset is unknown whenever it is asserted, which covers both the
// original and a register file that never sees it. Write address and data
// count only with their enable. An entry counts as loaded once a port has
// written it since the last reset.
module regfile_known (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][4:0] rd_addr,
  input  logic [3:0]      wr_en,
  input  logic [3:0][4:0] wr_addr,
  input  logic [3:0][31:0] wr_data
);

  logic [3:0][4:0]  wr_addr_seen;
  logic [3:0][31:0] wr_data_seen;
  logic [3:0][31:0] rd_data;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign wr_addr_seen[p] = wr_en[p] ? wr_addr[p] : 5'bx;
    assign wr_data_seen[p] = wr_en[p] ? wr_data[p] : 32'bx;
  end

  regfile #(
    .LANES (2)
  ) dut (
    .clk       (clk),
    .rst       (rst ? 1'bx : 1'b0),
    .test_mode (1'b0),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr_seen),
    .wr_data   (wr_data_seen)
  );

  logic [31:0] loaded_q = 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (wr_en[p]) loaded_q[wr_addr[p]] <= 1'b1;
      end
    end
  end

  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checking_q <= 1'b1;
  end

  for (genvar p = 0; p < 4; p++) begin : g_read
    always_comb begin
      if (checking_q) begin
`ifdef SELFTEST
        assert ((rd_data[p] ^ rd_data[p]) === 32'd0);
`else
        assert (loaded_q[rd_addr[p]] === 1'b0 || (rd_data[p] ^ rd_data[p]) === 32'd0);
`endif
      end
    end
  end

endmodule
