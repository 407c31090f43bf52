// Slot allocation

module kite_fe_allocate
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // request queue heads
  input  logic [SLICES-1:0]               request_valid,
  input  logic [SLICES-1:0]               request_fill,
  input  logic [SLICES-1:0][LINE_W-1:0]   request_line,
  input  logic [SLICES-1:0][KEY_W-1:0]    request_key,
  input  logic [SLICES-1:0][KEY_W-1:0]    request_vkey,
  input  logic [SLICES-1:0]               request_vdirty,
  output logic [SLICES-1:0]               request_pop,

  // slots in use
  input  logic [SLOTS-1:0]                fill_busy,
  input  logic [SLOTS-1:0]                evict_busy,

  // request taken
  output logic                            take,
  output logic [1:0]                      take_slice,
  output logic [LINE_W-1:0]               take_line,
  output logic [KEY_W-1:0]                take_key,
  output logic [KEY_W-1:0]                take_vkey,
  output logic                            fill_take,
  output logic [SLOT_W-1:0]               fill_slot,
  output logic                            evict_take,
  output logic [SLOT_W-1:0]               evict_slot
);

  logic                fill_ready_q;
  logic [SLOT_W-1:0]   fill_candidate_q;
  logic [SLOTS-1:0]    fill_candidate_onehot_q;
  logic                evict_ready_q;
  logic [SLOT_W-1:0]   evict_candidate_q;
  logic [SLOTS-1:0]    evict_candidate_onehot_q;
  logic [SLICES-1:0]   need_fill;
  logic [SLICES-1:0]   need_evict;
  logic [SLICES-1:0]   able;
  logic [SLICES-1:0]   grant;
  logic [SLOTS-1:0]    fill_free;
  logic [SLOTS-1:0]    evict_free;
  logic                fill_next_found;
  logic [SLOTS-1:0]    fill_next_onehot;
  logic [SLOT_W-1:0]   fill_next;
  logic                evict_next_found;
  logic [SLOTS-1:0]    evict_next_onehot;
  logic [SLOT_W-1:0]   evict_next;

  // slots each head needs; an eviction-only request always takes an eviction slot
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      need_fill[s] = request_fill[s];
      need_evict[s] = request_vdirty[s] || !request_fill[s];
      able[s] = request_valid[s] && (!need_fill[s] || fill_ready_q) && (!need_evict[s] || evict_ready_q);
    end
  end

  // round robin between slices
  kite_fe_round_robin #(
    .N (SLICES)
  ) u_slice_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (able),
    .advance (take),
    .found   (take),
    .onehot  (grant),
    .index   (take_slice)
  );

  assign request_pop = grant;
  assign take_line = request_line[take_slice];
  assign take_key = request_key[take_slice];
  assign take_vkey = request_vkey[take_slice];
  assign fill_take = take && need_fill[take_slice];
  assign evict_take = take && need_evict[take_slice];
  assign fill_slot = fill_candidate_q;
  assign evict_slot = evict_candidate_q;

  // next free slots, never the current candidate
  assign fill_free = ~fill_busy & ~(fill_candidate_onehot_q & {SLOTS{fill_ready_q}});
  assign evict_free = ~evict_busy & ~(evict_candidate_onehot_q & {SLOTS{evict_ready_q}});

  kite_fe_first_set #(
    .N (SLOTS)
  ) u_fill_free (
    .request (fill_free),
    .found   (fill_next_found),
    .onehot  (fill_next_onehot),
    .index   (fill_next)
  );

  kite_fe_first_set #(
    .N (SLOTS)
  ) u_evict_free (
    .request (evict_free),
    .found   (evict_next_found),
    .onehot  (evict_next_onehot),
    .index   (evict_next)
  );

  // candidates one cycle ahead, replaced when taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      evict_ready_q <= 1'b0;
    end else begin
      if (fill_take || !fill_ready_q) begin
        fill_ready_q <= fill_next_found;
      end
      if (evict_take || !evict_ready_q) begin
        evict_ready_q <= evict_next_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take || !fill_ready_q) begin
      fill_candidate_q <= fill_next;
      fill_candidate_onehot_q <= fill_next_onehot;
    end
    if (evict_take || !evict_ready_q) begin
      evict_candidate_q <= evict_next;
      evict_candidate_onehot_q <= evict_next_onehot;
    end
  end

endmodule
