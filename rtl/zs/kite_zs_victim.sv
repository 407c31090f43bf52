// ZS victim way selection

module kite_zs_victim
  import kite_pkg::*;
(
  input  logic [2:0]       lru,
  input  logic [WAYS-1:0]  way_valid,
  input  logic [WAYS-1:0]  way_reserved,
  output logic [WAY_W-1:0] victim,
  output logic             all_reserved
);

  logic [WAYS-1:0] available;
  logic [WAYS-1:0] empty;
  logic [1:0]      pair_available;
  logic            pair;
  logic            member;

  assign available = ~way_reserved;
  assign empty = available & ~way_valid;
  assign all_reserved = (available == '0);
  assign pair_available = {available[3] | available[2], available[1] | available[0]};

  // lru[0] points to the pair, lru[1] and lru[2] to the way within it; a reserved choice is passed over
  always_comb begin
    pair = pair_available[lru[0]] ? lru[0] : !lru[0];
    if (pair) begin
      member = available[{1'b1, lru[2]}] ? lru[2] : !lru[2];
    end else begin
      member = available[{1'b0, lru[1]}] ? lru[1] : !lru[1];
    end
    victim = {pair, member};
    if (empty[0]) begin
      victim = 2'd0;
    end else if (empty[1]) begin
      victim = 2'd1;
    end else if (empty[2]) begin
      victim = 2'd2;
    end else if (empty[3]) begin
      victim = 2'd3;
    end
  end

endmodule
