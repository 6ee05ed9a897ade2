// Crossbar select assembly and output register

module mcs_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_end,
  input  logic [3:0][95:0] pair_index,
  input  logic [63:0]      grant_valid,
  input  logic [63:0][2:0] grant_tile,
  output logic             xbar_valid,
  output logic             xbar_half,
  output logic [223:0]     xbar_sel
);

  logic [31:0][2:0] index_next;
  logic [31:0][2:0] index_q;
  logic             load_high;
  logic [223:0]     select;

  // Take each output's index from the pair that won it, half 1 in the last phase
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [1:0] pair;
      pair = slot_end ? grant_tile[32 + k][2:1] : grant_tile[k][2:1];
      index_next[k] = pair_index[pair][3 * k +: 3];
    end
  end

  always_ff @(posedge clk) begin
    index_q <= index_next;
  end

  // Follow a half 0 beat with half 1, so no beat goes out before a complete slot
  assign load_high = xbar_valid & ~xbar_half;

  // Assemble the beat, all zeros for an output without a grant
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic       valid;
      logic [2:0] tile;
      valid = load_high ? grant_valid[32 + k] : grant_valid[k];
      tile = load_high ? grant_tile[32 + k] : grant_tile[k];
      select[7 * k +: 7] = valid ? {1'b1, tile, index_q[k]} : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
      xbar_half <= 1'b0;
      xbar_sel <= 224'd0;
    end else begin
      xbar_valid <= slot_end | load_high;
      xbar_half <= load_high;
      xbar_sel <= (slot_end | load_high) ? select : 224'd0;
    end
  end

endmodule
