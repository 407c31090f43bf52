// Pass mask port of one pipe

module kite_zc_mask_port
  import kite_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // result queue heads for this pipe, one per slice
  input  logic [SLICES-1:0]            head_request,
  input  logic [SLICES-1:0][PIXELS-1:0] head_mask,
  input  logic [SLICES-1:0][QID_W-1:0] head_qid,
  output logic [SLICES-1:0]            take,

  // blend unit
  output logic                         pm_valid,
  input  logic                         pm_ready,
  output logic [PIXELS-1:0]            pm_mask,
  output logic [QID_W-1:0]             pm_qid,

  output logic                         empty
);

  logic [SLICES-1:0]                   request;
  logic [SLICES-1:0]                   grant;
  logic                                push;
  logic [PIXELS-1:0]                   push_mask;
  logic [QID_W-1:0]                    push_qid;
  logic [SLICES:0][PIXELS-1:0]         merged_mask;
  logic [SLICES:0][QID_W-1:0]          merged_qid;
  logic                                spare_valid;
  logic [PIXELS-1:0]                   spare_mask;
  logic [QID_W-1:0]                    spare_qid;
  logic                                advance;

  // arbitrate over the slices while the spare register is free
  assign request = head_request & {SLICES{~spare_valid}};

  kite_zc_arbiter #(
    .N (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign push = grant != '0;
  assign take = grant;

  // select the granted slice's result
  assign merged_mask[0] = '0;
  assign merged_qid[0] = '0;

  for (genvar j = 0; j < SLICES; j++) begin : gen_select
    assign merged_mask[j + 1] = merged_mask[j] | ({PIXELS{grant[j]}} & head_mask[j]);
    assign merged_qid[j + 1] = merged_qid[j] | ({QID_W{grant[j]}} & head_qid[j]);
  end

  assign push_mask = merged_mask[SLICES];
  assign push_qid = merged_qid[SLICES];

  // output register, with a spare one so that pm_ready only steers these two
  assign advance = ~pm_valid | pm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      pm_valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pm_mask <= spare_valid ? spare_mask : push_mask;
      pm_qid <= spare_valid ? spare_qid : push_qid;
    end else if (push) begin
      spare_mask <= push_mask;
      spare_qid <= push_qid;
    end
  end

  assign empty = ~pm_valid & ~spare_valid;

endmodule
