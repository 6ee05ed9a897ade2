// Clamp enable of one switched tile

module mcs_clamp_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic clamp_next,
  input  logic scan_mode,
  input  logic scan_clamp,
  output logic clamp
);

  logic clamp_q;

  // Load at the slot boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_q <= 1'b1;
    end else if (load) begin
      clamp_q <= clamp_next;
    end
  end

  // Take the static test input in scan mode, because clamp_q shifts with its chain
  assign clamp = scan_mode ? scan_clamp : clamp_q;

endmodule
