// Center 4-way merge and grant registers

module mcs_center_merge
  import mcs_pkg::*;
(
  input  logic                               clk,
  input  logic                               grant_enable,
  input  logic [3:0]                         store_enable,
  input  logic [3:0][16*WEIGHT_WIDTH+31:0]   pair_bus,
  input  logic [3:0][15:0]                   pair_choice,
  output logic [3:0][15:0]                   won,
  output logic [15:0]                        beat_grant,
  output logic [63:0]                        grant_valid,
  output logic [63:0][2:0]                   grant_tile
);

  localparam int W = WEIGHT_WIDTH;
  localparam int WRAP_BASE = 16 + 16 * W;

  logic [3:0][15:0]         valid;
  logic [3:0][15:0][W-1:0]  weight;
  logic [3:0][15:0]         wrap;
  logic [15:0]              ahead_01;
  logic [15:0]              ahead_02;
  logic [15:0]              ahead_03;
  logic [15:0]              ahead_12;
  logic [15:0]              ahead_13;
  logic [15:0]              ahead_23;
  logic [3:0][15:0]         win;
  logic [15:0]              beat_valid;
  logic [15:0][2:0]         beat_tile;
  logic [15:0][2:0]         beat_tile_q;
  logic [3:0][15:0]         valid_store_q;
  logic [3:0][15:0][2:0]    tile_store_q;

  // A lower pair holds the lower tile numbers, so it wins a weight tie unless it alone has wrapped
  function automatic logic ahead(
    input logic         valid_low,
    input logic [W-1:0] weight_low,
    input logic         wrap_low,
    input logic         valid_high,
    input logic [W-1:0] weight_high,
    input logic         wrap_high
  );
    return valid_low & (~valid_high | (weight_low > weight_high) | ((weight_low == weight_high) & (~wrap_low | wrap_high)));
  endfunction

  // Split the pair buses per output
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 16; k++) begin
        valid[p][k] = pair_bus[p][k];
        weight[p][k] = pair_bus[p][16 + W * k +: W];
        wrap[p][k] = pair_bus[p][WRAP_BASE + k];
      end
    end
  end

  // Compare all pairs at once and select one-hot
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ahead_01[k] = ahead(valid[0][k], weight[0][k], wrap[0][k], valid[1][k], weight[1][k], wrap[1][k]);
      ahead_02[k] = ahead(valid[0][k], weight[0][k], wrap[0][k], valid[2][k], weight[2][k], wrap[2][k]);
      ahead_03[k] = ahead(valid[0][k], weight[0][k], wrap[0][k], valid[3][k], weight[3][k], wrap[3][k]);
      ahead_12[k] = ahead(valid[1][k], weight[1][k], wrap[1][k], valid[2][k], weight[2][k], wrap[2][k]);
      ahead_13[k] = ahead(valid[1][k], weight[1][k], wrap[1][k], valid[3][k], weight[3][k], wrap[3][k]);
      ahead_23[k] = ahead(valid[2][k], weight[2][k], wrap[2][k], valid[3][k], weight[3][k], wrap[3][k]);
    end
  end

  assign win[0] = ahead_01 & ahead_02 & ahead_03;
  assign win[1] = valid[1] & ~ahead_01 & ahead_12 & ahead_13;
  assign win[2] = valid[2] & ~ahead_02 & ~ahead_12 & ahead_23;
  assign win[3] = valid[3] & ~ahead_03 & ~ahead_13 & ~ahead_23;

  // Encode the winning tile
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      beat_valid[k] = (valid[0][k] | valid[1][k] | valid[2][k] | valid[3][k]) & grant_enable;
      beat_tile[k][2] = win[2][k] | win[3][k];
      beat_tile[k][1] = win[1][k] | win[3][k];
      beat_tile[k][0] = (win[0][k] & pair_choice[0][k]) | (win[1][k] & pair_choice[1][k]) | (win[2][k] & pair_choice[2][k]) | (win[3][k] & pair_choice[3][k]);
    end
  end

  // Register the beat's grants and won bits
  always_ff @(posedge clk) begin
    beat_grant <= beat_valid;
    beat_tile_q <= beat_tile;
    for (int p = 0; p < 4; p++) begin
      won[p] <= win[p] & {16{grant_enable}};
    end
  end

  // Keep the slot's grants for the selects
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (store_enable[b]) begin
        valid_store_q[b] <= beat_grant;
        tile_store_q[b] <= beat_tile_q;
      end
    end
  end

  assign grant_valid = valid_store_q;
  assign grant_tile = tile_store_q;

endmodule
