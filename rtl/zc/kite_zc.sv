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

  localparam int PIPES = 2 ** PIPE_W;

  // resets
  logic                                core_reset_n;
  logic                                apb_reset_n;
  logic                                partition_reset_n;
  logic                                core_in_reset;

  // raster pipes and pass masks
  logic [PIPES-1:0]                    rp_valid;
  logic [PIPES-1:0][QP_W-1:0]          rp_qp;
  logic [PIPES-1:0]                    rp_ready_q;
  logic [PIPES-1:0]                    pm_ready;
  logic [PIPES-1:0]                    pm_valid_q;
  logic [PIPES-1:0][PIXELS-1:0]        pm_mask;
  logic [PIPES-1:0][QID_W-1:0]         pm_qid;

  // input buffers and crossbar
  logic                                accept;
  logic [PIPES-1:0][1:0][QP_W-1:0]     entry_qp;
  logic [PIPES-1:0][SLICES-1:0]        offer;
  logic [PIPES-1:0][SLICES-1:0]        offer_entry;
  logic [PIPES-1:0][SLICES-1:0]        take;
  logic [SLICES-1:0][PIPES-1:0]        port_offer;
  logic [SLICES-1:0][PIPES-1:0]        port_offer_entry;
  logic [SLICES-1:0][PIPES-1:0]        port_take;
  logic [PIPES-1:0]                    input_empty;
  logic [SLICES-1:0]                   sending;
  logic [SLICES-1:0]                   credits_home;

  // slice links
  logic [SLICES-1:0]                   in_valid;
  logic [SLICES-1:0][QP_W-1:0]         in_qp;
  logic [SLICES-1:0][PIPE_W-1:0]       in_pipe;
  logic [SLICES-1:0]                   in_credit;
  logic [SLICES-1:0]                   res_valid;
  logic [SLICES-1:0][PIXELS-1:0]       res_mask;
  logic [SLICES-1:0][QID_W-1:0]        res_qid;
  logic [SLICES-1:0][PIPE_W-1:0]       res_pipe;
  logic [SLICES-1:0]                   res_credit;

  // result return
  logic [SLICES-1:0]                   head_valid;
  logic [SLICES-1:0][PIXELS-1:0]       head_mask;
  logic [SLICES-1:0][QID_W-1:0]        head_qid;
  logic [SLICES-1:0][PIPE_W-1:0]       head_pipe;
  logic [SLICES-1:0]                   head_take;
  logic [PIPES-1:0][SLICES-1:0]        head_request;
  logic [PIPES-1:0][SLICES-1:0]        mask_take;
  logic [SLICES-1:0][PIPES-1:0]        taken_by_pipe;
  logic [SLICES-1:0]                   queue_empty;
  logic [PIPES-1:0]                    mask_empty;

  // flush and status
  logic                                fl_req;
  logic [SLICES-1:0]                   fl_ack;
  logic [SLICES-1:0]                   fl_ready;
  logic [SLICES-1:0]                   fl_empty;
  logic                                fl_idle;
  logic                                fl_rd_err;
  logic                                fl_wr_err;
  logic [SLICES-1:0]                   fl_ack_q;
  logic [SLICES-1:0]                   fl_ready_q;
  logic [SLICES-1:0]                   fl_empty_q;
  logic                                fl_idle_q;
  logic                                fl_rd_err_q;
  logic                                fl_wr_err_q;
  logic                                slices_ready;
  logic                                drained;
  logic                                idle_q;
  logic                                flush_start;
  logic                                flush_busy;
  logic                                flush_done;

  // register bus
  logic                                cfg_we;
  logic [CFG_ADDR_W-1:0]               cfg_addr;
  logic [31:0]                         cfg_wdata;

  // APB crossing
  logic                                apb_request;
  logic [11:0]                         apb_address;
  logic                                apb_write;
  logic [31:0]                         apb_wdata;
  logic                                apb_acknowledge;
  logic [31:0]                         apb_read_data;
  logic                                apb_error;
  logic                                apb_pready_q;
  logic                                apb_pslverr_q;

  // fill and eviction links
  logic [SLICES-1:0]                   fr_valid;
  logic [SLICES-1:0]                   fr_fill;
  logic [SLICES-1:0][LINE_W-1:0]       fr_line;
  logic [SLICES-1:0][KEY_W-1:0]        fr_key;
  logic [SLICES-1:0][KEY_W-1:0]        fr_vkey;
  logic [SLICES-1:0]                   fr_vdirty;
  logic [SLICES-1:0]                   fr_credit;
  logic [SLICES-1:0]                   ev_valid;
  logic [SLICES-1:0]                   ev_dirty;
  logic [SLICES-1:0]                   ev_last;
  logic [SLICES-1:0][HALF_W-1:0]       ev_data;
  logic [SLICES-1:0]                   ev_credit;
  logic [SLICES-1:0]                   fd_valid;
  logic [SLICES-1:0][LINE_W-1:0]       fd_line;
  logic [SLICES-1:0]                   fd_last;
  logic [SLICES-1:0][HALF_W-1:0]       fd_data;
  logic [SLICES-1:0]                   fd_credit;

  // AXI handshakes before the reset gate
  logic                                axi_awvalid;
  logic                                axi_wvalid;
  logic                                axi_bready;
  logic                                axi_arvalid;
  logic                                axi_rready;
  logic                                axi_enable;
  logic [AXI_ADDR_W-1:0]               fe_awaddr;
  logic [AXI_ADDR_W-1:0]               fe_araddr;

  // synchronize the resets
  kite_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_reset_n)
  );

  kite_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (apb_reset_n)
  );

  // register the partitions' reset and the core reset state for the APB side
  always_ff @(posedge clk) begin
    partition_reset_n <= core_reset_n;
    core_in_reset <= ~core_reset_n;
  end

  // pins; ready and valid outputs fall with the core reset at once
  assign rp_valid[0] = rp0_valid;
  assign rp_qp[0] = rp0_qp;
  assign rp0_ready = rp_ready_q[0] & core_reset_n;
  assign pm_ready[0] = pm0_ready;
  assign pm0_valid = pm_valid_q[0] & core_reset_n;
  assign pm0_mask = pm_mask[0];
  assign pm0_qid = pm_qid[0];

  assign rp_valid[1] = rp1_valid;
  assign rp_qp[1] = rp1_qp;
  assign rp1_ready = rp_ready_q[1] & core_reset_n;
  assign pm_ready[1] = pm1_ready;
  assign pm1_valid = pm_valid_q[1] & core_reset_n;
  assign pm1_mask = pm_mask[1];
  assign pm1_qid = pm_qid[1];

  assign rp_valid[2] = rp2_valid;
  assign rp_qp[2] = rp2_qp;
  assign rp2_ready = rp_ready_q[2] & core_reset_n;
  assign pm_ready[2] = pm2_ready;
  assign pm2_valid = pm_valid_q[2] & core_reset_n;
  assign pm2_mask = pm_mask[2];
  assign pm2_qid = pm_qid[2];

  assign rp_valid[3] = rp3_valid;
  assign rp_qp[3] = rp3_qp;
  assign rp3_ready = rp_ready_q[3] & core_reset_n;
  assign pm_ready[3] = pm3_ready;
  assign pm3_valid = pm_valid_q[3] & core_reset_n;
  assign pm3_mask = pm_mask[3];
  assign pm3_qid = pm_qid[3];

  // input buffers
  assign accept = slices_ready & ~flush_busy;

  for (genvar i = 0; i < PIPES; i++) begin : gen_input
    kite_zc_input u_input (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .rp_valid    (rp_valid[i]),
      .rp_ready    (rp_ready_q[i]),
      .rp_qp       (rp_qp[i]),
      .accept      (accept),
      .entry_qp    (entry_qp[i]),
      .offer       (offer[i]),
      .offer_entry (offer_entry[i]),
      .take        (take[i]),
      .empty       (input_empty[i])
    );
  end

  // crossbar ports
  for (genvar i = 0; i < PIPES; i++) begin : gen_offer
    for (genvar j = 0; j < SLICES; j++) begin : gen_slice
      assign port_offer[j][i] = offer[i][j];
      assign port_offer_entry[j][i] = offer_entry[i][j];
      assign take[i][j] = port_take[j][i];
    end
  end

  for (genvar j = 0; j < SLICES; j++) begin : gen_crossbar
    kite_zc_crossbar_port u_port (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .offer        (port_offer[j]),
      .offer_entry  (port_offer_entry[j]),
      .entry_qp     (entry_qp),
      .take         (port_take[j]),
      .in_valid     (in_valid[j]),
      .in_qp        (in_qp[j]),
      .in_pipe      (in_pipe[j]),
      .in_credit    (in_credit[j]),
      .sending      (sending[j]),
      .credits_home (credits_home[j])
    );
  end

  // result queues
  for (genvar j = 0; j < SLICES; j++) begin : gen_result
    kite_zc_result_queue u_queue (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .res_valid   (res_valid[j]),
      .res_mask    (res_mask[j]),
      .res_qid     (res_qid[j]),
      .res_pipe    (res_pipe[j]),
      .res_credit  (res_credit[j]),
      .slice_ready (fl_ready_q[j]),
      .head_valid  (head_valid[j]),
      .head_mask   (head_mask[j]),
      .head_qid    (head_qid[j]),
      .head_pipe   (head_pipe[j]),
      .head_take   (head_take[j]),
      .empty       (queue_empty[j])
    );
  end

  // mask ports
  for (genvar j = 0; j < SLICES; j++) begin : gen_head
    for (genvar i = 0; i < PIPES; i++) begin : gen_pipe
      assign head_request[i][j] = head_valid[j] & (head_pipe[j] == PIPE_W'(i));
      assign taken_by_pipe[j][i] = mask_take[i][j];
    end

    assign head_take[j] = |taken_by_pipe[j];
  end

  for (genvar i = 0; i < PIPES; i++) begin : gen_mask
    kite_zc_mask_port u_port (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .head_request (head_request[i]),
      .head_mask    (head_mask),
      .head_qid     (head_qid),
      .take         (mask_take[i]),
      .pm_valid     (pm_valid_q[i]),
      .pm_ready     (pm_ready[i]),
      .pm_mask      (pm_mask[i]),
      .pm_qid       (pm_qid[i]),
      .empty        (mask_empty[i])
    );
  end

  // partition status, registered at the boundary
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fl_ack_q <= '0;
      fl_ready_q <= '0;
      fl_empty_q <= '0;
      fl_idle_q <= 1'b0;
      fl_rd_err_q <= 1'b0;
      fl_wr_err_q <= 1'b0;
    end else begin
      fl_ack_q <= fl_ack;
      fl_ready_q <= fl_ready;
      fl_empty_q <= fl_empty;
      fl_idle_q <= fl_idle;
      fl_rd_err_q <= fl_rd_err;
      fl_wr_err_q <= fl_wr_err;
    end
  end

  assign slices_ready = &fl_ready_q;

  // idle: nothing in the partitions, the queues or the credit loops
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= (&fl_empty_q) & fl_idle_q & (&input_empty) & ~(|sending) & (&credits_home) & (&queue_empty) & (&mask_empty);
    end
  end

  // flush sequencer
  assign drained = (&input_empty) & ~(|sending) & ~(|rp_ready_q);

  kite_zc_flush u_flush (
    .clk     (clk),
    .rst_n   (core_reset_n),
    .start   (flush_start),
    .drained (drained),
    .fl_req  (fl_req),
    .fl_ack  (fl_ack_q),
    .fl_idle (fl_idle_q),
    .busy    (flush_busy),
    .done    (flush_done)
  );

  // check the top is empty while the slices may walk their tags; registers start at random values until the
  // reset input has been low, so the check waits for it
  always_ff @(posedge clk) begin
    if (rst_n && core_reset_n && fl_req) begin
      assert ((&input_empty) && !(|sending));
    end
  end

  // registers, core side
  kite_zc_regs u_regs (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .apb_request (apb_request),
    .apb_reset_n (apb_reset_n),
    .apb_address (apb_address),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .acknowledge (apb_acknowledge),
    .read_data   (apb_read_data),
    .error       (apb_error),
    .ready       (slices_ready),
    .idle        (idle_q),
    .flush_busy  (flush_busy),
    .flush_done  (flush_done),
    .read_error  (fl_rd_err_q),
    .write_error (fl_wr_err_q),
    .flush_start (flush_start),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata)
  );

  // APB side; PENABLE carries nothing this slave needs
  kite_zc_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready_q),
    .apb_pslverr    (apb_pslverr_q),
    .core_in_reset  (core_in_reset),
    .request        (apb_request),
    .address        (apb_address),
    .write          (apb_write),
    .wdata          (apb_wdata),
    .acknowledge    (apb_acknowledge),
    .read_data      (apb_read_data),
    .error          (apb_error)
  );

  // APB answer falls with the APB reset at once
  assign apb_pready = apb_pready_q & apb_reset_n;
  assign apb_pslverr = apb_pslverr_q & apb_reset_n;

  // slice 0
  kite_zs u_zs0 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .in_valid  (in_valid[0]),
    .in_qp     (in_qp[0]),
    .in_pipe   (in_pipe[0]),
    .in_credit (in_credit[0]),
    .res_valid (res_valid[0]),
    .res_mask  (res_mask[0]),
    .res_qid   (res_qid[0]),
    .res_pipe  (res_pipe[0]),
    .res_credit(res_credit[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .fl_req    (fl_req),
    .fl_ack    (fl_ack[0]),
    .fl_ready  (fl_ready[0]),
    .fl_empty  (fl_empty[0]),
    .fr_valid  (fr_valid[0]),
    .fr_fill   (fr_fill[0]),
    .fr_line   (fr_line[0]),
    .fr_key    (fr_key[0]),
    .fr_vkey   (fr_vkey[0]),
    .fr_vdirty (fr_vdirty[0]),
    .fr_credit (fr_credit[0]),
    .ev_valid  (ev_valid[0]),
    .ev_dirty  (ev_dirty[0]),
    .ev_last   (ev_last[0]),
    .ev_data   (ev_data[0]),
    .ev_credit (ev_credit[0]),
    .fd_valid  (fd_valid[0]),
    .fd_line   (fd_line[0]),
    .fd_last   (fd_last[0]),
    .fd_data   (fd_data[0]),
    .fd_credit (fd_credit[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );
  // slice 1
  kite_zs u_zs1 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .in_valid  (in_valid[1]),
    .in_qp     (in_qp[1]),
    .in_pipe   (in_pipe[1]),
    .in_credit (in_credit[1]),
    .res_valid (res_valid[1]),
    .res_mask  (res_mask[1]),
    .res_qid   (res_qid[1]),
    .res_pipe  (res_pipe[1]),
    .res_credit(res_credit[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .fl_req    (fl_req),
    .fl_ack    (fl_ack[1]),
    .fl_ready  (fl_ready[1]),
    .fl_empty  (fl_empty[1]),
    .fr_valid  (fr_valid[1]),
    .fr_fill   (fr_fill[1]),
    .fr_line   (fr_line[1]),
    .fr_key    (fr_key[1]),
    .fr_vkey   (fr_vkey[1]),
    .fr_vdirty (fr_vdirty[1]),
    .fr_credit (fr_credit[1]),
    .ev_valid  (ev_valid[1]),
    .ev_dirty  (ev_dirty[1]),
    .ev_last   (ev_last[1]),
    .ev_data   (ev_data[1]),
    .ev_credit (ev_credit[1]),
    .fd_valid  (fd_valid[1]),
    .fd_line   (fd_line[1]),
    .fd_last   (fd_last[1]),
    .fd_data   (fd_data[1]),
    .fd_credit (fd_credit[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );
  // slice 2
  kite_zs u_zs2 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .in_valid  (in_valid[2]),
    .in_qp     (in_qp[2]),
    .in_pipe   (in_pipe[2]),
    .in_credit (in_credit[2]),
    .res_valid (res_valid[2]),
    .res_mask  (res_mask[2]),
    .res_qid   (res_qid[2]),
    .res_pipe  (res_pipe[2]),
    .res_credit(res_credit[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .fl_req    (fl_req),
    .fl_ack    (fl_ack[2]),
    .fl_ready  (fl_ready[2]),
    .fl_empty  (fl_empty[2]),
    .fr_valid  (fr_valid[2]),
    .fr_fill   (fr_fill[2]),
    .fr_line   (fr_line[2]),
    .fr_key    (fr_key[2]),
    .fr_vkey   (fr_vkey[2]),
    .fr_vdirty (fr_vdirty[2]),
    .fr_credit (fr_credit[2]),
    .ev_valid  (ev_valid[2]),
    .ev_dirty  (ev_dirty[2]),
    .ev_last   (ev_last[2]),
    .ev_data   (ev_data[2]),
    .ev_credit (ev_credit[2]),
    .fd_valid  (fd_valid[2]),
    .fd_line   (fd_line[2]),
    .fd_last   (fd_last[2]),
    .fd_data   (fd_data[2]),
    .fd_credit (fd_credit[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );
  // slice 3
  kite_zs u_zs3 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .in_valid  (in_valid[3]),
    .in_qp     (in_qp[3]),
    .in_pipe   (in_pipe[3]),
    .in_credit (in_credit[3]),
    .res_valid (res_valid[3]),
    .res_mask  (res_mask[3]),
    .res_qid   (res_qid[3]),
    .res_pipe  (res_pipe[3]),
    .res_credit(res_credit[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .fl_req    (fl_req),
    .fl_ack    (fl_ack[3]),
    .fl_ready  (fl_ready[3]),
    .fl_empty  (fl_empty[3]),
    .fr_valid  (fr_valid[3]),
    .fr_fill   (fr_fill[3]),
    .fr_line   (fr_line[3]),
    .fr_key    (fr_key[3]),
    .fr_vkey   (fr_vkey[3]),
    .fr_vdirty (fr_vdirty[3]),
    .fr_credit (fr_credit[3]),
    .ev_valid  (ev_valid[3]),
    .ev_dirty  (ev_dirty[3]),
    .ev_last   (ev_last[3]),
    .ev_data   (ev_data[3]),
    .ev_credit (ev_credit[3]),
    .fd_valid  (fd_valid[3]),
    .fd_line   (fd_line[3]),
    .fd_last   (fd_last[3]),
    .fd_data   (fd_data[3]),
    .fd_credit (fd_credit[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // fill/evict unit
  kite_fe u_fe (
    .clk             (clk),
    .rst_n           (partition_reset_n),
    .s0_fr_valid   (fr_valid[0]),
    .s0_fr_fill    (fr_fill[0]),
    .s0_fr_line    (fr_line[0]),
    .s0_fr_key     (fr_key[0]),
    .s0_fr_vkey    (fr_vkey[0]),
    .s0_fr_vdirty  (fr_vdirty[0]),
    .s0_fr_credit  (fr_credit[0]),
    .s0_ev_valid   (ev_valid[0]),
    .s0_ev_dirty   (ev_dirty[0]),
    .s0_ev_last    (ev_last[0]),
    .s0_ev_data    (ev_data[0]),
    .s0_ev_credit  (ev_credit[0]),
    .s0_fd_valid   (fd_valid[0]),
    .s0_fd_line    (fd_line[0]),
    .s0_fd_last    (fd_last[0]),
    .s0_fd_data    (fd_data[0]),
    .s0_fd_credit  (fd_credit[0]),
    .s1_fr_valid   (fr_valid[1]),
    .s1_fr_fill    (fr_fill[1]),
    .s1_fr_line    (fr_line[1]),
    .s1_fr_key     (fr_key[1]),
    .s1_fr_vkey    (fr_vkey[1]),
    .s1_fr_vdirty  (fr_vdirty[1]),
    .s1_fr_credit  (fr_credit[1]),
    .s1_ev_valid   (ev_valid[1]),
    .s1_ev_dirty   (ev_dirty[1]),
    .s1_ev_last    (ev_last[1]),
    .s1_ev_data    (ev_data[1]),
    .s1_ev_credit  (ev_credit[1]),
    .s1_fd_valid   (fd_valid[1]),
    .s1_fd_line    (fd_line[1]),
    .s1_fd_last    (fd_last[1]),
    .s1_fd_data    (fd_data[1]),
    .s1_fd_credit  (fd_credit[1]),
    .s2_fr_valid   (fr_valid[2]),
    .s2_fr_fill    (fr_fill[2]),
    .s2_fr_line    (fr_line[2]),
    .s2_fr_key     (fr_key[2]),
    .s2_fr_vkey    (fr_vkey[2]),
    .s2_fr_vdirty  (fr_vdirty[2]),
    .s2_fr_credit  (fr_credit[2]),
    .s2_ev_valid   (ev_valid[2]),
    .s2_ev_dirty   (ev_dirty[2]),
    .s2_ev_last    (ev_last[2]),
    .s2_ev_data    (ev_data[2]),
    .s2_ev_credit  (ev_credit[2]),
    .s2_fd_valid   (fd_valid[2]),
    .s2_fd_line    (fd_line[2]),
    .s2_fd_last    (fd_last[2]),
    .s2_fd_data    (fd_data[2]),
    .s2_fd_credit  (fd_credit[2]),
    .s3_fr_valid   (fr_valid[3]),
    .s3_fr_fill    (fr_fill[3]),
    .s3_fr_line    (fr_line[3]),
    .s3_fr_key     (fr_key[3]),
    .s3_fr_vkey    (fr_vkey[3]),
    .s3_fr_vdirty  (fr_vdirty[3]),
    .s3_fr_credit  (fr_credit[3]),
    .s3_ev_valid   (ev_valid[3]),
    .s3_ev_dirty   (ev_dirty[3]),
    .s3_ev_last    (ev_last[3]),
    .s3_ev_data    (ev_data[3]),
    .s3_ev_credit  (ev_credit[3]),
    .s3_fd_valid   (fd_valid[3]),
    .s3_fd_line    (fd_line[3]),
    .s3_fd_last    (fd_last[3]),
    .s3_fd_data    (fd_data[3]),
    .s3_fd_credit  (fd_credit[3]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .fl_idle         (fl_idle),
    .fl_rd_err       (fl_rd_err),
    .fl_wr_err       (fl_wr_err),
    .m_axi_awvalid   (axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (fe_awaddr),
    .m_axi_wvalid    (axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (fe_araddr),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // AXI burst fields of every line, driven here so that no top pin hangs on a constant inside a partition
  assign m_axi_awaddr = {fe_awaddr[AXI_ADDR_W-1:6], 6'b0};
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wstrb = '1;
  assign m_axi_araddr = {fe_araddr[AXI_ADDR_W-1:6], 6'b0};
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // AXI handshakes fall with the core reset at once and stay low until every slice is ready.
  // The enable is a register cleared asynchronously by the synchronized reset, so that it can stand next to the
  // AXI pins on the south edge: the reset synchronizer sits on the west edge, too far for the 413 ps left to
  // these outputs. Its clear is timed as a recovery check.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      axi_enable <= 1'b0;
    end else begin
      axi_enable <= slices_ready;
    end
  end

  assign m_axi_awvalid = axi_awvalid & axi_enable;
  assign m_axi_wvalid = axi_wvalid & axi_enable;
  assign m_axi_bready = axi_bready & axi_enable;
  assign m_axi_arvalid = axi_arvalid & axi_enable;
  assign m_axi_rready = axi_rready & axi_enable;

  // the top's own chains are stitched at scan insertion
  assign scan_out[23:20] = '0;

endmodule
