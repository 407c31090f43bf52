// Round-robin arbiter

module kite_fe_round_robin #(
  parameter int N = 4,
  localparam int INDEX_W = $clog2(N)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [N-1:0]       request,
  input  logic               advance,
  output logic               found,
  output logic [N-1:0]       onehot,
  output logic [INDEX_W-1:0] index
);

  logic [N-1:0] above;
  logic [N-1:0] last_grant_q;
  logic [INDEX_W-1:0] last_index;
  logic         upper_found;
  logic [N-1:0] upper_onehot;
  logic [INDEX_W-1:0] upper_index;
  logic         any_found;
  logic [N-1:0] any_onehot;
  logic [INDEX_W-1:0] any_index;

  // requests above the last grant first
  kite_fe_first_set #(.N(N)) u_upper (
    .request (request & above),
    .found   (upper_found),
    .onehot  (upper_onehot),
    .index   (upper_index)
  );

  // then wrap around to the lowest
  kite_fe_first_set #(.N(N)) u_any (
    .request (request),
    .found   (any_found),
    .onehot  (any_onehot),
    .index   (any_index)
  );

  assign found = any_found;
  assign onehot = upper_found ? upper_onehot : any_onehot;
  assign index = upper_found ? upper_index : any_index;

  // The priority moves past a grant one cycle after it, off the arbitration path. A requester
  // can win twice in a row in that cycle; nobody waits more than one extra turn.
  kite_fe_encode #(
    .N (N)
  ) u_last (
    .onehot (last_grant_q),
    .index  (last_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= '0;
      above <= '0;
    end else begin
      if (advance && found) begin
        last_grant_q <= onehot;
      end
      for (int i = 0; i < N; i++) begin
        above[i] <= INDEX_W'(i) > last_index;
      end
    end
  end

endmodule
