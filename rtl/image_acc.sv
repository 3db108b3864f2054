// ============================================================================
// image_acc.sv : layer sum, squared magnitude and image integration
// ============================================================================
module image_acc (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         st_valid,
  input  logic [15:0]  st_tag,
  input  logic [127:0] st_data,

  output logic         sum_ce,
  output logic         sum_we,
  output logic [7:0]   sum_addr,
  output logic [127:0] sum_wdata,
  input  logic [127:0] sum_rdata,

  output logic         img_ce,
  output logic         img_we,
  output logic [7:0]   img_addr,
  output logic [127:0] img_wdata,
  input  logic [127:0] img_rdata,

  output logic         acc_push,
  output logic [63:0]  acc_data,
  output logic         acc_last
);

  // --------------------------------------------------------------------------
  // Store pipeline
  // --------------------------------------------------------------------------
  // A column store enters in cycle r. u_sum is read in r and written in
  // r + 3, so every read falls between the writes of the store before and
  // the store after it, and only that earlier write needs forwarding.
  // u_image is read in r + 3 and written in r + 8, which leaves the image add
  // and its saturation a cycle each, because the write data must travel to
  // the macro. Two stores are still pending when a u_image word is read, so
  // the sequencer must not store one image word twice within 8 cycles (it
  // never does, since a sample stores every word once); an assertion holds
  // it. Read data is registered before any arithmetic because the macro
  // output arrives late in the cycle.
  logic       take;

  // All column stores
  logic       v1;
  logic       v2;
  logic       v3;

  // Layer 3 only
  logic       v4;
  logic       v5;
  logic       v6;
  logic       v7;
  logic       v8;
  logic       v9;

  logic [1:0] layer1;
  logic [1:0] layer2;
  logic [1:0] layer3;

  logic       first1;
  logic       first2;
  logic       first3;
  logic       first4;
  logic       first5;
  logic       first6;

  logic       last1;
  logic       last2;
  logic       last3;
  logic       last4;
  logic       last5;
  logic       last6;
  logic       last7;
  logic       last8;

  logic [7:0] addr1;
  logic [7:0] addr2;
  logic [7:0] addr3;
  logic [7:0] addr4;
  logic [7:0] addr5;
  logic [7:0] addr6;
  logic [7:0] addr7;
  logic [7:0] addr8;
  logic       image_end9;

  logic       sum_read;
  logic       sum_write;
  logic       img_read;
  logic       img_write;
  logic       sum_forward;

  assign take      = st_valid & (st_tag[2:0] == 3'd1);

  assign sum_read  = take & (st_tag[12:11] != 2'd0);
  assign sum_write = v3 & (layer3 != 2'd3);
  assign img_read  = v3 & (layer3 == 2'd3) & !first3;
  assign img_write = v8 & !last8;

  // Forward from the store two cycles ahead, whose write is still pending
  assign sum_forward = v1 & (layer1 != 2'd0) & sum_write & (addr1 == addr3);

  always_ff @(posedge clk) begin
    if (rst) begin
      v1            <= 1'b0;
      v2            <= 1'b0;
      v3            <= 1'b0;
      v4            <= 1'b0;
      v5            <= 1'b0;
      v6            <= 1'b0;
      v7            <= 1'b0;
      v8            <= 1'b0;
      v9            <= 1'b0;
      layer1        <= '0;
      layer2        <= '0;
      layer3        <= '0;
      first1        <= 1'b0;
      first2        <= 1'b0;
      first3        <= 1'b0;
      first4        <= 1'b0;
      first5        <= 1'b0;
      first6        <= 1'b0;
      last1         <= 1'b0;
      last2         <= 1'b0;
      last3         <= 1'b0;
      last4         <= 1'b0;
      last5         <= 1'b0;
      last6         <= 1'b0;
      last7         <= 1'b0;
      addr1         <= '0;
      addr2         <= '0;
      addr3         <= '0;
      addr4         <= '0;
      addr5         <= '0;
      addr6         <= '0;
      addr7         <= '0;
      last8         <= 1'b0;
      addr8         <= '0;
      image_end9    <= 1'b0;
    end else begin
      // Tag {0, first, last, layer, l, k, kind}
      v1            <= take;
      layer1        <= st_tag[12:11];
      first1        <= st_tag[14];
      last1         <= st_tag[13];
      addr1         <= st_tag[10:3];

      v2            <= v1;
      layer2        <= layer1;
      first2        <= first1;
      last2         <= last1;
      addr2         <= addr1;

      v3            <= v2;
      layer3        <= layer2;
      first3        <= first2;
      last3         <= last2;
      addr3         <= addr2;

      v4            <= v3 & (layer3 == 2'd3);
      first4        <= first3;
      last4         <= last3;
      addr4         <= addr3;

      v5            <= v4;
      first5        <= first4;
      last5         <= last4;
      addr5         <= addr4;

      v6            <= v5;
      first6        <= first5;
      last6         <= last5;
      addr6         <= addr5;

      v7            <= v6;
      last7         <= last6;
      addr7         <= addr6;

      v8            <= v7;
      last8         <= last7;
      addr8         <= addr7;
      v9            <= v8 & last8;
      image_end9    <= addr8 == 8'hFF;
    end
  end

  // --------------------------------------------------------------------------
  // Store data
  // --------------------------------------------------------------------------
  logic [127:0] y_q;
  logic         y_gclk;

  clock_gate u_y_gate (
    .clk     (clk),
    .en      (take | rst),
    .test_en (test_mode),
    .gclk    (y_gclk)
  );

  always_ff @(posedge y_gclk) begin
    if (rst) begin
      y_q <= '0;
    end else begin
      y_q <= st_data;
    end
  end

  // --------------------------------------------------------------------------
  // Layer sum
  // --------------------------------------------------------------------------
  logic [127:0] read_q;
  logic [127:0] sum_q;
  logic [127:0] sum_d;
  logic         read_gclk;
  logic         sum_gclk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      ((v1 & (layer1 != 2'd0)) | rst),
    .test_en (test_mode),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= sum_forward ? sum_q : sum_rdata;
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      logic [16:0] total;
      total = {read_q[16*h+15], read_q[16*h +: 16]} + {y_q[16*h+15], y_q[16*h +: 16]};
      if (layer2 == 2'd0) begin
        sum_d[16*h +: 16] = y_q[16*h +: 16];
      end else if (total[16] != total[15]) begin
        sum_d[16*h +: 16] = {total[16], {15{!total[16]}}};
      end else begin
        sum_d[16*h +: 16] = total[15:0];
      end
    end
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (v2 | rst),
    .test_en (test_mode),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    if (rst) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_d;
    end
  end

  // --------------------------------------------------------------------------
  // Squared magnitude
  // --------------------------------------------------------------------------
  // Each part t is split as 256 th + tl (th signed, tl unsigned), so that
  // t^2 = 65536 th^2 + 512 th tl + tl^2 is built from 8 x 8 products. The
  // products, their re + im sums and the final sum take one cycle each.
  logic [3:0][14:0] high_re_d;
  logic [3:0][14:0] high_im_d;
  logic [3:0][16:0] cross_re_d;
  logic [3:0][16:0] cross_im_d;
  logic [3:0][15:0] low_re_d;
  logic [3:0][15:0] low_im_d;
  logic [3:0][14:0] high_re_q;
  logic [3:0][14:0] high_im_q;
  logic [3:0][16:0] cross_re_q;
  logic [3:0][16:0] cross_im_q;
  logic [3:0][15:0] low_re_q;
  logic [3:0][15:0] low_im_q;
  logic [3:0][15:0] high_q;
  logic [3:0][17:0] cross_q;
  logic [3:0][16:0] low_q;
  logic [3:0][31:0] power_q;
  logic             product_gclk;
  logic             partial_gclk;
  logic             power_gclk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [7:0]  re_high;
      logic signed [7:0]  im_high;
      logic signed [8:0]  re_low;
      logic signed [8:0]  im_low;
      logic signed [14:0] re_high_sq;
      logic signed [14:0] im_high_sq;
      logic signed [16:0] re_cross;
      logic signed [16:0] im_cross;

      re_high       = sum_q[32*j+8  +: 8];
      im_high       = sum_q[32*j+24 +: 8];
      re_low        = {1'b0, sum_q[32*j    +: 8]};
      im_low        = {1'b0, sum_q[32*j+16 +: 8]};

      re_high_sq    = re_high * re_high;
      im_high_sq    = im_high * im_high;
      re_cross      = re_high * re_low;
      im_cross      = im_high * im_low;

      high_re_d[j]  = re_high_sq;
      high_im_d[j]  = im_high_sq;
      cross_re_d[j] = re_cross;
      cross_im_d[j] = im_cross;
      low_re_d[j]   = re_low[7:0] * re_low[7:0];
      low_im_d[j]   = im_low[7:0] * im_low[7:0];
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .en      ((v3 & (layer3 == 2'd3)) | rst),
    .test_en (test_mode),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    if (rst) begin
      high_re_q  <= '0;
      high_im_q  <= '0;
      cross_re_q <= '0;
      cross_im_q <= '0;
      low_re_q   <= '0;
      low_im_q   <= '0;
    end else begin
      high_re_q  <= high_re_d;
      high_im_q  <= high_im_d;
      cross_re_q <= cross_re_d;
      cross_im_q <= cross_im_d;
      low_re_q   <= low_re_d;
      low_im_q   <= low_im_d;
    end
  end

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (v4 | rst),
    .test_en (test_mode),
    .gclk    (partial_gclk)
  );

  always_ff @(posedge partial_gclk) begin
    if (rst) begin
      high_q  <= '0;
      cross_q <= '0;
      low_q   <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        high_q[j]  <= {1'b0, high_re_q[j]} + {1'b0, high_im_q[j]};
        cross_q[j] <= {cross_re_q[j][16], cross_re_q[j]} + {cross_im_q[j][16], cross_im_q[j]};
        low_q[j]   <= {1'b0, low_re_q[j]} + {1'b0, low_im_q[j]};
      end
    end
  end

  clock_gate u_power_gate (
    .clk     (clk),
    .en      (v5 | rst),
    .test_en (test_mode),
    .gclk    (power_gclk)
  );

  always_ff @(posedge power_gclk) begin
    if (rst) begin
      power_q <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        power_q[j] <= {high_q[j], 16'd0} + {{5{cross_q[j][17]}}, cross_q[j], 9'd0} + {15'd0, low_q[j]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Image integration
  // --------------------------------------------------------------------------
  logic [127:0] old_q;
  logic [127:0] img_q;
  logic [127:0] img_d;
  logic         old_gclk;
  logic         img_gclk;

  clock_gate u_old_gate (
    .clk     (clk),
    .en      ((v4 & !first4) | rst),
    .test_en (test_mode),
    .gclk    (old_gclk)
  );

  always_ff @(posedge old_gclk) begin
    if (rst) begin
      old_q <= '0;
    end else begin
      old_q <= img_rdata;
    end
  end

  logic [3:0][32:0] total_q;
  logic             total_gclk;

  clock_gate u_total_gate (
    .clk     (clk),
    .en      (v6 | rst),
    .test_en (test_mode),
    .gclk    (total_gclk)
  );

  always_ff @(posedge total_gclk) begin
    if (rst) begin
      total_q <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (first6) begin
          total_q[j] <= {1'b0, power_q[j]};
        end else begin
          total_q[j] <= {1'b0, old_q[32*j +: 32]} + {1'b0, power_q[j]};
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      img_d[32*j +: 32] = total_q[j][32] ? 32'hFFFF_FFFF : total_q[j][31:0];
    end
  end

  clock_gate u_img_gate (
    .clk     (clk),
    .en      (v7 | rst),
    .test_en (test_mode),
    .gclk    (img_gclk)
  );

  always_ff @(posedge img_gclk) begin
    if (rst) begin
      img_q <= '0;
    end else begin
      img_q <= img_d;
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------
  assign sum_ce    = sum_read | sum_write;
  assign sum_we    = sum_write;
  assign sum_addr  = sum_write ? addr3 : st_tag[10:3];
  assign sum_wdata = sum_q;

  assign img_ce    = img_read | img_write;
  assign img_we    = img_write;
  assign img_addr  = img_write ? addr8 : addr3;
  assign img_wdata = img_q;

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------
  assign acc_push  = (v8 & last8) | v9;
  assign acc_data  = v9 ? img_q[127:64] : img_q[63:0];
  assign acc_last  = v9 & image_end9;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sum_read && sum_write))
        else $error("image_acc: u_sum read and write in one cycle");
      assert (!(img_read && img_write))
        else $error("image_acc: u_image read and write in one cycle");
      assert (!(take && v1))
        else $error("image_acc: column stores in consecutive cycles");
      assert (!(img_read && ((v5 && !last5 && addr5 == addr3) || (v7 && !last7 && addr7 == addr3))))
        else $error("image_acc: u_image word read while its write is pending");
    end
  end

endmodule
