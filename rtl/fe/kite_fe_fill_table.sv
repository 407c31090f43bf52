// Fill slot state

module kite_fe_fill_table
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // slot taken by a fill request
  input  logic                          take,
  input  logic [SLOT_W-1:0]             take_slot,
  input  logic [1:0]                    take_slice,
  input  logic [LINE_W-1:0]             take_line,
  input  logic [KEY_W-1:0]              take_key,

  // key checked against recorded evictions
  input  logic                          check,
  input  logic [SLOT_W-1:0]             check_slot,
  input  logic                          check_wait,
  input  logic [SLOT_W-1:0]             check_wait_slot,

  // eviction acknowledged
  input  logic                          evict_free,
  input  logic [SLOT_W-1:0]             evict_free_slot,

  // read address issued
  input  logic [SLOTS-1:0]              issue,

  // read beat written
  input  logic                          beat,
  input  logic [SLOT_W-1:0]             beat_slot,

  // release arrived
  input  logic                          release_arrived,
  input  logic [SLOT_W-1:0]             release_slot,

  // line delivered
  input  logic [SLOTS-1:0]              done,

  // state
  output logic [SLOTS-1:0]              busy,
  output logic [SLOTS-1:0]              readable,
  output logic [SLOTS-1:0]              deliverable,
  output logic [SLOTS-1:0]              second_beat,
  output logic [SLOTS-1:0][1:0]         slice,
  output logic [SLOTS-1:0][LINE_W-1:0]  line,
  output logic [SLOTS-1:0][KEY_W-1:0]   key
);

  logic [SLOTS-1:0]              checked;
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0][SLOT_W-1:0]  wait_slot;
  logic [SLOTS-1:0]              issued;
  logic [SLOTS-1:0]              data_done;
  logic [SLOTS-1:0]              released;
  logic                          write_q;
  logic [SLOT_W-1:0]             write_slot_q;
  logic [1:0]                    write_slice_q;
  logic [LINE_W-1:0]             write_line_q;
  logic [KEY_W-1:0]              write_key_q;

  // The request fields are written one cycle after the slot is taken, off the allocation path.
  // Nothing reads them that early: the key is checked from its own register first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= take_slot;
    write_slice_q <= take_slice;
    write_line_q <= take_line;
    write_key_q <= take_key;
  end

  for (genvar f = 0; f < SLOTS; f++) begin : g_slot

    // control state; a delivered slot is left with every flag clear, so taking it only sets busy
    always_ff @(posedge clk) begin
      if (!rst_n || done[f]) begin
        busy[f] <= 1'b0;
        checked[f] <= 1'b0;
        waiting[f] <= 1'b0;
        issued[f] <= 1'b0;
        second_beat[f] <= 1'b0;
        data_done[f] <= 1'b0;
        released[f] <= 1'b0;
      end else begin
        if (take && take_slot == SLOT_W'(f)) begin
          busy[f] <= 1'b1;
        end

        // read waits for an eviction of the same key
        if (check && check_slot == SLOT_W'(f)) begin
          checked[f] <= 1'b1;
          waiting[f] <= check_wait;
        end else if (evict_free && wait_slot[f] == evict_free_slot) begin
          waiting[f] <= 1'b0;
        end

        if (issue[f]) begin
          issued[f] <= 1'b1;
        end

        // count read beats
        if (beat && beat_slot == SLOT_W'(f)) begin
          second_beat[f] <= 1'b1;
          data_done[f] <= second_beat[f];
        end

        if (release_arrived && release_slot == SLOT_W'(f)) begin
          released[f] <= 1'b1;
        end
      end
    end

    // request fields
    logic              fields_clk;
    logic [1:0]        slice_q;
    logic [LINE_W-1:0] line_q;
    logic [KEY_W-1:0]  key_q;

    kite_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_q && write_slot_q == SLOT_W'(f)),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      slice_q <= write_slice_q;
      line_q <= write_line_q;
      key_q <= write_key_q;
    end

    assign slice[f] = slice_q;
    assign line[f] = line_q;
    assign key[f] = key_q;

    always_ff @(posedge clk) begin
      if (check && check_slot == SLOT_W'(f)) begin
        wait_slot[f] <= check_wait_slot;
      end
    end

    assign readable[f] = busy[f] && checked[f] && !waiting[f] && !issued[f];
    assign deliverable[f] = busy[f] && data_done[f] && released[f];
  end

endmodule
