// One-hot to index

module kite_fe_encode #(
  parameter int N = 32,
  localparam int INDEX_W = $clog2(N)
) (
  input  logic [N-1:0]       onehot,
  output logic [INDEX_W-1:0] index
);

  // OR the indices of the set bits
  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule
