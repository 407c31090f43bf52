// Blend unit sink and pass mask checker

module kite_tb_blend
  import kite_pkg::*;
  import kite_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  int                pipe,
  input  logic              valid,
  output logic              ready,
  input  logic [PIXELS-1:0] mask,
  input  logic [QID_W-1:0]  qid
);

  bit in_reset = 1'b1;
  int reset_edges = 0;
  bit waiting = 1'b0;
  longint shown_since = 0;
  logic [PIXELS-1:0] waiting_mask = '0;
  logic [QID_W-1:0] waiting_qid = '0;
  bit toggle = 1'b0;
  int burst = 0;

  initial begin
    ready = 1'b0;
  end

  // skip quad pairs that returned or were dropped
  function automatic void advance();
    while (oldest_open[pipe] < next_index[pipe] && finished[pipe*MAX_QUADS + oldest_open[pipe]]) begin
      oldest_open[pipe]++;
    end
  endfunction

  // match one pass mask to its quad pair
  function automatic void take();
    int index;
    int slot;
    logic [63:0] expected;
    int previous;
    int latency;
    int kind;
    advance();
    index = oldest_open[pipe] + int'((qid - oldest_open[pipe][7:0]) & 8'hFF);
    slot = pipe*MAX_QUADS + index;
    if (index >= next_index[pipe]) begin
      fail($sformatf("pipe %0d: pass mask with qid %0d at cycle %0d matches no quad pair in the block",
                     pipe, qid, cycle));
      return;
    end
    if (finished[slot]) begin
      fail($sformatf("pipe %0d: second pass mask for quad pair %0d (qid %0d) at cycle %0d", pipe, index, qid, cycle));
      return;
    end
    expected = expects[slot];
    if (mask !== expected[7:0]) begin
      fail($sformatf("pipe %0d: quad pair %0d (qid %0d) mask %02x, expected %02x, at cycle %0d",
                     pipe, index, qid, mask, expected[7:0], cycle));
    end
    previous = int'(expected[63:48]) - 1;
    if (previous >= 0 && !finished[pipe*MAX_QUADS + previous]) begin
      fail($sformatf("pipe %0d: quad pair %0d returned before %0d of the same tile, at cycle %0d",
                     pipe, index, previous, cycle));
    end
    finished[slot] = 1'b1;
    returned[pipe]++;
    note_progress();

    // misses on an idle block; latency runs from the edge that took the last R beat of the line
    if (expected[10]) begin
      if (!fill_last_cycle.exists(longint'(expected[47:14]))) begin
        fail($sformatf("pipe %0d: quad pair %0d, a miss on an idle block, found no fill of line %010x, at cycle %0d",
                       pipe, index, {expected[47:14], 6'd0}, cycle));
      end else begin
        latency = int'(shown_since - 1 - fill_last_cycle[longint'(expected[47:14])]);
        miss_count++;
        if (latency < miss_min_latency) begin
          miss_min_latency = latency;
        end
        if (latency > miss_max_latency) begin
          miss_max_latency = latency;
        end
        if (latency != MISS_LATENCY) begin
          fail($sformatf("pipe %0d: quad pair %0d, a miss on an idle block, raised its mask %0d cycles after the last R beat of its line, the specification gives %0d, at cycle %0d",
                         pipe, index, latency, MISS_LATENCY, cycle));
        end
      end
    end

    // measured windows; latency runs from the edge that took the quad pair to the edge that raised its mask
    shown_cycle[slot] = shown_since - 1;
    kind = int'(expected[9:8]);
    if (kind != 0) begin
      latency = int'(shown_since - 1 - accept_cycle[slot]);
      if (kind_count[kind] == 0 || cycle < kind_first[kind]) begin
        kind_first[kind] = cycle;
      end
      if (cycle > kind_last[kind]) begin
        kind_last[kind] = cycle;
      end
      kind_count[kind]++;
      if (latency > kind_max_latency[kind]) begin
        kind_max_latency[kind] = latency;
      end
      if (latency < kind_min_latency[kind]) begin
        kind_min_latency[kind] = latency;
      end
      if (int'(cycle - accept_cycle[slot]) > kind_max_transfer[kind]) begin
        kind_max_transfer[kind] = int'(cycle - accept_cycle[slot]);
      end
    end
    advance();
  endfunction

  always @(posedge clk or negedge clk or negedge rst_n or posedge rst_n) begin
    if (!rst_n) begin

      // drop every quad pair in flight
      if (!in_reset) begin
        for (int index = oldest_open[pipe]; index < next_index[pipe]; index++) begin
          if (!finished[pipe*MAX_QUADS + index]) begin
            finished[pipe*MAX_QUADS + index] = 1'b1;
            dropped[pipe]++;
          end
        end
        in_reset = 1'b1;
        reset_edges = 0;
      end
      ready = 1'b0;
      waiting = 1'b0;
      if (clk) begin
        reset_edges++;
        if (reset_edges > 2 && valid !== 1'b0) begin
          fail($sformatf("pipe %0d: pm valid is %b during core reset at cycle %0d", pipe, valid, cycle));
        end
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      advance();
    end else if (clk) begin

      // a waiting mask holds until it is taken
      if (waiting && (valid !== 1'b1 || mask !== waiting_mask || qid !== waiting_qid)) begin
        fail($sformatf("pipe %0d: pm valid %b mask %02x qid %0d changed before ready, was mask %02x qid %0d, at cycle %0d",
                       pipe, valid, mask, qid, waiting_mask, waiting_qid, cycle));
      end
      if (valid === 1'b1 && !waiting) begin
        shown_since = cycle;
      end
      waiting = 1'b0;
      if (valid === 1'b1 && ready) begin
        take();
      end else if (valid === 1'b1) begin
        waiting = 1'b1;
        waiting_mask = mask;
        waiting_qid = qid;
      end else if (valid !== 1'b0) begin
        fail($sformatf("pipe %0d: pm valid is %b at cycle %0d", pipe, valid, cycle));
      end
    end else begin

      // backpressure
      case (pm_mode)
        PM_RANDOM: ready = $urandom_range(99) < pm_percent;
        PM_TOGGLE: begin
          toggle = !toggle;
          ready = toggle;
        end
        PM_BURSTS: begin
          if (burst == 0) begin
            ready = !ready;
            burst = $urandom_range(40, 1);
          end else begin
            burst--;
          end
        end
        default: ready = 1'b1;
      endcase
    end
  end

endmodule
