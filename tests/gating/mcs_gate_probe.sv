// Clock gate probe

module mcs_gate_probe #(
  parameter bit CELL = 1'b1
) (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  import mcs_gating_pkg::*;

  int gate = -1;
  int top_gate = -1;

  // Enrol by instance path
  // The probe is bound both to the kit cell and to its wrapper. Only the cell stands in every build,
  // because a flattened netlist keeps the cell instances and drops the wrapper.
  initial begin
    if (outside_tiles($sformatf("%m"))) begin
      if (CELL) begin
        top_gate = top_gate_of($sformatf("%m"));
        if (top_gate < 0)
          fail($sformatf("clock gate %m is none of the top's gates"));
        else
          top_gate_probes[top_gate]++;
      end else begin
        top_wrapper_probes++;
      end
    end else if (CELL) begin
      gate = gate_of($sformatf("%m"));
      if (gate < 0)
        fail($sformatf("clock gate %m is none of the tile's gates"));
      else
        gate_probes[gate]++;
    end else begin
      wrapper_probes++;
    end
  end

  // Count the gated clock's rising edges
  always @(posedge GCLK) begin
    if (CELL && gate >= 0)
      gate_edges[gate]++;
    if (CELL && top_gate >= 0)
      top_gate_edges[top_gate]++;
  end

endmodule
