// Round-robin arbiter

module kite_zc_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  // lowest request above the last grant, else the lowest request
  assign masked = request & after_last;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  // remember the requesters above the one granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
