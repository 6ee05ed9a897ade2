// Narrow stores to the output drop registers

module mcs_drop_writes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int LANES = 32;
  localparam int SLOTS = 256;
  localparam longint EDGE_LIMIT = 4000;

  // Slots after reset before every output is granted in every slot
  localparam int WARM_SLOTS = 4;

  localparam logic [11:0] ADDR_OUT_DROP_LO = 12'h018;
  localparam logic [11:0] ADDR_OUT_DROP_HI = 12'h01C;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  real period_ns;
  int seed;
  int error_count;
  longint edge_number;

  // Ports
  logic sclk;
  logic rst_n;
  logic [63:0] req_valid;
  logic [63:0] req_first;
  logic [1023:0] req_data;
  logic [63:0] req_restart;
  logic [63:0] req_ready;
  logic [63:0] gnt_valid;
  logic [1023:0] gnt_data;
  logic [63:0] gnt_restart;
  logic xbar_valid;
  logic xbar_half;
  logic [223:0] xbar_sel;
  logic HSEL;
  logic [11:0] HADDR;
  logic [1:0] HTRANS;
  logic HWRITE;
  logic [2:0] HSIZE;
  logic [31:0] HWDATA;
  logic HREADY;
  logic [31:0] HRDATA;
  logic HREADYOUT;
  logic HRESP;
  logic scan_en;
  logic scan_mode;
  logic scan_clamp;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  mcs_top dut (
    .sclk        (sclk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_first   (req_first),
    .req_data    (req_data),
    .req_restart (req_restart),
    .req_ready   (req_ready),
    .gnt_valid   (gnt_valid),
    .gnt_data    (gnt_data),
    .gnt_restart (gnt_restart),
    .xbar_valid  (xbar_valid),
    .xbar_half   (xbar_half),
    .xbar_sel    (xbar_sel),
    .HSEL        (HSEL),
    .HADDR       (HADDR),
    .HTRANS      (HTRANS),
    .HWRITE      (HWRITE),
    .HSIZE       (HSIZE),
    .HWDATA      (HWDATA),
    .HREADY      (HREADY),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_clamp  (scan_clamp),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit [63:0] rng_state;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR edge %0d: %s", edge_number, message);
  endfunction

  // Slot phase of the current cycle, -1 until the first xbar_valid
  int phase;
  int slot;

  // Drop registers as the interface defines them, the mask of each slot, and the outputs seen dropped
  logic [31:0] drop_register[2];
  logic [63:0] slot_mask[SLOTS];
  logic [63:0] slot_zero[SLOTS];
  bit [1:0] slot_halves[SLOTS];

  // Write data phase of the current cycle
  bit write_phase;
  int phase_register;
  logic [31:0] write_data;

  // Line cards: lane n sends cells to outputs n and n + 32 only, so each output has one requester
  int beat[LANES];
  longint select_checks;

  function automatic logic [63:0] lane_mask(int lane);
    return (64'(1) << lane) | (64'(1) << (lane + 32));
  endfunction

  // Judge one beat of selects against the mask of its slot
  function automatic void check_selects(int select_slot, int half);
    logic [63:0] mask = slot_mask[select_slot];
    for (int k = 0; k < 32; k++) begin
      int output_number = 32 * half + k;
      logic [6:0] select = xbar_sel[7 * k +: 7];
      logic [6:0] expected = {1'b1, 6'(k)};
      if (select == '0)
        slot_zero[select_slot][output_number] = 1'b1;
      if (mask[output_number]) begin
        if (select != '0)
          fail($sformatf("slot %0d: output %0d is dropped but its select is %b", select_slot, output_number, select));
      end else if (select_slot >= WARM_SLOTS) begin
        select_checks++;
        if (select != expected)
          fail($sformatf("slot %0d: output %0d has select %b where %b was due", select_slot, output_number, select,
                         expected));
      end
    end
    slot_halves[select_slot][half] = 1'b1;
  endfunction

  // Read the outputs after each edge
  always @(negedge sclk) begin
    edge_number++;

    // End the data phase of the cycle just ended
    // Every write writes the whole word from HWDATA, whatever HSIZE and HADDR[1:0] say.
    if (write_phase)
      drop_register[phase_register] = write_data;

    // Follow the slot phase
    if (phase >= 0) begin
      phase = (phase + 1) % 8;
      if (phase == 0)
        slot++;
      if (xbar_valid != (phase <= 1))
        fail($sformatf("xbar_valid is %0d in phase %0d", xbar_valid, phase));
    end else if (xbar_valid) begin
      phase = 0;
      slot = 1;
    end

    // Take the mask that the registers hold in phase 0, which the slot's selects use
    if (phase == 0 && slot < SLOTS)
      slot_mask[slot] = {drop_register[1], drop_register[0]};

    // Selects of the last slot go out in phases 0 and 1
    if (phase == 0 || phase == 1) begin
      if (xbar_half != (phase == 1))
        fail($sformatf("xbar_half is %0d in phase %0d", xbar_half, phase));
      else if (slot - 1 < SLOTS)
        check_selects(slot - 1, phase);
    end

    if (edge_number > EDGE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d edges", edge_number));
      finish_run();
    end
  end

  // Drive the line cards, ahead of the edge
  // req_ready is a register, so its value now tells whether the beat is taken at the coming edge.
  always @(negedge sclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] mask;
      mask = lane_mask(lane);
      req_valid[lane] = rst_n;
      req_first[lane] = beat[lane] == 0;
      req_data[16 * lane +: 16] = mask[16 * beat[lane] +: 16];
      if (rst_n && req_ready[lane])
        beat[lane] = (beat[lane] + 1) % 4;
    end
  end

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("drop register store bench failed");
    end
    $finish;
  endtask

  task automatic tick();
    @(negedge sclk);
    #0;
  endtask

  // Wait for the cycle whose phase is target, driving at its start
  task automatic to_phase(int target);
    do
      tick();
    while (phase != target);
  endtask

  // One store: address phase in the cycle before the data phase, with a read of the same word behind it
  // The read's address phase lies in the store's data phase, so it sees the store at once.
  task automatic store(logic [11:0] address, logic [2:0] size, logic [31:0] data, int register, output int data_slot,
                       output int data_phase, output logic [31:0] read_data);
    HSEL = 1'b1;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    HADDR = address;
    HSIZE = size;
    HWDATA = rand32();
    tick();
    write_phase = 1'b1;
    phase_register = register;
    write_data = data;
    data_slot = slot;
    data_phase = phase;
    HWDATA = data;
    HWRITE = 1'b0;
    HADDR = {address[11:2], 2'b00};
    HSIZE = SIZE_WORD;
    tick();
    write_phase = 1'b0;
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWDATA = rand32();
    read_data = HRDATA;
  endtask

  // Give every byte a value that differs from the old one
  function automatic logic [31:0] fresh_value(logic [31:0] old);
    logic [31:0] change = rand32();
    for (int lane = 0; lane < 4; lane++)
      if (change[8 * lane +: 8] == 8'h00)
        change[8 * lane +: 8] = 8'h5A;
    return old ^ change;
  endfunction

  // Check a narrow store by the selects: the store's slot drops by the old value, the next by the new
  task automatic narrow_store(int register, logic [2:0] size, int low_address, int target_phase);
    logic [11:0] address = register == 0 ? ADDR_OUT_DROP_LO : ADDR_OUT_DROP_HI;
    logic [31:0] old_value = rand32();
    logic [31:0] new_value = fresh_value(old_value);
    logic [31:0] seen_before;
    logic [31:0] seen_after;
    int data_slot;
    int data_phase;
    int ignored_slot;
    int ignored_phase;
    logic [31:0] read_data;
    string size_name = size == SIZE_BYTE ? "byte" : "halfword";

    // Write the old value as a word, and let it apply
    store(address, SIZE_WORD, old_value, register, ignored_slot, ignored_phase, read_data);
    if (read_data !== old_value)
      fail($sformatf("word store to 0x%h: register reads %h where %h is due", address, read_data, old_value));
    to_phase(0);
    to_phase(0);

    // Store with the data phase in the target phase
    to_phase((target_phase + 7) % 8);
    store({address[11:2], 2'(low_address)}, size, new_value, register, data_slot, data_phase, read_data);
    if (data_phase != target_phase)
      fail($sformatf("store landed in phase %0d, not %0d", data_phase, target_phase));
    if (read_data !== new_value)
      fail($sformatf("%s store to 0x%h: register reads %h where the whole word %h is due", size_name,
                     {address[11:2], 2'(low_address)}, read_data, new_value));

    // Wait until the selects of the next slot are out
    while (slot < data_slot + 2 || phase < 2)
      tick();
    seen_before = slot_zero[data_slot][32 * register +: 32];
    seen_after = slot_zero[data_slot + 1][32 * register +: 32];
    if (slot_halves[data_slot] != 2'b11 || slot_halves[data_slot + 1] != 2'b11)
      fail($sformatf("selects of slots %0d and %0d were not both seen", data_slot, data_slot + 1));
    if (seen_before != old_value)
      fail($sformatf("slot %0d of the store dropped %h where the old value %h is due", data_slot, seen_before,
                     old_value));
    if (seen_after != new_value)
      fail($sformatf("slot %0d after the store dropped %h where the stored word %h is due", data_slot + 1, seen_after,
                     new_value));
    $display("edge %0d: %s store to 0x%h in phase %0d of slot %0d, HWDATA %h over %h: reads %h, slot %0d drops %h, slot %0d drops %h",
             edge_number, size_name, {address[11:2], 2'(low_address)}, data_phase, data_slot, new_value, old_value,
             read_data, data_slot, seen_before, data_slot + 1, seen_after);
  endtask

  initial begin
    sclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) sclk = ~sclk;
  end

  initial begin
    int store_count;
    store_count = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(rand32());
    error_count = 0;
    edge_number = 0;
    phase = -1;
    slot = -1;
    select_checks = 0;
    write_phase = 1'b0;
    phase_register = 0;
    drop_register[0] = '0;
    drop_register[1] = '0;
    for (int index = 0; index < SLOTS; index++) begin
      slot_mask[index] = '0;
      slot_zero[index] = '0;
      slot_halves[index] = 2'b00;
    end
    for (int lane = 0; lane < LANES; lane++)
      beat[lane] = 0;

    rst_n = 1'b1;
    req_valid = '0;
    req_first = '0;
    req_data = '0;
    req_restart = '0;
    HSEL = 1'b0;
    HADDR = '0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HSIZE = SIZE_WORD;
    HWDATA = '0;
    HREADY = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_clamp = 1'b0;
    scan_in = '0;
    $display("drop register store bench, seed %0d, period %0.3f ns", seed, period_ns);

    // Reset, then wait for every output to be granted in every slot
    // Tiles 4 to 7 stay clamped, and lanes 0 to 31 reach every output.
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    while (slot < WARM_SLOTS + 1)
      tick();
    $display("edge %0d: out of reset, slot %0d", edge_number, slot);

    // Byte and halfword stores at each HADDR[1:0], to both registers, over every phase
    for (int register = 0; register < 2; register++) begin
      for (int size = 0; size < 2; size++) begin
        for (int low_address = 0; low_address < 4; low_address++) begin
          narrow_store(register, size == 0 ? SIZE_BYTE : SIZE_HALF, low_address, store_count % 8);
          store_count++;
        end
      end
    end

    to_phase(2);
    if (select_checks == 0)
      fail("no select of an output that was not dropped was checked");
    $display("edge %0d: %0d stores, %0d selects of outputs not dropped checked", edge_number, store_count,
             select_checks);
    finish_run();
  end

endmodule
