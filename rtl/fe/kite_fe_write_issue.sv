// Line writes: AW, W and B channels

module kite_fe_write_issue
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // eviction slots
  input  logic [SLOTS-1:0]                 writable,
  input  logic [SLOTS-1:0][KEY_W-1:0]      key,
  output logic [SLOTS-1:0]                 issue,

  // surface registers
  input  logic [SURFACES-1:0][BASE_W-1:0]  base,
  input  logic [SURFACES-1:0][PITCH_W-1:0] pitch,

  // write address channel
  output logic                             aw_valid,
  output logic [AXI_ID_W-1:0]              aw_id,
  output logic [AXI_ADDR_W-1:0]            aw_addr,
  input  logic                             aw_ready,

  // write data channel
  output logic                             w_valid,
  output logic [AXI_DATA_W-1:0]            w_data,
  output logic                             w_last,
  input  logic                             w_ready,

  // write response channel
  input  logic                             b_valid,
  input  logic [AXI_ID_W-1:0]              b_id,
  input  logic [1:0]                       b_resp,
  output logic                             b_ready,

  // eviction buffer read
  output logic                             buffer_read,
  output logic [SLOT_W:0]                  buffer_address,
  input  logic [AXI_DATA_W-1:0]            buffer_data,

  // eviction acknowledged
  output logic                             free,
  output logic [SLOT_W-1:0]                free_slot,

  output logic                             write_error
);

  localparam int HOLD_DEPTH = 2;
  localparam int DATA_DEPTH = 2;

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
  logic                  presented_q;
  logic                  order_valid;
  logic [SLOT_W-1:0]     order_slot;
  logic                  second_q;
  logic [1:0]            data_count;
  logic                  reading_q;
  logic                  reading_last_q;
  logic                  b_valid_q;
  logic [SLOT_W-1:0]     b_id_q;
  logic [1:0]            b_resp_q;

  // issue only when every address in flight has a place before the port
  assign room = 32'(hold_count) + 32'(pick_valid_q) + 32'(address_busy[1]) + 32'(address_busy[0]) < HOLD_DEPTH;

  kite_fe_round_robin #(
    .N (SLOTS)
  ) u_slot_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (writable & {SLOTS{room}}),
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

  // AW output register
  kite_fe_axi_hold #(
    .WIDTH (AXI_ID_W + AXI_ADDR_W),
    .DEPTH (HOLD_DEPTH)
  ) u_aw (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (address_valid),
    .push_data   ({address_id, address}),
    .count       (hold_count),
    .out_valid   (aw_valid),
    .out_data    ({aw_id, aw_addr}),
    .out_ready   (aw_ready)
  );

  // note each address as it reaches the port, so W never leads its AW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented_q <= 1'b0;
    end else begin
      presented_q <= (!aw_valid || aw_ready) && (hold_count != '0 || address_valid);
    end
  end

  // bursts in AW order
  kite_fe_queue #(
    .WIDTH (SLOT_W),
    .DEPTH (SLOTS)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (presented_q),
    .push_data   (aw_id),
    .pop         (buffer_read && second_q),
    .head_valid  (order_valid),
    .head_data   (order_slot),
    .full        ()
  );

  // read both beats while the data register has room for every read in flight
  assign buffer_read = order_valid && 32'(data_count) + 32'(reading_q) < DATA_DEPTH;
  assign buffer_address = {order_slot, second_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      if (buffer_read) begin
        second_q <= !second_q;
      end
      reading_q <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    reading_last_q <= second_q;
  end

  // W output register
  kite_fe_axi_hold #(
    .WIDTH (AXI_DATA_W + 1),
    .DEPTH (DATA_DEPTH)
  ) u_w (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (reading_q),
    .push_data   ({reading_last_q, buffer_data}),
    .count       (data_count),
    .out_valid   (w_valid),
    .out_data    ({w_last, w_data}),
    .out_ready   (w_ready)
  );

  // B input registers; bready rises the cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready <= 1'b0;
      b_valid_q <= 1'b0;
      write_error <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      b_valid_q <= b_valid && b_ready;
      write_error <= b_valid_q && b_resp_q != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= b_id;
    b_resp_q <= b_resp;
  end

  assign free = b_valid_q;
  assign free_slot = b_id_q;

endmodule
