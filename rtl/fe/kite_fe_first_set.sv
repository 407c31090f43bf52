// Lowest set bit

module kite_fe_first_set #(
  parameter int N = 32,
  localparam int INDEX_W = $clog2(N)
) (
  input  logic [N-1:0]       request,
  output logic               found,
  output logic [N-1:0]       onehot,
  output logic [INDEX_W-1:0] index
);

  logic [N-1:0] lower;

  // keep a request only when no lower one is set
  kite_fe_prefix_or #(
    .N (N)
  ) u_lower (
    .value (request),
    .lower (lower)
  );

  assign found = |request;
  assign onehot = request & ~lower;

  kite_fe_encode #(
    .N (N)
  ) u_encode (
    .onehot (onehot),
    .index  (index)
  );

endmodule
