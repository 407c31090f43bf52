// ZS slice partition

module kite_zs
  import kite_pkg::*;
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
  input  logic [ZS_CHAINS-1:0]  scan_in,
  output logic [ZS_CHAINS-1:0]  scan_out
);

endmodule
