// Raster pipe driver

module kite_tb_raster
  import kite_pkg::*;
  import kite_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  int              pipe,
  output logic            valid,
  input  logic            ready,
  output logic [QP_W-1:0] qp
);

  int gap = 0;
  int kind = 0;
  int reset_edges = 0;
  bit taken = 1'b0;
  bit in_reset = 1'b1;

  initial begin
    valid = 1'b0;
    qp = '0;
  end

  // present the next released quad pair, within the qid window
  function automatic void present();
    int index;
    index = next_index[pipe];
    if (!valid && gap == 0 && index < release_count[pipe] && index < oldest_open[pipe] + QID_WINDOW) begin
      valid = 1'b1;
      qp = quads[pipe*MAX_QUADS + index];
    end
  endfunction

  always @(posedge clk or negedge clk or negedge rst_n or posedge rst_n) begin
    if (!rst_n) begin

      // drop what the reset cut off
      if (!in_reset) begin
        for (int index = next_index[pipe]; index < release_count[pipe]; index++) begin
          finished[pipe*MAX_QUADS + index] = 1'b1;
          dropped[pipe]++;
        end
        next_index[pipe] = release_count[pipe];
        in_reset = 1'b1;
        reset_edges = 0;
      end
      if (clk) begin
        reset_edges++;
        if (reset_edges > 2 && ready !== 1'b0) begin
          fail($sformatf("pipe %0d: rp ready is %b during core reset at cycle %0d", pipe, ready, cycle));
        end
      end
      valid = 1'b0;
      taken = 1'b0;
      gap = 0;
    end else if (in_reset) begin
      in_reset = 1'b0;
      present();
    end else if (clk) begin

      // sample the transfer; inputs change only on the falling edge
      if (valid && ready) begin
        kind = int'(expects[pipe*MAX_QUADS + next_index[pipe]][9:8]);
        if (kind != 0 && !kind_open[kind]) begin
          kind_open[kind] = 1'b1;
          kind_reads_start[kind] = read_requests_seen;
        end
        accept_cycle[pipe*MAX_QUADS + next_index[pipe]] = cycle;
        if (expects[pipe*MAX_QUADS + next_index[pipe]][11]) begin
          fresh_miss(longint'(expects[pipe*MAX_QUADS + next_index[pipe]][47:14]),
                     int'(expects[pipe*MAX_QUADS + next_index[pipe]][13:12]));
        end
        next_index[pipe]++;
        transfers++;
        flush_quiet = 1'b0;
        if (next_index[pipe] - oldest_open[pipe] > qid_window_max[pipe]) begin
          qid_window_max[pipe] = next_index[pipe] - oldest_open[pipe];
        end
        note_progress();
        taken = 1'b1;
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          gap = $urandom_range(gap_max, (gap_min > 0) ? gap_min : 1);
        end
      end
      // count cycles in which only the qid rule holds back a quad pair that the block would take
      if (ready && !valid && gap == 0 && next_index[pipe] < release_count[pipe]
          && next_index[pipe] >= oldest_open[pipe] + QID_WINDOW) begin
        qid_window_holds[pipe]++;
      end
      if (ready) begin
        core_ready_seen = 1'b1;
      end else if (valid) begin
        kind = int'(expects[pipe*MAX_QUADS + next_index[pipe]][9:8]);
        if (kind != 0 && kind_open[kind]) begin
          kind_stalls[kind][pipe]++;
        end
      end
    end else begin
      if (taken) begin
        valid = 1'b0;
        taken = 1'b0;
      end else if (!valid && gap > 0) begin
        gap--;
      end
      present();
    end
  end

endmodule
