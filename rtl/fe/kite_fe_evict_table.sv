// Eviction slot state

module kite_fe_evict_table
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // eviction recorded
  input  logic                         take,
  input  logic [SLOT_W-1:0]            take_slot,
  input  logic [KEY_W-1:0]             take_key,

  // victim data in the eviction buffer
  input  logic                         filled,
  input  logic [SLOT_W-1:0]            filled_slot,

  // write address issued
  input  logic [SLOTS-1:0]             issue,

  // write response received
  input  logic                         free,
  input  logic [SLOT_W-1:0]            free_slot,

  // state
  output logic [SLOTS-1:0]             busy,
  output logic [SLOTS-1:0]             recorded,
  output logic [SLOTS-1:0]             writable,
  output logic [SLOTS-1:0][KEY_W-1:0]  key
);

  logic [SLOTS-1:0] has_data;
  logic [SLOTS-1:0] issued;
  logic             write_q;
  logic [SLOT_W-1:0] write_slot_q;
  logic [KEY_W-1:0] write_key_q;

  // The victim key is written one cycle after the slot is taken, off the allocation path. Only then
  // does the eviction count as recorded: a fill compared against the old key in between would wait
  // for an unrelated write. A fill of the same key is compared no earlier than two cycles after the
  // take, so it always sees the record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= take_slot;
    write_key_q <= take_key;
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot

    // control state; a freed slot is left with every flag clear, so taking it only sets busy
    always_ff @(posedge clk) begin
      if (!rst_n || (free && free_slot == SLOT_W'(e))) begin
        busy[e] <= 1'b0;
        recorded[e] <= 1'b0;
        has_data[e] <= 1'b0;
        issued[e] <= 1'b0;
      end else begin
        if (take && take_slot == SLOT_W'(e)) begin
          busy[e] <= 1'b1;
        end
        if (write_q && write_slot_q == SLOT_W'(e)) begin
          recorded[e] <= 1'b1;
        end
        if (filled && filled_slot == SLOT_W'(e)) begin
          has_data[e] <= 1'b1;
        end
        if (issue[e]) begin
          issued[e] <= 1'b1;
        end
      end
    end

    // victim key
    logic             key_clk;
    logic [KEY_W-1:0] key_q;

    kite_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_q && write_slot_q == SLOT_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= write_key_q;
    end

    assign key[e] = key_q;

    assign writable[e] = busy[e] && has_data[e] && !issued[e];
  end

endmodule
