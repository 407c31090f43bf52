// KITE-ZC depth-stencil line cache

module kite_zc
  import kite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // raster pipe 0
  input  logic                  rp0_valid,
  output logic                  rp0_ready,
  input  logic [QP_W-1:0]       rp0_qp,

  // pass masks to blend unit 0
  output logic                  pm0_valid,
  input  logic                  pm0_ready,
  output logic [PIXELS-1:0]     pm0_mask,
  output logic [QID_W-1:0]      pm0_qid,

  // raster pipe 1
  input  logic                  rp1_valid,
  output logic                  rp1_ready,
  input  logic [QP_W-1:0]       rp1_qp,

  // pass masks to blend unit 1
  output logic                  pm1_valid,
  input  logic                  pm1_ready,
  output logic [PIXELS-1:0]     pm1_mask,
  output logic [QID_W-1:0]      pm1_qid,

  // raster pipe 2
  input  logic                  rp2_valid,
  output logic                  rp2_ready,
  input  logic [QP_W-1:0]       rp2_qp,

  // pass masks to blend unit 2
  output logic                  pm2_valid,
  input  logic                  pm2_ready,
  output logic [PIXELS-1:0]     pm2_mask,
  output logic [QID_W-1:0]      pm2_qid,

  // raster pipe 3
  input  logic                  rp3_valid,
  output logic                  rp3_ready,
  input  logic [QP_W-1:0]       rp3_qp,

  // pass masks to blend unit 3
  output logic                  pm3_valid,
  input  logic                  pm3_ready,
  output logic [PIXELS-1:0]     pm3_mask,
  output logic [QID_W-1:0]      pm3_qid,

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

  // APB slave
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
