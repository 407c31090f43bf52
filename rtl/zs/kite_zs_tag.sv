// ZS tag stage

module kite_zs_tag
  import kite_pkg::*;
  import kite_zs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // next quad pair
  input  logic              cand_valid,
  input  entry_t            cand_entry,
  input  logic              cand_intent,
  output logic              take,

  // walks
  output logic              init_done,
  input  logic              flush_walk_start,
  output logic              flush_walk_done,
  input  logic              block,

  // fill completion takes the write port first
  input  logic              fill_complete,
  input  logic [LINE_W-1:0] fill_complete_line,

  // latency FIFO and result state
  input  logic              fifo_empty,
  input  logic              fifo_almost_full,
  input  logic              result_credit_ok,

  // operations between RD and WB
  input  logic [2:0]        window_valid,
  input  key_t              window_key [3],
  input  logic [2:0]        window_half,
  input  logic [2:0]        window_release,
  input  logic [2:0]        window_pass,

  // bypass into RD
  output logic              bypass_bank_read,
  output logic [LINE_W-1:0] bypass_line,
  output logic              bypass_take,
  output logic              bypass_late,
  output entry_t            bypass_entry,

  // into the latency FIFO
  output logic              push,
  output logic              may_push,
  output entry_t            push_entry,

  // fill requests
  output logic              fr_valid,
  output logic              fr_fill,
  output logic [LINE_W-1:0] fr_line,
  output logic [KEY_W-1:0]  fr_key,
  output logic [KEY_W-1:0]  fr_vkey,
  output logic              fr_vdirty,
  input  logic              fr_credit,
  output logic              fr_all_home,

  output logic              busy
);

  localparam int FR_COUNT_W = $clog2(FR_CREDITS + 1);

  // tag stage register (E3)
  logic   stage_valid_q;
  logic   data_valid_q;
  entry_t stage_q;
  logic   intent_q;
  logic   stage_clk;
  logic   stage_open;
  logic   evaluate;
  logic   stall;
  logic   replay;

  assign evaluate = stage_valid_q && data_valid_q;
  assign replay = stage_valid_q && !data_valid_q;
  assign take = cand_valid && !block && (!stage_valid_q || (evaluate && !stall));

  // The gate opens on every lookup that can move on, without the stall, which depends on the tag compare
  // and would arrive too late for the gate's early clock. A stalled lookup keeps its entry through the load
  // condition below.
  assign stage_open = cand_valid && !block && (!stage_valid_q || evaluate);

  kite_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_open),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (take) begin
      stage_q <= cand_entry;
      intent_q <= cand_intent;
    end
  end

  // a stalled quad pair loses the read that followed it and reads its set again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= take || (stage_valid_q && !(evaluate && !stall));
      data_valid_q <= take || replay;
    end
  end

  // walk states
  typedef enum logic [2:0] {
    WALK_INIT,
    WALK_IDLE,
    WALK_READ,
    WALK_CHECK,
    WALK_CLEAR
  } walk_t;

  walk_t            walk_q;
  logic [SET_W-1:0] walk_set_q;
  logic [WAY_W-1:0] walk_way_q;
  logic             walk_check;
  logic             walk_write;

  assign walk_check = (walk_q == WALK_CHECK);
  assign walk_write = (walk_q == WALK_INIT) || (walk_q == WALK_CLEAR);

  // tag read port
  logic             read_enable;
  logic [SET_W-1:0] read_set;

  always_comb begin
    read_enable = 1'b0;
    read_set = cand_entry.set;
    if (walk_q == WALK_READ) begin
      read_enable = 1'b1;
      read_set = walk_set_q;
    end else if (replay) begin
      read_enable = 1'b1;
      read_set = stage_q.set;
    end else if (walk_q == WALK_IDLE) begin
      read_enable = cand_valid;
    end
  end

  // tag write port register, written at the next edge
  logic                 write_valid_q;
  logic [SET_W-1:0]     write_set_q;
  logic [TAG_ROW_W-1:0] write_mask_q;
  logic [TAG_ROW_W-1:0] write_data_q;
  logic                 write_valid;
  logic [SET_W-1:0]     write_set;
  logic [TAG_ROW_W-1:0] write_mask;
  logic [TAG_ROW_W-1:0] write_data;

  // tag banks: ways 0 and 1 in bank 0, ways 2 and 3 in bank 1
  logic [TAG_ROW_W-1:0] sram_row;

  for (genvar b = 0; b < 2; b++) begin : g_tag_bank
    kite_sram_32x46 u_tag_bank (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_set),
      .rdata (sram_row[b*TAG_BANK_W +: TAG_BANK_W]),
      .wen   (write_valid_q && (write_mask_q[b*TAG_BANK_W +: TAG_BANK_W] != '0)),
      .waddr (write_set_q),
      .wdata (write_data_q[b*TAG_BANK_W +: TAG_BANK_W]),
      .wmask (write_mask_q[b*TAG_BANK_W +: TAG_BANK_W])
    );
  end

  // forwarding of the write made at the read edge, registered with the read
  logic [TAG_ROW_W-1:0] forward_select_q;
  logic [TAG_ROW_W-1:0] forward_data_q;
  logic                 forward_clk;

  kite_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_select_q <= (write_valid_q && (write_set_q == read_set)) ? write_mask_q : '0;
    forward_data_q <= write_data_q;
  end

  // forwarding of the write made at the edge after the read, still in the write register
  // The match flag has one copy for the hit compares, one for the way state and one for the tag bits, so
  // the 80 tag-bit muxes do not load the compare path. Keep stops synthesis from merging the copies.
  localparam int PENDING_HIT = 0;
  localparam int PENDING_STATE = 1;
  localparam int PENDING_TAG = 2;

  logic                 write_commit;
  logic                 pending_next;
  logic [2:0]           pending_q;
  logic [TAG_ROW_W-1:0] pending_select;
  logic [TAG_ROW_W-1:0] early_select;
  logic [TAG_ROW_W-1:0] early_data;

  assign pending_next = write_commit && (write_set == read_set);

  for (genvar c = 0; c < 3; c++) begin : g_pending
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q[c] <= 1'b0;
      end else begin
        pending_q[c] <= pending_next;
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_pending_select
    assign pending_select[w*WAY_BITS +: TAG_W] =
      pending_q[PENDING_TAG] ? write_mask_q[w*WAY_BITS +: TAG_W] : '0;
    assign pending_select[w*WAY_BITS + TAG_W +: 3] =
      pending_q[PENDING_STATE] ? write_mask_q[w*WAY_BITS + TAG_W +: 3] : '0;
  end

  assign early_select = pending_select | forward_select_q;
  assign early_data = (pending_select & write_data_q) | (~pending_select & forward_data_q);

  // row for the way state and tags: the selects come from registers, so the bank data passes one mux
  logic [TAG_ROW_W-1:0] row;
  logic [TAG_W-1:0]     way_tag [WAYS];
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_dirty;
  logic [WAYS-1:0]      way_reserved;

  assign row = (early_select & early_data) | (~early_select & sram_row);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_tag[w] = row[w*WAY_BITS +: TAG_W];
    assign way_valid[w] = row[w*WAY_BITS + WAY_VALID];
    assign way_dirty[w] = row[w*WAY_BITS + WAY_DIRTY];
    assign way_reserved[w] = row[w*WAY_BITS + WAY_RESERVED];
  end

  // four compares
  logic [TAG_W-1:0] lookup_tag;
  logic [WAYS-1:0]  way_hit;
  logic             hit;
  logic [WAY_W-1:0] hit_way;
  logic             hit_reserved;
  logic             hit_dirty;

  assign lookup_tag = tag_of(stage_q.qp.surf, stage_q.qp.tile_x, stage_q.qp.tile_y);

  // Compare the bank row as read and each write in flight apart, then pick per way, which keeps the
  // forwarding muxes after the compare. A write that sets valid writes the way's whole tag, so the select
  // of the valid bit stands for the tag.
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    localparam int VALID = w*WAY_BITS + WAY_VALID;

    logic bank_hit;
    logic pending_hit;
    logic forward_hit;
    logic pending_way;

    assign bank_hit = sram_row[VALID] && (sram_row[w*WAY_BITS +: TAG_W] == lookup_tag);
    assign pending_hit = write_data_q[VALID] && (write_data_q[w*WAY_BITS +: TAG_W] == lookup_tag);
    assign forward_hit = forward_data_q[VALID] && (forward_data_q[w*WAY_BITS +: TAG_W] == lookup_tag);
    assign pending_way = pending_q[PENDING_HIT] && write_mask_q[VALID];

    always_comb begin
      way_hit[w] = bank_hit;
      if (pending_way) begin
        way_hit[w] = pending_hit;
      end else if (forward_select_q[VALID]) begin
        way_hit[w] = forward_hit;
      end
    end
  end

  assign hit = |way_hit;
  assign hit_way = {way_hit[2] | way_hit[3], way_hit[1] | way_hit[3]};
  assign hit_reserved = |(way_hit & way_reserved);
  assign hit_dirty = |(way_hit & way_dirty);

  // bank address for the bypass
  assign bypass_line = {stage_q.set, hit_way};

  // pseudo-LRU victim among ways that are not reserved, invalid ways first
  logic [2:0]       lru_q [SETS];
  logic [2:0]       lru;
  logic [WAY_W-1:0] victim;
  logic             all_reserved;
  logic             touch_valid_q;
  logic [SET_W-1:0] touch_set_q;
  logic [WAY_W-1:0] touch_way_q;

  // lru[0] points away from the touched pair, lru[1] or lru[2] away from the touched way
  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [WAY_W-1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // the touch of the previous lookup is written one cycle later, so it is bypassed here
  always_comb begin
    lru = lru_q[stage_q.set];
    if (touch_valid_q && (touch_set_q == stage_q.set)) begin
      lru = touch(lru_q[stage_q.set], touch_way_q);
    end
  end

  kite_zs_victim u_victim (
    .lru          (lru),
    .way_valid    (way_valid),
    .way_reserved (way_reserved),
    .victim       (victim),
    .all_reserved (all_reserved)
  );

  logic             victim_dirty;
  logic [TAG_W-1:0] victim_tag;

  assign victim_dirty = way_valid[victim] && way_dirty[victim];
  assign victim_tag = way_tag[victim];

  // conflict with an operation between RD and WB, by line key
  key_t       lookup_key;
  logic [2:0] key_conflict;

  assign lookup_key = key_of(stage_q.qp.surf, stage_q.qp.tile_x, stage_q.qp.tile_y);

  for (genvar i = 0; i < 3; i++) begin : g_window
    assign key_conflict[i] = window_valid[i] && (window_key[i] == lookup_key) &&
                             (window_release[i] || (window_half[i] == stage_q.qp.half));
  end

  // outcome of the lookup
  logic [FR_COUNT_W-1:0] fr_count;
  logic                  miss;
  logic                  set_dirty;
  logic                  needs_write;

  assign miss = !hit;
  assign set_dirty = hit && intent_q && !hit_dirty;
  assign needs_write = miss || set_dirty;
  assign stall = evaluate &&
                 (fifo_almost_full ||
                  (miss && (all_reserved || (fr_count == '0))) ||
                  (needs_write && fill_complete));

  // A read at the next edge meets the write-backs of the operations in RD and TA, and of a first pass in TB
  // (at LANES = 4 the second pass writes the other banks of the half-line one edge later). A read one edge later
  // meets only the write-backs of the operation in RD and of a first pass in TA. window_pass is 0 at LANES = 8.
  logic conflict_now;
  logic conflict_late;

  assign conflict_now = key_conflict[0] || key_conflict[1] || (key_conflict[2] && !window_pass[2]);
  assign conflict_late = key_conflict[0] || (key_conflict[1] && !window_pass[1]);

  // The banks are read for every lookup that finds the FIFO empty. The key and credit checks qualify only the RD
  // stage, which keeps the key compares off the read enables.
  logic bypass_allowed;
  logic bypass_read;
  logic bypass_late_read;

  assign bypass_bank_read = evaluate && fifo_empty;
  assign bypass_allowed = bypass_bank_read && result_credit_ok;
  assign bypass_read = bypass_allowed && !conflict_now;
  assign bypass_late_read = bypass_allowed && conflict_now && !conflict_late;
  // a hit stalls only on a full FIFO or a dirty write that meets fill completion; this form keeps
  // the miss and victim logic off the bypass
  assign bypass_take = bypass_read && hit && !hit_reserved && !fifo_almost_full && !(set_dirty && fill_complete);
  // A hit whose half-line is written back at the next edge by the operation in TB goes to the empty FIFO's head,
  // which issues its read one edge later, one edge after that write-back.
  assign bypass_late = bypass_late_read && hit && !hit_reserved && !fifo_almost_full &&
                       !(set_dirty && fill_complete);

  always_comb begin
    bypass_entry = stage_q;
    bypass_entry.way = hit_way;
  end

  // flush walk: release of a dirty way
  logic walk_dirty;
  logic walk_send;

  assign walk_dirty = way_valid[walk_way_q] && way_dirty[walk_way_q];
  assign walk_send = walk_check && walk_dirty && (fr_count != '0) && !fifo_almost_full;

  // into the latency FIFO
  logic stage_push;
  logic allocate;

  assign stage_push = evaluate && !stall && !bypass_take && !bypass_late;
  assign allocate = evaluate && !stall && miss;
  assign push = stage_push || walk_send;

  // open the FIFO input and fill request gates on every lookup and walk check, from registers
  assign may_push = evaluate || walk_check;

  always_comb begin
    push_entry = stage_q;
    push_entry.way = hit ? hit_way : victim;
    push_entry.release_pending = miss;
    push_entry.victim_dirty = miss && victim_dirty;
    push_entry.has_qp = 1'b1;
    if (walk_check) begin
      push_entry = '0;
      push_entry.set = walk_set_q;
      push_entry.way = walk_way_q;
      push_entry.release_pending = 1'b1;
      push_entry.victim_dirty = 1'b1;
    end
  end

  // tag writes: walks, then fill completion, then the lookup
  // The lookup's write is formed without the stall, which keeps the stall off the write register: only its
  // valid bit is cancelled.
  logic [WAY_BITS-1:0] new_way;
  logic                lookup_write;

  assign new_way = {1'b1, intent_q, 1'b1, lookup_tag};

  always_comb begin
    write_valid = 1'b0;
    lookup_write = 1'b0;
    write_set = stage_q.set;
    write_mask = '0;
    write_data = '0;
    if (walk_write) begin
      write_valid = 1'b1;
      write_set = walk_set_q;
      write_mask = '1;
    end else if (fill_complete) begin
      write_valid = 1'b1;
      write_set = fill_complete_line[LINE_W-1:WAY_W];
      write_mask[fill_complete_line[WAY_W-1:0]*WAY_BITS + WAY_RESERVED] = 1'b1;
    end else if (evaluate && miss) begin
      write_valid = 1'b1;
      lookup_write = 1'b1;
      // a loop over constant bases: Yosys's SystemVerilog reader drops a part-select write whose base is a variable
      for (int way = 0; way < WAYS; way++) begin
        if (victim == WAY_W'(way)) begin
          write_mask[way*WAY_BITS +: WAY_BITS] = '1;
          write_data[way*WAY_BITS +: WAY_BITS] = new_way;
        end
      end
    end else if (evaluate && set_dirty) begin
      write_valid = 1'b1;
      lookup_write = 1'b1;
      write_mask[hit_way*WAY_BITS + WAY_DIRTY] = 1'b1;
      write_data[hit_way*WAY_BITS + WAY_DIRTY] = 1'b1;
    end
  end

  // a stalled lookup cancels only its own write
  assign write_commit = write_valid && !(lookup_write && stall);

  // The write register is read only under write_valid_q and pending_q, so its gate opens on every cycle that
  // can write, from registers. A cycle that does not write loads an empty mask.
  logic write_open;
  logic write_clk;

  assign write_open = walk_write || fill_complete || evaluate;

  kite_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_open),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_commit;
    end
  end

  always_ff @(posedge write_clk) begin
    write_set_q <= write_set;
    write_mask_q <= write_mask;
    write_data_q <= write_data;
  end

  // pseudo-LRU update on every lookup that goes on, registered to keep the stall off the 96 flops
  logic [WAY_W-1:0] touched;

  assign touched = hit ? hit_way : victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid_q <= 1'b0;
    end else begin
      touch_valid_q <= evaluate && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      touch_set_q <= stage_q.set;
      touch_way_q <= touched;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        lru_q[s] <= '0;
      end
    end else if (touch_valid_q) begin
      lru_q[touch_set_q] <= touch(lru_q[touch_set_q], touch_way_q);
    end
  end

  // slice number, for the keys of the flush walk
  logic [1:0] slice_q;
  logic [1:0] lookup_slice;

  assign lookup_slice = slice_of(stage_q.qp.tile_x, stage_q.qp.tile_y);

  always_ff @(posedge clk) begin
    if (evaluate) begin
      slice_q <= lookup_slice;
    end
  end

  // walks: invalidate after reset, write back and invalidate on flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= WALK_INIT;
      walk_set_q <= '0;
      walk_way_q <= '0;
      init_done <= 1'b0;
      flush_walk_done <= 1'b0;
    end else begin
      flush_walk_done <= 1'b0;
      case (walk_q)
        WALK_INIT: begin
          walk_set_q <= walk_set_q + 1'b1;
          if (walk_set_q == SET_W'(SETS - 1)) begin
            walk_q <= WALK_IDLE;
            init_done <= 1'b1;
          end
        end
        WALK_IDLE: begin
          if (flush_walk_start) begin
            walk_q <= WALK_READ;
            walk_set_q <= '0;
          end
        end
        WALK_READ: begin
          walk_q <= WALK_CHECK;
          walk_way_q <= '0;
        end
        WALK_CHECK: begin
          if (!walk_dirty || walk_send) begin
            walk_way_q <= walk_way_q + 1'b1;
            if (walk_way_q == WAY_W'(WAYS - 1)) begin
              walk_q <= WALK_CLEAR;
            end
          end
        end
        WALK_CLEAR: begin
          walk_set_q <= walk_set_q + 1'b1;
          if (walk_set_q == SET_W'(SETS - 1)) begin
            walk_q <= WALK_IDLE;
            flush_walk_done <= 1'b1;
          end else begin
            walk_q <= WALK_READ;
          end
        end
        default: begin
          walk_q <= WALK_IDLE;
        end
      endcase
    end
  end

  // fill request register, read by the fill/evict unit only under fr_valid
  logic fr_send;
  logic fr_clk;

  assign fr_send = allocate || walk_send;

  kite_clock_gate u_fr_gate (
    .clk         (clk),
    .enable      (may_push),
    .test_enable (scan_en),
    .gated_clk   (fr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
    end else begin
      fr_valid <= fr_send;
    end
  end

  always_ff @(posedge fr_clk) begin
    if (walk_check) begin
      fr_fill <= 1'b0;
      fr_line <= {walk_set_q, walk_way_q};
      fr_key <= key_from(slice_q, walk_set_q, way_tag[walk_way_q]);
      fr_vkey <= key_from(slice_q, walk_set_q, way_tag[walk_way_q]);
      fr_vdirty <= 1'b1;
    end else begin
      fr_fill <= 1'b1;
      fr_line <= {stage_q.set, victim};
      fr_key <= lookup_key;
      fr_vkey <= key_from(lookup_slice, stage_q.set, victim_tag);
      fr_vdirty <= victim_dirty;
    end
  end

  kite_zs_credit_count #(
    .CREDITS (FR_CREDITS)
  ) u_fr_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit_in (fr_credit),
    .take      (fr_send),
    .count     (fr_count)
  );

  assign fr_all_home = (fr_count == FR_COUNT_W'(FR_CREDITS));

  assign busy = stage_valid_q;

endmodule
