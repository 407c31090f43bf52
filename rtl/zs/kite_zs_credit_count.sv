// ZS sender credit count

module kite_zs_credit_count #(
  parameter int CREDITS = 4,
  parameter int TAKE_W = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           credit_in,
  input  logic [TAKE_W-1:0]              take,
  output logic [$clog2(CREDITS+1)-1:0]   count
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic credit_q;

  // boundary register, added in the cycle after it holds the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count <= '0;
    end else begin
      credit_q <= credit_in;
      count <= count + COUNT_W'(credit_q) - COUNT_W'(take);
    end
  end

endmodule
