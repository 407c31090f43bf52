// Surface base and pitch registers

module kite_fe_surface
  import kite_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // register write bus
  input  logic                            cfg_we,
  input  logic [CFG_ADDR_W-1:0]           cfg_addr,
  input  logic [31:0]                     cfg_wdata,

  // surface registers, base in 64-byte units
  output logic [SURFACES-1:0][BASE_W-1:0] base,
  output logic [SURFACES-1:0][PITCH_W-1:0] pitch
);

  localparam logic [4:0] SURFACE_BLOCK = 5'(REG_SURF_BASE >> 7);

  logic                  we_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [31:0]           wdata_q;
  logic                  block_hit;
  logic [2:0]            surface;
  logic [1:0]            field;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q <= 1'b0;
    end else begin
      we_q <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // decode SURF_BASE_LO, SURF_BASE_HI and SURF_PITCH at 0x100 + 16s
  assign block_hit = we_q && addr_q[CFG_ADDR_W-1:5] == SURFACE_BLOCK;
  assign surface = addr_q[4:2];
  assign field = addr_q[1:0];

  // one clock gate per register; a reset opens them all
  for (genvar s = 0; s < SURFACES; s++) begin : g_surface
    logic               low_clk;
    logic               high_clk;
    logic               pitch_clk;
    logic [25:0]        low_q;
    logic [7:0]         high_q;
    logic [PITCH_W-1:0] pitch_q;

    kite_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || (block_hit && surface == 3'(s) && field == 2'd0)),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    kite_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (!rst_n || (block_hit && surface == 3'(s) && field == 2'd1)),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    kite_clock_gate u_pitch_gate (
      .clk         (clk),
      .enable      (!rst_n || (block_hit && surface == 3'(s) && field == 2'd2)),
      .test_enable (test_enable),
      .gated_clk   (pitch_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low_q <= '0;
      end else begin
        low_q <= wdata_q[31:6];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_q <= '0;
      end else begin
        high_q <= wdata_q[7:0];
      end
    end

    always_ff @(posedge pitch_clk) begin
      if (!rst_n) begin
        pitch_q <= '0;
      end else begin
        pitch_q <= wdata_q[PITCH_W-1:0];
      end
    end

    assign base[s] = {high_q, low_q};
    assign pitch[s] = pitch_q;
  end

endmodule
