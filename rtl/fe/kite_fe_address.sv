// Line address generation

module kite_fe_address
  import kite_pkg::*;
#(
  parameter int ID_W = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // line key
  input  logic                             in_valid,
  input  logic [ID_W-1:0]                  in_id,
  input  logic [KEY_W-1:0]                 in_key,

  // surface registers
  input  logic [SURFACES-1:0][BASE_W-1:0]  base,
  input  logic [SURFACES-1:0][PITCH_W-1:0] pitch,

  // stages in flight
  output logic [1:0]                       busy,

  // byte address
  output logic                             out_valid,
  output logic [ID_W-1:0]                  out_id,
  output logic [AXI_ADDR_W-1:0]            out_address
);

  // tile_y * pitch + tile_x is below 2^26
  localparam int ROW_W = TILE_W + PITCH_W + 1;

  logic [SURF_W-1:0]           surface;
  logic [TILE_W-1:0]           tile_x;
  logic [TILE_W-1:0]           tile_y;
  logic                        lookup_valid_q;
  logic [ID_W-1:0]             lookup_id_q;
  logic [TILE_W-1:0]           lookup_x_q;
  logic [TILE_W-1:0]           lookup_y_q;
  logic [BASE_W-1:0]           lookup_base_q;
  logic [PITCH_W-1:0]          lookup_pitch_q;
  logic [12:0][ROW_W-1:0]      rows;
  logic [ROW_W-1:0]            sum;
  logic [ROW_W-1:0]            carry;
  logic [BASE_W-1:0]           line_sum;
  logic [BASE_W-1:0]           line_carry;
  logic                        product_valid_q;
  logic [ID_W-1:0]             product_id_q;
  logic [BASE_W-1:0]           product_sum_q;
  logic [BASE_W-1:0]           product_carry_q;
  logic [BASE_W-1:0]           line;

  assign {surface, tile_y, tile_x} = in_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= in_valid;
      product_valid_q <= lookup_valid_q;
    end
  end

  // look up the surface
  always_ff @(posedge clk) begin
    lookup_id_q <= in_id;
    lookup_x_q <= tile_x;
    lookup_y_q <= tile_y;
    lookup_base_q <= base[surface];
    lookup_pitch_q <= pitch[surface];
  end

  // partial products of tile_y * pitch, and tile_x as a thirteenth row
  always_comb begin
    for (int i = 0; i < TILE_W; i++) begin
      rows[i] = lookup_y_q[i] ? ROW_W'(lookup_pitch_q) << i : '0;
    end
    rows[12] = ROW_W'(lookup_x_q);
  end

  kite_fe_carry_save #(
    .WIDTH (ROW_W)
  ) u_carry_save (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  // add the base, still in carry-save form, modulo 2^34 lines
  kite_fe_compress #(
    .WIDTH (BASE_W)
  ) u_base (
    .a     (lookup_base_q),
    .b     (BASE_W'(sum)),
    .c     (BASE_W'(carry)),
    .sum   (line_sum),
    .carry (line_carry)
  );

  always_ff @(posedge clk) begin
    product_id_q <= lookup_id_q;
    product_sum_q <= line_sum;
    product_carry_q <= line_carry;
  end

  // one carry-propagate add
  assign line = product_sum_q + product_carry_q;

  assign busy = {lookup_valid_q, product_valid_q};
  assign out_valid = product_valid_q;
  assign out_id = product_id_q;
  assign out_address = {line, 6'b0};

endmodule
