// Muskingum-MCS top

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

  localparam int BUS_WIDTH = 16 * WEIGHT_WIDTH + 32;
  localparam int LINK_WIDTH = 8 + 8 + 128 + 8;

  logic                            rst_sync_n;
  logic                            top_rst_n;
  logic [7:0]                      tile_rst_n;
  logic [7:0]                      slot_start;
  logic [7:0][5:0]                 slot_offset;
  logic                            slot_end;
  logic [3:0]                      store_enable;
  logic                            beat_phase;
  logic                            grant_enable;
  logic                            clamp_applied;
  logic                            sw_reset_applied;
  logic [31:0]                     slot_count;
  logic [31:0]                     grant_count;
  logic                            sched_en_next;
  logic                            clamp_next;
  logic                            sw_reset_next;
  logic                            count_clear;
  logic [63:0]                     out_drop;
  logic [7:4]                      clamp_en;

  logic [7:0][7:0]                 tile_req_valid;
  logic [7:0][7:0]                 tile_req_restart;
  logic [7:0][7:0]                 tile_req_ready;
  logic [7:0][7:0]                 tile_gnt_valid;
  logic [7:0][127:0]               tile_gnt_data;
  logic [7:0][7:0]                 tile_gnt_restart;
  logic [7:0][15:0]                tile_up_valid;
  logic [7:0][16*WEIGHT_WIDTH-1:0] tile_up_weight;
  logic [7:0][15:0]                tile_up_wrap;
  logic [7:0][3:0]                 tile_scan_out;
  logic [7:0][15:0]                down_won;

  logic [7:0][BUS_WIDTH-1:0]       up_bus;
  logic [7:0][LINK_WIDTH-1:0]      link_out;
  logic [7:0][3:0]                 chain_out;

  logic [3:0][BUS_WIDTH-1:0]       pair_bus;
  logic [3:0][15:0]                pair_choice;
  logic [3:0][15:0]                won;
  logic [3:0][95:0]                pair_index;
  logic [15:0]                     beat_grant;
  logic [63:0]                     grant_valid;
  logic [63:0][2:0]                grant_tile;

  // Synchronize the block reset
  mcs_reset_sync u_reset_sync (
    .clk        (sclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Slot control
  mcs_control u_control (
    .clk              (sclk),
    .rst_sync_n       (rst_sync_n),
    .sched_en_next    (sched_en_next),
    .clamp_next       (clamp_next),
    .sw_reset_next    (sw_reset_next),
    .count_clear      (count_clear),
    .beat_grant       (beat_grant),
    .top_rst_n        (top_rst_n),
    .tile_rst_n       (tile_rst_n),
    .slot_start       (slot_start),
    .slot_offset      (slot_offset),
    .slot_end         (slot_end),
    .store_enable     (store_enable),
    .beat_phase       (beat_phase),
    .grant_enable     (grant_enable),
    .clamp_applied    (clamp_applied),
    .sw_reset_applied (sw_reset_applied),
    .slot_count       (slot_count),
    .grant_count      (grant_count)
  );

  // Registers
  mcs_ahb_regs u_ahb_regs (
    .clk              (sclk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .HSEL             (HSEL),
    .HADDR            (HADDR),
    .HTRANS           (HTRANS),
    .HWRITE           (HWRITE),
    .HWDATA           (HWDATA),
    .HREADY           (HREADY),
    .HRDATA           (HRDATA),
    .HREADYOUT        (HREADYOUT),
    .HRESP            (HRESP),
    .clamp_applied    (clamp_applied),
    .sw_reset_applied (sw_reset_applied),
    .slot_count       (slot_count),
    .grant_count      (grant_count),
    .sched_en_next    (sched_en_next),
    .clamp_next       (clamp_next),
    .sw_reset_next    (sw_reset_next),
    .count_clear      (count_clear),
    .out_drop         (out_drop)
  );

  // Clamp enables of the switched tiles
  mcs_clamp_enable u_clamp_enable4 (
    .clk        (sclk),
    .rst_n      (top_rst_n),
    .load       (slot_end),
    .clamp_next (clamp_next),
    .scan_mode  (scan_mode),
    .scan_clamp (scan_clamp),
    .clamp      (clamp_en[4])
  );

  mcs_clamp_enable u_clamp_enable5 (
    .clk        (sclk),
    .rst_n      (top_rst_n),
    .load       (slot_end),
    .clamp_next (clamp_next),
    .scan_mode  (scan_mode),
    .scan_clamp (scan_clamp),
    .clamp      (clamp_en[5])
  );

  mcs_clamp_enable u_clamp_enable6 (
    .clk        (sclk),
    .rst_n      (top_rst_n),
    .load       (slot_end),
    .clamp_next (clamp_next),
    .scan_mode  (scan_mode),
    .scan_clamp (scan_clamp),
    .clamp      (clamp_en[6])
  );

  mcs_clamp_enable u_clamp_enable7 (
    .clk        (sclk),
    .rst_n      (top_rst_n),
    .load       (slot_end),
    .clamp_next (clamp_next),
    .scan_mode  (scan_mode),
    .scan_clamp (scan_clamp),
    .clamp      (clamp_en[7])
  );

  // Pass the link inputs of the always-on tiles
  assign tile_req_valid[3:0] = req_valid[31:0];
  // Pass req_restart to every tile, clamped or not, so that a line card's restart always drops its cells
  assign tile_req_restart = req_restart;

  // Hold req_valid of a clamped tile low
  mcs_clamp #(
    .WIDTH (8)
  ) u_clamp_req4 (
    .clamp    (clamp_en[4]),
    .data_in  (req_valid[39:32]),
    .data_out (tile_req_valid[4])
  );

  mcs_clamp #(
    .WIDTH (8)
  ) u_clamp_req5 (
    .clamp    (clamp_en[5]),
    .data_in  (req_valid[47:40]),
    .data_out (tile_req_valid[5])
  );

  mcs_clamp #(
    .WIDTH (8)
  ) u_clamp_req6 (
    .clamp    (clamp_en[6]),
    .data_in  (req_valid[55:48]),
    .data_out (tile_req_valid[6])
  );

  mcs_clamp #(
    .WIDTH (8)
  ) u_clamp_req7 (
    .clamp    (clamp_en[7]),
    .data_in  (req_valid[63:56]),
    .data_out (tile_req_valid[7])
  );

  // Tiles
  mcs_tile u_tile0 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[0]),
    .tile_id     (3'd0),
    .req_valid   (tile_req_valid[0]),
    .req_first   (req_first[7:0]),
    .req_data    (req_data[127:0]),
    .req_restart (tile_req_restart[0]),
    .req_ready   (tile_req_ready[0]),
    .gnt_valid   (tile_gnt_valid[0]),
    .gnt_data    (tile_gnt_data[0]),
    .gnt_restart (tile_gnt_restart[0]),
    .up_valid    (tile_up_valid[0]),
    .up_weight   (tile_up_weight[0]),
    .up_wrap     (tile_up_wrap[0]),
    .down_won    (down_won[0]),
    .slot_start  (slot_start[0]),
    .slot_offset (slot_offset[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (tile_scan_out[0])
  );

  mcs_tile u_tile1 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[1]),
    .tile_id     (3'd1),
    .req_valid   (tile_req_valid[1]),
    .req_first   (req_first[15:8]),
    .req_data    (req_data[255:128]),
    .req_restart (tile_req_restart[1]),
    .req_ready   (tile_req_ready[1]),
    .gnt_valid   (tile_gnt_valid[1]),
    .gnt_data    (tile_gnt_data[1]),
    .gnt_restart (tile_gnt_restart[1]),
    .up_valid    (tile_up_valid[1]),
    .up_weight   (tile_up_weight[1]),
    .up_wrap     (tile_up_wrap[1]),
    .down_won    (down_won[1]),
    .slot_start  (slot_start[1]),
    .slot_offset (slot_offset[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (tile_scan_out[1])
  );

  mcs_tile u_tile2 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[2]),
    .tile_id     (3'd2),
    .req_valid   (tile_req_valid[2]),
    .req_first   (req_first[23:16]),
    .req_data    (req_data[383:256]),
    .req_restart (tile_req_restart[2]),
    .req_ready   (tile_req_ready[2]),
    .gnt_valid   (tile_gnt_valid[2]),
    .gnt_data    (tile_gnt_data[2]),
    .gnt_restart (tile_gnt_restart[2]),
    .up_valid    (tile_up_valid[2]),
    .up_weight   (tile_up_weight[2]),
    .up_wrap     (tile_up_wrap[2]),
    .down_won    (down_won[2]),
    .slot_start  (slot_start[2]),
    .slot_offset (slot_offset[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (tile_scan_out[2])
  );

  mcs_tile u_tile3 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[3]),
    .tile_id     (3'd3),
    .req_valid   (tile_req_valid[3]),
    .req_first   (req_first[31:24]),
    .req_data    (req_data[511:384]),
    .req_restart (tile_req_restart[3]),
    .req_ready   (tile_req_ready[3]),
    .gnt_valid   (tile_gnt_valid[3]),
    .gnt_data    (tile_gnt_data[3]),
    .gnt_restart (tile_gnt_restart[3]),
    .up_valid    (tile_up_valid[3]),
    .up_weight   (tile_up_weight[3]),
    .up_wrap     (tile_up_wrap[3]),
    .down_won    (down_won[3]),
    .slot_start  (slot_start[3]),
    .slot_offset (slot_offset[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (tile_scan_out[3])
  );

  mcs_tile u_tile4 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[4]),
    .tile_id     (3'd4),
    .req_valid   (tile_req_valid[4]),
    .req_first   (req_first[39:32]),
    .req_data    (req_data[639:512]),
    .req_restart (tile_req_restart[4]),
    .req_ready   (tile_req_ready[4]),
    .gnt_valid   (tile_gnt_valid[4]),
    .gnt_data    (tile_gnt_data[4]),
    .gnt_restart (tile_gnt_restart[4]),
    .up_valid    (tile_up_valid[4]),
    .up_weight   (tile_up_weight[4]),
    .up_wrap     (tile_up_wrap[4]),
    .down_won    (down_won[4]),
    .slot_start  (slot_start[4]),
    .slot_offset (slot_offset[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (tile_scan_out[4])
  );

  mcs_tile u_tile5 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[5]),
    .tile_id     (3'd5),
    .req_valid   (tile_req_valid[5]),
    .req_first   (req_first[47:40]),
    .req_data    (req_data[767:640]),
    .req_restart (tile_req_restart[5]),
    .req_ready   (tile_req_ready[5]),
    .gnt_valid   (tile_gnt_valid[5]),
    .gnt_data    (tile_gnt_data[5]),
    .gnt_restart (tile_gnt_restart[5]),
    .up_valid    (tile_up_valid[5]),
    .up_weight   (tile_up_weight[5]),
    .up_wrap     (tile_up_wrap[5]),
    .down_won    (down_won[5]),
    .slot_start  (slot_start[5]),
    .slot_offset (slot_offset[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (tile_scan_out[5])
  );

  mcs_tile u_tile6 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[6]),
    .tile_id     (3'd6),
    .req_valid   (tile_req_valid[6]),
    .req_first   (req_first[55:48]),
    .req_data    (req_data[895:768]),
    .req_restart (tile_req_restart[6]),
    .req_ready   (tile_req_ready[6]),
    .gnt_valid   (tile_gnt_valid[6]),
    .gnt_data    (tile_gnt_data[6]),
    .gnt_restart (tile_gnt_restart[6]),
    .up_valid    (tile_up_valid[6]),
    .up_weight   (tile_up_weight[6]),
    .up_wrap     (tile_up_wrap[6]),
    .down_won    (down_won[6]),
    .slot_start  (slot_start[6]),
    .slot_offset (slot_offset[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (tile_scan_out[6])
  );

  mcs_tile u_tile7 (
    .sclk        (sclk),
    .rst_n       (tile_rst_n[7]),
    .tile_id     (3'd7),
    .req_valid   (tile_req_valid[7]),
    .req_first   (req_first[63:56]),
    .req_data    (req_data[1023:896]),
    .req_restart (tile_req_restart[7]),
    .req_ready   (tile_req_ready[7]),
    .gnt_valid   (tile_gnt_valid[7]),
    .gnt_data    (tile_gnt_data[7]),
    .gnt_restart (tile_gnt_restart[7]),
    .up_valid    (tile_up_valid[7]),
    .up_weight   (tile_up_weight[7]),
    .up_wrap     (tile_up_wrap[7]),
    .down_won    (down_won[7]),
    .slot_start  (slot_start[7]),
    .slot_offset (slot_offset[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (tile_scan_out[7])
  );

  // Pass the outputs of the always-on tiles
  for (genvar t = 0; t < 4; t++) begin : g_always_on
    assign up_bus[t] = {tile_up_wrap[t], tile_up_weight[t], tile_up_valid[t]};
    assign link_out[t] = {tile_gnt_restart[t], tile_gnt_data[t], tile_gnt_valid[t], tile_req_ready[t]};
    assign chain_out[t] = tile_scan_out[t];
  end

  // Clamp every output of the switched tiles
  mcs_clamp #(
    .WIDTH (BUS_WIDTH)
  ) u_clamp_up4 (
    .clamp    (clamp_en[4]),
    .data_in  ({tile_up_wrap[4], tile_up_weight[4], tile_up_valid[4]}),
    .data_out (up_bus[4])
  );

  mcs_clamp #(
    .WIDTH (4)
  ) u_clamp_scan4 (
    .clamp    (clamp_en[4]),
    .data_in  (tile_scan_out[4]),
    .data_out (chain_out[4])
  );

  mcs_clamp #(
    .WIDTH (LINK_WIDTH)
  ) u_clamp_link4 (
    .clamp    (clamp_en[4]),
    .data_in  ({tile_gnt_restart[4], tile_gnt_data[4], tile_gnt_valid[4], tile_req_ready[4]}),
    .data_out (link_out[4])
  );

  mcs_clamp #(
    .WIDTH (BUS_WIDTH)
  ) u_clamp_up5 (
    .clamp    (clamp_en[5]),
    .data_in  ({tile_up_wrap[5], tile_up_weight[5], tile_up_valid[5]}),
    .data_out (up_bus[5])
  );

  mcs_clamp #(
    .WIDTH (4)
  ) u_clamp_scan5 (
    .clamp    (clamp_en[5]),
    .data_in  (tile_scan_out[5]),
    .data_out (chain_out[5])
  );

  mcs_clamp #(
    .WIDTH (LINK_WIDTH)
  ) u_clamp_link5 (
    .clamp    (clamp_en[5]),
    .data_in  ({tile_gnt_restart[5], tile_gnt_data[5], tile_gnt_valid[5], tile_req_ready[5]}),
    .data_out (link_out[5])
  );

  mcs_clamp #(
    .WIDTH (BUS_WIDTH)
  ) u_clamp_up6 (
    .clamp    (clamp_en[6]),
    .data_in  ({tile_up_wrap[6], tile_up_weight[6], tile_up_valid[6]}),
    .data_out (up_bus[6])
  );

  mcs_clamp #(
    .WIDTH (4)
  ) u_clamp_scan6 (
    .clamp    (clamp_en[6]),
    .data_in  (tile_scan_out[6]),
    .data_out (chain_out[6])
  );

  mcs_clamp #(
    .WIDTH (LINK_WIDTH)
  ) u_clamp_link6 (
    .clamp    (clamp_en[6]),
    .data_in  ({tile_gnt_restart[6], tile_gnt_data[6], tile_gnt_valid[6], tile_req_ready[6]}),
    .data_out (link_out[6])
  );

  mcs_clamp #(
    .WIDTH (BUS_WIDTH)
  ) u_clamp_up7 (
    .clamp    (clamp_en[7]),
    .data_in  ({tile_up_wrap[7], tile_up_weight[7], tile_up_valid[7]}),
    .data_out (up_bus[7])
  );

  mcs_clamp #(
    .WIDTH (4)
  ) u_clamp_scan7 (
    .clamp    (clamp_en[7]),
    .data_in  (tile_scan_out[7]),
    .data_out (chain_out[7])
  );

  mcs_clamp #(
    .WIDTH (LINK_WIDTH)
  ) u_clamp_link7 (
    .clamp    (clamp_en[7]),
    .data_in  ({tile_gnt_restart[7], tile_gnt_data[7], tile_gnt_valid[7], tile_req_ready[7]}),
    .data_out (link_out[7])
  );

  // Drive the link and scan ports
  // req_ready is low from the first cycle of a tile's reset, because the tile's own ready register
  // clears only at the end of that cycle. The gate stands after the clamp, so that a switched tile's
  // output pin still reaches its clamp alone.
  for (genvar t = 0; t < 8; t++) begin : g_port
    assign {gnt_restart[8*t +: 8], gnt_data[128*t +: 128], gnt_valid[8*t +: 8]} = link_out[t][LINK_WIDTH-1:8];
    assign req_ready[8*t +: 8] = link_out[t][7:0] & {8{tile_rst_n[t]}};
    assign scan_out[4*t +: 4] = chain_out[t];
  end

  // Leave the top's own chains to the scan insertion
  assign scan_out[35:32] = 4'd0;

  // Pair nodes
  mcs_pair_merge u_pair0 (
    .clk          (sclk),
    .beat_phase   (beat_phase),
    .index_half   (slot_end),
    .store_enable (store_enable),
    .even_bus     (up_bus[0]),
    .odd_bus      (up_bus[1]),
    .won          (won[0]),
    .pair_bus     (pair_bus[0]),
    .pair_choice  (pair_choice[0]),
    .even_won     (down_won[0]),
    .odd_won      (down_won[1])
  );

  mcs_pair_merge u_pair1 (
    .clk          (sclk),
    .beat_phase   (beat_phase),
    .index_half   (slot_end),
    .store_enable (store_enable),
    .even_bus     (up_bus[2]),
    .odd_bus      (up_bus[3]),
    .won          (won[1]),
    .pair_bus     (pair_bus[1]),
    .pair_choice  (pair_choice[1]),
    .even_won     (down_won[2]),
    .odd_won      (down_won[3])
  );

  mcs_pair_merge u_pair2 (
    .clk          (sclk),
    .beat_phase   (beat_phase),
    .index_half   (slot_end),
    .store_enable (store_enable),
    .even_bus     (up_bus[4]),
    .odd_bus      (up_bus[5]),
    .won          (won[2]),
    .pair_bus     (pair_bus[2]),
    .pair_choice  (pair_choice[2]),
    .even_won     (down_won[4]),
    .odd_won      (down_won[5])
  );

  mcs_pair_merge u_pair3 (
    .clk          (sclk),
    .beat_phase   (beat_phase),
    .index_half   (slot_end),
    .store_enable (store_enable),
    .even_bus     (up_bus[6]),
    .odd_bus      (up_bus[7]),
    .won          (won[3]),
    .pair_bus     (pair_bus[3]),
    .pair_choice  (pair_choice[3]),
    .even_won     (down_won[6]),
    .odd_won      (down_won[7])
  );

  // Center merge
  mcs_center_merge u_center (
    .clk          (sclk),
    .grant_enable (grant_enable),
    .store_enable (store_enable),
    .pair_bus     (pair_bus),
    .pair_choice  (pair_choice),
    .won          (won),
    .beat_grant   (beat_grant),
    .grant_valid  (grant_valid),
    .grant_tile   (grant_tile)
  );

  // Crossbar selects
  for (genvar p = 0; p < 4; p++) begin : g_index
    assign pair_index[p] = pair_bus[p][95:0];
  end

  mcs_select u_select (
    .clk         (sclk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .slot_end    (slot_end),
    .pair_index  (pair_index),
    .grant_valid (grant_valid),
    .grant_tile  (grant_tile),
    .out_drop    (out_drop),
    .xbar_valid  (xbar_valid),
    .xbar_half   (xbar_half),
    .xbar_sel    (xbar_sel)
  );

endmodule
