// Switched tile with its supply off

module mcs_tile_off (
  input  logic         sclk,
  input  logic         rst_n,
  input  logic [2:0]   tile_id,
  input  logic [7:0]   req_valid,
  input  logic [7:0]   req_first,
  input  logic [127:0] req_data,
  input  logic [7:0]   req_restart,
  output logic [7:0]   req_ready,
  output logic [7:0]   gnt_valid,
  output logic [127:0] gnt_data,
  output logic [7:0]   gnt_restart,
  output logic [15:0]  up_valid,
  output logic [95:0]  up_weight,
  output logic [15:0]  up_wrap,
  input  logic [15:0]  down_won,
  input  logic         slot_start,
  input  logic [5:0]   slot_offset,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Drive every output unknown, as an unpowered tile does
  assign req_ready = 'x;
  assign gnt_valid = 'x;
  assign gnt_data = 'x;
  assign gnt_restart = 'x;
  assign up_valid = 'x;
  assign up_weight = 'x;
  assign up_wrap = 'x;
  assign scan_out = 'x;

endmodule
