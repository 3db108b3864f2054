// ============================================================================
// cfg_port.sv : table and screen accesses into the core clock
// ============================================================================
module cfg_port (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  lite_clk,
  input  logic                  lite_rst,
  input  logic                  test_mode,
  input  logic                  core_ready,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [1:0]            cfg_target,
  input  logic [9:0]            cfg_index,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_done,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,

  input  logic                  eng_tbl_ce,
  input  logic [7:0]            eng_tbl_addr,
  input  logic [2:0]            eng_scr_ce,
  input  logic [7:0]            eng_scr_addr,

  output logic                  tbl_ce,
  output logic                  tbl_we,
  output logic [7:0]            tbl_addr,
  output logic [31:0]           tbl_wdata,
  input  logic [31:0]           tbl_rdata,
  output logic [2:0]            scr_ce,
  output logic [2:0]            scr_we,
  output logic [2:0][7:0]       scr_addr,
  output logic [127:0]          scr_wdata,
  input  logic [2:0][127:0]     scr_rdata
);

  logic             read_q;
  logic             merge_q;
  logic             write_q;
  logic             ack_q;
  logic [3:0][31:0] word_q;

  // --------------------------------------------------------------------------
  // Target selection
  // --------------------------------------------------------------------------
  // A table entry fills the low cell of its word.
  logic [3:0] target_select;
  logic       table_target;
  logic [1:0] cell_select;

  assign target_select = 4'b0001 << cfg_target;
  assign table_target  = target_select[0];
  assign cell_select   = table_target ? 2'd0 : cfg_index[1:0];

  // --------------------------------------------------------------------------
  // Completion, lite_clk side
  // --------------------------------------------------------------------------
  // ack_q stays high until the core side sees cfg_req fall, and is sampled
  // at one lite_clk edge only. A request that meets core_ready low ends at
  // once with an error. core_rst has cleared word_q by then, which makes the
  // error read return 0.
  assign cfg_done  = ack_q || (cfg_req && !core_ready);
  assign cfg_err   = !ack_q;
  assign cfg_rdata = word_q[cell_select];

  // --------------------------------------------------------------------------
  // Access sequence, clk side
  // --------------------------------------------------------------------------
  // Either reset abandons the access. Only the final write changes a macro,
  // which makes every access all or nothing. core_ready falls only after
  // core_rst, and a started access needs no other check.
  logic clear;
  logic engine_using;
  logic free;
  logic idle;

  assign clear        = core_rst || lite_rst;
  assign engine_using = |(target_select & {eng_scr_ce, eng_tbl_ce});
  assign free         = !engine_using;
  assign idle         = !(read_q || merge_q || write_q || ack_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_q  <= 1'b0;
      merge_q <= 1'b0;
      write_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      read_q  <= (idle && cfg_req && core_ready) || (read_q && !free);
      merge_q <= read_q && free;
      write_q <= (merge_q && cfg_write) || (write_q && !free);
      ack_q   <= (merge_q && !cfg_write) || (write_q && free) || (ack_q && cfg_req);
    end
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  logic access;

  assign access = read_q || write_q;

  assign tbl_ce    = eng_tbl_ce || (access && table_target);
  assign tbl_we    = !eng_tbl_ce && write_q && table_target;
  assign tbl_addr  = eng_tbl_ce ? eng_tbl_addr : cfg_index[7:0];
  assign tbl_wdata = word_q[0];

  for (genvar s = 0; s < 3; s++) begin : g_screen
    assign scr_ce[s]   = eng_scr_ce[s] || (access && target_select[s+1]);
    assign scr_we[s]   = !eng_scr_ce[s] && write_q && target_select[s+1];
    assign scr_addr[s] = eng_scr_ce[s] ? eng_scr_addr : cfg_index[9:2];
  end

  assign scr_wdata = word_q;

  // --------------------------------------------------------------------------
  // Word merge
  // --------------------------------------------------------------------------
  logic [3:0][31:0] macro_word;
  logic [3:0][31:0] merged_word;
  logic             word_gclk;

  always_comb begin
    case (cfg_target)
      2'd0:    macro_word = {96'd0, tbl_rdata};
      2'd1:    macro_word = scr_rdata[0];
      2'd2:    macro_word = scr_rdata[1];
      default: macro_word = scr_rdata[2];
    endcase
  end

  always_comb begin
    merged_word = macro_word;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (cfg_write && cfg_wstrb[b] && cell_select == 2'(c)) begin
          merged_word[c][8*b +: 8] = cfg_wdata[8*b +: 8];
        end
      end
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (merge_q || clear),
    .test_en (test_mode),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (clear) begin
      word_q <= '0;
    end else begin
      word_q <= merged_word;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  engine_table_spacing : assert property (
    @(posedge clk) disable iff (core_rst)
    !(eng_tbl_ce && $past(eng_tbl_ce))
  );

  engine_screen_spacing : assert property (
    @(posedge clk) disable iff (core_rst)
    (eng_scr_ce & $past(eng_scr_ce)) == 3'b000
  );

  ready_falls_in_reset : assert property (
    @(posedge clk)
    core_ready || !$past(core_ready) || $past(core_rst)
  );

  request_held : assert property (
    @(posedge lite_clk) disable iff (lite_rst)
    !$past(cfg_req && !cfg_done) || (cfg_req && {cfg_write, cfg_target, cfg_index} == $past({cfg_write, cfg_target, cfg_index}))
  );

  write_data_held : assert property (
    @(posedge lite_clk) disable iff (lite_rst)
    !$past(cfg_req && cfg_write && !cfg_done) || {cfg_wdata, cfg_wstrb} == $past({cfg_wdata, cfg_wstrb})
  );

endmodule
