// Slot control and reset distribution

module mcs_control (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            sched_en_next,
  input  logic            clamp_next,
  input  logic            sw_reset_next,
  input  logic            count_clear,
  input  logic [15:0]     beat_grant,
  output logic            top_rst_n,
  output logic [7:0]      tile_rst_n,
  output logic [7:0]      slot_start,
  output logic [7:0][5:0] slot_offset,
  output logic            slot_end,
  output logic [3:0]      store_enable,
  output logic            beat_phase,
  output logic            grant_enable,
  output logic            clamp_applied,
  output logic            sw_reset_applied,
  output logic [31:0]     slot_count,
  output logic [31:0]     grant_count
);

  logic [7:0]  phase;
  logic        sw_reset_slot;
  logic        clamp_slot;
  logic [5:0]  offset_q;
  logic [5:0]  offset_next;
  logic        sched_en_q;
  logic [6:0]  slot_grant_q;
  logic [4:0]  beat_total;

  // Take the switched reset and the clamp of the next slot at the slot boundary
  assign sw_reset_slot = phase[7] ? sw_reset_next : sw_reset_applied;
  assign clamp_slot = phase[7] ? clamp_next : clamp_applied;

  // Register the synchronized reset per tile and for the top
  // The switched tiles change reset exactly at the slot boundary, so they leave it in phase 0 and see
  // that slot's slot_start, as every tile does after rst_n. A switched tile in reset stays in it while
  // its clamp applies, so it leaves reset only into an unclamped slot, and the line cards see its
  // gnt_restart through the whole first slot after the reset.
  always_ff @(posedge clk) begin
    top_rst_n <= rst_sync_n;
    tile_rst_n[3:0] <= {4{rst_sync_n}};
    for (int t = 4; t < 8; t++) begin
      tile_rst_n[t] <= rst_sync_n & ~sw_reset_slot & (tile_rst_n[t] | ~clamp_slot);
    end
  end

  // Step the phase ring, phase 0 in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      phase <= 8'b0000_0001;
      beat_phase <= 1'b0;
      grant_enable <= 1'b0;
    end else begin
      phase <= {phase[6:0], phase[7]};
      beat_phase <= |phase[4:1];
      grant_enable <= sched_en_q & (|phase[4:1]);
    end
  end

  assign slot_end = phase[7];
  assign store_enable = phase[6:3];

  // Advance the offset modulo 32 when the next slot is clamped
  assign offset_next = clamp_next ? {1'b0, offset_q[4:0] + 5'd1} : offset_q + 6'd1;

  // Apply the software controls at the slot boundary
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      offset_q <= 6'd0;
      sched_en_q <= 1'b1;
      clamp_applied <= 1'b1;
      sw_reset_applied <= 1'b1;
    end else if (phase[7]) begin
      offset_q <= offset_next;
      sched_en_q <= sched_en_next;
      clamp_applied <= clamp_next;
      sw_reset_applied <= sw_reset_next;
    end
  end

  // Drive each tile's slot inputs from a register of its own
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      slot_start <= 8'hff;
      slot_offset <= '0;
    end else begin
      slot_start <= {8{phase[7]}};
      if (phase[7]) begin
        slot_offset <= {8{offset_next}};
      end
    end
  end

  // Count the grants of each beat
  always_comb begin
    beat_total = 5'd0;
    for (int k = 0; k < 16; k++) begin
      beat_total = beat_total + 5'(beat_grant[k]);
    end
  end

  // Sum the slot's grants
  always_ff @(posedge clk) begin
    if (!top_rst_n || phase[7]) begin
      slot_grant_q <= 7'd0;
    end else begin
      slot_grant_q <= slot_grant_q + 7'(beat_total);
    end
  end

  // Update the counters at the end of the slot, a clear taking priority
  always_ff @(posedge clk) begin
    if (!top_rst_n || count_clear) begin
      slot_count <= 32'd0;
      grant_count <= 32'd0;
    end else if (phase[7]) begin
      slot_count <= slot_count + 32'd1;
      grant_count <= grant_count + 32'(slot_grant_q);
    end
  end

endmodule
