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

  logic               credit_q;
  logic [COUNT_W-1:0] count_q;

  // A credit in the boundary register pays for a transfer in the same cycle. Counting it one cycle later
  // makes the loop 5 cycles, and 4 credits then carry only 4 transfers in 5 cycles.
  assign count = count_q + COUNT_W'(credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count_q <= '0;
    end else begin
      credit_q <= credit_in;
      count_q <= count - COUNT_W'(take);
    end
  end

endmodule
