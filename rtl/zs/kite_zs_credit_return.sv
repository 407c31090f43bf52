// ZS receiver credit return

module kite_zs_credit_return #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic entry_freed,
  output logic credit
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic               started_q;
  logic [COUNT_W-1:0] owed_q;
  logic [COUNT_W-1:0] owed_drained;
  logic               send;

  // initial credits once started, then one per freed entry
  assign send = entry_freed || (owed_q != '0);

  // a freed entry replaces the owed credit sent in its place; the late entry_freed only selects
  assign owed_drained = (owed_q != '0) ? owed_q - 1'b1 : owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      owed_q <= '0;
      credit <= 1'b0;
    end else begin
      credit <= send;
      if (start && !started_q) begin
        started_q <= 1'b1;
        owed_q <= COUNT_W'(CREDITS);
      end else begin
        owed_q <= entry_freed ? owed_q : owed_drained;
      end
    end
  end

endmodule
