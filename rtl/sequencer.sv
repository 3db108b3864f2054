// ============================================================================
// sequencer.sv : phase control, transform schedule and counters
// ============================================================================
module sequencer
  import fft_schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  output logic                         accept_en,
  input  logic                         drop,
  output logic                         grid_go,
  input  logic                         grid_done,
  input  logic                         grid_idle,

  input  logic [15:0]                  int_len,
  output logic                         core_ready,
  output logic                         engine_busy,
  output logic [15:0]                  sample_count,
  output logic [15:0]                  drop_count,
  output logic [15:0]                  image_count,
  input  logic                         out_empty,
  input  logic                         image_sent,

  output logic                         seq_grid_own,
  output logic [3:0]                   seq_grid_ce,
  output logic [3:0]                   seq_grid_we,
  output logic [3:0][7:0]              seq_grid_addr,
  output logic [127:0]                 seq_grid_wdata,
  input  logic [3:0][127:0]            grid_rdata,

  output logic [2:0]                   scr_ce,
  output logic [7:0]                   scr_addr,
  input  logic [2:0][127:0]            scr_rdata,

  output logic [2*LANES-1:0][4:0]      rd_addr,
  output logic [LANES-1:0]             iss_valid,
  output logic                         iss_store,
  output logic [LANES-1:0][31:0]       iss_coef_a,
  output logic [LANES-1:0][31:0]       iss_coef_b,
  output logic [LANES-1:0][4:0]        iss_dst_a,
  output logic [LANES-1:0][4:0]        iss_dst_b,
  output logic [15:0]                  iss_tag,
  output logic [LANES-1:0]             ld_we_a,
  output logic [LANES-1:0]             ld_we_b,
  output logic [LANES-1:0][4:0]        ld_dst_a,
  output logic [LANES-1:0][4:0]        ld_dst_b,
  output logic [LANES-1:0][31:0]       ld_data_a,
  output logic [LANES-1:0][31:0]       ld_data_b,
  input  logic [LANES-1:0]             st_valid,
  input  logic [LANES-1:0][15:0]       st_tag,
  input  logic [2*LANES-1:0][31:0]     st_data
);

  localparam int          PORTS           = 2 * LANES;
  localparam int          SLOTS           = (LANES == 2) ? 8 : 7;
  localparam int          BUTTERFLY_STEPS = STAGES * SLOTS;
  localparam logic [31:0] ONE             = 32'h0000_4000;

  // The tail is the gap between two butterfly runs. It holds the store of the
  // finished transform and the load of the next one, interleaved so that a
  // load never meets a store result in a lane output register. The steps
  // below must match the store steps in gen_fft_schedule.py.
  localparam int ROW_TAIL_END    = 15;
  localparam int COL_STORE_FIRST = (LANES == 2) ? 1 : 2;
  localparam int COL_STORE_LAST  = COL_STORE_FIRST + 14;
  localparam int COL_TAIL_END    = (LANES == 2) ? 44 : 36;
  localparam int COL_DRAIN_END   = COL_STORE_LAST + 5;

  typedef enum logic [1:0] {
    CLEAR,
    GRID,
    XFORM
  } phase_t;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [31:0] word_cell(input logic [127:0] word, input logic [1:0] index);
    return word[32*index +: 32];
  endfunction

  // --------------------------------------------------------------------------
  // Phase and transform state
  // --------------------------------------------------------------------------
  phase_t      phase_q;
  logic [7:0]  clear_count_q;
  logic        cols_q;
  logic        bfly_q;
  logic [5:0]  step_q;
  logic [2:0]  stage_q;
  logic [2:0]  slot_q;
  logic [6:0]  xform_q;
  logic        load_valid_q;
  logic        store_valid_q;
  logic [6:0]  store_xform_q;
  logic        done_seen_q;
  logic        idle_q;
  logic        drop_pending_q;
  logic [15:0] sample_count_q;
  logic [15:0] drop_count_q;
  logic [15:0] image_count_q;
  logic [15:0] last_index_q;
  logic        core_ready_q;
  logic        engine_busy_q;

  logic        first_sample;
  logic        last_sample;

  assign first_sample = (sample_count_q == '0);
  assign last_sample  = (sample_count_q == last_index_q);

  // Transform fields: rows are {v, layer}, columns are {layer, l}
  logic [1:0] load_layer;
  logic [4:0] load_v;
  logic [4:0] column;
  logic [1:0] store_layer;
  logic [4:0] store_line;

  assign load_layer  = cols_q ? xform_q[6:5] : xform_q[1:0];
  assign load_v      = xform_q[6:2];
  assign column = bitrev5(xform_q[4:0]);
  assign store_layer = cols_q ? store_xform_q[6:5] : store_xform_q[1:0];
  assign store_line  = cols_q ? store_xform_q[4:0] : store_xform_q[6:2];

  // --------------------------------------------------------------------------
  // Tail decode
  // --------------------------------------------------------------------------
  logic       in_tail;
  logic       out_wait;
  logic       tail_run;
  logic       tail_end;
  logic       row_store;
  logic       row_load;
  logic [2:0] row_load_word;
  logic       col_store;
  logic       col_screen;
  logic [2:0] col_store_word;
  logic [2:0] col_screen_word;
  logic       col_load;
  logic [4:0] col_load_index;
  logic       store_now;
  logic       load_now;

  assign in_tail = (phase_q == XFORM) && !bfly_q;

  // Each layer-3 column of the last sample waits for an empty output buffer
  assign out_wait = cols_q && store_valid_q && (store_layer == 2'd3) && last_sample
                 && !out_empty && (step_q == '0);
  assign tail_run = in_tail && !out_wait;

  // Row words 0 to 2 are stored ahead of the load and words 3 to 7 behind it.
  // Words 3 to 7 are read in the cycle their load lands, which is safe because
  // the register file is written at the end of that cycle.
  assign row_store     = store_valid_q && ((step_q <= 6'd2) || ((step_q >= 6'd11) && (step_q <= 6'd15)));
  assign row_load      = load_valid_q && (step_q >= 6'd6) && (step_q <= 6'd13);
  assign row_load_word = 3'(step_q - 6'd6);

  assign col_store       = store_valid_q && (step_q >= 6'(COL_STORE_FIRST)) && (step_q <= 6'(COL_STORE_LAST))
                        && (step_q[0] == 1'(COL_STORE_FIRST));
  assign col_screen      = store_valid_q && (store_layer != 2'd0) && (step_q <= 6'(COL_STORE_LAST - 1))
                        && (step_q[0] != 1'(COL_STORE_FIRST));
  assign col_store_word  = 3'((step_q - 6'(COL_STORE_FIRST)) >> 1);
  assign col_screen_word = 3'((step_q - 6'(COL_STORE_FIRST - 1)) >> 1);

  if (LANES == 2) begin : g_col_load_two
    // Early loads take the odd steps between store results, then run back to back
    always_comb begin
      col_load       = 1'b0;
      col_load_index = '0;
      if ((step_q >= 6'd3) && (step_q <= 6'd17) && step_q[0]) begin
        col_load       = load_valid_q;
        col_load_index = 5'((step_q - 6'd3) >> 1);
      end else if ((step_q >= 6'd19) && (step_q <= 6'd42)) begin
        col_load       = load_valid_q;
        col_load_index = 5'(step_q - 6'd11);
      end
    end
  end else begin : g_col_load_three
    // Loads go through the last lane, which stores never use
    assign col_load       = load_valid_q && (step_q >= 6'd3) && (step_q <= 6'd34);
    assign col_load_index = 5'(step_q - 6'd3);
  end

  assign store_now = tail_run && (cols_q ? col_store : row_store);
  assign load_now  = tail_run && (cols_q ? col_load : row_load);

  always_comb begin
    if (!cols_q) begin
      tail_end = (step_q == 6'(ROW_TAIL_END));
    end else if (load_valid_q) begin
      tail_end = (step_q == 6'(COL_TAIL_END));
    end else begin
      tail_end = (step_q == 6'(COL_DRAIN_END));
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly decode
  // --------------------------------------------------------------------------
  butterfly_t [LANES-1:0] entry;
  logic       [4:0]       span;
  logic                   bfly_end;
  logic                   zero_now;

  if (LANES == 2) begin : g_table_two
    assign entry = BUTTERFLY_L2[stage_q][slot_q];
  end else begin : g_table_three
    assign entry = BUTTERFLY_L3[stage_q][slot_q];
  end

  assign span     = 5'd16 >> stage_q;
  assign bfly_end = (step_q == 6'(BUTTERFLY_STEPS - 1));

  // The last of the four columns that share a grid word clears it
  assign zero_now = (phase_q == XFORM) && bfly_q && cols_q && (column[1:0] == 2'd3) && !step_q[5];

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  phase_t      phase_d;
  logic [7:0]  clear_count_d;
  logic        cols_d;
  logic        bfly_d;
  logic [5:0]  step_d;
  logic [2:0]  stage_d;
  logic [2:0]  slot_d;
  logic [6:0]  xform_d;
  logic        load_valid_d;
  logic        store_valid_d;
  logic [6:0]  store_xform_d;
  logic        done_seen_d;
  logic        drop_pending_d;
  logic [15:0] sample_count_d;
  logic [15:0] image_count_d;
  logic        rows_start;
  logic        drop_clear;

  assign rows_start = (phase_q == GRID) && (done_seen_q || grid_done) && grid_idle;
  assign drop_clear = (phase_q == GRID) && !rows_start && drop_pending_q && !done_seen_q && grid_idle && idle_q;

  always_comb begin
    phase_d        = phase_q;
    clear_count_d  = clear_count_q;
    cols_d         = cols_q;
    bfly_d         = bfly_q;
    step_d         = step_q;
    stage_d        = stage_q;
    slot_d         = slot_q;
    xform_d        = xform_q;
    load_valid_d   = load_valid_q;
    store_valid_d  = store_valid_q;
    store_xform_d  = store_xform_q;
    done_seen_d    = done_seen_q;
    drop_pending_d = drop_pending_q || drop;
    sample_count_d = sample_count_q;
    image_count_d  = image_count_q + {15'd0, image_sent};

    case (phase_q)
      CLEAR: begin
        clear_count_d = clear_count_q + 8'd1;
        if (clear_count_q == 8'hFF) begin
          phase_d = drop_pending_q ? CLEAR : GRID;
          if (drop_pending_q) begin
            drop_pending_d = drop;
          end
        end
      end

      GRID: begin
        done_seen_d = done_seen_q || grid_done;
        if (rows_start) begin
          phase_d       = XFORM;
          cols_d        = 1'b0;
          bfly_d        = 1'b0;
          step_d        = '0;
          xform_d       = '0;
          load_valid_d  = 1'b1;
          store_valid_d = 1'b0;
          done_seen_d   = 1'b0;
        end else if (drop_clear) begin
          phase_d        = CLEAR;
          clear_count_d  = '0;
          drop_pending_d = drop;
        end
      end

      default: begin
        if (bfly_q) begin
          step_d = step_q + 6'd1;
          slot_d = slot_q + 3'd1;
          if (slot_q == 3'(SLOTS - 1)) begin
            slot_d  = '0;
            stage_d = stage_q + 3'd1;
          end
          if (bfly_end) begin
            bfly_d        = 1'b0;
            step_d        = '0;
            store_valid_d = 1'b1;
            store_xform_d = xform_q;
            xform_d       = xform_q + 7'd1;
            load_valid_d  = (xform_q != 7'h7F);
          end
        end else if (tail_run) begin
          step_d = step_q + 6'd1;
          if (tail_end && load_valid_q) begin
            bfly_d  = 1'b1;
            step_d  = '0;
            stage_d = '0;
            slot_d  = '0;
          end else if (tail_end && !cols_q) begin
            cols_d        = 1'b1;
            step_d        = '0;
            xform_d       = '0;
            load_valid_d  = 1'b1;
            store_valid_d = 1'b0;
          end else if (tail_end) begin
            store_valid_d = 1'b0;
            clear_count_d = '0;
            phase_d       = drop_pending_q ? CLEAR : GRID;
            if (drop_pending_q) begin
              drop_pending_d = drop;
            end
            if (last_sample) begin
              sample_count_d = '0;
            end else begin
              sample_count_d = sample_count_q + 16'd1;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q        <= CLEAR;
      clear_count_q  <= '0;
      cols_q         <= 1'b0;
      bfly_q         <= 1'b0;
      step_q         <= '0;
      stage_q        <= '0;
      slot_q         <= '0;
      xform_q        <= '0;
      load_valid_q   <= 1'b0;
      store_valid_q  <= 1'b0;
      store_xform_q  <= '0;
      done_seen_q    <= 1'b0;
      idle_q         <= 1'b0;
      drop_pending_q <= 1'b0;
      sample_count_q <= '0;
      drop_count_q   <= '0;
      image_count_q  <= '0;
      core_ready_q   <= 1'b0;
      engine_busy_q  <= 1'b0;
    end else begin
      phase_q        <= phase_d;
      clear_count_q  <= clear_count_d;
      cols_q         <= cols_d;
      bfly_q         <= bfly_d;
      step_q         <= step_d;
      stage_q        <= stage_d;
      slot_q         <= slot_d;
      xform_q        <= xform_d;
      load_valid_q   <= load_valid_d;
      store_valid_q  <= store_valid_d;
      store_xform_q  <= store_xform_d;
      done_seen_q    <= done_seen_d;
      idle_q         <= grid_idle;
      drop_pending_q <= drop_pending_d;
      sample_count_q <= sample_count_d;
      image_count_q  <= image_count_d;
      engine_busy_q  <= (phase_q == XFORM);
      if (drop && (drop_count_q != 16'hFFFF)) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
      if ((phase_q == CLEAR) && (clear_count_q == 8'hFF)) begin
        core_ready_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Integration length
  // --------------------------------------------------------------------------
  logic        length_load;
  logic        length_clk;
  logic [15:0] last_index_d;

  assign length_load  = rows_start && first_sample;
  assign last_index_d = (int_len == '0) ? '0 : int_len - 16'd1;

  clock_gate u_length_gate (
    .clk     (clk),
    .en      (length_load || rst),
    .test_en (test_mode),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (rst) begin
      last_index_q <= '0;
    end else if (length_load) begin
      last_index_q <= last_index_d;
    end
  end

  assign accept_en    = core_ready_q;
  assign core_ready   = core_ready_q;
  assign engine_busy  = engine_busy_q;
  assign sample_count = sample_count_q;
  assign drop_count   = drop_count_q;
  assign image_count  = image_count_q;

  // --------------------------------------------------------------------------
  // Issue registers
  // --------------------------------------------------------------------------
  logic [LANES-1:0]        iss_valid_q;
  logic                    iss_store_q;
  logic [PORTS-1:0][4:0]   rd_addr_q;
  logic [LANES-1:0][31:0]  coef_b_q;
  logic [15:0]             tag_q;
  logic [2:0]              screen_sel_q;

  logic [LANES-1:0]        iss_valid_d;
  logic [PORTS-1:0][4:0]   rd_addr_d;
  logic [LANES-1:0][31:0]  coef_b_d;
  logic [15:0]             tag_d;
  logic [2:0]              store_word;

  assign store_word = cols_q ? col_store_word : step_q[2:0];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      if (bfly_q) begin
        iss_valid_d[n]     = (phase_q == XFORM) && entry[n].valid;
        rd_addr_d[2*n]     = entry[n].index;
        rd_addr_d[2*n + 1] = entry[n].index | span;
        coef_b_d[n]        = TWIDDLE[entry[n].twiddle];
      end else begin
        iss_valid_d[n]     = store_now && (n < 2);
        rd_addr_d[2*n]     = entry[n].index;
        rd_addr_d[2*n + 1] = entry[n].index | span;
        coef_b_d[n]        = ONE;
      end
    end

    // Stores read four entries on ports 0 to 3
    if (!bfly_q) begin
      for (int p = 0; p < 4; p++) begin
        rd_addr_d[p] = cols_q ? bitrev5({store_word, 2'(p)}) : {store_word, 2'(p)};
      end
    end

    tag_d = {1'b0, first_sample, last_sample, store_layer, store_line, store_word, 2'b00, cols_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid_q  <= '0;
      iss_store_q  <= 1'b0;
      screen_sel_q <= '0;
    end else begin
      iss_valid_q  <= iss_valid_d;
      iss_store_q  <= store_now;
      screen_sel_q <= scr_ce;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr_d;
    coef_b_q  <= coef_b_d;
    tag_q     <= tag_d;
  end

  // Screen values come straight from the macro read one cycle earlier
  logic [127:0] screen_word;

  always_comb begin
    screen_word = '0;
    for (int s = 0; s < 3; s++) begin
      screen_word |= scr_rdata[s] & {128{screen_sel_q[s]}};
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      iss_dst_a[n]  = rd_addr_q[2*n];
      iss_dst_b[n]  = rd_addr_q[2*n + 1];
      iss_coef_a[n] = ONE;
      iss_coef_b[n] = coef_b_q[n];
      if ((n < 2) && (screen_sel_q != '0)) begin
        iss_coef_a[n] = word_cell(screen_word, 2'(2*n));
        iss_coef_b[n] = word_cell(screen_word, 2'(2*n + 1));
      end
    end
  end

  assign iss_valid = iss_valid_q;
  assign iss_store = iss_store_q;
  assign rd_addr   = rd_addr_q;
  assign iss_tag   = tag_q;

  // --------------------------------------------------------------------------
  // Screen reads
  // --------------------------------------------------------------------------
  logic [2:0] scr_ce_q;
  logic [7:0] scr_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scr_ce_q <= '0;
    end else begin
      scr_ce_q <= '0;
      if (tail_run && cols_q && col_screen) begin
        scr_ce_q[store_layer - 2'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scr_addr_q <= {store_xform_q[4:0], col_screen_word};
  end

  assign scr_ce   = scr_ce_q;
  assign scr_addr = scr_addr_q;

  // --------------------------------------------------------------------------
  // Grid loads
  // --------------------------------------------------------------------------
  logic       load_ce_q;
  logic [1:0] load_layer_q;
  logic [7:0] load_addr_q;
  logic [4:0] load_entry_q;
  logic [1:0] load_cell_q;
  logic       load_cols_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ce_q <= 1'b0;
    end else begin
      load_ce_q <= load_now;
    end
  end

  always_ff @(posedge clk) begin
    load_layer_q <= load_layer;
    load_cell_q  <= column[1:0];
    load_cols_q  <= cols_q;
    if (cols_q) begin
      load_addr_q  <= {bitrev5(col_load_index), column[4:2]};
      load_entry_q <= bitrev5(col_load_index);
    end else begin
      load_addr_q  <= {load_v, row_load_word};
      load_entry_q <= {row_load_word, 2'b00};
    end
  end

  // Load data is presented in the cycle the macro returns it
  logic             ld_valid_q;
  logic             ld_cols_q;
  logic [1:0]       ld_layer_q;
  logic [1:0]       ld_cell_q;
  logic [4:0]       ld_entry_q;
  logic [127:0]     ld_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= load_ce_q;
    end
  end

  always_ff @(posedge clk) begin
    ld_cols_q  <= load_cols_q;
    ld_layer_q <= load_layer_q;
    ld_cell_q  <= load_cell_q;
    ld_entry_q <= load_entry_q;
  end

  assign ld_word = grid_rdata[ld_layer_q];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      ld_we_a[n]   = ld_valid_q && (ld_cols_q ? (n == LANES - 1) : (n < 2));
      ld_we_b[n]   = ld_valid_q && !ld_cols_q && (n < 2);
      ld_dst_a[n]  = ld_entry_q | 5'(2*n);
      ld_dst_b[n]  = ld_entry_q | 5'(2*n + 1);
      ld_data_a[n] = word_cell(ld_word, 2'(2*n));
      ld_data_b[n] = word_cell(ld_word, 2'(2*n + 1));
    end

    // Column loads carry one cell through port A of the last lane
    ld_dst_a[LANES-1] = ld_cols_q ? ld_entry_q : ld_entry_q | 5'(2*(LANES - 1));
    if (ld_cols_q) begin
      ld_data_a[LANES-1] = word_cell(ld_word, ld_cell_q);
    end
  end

  // --------------------------------------------------------------------------
  // Grid clears and zero writes
  // --------------------------------------------------------------------------
  logic [3:0] sweep_we_q;
  logic [7:0] sweep_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_we_q <= '0;
    end else begin
      sweep_we_q <= '0;
      if (phase_q == CLEAR) begin
        sweep_we_q <= 4'hF;
      end else if (zero_now) begin
        sweep_we_q[load_layer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_addr_q <= (phase_q == CLEAR) ? clear_count_q : {step_q[4:0], column[4:2]};
  end

  // --------------------------------------------------------------------------
  // Grid ports
  // --------------------------------------------------------------------------
  logic       grid_go_q;
  logic       grid_own_q;
  logic       row_result;
  logic [3:0] load_grid;
  logic [3:0] store_grid;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_go_q  <= 1'b0;
      grid_own_q <= 1'b1;
    end else begin
      grid_go_q  <= (phase_q == GRID) && !done_seen_q && !grid_done && !drop && !drop_pending_q;
      grid_own_q <= (phase_q != GRID);
    end
  end

  assign grid_go      = grid_go_q;
  assign seq_grid_own = grid_own_q;

  // Row store results go straight from the lane output registers to the grid
  assign row_result = st_valid[0] && (st_tag[0][2:0] == 3'd0);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      load_grid[g]  = load_ce_q && (load_layer_q == 2'(g));
      store_grid[g] = row_result && (st_tag[0][12:11] == 2'(g));

      seq_grid_ce[g] = load_grid[g] || sweep_we_q[g] || store_grid[g];
      seq_grid_we[g] = sweep_we_q[g] || store_grid[g];
      if (load_grid[g]) begin
        seq_grid_addr[g] = load_addr_q;
      end else if (sweep_we_q[g]) begin
        seq_grid_addr[g] = sweep_addr_q;
      end else begin
        seq_grid_addr[g] = st_tag[0][10:3];
      end
    end
  end

  assign seq_grid_wdata = {st_data[3], st_data[2], st_data[1], st_data[0]} & {128{row_result}};

  // --------------------------------------------------------------------------
  // Hazard checks
  // --------------------------------------------------------------------------
  logic [31:0]             bfly_reads;
  logic [31:0]             store_reads;
  logic [31:0]             bfly_writes;
  logic [31:0]             load_writes;
  logic [4:0][31:0]        result_pending_q;
  logic [31:0]             load_pending_q;
  logic [31:0]             unread_q;
  logic [4:1][LANES-1:0]   issue_history_q;
  logic [2:0]              screen_prev_q;

  always_comb begin
    bfly_reads  = '0;
    store_reads = '0;
    bfly_writes = '0;
    load_writes = '0;
    for (int n = 0; n < LANES; n++) begin
      if (iss_valid[n] && !iss_store) begin
        bfly_reads[rd_addr[2*n]]     = 1'b1;
        bfly_reads[rd_addr[2*n + 1]] = 1'b1;
        bfly_writes[iss_dst_a[n]]    = 1'b1;
        bfly_writes[iss_dst_b[n]]    = 1'b1;
      end
      if (iss_valid[n] && iss_store) begin
        store_reads[rd_addr[2*n]]     = 1'b1;
        store_reads[rd_addr[2*n + 1]] = 1'b1;
      end
      if (ld_we_a[n]) begin
        load_writes[ld_dst_a[n]] = 1'b1;
      end
      if (ld_we_b[n]) begin
        load_writes[ld_dst_b[n]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending_q <= '0;
      load_pending_q   <= '0;
      unread_q         <= '0;
      issue_history_q  <= '0;
      screen_prev_q    <= '0;
    end else begin
      result_pending_q <= {bfly_writes, result_pending_q[4:1]};
      load_pending_q   <= load_writes;
      unread_q         <= (unread_q & ~store_reads) | bfly_writes;
      issue_history_q  <= {issue_history_q[3:1], iss_valid};
      screen_prev_q    <= scr_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      // Butterfly results are readable 6 cycles after issue, loads 2 cycles after
      assert (((bfly_reads | store_reads) & (result_pending_q[0] | result_pending_q[1] | result_pending_q[2]
              | result_pending_q[3] | result_pending_q[4])) == '0)
        else $error("sequencer: entry read before its butterfly result landed");
      assert ((bfly_reads & (load_writes | load_pending_q)) == '0)
        else $error("sequencer: entry read before its load landed");

      // A load may overwrite an entry only once the store has read it
      assert ((load_pending_q & unread_q & ~store_reads) == '0)
        else $error("sequencer: load overwrote an entry the store had not read");

      // One write port for each entry and cycle
      assert ((load_writes & result_pending_q[1]) == '0)
        else $error("sequencer: load and butterfly result write one entry in one cycle");
      assert ($countones(bfly_writes) == 2 * $countones(iss_valid & {LANES{!iss_store}}))
        else $error("sequencer: two butterflies write one entry");
      assert ($countones(load_writes) == $countones(ld_we_a) + $countones(ld_we_b))
        else $error("sequencer: two loads write one entry");

      for (int n = 0; n < LANES; n++) begin
        assert (!((ld_we_a[n] || ld_we_b[n]) && issue_history_q[4][n]))
          else $error("sequencer: load meets a result in lane %0d output register", n);
      end

      for (int g = 0; g < 4; g++) begin
        assert ($countones({load_grid[g], sweep_we_q[g], store_grid[g]}) <= 1)
          else $error("sequencer: two accesses to grid %0d in one cycle", g);
      end

      assert (!((scr_ce != '0) && (screen_prev_q != '0)))
        else $error("sequencer: screen read in two consecutive cycles");
    end
  end

endmodule
