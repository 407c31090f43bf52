// ZS read, test and write-back control

module kite_zs_pipe
  import kite_pkg::*;
  import kite_zs_pkg::*;
#(
  parameter int SLICE_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // head issue
  input  logic                  issue_go,
  input  logic [BANK_COLUMNS-1:0] head_valid_column,
  input  stage_t                issue_stage,
  input  pixels_t               issue_pixels,
  input  logic [DATA_BANKS-1:0] issue_read,
  input  logic [LINE_W-1:0]     issue_line,

  // bypass from the tag stage
  input  logic                  bypass_bank_read,
  input  logic                  bypass_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t                bypass_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]     bypass_line,

  // data bank read port
  output logic [DATA_BANKS-1:0] bank_read,
  output logic [LINE_W-1:0]     bank_read_line [BANK_COLUMNS],

  // stages
  output logic                  rd_valid,
  output stage_t                rd_stage,
  output logic [1:0]            rd_release_select [BANK_COLUMNS],
  output pixels_t               rd_pixels,
  output logic                  ta_valid,

  // windows for the head and the bypass
  output logic [1:0]            head_window_valid,
  output logic [LINE_W-1:0]     head_window_line [2],
  output logic [1:0]            head_window_half,
  output logic [1:0]            head_window_release,
  output logic [1:0]            head_window_pass,
  output logic [2:0]            bypass_window_valid,
  output key_t                  bypass_window_key [3],
  output logic [2:0]            bypass_window_half,
  output logic [2:0]            bypass_window_release,
  output logic [2:0]            bypass_window_pass,

  // write-back of each half at the next edge
  output logic [1:0]            write_back_busy,

  // pass mask
  input  logic [PIXELS/2-1:0]   group_pass [2],
  output logic                  result_valid,
  output logic [PIXELS-1:0]     result_mask,
  output logic [QID_W-1:0]      result_qid,
  output logic [PIPE_W-1:0]     result_pipe,

  output logic                  busy
);

  localparam bit FULL_RATE = (SLICE_LANES == 8);

  // bypass operation
  stage_t     bypass_stage;
  logic [3:0] bypass_banks;

  always_comb begin
    bypass_stage.kind = KIND_QP;
    bypass_stage.half = bypass_entry.qp.half;
    bypass_stage.pass = 1'b0;
    bypass_stage.last = FULL_RATE;
    bypass_stage.set = bypass_entry.set;
    bypass_stage.way = bypass_line[WAY_W-1:0];
    bypass_stage.key = key_of(bypass_entry.qp.surf, bypass_entry.qp.tile_x, bypass_entry.qp.tile_y);
    bypass_stage.qid = bypass_entry.qp.qid;
    bypass_stage.pipe = bypass_entry.pipe;
    bypass_stage.sref = bypass_entry.qp.sref;
    bypass_stage.test = bypass_entry.test;
  end

  assign bypass_banks = FULL_RATE ? 4'b1111 : 4'b0101;

  // bank read port: the head, else a bypass read that the lookup may use
  always_comb begin
    bank_read = '0;
    if (issue_go) begin
      bank_read = issue_read;
    end else if (bypass_bank_read) begin
      bank_read = bypass_entry.qp.half ? {bypass_banks, 4'b0000} : {4'b0000, bypass_banks};
    end
  end

  // read address of each bank column: the hit way travels from the tag stage to the column's own mux
  for (genvar c = 0; c < BANK_COLUMNS; c++) begin : g_read_line
    assign bank_read_line[c] = head_valid_column[c] ? issue_line : bypass_line;
  end

  // RD stage (E4)
  // The gate opens on every bank read, since the stage is read only under rd_valid. This keeps the bypass key
  // compares off the gate's enable.
  logic rd_clk;

  kite_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (issue_go || bypass_bank_read),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (issue_go) begin
      rd_stage <= issue_stage;
      rd_pixels <= issue_pixels;
    end else begin
      rd_stage <= bypass_stage;
      rd_pixels.coverage <= bypass_entry.qp.coverage;
      rd_pixels.depth <= bypass_entry.qp.depth;
    end
  end

  // Release data selects of each bank column, upper half in bit 0 and lower in bit 1. Copies of the RD stage's
  // kind and half split the 256 select loads of the release data by column. Keep stops synthesis from merging
  // the copies.
  logic [1:0] release_select;

  assign release_select = (issue_go && (issue_stage.kind == KIND_EV_DATA)) ?
                          {issue_stage.half, !issue_stage.half} : 2'b00;

  for (genvar c = 0; c < BANK_COLUMNS; c++) begin : g_release_select
    (* keep *)
    always_ff @(posedge rd_clk) begin
      rd_release_select[c] <= release_select;
    end
  end

  // TA stage (E5); the lane groups keep their own copies of the test state
  logic   ta_load;
  logic   ta_clk;
  stage_t ta_stage;

  assign ta_load = rd_valid && (rd_stage.kind == KIND_QP);

  kite_clock_gate u_ta_gate (
    .clk         (clk),
    .enable      (ta_load),
    .test_enable (scan_en),
    .gated_clk   (ta_clk)
  );

  always_ff @(posedge ta_clk) begin
    ta_stage <= rd_stage;
  end

  // TB stage (E6)
  logic   tb_valid;
  logic   tb_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t tb_stage;
  /* verilator lint_on UNUSEDSIGNAL */

  kite_clock_gate u_tb_gate (
    .clk         (clk),
    .enable      (ta_valid),
    .test_enable (scan_en),
    .gated_clk   (tb_clk)
  );

  always_ff @(posedge tb_clk) begin
    tb_stage <= ta_stage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      ta_valid <= 1'b0;
      tb_valid <= 1'b0;
    end else begin
      rd_valid <= issue_go || bypass_take;
      ta_valid <= ta_load;
      tb_valid <= ta_valid;
    end
  end

  // windows
  assign head_window_valid = {ta_valid, rd_valid};
  assign head_window_line[0] = {rd_stage.set, rd_stage.way};
  assign head_window_line[1] = {ta_stage.set, ta_stage.way};
  assign head_window_half = {ta_stage.half, rd_stage.half};
  assign head_window_release = {1'b0, rd_stage.kind != KIND_QP};
  assign head_window_pass = FULL_RATE ? 2'b00 : {ta_stage.pass, rd_stage.pass};

  assign bypass_window_valid = {tb_valid, ta_valid, rd_valid};
  assign bypass_window_key[0] = rd_stage.key;
  assign bypass_window_key[1] = ta_stage.key;
  assign bypass_window_key[2] = tb_stage.key;
  assign bypass_window_half = {tb_stage.half, ta_stage.half, rd_stage.half};
  assign bypass_window_release = {2'b00, rd_stage.kind != KIND_QP};
  assign bypass_window_pass = FULL_RATE ? 3'b000 : {tb_stage.pass, ta_stage.pass, rd_stage.pass};

  assign write_back_busy[0] = tb_valid && !tb_stage.half;
  assign write_back_busy[1] = tb_valid && tb_stage.half;

  // pass mask, in two passes at half rate
  assign result_valid = tb_valid && tb_stage.last;
  assign result_qid = tb_stage.qid;
  assign result_pipe = tb_stage.pipe;

  if (FULL_RATE) begin : g_full_rate
    assign result_mask = {group_pass[1], group_pass[0]};
  end else begin : g_half_rate
    logic       first_clk;
    logic [3:0] first_pass_q;

    kite_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (tb_valid && !tb_stage.pass),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_pass_q <= {group_pass[1][1:0], group_pass[0][1:0]};
    end

    assign result_mask = {group_pass[1][1:0], first_pass_q[3:2], group_pass[0][1:0], first_pass_q[1:0]};
  end

  assign busy = rd_valid || ta_valid || tb_valid;

endmodule
