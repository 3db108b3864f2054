// ============================================================================
// fft_lane.sv : butterfly lane, two complex multipliers
// ============================================================================
module fft_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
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
  input  logic [31:0] ld_data_b,
  output logic        wr_en_a,
  output logic        wr_en_b,
  output logic [4:0]  wr_addr_a,
  output logic [4:0]  wr_addr_b,
  output logic [31:0] wr_data_a,
  output logic [31:0] wr_data_b,
  output logic        st_valid,
  output logic [15:0] st_tag
);

  // Index 0 is port A and index 1 is port B in every pair below
  logic                   issue_valid_q;
  logic                   partial_valid_q;
  logic                   product_valid_q;
  logic                   sum_valid_q;

  logic                   issue_clk;
  logic                   partial_clk;
  logic                   product_clk;
  logic                   sum_clk;
  logic                   output_clk;

  logic [1:0][31:0]       operand_q;
  logic [1:0][31:0]       coef_q;
  logic                   issue_store_q;
  logic [1:0][4:0]        issue_dst_q;
  logic [15:0]            issue_tag_q;

  logic                   partial_store_q;
  logic [1:0][4:0]        partial_dst_q;
  logic [15:0]            partial_tag_q;

  logic signed [31:0]     product_re_q [2];
  logic signed [32:0]     product_im_q [2];
  logic                   product_store_q;
  logic [1:0][4:0]        product_dst_q;
  logic [15:0]            product_tag_q;

  logic signed [32:0]     sum_re;
  logic signed [33:0]     sum_im;
  logic signed [32:0]     diff_re;
  logic signed [33:0]     diff_im;
  logic signed [32:0]     sum_re_q;
  logic signed [33:0]     sum_im_q;
  logic signed [32:0]     diff_re_q;
  logic signed [33:0]     diff_im_q;
  logic                   sum_store_q;
  logic [1:0][4:0]        sum_dst_q;
  logic [15:0]            sum_tag_q;

  logic [31:0]            result_a;
  logic [31:0]            result_b;
  logic                   butterfly_done;

  // Divide by 2^15, round half to even, then limit to 16 bits
  function automatic logic [15:0] round_sat(input logic signed [33:0] value);
    logic signed [18:0] rounded;
    logic               round_up;
    round_up = value[14] && ((|value[13:0]) || value[15]);
    rounded  = value[33:15] + 19'(round_up);
    if (rounded[18:15] == {4{rounded[18]}}) begin
      return rounded[15:0];
    end
    return rounded[18] ? 16'h8000 : 16'h7fff;
  endfunction

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q   <= 1'b0;
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
    end else begin
      issue_valid_q   <= iss_valid;
      partial_valid_q <= issue_valid_q;
      product_valid_q <= partial_valid_q;
      sum_valid_q     <= product_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------
  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (iss_valid || rst),
    .test_en (test_mode),
    .gclk    (issue_clk)
  );

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (issue_valid_q || rst),
    .test_en (test_mode),
    .gclk    (partial_clk)
  );

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (partial_valid_q || rst),
    .test_en (test_mode),
    .gclk    (product_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (product_valid_q || rst),
    .test_en (test_mode),
    .gclk    (sum_clk)
  );

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (sum_valid_q || ld_we_a || ld_we_b || rst),
    .test_en (test_mode),
    .gclk    (output_clk)
  );

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  always_ff @(posedge issue_clk) begin
    operand_q     <= {rd_b, rd_a};
    coef_q        <= {iss_coef_b, iss_coef_a};
    issue_store_q <= iss_store;
    issue_dst_q   <= {iss_dst_b, iss_dst_a};
    issue_tag_q   <= iss_tag;
  end

  // --------------------------------------------------------------------------
  // Complex multipliers
  // --------------------------------------------------------------------------
  // Every 16 x 16 product is split on the coefficient into a signed high
  // byte and an unsigned low byte, so each stage holds a 16 x 8 multiply
  // or a four-input add.
  for (genvar side = 0; side < 2; side++) begin : g_mult
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [7:0]  w_re_high;
    logic signed [7:0]  w_im_high;
    logic signed [8:0]  w_re_low;
    logic signed [8:0]  w_im_low;

    logic signed [23:0] re_re_high_q;
    logic signed [23:0] re_re_low_q;
    logic signed [23:0] im_im_high_q;
    logic signed [23:0] im_im_low_q;
    logic signed [23:0] re_im_high_q;
    logic signed [23:0] re_im_low_q;
    logic signed [23:0] im_re_high_q;
    logic signed [23:0] im_re_low_q;

    assign x_re      = operand_q[side][15:0];
    assign x_im      = operand_q[side][31:16];
    assign w_re_high = coef_q[side][15:8];
    assign w_im_high = coef_q[side][31:24];
    assign w_re_low  = {1'b0, coef_q[side][7:0]};
    assign w_im_low  = {1'b0, coef_q[side][23:16]};

    // Partial products
    always_ff @(posedge partial_clk) begin
      re_re_high_q <= x_re * w_re_high;
      re_re_low_q  <= x_re * w_re_low;
      im_im_high_q <= x_im * w_im_high;
      im_im_low_q  <= x_im * w_im_low;
      re_im_high_q <= x_re * w_im_high;
      re_im_low_q  <= x_re * w_im_low;
      im_re_high_q <= x_im * w_re_high;
      im_re_low_q  <= x_im * w_re_low;
    end

    // Complex product
    always_ff @(posedge product_clk) begin
      product_re_q[side] <= (32'(re_re_high_q) <<< 8) - (32'(im_im_high_q) <<< 8) + 32'(re_re_low_q) - 32'(im_im_low_q);
      product_im_q[side] <= (33'(re_im_high_q) <<< 8) + (33'(im_re_high_q) <<< 8) + 33'(re_im_low_q) + 33'(im_re_low_q);
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_store_q <= issue_store_q;
    partial_dst_q   <= issue_dst_q;
    partial_tag_q   <= issue_tag_q;
  end

  always_ff @(posedge product_clk) begin
    product_store_q <= partial_store_q;
    product_dst_q   <= partial_dst_q;
    product_tag_q   <= partial_tag_q;
  end

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------
  // A store passes each product doubled, so the output stage rounds away
  // 15 bits in both cases. Real parts are one bit narrower because a real
  // product stays within +-(2^31 - 2^15), while an imaginary product reaches
  // +2^31 for (-32768 - 32768j) squared.
  assign sum_re  = product_store_q ? (33'(product_re_q[0]) <<< 1) : product_re_q[0] + product_re_q[1];
  assign sum_im  = product_store_q ? (34'(product_im_q[0]) <<< 1) : product_im_q[0] + product_im_q[1];
  assign diff_re = product_store_q ? (33'(product_re_q[1]) <<< 1) : product_re_q[0] - product_re_q[1];
  assign diff_im = product_store_q ? (34'(product_im_q[1]) <<< 1) : product_im_q[0] - product_im_q[1];

  always_ff @(posedge sum_clk) begin
    sum_re_q    <= sum_re;
    sum_im_q    <= sum_im;
    diff_re_q   <= diff_re;
    diff_im_q   <= diff_im;
    sum_store_q <= product_store_q;
    sum_dst_q   <= product_dst_q;
    sum_tag_q   <= product_tag_q;
  end

  // --------------------------------------------------------------------------
  // Rounding, saturation and output registers
  // --------------------------------------------------------------------------
  assign result_a       = {round_sat(sum_im_q), round_sat(34'(sum_re_q))};
  assign result_b       = {round_sat(diff_im_q), round_sat(34'(diff_re_q))};
  assign butterfly_done = sum_valid_q && !sum_store_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_a  <= 1'b0;
      wr_en_b  <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      wr_en_a  <= ld_we_a || butterfly_done;
      wr_en_b  <= ld_we_b || butterfly_done;
      st_valid <= sum_valid_q && sum_store_q;
    end
  end

  always_ff @(posedge output_clk) begin
    wr_addr_a <= ld_we_a ? ld_dst_a : sum_dst_q[0];
    wr_addr_b <= ld_we_b ? ld_dst_b : sum_dst_q[1];
    wr_data_a <= ld_we_a ? ld_data_a : result_a;
    wr_data_b <= ld_we_b ? ld_data_b : result_b;
    st_tag    <= sum_tag_q;
  end

  // Load against result
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sum_valid_q && (ld_we_a || ld_we_b)))
        else $error("fft_lane: load and result reach the output registers together");
    end
  end

endmodule
