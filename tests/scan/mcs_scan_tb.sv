// Scan shift through every chain

module mcs_scan_tb;

  localparam int CHAINS = 36;
  localparam int TILE_CHAIN_LENGTH = 559;
  localparam int TOP_CHAIN_LENGTH = 332;
  localparam int MARGIN = 64;
  localparam int FLUSH_CYCLES = TILE_CHAIN_LENGTH + MARGIN;
  localparam int PATTERN_CYCLES = 2 * TILE_CHAIN_LENGTH + 3 * MARGIN;
  localparam real PERIOD_NS = 10.0;

  logic                sclk = 1'b0;
  logic                rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic                scan_clamp = 1'b0;
  logic [35:0]         scan_in = '0;
  wire  [35:0]         scan_out;
  wire  [63:0]         req_ready;
  wire  [63:0]         gnt_valid;
  wire  [1023:0]       gnt_data;
  wire  [63:0]         gnt_restart;
  wire                 xbar_valid;
  wire                 xbar_half;
  wire  [223:0]        xbar_sel;
  wire  [31:0]         HRDATA;
  wire                 HREADYOUT;
  wire                 HRESP;

  int                  length [CHAINS];
  bit                  tested [CHAINS];
  bit                  clamped [CHAINS];
  logic                parity [CHAINS];
  logic [31:0]         lfsr [CHAINS];
  logic                sent [CHAINS][PATTERN_CYCLES];
  logic                seen [CHAINS][PATTERN_CYCLES];
  int                  mismatches [CHAINS];
  int                  errors = 0;

  mcs_top dut (
    .sclk        (sclk),
    .rst_n       (rst_n),
    .req_valid   (64'd0),
    .req_first   (64'd0),
    .req_data    (1024'd0),
    .req_restart (64'd0),
    .req_ready   (req_ready),
    .gnt_valid   (gnt_valid),
    .gnt_data    (gnt_data),
    .gnt_restart (gnt_restart),
    .xbar_valid  (xbar_valid),
    .xbar_half   (xbar_half),
    .xbar_sel    (xbar_sel),
    .HSEL        (1'b0),
    .HADDR       (12'd0),
    .HTRANS      (2'd0),
    .HWRITE      (1'b0),
    .HSIZE       (3'd0),
    .HWDATA      (32'd0),
    .HREADY      (1'b1),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_clamp  (scan_clamp),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) sclk = ~sclk;

  // Name a port as its tile and chain
  function automatic string chain_name(int port);
    if (port < 32) begin
      return $sformatf("scan_out[%0d] tile %0d chain %0d", port, port / 4, port % 4);
    end
    return $sformatf("scan_out[%0d] top chain %0d", port, port - 32);
  endfunction

  // Step one chain's pattern generator
  function automatic logic next_bit(int port);
    lfsr[port] = {lfsr[port][30:0], lfsr[port][31] ^ lfsr[port][21] ^ lfsr[port][1] ^ lfsr[port][0]};
    return lfsr[port][0];
  endfunction

  // Check the clamped ports, which must read 0 in every cycle
  task automatic check_clamped(string step, int cycle);
    for (int port = 0; port < CHAINS; port++) begin
      if (clamped[port] && scan_out[port] !== 1'b0) begin
        if (errors < 20) begin
          $display("SCAN ERROR %s cycle %0d: clamped %s reads %b", step, cycle, chain_name(port), scan_out[port]);
        end
        errors++;
      end
    end
  endtask

  // Find the shift delay at which a failing chain's pattern does appear
  function automatic int measured_delay(int port);
    for (int delay = 1; delay < PATTERN_CYCLES - MARGIN; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < PATTERN_CYCLES && match; t++) begin
        match = !$isunknown(seen[port][t]) && (seen[port][t] === (sent[port][t - delay] ^ parity[port]));
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    void'($value$plusargs("scan_clamp=%d", scan_clamp));
    $display("SCAN start: scan_mode 1, scan_en 1, scan_clamp %0d", scan_clamp);

    // List the chains that this run shifts
    for (int port = 0; port < CHAINS; port++) begin
      length[port] = (port < 32) ? TILE_CHAIN_LENGTH : TOP_CHAIN_LENGTH;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", port), length[port]));
      clamped[port] = scan_clamp && (port >= 16) && (port < 32);
      tested[port] = !clamped[port];
      lfsr[port] = 32'h9e37_79b9 ^ (32'(port + 1) * 32'h0101_0f0f);
      mismatches[port] = 0;
    end

    // Flush zeros and read each chain's parity from what comes out
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      @(negedge sclk);
      check_clamped("flush", cycle);
      scan_in = '0;
    end
    @(negedge sclk);
    for (int port = 0; port < CHAINS; port++) begin
      parity[port] = scan_out[port];
      if (tested[port] && $isunknown(parity[port])) begin
        $display("SCAN ERROR flush: %s is %b after %0d zeros", chain_name(port), parity[port], FLUSH_CYCLES);
        errors++;
      end
    end
    $display("SCAN flush: %0d zeros shifted, each chain's parity read from its output", FLUSH_CYCLES);

    // Shift a pattern and record each chain's output
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge sclk);
      end
      check_clamped("pattern", cycle);
      for (int port = 0; port < CHAINS; port++) begin
        seen[port][cycle] = scan_out[port];
        sent[port][cycle] = next_bit(port);
        scan_in[port] = sent[port][cycle];
      end
    end

    // Compare each output bit with the bit shifted in one chain length before
    for (int port = 0; port < CHAINS; port++) begin
      if (!tested[port]) begin
        continue;
      end
      for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
        logic expected;
        expected = (cycle < length[port]) ? parity[port] : sent[port][cycle - length[port]] ^ parity[port];
        if ($isunknown(expected) || $isunknown(seen[port][cycle]) || seen[port][cycle] !== expected) begin
          mismatches[port]++;
        end
      end
      if (mismatches[port] == 0) begin
        $display("SCAN chain %s length %0d, %s, %0d bits out, ok", chain_name(port), length[port],
                 parity[port] ? "inverting" : "non-inverting", PATTERN_CYCLES - length[port]);
      end else begin
        int delay;
        delay = measured_delay(port);
        $display("SCAN ERROR chain %s length %0d, %0d of %0d bits wrong, %s", chain_name(port), length[port],
                 mismatches[port], PATTERN_CYCLES,
                 delay < 0 ? "pattern not seen at any shift count" : $sformatf("pattern seen after %0d shifts", delay));
        errors++;
      end
    end

    // Capture once with the chains full, then unload and look for unknowns
    @(negedge sclk);
    scan_en = 1'b0;
    @(negedge sclk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      @(negedge sclk);
      check_clamped("unload", cycle);
      scan_in = '0;
      for (int port = 0; port < CHAINS; port++) begin
        if (tested[port] && $isunknown(scan_out[port])) begin
          if (errors < 20) begin
            $display("SCAN ERROR unload cycle %0d: %s is %b after capture", cycle, chain_name(port), scan_out[port]);
          end
          errors++;
        end
      end
    end
    $display("SCAN capture: %0d unload cycles checked for unknowns", FLUSH_CYCLES);

    // Report
    if (errors == 0) begin
      $display("SCAN PASS scan_clamp %0d: %0d chains shifted, %0d clamped ports held at 0",
               scan_clamp, CHAINS - (scan_clamp ? 16 : 0), scan_clamp ? 16 : 0);
    end else begin
      $error("SCAN FAIL scan_clamp %0d: %0d errors", scan_clamp, errors);
    end
    $finish;
  end

endmodule
