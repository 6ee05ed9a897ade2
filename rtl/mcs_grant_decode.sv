// Grant decode and retire

module mcs_grant_decode
  import mcs_pkg::*;
(
  input  logic [BEATS-1:0] residue_clk,
  input  logic return_clk,
  input  logic age_clk,
  input  logic rst_n,
  input  logic phase_return,
  input  logic key_valid,
  input  logic [BEAT_WIDTH-1:0] won,
  input  logic [OUTPUTS-1:0] clear,
  input  logic load,
  input  logic drop,
  input  logic [OUTPUTS-1:0] staged_mask,
  input  logic [COUNT_WIDTH-1:0] staged_count,
  output logic [OUTPUTS-1:0] residue,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [AGE_WIDTH-1:0] age,
  output logic empty,
  output logic gnt_valid,
  output logic [BEAT_WIDTH-1:0] gnt_data
);

  logic [COUNT_WIDTH-1:0] won_count;
  logic [COUNT_WIDTH-1:0] count_left;
  logic [AGE_WIDTH-1:0] age_next;

  // Count the previous beat's grants
  // The count trails the residue by one phase, which keeps the population count off the down_won path.
  always_comb begin
    won_count = '0;
    for (int k = 0; k < BEAT_WIDTH; k++) begin
      won_count = won_count + COUNT_WIDTH'(gnt_data[k]);
    end
  end

  assign count_left = count - won_count;
  assign empty = ~|count_left;

  // Advance the age of a cell that stays
  always_comb begin
    if (empty) begin
      age_next = '0;
    end else if (&age) begin
      age_next = age;
    end else begin
      age_next = age + AGE_WIDTH'(1);
    end
  end

  // Update the residue by beat
  // Each beat's gate opens only in the beat's clear phase and at the retire, where these bits can change.
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic [BEAT_WIDTH-1:0] beat_residue;

    always_ff @(posedge residue_clk[b]) begin
      if (!rst_n) begin
        beat_residue <= '0;
      end else if (load) begin
        beat_residue <= staged_mask[BEAT_WIDTH*b +: BEAT_WIDTH];
      end else if (drop) begin
        beat_residue <= '0;
      end else begin
        beat_residue <= beat_residue & ~clear[BEAT_WIDTH*b +: BEAT_WIDTH];
      end
    end

    assign residue[BEAT_WIDTH*b +: BEAT_WIDTH] = beat_residue;
  end

  // Update the count
  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= staged_count;
    end else if (drop) begin
      count <= '0;
    end else begin
      count <= count_left;
    end
  end

  // Register the grant return
  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      gnt_data <= '0;
    end else begin
      gnt_valid <= key_valid & phase_return;
      gnt_data <= won;
    end
  end

  // Advance the age at the retire
  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (load | drop) begin
      age <= '0;
    end else begin
      age <= age_next;
    end
  end

endmodule
