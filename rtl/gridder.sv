// ============================================================================
// gridder.sv : antenna table look-up and grid accumulation
// ============================================================================
module gridder (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic                grid_go,
  input  logic                ant_valid,
  input  logic [7:0]          ant_index,
  input  logic [7:0]          ant_volt,
  input  logic                ant_last,
  output logic                ant_take,
  output logic                grid_done,
  output logic                grid_idle,

  output logic                tbl_ce,
  output logic [7:0]          tbl_addr,
  input  logic [31:0]         tbl_rdata,

  output logic [3:0]          grid_ce,
  output logic [3:0]          grid_we,
  output logic [7:0]          grid_addr,
  output logic [127:0]        grid_wdata,
  input  logic [3:0][127:0]   grid_rdata
);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // Antennas are taken only in every second cycle of a free-running slot, so
  // reads (t + 2) and writes (t + 5) never meet on a grid even when antennas
  // arrive with odd gaps.
  logic slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  // Hold off after antenna 255 until the grid phase ends, because grid_go
  // stays high until the write of that antenna and the beat register may
  // already hold the next sample.
  logic sample_end_q;

  always_ff @(posedge clk) begin
    if (rst || !grid_go) begin
      sample_end_q <= 1'b0;
    end else if (ant_take && ant_last) begin
      sample_end_q <= 1'b1;
    end
  end

  assign ant_take = grid_go & ant_valid & slot_q & !sample_end_q;
  assign tbl_ce   = ant_take;
  assign tbl_addr = ant_index;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  logic              s1_valid;
  logic              s1_last;
  logic [7:0]        s1_volt;

  logic              s2_valid;
  logic              s2_last;
  logic              s2_en;
  logic [1:0]        s2_layer;
  logic [7:0]        s2_addr;
  logic [1:0]        s2_cell;
  logic [7:0]        s2_volt;

  logic              s3_valid;
  logic              s3_last;
  logic              s3_en;
  logic [1:0]        s3_layer;
  logic [7:0]        s3_addr;
  logic [1:0]        s3_cell;
  logic [7:0]        s3_volt;
  logic [3:0]        s3_read_sel;
  logic              s3_forward;

  logic              s4_valid;
  logic              s4_last;
  logic              s4_en;
  logic [1:0]        s4_layer;
  logic [7:0]        s4_addr;
  logic [1:0]        s4_cell;
  logic [7:0]        s4_volt;

  logic              s5_en;
  logic [1:0]        s5_layer;
  logic [7:0]        s5_addr;

  logic              done_q;
  logic              idle_q;

  // Antenna n + 1 reads in t + 4, one cycle before antenna n writes
  logic              forward;

  assign forward = s2_en & s4_en & (s2_layer == s4_layer) & (s2_addr == s4_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid    <= 1'b0;
      s1_last     <= 1'b0;
      s1_volt     <= '0;
      s2_valid    <= 1'b0;
      s2_last     <= 1'b0;
      s2_en       <= 1'b0;
      s2_layer    <= '0;
      s2_addr     <= '0;
      s2_cell     <= '0;
      s2_volt     <= '0;
      s3_valid    <= 1'b0;
      s3_last     <= 1'b0;
      s3_en       <= 1'b0;
      s3_layer    <= '0;
      s3_addr     <= '0;
      s3_cell     <= '0;
      s3_volt     <= '0;
      s3_read_sel <= '0;
      s3_forward  <= 1'b0;
      s4_valid    <= 1'b0;
      s4_last     <= 1'b0;
      s4_en       <= 1'b0;
      s4_layer    <= '0;
      s4_addr     <= '0;
      s4_cell     <= '0;
      s4_volt     <= '0;
      s5_en       <= 1'b0;
      s5_layer    <= '0;
      s5_addr     <= '0;
      done_q      <= 1'b0;
      idle_q      <= 1'b1;
    end else begin
      // t: table read
      s1_valid    <= ant_take;
      s1_last     <= ant_take & ant_last;
      s1_volt     <= ant_volt;

      // t + 1: table entry
      s2_valid    <= s1_valid;
      s2_last     <= s1_last;
      s2_en       <= s1_valid & tbl_rdata[12];
      s2_layer    <= tbl_rdata[11:10];
      s2_addr     <= {tbl_rdata[9:5], tbl_rdata[4:2]};
      s2_cell     <= tbl_rdata[1:0];
      s2_volt     <= s1_volt;

      // t + 2: grid read
      s3_valid    <= s2_valid;
      s3_last     <= s2_last;
      s3_en       <= s2_en;
      s3_layer    <= s2_layer;
      s3_addr     <= s2_addr;
      s3_cell     <= s2_cell;
      s3_volt     <= s2_volt;
      s3_forward  <= forward;
      for (int g = 0; g < 4; g++) begin
        s3_read_sel[g] <= s2_en & !forward & (s2_layer == g[1:0]);
      end

      // t + 3: read data
      s4_valid    <= s3_valid;
      s4_last     <= s3_last;
      s4_en       <= s3_en;
      s4_layer    <= s3_layer;
      s4_addr     <= s3_addr;
      s4_cell     <= s3_cell;
      s4_volt     <= s3_volt;

      // t + 4: sum
      s5_en       <= s4_en;
      s5_layer    <= s4_layer;
      s5_addr     <= s4_addr;

      done_q      <= s4_valid & s4_last;
      idle_q      <= !(ant_take | s1_valid | s2_valid | s3_valid | s4_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------
  logic [127:0] word_q;
  logic [127:0] result_q;
  logic [127:0] word_d;
  logic         word_gclk;

  always_comb begin
    word_d = {128{s3_forward}} & result_q;
    for (int g = 0; g < 4; g++) begin
      word_d = word_d | ({128{s3_read_sel[g]}} & grid_rdata[g]);
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (s3_en | rst),
    .test_en (test_mode),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (rst) begin
      word_q <= '0;
    end else begin
      word_q <= word_d;
    end
  end

  // --------------------------------------------------------------------------
  // Cell update
  // --------------------------------------------------------------------------
  logic [31:0]  target;
  logic [16:0]  re_sum;
  logic [16:0]  im_sum;
  logic [15:0]  re_sat;
  logic [15:0]  im_sat;
  logic [127:0] result_d;
  logic         result_gclk;

  assign target = word_q[32*s4_cell +: 32];

  assign re_sum = {target[15], target[15:0]}  + {{5{s4_volt[3]}}, s4_volt[3:0], 8'd0};
  assign im_sum = {target[31], target[31:16]} + {{5{s4_volt[7]}}, s4_volt[7:4], 8'd0};

  assign re_sat = (re_sum[16] == re_sum[15]) ? re_sum[15:0] : {re_sum[16], {15{!re_sum[16]}}};
  assign im_sat = (im_sum[16] == im_sum[15]) ? im_sum[15:0] : {im_sum[16], {15{!im_sum[16]}}};

  always_comb begin
    result_d = word_q;
    for (int j = 0; j < 4; j++) begin
      if (s4_cell == j[1:0]) begin
        result_d[32*j +: 32] = {im_sat, re_sat};
      end
    end
  end

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (s4_en | rst),
    .test_en (test_mode),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    if (rst) begin
      result_q <= '0;
    end else begin
      result_q <= result_d;
    end
  end

  // --------------------------------------------------------------------------
  // Grid port
  // --------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      grid_we[g] = s5_en & (s5_layer == g[1:0]);
      grid_ce[g] = grid_we[g] | (s2_en & (s2_layer == g[1:0]));
    end
  end

  assign grid_addr  = s5_en ? s5_addr : s2_addr;
  assign grid_wdata = result_q;

  assign grid_done  = done_q;
  assign grid_idle  = idle_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s2_en && s5_en))
        else $error("gridder: grid read and write in one cycle");
    end
  end

endmodule
