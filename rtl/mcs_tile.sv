// Muskingum-MCS tile

module mcs_tile
  import mcs_pkg::*;
(
  input  logic sclk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic [7:0] req_valid,
  input  logic [7:0] req_first,
  input  logic [7:0] req_restart,
  input  logic [127:0] req_data,
  output logic [7:0] req_ready,
  output logic [7:0] gnt_valid,
  output logic [7:0] gnt_restart,
  output logic [127:0] gnt_data,
  output logic [15:0] up_valid,
  output logic [16*WEIGHT_WIDTH-1:0] up_weight,
  output logic [15:0] up_wrap,
  input  logic [15:0] down_won,
  input  logic slot_start,
  input  logic [5:0] slot_offset,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic [7:1] phase;
  logic [7:1] phase_next;
  logic restart;
  logic [LANES-1:0][OUTPUTS-1:0] residue;
  logic [LANES-1:0][COUNT_WIDTH-1:0] count;
  logic [LANES-1:0][AGE_WIDTH-1:0] age;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight;
  logic [LANES-1:0] wrapped;
  logic [LANES-1:0] key_valid;
  logic [LANES-1:0][LANES-1:0] outranks;
  logic [LANES-1:0][BEAT_WIDTH-1:0] won;
  logic [LANES-1:0][OUTPUTS-1:0] clear;
  logic [OUTPUTS-1:0] root_valid;
  logic [OUTPUTS-1:0][WEIGHT_WIDTH-1:0] root_weight;
  logic [OUTPUTS-1:0] root_wrapped;
  logic [OUTPUTS-1:0][INDEX_WIDTH-1:0] root_index;

  // Count the slot phases
  // slot_start itself marks phase 0 and phases 1 to 7 are one-hot. The count stays all zero from reset to the first slot_start.
  always_comb begin
    phase_next = '0;
    if (slot_start) begin
      phase_next[1] = 1'b1;
    end else begin
      phase_next[7:2] = phase[6:1];
    end
  end

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // Hold gnt_restart through the first slot
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (phase[7]) begin
      restart <= 1'b0;
    end
  end

  assign gnt_restart = {LANES{restart}};

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mcs_lane u_lane (
      .sclk(sclk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req_valid(req_valid[i]),
      .req_first(req_first[i]),
      .req_restart(req_restart[i]),
      .req_data(req_data[BEAT_WIDTH*i +: BEAT_WIDTH]),
      .req_ready(req_ready[i]),
      .gnt_valid(gnt_valid[i]),
      .gnt_data(gnt_data[BEAT_WIDTH*i +: BEAT_WIDTH]),
      .phase_grant(phase[6:3]),
      .phase_retire(phase[7]),
      .won(won[i]),
      .clear(clear[i]),
      .key_valid(key_valid[i]),
      .residue(residue[i]),
      .count(count[i]),
      .age(age[i])
    );
  end

  mcs_weight_unit u_weight (
    .sclk(sclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .slot_offset(slot_offset),
    .tile_id(tile_id),
    .age(age),
    .count(count),
    .weight(weight),
    .wrapped(wrapped),
    .key_valid(key_valid),
    .outranks(outranks)
  );

  mcs_tile_tree u_tree (
    .residue(residue),
    .weight(weight),
    .wrapped(wrapped),
    .outranks(outranks),
    .root_valid(root_valid),
    .root_weight(root_weight),
    .root_wrapped(root_wrapped),
    .root_index(root_index)
  );

  mcs_loop_port u_loop (
    .sclk(sclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .root_valid(root_valid),
    .root_weight(root_weight),
    .root_wrapped(root_wrapped),
    .root_index(root_index),
    .up_valid(up_valid),
    .up_weight(up_weight),
    .up_wrap(up_wrap),
    .down_won(down_won),
    .won(won),
    .clear(clear)
  );

  // Tie off the scan outputs
  // The scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
