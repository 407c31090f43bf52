// Fill delivery with slices that take one line at a time

// The fill slots are the environment of kite_fe_deliver: a slot becomes deliverable with a slice and holds it until
// its lower beat is read. Each slice's fill buffer is the slice's own kite_zs_fill, behind the boundary registers of
// both sides, with its write-back free. The slices invalidate their tags in the same number of cycles after the
// common reset and no line can arrive before, so the view starts their credits in the first cycle after reset.
//
// The specification, section Credits and round trips, states that a slice has at most one line on fd at a time: a
// fill is delivered only after its release (rule R1), and the next release leaves the FIFO head only after the
// quad pair of the previous miss, which waits until its fill is written. The same section times a release: its
// first beat is launched 2 cycles after the head decision and reaches the release queue of the fill/evict unit
// 2 cycles later, and the queue's head is taken in the cycle after that. The decision comes at least a cycle after
// the fill write, so a slice's next line becomes deliverable at least 6 cycles after the slice has written both
// halves of its previous line. The first line of a slice follows a miss, which needs the slice's tags invalidated,
// so it comes at least as long after the slice starts its credits. The view lets a slice's first line become
// deliverable 6 cycles after the start and every later one NEXT_CYCLES after the previous fill write, which asks
// less than the specification gives and shortens the run.
//
// Each slot's line number is its own slot number and the half-lines are zero, since delivery reads neither. Lines
// arrive in 4 of the 32 slots, spread over the arbiter's order (0, 11, 20 and 31), which keeps the run short. The
// four slices hold at most four lines, one each, so 4 slots are enough for every combination of them.
module deliver_view
  import kite_pkg::*;
#(
  localparam int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int FIRST_CYCLES = 6,
  localparam int NEXT_CYCLES = 2
) (
  input  logic                           clk,

  // a line becomes deliverable
  input  logic                           arrive,
  input  logic [1:0]                     arrive_index,
  input  logic [1:0]                     arrive_slice,

  // slices
  input  logic [SLICES-1:0][1:0]         write_back_busy,

  // fill/evict unit and the slices' fill writes
  output logic [SLOTS-1:0]               done,
  output logic                           buffer_read,
  output logic [SLOT_W:0]                buffer_address,
  output logic [SLICES-1:0]              fd_valid,
  output logic [SLICES-1:0][LINE_W-1:0]  fd_line,
  output logic [SLICES-1:0]              fd_last,
  output logic [SLICES-1:0]              fd_credit,
  output logic [SLICES-1:0][1:0]         fill_write,
  output logic [SLICES-1:0][LINE_W-1:0]  fill_line,
  output logic                           idle
);

  localparam int QUIET_W = $clog2(FIRST_CYCLES + 1);

  // Held in reset in the first cycle only, so every run starts from the reset state. A later core reset resets the
  // slices and the fill/evict unit together and leads back to that state. Scan is off.
  logic reset_n;
  logic scan_en;

  always_ff @(posedge clk) begin
    reset_n <= 1'b1;
  end

  assign scan_en = 1'b0;

  // fill slots
  logic [SLOTS-1:0]              deliverable;
  logic [SLOTS-1:0][1:0]         slice;
  logic [SLOTS-1:0][LINE_W-1:0]  line;
  logic [SLICES-1:0]             slice_ready;
  logic                          arrive_ok;
  logic [SLOT_W-1:0]             arrive_slot;

  assign arrive_slot = {arrive_index, arrive_index, arrive_index[0]};

  assign arrive_ok = arrive && !deliverable[arrive_slot] && slice_ready[arrive_slice];

  always_ff @(posedge clk) begin
    for (int f = 0; f < SLOTS; f++) begin
      if (!reset_n || done[f]) begin
        deliverable[f] <= 1'b0;
      end else if (arrive_ok && arrive_slot == SLOT_W'(f)) begin
        deliverable[f] <= 1'b1;
      end
      if (arrive_ok && arrive_slot == SLOT_W'(f)) begin
        slice[f] <= arrive_slice;
      end
    end
  end

  for (genvar f = 0; f < SLOTS; f++) begin : g_slot
    assign line[f] = LINE_W'(f);
  end

  logic [SLICES-1:0][HALF_W-1:0] fd_data;

  kite_fe_deliver #(
    .SLOTS (SLOTS)
  ) u_deliver (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .deliverable    (deliverable),
    .slice          (slice),
    .line           (line),
    .done           (done),
    .buffer_read    (buffer_read),
    .buffer_address (buffer_address),
    .buffer_data    ('0),
    .fd_valid       (fd_valid),
    .fd_line        (fd_line),
    .fd_last        (fd_last),
    .fd_data        (fd_data),
    .fd_credit      (fd_credit),
    .idle           (idle)
  );

  // slices: one line open from the moment it becomes deliverable until its lower half is written, and the cycles
  // counted from the start or from the last fill write
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic               fill_done;
    logic               line_open_q;
    logic               written_q;
    logic [QUIET_W-1:0] quiet_q;

    kite_zs_fill u_fill (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .fd_valid           (fd_valid[s]),
      .fd_line            (fd_line[s]),
      .fd_last            (fd_last[s]),
      .fd_data            (fd_data[s]),
      .fd_credit          (fd_credit[s]),
      .start              (1'b1),
      .fill_sent          (1'b0),
      .write_back_busy    (write_back_busy[s]),
      .fill_write         (fill_write[s]),
      .fill_line          (fill_line[s]),
      .fill_data          (),
      .fill_done          (fill_done),
      .fill_complete      (),
      .fill_complete_line (),
      .busy               ()
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        line_open_q <= 1'b0;
        written_q <= 1'b0;
        quiet_q <= '0;
      end else begin
        if (arrive_ok && arrive_slice == 2'(s)) begin
          line_open_q <= 1'b1;
        end else if (fill_done) begin
          line_open_q <= 1'b0;
        end
        if (fill_done) begin
          written_q <= 1'b1;
          quiet_q <= '0;
        end else if (quiet_q != QUIET_W'(FIRST_CYCLES)) begin
          quiet_q <= quiet_q + 1'b1;
        end
      end
    end

    assign slice_ready[s] = !line_open_q && (quiet_q >= (written_q ? QUIET_W'(NEXT_CYCLES) : QUIET_W'(FIRST_CYCLES)));
  end

endmodule
