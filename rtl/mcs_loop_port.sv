// Loop beats and won bits

module mcs_loop_port
  import mcs_pkg::*;
(
  input  logic sclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:1] phase,
  input  logic [OUTPUTS-1:0] root_valid,
  input  logic [OUTPUTS-1:0][WEIGHT_WIDTH-1:0] root_weight,
  input  logic [OUTPUTS-1:0] root_wrapped,
  input  logic [OUTPUTS-1:0][INDEX_WIDTH-1:0] root_index,
  output logic [BEAT_WIDTH-1:0] up_valid,
  output logic [BEAT_WIDTH*WEIGHT_WIDTH-1:0] up_weight,
  output logic [BEAT_WIDTH-1:0] up_wrap,
  input  logic [BEAT_WIDTH-1:0] down_won,
  output logic [LANES-1:0][BEAT_WIDTH-1:0] won,
  output logic [LANES-1:0][OUTPUTS-1:0] clear
);

  localparam int HALF = OUTPUTS / 2;
  localparam int BUS_WIDTH = BEAT_WIDTH * (WEIGHT_WIDTH + 2);

  logic winner_enable;
  logic [BEATS-1:0] winner_clk;
  logic [OUTPUTS-1:0] winner_valid;
  logic [OUTPUTS-1:BEAT_WIDTH][WEIGHT_WIDTH-1:0] winner_weight;
  logic [OUTPUTS-1:BEAT_WIDTH] winner_wrapped;
  logic [OUTPUTS-1:0][INDEX_WIDTH-1:0] winner_index;
  logic [BEATS-1:0][BEAT_WIDTH-1:0] beat_valid;
  logic [BEATS-1:0][BEAT_WIDTH*WEIGHT_WIDTH-1:0] beat_weight;
  logic [BEATS-1:0][BEAT_WIDTH-1:0] beat_wrap;
  logic [1:0][HALF*INDEX_WIDTH-1:0] half_index;
  logic [BUS_WIDTH-1:0] loop_next;
  logic [BUS_WIDTH-1:0] loop_bus;
  logic [BEATS-1:0] phase_grant;
  logic [BEAT_WIDTH-1:0] grant_valid;
  logic [BEAT_WIDTH-1:0][INDEX_WIDTH-1:0] grant_index;
  logic [LANES-1:0][BEAT_WIDTH-1:0] lane_hit;

  // Register the winners at the end of phase 1, a gate for each beat
  // Beat 0 keeps no weight or wrap bit here, because its loop wires load from the roots.
  assign winner_enable = ~rst_n | phase[1];

  for (genvar b = 0; b < BEATS; b++) begin : g_winner
    logic [BEAT_WIDTH-1:0] beat_valid_q;
    logic [BEAT_WIDTH-1:0][INDEX_WIDTH-1:0] beat_index_q;

    mcs_clock_gate u_winner_gate (
      .clk(sclk),
      .enable(winner_enable),
      .test_enable(scan_en),
      .gated_clk(winner_clk[b])
    );

    always_ff @(posedge winner_clk[b]) begin
      if (!rst_n) begin
        beat_valid_q <= '0;
        beat_index_q <= '0;
      end else begin
        beat_valid_q <= root_valid[BEAT_WIDTH*b +: BEAT_WIDTH];
        beat_index_q <= root_index[BEAT_WIDTH*b +: BEAT_WIDTH];
      end
    end

    assign winner_valid[BEAT_WIDTH*b +: BEAT_WIDTH] = beat_valid_q;
    assign winner_index[BEAT_WIDTH*b +: BEAT_WIDTH] = beat_index_q;

    if (b > 0) begin : g_key
      logic [BEAT_WIDTH-1:0][WEIGHT_WIDTH-1:0] beat_weight_q;
      logic [BEAT_WIDTH-1:0] beat_wrapped_q;

      always_ff @(posedge winner_clk[b]) begin
        if (!rst_n) begin
          beat_weight_q <= '0;
          beat_wrapped_q <= '0;
        end else begin
          beat_weight_q <= root_weight[BEAT_WIDTH*b +: BEAT_WIDTH];
          beat_wrapped_q <= root_wrapped[BEAT_WIDTH*b +: BEAT_WIDTH];
        end
      end

      assign winner_weight[BEAT_WIDTH*b +: BEAT_WIDTH] = beat_weight_q;
      assign winner_wrapped[BEAT_WIDTH*b +: BEAT_WIDTH] = beat_wrapped_q;
    end
  end

  // Arrange the winners by beat
  always_comb begin
    for (int k = 0; k < BEAT_WIDTH; k++) begin
      beat_valid[0][k] = root_valid[k];
      beat_weight[0][WEIGHT_WIDTH*k +: WEIGHT_WIDTH] = root_weight[k];
      beat_wrap[0][k] = root_wrapped[k];
    end
    for (int b = 1; b < BEATS; b++) begin
      for (int k = 0; k < BEAT_WIDTH; k++) begin
        beat_valid[b][k] = winner_valid[BEAT_WIDTH*b+k];
        beat_weight[b][WEIGHT_WIDTH*k +: WEIGHT_WIDTH] = winner_weight[BEAT_WIDTH*b+k];
        beat_wrap[b][k] = winner_wrapped[BEAT_WIDTH*b+k];
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < HALF; k++) begin
        half_index[h][INDEX_WIDTH*k +: INDEX_WIDTH] = winner_index[HALF*h+k];
      end
    end
  end

  // Load the next cycle's loop wires
  // Beat b loads at the end of phase b+1 and the indices at the end of phases 5 and 6, so the pins see only register outputs.
  always_comb begin
    loop_next = '0;
    for (int b = 0; b < BEATS; b++) begin
      loop_next = loop_next | ({BUS_WIDTH{phase[b+1]}} & {beat_wrap[b], beat_weight[b], beat_valid[b]});
    end
    for (int h = 0; h < 2; h++) begin
      loop_next = loop_next | ({BUS_WIDTH{phase[h+5]}} & BUS_WIDTH'(half_index[h]));
    end
  end

  // Drive the loop wires
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      loop_bus <= '0;
    end else begin
      loop_bus <= loop_next;
    end
  end

  assign up_valid = loop_bus[BEAT_WIDTH-1:0];
  assign up_weight = loop_bus[BEAT_WIDTH +: BEAT_WIDTH*WEIGHT_WIDTH];
  assign up_wrap = loop_bus[BUS_WIDTH-1 -: BEAT_WIDTH];

  // Select the granted beat
  assign phase_grant = phase[6:3];

  always_comb begin
    grant_valid = '0;
    grant_index = '0;
    for (int b = 0; b < BEATS; b++) begin
      for (int k = 0; k < BEAT_WIDTH; k++) begin
        grant_valid[k] = grant_valid[k] | (phase_grant[b] & winner_valid[BEAT_WIDTH*b+k]);
        grant_index[k] = grant_index[k] | ({INDEX_WIDTH{phase_grant[b]}} & winner_index[BEAT_WIDTH*b+k]);
      end
    end
  end

  // Steer the won bits to the lanes
  // down_won arrives late in the cycle, so it enters only the last gate.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < BEAT_WIDTH; k++) begin
        lane_hit[i][k] = grant_valid[k] & (grant_index[k] == INDEX_WIDTH'(i));
        won[i][k] = down_won[k] & lane_hit[i][k];
        for (int b = 0; b < BEATS; b++) begin
          clear[i][BEAT_WIDTH*b+k] = down_won[k] & lane_hit[i][k] & phase_grant[b];
        end
      end
    end
  end

endmodule
