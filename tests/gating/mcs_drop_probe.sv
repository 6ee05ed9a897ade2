// Applied drop mask probe

module mcs_drop_probe
  import mcs_gating_pkg::*;
(
  input wire sclk,
  input wire rst_n,
  input wire scan_en,
  input wire [63:0] held,
  input wire [63:0] offered
);

  bit edge_rst_n;
  bit edge_scan_en;
  int edge_phase = -1;
  bit primed = 1'b0;
  bit reset_seen = 1'b0;
  logic [63:0] held_before;
  logic [63:0] offered_before;

  initial begin
    drop_probes++;
  end

  // Sample what the edge acts on
  // rst_n here is the top's own reset, which the gates see. The registers are read at the falling
  // edge, after the gated clock has settled. Edges with scan_en high are not judged, and nothing is
  // judged before the first reset, because the random start may hold any mask.
  always @(posedge sclk) begin
    edge_rst_n <= rst_n;
    edge_scan_en <= scan_en;
    edge_phase <= cycle_phase;
  end

  // Compare across each edge
  always @(negedge sclk) begin
    if (primed && !edge_rst_n) begin
      drop_reset_checks++;
      if (held_before != '0)
        drop_reset_clears++;
      if (held != '0)
        fail($sformatf("applied drop mask is %h after an edge in reset, where it must clear", held));
      reset_seen <= 1'b1;
    end else if (primed && reset_seen && !edge_scan_en) begin
      drop_edges_checked++;
      if (edge_phase == 0) begin
        drop_loads_checked++;
        if (offered_before != held_before)
          drop_load_moves++;
        if (held != offered_before)
          fail($sformatf("applied drop mask is %h at the end of phase 0, where it must load the registers' %h",
                         held, offered_before));
      end else if (held != held_before) begin
        fail($sformatf("applied drop mask changed from %h to %h at the end of phase %0d", held_before, held,
                       edge_phase));
      end
    end
    held_before <= held;
    offered_before <= offered;
    primed <= 1'b1;
  end

endmodule
