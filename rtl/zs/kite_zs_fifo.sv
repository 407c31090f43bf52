// ZS latency FIFO and head decision

module kite_zs_fifo
  import kite_pkg::*;
  import kite_zs_pkg::*;
#(
  parameter int SLICE_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the tag stage
  input  logic                  push,
  input  logic                  may_push,
  input  entry_t                push_entry,
  input  logic                  bypass_bank_read,
  input  logic                  bypass_take,
  input  logic                  bypass_late,
  input  entry_t                bypass_entry,
  output logic                  fifo_empty,
  output logic                  fifo_almost_full,

  // operations in RD and TA
  input  logic [1:0]            window_valid,
  input  logic [LINE_W-1:0]     window_line [2],
  input  logic [1:0]            window_half,
  input  logic [1:0]            window_release,
  input  logic [1:0]            window_pass,

  // fill write
  input  logic                  fill_done,
  input  logic [LINE_W-1:0]     fill_line,

  // result credits
  input  logic                  result_freed,
  output logic                  result_credit_ok,

  // release credits
  input  logic                  ev_credit,
  output logic                  ev_all_home,

  // head issue
  output logic                  issue_go,
  output logic [BANK_COLUMNS-1:0] head_valid_column,
  output stage_t                issue_stage,
  output pixels_t               issue_pixels,
  output logic [DATA_BANKS-1:0] issue_read,
  output logic [LINE_W-1:0]     issue_line,

  output logic                  busy
);

  localparam bit FULL_RATE = (SLICE_LANES == 8);
  localparam int RESULT_COUNT_W = $clog2(RESULT_DEPTH + 1);
  localparam int EV_COUNT_W = $clog2(EV_CREDITS + 1);

  // input register, read only in the cycle after a push, so its gate opens on every cycle that can push
  logic   in_valid_q;
  entry_t in_q;
  logic   in_clk;

  kite_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (may_push),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_q <= push_entry;
  end

  // head register and its phase
  logic   go_q;
  logic   head_valid_q;
  entry_t head_q;
  logic   head_release_q;
  logic   head_beat_q;
  logic   head_pass_q;
  logic   head_release_last;
  logic   head_qp_last;
  logic   head_last;
  logic   head_first_release;
  logic   head_free;
  logic [LINE_W-1:0] head_line;

  assign head_release_last = !head_q.victim_dirty || head_beat_q;
  assign head_qp_last = FULL_RATE || head_pass_q;
  assign head_last = head_release_q ? (head_release_last && !head_q.has_qp) : head_qp_last;
  assign head_first_release = head_release_q && !head_beat_q;
  assign head_free = !head_valid_q || (go_q && head_last);
  assign head_line = {head_q.set, head_q.way};

  // FIFO banks
  logic [FIFO_PTR_W:0]   count_q;
  logic [FIFO_PTR_W-1:0] write_ptr_q;
  logic [FIFO_PTR_W-1:0] read_ptr_q;
  logic                  read_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_W-1:0]     read_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FIFO_W-1:0]     write_row;
  entry_t                read_entry;
  logic                  from_read;
  logic                  from_input;
  logic                  in_write;
  logic                  fifo_read;

  assign from_read = head_free && read_valid_q;
  assign from_input = head_free && !read_valid_q && (count_q == '0) && in_valid_q;
  assign in_write = in_valid_q && !from_input;
  assign fifo_read = (count_q != '0) && (!read_valid_q || from_read);
  assign write_row = FIFO_W'(in_q);
  assign read_entry = read_row[ENTRY_W-1:0];

  for (genvar b = 0; b < FIFO_BANKS; b++) begin : g_fifo_bank
    kite_sram_64x64 u_fifo_bank (
      .clk   (clk),
      .ren   (fifo_read),
      .raddr (read_ptr_q),
      .rdata (read_row[b*BANK_W +: BANK_W]),
      .wen   (in_write),
      .waddr (write_ptr_q),
      .wdata (write_row[b*BANK_W +: BANK_W]),
      .wmask ('1)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      count_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      in_valid_q <= push;
      count_q <= count_q + (FIFO_PTR_W+1)'(in_write) - (FIFO_PTR_W+1)'(fifo_read);
      if (in_write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (fifo_read) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      read_valid_q <= fifo_read || (read_valid_q && !from_read);
    end
  end

  // Copy of the read-valid flag for the select of the 320-bit head load, so that the head's muxes do not load
  // the issue decision, which reads read_valid_q. On the routed slice the one flag drove both through four
  // buffers (250 ps at SS) ahead of the decision logic. Keep stops synthesis from merging the copies.
  logic read_valid_head_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_head_q <= 1'b0;
    end else begin
      read_valid_head_q <= fifo_read || (read_valid_q && !from_read);
    end
  end

  assign fifo_empty = !head_valid_q && !read_valid_q && !in_valid_q && (count_q == '0);
  assign fifo_almost_full = (count_q >= (FIFO_PTR_W+1)'(FIFO_DEPTH - 2));

  // candidate: the head after this edge
  logic   bypass_second;
  logic   cand_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t cand_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   cand_release;
  logic   cand_beat;
  logic   cand_pass;
  logic   next_release;
  logic   next_beat;
  logic   next_pass;

  assign bypass_second = !FULL_RATE && bypass_take;

  always_comb begin
    next_release = head_release_q;
    next_beat = head_beat_q;
    next_pass = head_pass_q;
    if (go_q) begin
      if (head_release_q) begin
        next_release = !head_release_last;
        next_beat = !head_release_last;
      end else begin
        next_pass = 1'b1;
      end
    end
  end

  always_comb begin
    cand_valid = 1'b1;
    cand_entry = head_q;
    cand_release = next_release;
    cand_beat = next_beat;
    cand_pass = next_pass;
    if (head_free) begin
      cand_entry = read_valid_q ? read_entry : in_q;
      cand_valid = read_valid_q || ((count_q == '0) && in_valid_q);
      cand_release = cand_entry.release_pending;
      cand_beat = 1'b0;
      cand_pass = 1'b0;
    end
  end

  // one decision a cycle ahead, from registers
  logic [LINE_W-1:0]     cand_line;
  logic                  cand_half;
  logic                  cand_follow;
  logic [2:0]            predict_valid;
  logic [LINE_W-1:0]     predict_line [3];
  logic [2:0]            predict_half;
  logic [2:0]            predict_release;
  logic [2:0]            predict_second;
  logic [2:0]            conflict;
  logic [SETS*WAYS-1:0]  line_ready_q;
  logic                  ready;
  logic [EV_COUNT_W-1:0] ev_count;
  logic [1:0]            ev_beats;
  logic [RESULT_COUNT_W-1:0] result_count_q;
  logic                  go;
  logic                  go_release;
  logic                  go_qp;

  assign cand_line = {cand_entry.set, cand_entry.way};
  assign cand_half = cand_entry.qp.half;
  assign cand_follow = cand_release ? cand_beat : cand_pass;

  assign predict_valid = {window_valid, go_q};
  assign predict_line[0] = head_line;
  assign predict_line[1] = window_line[0];
  assign predict_line[2] = window_line[1];
  assign predict_half = {window_half, head_q.qp.half};
  assign predict_release = {window_release, head_release_q};
  // A second pass in TA writes back at the edge of the candidate's first read, to the other banks of the
  // half-line, and before its second read (LANES = 4; window_pass is 0 at LANES = 8).
  assign predict_second = {window_pass[1], 2'b00};

  for (genvar i = 0; i < 3; i++) begin : g_conflict
    assign conflict[i] = predict_valid[i] && (predict_line[i] == cand_line) &&
                         (cand_release || predict_release[i] ||
                          ((predict_half[i] == cand_half) && !predict_second[i]));
  end

  assign ready = line_ready_q[cand_line] && !(go_q && head_first_release && (head_line == cand_line));
  assign ev_beats = cand_entry.victim_dirty ? 2'd2 : 2'd1;

  assign go_release = cand_valid && !cand_follow && cand_release &&
                      (conflict == '0) && (ev_count >= EV_COUNT_W'(ev_beats));
  assign go_qp = cand_valid && !cand_follow && !cand_release &&
                 ready && (conflict == '0) && result_credit_ok;
  assign go = (cand_valid && cand_follow) || go_release || go_qp || bypass_second || bypass_late;

  // head update
  // A bank read of the bypass finds the head empty, so its gate opens on that read, from registers, and the head
  // takes the bypass entry; the entry is valid only for a second pass or a late bypass.
  logic head_load;
  logic head_clk;

  assign head_load = bypass_bank_read || from_read || from_input;

  kite_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // a load that is not the bypass's takes the read data whenever it is valid, so the 320-bit select needs no head
  // state
  always_ff @(posedge head_clk) begin
    if (bypass_bank_read) begin
      head_q <= bypass_entry;
    end else if (read_valid_head_q) begin
      head_q <= read_entry;
    end else begin
      head_q <= in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_release_q <= 1'b0;
      head_beat_q <= 1'b0;
      head_pass_q <= 1'b0;
    end else begin
      go_q <= go;
      if (bypass_second) begin
        head_valid_q <= 1'b1;
        head_release_q <= 1'b0;
        head_beat_q <= 1'b0;
        head_pass_q <= 1'b1;
      end else if (bypass_late) begin
        head_valid_q <= 1'b1;
        head_release_q <= 1'b0;
        head_beat_q <= 1'b0;
        head_pass_q <= 1'b0;
      end else if (head_free) begin
        head_valid_q <= from_read || from_input;
        head_release_q <= cand_entry.release_pending;
        head_beat_q <= 1'b0;
        head_pass_q <= 1'b0;
      end else begin
        head_release_q <= next_release;
        head_beat_q <= next_beat;
        head_pass_q <= next_pass;
      end
    end
  end

  // line ready: set by the fill write, cleared when a release of the line leaves the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready_q <= '0;
    end else begin
      for (int l = 0; l < SETS * WAYS; l++) begin
        if (fill_done && (fill_line == LINE_W'(l))) begin
          line_ready_q[l] <= 1'b1;
        end else if (go_q && head_first_release && (head_line == LINE_W'(l))) begin
          line_ready_q[l] <= 1'b0;
        end
      end
    end
  end

  // result credits, taken by the decision or by the bypass
  // A take is registered and leaves the count one edge later, so the late decision and the bypass load one
  // flop. The credit check subtracts the registered take, which gives the same count as an immediate update.
  logic result_take;
  logic result_take_q;

  assign result_take = go_qp || bypass_take || bypass_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_take_q <= 1'b0;
      result_count_q <= RESULT_COUNT_W'(RESULT_DEPTH);
    end else begin
      result_take_q <= result_take;
      result_count_q <= result_count_q + RESULT_COUNT_W'(result_freed) - RESULT_COUNT_W'(result_take_q);
    end
  end

  assign result_credit_ok = (result_count_q > RESULT_COUNT_W'(result_take_q));

  // release credits, taken by the decision
  kite_zs_credit_count #(
    .CREDITS (EV_CREDITS),
    .TAKE_W  (2)
  ) u_ev_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit_in (ev_credit),
    .take      (go_release ? ev_beats : 2'd0),
    .count     (ev_count)
  );

  assign ev_all_home = (ev_count == EV_COUNT_W'(EV_CREDITS));

  // operation issued by the head
  logic [3:0] half_banks;

  always_comb begin
    issue_stage.kind = KIND_QP;
    if (head_release_q) begin
      issue_stage.kind = head_q.victim_dirty ? KIND_EV_DATA : KIND_EV_CLEAN;
    end
    issue_stage.half = head_release_q ? head_beat_q : head_q.qp.half;
    issue_stage.pass = head_pass_q;
    issue_stage.last = head_release_q ? head_release_last : head_qp_last;
    issue_stage.set = head_q.set;
    issue_stage.way = head_q.way;
    issue_stage.key = key_of(head_q.qp.surf, head_q.qp.tile_x, head_q.qp.tile_y);
    issue_stage.qid = head_q.qp.qid;
    issue_stage.pipe = head_q.pipe;
    issue_stage.sref = head_q.qp.sref;
    issue_stage.test = head_q.test;
  end

  always_comb begin
    half_banks = 4'b1111;
    if (!head_release_q && !FULL_RATE) begin
      half_banks = head_pass_q ? 4'b1010 : 4'b0101;
    end
    if (head_release_q && !head_q.victim_dirty) begin
      half_banks = 4'b0000;
    end
    issue_read = issue_stage.half ? {half_banks, 4'b0000} : {4'b0000, half_banks};
  end

  assign issue_go = go_q;

  // Copies of the head valid bit, one for the read address mux of each bank column, so that each mux can sit
  // beside its column. The head is valid in every cycle in which it issues and never in one in which the bypass
  // reads, and its next state is formed early. Keep stops synthesis from merging the copies.
  logic head_valid_next;

  always_comb begin
    head_valid_next = head_valid_q;
    if (bypass_second || bypass_late) begin
      head_valid_next = 1'b1;
    end else if (head_free) begin
      head_valid_next = from_read || from_input;
    end
  end

  for (genvar c = 0; c < BANK_COLUMNS; c++) begin : g_head_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_column[c] <= 1'b0;
      end else begin
        head_valid_column[c] <= head_valid_next;
      end
    end
  end

  assign issue_line = head_line;
  assign issue_pixels.coverage = head_q.qp.coverage;
  assign issue_pixels.depth = head_q.qp.depth;

  assign busy = !fifo_empty;

endmodule
