// KITE-ZC top-level testbench

`timescale 1ns/1ps

module kite_zc_tb;

  import kite_pkg::*;
  import kite_tb_pkg::*;

  localparam int NO_PROGRESS_LIMIT = 50000;
  localparam int POLL_LIMIT = 5000;

  // clocks and resets
  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // raster pipes and pass masks
  logic            rp_valid [PIPES];
  logic            rp_ready [PIPES];
  logic [QP_W-1:0] rp_qp [PIPES];
  logic            pm_valid [PIPES];
  logic            pm_ready [PIPES];
  logic [7:0]      pm_mask [PIPES];
  logic [7:0]      pm_qid [PIPES];

  // AXI4
  logic                    awvalid;
  logic                    awready;
  logic [AXI_ID_W-1:0]     awid;
  logic [AXI_ADDR_W-1:0]   awaddr;
  logic [7:0]              awlen;
  logic [2:0]              awsize;
  logic [1:0]              awburst;
  logic                    wvalid;
  logic                    wready;
  logic [AXI_DATA_W-1:0]   wdata;
  logic [AXI_DATA_W/8-1:0] wstrb;
  logic                    wlast;
  logic                    bvalid;
  logic                    bready;
  logic [AXI_ID_W-1:0]     bid;
  logic [1:0]              bresp;
  logic                    arvalid;
  logic                    arready;
  logic [AXI_ID_W-1:0]     arid;
  logic [AXI_ADDR_W-1:0]   araddr;
  logic [7:0]              arlen;
  logic [2:0]              arsize;
  logic [1:0]              arburst;
  logic                    rvalid;
  logic                    rready;
  logic [AXI_ID_W-1:0]     rid;
  logic [AXI_DATA_W-1:0]   rdata;
  logic [1:0]              rresp;
  logic                    rlast;

  // APB
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // scan, off
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kite_zc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .rp0_valid     (rp_valid[0]),
    .rp0_ready     (rp_ready[0]),
    .rp0_qp        (rp_qp[0]),
    .pm0_valid     (pm_valid[0]),
    .pm0_ready     (pm_ready[0]),
    .pm0_mask      (pm_mask[0]),
    .pm0_qid       (pm_qid[0]),
    .rp1_valid     (rp_valid[1]),
    .rp1_ready     (rp_ready[1]),
    .rp1_qp        (rp_qp[1]),
    .pm1_valid     (pm_valid[1]),
    .pm1_ready     (pm_ready[1]),
    .pm1_mask      (pm_mask[1]),
    .pm1_qid       (pm_qid[1]),
    .rp2_valid     (rp_valid[2]),
    .rp2_ready     (rp_ready[2]),
    .rp2_qp        (rp_qp[2]),
    .pm2_valid     (pm_valid[2]),
    .pm2_ready     (pm_ready[2]),
    .pm2_mask      (pm_mask[2]),
    .pm2_qid       (pm_qid[2]),
    .rp3_valid     (rp_valid[3]),
    .rp3_ready     (rp_ready[3]),
    .rp3_qp        (rp_qp[3]),
    .pm3_valid     (pm_valid[3]),
    .pm3_ready     (pm_ready[3]),
    .pm3_mask      (pm_mask[3]),
    .pm3_qid       (pm_qid[3]),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_bid     (bid),
    .m_axi_bresp   (bresp),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .m_axi_rid     (rid),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // raster drivers and blend sinks
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    kite_tb_raster u_raster (
      .clk   (clk),
      .rst_n (rst_n),
      .pipe  (pipe),
      .valid (rp_valid[pipe]),
      .ready (rp_ready[pipe]),
      .qp    (rp_qp[pipe])
    );

    kite_tb_blend u_blend (
      .clk   (clk),
      .rst_n (rst_n),
      .pipe  (pipe),
      .valid (pm_valid[pipe]),
      .ready (pm_ready[pipe]),
      .mask  (pm_mask[pipe]),
      .qid   (pm_qid[pipe])
    );
  end

  kite_tb_l2 u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (awvalid),
    .awready (awready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awsize  (awsize),
    .awburst (awburst),
    .wvalid  (wvalid),
    .wready  (wready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .bvalid  (bvalid),
    .bready  (bready),
    .bid     (bid),
    .bresp   (bresp),
    .arvalid (arvalid),
    .arready (arready),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arsize  (arsize),
    .arburst (arburst),
    .rvalid  (rvalid),
    .rready  (rready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast)
  );

  kite_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // core clock from +period_ns, APB clock 10 ns
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // cycles count on the falling edge, so every rising-edge process reads one value
  always @(negedge clk) begin
    cycle++;
  end

  // run state
  string test_name = "";
  string folder = "";
  int pc = 0;
  int line_count = 0;
  longint max_cycles = 3000000;
  longint released_at = 0;
  int max_reads_total = 0;
  int max_writes_total = 0;

  // watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    forever begin
      @(posedge clk);
      if (cycle - progress_cycle > NO_PROGRESS_LIMIT || cycle > max_cycles) begin
        fail($sformatf("watchdog: no progress since cycle %0d, now %0d, in operation %0d",
                       progress_cycle, cycle, pc));
        finish_run();
      end
    end
  end

  // case loading

  function automatic bit load_case(input string name);
    int handle;
    logic [127:0] operation;
    logic [575:0] entry;
    folder = {"tests/cases/", name};
    handle = $fopen({folder, "/prog.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s not found in tests/cases", name));
      return 1'b0;
    end
    $fclose(handle);
    $display("case %s", name);

    // scoreboard
    for (int index = 0; index < PIPES * MAX_QUADS; index++) begin
      finished[index] = 1'b0;
      accept_cycle[index] = -1;
      shown_cycle[index] = -1;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      next_index[pipe] = 0;
      oldest_open[pipe] = 0;
      release_count[pipe] = 0;
      returned[pipe] = 0;
      dropped[pipe] = 0;
    end
    clear_kinds();
    clear_case_state();

    // files
    $readmemh({folder, "/prog.hex"}, program_ops);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      $readmemh($sformatf("%s/rp%0d.hex", folder, pipe), quads, pipe * MAX_QUADS);
      $readmemh($sformatf("%s/pm%0d.hex", folder, pipe), expects, pipe * MAX_QUADS);
    end
    $readmemh({folder, "/l2.hex"}, line_entries);

    // lines of the case, from the last L2 check
    line_count = 0;
    for (int index = 0; index < MAX_OPS; index++) begin
      operation = program_ops[index];
      if (operation[127:120] == OP_CHECK_L2 && int'(operation[95:64] + operation[63:32]) > line_count) begin
        line_count = int'(operation[95:64] + operation[63:32]);
      end
      if (operation[127:120] == OP_END) begin
        break;
      end
    end
    for (int index = 0; index < line_count; index++) begin
      entry = line_entries[index];
      touched[longint'(entry[551:512])] = 1'b1;
    end
    return 1'b1;
  endfunction

  // Cases played after the first one in the same run, listed in the first case's next.txt, one a line. Each
  // starts from a power-up reset with the L2 at its initial contents, so it runs as it would alone.
  string next_cases [$];

  function automatic void read_next_cases();
    int handle;
    string line;
    string name;
    handle = $fopen({folder, "/next.txt"}, "r");
    if (handle == 0) begin
      return;
    end
    while ($fgets(line, handle) != 0) begin
      name = "";
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] != " " && line[index] != "\n" && line[index] != "\r") begin
          name = {name, line.substr(index, index)};
        end
      end
      if (name.len() != 0 && name.substr(0, 1) != "//") begin
        next_cases.push_back(name);
      end
    end
    $fclose(handle);
    $display("then %0d more cases", next_cases.size());
  endfunction

  // bench modes and counters back at their starting values
  function automatic void clear_case_state();
    touched.delete();
    fill_last_cycle.delete();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      qid_window_max[pipe] = 0;
      qid_window_holds[pipe] = 0;
    end
    gap_percent = 0;
    gap_max = 0;
    gap_min = 0;
    pm_mode = PM_ALWAYS;
    pm_percent = 50;
    read_latency_min = 4;
    read_latency_max = 40;
    write_latency_min = 4;
    write_latency_max = 40;
    interleave = 1'b1;
    address_ready_percent = 80;
    write_ready_percent = 80;
    hold_reads = 0;
    hold_writes = 0;
    hold_timeout = 0;
    read_error_period = 0;
    write_error_period = 0;
    read_error_seen = 1'b0;
    write_error_seen = 1'b0;
    max_reads_total = (max_reads_open > max_reads_total) ? max_reads_open : max_reads_total;
    max_writes_total = (max_writes_open > max_writes_total) ? max_writes_open : max_writes_total;
    max_reads_open = 0;
    max_writes_open = 0;
    read_requests_mark = read_requests_seen;
    miss_count = 0;
    miss_min_latency = 1 << 30;
    miss_max_latency = 0;
  endfunction

  // Assert both resets between two cases, as at power-up; the next case's program releases them.
  task automatic next_case_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_ready_seen = 1'b0;
    flush_quiet = 1'b0;
    #0.05;
    check_outputs_in_reset("as the resets before the next case are asserted");
    repeat (2) @(posedge pclk);
    u_l2.forget_memory();
  endtask

  function automatic void clear_kinds();
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_count[kind] = 0;
      kind_first[kind] = 0;
      kind_last[kind] = 0;
      kind_max_latency[kind] = 0;
      kind_min_latency[kind] = 1 << 30;
      kind_max_transfer[kind] = 0;
      kind_open[kind] = 1'b0;
      kind_reads_start[kind] = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        kind_stalls[kind][pipe] = 0;
      end
    end
  endfunction

  task automatic finish_run();
    $display("cycles %0d", cycle);
    $display("L2: %0d reads and %0d writes at most open together; %0d fills within 16 cycles of their line's write response",
             (max_reads_open > max_reads_total) ? max_reads_open : max_reads_total,
             (max_writes_open > max_writes_total) ? max_writes_open : max_writes_total, refills_after_write);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      $display("pipe %0d: %0d released, %0d pass masks checked, %0d dropped by resets", pipe,
               release_count[pipe], returned[pipe], dropped[pipe]);
    end
    $display("fresh misses: %0d read, %0d reads of other slices at most passed a waiting slice", fresh_reads,
             passed_over_max);
    if (fresh_slice.size() != 0) begin
      fail($sformatf("%0d fresh misses never read their line", fresh_slice.size()));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
    forever @(posedge clk);
  endtask

  // APB transfers

  logic [31:0] apb_data = '0;
  logic apb_error = 1'b0;
  int apb_waits = 0;
  bit apb_aborted = 1'b0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expected_error);
    u_apb.access(1'b1, address, data, 1'b0, apb_data, apb_error, apb_waits, apb_aborted);
    if (apb_error !== expected_error) begin
      fail($sformatf("APB write %03x = %08x: pslverr %b, expected %b, at cycle %0d", address, data, apb_error,
                     expected_error, cycle));
    end
  endtask

  task automatic apb_read(input logic [11:0] address);
    u_apb.access(1'b0, address, 32'h0, 1'b0, apb_data, apb_error, apb_waits, apb_aborted);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] data, input logic error);
    apb_read(address);
    if (apb_data !== data || apb_error !== error) begin
      fail($sformatf("APB read %03x: %08x pslverr %b, expected %08x pslverr %b, at cycle %0d", address,
                     apb_data, apb_error, data, error, cycle));
    end
  endtask

  // waits

  function automatic bit drained();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (returned[pipe] + dropped[pipe] != release_count[pipe]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain();
    while (!drained()) begin
      @(posedge clk);
    end
    note_progress();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // flush

  task automatic flush(input bit second_start, input bit keep_done, input bit clear_and_start);
    longint transfers_at_start;
    longint transfers_at_read;
    int saved_hold;
    int polls;
    saved_hold = hold_writes;
    if (second_start) begin
      hold_writes = 1 << 30;
    end
    flush_quiet = 1'b0;
    apb_write(REG_FLUSH, clear_and_start ? 32'h3 : 32'h1, 1'b0);
    transfers_at_start = transfers;
    $display("[%0d] flush started with %0d fills and %0d writes open", cycle, reads_open, writes_open);

    // a second request while the held write responses keep the first one running
    if (second_start) begin
      apb_expect(REG_FLUSH, 32'h1, 1'b0);
      apb_expect(REG_STATUS, 32'h3, 1'b0);
      apb_write(REG_FLUSH, 32'h1, 1'b0);
      $display("[%0d] second flush request while busy", cycle);
      hold_writes = saved_hold;
    end

    // poll until done; no quad pair may enter while busy
    polls = 0;
    forever begin
      transfers_at_read = transfers;
      apb_read(REG_FLUSH);
      if (apb_error !== 1'b0) begin
        fail($sformatf("FLUSH read pslverr at cycle %0d", cycle));
      end
      if (apb_data[0] === 1'b1 && transfers_at_read != transfers_at_start) begin
        fail($sformatf("%0d quad pairs accepted while the flush was busy, at cycle %0d",
                       transfers_at_read - transfers_at_start, cycle));
      end
      if (apb_data[1] === 1'b1) begin
        if (apb_data !== 32'h2) begin
          fail($sformatf("FLUSH reads %08x at the end of a flush, expected 00000002, at cycle %0d", apb_data, cycle));
        end

        // unless the reopened inputs have taken quad pairs since, every eviction has its write response by now
        // and nothing more may reach the L2
        if (transfers == transfers_at_start) begin
          if (writes_open != 0 || write_burst_open || reads_open != 0 || awvalid !== 1'b0 || wvalid !== 1'b0
              || arvalid !== 1'b0) begin
            fail($sformatf("FLUSH.DONE with %0d writes and %0d reads open, write burst open %0d, awvalid %b wvalid %b arvalid %b, at cycle %0d",
                           writes_open, reads_open, write_burst_open, awvalid, wvalid, arvalid, cycle));
          end
          flush_quiet = 1'b1;
        end
        break;
      end
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("flush not done after %0d polls, at cycle %0d", polls, cycle));
        finish_run();
      end
    end
    $display("[%0d] flush done", cycle);

    // DONE clears on write 1, and a second request left nothing behind
    if (!keep_done) begin
      apb_write(REG_FLUSH, 32'h2, 1'b0);
      apb_expect(REG_FLUSH, 32'h0, 1'b0);
      if (second_start) begin
        wait_cycles(400);
        apb_expect(REG_FLUSH, 32'h0, 1'b0);
      end
    end
  endtask

  // Flush while the pipe's next quad pair is offered offset_ns after the edge that raises FLUSH.START's request.
  // If the block took it before the flush closed the inputs, L2 holds its update at DONE, else the line before it.
  task automatic flush_race(input int pipe, input real offset_ns, input int with_entry, input int without_entry);
    int index;
    int slot;
    bit taken;
    longint closed_cycle;
    logic [575:0] entry;
    logic [511:0] seen;
    index = release_count[pipe];
    slot = pipe * MAX_QUADS + index;
    closed_cycle = -1;
    fork
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(offset_ns);
        release_count[pipe] = index + 1;
      end
      begin
        @(posedge clk);
        while (rp_ready[pipe] !== 1'b0) begin
          @(posedge clk);
        end
        closed_cycle = cycle;
      end
    join_none
    flush(1'b0, 1'b0, 1'b0);
    if (closed_cycle < 0) begin
      fail($sformatf("pipe %0d: rp ready never fell during a flush, at cycle %0d", pipe, cycle));
    end
    taken = accept_cycle[slot] >= 0 && accept_cycle[slot] < closed_cycle;
    entry = line_entries[taken ? with_entry : without_entry];
    seen = u_l2.line_at(entry[551:512]);
    if (seen !== entry[511:0]) begin
      fail($sformatf("pipe %0d quad pair %0d offered %0.1f ns into a flush, taken before it %0d: L2 line %010x does not match, at cycle %0d",
                     pipe, index, offset_ns, taken, entry[551:512], cycle));
    end
    $display("[%0d] quad pair offered %0.1f ns into the flush request: taken before the flush %0d", cycle, offset_ns,
             taken);
  endtask

  // L2 contents against the model

  task automatic check_l2(input int first, input int count);
    logic [575:0] entry;
    logic [39:0] address;
    logic [511:0] seen;
    logic [511:0] expected;
    int compared;
    int skipped;
    compared = 0;
    skipped = 0;
    if (writes_open != 0 || reads_open != 0) begin
      fail($sformatf("%0d reads and %0d writes open at the L2 check, at cycle %0d", reads_open, writes_open, cycle));
    end
    for (int index = first; index < first + count; index++) begin
      entry = line_entries[index];
      address = entry[551:512];
      if (entry[568] !== 1'b1) begin
        skipped++;
        continue;
      end
      expected = entry[511:0];
      seen = u_l2.line_at(address);
      compared++;
      if (seen !== expected) begin
        for (int word = 0; word < 16; word++) begin
          if (seen[32*word +: 32] !== expected[32*word +: 32]) begin
            fail($sformatf("L2 line %010x pixel word %0d: %08x, expected %08x", address, word,
                           seen[32*word +: 32], expected[32*word +: 32]));
            break;
          end
        end
      end
    end
    $display("[%0d] L2 check: %0d lines compared, %0d undefined after a core reset", cycle, compared, skipped);
  endtask

  // resets

  task automatic check_outputs_in_reset(input string when);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (rp_ready[pipe] !== 1'b0 || pm_valid[pipe] !== 1'b0) begin
        fail($sformatf("pipe %0d: rp ready %b pm valid %b %s", pipe, rp_ready[pipe], pm_valid[pipe], when));
      end
    end
    if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0) begin
      fail($sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b %s", arvalid, awvalid, wvalid, rready,
                     bready, when));
    end
  endtask

  task automatic core_reset(input bit wait_open);
    longint start;
    start = cycle;
    if (wait_open) begin
      while (!(reads_open > 0 && write_burst_open)) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail("no moment with a fill and a write burst open for the core reset");
          break;
        end
      end
    end
    @(posedge clk);
    #(period_ns * 0.3);
    $display("[%0d] core reset with %0d reads and %0d writes open, write burst open %0d", cycle, reads_open,
             writes_open, write_burst_open);
    rst_n = 1'b0;
    core_ready_seen = 1'b0;
    flush_quiet = 1'b0;
    #0.05;
    check_outputs_in_reset("as the core reset is asserted");

    // APB accesses during the core reset complete at once with pslverr
    repeat (3) @(posedge pclk);
    apb_read(REG_ID);
    if (apb_data !== 32'h0 || apb_error !== 1'b1 || apb_waits != 0) begin
      fail($sformatf("APB read during core reset: %08x pslverr %b after %0d wait states, expected 0, 1, 0",
                     apb_data, apb_error, apb_waits));
    end
    apb_write(REG_TEST_BASE, 32'h7, 1'b1);
    if (apb_waits != 0) begin
      fail($sformatf("APB write during core reset took %0d wait states", apb_waits));
    end
    repeat (4) @(posedge pclk);
    note_progress();
  endtask

  // every pipe shows ready within 64 cycles of the release, plus its ready register and the sampling edge
  task automatic watch_ready_after_reset();
    bit seen [PIPES];
    int count;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      seen[pipe] = 1'b0;
    end
    count = 0;
    while (count < PIPES && rst_n) begin
      @(posedge clk);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (!seen[pipe] && rp_ready[pipe] === 1'b1) begin
          seen[pipe] = 1'b1;
          count++;
        end
      end
      if (count < PIPES && cycle - released_at > 66) begin
        fail($sformatf("rp ready of %0d pipes still low %0d cycles after the reset", PIPES - count,
                       cycle - released_at));
        break;
      end
    end
  endtask

  task automatic reset_release(input bit power_up, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] expected;
    if (power_up) begin
      repeat (4) @(posedge pclk);
      repeat (8) @(posedge clk);
      check_outputs_in_reset("at the end of the power-up reset");
    end

    // release between clock edges, then access both sides in their first cycle
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    if (power_up) begin
      presetn = 1'b1;
    end
    $display("[%0d] %0s reset released", cycle, power_up ? "power-up" : "core");
    released_at = cycle;
    fork
      watch_ready_after_reset();
    join_none
    u_apb.access(1'b1, address, data, 1'b1, apb_data, apb_error, apb_waits, apb_aborted);
    expected = (apb_error === 1'b1) ? 32'h0 : data;
    $display("[%0d] first APB write after the reset: pslverr %b", cycle, apb_error);

    // accesses from 4 pclk cycles after the release complete normally
    repeat (4) @(posedge pclk);
    apb_expect(address, expected, 1'b0);
    note_progress();
  endtask

  // APB reset during a write, offset_ns after the pclk edge that raises the request to the core side
  task automatic apb_reset(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old,
                           input real offset_ns);
    logic access_done;
    bit completed;
    access_done = 1'b0;
    fork
      begin
        u_apb.access(1'b1, address, data, 1'b0, apb_data, apb_error, apb_waits, apb_aborted);
        access_done = 1'b1;
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #(offset_ns);
    presetn = 1'b0;
    #0.05;
    if (pready !== 1'b0) begin
      fail($sformatf("pready is %b as the APB reset is asserted", pready));
    end
    // wait on a flag: Verilator 5.046 emits C++ that does not compile for 'wait fork' in split functions
    wait (access_done);
    completed = !apb_aborted;
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    u_apb.access(1'b0, address, 32'h0, 1'b1, apb_data, apb_error, apb_waits, apb_aborted);
    if ((apb_data !== data && apb_data !== old) || apb_error !== 1'b0) begin
      fail($sformatf("register %03x reads %08x pslverr %b after an APB reset, expected %08x or %08x", address,
                     apb_data, apb_error, old, data));
    end
    $display("[%0d] APB reset %0.1f ns into a write to %03x: completed %0d, took effect %0d", cycle, offset_ns,
             address, completed, apb_data === data && data !== old);
    note_progress();
  endtask

  // Core reset during a read, offset_ns after the pclk edge that raises the request. The read completes
  // with the register's value, or with pslverr and 0; the core reset then runs as any other.
  task automatic core_reset_during_read(input logic [11:0] address, input logic [31:0] data, input real offset_ns);
    logic access_done;
    access_done = 1'b0;
    fork
      begin
        u_apb.access(1'b0, address, 32'h0, 1'b0, apb_data, apb_error, apb_waits, apb_aborted);
        access_done = 1'b1;
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #(offset_ns);
    rst_n = 1'b0;
    core_ready_seen = 1'b0;
    flush_quiet = 1'b0;
    #0.05;
    check_outputs_in_reset("as the core reset is asserted");
    wait (access_done);
    if (!((apb_data === data && apb_error === 1'b0) || (apb_data === 32'h0 && apb_error === 1'b1))) begin
      fail($sformatf("APB read of %03x with a core reset %0.1f ns after its request: %08x pslverr %b, expected %08x pslverr 0 or 0 pslverr 1",
                     address, offset_ns, apb_data, apb_error, data));
    end
    $display("[%0d] core reset %0.1f ns into a read of %03x: %08x pslverr %b", cycle, offset_ns, address, apb_data,
             apb_error);
    repeat (4) @(posedge pclk);
    note_progress();
  endtask

  // the qid rule held a pipe back while the block would have taken more
  task automatic check_qid_window(input int pipe);
    $display("[%0d] pipe %0d: up to %0d quad pairs from the oldest without a mask to the newest taken, held back %0d cycles by the qid rule",
             cycle, pipe, qid_window_max[pipe], qid_window_holds[pipe]);
    if (qid_window_holds[pipe] == 0) begin
      fail($sformatf("pipe %0d was never held back by the qid rule with rp ready high", pipe));
    end
  endtask

  // measured figures

  task automatic report(input int kind);
    real pixels_per_cycle;
    longint window;
    longint fills;
    window = kind_last[kind] - kind_first[kind] + 1;
    fills = read_requests_seen - kind_reads_start[kind];
    $display("cycles with rp ready low while valid: %0d %0d %0d %0d", kind_stalls[kind][0], kind_stalls[kind][1],
             kind_stalls[kind][2], kind_stalls[kind][3]);
    if (kind_count[kind] == 0) begin
      fail($sformatf("no pass masks measured for kind %0d", kind));
      return;
    end
    pixels_per_cycle = real'(kind_count[kind] * PIXELS) / real'(window);
    if (kind == 1) begin
      $display("all-hit window: %0d quad pairs, pass masks over %0d cycles, %0d fills", kind_count[kind], window,
               fills);
      if (fills != 0) begin
        fail($sformatf("%0d fills in the all-hit window: its lines did not stay cached", fills));
      end
      $display("FIGURE hit_pixels_per_cycle %0.2f", pixels_per_cycle);
      $display("FIGURE hit_latency_cycles %0d", kind_max_latency[kind]);
      $display("largest latency from rp transfer to pm transfer: %0d cycles", kind_max_transfer[kind]);
      if (kind_max_latency[kind] > 11) begin
        fail($sformatf("hit latency %0d cycles, the requirement is at most 11", kind_max_latency[kind]));
      end
      if (pixels_per_cycle < real'(SLICES * LANES)) begin
        fail($sformatf("%0.2f pixels a cycle on hits, the requirement is %0d", pixels_per_cycle, SLICES * LANES));
      end
    end else if (kind == 3) begin
      $display("hits with an empty FIFO: %0d quad pairs, latency %0d to %0d cycles, %0d fills", kind_count[kind],
               kind_min_latency[kind], kind_max_latency[kind], fills);
      if (fills != 0) begin
        fail($sformatf("%0d fills among the hits with an empty FIFO: their lines did not stay cached", fills));
      end
      if (kind_min_latency[kind] != 9 || kind_max_latency[kind] != 9) begin
        fail($sformatf("hits with an empty FIFO took %0d to %0d cycles, the specification gives 9",
                       kind_min_latency[kind], kind_max_latency[kind]));
      end
    end else begin
      $display("random window: %0d quad pairs, pass masks over %0d cycles, latency up to %0d, %0d fills",
               kind_count[kind], window, kind_max_latency[kind], fills);
      $display("FIGURE random_pixels_per_cycle %0.2f", pixels_per_cycle);
    end
    clear_kinds();
  endtask

  task automatic report_misses();
    $display("misses on an idle block: %0d quad pairs, %0d to %0d cycles from the last R beat of the line", miss_count,
             miss_min_latency, miss_max_latency);
    if (miss_count == 0) begin
      fail("no misses on an idle block were measured");
    end
    miss_count = 0;
    miss_min_latency = 1 << 30;
    miss_max_latency = 0;
  endtask

  task automatic check_slots(input int reads, input int writes);
    $display("[%0d] slots: up to %0d reads and %0d writes were open", cycle, max_reads_open, max_writes_open);
    if (max_reads_open < reads) begin
      fail($sformatf("at most %0d fills were open, expected all %0d fill slots taken", max_reads_open, reads));
    end
    if (max_writes_open < writes) begin
      fail($sformatf("at most %0d evictions were open, expected all %0d eviction slots taken", max_writes_open,
                     writes));
    end
    max_reads_total = (max_reads_open > max_reads_total) ? max_reads_open : max_reads_total;
    max_writes_total = (max_writes_open > max_writes_total) ? max_writes_open : max_writes_total;
    max_reads_open = 0;
    max_writes_open = 0;
  endtask

  // Latency of one quad pair, from the edge that took it to the edge that raised its mask, and the cycles between
  // the edges that took it and the one before it on its pipe (not checked when spacing is 0). The latencies are given at LANES = 8; at LANES = 4
  // the second pass adds one cycle to each.
  task automatic check_latency(input int pipe, input int index, input int expected, input int spacing);
    int slot;
    int latency;
    int taken_after;
    slot = pipe * MAX_QUADS + index;
    if (index < 1 || accept_cycle[slot] < 0 || accept_cycle[slot - 1] < 0 || shown_cycle[slot] < 0) begin
      fail($sformatf("pipe %0d: quad pair %0d was not taken and returned, at cycle %0d", pipe, index, cycle));
      return;
    end
    expected = expected + ((LANES == 4) ? 1 : 0);
    latency = int'(shown_cycle[slot] - accept_cycle[slot]);
    taken_after = int'(accept_cycle[slot] - accept_cycle[slot - 1]);
    $display("[%0d] pipe %0d: quad pair %0d taken %0d cycles after the one before it, latency %0d", cycle, pipe,
             index, taken_after, latency);
    if (spacing != 0 && taken_after != spacing) begin
      fail($sformatf("pipe %0d: quad pair %0d taken %0d cycles after the one before it, the case needs %0d", pipe,
                     index, taken_after, spacing));
    end
    if (latency != expected) begin
      fail($sformatf("pipe %0d: quad pair %0d, taken %0d cycles after an older quad pair on its half-line, has latency %0d, the specification gives %0d",
                     pipe, index, spacing, latency, expected));
    end
  endtask

  // cycles between the masks of consecutive quad pairs first to first + count - 1 of one pipe
  task automatic check_mask_gap(input int pipe, input int first, input int count, input int expected);
    int slot;
    int gap;
    int worst;
    worst = 0;
    for (int index = first + 1; index < first + count; index++) begin
      slot = pipe * MAX_QUADS + index;
      if (shown_cycle[slot] < 0 || shown_cycle[slot - 1] < 0) begin
        fail($sformatf("pipe %0d: quad pair %0d was not returned, at cycle %0d", pipe, index, cycle));
        return;
      end
      gap = int'(shown_cycle[slot] - shown_cycle[slot - 1]);
      if (gap > worst) begin
        worst = gap;
      end
      if (gap != expected) begin
        fail($sformatf("pipe %0d: mask of quad pair %0d %0d cycles after the one before it, the specification gives %0d",
                       pipe, index, gap, expected));
      end
    end
    $display("[%0d] pipe %0d: %0d masks of one half-line, at most %0d cycles apart (%0.2f cycles a mask)", cycle, pipe,
             count, worst, real'(shown_cycle[pipe * MAX_QUADS + first + count - 1] -
                                 shown_cycle[pipe * MAX_QUADS + first]) / real'(count - 1));
  endtask

  // L2 reads since the last mark, against the count of lines that the case misses on
  task automatic check_reads(input bit check, input int expected);
    longint reads;
    reads = read_requests_seen - read_requests_mark;
    if (check) begin
      $display("[%0d] L2 reads since the mark: %0d, expected %0d", cycle, reads, expected);
      if (reads != longint'(expected)) begin
        fail($sformatf("%0d L2 reads since the mark, expected %0d, at cycle %0d", reads, expected, cycle));
      end
    end
    read_requests_mark = read_requests_seen;
  endtask

  task automatic check_axi_error(input logic [1:0] clear);
    apb_expect(REG_AXI_ERR, {30'd0, write_error_seen, read_error_seen}, 1'b0);
    if (clear != 2'b00) begin
      apb_write(REG_AXI_ERR, {30'd0, clear}, 1'b0);
      if (clear[0]) begin
        read_error_seen = 1'b0;
      end
      if (clear[1]) begin
        write_error_seen = 1'b0;
      end
      apb_expect(REG_AXI_ERR, {30'd0, write_error_seen, read_error_seen}, 1'b0);
    end
    $display("[%0d] AXI_ERR checked, cleared %b", cycle, clear);
  endtask

  // program

  initial begin
    int seed;
    string name;
    logic [127:0] operation;
    logic [7:0] code;
    logic [7:0] arg;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    if (!load_case(test_name)) begin
      finish_run();
    end
    read_next_cases();
    for (pc = 0; pc < MAX_OPS; pc++) begin
      operation = program_ops[pc];
      code = operation[127:120];
      arg = operation[119:112];
      a = operation[95:64];
      b = operation[63:32];
      c = operation[31:0];
      case (code)
        OP_END: begin
          if (!drained()) begin
            fail("program ends with quad pairs in flight");
          end
          if (next_cases.size() == 0) begin
            finish_run();
          end
          name = next_cases.pop_front();
          $display("[%0d] case done with %0d errors so far; next case %s", cycle, errors, name);
          next_case_reset();
          if (!load_case(name)) begin
            finish_run();
          end
          pc = -1;
        end
        OP_WRITE: apb_write(a[11:0], b, c[0]);
        OP_READ: apb_expect(a[11:0], b, c[0]);
        OP_SEND: release_count[arg] = int'(a);
        OP_DRAIN: begin
          drain();
          $display("[%0d] drained: %0d %0d %0d %0d pass masks", cycle, returned[0], returned[1], returned[2],
                   returned[3]);
        end
        OP_WAIT: wait_cycles(int'(a));
        OP_WAIT_ACCEPTED: begin
          while (next_index[arg] < int'(a)) begin
            @(posedge clk);
          end
        end
        OP_FLUSH: flush(arg[0], arg[1], arg[2]);
        OP_CHECK_L2: check_l2(int'(a), int'(b));
        OP_FLUSH_RACE: flush_race(int'(arg), real'(a) * 0.1, int'(b), int'(c));
        OP_CORE_RESET: core_reset(arg[0]);
        OP_RESET_RELEASE: reset_release(arg[0], a[11:0], b);
        OP_APB_RESET: apb_reset(a[11:0], b, c, (arg == 0) ? 3.0 : real'(arg) * 0.1);
        OP_CORE_RESET_READ: core_reset_during_read(a[11:0], b, real'(arg) * 0.5);
        OP_L2_MODE: begin
          read_latency_min = int'(a[31:16]);
          read_latency_max = int'(a[15:0]);
          write_latency_min = int'(b[31:16]);
          write_latency_max = int'(b[15:0]);
          interleave = c[24];
          address_ready_percent = int'(c[23:16]);
          write_ready_percent = int'(c[15:8]);
        end
        OP_L2_HOLD: begin
          hold_reads = int'(a);
          hold_writes = int'(b);
          hold_timeout = int'(c);
        end
        OP_L2_ERR: begin
          read_error_period = int'(a);
          write_error_period = int'(b);
        end
        OP_CHECK_SLOTS: check_slots(int'(a), int'(b));
        OP_CHECK_AXI_ERR: check_axi_error(a[1:0]);
        OP_CHECK_QID_WINDOW: check_qid_window(int'(arg));
        OP_CHECK_READS: check_reads(arg[0], int'(a));
        OP_CHECK_LATENCY: check_latency(int'(arg), int'(a), int'(b), int'(c));
        OP_CHECK_MASK_GAP: check_mask_gap(int'(arg), int'(a), int'(b), int'(c));
        OP_PM_MODE: begin
          pm_mode = int'(arg);
          pm_percent = int'(a);
        end
        OP_RP_MODE: begin
          gap_percent = int'(a);
          gap_max = int'(b);
          gap_min = int'(c);
        end
        OP_REPORT: report(int'(arg));
        OP_REPORT_MISSES: report_misses();
        default: begin
          fail($sformatf("unknown operation %02x at %0d", code, pc));
          finish_run();
        end
      endcase
      note_progress();
    end
    fail("program has no end");
    finish_run();
  end

endmodule
