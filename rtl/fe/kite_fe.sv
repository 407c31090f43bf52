// Fill/evict partition

module kite_fe
  import kite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // slice 0 fill requests
  input  logic                  s0_fr_valid,
  input  logic                  s0_fr_fill,
  input  logic [LINE_W-1:0]     s0_fr_line,
  input  logic [KEY_W-1:0]      s0_fr_key,
  input  logic [KEY_W-1:0]      s0_fr_vkey,
  input  logic                  s0_fr_vdirty,
  output logic                  s0_fr_credit,

  // slice 0 releases
  input  logic                  s0_ev_valid,
  input  logic                  s0_ev_dirty,
  input  logic                  s0_ev_last,
  input  logic [HALF_W-1:0]     s0_ev_data,
  output logic                  s0_ev_credit,

  // slice 0 fill data
  output logic                  s0_fd_valid,
  output logic [LINE_W-1:0]     s0_fd_line,
  output logic                  s0_fd_last,
  output logic [HALF_W-1:0]     s0_fd_data,
  input  logic                  s0_fd_credit,

  // slice 1 fill requests
  input  logic                  s1_fr_valid,
  input  logic                  s1_fr_fill,
  input  logic [LINE_W-1:0]     s1_fr_line,
  input  logic [KEY_W-1:0]      s1_fr_key,
  input  logic [KEY_W-1:0]      s1_fr_vkey,
  input  logic                  s1_fr_vdirty,
  output logic                  s1_fr_credit,

  // slice 1 releases
  input  logic                  s1_ev_valid,
  input  logic                  s1_ev_dirty,
  input  logic                  s1_ev_last,
  input  logic [HALF_W-1:0]     s1_ev_data,
  output logic                  s1_ev_credit,

  // slice 1 fill data
  output logic                  s1_fd_valid,
  output logic [LINE_W-1:0]     s1_fd_line,
  output logic                  s1_fd_last,
  output logic [HALF_W-1:0]     s1_fd_data,
  input  logic                  s1_fd_credit,

  // slice 2 fill requests
  input  logic                  s2_fr_valid,
  input  logic                  s2_fr_fill,
  input  logic [LINE_W-1:0]     s2_fr_line,
  input  logic [KEY_W-1:0]      s2_fr_key,
  input  logic [KEY_W-1:0]      s2_fr_vkey,
  input  logic                  s2_fr_vdirty,
  output logic                  s2_fr_credit,

  // slice 2 releases
  input  logic                  s2_ev_valid,
  input  logic                  s2_ev_dirty,
  input  logic                  s2_ev_last,
  input  logic [HALF_W-1:0]     s2_ev_data,
  output logic                  s2_ev_credit,

  // slice 2 fill data
  output logic                  s2_fd_valid,
  output logic [LINE_W-1:0]     s2_fd_line,
  output logic                  s2_fd_last,
  output logic [HALF_W-1:0]     s2_fd_data,
  input  logic                  s2_fd_credit,

  // slice 3 fill requests
  input  logic                  s3_fr_valid,
  input  logic                  s3_fr_fill,
  input  logic [LINE_W-1:0]     s3_fr_line,
  input  logic [KEY_W-1:0]      s3_fr_key,
  input  logic [KEY_W-1:0]      s3_fr_vkey,
  input  logic                  s3_fr_vdirty,
  output logic                  s3_fr_credit,

  // slice 3 releases
  input  logic                  s3_ev_valid,
  input  logic                  s3_ev_dirty,
  input  logic                  s3_ev_last,
  input  logic [HALF_W-1:0]     s3_ev_data,
  output logic                  s3_ev_credit,

  // slice 3 fill data
  output logic                  s3_fd_valid,
  output logic [LINE_W-1:0]     s3_fd_line,
  output logic                  s3_fd_last,
  output logic [HALF_W-1:0]     s3_fd_data,
  input  logic                  s3_fd_credit,

  // register write bus
  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,

  // status
  output logic                  fl_idle,
  output logic                  fl_rd_err,
  output logic                  fl_wr_err,

  // AXI4 master to L2
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [AXI_ID_W-1:0]   m_axi_awid,
  output logic [AXI_ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  output logic [AXI_DATA_W-1:0] m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0] m_axi_wstrb,
  output logic                  m_axi_wlast,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  input  logic [AXI_ID_W-1:0]   m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [AXI_ID_W-1:0]   m_axi_arid,
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [AXI_ID_W-1:0]   m_axi_rid,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // scan
  input  logic                  scan_en,
  input  logic [FE_CHAINS-1:0]  scan_in,
  output logic [FE_CHAINS-1:0]  scan_out
);

endmodule
