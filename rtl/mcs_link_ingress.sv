// Request link ingress

module mcs_link_ingress
  import mcs_pkg::*;
(
  input  logic sclk,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_valid,
  input  logic req_first,
  input  logic req_restart,
  input  logic [BEAT_WIDTH-1:0] req_data,
  input  logic phase_retire,
  input  logic load,
  input  logic drop,
  output logic req_ready,
  output logic staged_valid,
  output logic [OUTPUTS-1:0] staged_mask,
  output logic [COUNT_WIDTH-1:0] staged_count,
  output logic pending
);

  logic framed;
  logic take;
  logic start;
  logic extend;
  logic complete;
  logic [1:0] beat;
  logic [BEATS-1:0] section_write;
  logic [BEATS-1:0] section_enable;
  logic [BEATS-1:0] section_clk;
  logic [BEATS-1:0] section_pending;
  logic [BEAT_WIDTH-1:0] section_data;
  logic [COUNT_WIDTH-1:0] section_count;
  logic [COUNT_WIDTH-1:0] partial_count;
  logic staged_valid_next;
  logic pending_next;

  // Classify the beat
  assign take = req_valid & req_ready;
  assign start = take & req_first;
  assign extend = take & ~req_first & framed;
  assign complete = extend & (beat == 2'd3);

  // Select the section of the beat
  always_comb begin
    section_write = '0;
    if (start) begin
      section_write[0] = 1'b1;
    end else if (extend) begin
      section_write[beat] = 1'b1;
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (drop | complete) begin
      framed <= 1'b0;
    end else if (start) begin
      framed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (start) begin
      beat <= 2'd1;
    end else if (extend) begin
      beat <= beat + 2'd1;
    end
  end

  // Write the staged mask by section
  // A section's gate opens only in the cycle that its beat is taken, so its data input needs no multiplexer.
  for (genvar b = 0; b < BEATS; b++) begin : g_section
    logic [BEAT_WIDTH-1:0] section_mask;

    assign section_enable[b] = ~rst_n | section_write[b];

    mcs_clock_gate u_section_gate (
      .clk(sclk),
      .enable(section_enable[b]),
      .test_enable(scan_en),
      .gated_clk(section_clk[b])
    );

    always_ff @(posedge section_clk[b]) begin
      if (!rst_n) begin
        section_mask <= '0;
      end else begin
        section_mask <= req_data;
      end
    end

    assign staged_mask[BEAT_WIDTH*b +: BEAT_WIDTH] = section_mask;
  end

  // Count the section written last cycle
  // Counting a cycle late keeps the adder off the link input paths. A closed gate only delays the sum, because the section stays pending.
  always_comb begin
    section_data = '0;
    for (int b = 0; b < BEATS; b++) begin
      section_data = section_data | ({BEAT_WIDTH{section_pending[b]}} & staged_mask[BEAT_WIDTH*b +: BEAT_WIDTH]);
    end
  end

  always_comb begin
    section_count = '0;
    for (int k = 0; k < BEAT_WIDTH; k++) begin
      section_count = section_count + COUNT_WIDTH'(section_data[k]);
    end
  end

  assign staged_count = partial_count + section_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_pending <= '0;
      partial_count <= '0;
    end else begin
      section_pending <= section_write;
      if (start) begin
        partial_count <= '0;
      end else begin
        partial_count <= staged_count;
      end
    end
  end

  // Hold a complete cell until it loads
  always_comb begin
    if (load | drop) begin
      staged_valid_next = 1'b0;
    end else if (complete) begin
      staged_valid_next = 1'b1;
    end else begin
      staged_valid_next = staged_valid;
    end
  end

  // Hold a restart to the slot boundary
  // A restart seen in phase 7 counts for the next slot.
  assign pending_next = (pending & ~phase_retire) | req_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      staged_valid <= staged_valid_next;
      pending <= pending_next;
    end
  end

  // Register ready
  // Ready sits on the free clock, because it must rise after reset while the gate is closed.
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~staged_valid_next & ~pending_next;
    end
  end

endmodule
