// Credit return to a sender

module kite_fe_credit_return #(
  parameter int CREDITS = 4,
  localparam int COUNT_W = $clog2(CREDITS + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic entry_left,
  output logic credit
);

  logic [COUNT_W-1:0] owed;

  // every queue entry is owed once after reset, then once per entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(CREDITS);
      credit <= 1'b0;
    end else begin
      credit <= owed != '0;
      owed <= owed + COUNT_W'(entry_left) - COUNT_W'(owed != '0);
    end
  end

endmodule
