// Crossbar port of one slice

module kite_zc_crossbar_port
  import kite_pkg::*;
#(
  localparam int PIPES = 2 ** PIPE_W,
  localparam int COUNT_W = $clog2(IN_CREDITS + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // entries offered by the input buffers
  input  logic [PIPES-1:0]             offer,
  input  logic [PIPES-1:0]             offer_entry,
  input  logic [PIPES-1:0][1:0][QP_W-1:0] entry_qp,
  output logic [PIPES-1:0]             take,

  // slice link
  output logic                         in_valid,
  output logic [QP_W-1:0]              in_qp,
  output logic [PIPE_W-1:0]            in_pipe,
  input  logic                         in_credit,

  // status
  output logic                         sending,
  output logic                         credits_home
);

  logic                                credit_q;
  logic [COUNT_W-1:0]                  credit_count;
  logic                                credit_available;
  logic [PIPES-1:0]                    request;
  logic [PIPES-1:0]                    grant;
  logic                                send;
  logic [QP_W-1:0]                     selected_qp;
  logic [PIPE_W-1:0]                   selected_pipe;
  logic [PIPES:0][QP_W-1:0]            merged_qp;
  logic [PIPES:0][PIPE_W-1:0]          merged_pipe;
  logic                                out_clk;

  // credits: a credit in the boundary register is usable at once
  assign credit_available = (credit_count != '0) | credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_q <= in_credit;
      credit_count <= credit_count + COUNT_W'(credit_q) - COUNT_W'(send);
    end
  end

  // arbitrate over the pipes
  assign request = offer & {PIPES{credit_available}};

  kite_zc_arbiter #(
    .N (PIPES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign send = grant != '0;
  assign take = grant;

  // select the granted pipe's entry
  assign merged_qp[0] = '0;
  assign merged_pipe[0] = '0;

  for (genvar i = 0; i < PIPES; i++) begin : gen_select
    logic [QP_W-1:0]                   candidate;

    assign candidate = offer_entry[i] ? entry_qp[i][1] : entry_qp[i][0];
    assign merged_qp[i + 1] = merged_qp[i] | ({QP_W{grant[i]}} & candidate);
    assign merged_pipe[i + 1] = merged_pipe[i] | ({PIPE_W{grant[i]}} & PIPE_W'(i));
  end

  assign selected_qp = merged_qp[PIPES];
  assign selected_pipe = merged_pipe[PIPES];

  // output register, clocked only when sending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= send;
    end
  end

  kite_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    in_qp <= selected_qp;
    in_pipe <= selected_pipe;
  end

  assign sending = in_valid;
  assign credits_home = credit_count == COUNT_W'(IN_CREDITS);

endmodule
