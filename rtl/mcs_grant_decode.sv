// Grant decode and retire

module mcs_grant_decode
  import mcs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic phase_return,
  input  logic phase_retire,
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

  // Update the head cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue <= '0;
      count <= '0;
      age <= '0;
    end else if (load) begin
      residue <= staged_mask;
      count <= staged_count;
      age <= '0;
    end else if (drop) begin
      residue <= '0;
      count <= '0;
      age <= '0;
    end else begin
      residue <= residue & ~clear;
      count <= count_left;
      if (phase_retire) begin
        age <= age_next;
      end
    end
  end

  // Register the grant return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      gnt_data <= '0;
    end else begin
      gnt_valid <= key_valid & phase_return;
      gnt_data <= won;
    end
  end

endmodule
