// ============================================================================
// regfile.sv : butterfly register file, 32 x 32-bit flip-flops
// ============================================================================
module regfile #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic [2*LANES-1:0][4:0]      rd_addr,
  output logic [2*LANES-1:0][31:0]     rd_data,
  input  logic [2*LANES-1:0]           wr_en,
  input  logic [2*LANES-1:0][4:0]      wr_addr,
  input  logic [2*LANES-1:0][31:0]     wr_data
);

  localparam int PORTS   = 2 * LANES;
  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0][31:0] entries;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    assign rd_data[p] = entries[rd_addr[p]];
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [PORTS-1:0] hit;
    logic [PORTS-1:0] above;
    logic [PORTS-1:0] select;
    logic [31:0]      write_value;
    logic             entry_clk;
    logic [31:0]      entry_q;

    // Write decode
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign hit[p] = wr_en[p] && (wr_addr[p] == 5'(e));
    end

    // Two ports never write one entry in a cycle. Should it happen, the
    // highest port is taken so that the select stays one-hot.
    assign above[PORTS-1] = 1'b0;
    for (genvar p = 0; p < PORTS - 1; p++) begin : g_above
      assign above[p] = above[p+1] || hit[p+1];
    end
    assign select = hit & ~above;

    // One-hot data select
    always_comb begin
      write_value = '0;
      for (int p = 0; p < PORTS; p++) begin
        write_value = write_value | ({32{select[p]}} & wr_data[p]);
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      ((|hit) || rst),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_value;
    end

    assign entries[e] = entry_q;

    // Write collision
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((hit & (hit - 1'b1)) == '0)
          else $error("regfile: entry %0d written by ports %b", e, hit);
      end
    end
  end

endmodule
