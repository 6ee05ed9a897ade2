// Original and mutant behind one set of ports

module mcs_top
  import mcs_pkg::*;
(
  input  logic          sclk,
  input  logic          rst_n,
  input  logic [63:0]   req_valid,
  input  logic [63:0]   req_first,
  input  logic [1023:0] req_data,
  input  logic [63:0]   req_restart,
  output logic [63:0]   req_ready,
  output logic [63:0]   gnt_valid,
  output logic [1023:0] gnt_data,
  output logic [63:0]   gnt_restart,
  output logic          xbar_valid,
  output logic          xbar_half,
  output logic [223:0]  xbar_sel,
  input  logic          HSEL,
  input  logic [11:0]   HADDR,
  input  logic [1:0]    HTRANS,
  input  logic          HWRITE,
  input  logic [2:0]    HSIZE,
  input  logic [31:0]   HWDATA,
  input  logic          HREADY,
  output logic [31:0]   HRDATA,
  output logic          HREADYOUT,
  output logic          HRESP,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic          scan_clamp,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int PORT_BITS = 64 * 3 + 1024 + 2 + 224 + 32 + 2 + 36;
  localparam int TILE_BITS = 8 * 3 + 128 + 16 + 16 * WEIGHT_WIDTH + 16 + 4;

  logic [PORT_BITS-1:0] original_ports;
  logic [PORT_BITS-1:0] mutant_ports;
  logic [7:0][TILE_BITS-1:0] original_tiles;
  logic [7:0][TILE_BITS-1:0] mutant_tiles;

  // Instantiate both copies on the same inputs
`define PAIR_COPY(MODULE, INSTANCE, PORTS) \
  MODULE INSTANCE ( \
    .sclk(sclk), .rst_n(rst_n), .req_valid(req_valid), .req_first(req_first), \
    .req_data(req_data), .req_restart(req_restart), \
    .req_ready(PORTS[0 +: 64]), .gnt_valid(PORTS[64 +: 64]), .gnt_data(PORTS[128 +: 1024]), \
    .gnt_restart(PORTS[1152 +: 64]), .xbar_valid(PORTS[1216]), .xbar_half(PORTS[1217]), \
    .xbar_sel(PORTS[1218 +: 224]), .HSEL(HSEL), .HADDR(HADDR), .HTRANS(HTRANS), \
    .HWRITE(HWRITE), .HSIZE(HSIZE), .HWDATA(HWDATA), .HREADY(HREADY), \
    .HRDATA(PORTS[1442 +: 32]), .HREADYOUT(PORTS[1474]), .HRESP(PORTS[1475]), \
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_clamp(scan_clamp), .scan_in(scan_in), \
    .scan_out(PORTS[1476 +: 36]) \
  );

  `PAIR_COPY(mcs_top_original, u_original, original_ports)
  `PAIR_COPY(mcs_top_mutant, u_mutant, mutant_ports)

  // Collect the outputs of every tile
`define PAIR_TILE(T) \
  assign original_tiles[T] = {u_original.u_tile``T.req_ready, u_original.u_tile``T.gnt_valid, \
    u_original.u_tile``T.gnt_restart, u_original.u_tile``T.gnt_data, u_original.u_tile``T.up_valid, \
    u_original.u_tile``T.up_weight, u_original.u_tile``T.up_wrap, u_original.u_tile``T.scan_out}; \
  assign mutant_tiles[T] = {u_mutant.u_tile``T.req_ready, u_mutant.u_tile``T.gnt_valid, \
    u_mutant.u_tile``T.gnt_restart, u_mutant.u_tile``T.gnt_data, u_mutant.u_tile``T.up_valid, \
    u_mutant.u_tile``T.up_weight, u_mutant.u_tile``T.up_wrap, u_mutant.u_tile``T.scan_out};

  `PAIR_TILE(0)
  `PAIR_TILE(1)
  `PAIR_TILE(2)
  `PAIR_TILE(3)
  `PAIR_TILE(4)
  `PAIR_TILE(5)
  `PAIR_TILE(6)
  `PAIR_TILE(7)

  // Show the testbench the original, or the mutant with +pair_drive_mutant
  bit drive_mutant;
  initial drive_mutant = $test$plusargs("pair_drive_mutant");

  logic [PORT_BITS-1:0] shown_ports;
  assign shown_ports = drive_mutant ? mutant_ports : original_ports;
  assign req_ready = shown_ports[0 +: 64];
  assign gnt_valid = shown_ports[64 +: 64];
  assign gnt_data = shown_ports[128 +: 1024];
  assign gnt_restart = shown_ports[1152 +: 64];
  assign xbar_valid = shown_ports[1216];
  assign xbar_half = shown_ports[1217];
  assign xbar_sel = shown_ports[1218 +: 224];
  assign HRDATA = shown_ports[1442 +: 32];
  assign HREADYOUT = shown_ports[1474];
  assign HRESP = shown_ports[1475];
  assign scan_out = shown_ports[1476 +: 36];

  // Compare at both clock edges
  // A random start gives the two copies different states, so a difference
  // before the first reset has acted (rst_n low at three edges) is counted apart.
  int low_run;
  bit reset_acted;
  longint edges;
  longint port_differences;
  longint tile_differences;
  longint early_differences;
  int shown;

  function automatic string port_field(int index);
    if (index < 64) return $sformatf("req_ready[%0d]", index);
    if (index < 128) return $sformatf("gnt_valid[%0d]", index - 64);
    if (index < 1152) return $sformatf("gnt_data[%0d]", index - 128);
    if (index < 1216) return $sformatf("gnt_restart[%0d]", index - 1152);
    if (index == 1216) return "xbar_valid";
    if (index == 1217) return "xbar_half";
    if (index < 1442) return $sformatf("xbar_sel[%0d]", index - 1218);
    if (index < 1474) return $sformatf("HRDATA[%0d]", index - 1442);
    if (index == 1474) return "HREADYOUT";
    if (index == 1475) return "HRESP";
    return $sformatf("scan_out[%0d]", index - 1476);
  endfunction

  function automatic void compare(string edge_name);
    bit ports_equal = (original_ports == mutant_ports);
    bit tiles_equal = (original_tiles == mutant_tiles);
    edges++;
    if (ports_equal && tiles_equal)
      return;
    if (!reset_acted) begin
      early_differences++;
      return;
    end
    if (!ports_equal)
      port_differences++;
    if (!tiles_equal)
      tile_differences++;
    if (shown < 10) begin
      shown++;
      for (int index = 0; index < PORT_BITS; index++)
        if (original_ports[index] != mutant_ports[index]) begin
          $display("PAIR edge %0d %s: %s original %b mutant %b", edges, edge_name, port_field(index),
                   original_ports[index], mutant_ports[index]);
          break;
        end
      for (int tile = 0; tile < 8; tile++)
        if (original_tiles[tile] != mutant_tiles[tile])
          $display("PAIR edge %0d %s: outputs of tile %0d differ", edges, edge_name, tile);
    end
  endfunction

  always @(posedge sclk) begin
    low_run = (rst_n === 1'b1) ? 0 : low_run + 1;
    if (low_run > 2)
      reset_acted = 1'b1;
    compare("rise");
  end

  always @(negedge sclk)
    compare("fall");

  // Report the comparison
  final begin
    $display("PAIR %0d edges, %0d port and %0d tile differences after reset, %0d before", edges,
             port_differences, tile_differences, early_differences);
    if (port_differences == 0 && tile_differences == 0)
      $display("PAIR SAME");
    else
      $display("PAIR DIFFER");
  end

endmodule
