// ============================================================================
// axis_in.sv : input beat register, antenna split and beat check
// ============================================================================
module axis_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  input  logic        accept_en,
  output logic        ant_valid,
  output logic [7:0]  ant_index,
  output logic [7:0]  ant_volt,
  output logic        ant_last,
  input  logic        ant_take,
  output logic        drop
);

  logic        ready_q;
  logic        full_q;
  logic        discard_q;
  logic        drop_q;
  logic [1:0]  part_q;
  logic [5:0]  count_q;
  logic [31:0] beat_data_q;
  logic [5:0]  beat_num_q;

  // --------------------------------------------------------------------------
  // Beat check
  // --------------------------------------------------------------------------
  logic beat_in;
  logic at_end;
  logic malformed;
  logic keep;
  logic empties;
  logic full_d;
  logic discard_d;

  assign beat_in   = s_axis_tvalid & ready_q;
  assign at_end    = count_q == 6'd63;
  assign malformed = beat_in & !discard_q & (s_axis_tlast ^ at_end);
  assign keep      = beat_in & !discard_q & !(s_axis_tlast ^ at_end);
  assign empties   = ant_take & (part_q == 2'd3);

  assign full_d    = keep | (full_q & !empties);

  // Beat 63 without TLAST starts the discard, the next TLAST ends it
  assign discard_d = discard_q ? !(beat_in & s_axis_tlast) : (malformed & at_end);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // The ready also sees the reset pin, because rst comes one edge later and
  // the port would otherwise be open at the second edge of a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      full_q    <= 1'b0;
      discard_q <= 1'b0;
      drop_q    <= 1'b0;
      part_q    <= '0;
      count_q   <= '0;
    end else begin
      ready_q   <= rst_n & (discard_d | (accept_en & !full_d));
      full_q    <= full_d;
      discard_q <= discard_d;
      drop_q    <= malformed;

      if (keep) begin
        part_q <= '0;
      end else if (ant_take) begin
        part_q <= part_q + 2'd1;
      end

      // The count wraps from 63 to 0 on a good TLAST
      if (beat_in & !discard_q) begin
        count_q <= keep ? count_q + 6'd1 : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  // The gate opens in every cycle that can bring a beat, and the stream
  // ports only select the register's next value, because a clock gate's
  // enable is timed against the gate's own, earlier clock.
  logic beat_gclk;
  logic beat_en;

  assign beat_en = (ready_q & !discard_q) | ant_take | rst;

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (beat_en),
    .test_en (test_mode),
    .gclk    (beat_gclk)
  );

  // Each take shifts the next antenna into the low byte
  always_ff @(posedge beat_gclk) begin
    if (rst) begin
      beat_data_q <= '0;
      beat_num_q  <= '0;
    end else if (keep) begin
      beat_data_q <= s_axis_tdata;
      beat_num_q  <= count_q;
    end else if (ant_take) begin
      beat_data_q <= {8'd0, beat_data_q[31:8]};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign s_axis_tready = ready_q;
  assign drop          = drop_q;
  assign ant_valid     = full_q;
  assign ant_index     = {beat_num_q, part_q};
  assign ant_volt      = beat_data_q[7:0];
  assign ant_last      = (beat_num_q == 6'd63) & (part_q == 2'd3);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ant_take || full_q)
        else $error("axis_in: antenna taken from an empty beat register");
      assert (!keep || !full_q)
        else $error("axis_in: beat loaded into a full beat register");
      assert (!(keep || ant_take) || beat_en)
        else $error("axis_in: beat register update behind a closed gate");
    end
  end

endmodule
