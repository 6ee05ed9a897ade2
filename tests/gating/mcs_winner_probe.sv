// Winner register probe

module mcs_winner_probe
  import mcs_pkg::*;
  import mcs_gating_pkg::*;
#(
  parameter int WIDTH = OUTPUTS * (1 + INDEX_WIDTH) + (OUTPUTS - BEAT_WIDTH) * (WEIGHT_WIDTH + 1)
) (
  input wire sclk,
  input wire rst_n,
  input wire scan_en,
  input wire [WIDTH-1:0] held,
  input wire [WIDTH-1:0] offered
);

  int tile = -1;
  bit edge_rst_n;
  bit edge_scan_en;
  int edge_phase = -1;
  bit primed;
  logic [WIDTH-1:0] held_before;
  logic [WIDTH-1:0] offered_before;

  initial begin
    tile = tile_of($sformatf("%m"));
    winner_probes[tile]++;
  end

  // Sample what the edge acts on
  // The reset and the phase are taken at the rising edge, before the edge's own updates, and the
  // registers at the falling edge, after the gated clocks have settled. A scan shift clocks the
  // winner registers at every edge, so those edges are not judged.
  always @(posedge sclk) begin
    edge_rst_n <= rst_n;
    edge_scan_en <= scan_en;
    edge_phase <= cycle_phase;
  end

  // Compare across each edge
  always @(negedge sclk) begin
    if (primed && edge_rst_n && !edge_scan_en && edge_phase >= 0) begin
      winner_edges_checked[tile]++;
      if (edge_phase == 1) begin
        if (held != offered_before)
          fail($sformatf("tile %0d: winner registers did not load the tree roots at the end of phase 1",
                         tile));
      end else begin
        if (held != held_before)
          fail($sformatf("tile %0d: winner registers changed at the end of phase %0d", tile,
                         edge_phase));
        if (offered_before != held_before)
          winner_root_moves[tile]++;
      end
    end
    held_before <= held;
    offered_before <= offered;
    primed <= 1'b1;
  end

endmodule
