// KITE-ZC shared definitions

package kite_pkg;

  // sizing
  localparam int LANES = 8;

  // quad pair
  localparam int PIXELS = 8;
  localparam int DEPTH_W = 24;
  localparam int STENCIL_W = 8;
  localparam int QID_W = 8;
  localparam int PIPE_W = 2;
  localparam int SURF_W = 3;
  localparam int TILE_W = 12;
  localparam int SSET_W = 2;

  typedef struct packed {
    logic [QID_W-1:0]               qid;
    logic                           half;
    logic [TILE_W-1:0]              tile_y;
    logic [TILE_W-1:0]              tile_x;
    logic [SURF_W-1:0]              surf;
    logic [SSET_W-1:0]              sset;
    logic                           face;
    logic [STENCIL_W-1:0]           sref;
    logic [PIXELS-1:0]              coverage;
    logic [PIXELS-1:0][DEPTH_W-1:0] depth;
  } qp_t;

  localparam int QP_W = $bits(qp_t);

  // line addressing
  localparam int SLICES = 4;
  localparam int KEY_W = SURF_W + 2 * TILE_W;
  localparam int SET_W = 5;
  localparam int WAY_W = 2;
  localparam int WAYS = 4;
  localparam int SETS = 32;
  localparam int TAG_W = 20;
  localparam int LINE_W = SET_W + WAY_W;
  localparam int HALF_W = 256;
  localparam int PIXEL_W = DEPTH_W + STENCIL_W;

  typedef logic [KEY_W-1:0] key_t;

  function automatic logic [1:0] slice_of(input logic [TILE_W-1:0] tile_x, input logic [TILE_W-1:0] tile_y);
    return tile_x[1:0] ^ tile_y[1:0];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [TILE_W-1:0] tile_x, input logic [TILE_W-1:0] tile_y);
    return {tile_y[3:2], tile_x[4:2]};
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [SURF_W-1:0] surf, input logic [TILE_W-1:0] tile_x, input logic [TILE_W-1:0] tile_y);
    return {surf, tile_y[11:4], tile_x[11:5], tile_y[1:0]};
  endfunction

  function automatic key_t key_of(input logic [SURF_W-1:0] surf, input logic [TILE_W-1:0] tile_x, input logic [TILE_W-1:0] tile_y);
    return {surf, tile_y, tile_x};
  endfunction

  // rebuild the line key from the slice, set and tag
  function automatic key_t key_from(input logic [1:0] slice, input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag);
    logic [SURF_W-1:0] surf;
    logic [TILE_W-1:0] tile_x;
    logic [TILE_W-1:0] tile_y;
    surf = tag[19:17];
    tile_y = {tag[16:9], set[4:3], tag[1:0]};
    tile_x = {tag[8:2], set[2:0], slice ^ tag[1:0]};
    return {surf, tile_y, tile_x};
  endfunction

  // depth and stencil compare functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // stencil operations
  localparam logic [2:0] SOP_KEEP = 3'd0;
  localparam logic [2:0] SOP_ZERO = 3'd1;
  localparam logic [2:0] SOP_REPLACE = 3'd2;
  localparam logic [2:0] SOP_INCR_SAT = 3'd3;
  localparam logic [2:0] SOP_DECR_SAT = 3'd4;
  localparam logic [2:0] SOP_INVERT = 3'd5;
  localparam logic [2:0] SOP_INCR_WRAP = 3'd6;
  localparam logic [2:0] SOP_DECR_WRAP = 3'd7;

  // register map, byte addresses on APB; cfg_addr carries paddr[11:2]
  localparam int CFG_ADDR_W = 10;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FLUSH = 12'h008;
  localparam logic [11:0] REG_AXI_ERR = 12'h00C;
  localparam logic [11:0] REG_SURF_BASE = 12'h100;
  localparam logic [11:0] REG_TEST_BASE = 12'h200;
  localparam logic [31:0] KITE_ID = 32'h4B5A_0100;

  // surface registers: 0x100 + 16*s: BASE_LO, BASE_HI, PITCH
  localparam int SURFACES = 8;
  localparam int BASE_W = 34;
  localparam int PITCH_W = 13;

  // test-state registers: 0x200 + 16*t: DEPTH_CTRL, STENCIL_FRONT, STENCIL_BACK
  localparam int TEST_SETS = 4;

  // link credits
  localparam int IN_CREDITS = 4;
  localparam int RES_CREDITS = 4;
  localparam int FR_CREDITS = 4;
  localparam int EV_CREDITS = 4;
  localparam int FD_CREDITS = 4;

  // AXI4
  localparam int AXI_ID_W = 5;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;

  // scan chains
  localparam int ZS_CHAINS = 4;
  localparam int FE_CHAINS = 4;
  localparam int ZC_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * ZS_CHAINS + FE_CHAINS + ZC_CHAINS;

endpackage
