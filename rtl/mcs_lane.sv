// Tile input lane

module mcs_lane
  import mcs_pkg::*;
(
  input  logic sclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_valid,
  input  logic req_first,
  input  logic req_restart,
  input  logic [BEAT_WIDTH-1:0] req_data,
  output logic req_ready,
  output logic gnt_valid,
  output logic [BEAT_WIDTH-1:0] gnt_data,
  input  logic phase_return,
  input  logic phase_retire,
  input  logic [BEAT_WIDTH-1:0] won,
  input  logic [OUTPUTS-1:0] clear,
  input  logic key_valid,
  output logic [OUTPUTS-1:0] residue,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [AGE_WIDTH-1:0] age
);

  logic head_clk;
  logic ingress_clk;
  logic head_enable;
  logic ingress_enable;
  logic staged_valid;
  logic [OUTPUTS-1:0] staged_mask;
  logic [COUNT_WIDTH-1:0] staged_count;
  logic pending;
  logic empty;
  logic load;
  logic drop;

  // Drop on a pending restart, else load an empty head
  assign drop = phase_retire & pending;
  assign load = phase_retire & ~pending & empty & staged_valid;

  // Gate the head registers
  // The key's valid flag holds the gate open to the end of the slot's return, after the residue may have emptied.
  assign head_enable = ~rst_n | key_valid | staged_valid;

  mcs_clock_gate u_head_gate (
    .clk(sclk),
    .enable(head_enable),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // Gate the ingress registers
  // A restart opens the gate, so the pending flag cannot miss it.
  assign ingress_enable = ~rst_n | req_valid | req_restart | staged_valid | pending;

  mcs_clock_gate u_ingress_gate (
    .clk(sclk),
    .enable(ingress_enable),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  mcs_link_ingress u_ingress (
    .sclk(sclk),
    .clk(ingress_clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_first(req_first),
    .req_restart(req_restart),
    .req_data(req_data),
    .phase_retire(phase_retire),
    .load(load),
    .drop(drop),
    .req_ready(req_ready),
    .staged_valid(staged_valid),
    .staged_mask(staged_mask),
    .staged_count(staged_count),
    .pending(pending)
  );

  mcs_grant_decode u_decode (
    .clk(head_clk),
    .rst_n(rst_n),
    .phase_return(phase_return),
    .phase_retire(phase_retire),
    .key_valid(key_valid),
    .won(won),
    .clear(clear),
    .load(load),
    .drop(drop),
    .staged_mask(staged_mask),
    .staged_count(staged_count),
    .residue(residue),
    .count(count),
    .age(age),
    .empty(empty),
    .gnt_valid(gnt_valid),
    .gnt_data(gnt_data)
  );

endmodule
