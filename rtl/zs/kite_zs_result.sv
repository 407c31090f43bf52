// ZS result queue and return link

module kite_zs_result
  import kite_pkg::*;
  import kite_zs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // result of the TB stage
  input  logic              result_valid,
  input  logic [PIXELS-1:0] result_mask,
  input  logic [QID_W-1:0]  result_qid,
  input  logic [PIPE_W-1:0] result_pipe,

  // return link
  output logic              res_valid,
  output logic [PIXELS-1:0] res_mask,
  output logic [QID_W-1:0]  res_qid,
  output logic [PIPE_W-1:0] res_pipe,
  input  logic              res_credit,

  output logic              result_freed,
  output logic              busy
);

  localparam int PTR_W = $clog2(RESULT_DEPTH);
  localparam int COUNT_W = $clog2(RESULT_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RES_CREDITS + 1);

  typedef struct packed {
    logic [PIXELS-1:0] mask;
    logic [QID_W-1:0]  qid;
    logic [PIPE_W-1:0] pipe;
  } result_t;

  result_t              arriving;
  result_t              queue [RESULT_DEPTH];
  logic [PTR_W-1:0]     head_q;
  logic [PTR_W-1:0]     tail_q;
  logic [COUNT_W-1:0]   count_q;
  logic [CREDIT_W-1:0]  credit_count;
  logic                 queue_empty;
  logic                 send;
  logic                 bypass;
  logic                 push;
  logic                 pop;

  assign arriving.mask = result_mask;
  assign arriving.qid = result_qid;
  assign arriving.pipe = result_pipe;
  assign queue_empty = (count_q == '0);
  assign send = (credit_count != '0) && (result_valid || !queue_empty);
  assign bypass = send && queue_empty;
  assign pop = send && !queue_empty;
  assign push = result_valid && !bypass;

  // queue, bypassed when empty
  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_entry
    logic entry_clk;

    kite_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (tail_q == PTR_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    result_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= arriving;
    end

    assign queue[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= (head_q == PTR_W'(RESULT_DEPTH - 1)) ? '0 : head_q + 1'b1;
      end
      if (push) begin
        tail_q <= (tail_q == PTR_W'(RESULT_DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // boundary registers (E7)
  result_t leaving;
  logic    out_clk;

  assign leaving = queue_empty ? arriving : queue[head_q];

  kite_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge out_clk) begin
    res_mask <= leaving.mask;
    res_qid <= leaving.qid;
    res_pipe <= leaving.pipe;
  end

  kite_zs_credit_count #(
    .CREDITS (RES_CREDITS)
  ) u_res_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit_in (res_credit),
    .take      (send),
    .count     (credit_count)
  );

  assign result_freed = send;
  assign busy = !queue_empty || res_valid;

endmodule
