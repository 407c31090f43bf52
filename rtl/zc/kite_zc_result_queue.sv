// Result receive queue of one slice

module kite_zc_result_queue
  import kite_pkg::*;
#(
  localparam int INDEX_W = $clog2(RES_CREDITS),
  localparam int COUNT_W = $clog2(RES_CREDITS + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // slice link
  input  logic                         res_valid,
  input  logic [PIXELS-1:0]            res_mask,
  input  logic [QID_W-1:0]             res_qid,
  input  logic [PIPE_W-1:0]            res_pipe,
  output logic                         res_credit,

  // slice out of its reset walk
  input  logic                         slice_ready,

  // queue head to the mask ports
  output logic                         head_valid,
  output logic [PIXELS-1:0]            head_mask,
  output logic [QID_W-1:0]             head_qid,
  output logic [PIPE_W-1:0]            head_pipe,
  input  logic                         head_take,

  output logic                         empty
);

  typedef struct packed {
    logic [PIPE_W-1:0]                 pipe;
    logic [QID_W-1:0]                  qid;
    logic [PIXELS-1:0]                 mask;
  } result_t;

  logic                                arrival_valid;
  result_t                             arrival;
  result_t                             store [RES_CREDITS];
  logic [INDEX_W-1:0]                  read_index;
  logic [INDEX_W-1:0]                  write_index;
  logic [COUNT_W-1:0]                  stored;
  logic                                queue_empty;
  result_t                             head;
  logic                                push;
  logic                                pop;
  logic [COUNT_W-1:0]                  initial_left;
  logic                                initial_credit;

  // boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      arrival.mask <= res_mask;
      arrival.qid <= res_qid;
      arrival.pipe <= res_pipe;
    end
  end

  // head: the queue, or the boundary register while the queue is empty
  assign queue_empty = stored == '0;
  assign head = queue_empty ? arrival : store[read_index];
  assign head_valid = ~queue_empty | arrival_valid;
  assign head_mask = head.mask;
  assign head_qid = head.qid;
  assign head_pipe = head.pipe;

  // queue the arrival unless it leaves at once
  assign push = arrival_valid & ~(queue_empty & head_take);
  assign pop = head_take & ~queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(RES_CREDITS - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(RES_CREDITS - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= arrival;
    end
  end

  // credits: one per entry once the slice is ready, then one per result taken
  assign initial_credit = (initial_left != '0) & slice_ready & ~head_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_left <= COUNT_W'(RES_CREDITS);
      res_credit <= 1'b0;
    end else begin
      if (initial_credit) begin
        initial_left <= initial_left - 1'b1;
      end
      res_credit <= head_take | initial_credit;
    end
  end

  assign empty = queue_empty & ~arrival_valid;

endmodule
