// Crossbar select assembly and output register

module mcs_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot_end,
  input  logic [3:0][95:0] pair_index,
  input  logic [63:0]      grant_valid,
  input  logic [63:0][2:0] grant_tile,
  input  logic [63:0]      out_drop,
  output logic             xbar_valid,
  output logic             xbar_half,
  output logic [223:0]     xbar_sel
);

  logic [31:0][2:0] index_next;
  logic [31:0][2:0] index_q;
  logic             load_high;
  logic [223:0]     select;
  logic [63:0]      drop_applied;
  logic             applied_enable;
  logic             applied_clk;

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

  // Take the drop mask at the end of phase 0, which holds the value of the slot's phase 0 over
  // both beats of its selects. The first slot after reset sees no load and keeps the reset value 0.
  assign applied_enable = ~rst_n | load_high;

  mcs_clock_gate u_applied_gate (
    .clk(clk),
    .enable(applied_enable),
    .test_enable(scan_en),
    .gated_clk(applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (!rst_n) begin
      drop_applied <= 64'd0;
    end else begin
      drop_applied <= out_drop;
    end
  end

  // Assemble the beat, all zeros for an output without a grant or dropped
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic       valid;
      logic       drop;
      logic [2:0] tile;
      drop = load_high ? drop_applied[32 + k] : drop_applied[k];
      valid = (load_high ? grant_valid[32 + k] : grant_valid[k]) & ~drop;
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
