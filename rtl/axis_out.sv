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
  output logic        image_sent,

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
  logic [3:0] read_ptr_d;
  logic       empty_d;

  // m_axis_tready arrives 550 ps into the cycle, so both outcomes are formed
  // from flip-flops and the port only selects between them.
  logic       load_taken;
  logic       load_held;
  logic [4:0] count_base;
  logic [4:0] count_taken;
  logic [4:0] count_held;
  logic       valid_held;

  assign load_taken  = (count_q != 5'd0);
  assign load_held   = (count_q != 5'd0) & !valid_q;
  assign count_base  = count_q + {4'd0, acc_push};
  assign count_taken = count_base - {4'd0, load_taken};
  assign count_held  = count_base - {4'd0, load_held};
  assign valid_held  = load_held | valid_q;

  // Refill the output register whenever it is empty or being taken
  assign load       = m_axis_tready ? load_taken : load_held;
  assign valid_d    = m_axis_tready ? load_taken : valid_held;
  assign count_d    = m_axis_tready ? count_taken : count_held;
  assign read_ptr_d = m_axis_tready ? read_ptr_q + {3'd0, load_taken} : read_ptr_q + {3'd0, load_held};
  assign empty_d    = m_axis_tready ? (count_taken == 5'd0) & !load_taken : (count_held == 5'd0) & !valid_held;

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
      read_ptr_q <= read_ptr_d;
      count_q    <= count_d;
      valid_q    <= valid_d;
      empty_q    <= empty_d;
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
  // The gate opens whenever the buffer holds a word, and m_axis_tready only
  // selects whether the register loads. A clock gate's enable is timed
  // against the gate's own clock, ahead of the registers' clock that the port
  // budget is measured from, so no port drives an enable.
  logic [64:0] head_q;
  logic        head_gclk;
  logic        head_en;

  assign head_en = load_taken | rst;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_en),
    .test_en (test_mode),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (rst) begin
      head_q <= '0;
    end else if (load) begin
      head_q <= entries[read_ptr_q];
    end
  end

  // An image counts when its last beat is taken
  logic sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= m_axis_tready & valid_q & head_q[64];
    end
  end

  assign m_axis_tdata  = head_q[63:0];
  assign m_axis_tlast  = head_q[64];
  assign m_axis_tvalid = valid_q;
  assign out_empty     = empty_q;
  assign image_sent    = sent_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(acc_push && count_q == 5'd16))
        else $error("axis_out: push into a full buffer");
      assert (!load || head_en)
        else $error("axis_out: head register load behind a closed gate");
    end
  end

endmodule
