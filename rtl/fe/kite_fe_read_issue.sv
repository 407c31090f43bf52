// Line reads: AR and R channels

module kite_fe_read_issue
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // fill slots
  input  logic [SLOTS-1:0]                 readable,
  input  logic [SLOTS-1:0][KEY_W-1:0]      key,
  input  logic [SLOTS-1:0]                 second_beat,
  output logic [SLOTS-1:0]                 issue,

  // surface registers
  input  logic [SURFACES-1:0][BASE_W-1:0]  base,
  input  logic [SURFACES-1:0][PITCH_W-1:0] pitch,

  // read address channel
  output logic                             ar_valid,
  output logic [AXI_ID_W-1:0]              ar_id,
  output logic [AXI_ADDR_W-1:0]            ar_addr,
  input  logic                             ar_ready,

  // read data channel
  input  logic                             r_valid,
  input  logic [AXI_ID_W-1:0]              r_id,
  input  logic [AXI_DATA_W-1:0]            r_data,
  input  logic [1:0]                       r_resp,
  output logic                             r_ready,

  // fill buffer write
  output logic                             beat,
  output logic [SLOT_W-1:0]                beat_slot,
  output logic                             buffer_write,
  output logic [SLOT_W:0]                  buffer_address,
  output logic [AXI_DATA_W-1:0]            buffer_data,

  output logic                             read_error
);

  localparam int HOLD_DEPTH = 2;

  logic                  room;
  logic                  pick;
  logic [SLOT_W-1:0]     pick_slot;
  logic                  pick_valid_q;
  logic [SLOT_W-1:0]     pick_slot_q;
  logic [1:0]            address_busy;
  logic                  address_valid;
  logic [SLOT_W-1:0]     address_id;
  logic [AXI_ADDR_W-1:0] address;
  logic [1:0]            hold_count;
  logic                  r_valid_q;
  logic [SLOT_W-1:0]     r_id_q;
  logic [AXI_DATA_W-1:0] r_data_q;
  logic [1:0]            r_resp_q;

  // issue only when every read in flight has a place before the port
  assign room = 32'(hold_count) + 32'(pick_valid_q) + 32'(address_busy[1]) + 32'(address_busy[0]) < HOLD_DEPTH;

  kite_fe_round_robin #(
    .N (SLOTS)
  ) u_slot_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (readable & {SLOTS{room}}),
    .advance (pick),
    .found   (pick),
    .onehot  (issue),
    .index   (pick_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot_q <= pick_slot;
  end

  // line address
  kite_fe_address #(
    .ID_W (SLOT_W)
  ) u_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (pick_valid_q),
    .in_id       (pick_slot_q),
    .in_key      (key[pick_slot_q]),
    .base        (base),
    .pitch       (pitch),
    .busy        (address_busy),
    .out_valid   (address_valid),
    .out_id      (address_id),
    .out_address (address)
  );

  // AR output register
  kite_fe_axi_hold #(
    .WIDTH (AXI_ID_W + AXI_ADDR_W),
    .DEPTH (HOLD_DEPTH)
  ) u_ar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (address_valid),
    .push_data   ({address_id, address}),
    .count       (hold_count),
    .out_valid   (ar_valid),
    .out_data    ({ar_id, ar_addr}),
    .out_ready   (ar_ready)
  );

  // R input registers; rready rises the cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      r_valid_q <= 1'b0;
      read_error <= 1'b0;
    end else begin
      r_ready <= 1'b1;
      r_valid_q <= r_valid && r_ready;
      read_error <= r_valid_q && r_resp_q != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    r_id_q <= r_id;
    r_data_q <= r_data;
    r_resp_q <= r_resp;
  end

  // write each beat at {slot, beat}, upper half first
  assign beat = r_valid_q;
  assign beat_slot = r_id_q;
  assign buffer_write = r_valid_q;
  assign buffer_address = {r_id_q, second_beat[r_id_q]};
  assign buffer_data = r_data_q;

endmodule
