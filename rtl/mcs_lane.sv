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
  input  logic [BEATS-1:0] phase_grant,
  input  logic phase_retire,
  input  logic [BEAT_WIDTH-1:0] won,
  input  logic [OUTPUTS-1:0] clear,
  input  logic key_valid,
  output logic [OUTPUTS-1:0] residue,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [AGE_WIDTH-1:0] age
);

  logic active;
  logic phase_return;
  logic [BEATS-1:0] residue_enable;
  logic [BEATS-1:0] residue_clk;
  logic return_enable;
  logic return_clk;
  logic age_enable;
  logic age_clk;
  logic ingress_clk;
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

  // Gate the head registers by phase
  // The key's valid flag holds the gates open to the end of the slot's return, after the residue may have emptied.
  assign active = key_valid | staged_valid;
  assign phase_return = |phase_grant;

  for (genvar b = 0; b < BEATS; b++) begin : g_residue
    assign residue_enable[b] = ~rst_n | (active & (phase_grant[b] | phase_retire));

    mcs_clock_gate u_residue_gate (
      .clk(sclk),
      .enable(residue_enable[b]),
      .test_enable(scan_en),
      .gated_clk(residue_clk[b])
    );
  end

  assign return_enable = ~rst_n | (active & (phase_return | phase_retire));

  mcs_clock_gate u_return_gate (
    .clk(sclk),
    .enable(return_enable),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  assign age_enable = ~rst_n | (active & phase_retire);

  mcs_clock_gate u_age_gate (
    .clk(sclk),
    .enable(age_enable),
    .test_enable(scan_en),
    .gated_clk(age_clk)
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
    .scan_en(scan_en),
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
    .residue_clk(residue_clk),
    .return_clk(return_clk),
    .age_clk(age_clk),
    .rst_n(rst_n),
    .phase_return(phase_return),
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
