// ============================================================================
// gates.sv : stream gates against release 1.2, cycle by cycle
// ============================================================================
// The _previous modules are release 1.2's axis_in and axis_out, renamed by
// gate_proofs.sh. Both copies start from one reset and get the same inputs,
// and every output and register must agree in every cycle after it. The
// registers are compared too, so that induction closes in one step.

// ----------------------------------------------------------------------------
// Output stream
// ----------------------------------------------------------------------------
module axis_out_equal (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_push,
  input  logic [63:0] acc_data,
  input  logic        acc_last,
  input  logic        m_axis_tready
);

  logic        empty_current;
  logic        empty_previous;
  logic [63:0] data_current;
  logic [63:0] data_previous;
  logic        valid_current;
  logic        valid_previous;
  logic        last_current;
  logic        last_previous;

  axis_out current (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .acc_push      (acc_push),
    .acc_data      (acc_data),
    .acc_last      (acc_last),
    .out_empty     (empty_current),
    .image_sent    (),
    .m_axis_tdata  (data_current),
    .m_axis_tvalid (valid_current),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (last_current)
  );

  axis_out_previous previous (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .acc_push      (acc_push),
    .acc_data      (acc_data),
    .acc_last      (acc_last),
    .out_empty     (empty_previous),
    .m_axis_tdata  (data_previous),
    .m_axis_tvalid (valid_previous),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (last_previous)
  );

  // The buffer's own rule: no push into a full buffer
  always_comb begin
    assume (!(acc_push && current.count_q == 5'd16));
  end

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b1;
    end
  end

  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (started_q) begin
      assert (empty_current == empty_previous);
      assert (data_current == data_previous);
      assert (valid_current == valid_previous);
      assert (last_current == last_previous);
      assert (current.write_ptr_q == previous.write_ptr_q);
      assert (current.read_ptr_q == previous.read_ptr_q);
      assert (current.count_q == previous.count_q);
      assert (current.entries == previous.entries);
      assert (current.head_q == previous.head_q);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Input stream
// ----------------------------------------------------------------------------
module axis_in_equal (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        accept_en,
  input  logic        ant_take
);

  logic       ready_current;
  logic       ready_previous;
  logic       valid_current;
  logic       valid_previous;
  logic [7:0] index_current;
  logic [7:0] index_previous;
  logic [7:0] volt_current;
  logic [7:0] volt_previous;
  logic       last_current;
  logic       last_previous;
  logic       drop_current;
  logic       drop_previous;

  // The reset pin is held high, so that the ready follows release 1.2, which
  // did not read the pin. The bench covers the ready at a reset's first edge.
  axis_in current (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (1'b1),
    .test_mode     (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ready_current),
    .s_axis_tlast  (s_axis_tlast),
    .accept_en     (accept_en),
    .ant_valid     (valid_current),
    .ant_index     (index_current),
    .ant_volt      (volt_current),
    .ant_last      (last_current),
    .ant_take      (ant_take),
    .drop          (drop_current)
  );

  axis_in_previous previous (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ready_previous),
    .s_axis_tlast  (s_axis_tlast),
    .accept_en     (accept_en),
    .ant_valid     (valid_previous),
    .ant_index     (index_previous),
    .ant_volt      (volt_previous),
    .ant_last      (last_previous),
    .ant_take      (ant_take),
    .drop          (drop_previous)
  );

  // The gridder takes an antenna only from a full beat register
  always_comb begin
    assume (!ant_take || current.full_q);
  end

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b1;
    end
  end

  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (started_q) begin
      assert (ready_current == ready_previous);
      assert (valid_current == valid_previous);
      assert (index_current == index_previous);
      assert (volt_current == volt_previous);
      assert (last_current == last_previous);
      assert (drop_current == drop_previous);
      assert (current.full_q == previous.full_q);
      assert (current.discard_q == previous.discard_q);
      assert (current.part_q == previous.part_q);
      assert (current.count_q == previous.count_q);
      assert (current.beat_data_q == previous.beat_data_q);
      assert (current.beat_num_q == previous.beat_num_q);
    end
  end

endmodule
