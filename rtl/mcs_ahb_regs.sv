// AHB-Lite register slave

module mcs_ahb_regs
  import mcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,
  input  logic        clamp_applied,
  input  logic        sw_reset_applied,
  input  logic [31:0] slot_count,
  input  logic [31:0] grant_count,
  output logic        sched_en_next,
  output logic        clamp_next,
  output logic        sw_reset_next,
  output logic        count_clear,
  output logic [63:0] out_drop
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_PWR_CTRL    = 10'h002;
  localparam logic [9:0] ADDR_PWR_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_SLOT_COUNT  = 10'h004;
  localparam logic [9:0] ADDR_GRANT_COUNT = 10'h005;
  localparam logic [9:0] ADDR_OUT_DROP_LO = 10'h006;
  localparam logic [9:0] ADDR_OUT_DROP_HI = 10'h007;

  localparam logic [31:0] ID_VALUE = {24'h4D4300, 8'(WEIGHT_WIDTH)};

  logic       access_q;
  logic       write_q;
  logic [9:0] address_q;
  logic       sched_en_q;
  logic       clamp_q;
  logic       sw_reset_q;
  logic       ctrl_write;
  logic       pwr_ctrl_write;
  logic       drop_lo_write;
  logic       drop_hi_write;
  logic       drop_lo_enable;
  logic       drop_hi_enable;
  logic       drop_lo_clk;
  logic       drop_hi_clk;
  logic [31:0] out_drop_lo_q;
  logic [31:0] out_drop_hi_q;
  logic       unlisted;
  logic       err_first_q;
  logic       err_second_q;

  // Register the address phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= 10'd0;
    end else if (HREADY) begin
      access_q <= HSEL & HTRANS[1];
      write_q <= HWRITE;
      address_q <= HADDR[11:2];
    end
  end

  // Decode the data phase
  assign ctrl_write = access_q & write_q & (address_q == ADDR_CTRL);
  assign pwr_ctrl_write = access_q & write_q & (address_q == ADDR_PWR_CTRL);
  assign drop_lo_write = access_q & write_q & (address_q == ADDR_OUT_DROP_LO);
  assign drop_hi_write = access_q & write_q & (address_q == ADDR_OUT_DROP_HI);

  // Pass a write in phase 7 straight to the applied registers, so writes in every phase of a slot act alike
  assign sched_en_next = ctrl_write ? HWDATA[0] : sched_en_q;
  assign clamp_next = pwr_ctrl_write ? HWDATA[0] : clamp_q;
  assign sw_reset_next = pwr_ctrl_write ? HWDATA[1] : sw_reset_q;
  assign count_clear = ctrl_write & HWDATA[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_en_q <= 1'b1;
      clamp_q <= 1'b1;
      sw_reset_q <= 1'b1;
    end else begin
      sched_en_q <= sched_en_next;
      clamp_q <= clamp_next;
      sw_reset_q <= sw_reset_next;
    end
  end

  // Gate the output drop mask, open for a write or reset
  assign drop_lo_enable = ~rst_n | drop_lo_write;
  assign drop_hi_enable = ~rst_n | drop_hi_write;

  mcs_clock_gate u_drop_lo_gate (
    .clk(clk),
    .enable(drop_lo_enable),
    .test_enable(scan_en),
    .gated_clk(drop_lo_clk)
  );

  mcs_clock_gate u_drop_hi_gate (
    .clk(clk),
    .enable(drop_hi_enable),
    .test_enable(scan_en),
    .gated_clk(drop_hi_clk)
  );

  always_ff @(posedge drop_lo_clk) begin
    if (!rst_n) begin
      out_drop_lo_q <= 32'd0;
    end else begin
      out_drop_lo_q <= HWDATA;
    end
  end

  always_ff @(posedge drop_hi_clk) begin
    if (!rst_n) begin
      out_drop_hi_q <= 32'd0;
    end else begin
      out_drop_hi_q <= HWDATA;
    end
  end

  assign out_drop = {out_drop_hi_q, out_drop_lo_q};

  // Select the read data
  always_comb begin
    HRDATA = 32'd0;
    if (access_q) begin
      case (address_q)
        ADDR_ID:          HRDATA = ID_VALUE;
        ADDR_CTRL:        HRDATA = {31'd0, sched_en_q};
        ADDR_PWR_CTRL:    HRDATA = {30'd0, sw_reset_q, clamp_q};
        ADDR_PWR_STATUS:  HRDATA = {30'd0, sw_reset_applied, clamp_applied};
        ADDR_SLOT_COUNT:  HRDATA = slot_count;
        ADDR_GRANT_COUNT: HRDATA = grant_count;
        ADDR_OUT_DROP_LO: HRDATA = out_drop_lo_q;
        ADDR_OUT_DROP_HI: HRDATA = out_drop_hi_q;
        default:          HRDATA = 32'd0;
      endcase
    end
  end

  // Answer a transfer outside the register map with a two-cycle ERROR response
  assign unlisted = |HADDR[11:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_first_q <= 1'b0;
      err_second_q <= 1'b0;
    end else begin
      err_first_q <= HSEL & HTRANS[1] & HREADY & unlisted;
      err_second_q <= err_first_q;
    end
  end

  assign HREADYOUT = ~err_first_q;
  assign HRESP = err_first_q | err_second_q;

endmodule
