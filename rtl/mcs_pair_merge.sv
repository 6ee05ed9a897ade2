// Pair merge node

module mcs_pair_merge
  import mcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          beat_phase,
  input  logic                          index_half,
  input  logic [3:0]                    store_enable,
  input  logic [16*WEIGHT_WIDTH+31:0]   even_bus,
  input  logic [16*WEIGHT_WIDTH+31:0]   odd_bus,
  input  logic [15:0]                   won,
  output logic [16*WEIGHT_WIDTH+31:0]   pair_bus,
  output logic [15:0]                   pair_choice,
  output logic [15:0]                   even_won,
  output logic [15:0]                   odd_won
);

  localparam int W = WEIGHT_WIDTH;
  localparam int BUS_WIDTH = 16 * W + 32;
  localparam int WRAP_BASE = 16 + 16 * W;

  logic [15:0][W-1:0]   even_weight;
  logic [15:0][W-1:0]   odd_weight;
  logic [15:0]          even_wrap;
  logic [15:0]          odd_wrap;
  logic [15:0]          choice_q;
  logic [3:0][15:0]     choice_store_q;
  logic [31:0]          index_choice;
  logic [BUS_WIDTH-1:0] beat_select;
  logic [BUS_WIDTH-1:0] index_select;
  logic [BUS_WIDTH-1:0] select;

  // Split the tile buses per output
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      even_weight[k] = even_bus[16 + W * k +: W];
      odd_weight[k] = odd_bus[16 + W * k +: W];
      even_wrap[k] = even_bus[WRAP_BASE + k];
      odd_wrap[k] = odd_bus[WRAP_BASE + k];
    end
  end

  // The even tile has the lower number, so the odd one wins a weight tie only if the even one alone has wrapped
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pair_choice[k] = odd_bus[k] & (~even_bus[k] | (odd_weight[k] > even_weight[k]) | ((odd_weight[k] == even_weight[k]) & ~odd_wrap[k] & even_wrap[k]));
    end
  end

  // Hold the beat's choices, then keep the slot's for the index phases
  always_ff @(posedge clk) begin
    choice_q <= pair_choice;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (store_enable[b]) begin
        choice_store_q[b] <= choice_q;
      end
    end
  end

  assign index_choice = index_half ? {choice_store_q[3], choice_store_q[2]} : {choice_store_q[1], choice_store_q[0]};

  // Steer every bus bit by its output's choice
  always_comb begin
    beat_select = '0;
    index_select = '0;
    for (int k = 0; k < 16; k++) begin
      beat_select[k] = pair_choice[k];
      beat_select[WRAP_BASE + k] = pair_choice[k];
      beat_select[16 + W * k +: W] = {W{pair_choice[k]}};
    end
    for (int k = 0; k < 32; k++) begin
      index_select[3 * k +: 3] = {3{index_choice[k]}};
    end
  end

  assign select = beat_phase ? beat_select : index_select;
  assign pair_bus = (odd_bus & select) | (even_bus & ~select);

  // Return the won bits to the chosen tile
  assign even_won = won & ~choice_q;
  assign odd_won = won & choice_q;

endmodule
