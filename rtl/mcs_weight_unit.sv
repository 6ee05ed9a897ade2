// Weight unit

module mcs_weight_unit
  import mcs_pkg::*;
(
  input  logic sclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot_start,
  input  logic [5:0] slot_offset,
  input  logic [2:0] tile_id,
  input  logic [LANES-1:0][AGE_WIDTH-1:0] age,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0] count,
  output logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight,
  output logic [LANES-1:0] wrapped,
  output logic [LANES-1:0] key_valid,
  output logic [LANES-1:0][LANES-1:0] outranks
);

  // The biased difference lies between -48 and 319 for W of 5 to 7, so two bits over the age hold it with its sign.
  localparam int SUM_WIDTH = AGE_WIDTH + 2;
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(1) << (WEIGHT_WIDTH - 1);

  logic [LANES-1:0][SUM_WIDTH-1:0] sum;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_next;
  logic [LANES-1:0] wrapped_next;
  logic key_enable;
  logic key_clk;
  logic offset_tile;
  logic [LANES-1:1] offset_lane;

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    // Subtract count from biased age
    assign sum[i] = SUM_WIDTH'(age[i]) + BIAS - SUM_WIDTH'(count[i]);

    // Clamp to the weight range
    always_comb begin
      if (sum[i][SUM_WIDTH-1]) begin
        weight_next[i] = '0;
      end else if (|sum[i][SUM_WIDTH-2:WEIGHT_WIDTH]) begin
        weight_next[i] = '1;
      end else begin
        weight_next[i] = sum[i][WEIGHT_WIDTH-1:0];
      end
    end

    // Compare the input number with the slot offset
    assign wrapped_next[i] = {tile_id, 3'(i)} < slot_offset;

  end

  // Gate the keys to phase 0
  assign key_enable = ~rst_n | slot_start;

  mcs_clock_gate u_key_gate (
    .clk(sclk),
    .enable(key_enable),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  // Register the keys
  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      weight <= '0;
      wrapped <= '0;
      key_valid <= '0;
    end else begin
      weight <= weight_next;
      wrapped <= wrapped_next;
      for (int i = 0; i < LANES; i++) begin
        key_valid[i] <= |count[i];
      end
    end
  end

  // Register the pair order
  // Each pair of keys is compared once per slot here, so the tree nodes select and do not compare.
  assign offset_tile = slot_offset[5:3] == tile_id;
  always_comb begin
    for (int k = 1; k < LANES; k++) begin
      offset_lane[k] = slot_offset[2:0] == 3'(k);
    end
  end

  for (genvar a = 0; a < LANES; a++) begin : g_row
    for (genvar b = 0; b < LANES; b++) begin : g_column
      if (a < b) begin : g_pair
        logic weight_above;
        logic weight_equal;
        logic offset_between;
        logic order_next;
        logic order;

        assign weight_above = weight_next[a] > weight_next[b];
        assign weight_equal = weight_next[a] == weight_next[b];

        // On equal weight the lower input wins, unless the offset wraps it and not the upper one.
        assign offset_between = |offset_lane[b:a+1];
        assign order_next = weight_above | (weight_equal & ~(offset_tile & offset_between));

        always_ff @(posedge key_clk) begin
          if (!rst_n) begin
            order <= 1'b0;
          end else begin
            order <= order_next;
          end
        end

        assign outranks[a][b] = order;
      end else begin : g_unused
        assign outranks[a][b] = 1'b0;
      end
    end
  end

endmodule
