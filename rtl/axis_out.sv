// ============================================================================
// axis_out.sv : output beat buffer with registered stream outputs
// ============================================================================
module axis_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        acc_push,
  input  logic [63:0] acc_data,
  input  logic        acc_last,
  output logic        out_empty,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Pointers and state
  // --------------------------------------------------------------------------
  logic [3:0] write_ptr_q;
  logic [3:0] read_ptr_q;
  logic [4:0] count_q;
  logic       valid_q;
  logic       empty_q;

  logic       load;
  logic       valid_d;
  logic [4:0] count_d;

  // Refill the output register whenever it is empty or being taken
  assign load    = (count_q != 5'd0) & (!valid_q | m_axis_tready);
  assign valid_d = load | (valid_q & !m_axis_tready);
  assign count_d = count_q + {4'd0, acc_push} - {4'd0, load};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      valid_q     <= 1'b0;
      empty_q     <= 1'b1;
    end else begin
      if (acc_push) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (load) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
      count_q <= count_d;
      valid_q <= valid_d;
      empty_q <= (count_d == 5'd0) & !valid_d;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][64:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [64:0] entry_q;
    logic        entry_gclk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      ((acc_push & (write_ptr_q == i)) | rst),
      .test_en (test_mode),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= {acc_last, acc_data};
      end
    end

    assign entries[i] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [64:0] head_q;
  logic        head_gclk;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (load | rst),
    .test_en (test_mode),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (rst) begin
      head_q <= '0;
    end else begin
      head_q <= entries[read_ptr_q];
    end
  end

  assign m_axis_tdata  = head_q[63:0];
  assign m_axis_tlast  = head_q[64];
  assign m_axis_tvalid = valid_q;
  assign out_empty     = empty_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(acc_push && count_q == 5'd16))
        else $error("axis_out: push into a full buffer");
    end
  end

endmodule
