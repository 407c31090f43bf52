// Raster pipe input buffer

module kite_zc_input
  import kite_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // raster pipe
  input  logic                         rp_valid,
  output logic                         rp_ready,
  input  qp_t                          rp_qp,

  // input allowed: slices ready and no flush
  input  logic                         accept,

  // entries offered to the crossbar ports, one port per slice
  output logic [1:0][QP_W-1:0]         entry_qp,
  output logic [SLICES-1:0]            offer,
  output logic [SLICES-1:0]            offer_entry,
  input  logic [SLICES-1:0]            take,

  output logic                         empty
);

  logic [SLICES-1:0]                   incoming_target;
  logic [1:0]                          entry_valid;
  logic [1:0][SLICES-1:0]              entry_target;
  logic                                head;
  logic                                tail;
  logic                                ready_q;
  logic                                head_valid;
  logic                                tail_valid;
  logic [SLICES-1:0]                   head_target;
  logic [SLICES-1:0]                   tail_target;
  logic [SLICES-1:0]                   head_match;
  logic [SLICES-1:0]                   tail_match;
  logic [1:0]                          taken;
  logic [1:0]                          remain;
  logic                                write;
  logic                                write_slot;
  logic [1:0]                          load;
  logic [1:0]                          valid_next;
  logic                                head_next;

  // target slice, decoded at the pin
  always_comb begin
    incoming_target = '0;
    incoming_target[slice_of(rp_qp.tile_x, rp_qp.tile_y)] = 1'b1;
  end

  // offers: the older entry first; the younger only to another slice
  assign tail = ~head;
  assign head_valid = head ? entry_valid[1] : entry_valid[0];
  assign tail_valid = head ? entry_valid[0] : entry_valid[1];
  assign head_target = head ? entry_target[1] : entry_target[0];
  assign tail_target = head ? entry_target[0] : entry_target[1];
  assign head_match = {SLICES{head_valid}} & head_target;
  assign tail_match = {SLICES{tail_valid}} & tail_target;
  assign offer = head_match | tail_match;

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      offer_entry[j] = head_match[j] ? head : tail;
    end
  end

  // entries taken by the crossbar ports
  always_comb begin
    taken = '0;
    for (int j = 0; j < SLICES; j++) begin
      if (take[j]) begin
        taken[offer_entry[j]] = 1'b1;
      end
    end
  end

  assign remain = entry_valid & ~taken;

  // write into the free entry; ready high means at most one is in use
  assign write = rp_valid & ready_q;
  assign write_slot = head_valid ? tail : head;
  assign load[0] = write & (write_slot == 1'b0);
  assign load[1] = write & (write_slot == 1'b1);
  assign valid_next = remain | load;

  always_comb begin
    if (head ? remain[1] : remain[0]) begin
      head_next = head;
    end else if (head ? remain[0] : remain[1]) begin
      head_next = tail;
    end else if (write) begin
      head_next = write_slot;
    end else begin
      head_next = head;
    end
  end

  // entry state and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      head <= head_next;
      ready_q <= accept & ~(valid_next[0] & valid_next[1]);
    end
  end

  assign rp_ready = ready_q;

  // entry registers, clocked only when written
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic                              entry_clk;
    logic [QP_W-1:0]                   stored_qp;
    logic [SLICES-1:0]                 stored_target;

    kite_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_qp <= rp_qp;
      stored_target <= incoming_target;
    end

    assign entry_qp[e] = stored_qp;
    assign entry_target[e] = stored_target;
  end

  assign empty = ~entry_valid[0] & ~entry_valid[1];

endmodule
