// OR of all lower bits, in log2(N) levels

module kite_fe_prefix_or #(
  parameter int N = 32
) (
  input  logic [N-1:0] value,
  output logic [N-1:0] lower
);

  // bit i becomes the OR of value[i-1:0]
  always_comb begin
    lower = value << 1;
    for (int level = 0; level < $clog2(N); level++) begin
      lower = lower | (lower << (1 << level));
    end
  end

endmodule
