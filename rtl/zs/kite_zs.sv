// ZS slice partition

module kite_zs
  import kite_pkg::*;
  import kite_zs_pkg::*;
#(
  parameter int SLICE_LANES = LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // quad pairs from the crossbar
  input  logic                  in_valid,
  input  logic [QP_W-1:0]       in_qp,
  input  logic [PIPE_W-1:0]     in_pipe,
  output logic                  in_credit,

  // pass masks to result return
  output logic                  res_valid,
  output logic [PIXELS-1:0]     res_mask,
  output logic [QID_W-1:0]      res_qid,
  output logic [PIPE_W-1:0]     res_pipe,
  input  logic                  res_credit,

  // register write bus
  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,

  // flush and initialisation
  input  logic                  fl_req,
  output logic                  fl_ack,
  output logic                  fl_ready,
  output logic                  fl_empty,

  // fill requests to the fill/evict unit
  output logic                  fr_valid,
  output logic                  fr_fill,
  output logic [LINE_W-1:0]     fr_line,
  output logic [KEY_W-1:0]      fr_key,
  output logic [KEY_W-1:0]      fr_vkey,
  output logic                  fr_vdirty,
  input  logic                  fr_credit,

  // releases and victim data
  output logic                  ev_valid,
  output logic                  ev_dirty,
  output logic                  ev_last,
  output logic [HALF_W-1:0]     ev_data,
  input  logic                  ev_credit,

  // fill data
  input  logic                  fd_valid,
  input  logic [LINE_W-1:0]     fd_line,
  input  logic                  fd_last,
  input  logic [HALF_W-1:0]     fd_data,
  output logic                  fd_credit,

  // scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ZS_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ZS_CHAINS-1:0]  scan_out
);

  if ((SLICE_LANES != 8) && (SLICE_LANES != 4)) begin : g_lanes_check
    $error("kite_zs: SLICE_LANES must be 8 or 4");
  end

  // scan chains are stitched by the flow, which connects scan_in
  assign scan_out = '0;

  // reset register at the boundary; the slice enters and leaves reset one cycle after its pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // test-state copies
  logic [4:0]  depth_ctrl [TEST_SETS];
  logic [27:0] stencil_front [TEST_SETS];
  logic [27:0] stencil_back [TEST_SETS];

  kite_zs_config u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .depth_ctrl    (depth_ctrl),
    .stencil_front (stencil_front),
    .stencil_back  (stencil_back)
  );

  // input register and queue (E2)
  logic   init_done;
  logic   cand_valid;
  entry_t cand_entry;
  logic   cand_intent;
  logic   take;
  logic   input_busy;

  kite_zs_input u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_qp         (in_qp),
    .in_pipe       (in_pipe),
    .in_credit     (in_credit),
    .depth_ctrl    (depth_ctrl),
    .stencil_front (stencil_front),
    .stencil_back  (stencil_back),
    .start         (init_done),
    .cand_valid    (cand_valid),
    .cand_entry    (cand_entry),
    .cand_intent   (cand_intent),
    .take          (take),
    .busy          (input_busy)
  );

  // tag stage (E3)
  logic              walk_start;
  logic              walk_done;
  logic              block;
  logic              fill_complete;
  logic [LINE_W-1:0] fill_complete_line;
  logic              fifo_empty;
  logic              fifo_almost_full;
  logic              result_credit_ok;
  logic [2:0]        bypass_window_valid;
  key_t              bypass_window_key [3];
  logic [2:0]        bypass_window_half;
  logic [2:0]        bypass_window_release;
  logic [2:0]        bypass_window_pass;
  logic              bypass_bank_read;
  logic [LINE_W-1:0] bypass_line;
  logic              bypass_take;
  logic              bypass_late;
  entry_t            bypass_entry;
  logic              push;
  logic              may_push;
  entry_t            push_entry;
  logic              fr_all_home;
  logic              tag_busy;

  kite_zs_tag u_tag (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .cand_valid         (cand_valid),
    .cand_entry         (cand_entry),
    .cand_intent        (cand_intent),
    .take               (take),
    .init_done          (init_done),
    .flush_walk_start   (walk_start),
    .flush_walk_done    (walk_done),
    .block              (block),
    .fill_complete      (fill_complete),
    .fill_complete_line (fill_complete_line),
    .fifo_empty         (fifo_empty),
    .fifo_almost_full   (fifo_almost_full),
    .result_credit_ok   (result_credit_ok),
    .window_valid       (bypass_window_valid),
    .window_key         (bypass_window_key),
    .window_half        (bypass_window_half),
    .window_release     (bypass_window_release),
    .window_pass        (bypass_window_pass),
    .bypass_bank_read   (bypass_bank_read),
    .bypass_line        (bypass_line),
    .bypass_take        (bypass_take),
    .bypass_late        (bypass_late),
    .bypass_entry       (bypass_entry),
    .push               (push),
    .may_push           (may_push),
    .push_entry         (push_entry),
    .fr_valid           (fr_valid),
    .fr_fill            (fr_fill),
    .fr_line            (fr_line),
    .fr_key             (fr_key),
    .fr_vkey            (fr_vkey),
    .fr_vdirty          (fr_vdirty),
    .fr_credit          (fr_credit),
    .fr_all_home        (fr_all_home),
    .busy               (tag_busy)
  );

  // latency FIFO and head decision
  logic [1:0]            head_window_valid;
  logic [LINE_W-1:0]     head_window_line [2];
  logic [1:0]            head_window_half;
  logic [1:0]            head_window_release;
  logic [1:0]            head_window_pass;
  logic                  fill_done;
  logic [LINE_W-1:0]     fill_line;
  logic                  result_freed;
  logic                  ev_all_home;
  logic                  issue_go;
  logic [BANK_COLUMNS-1:0] head_valid_column;
  stage_t                issue_stage;
  pixels_t               issue_pixels;
  logic [DATA_BANKS-1:0] issue_read;
  logic [LINE_W-1:0]     issue_line;
  logic                  fifo_busy;

  kite_zs_fifo #(
    .SLICE_LANES (SLICE_LANES)
  ) u_fifo (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .push             (push),
    .may_push         (may_push),
    .push_entry       (push_entry),
    .bypass_bank_read (bypass_bank_read),
    .bypass_take      (bypass_take),
    .bypass_late      (bypass_late),
    .bypass_entry     (bypass_entry),
    .fifo_empty       (fifo_empty),
    .fifo_almost_full (fifo_almost_full),
    .window_valid     (head_window_valid),
    .window_line      (head_window_line),
    .window_half      (head_window_half),
    .window_release   (head_window_release),
    .window_pass      (head_window_pass),
    .fill_done        (fill_done),
    .fill_line        (fill_line),
    .result_freed     (result_freed),
    .result_credit_ok (result_credit_ok),
    .ev_credit        (ev_credit),
    .ev_all_home      (ev_all_home),
    .issue_go         (issue_go),
    .head_valid_column (head_valid_column),
    .issue_stage      (issue_stage),
    .issue_pixels     (issue_pixels),
    .issue_read       (issue_read),
    .issue_line       (issue_line),
    .busy             (fifo_busy)
  );

  // read, test and write-back control (E4 to E7)
  logic [DATA_BANKS-1:0] bank_read;
  logic [LINE_W-1:0]     bank_read_line [BANK_COLUMNS];
  logic                  rd_valid;
  stage_t                rd_stage;
  logic [1:0]            rd_release_select [BANK_COLUMNS];
  pixels_t               rd_pixels;
  logic                  ta_valid;
  logic [1:0]            write_back_busy;
  logic [PIXELS/2-1:0]   group_pass [2];
  logic                  result_valid;
  logic [PIXELS-1:0]     result_mask;
  logic [QID_W-1:0]      result_qid;
  logic [PIPE_W-1:0]     result_pipe;
  logic                  pipe_busy;

  kite_zs_pipe #(
    .SLICE_LANES (SLICE_LANES)
  ) u_pipe (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .issue_go              (issue_go),
    .head_valid_column     (head_valid_column),
    .issue_stage           (issue_stage),
    .issue_pixels          (issue_pixels),
    .issue_read            (issue_read),
    .issue_line            (issue_line),
    .bypass_bank_read      (bypass_bank_read),
    .bypass_take           (bypass_take),
    .bypass_entry          (bypass_entry),
    .bypass_line           (bypass_line),
    .bank_read             (bank_read),
    .bank_read_line        (bank_read_line),
    .rd_valid              (rd_valid),
    .rd_stage              (rd_stage),
    .rd_release_select     (rd_release_select),
    .rd_pixels             (rd_pixels),
    .ta_valid              (ta_valid),
    .head_window_valid     (head_window_valid),
    .head_window_line      (head_window_line),
    .head_window_half      (head_window_half),
    .head_window_release   (head_window_release),
    .head_window_pass      (head_window_pass),
    .bypass_window_valid   (bypass_window_valid),
    .bypass_window_key     (bypass_window_key),
    .bypass_window_half    (bypass_window_half),
    .bypass_window_release (bypass_window_release),
    .bypass_window_pass    (bypass_window_pass),
    .write_back_busy       (write_back_busy),
    .group_pass            (group_pass),
    .result_valid          (result_valid),
    .result_mask           (result_mask),
    .result_qid            (result_qid),
    .result_pipe           (result_pipe),
    .busy                  (pipe_busy)
  );

  // fill staging and fill write
  logic [1:0]        fill_write;
  logic [HALF_W-1:0] fill_data;
  logic              fill_busy;

  kite_zs_fill u_fill (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .fd_valid           (fd_valid),
    .fd_line            (fd_line),
    .fd_last            (fd_last),
    .fd_data            (fd_data),
    .fd_credit          (fd_credit),
    .start              (init_done),
    .fill_sent          (fr_valid && fr_fill),
    .write_back_busy    (write_back_busy),
    .fill_write         (fill_write),
    .fill_line          (fill_line),
    .fill_data          (fill_data),
    .fill_done          (fill_done),
    .fill_complete      (fill_complete),
    .fill_complete_line (fill_complete_line),
    .busy               (fill_busy)
  );

  // data banks: 0 to 3 upper half-line, 4 to 7 lower; bank b holds pixels 2(b%4) and 2(b%4)+1
  logic [BANK_W-1:0]     bank_rdata [DATA_BANKS];
  logic [DATA_BANKS-1:0] bank_write;
  logic [LINE_W-1:0]     bank_write_line [DATA_BANKS];
  logic [BANK_W-1:0]     bank_wdata [DATA_BANKS];
  logic [BANK_W-1:0]     bank_wmask [DATA_BANKS];

  for (genvar b = 0; b < DATA_BANKS; b++) begin : g_data_bank
    kite_sram_128x64 u_data_bank (
      .clk   (clk),
      .ren   (bank_read[b]),
      .raddr (bank_read_line[b % BANK_COLUMNS]),
      .rdata (bank_rdata[b]),
      .wen   (bank_write[b]),
      .waddr (bank_write_line[b]),
      .wdata (bank_wdata[b]),
      .wmask (bank_wmask[b])
    );
  end

  // test lane groups: A serves banks 0, 1, 4, 5 and B banks 2, 3, 6, 7
  for (genvar g = 0; g < 2; g++) begin : g_lanes
    localparam int UPPER = 2 * g;
    localparam int LOWER = 4 + 2 * g;

    logic [BANK_W-1:0]      group_rdata [GROUP_BANKS];
    logic [GROUP_BANKS-1:0] group_write;
    logic [LINE_W-1:0]      group_write_line [GROUP_BANKS];
    logic [BANK_W-1:0]      group_wdata [GROUP_BANKS];
    logic [BANK_W-1:0]      group_wmask [GROUP_BANKS];

    assign group_rdata[0] = bank_rdata[UPPER];
    assign group_rdata[1] = bank_rdata[UPPER + 1];
    assign group_rdata[2] = bank_rdata[LOWER];
    assign group_rdata[3] = bank_rdata[LOWER + 1];

    assign bank_write[UPPER] = group_write[0];
    assign bank_write[UPPER + 1] = group_write[1];
    assign bank_write[LOWER] = group_write[2];
    assign bank_write[LOWER + 1] = group_write[3];
    assign bank_write_line[UPPER] = group_write_line[0];
    assign bank_write_line[UPPER + 1] = group_write_line[1];
    assign bank_write_line[LOWER] = group_write_line[2];
    assign bank_write_line[LOWER + 1] = group_write_line[3];
    assign bank_wdata[UPPER] = group_wdata[0];
    assign bank_wdata[UPPER + 1] = group_wdata[1];
    assign bank_wdata[LOWER] = group_wdata[2];
    assign bank_wdata[LOWER + 1] = group_wdata[3];
    assign bank_wmask[UPPER] = group_wmask[0];
    assign bank_wmask[UPPER + 1] = group_wmask[1];
    assign bank_wmask[LOWER] = group_wmask[2];
    assign bank_wmask[LOWER + 1] = group_wmask[3];

    kite_zs_lanes #(
      .SLICE_LANES (SLICE_LANES)
    ) u_lanes (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .bank_rdata      (group_rdata),
      .bank_write      (group_write),
      .bank_write_line (group_write_line),
      .bank_wdata      (group_wdata),
      .bank_wmask      (group_wmask),
      .rd_load         (rd_valid && (rd_stage.kind == KIND_QP)),
      .rd_half         (rd_stage.half),
      .rd_pass         (rd_stage.pass),
      .rd_line         ({rd_stage.set, rd_stage.way}),
      .rd_test         (rd_stage.test),
      .rd_sref         (rd_stage.sref),
      .rd_depth        (rd_pixels.depth[4*g +: 4]),
      .rd_coverage     (rd_pixels.coverage[4*g +: 4]),
      .ta_valid        (ta_valid),
      .fill_write      (fill_write),
      .fill_line       (fill_line),
      .fill_data       (fill_data[g*2*BANK_W +: 2*BANK_W]),
      .pass_bits       (group_pass[g])
    );
  end

  // release output (E5)
  kite_zs_evict u_evict (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_stage          (rd_stage),
    .rd_release_select (rd_release_select),
    .bank_rdata        (bank_rdata),
    .ev_valid          (ev_valid),
    .ev_dirty          (ev_dirty),
    .ev_last           (ev_last),
    .ev_data           (ev_data)
  );

  // result queue and return link (E7)
  logic result_busy;

  kite_zs_result u_result (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_mask  (result_mask),
    .result_qid   (result_qid),
    .result_pipe  (result_pipe),
    .res_valid    (res_valid),
    .res_mask     (res_mask),
    .res_qid      (res_qid),
    .res_pipe     (res_pipe),
    .res_credit   (res_credit),
    .result_freed (result_freed),
    .busy         (result_busy)
  );

  // flush control
  logic core_empty;

  assign core_empty = !tag_busy && !fifo_busy && !pipe_busy && !ev_valid && !result_busy && !fill_busy && !fr_valid;

  kite_zs_flush u_flush (
    .clk          (clk),
    .rst_n        (reset_n),
    .fl_req       (fl_req),
    .fl_ack       (fl_ack),
    .fl_ready     (fl_ready),
    .fl_empty     (fl_empty),
    .init_done    (init_done),
    .input_empty  (!input_busy),
    .core_empty   (core_empty),
    .credits_home (fr_all_home && ev_all_home),
    .walk_start   (walk_start),
    .walk_done    (walk_done),
    .block        (block)
  );

endmodule
