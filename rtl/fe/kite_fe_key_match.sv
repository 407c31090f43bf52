// Fill key against recorded evictions

module kite_fe_key_match
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // fill slot taken
  input  logic                         check,
  input  logic [SLOT_W-1:0]            check_slot,
  input  logic [KEY_W-1:0]             check_key,

  // recorded evictions
  input  logic [SLOTS-1:0]             record_valid,
  input  logic [SLOTS-1:0][KEY_W-1:0]  record_key,

  // eviction acknowledged this cycle
  input  logic                         free_valid,
  input  logic [SLOT_W-1:0]            free_slot,

  // result for the fill slot
  output logic                         result_valid,
  output logic [SLOT_W-1:0]            result_slot,
  output logic                         result_wait,
  output logic [SLOT_W-1:0]            result_wait_slot
);

  logic                check_q;
  logic [SLOT_W-1:0]   check_slot_q;
  logic [KEY_W-1:0]    check_key_q;
  logic [SLOTS-1:0]    match;
  logic                match_valid_q;
  logic [SLOT_W-1:0]   match_slot_q;
  logic [SLOTS-1:0]    match_q;
  logic                match_found;

  // register the new fill key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= check;
    end
  end

  always_ff @(posedge clk) begin
    check_slot_q <= check_slot;
    check_key_q <= check_key;
  end

  // compare against every unacknowledged eviction
  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      match[e] = record_valid[e] && record_key[e] == check_key_q && !(free_valid && free_slot == SLOT_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    match_slot_q <= check_slot_q;
    match_q <= match;
  end

  // encode the match; at most one eviction of a key is outstanding
  assign match_found = |match_q;

  kite_fe_encode #(
    .N (SLOTS)
  ) u_encode (
    .onehot (match_q),
    .index  (result_wait_slot)
  );

  assign result_valid = match_valid_q;
  assign result_slot = match_slot_q;
  assign result_wait = match_found && !(free_valid && free_slot == result_wait_slot);

endmodule
