// Reset from an unknown state

module mcs_reset_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int SLOTS = 4;
  localparam int SETTLE_CYCLES = 24;

  logic           sclk = 1'b0;
  logic           rst_n = 1'b1;
  wire  [63:0]    req_ready;
  wire  [63:0]    gnt_valid;
  wire  [1023:0]  gnt_data;
  wire  [63:0]    gnt_restart;
  wire            xbar_valid;
  wire            xbar_half;
  wire  [223:0]   xbar_sel;
  wire  [31:0]    HRDATA;
  wire            HREADYOUT;
  wire            HRESP;
  wire  [35:0]    scan_out;
  logic           hsel = 1'b0;
  logic [11:0]    haddr = 12'd0;
  logic [1:0]     htrans = 2'd0;
  logic           expect_error = 1'b0;

  int             errors = 0;
  int             cycle = 0;
  string          step = "reset";
  int             settle = -1;
  int             slots_seen = 0;
  int             responses_seen = 0;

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
    .HSEL        (hsel),
    .HADDR       (haddr),
    .HTRANS      (htrans),
    .HWRITE      (1'b0),
    .HSIZE       (3'd0),
    .HWDATA      (32'd0),
    .HREADY      (HREADYOUT),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_clamp  (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) sclk = ~sclk;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("RESET ERROR %s cycle %0d: %s", step, cycle, message);
    end
    errors++;
  endtask

  // Check the control outputs for unknowns
  task automatic check_controls();
    if ($isunknown(req_ready)) fail($sformatf("req_ready %h", req_ready));
    if ($isunknown(gnt_valid)) fail($sformatf("gnt_valid %h", gnt_valid));
    if ($isunknown(gnt_restart)) fail($sformatf("gnt_restart %h", gnt_restart));
    if ($isunknown({xbar_valid, xbar_half})) fail($sformatf("xbar_valid %b xbar_half %b", xbar_valid, xbar_half));
    if (HREADYOUT !== 1'b1 || HRESP !== 1'b0) fail($sformatf("HREADYOUT %b HRESP %b", HREADYOUT, HRESP));
  endtask

  // Check the values that the reset sets
  task automatic check_reset_values();
    if (req_ready !== '0 || gnt_valid !== '0 || xbar_valid !== 1'b0) begin
      fail($sformatf("in reset req_ready %h gnt_valid %h xbar_valid %b", req_ready, gnt_valid, xbar_valid));
    end
    if (gnt_restart !== {32'd0, 32'hffff_ffff}) begin
      fail($sformatf("in reset gnt_restart %h", gnt_restart));
    end
  endtask

  // Check the data outputs for unknowns
  task automatic check_data();
    if ($isunknown(gnt_data)) fail("gnt_data unknown");
    if ($isunknown(xbar_sel)) fail("xbar_sel unknown");
    if ($isunknown(HRDATA)) fail($sformatf("HRDATA %h", HRDATA));
  endtask

  // Check the scan outputs, which follow the last flop of each chain and so are known
  // only once the first slot has loaded the flops without reset
  task automatic check_scan();
    if ($isunknown(scan_out)) fail($sformatf("scan_out %h", scan_out));
  endtask

  // Start a read of an unlisted address, assert the reset in the given cycle of its data phase,
  // and check that the response ends by the second rising edge, when the top's reset register
  // has passed the reset on. Without +error_response=1 the design answers OKAY throughout.
  task automatic reset_in_response(int reset_cycle);
    step = $sformatf("reset in cycle %0d of a response", reset_cycle);
    @(negedge sclk);
    hsel = 1'b1;
    haddr = 12'h100;
    htrans = 2'b10;
    @(negedge sclk);
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    if (HREADYOUT === 1'b0 && HRESP === 1'b1) begin
      responses_seen++;
    end else if (expect_error || HREADYOUT !== 1'b1 || HRESP !== 1'b0) begin
      fail($sformatf("first cycle of the response HREADYOUT %b HRESP %b", HREADYOUT, HRESP));
    end
    if (reset_cycle == 2) begin
      @(negedge sclk);
      if (expect_error && (HREADYOUT !== 1'b1 || HRESP !== 1'b1)) begin
        fail($sformatf("second cycle of the response HREADYOUT %b HRESP %b", HREADYOUT, HRESP));
      end
    end
    #(PERIOD_NS / 4.0) rst_n = 1'b0;
    @(negedge sclk);
    if (expect_error && reset_cycle == 1) begin
      if (HREADYOUT !== 1'b1 || HRESP !== 1'b1) begin
        fail($sformatf("second cycle of the response, reset on its way, HREADYOUT %b HRESP %b", HREADYOUT, HRESP));
      end
    end else begin
      check_controls();
    end
    check_data();

    // Offer an unlisted transfer through the rest of the reset, which must never be taken
    hsel = 1'b1;
    haddr = 12'h7FC;
    htrans = 2'b10;
    for (int held = 1; held < RESET_CYCLES; held++) begin
      @(negedge sclk);
      check_controls();
      check_data();
    end
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge sclk);
    check_controls();
    check_data();
    $display("RESET %s: HREADYOUT 1 and HRESP 0 from the second edge on, no transfer taken in reset", step);
  endtask

  initial begin
    $display("RESET start: every register unknown, scan inputs 0, no traffic");

    // Assert the block reset between edges, from the second edge on the controls are known
    repeat (2) @(negedge sclk);
    #(PERIOD_NS / 4.0) rst_n = 1'b0;
    @(posedge sclk);
    @(posedge sclk);
    for (cycle = 2; cycle < RESET_CYCLES; cycle++) begin
      @(negedge sclk);
      check_controls();
      check_reset_values();
      check_data();
    end
    @(negedge sclk);
    check_controls();
    check_reset_values();
    check_data();
    rst_n = 1'b1;
    $display("RESET released after %0d cycles, outputs other than scan_out known from the second edge: %s",
             RESET_CYCLES, errors == 0 ? "yes" : "no");

    // Run until the first slot completes, then four slots with every output checked
    step = "run";
    for (cycle = 0; cycle < SETTLE_CYCLES + 8 * (SLOTS + 1) && slots_seen <= SLOTS; cycle++) begin
      @(negedge sclk);
      check_controls();
      check_data();
      if (settle < 0 && xbar_valid === 1'b1) begin
        settle = cycle;
        $display("RESET first slot complete %0d cycles after release", cycle + 1);
      end
      if (settle >= 0) begin
        check_scan();
        if (xbar_valid === 1'b1 && xbar_half === 1'b0) begin
          slots_seen++;
        end
      end else if (cycle >= SETTLE_CYCLES) begin
        fail("no complete slot after the reset");
        break;
      end
    end
    if (slots_seen <= SLOTS) begin
      fail($sformatf("%0d select beats in %0d cycles", slots_seen, cycle));
    end
    $display("RESET ran %0d cycles after release, %0d slots after the first with every output checked",
             cycle, slots_seen > 0 ? slots_seen - 1 : 0);

    // Assert the reset in the first and then in the second cycle of a response to an unlisted address
    void'($value$plusargs("error_response=%b", expect_error));
    for (int reset_cycle = 1; reset_cycle <= 2; reset_cycle++) begin
      reset_in_response(reset_cycle);
    end
    if (expect_error && responses_seen != 2) begin
      fail($sformatf("%0d of 2 transfers to unlisted addresses saw an ERROR response", responses_seen));
    end

    // Report
    if (errors == 0) begin
      $display("RESET PASS: no unknown output");
    end else begin
      $error("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
