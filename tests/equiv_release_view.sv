// Release order of the fill/evict unit with slices that keep the link rules

// The slices are modelled as the KITE-ZC interface, sections Credits and Fill requests and releases, lets
// them behave: a transfer only with a credit, an eviction-only request always with fr_vdirty = 1, and after every
// request exactly one release, in request order, with data in two beats (ev_last on the second) exactly when the
// request's fr_vdirty is 1. The view holds each slice's sent requests in a queue of PENDING and sends the release
// of the oldest, so the rule is built in rather than assumed. A slot is freed only after the release that it
// waits for is complete, as the specification's rule R1 and the write of the eviction data need. Keys, lines
// and half-lines are zero, since the release order reads none of them. Slices 1 and 2 send and the others stay
// idle, which keeps the run short: the lists are kept per slice and two slices already meet in the arbiter.
module release_view
  import kite_pkg::*;
#(
  localparam int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int PENDING = 8,
  localparam logic [SLICES-1:0] SENDING = 4'b0110
) (
  input  logic                           clk,

  // slice behaviour
  input  logic [SLICES-1:0]              send,
  input  logic [SLICES-1:0]              send_fill,
  input  logic [SLICES-1:0]              send_dirty,
  input  logic [SLICES-1:0]              beat,

  // slots freed by later stages
  input  logic                           fill_free,
  input  logic [SLOT_W-1:0]              fill_free_slot,
  input  logic                           evict_free,
  input  logic [SLOT_W-1:0]              evict_free_slot,

  // fill/evict unit
  output logic [SLICES-1:0]              fr_credit,
  output logic [SLICES-1:0]              ev_credit,
  output logic                           take,
  output logic [1:0]                     take_slice,
  output logic                           fill_take,
  output logic [SLOT_W-1:0]              fill_slot,
  output logic                           evict_take,
  output logic [SLOT_W-1:0]              evict_slot,
  output logic                           buffer_write,
  output logic [SLOT_W:0]                buffer_address,
  output logic [HALF_W-1:0]              buffer_data,
  output logic                           fill_released,
  output logic [SLOT_W-1:0]              fill_released_slot,
  output logic                           evict_filled,
  output logic [SLOT_W-1:0]              evict_filled_slot
);

  localparam int COUNT_W = $clog2(PENDING + 1);

  // Held in reset in the first cycle only, so every run starts from the reset state. A later core reset resets the
  // slices and the fill/evict unit together and leads back to that state. Scan is off.
  logic reset_n;
  logic scan_en;

  always_ff @(posedge clk) begin
    reset_n <= 1'b1;
  end

  assign scan_en = 1'b0;

  logic [SLICES-1:0]             fr_valid;
  logic [SLICES-1:0]             fr_fill;
  logic [SLICES-1:0]             fr_vdirty;
  logic [SLICES-1:0]             ev_valid;
  logic [SLICES-1:0]             ev_dirty;
  logic [SLICES-1:0]             ev_last;
  logic [SLICES-1:0]             request_valid;
  logic [SLICES-1:0]             request_fill;
  logic [SLICES-1:0]             request_vdirty;
  logic [SLICES-1:0]             request_pop;
  logic [SLICES-1:0]             release_valid;
  logic [SLICES-1:0]             release_dirty;
  logic [SLICES-1:0]             release_last;
  logic [SLICES-1:0][HALF_W-1:0] release_data;
  logic [SLICES-1:0]             release_pop;
  logic [SLOTS-1:0]              fill_busy;
  logic [SLOTS-1:0]              evict_busy;

  // slices
  for (genvar j = 0; j < SLICES; j++) begin : g_slice
    logic [2:0]           fr_count;
    logic [2:0]           ev_count;
    logic                 request_go;
    logic                 beat_go;
    logic [COUNT_W-1:0]   pending;
    logic [PENDING-1:0]   pending_dirty;
    logic                 second_beat_q;
    logic                 release_done;

    kite_zs_credit_count #(
      .CREDITS (FR_CREDITS)
    ) u_fr_count (
      .clk       (clk),
      .rst_n     (reset_n),
      .credit_in (fr_credit[j]),
      .take      (request_go),
      .count     (fr_count)
    );

    kite_zs_credit_count #(
      .CREDITS (EV_CREDITS)
    ) u_ev_count (
      .clk       (clk),
      .rst_n     (reset_n),
      .credit_in (ev_credit[j]),
      .take      (beat_go),
      .count     (ev_count)
    );

    // a request with a credit, while the view has room to remember its release
    assign request_go = SENDING[j] && send[j] && (fr_count != '0) && (pending != COUNT_W'(PENDING));

    // a beat of the oldest request's release, with a credit; a release with data sends two
    assign beat_go = SENDING[j] && beat[j] && (ev_count != '0) && (pending != '0);
    assign release_done = beat_go && (second_beat_q || !pending_dirty[0]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending <= '0;
        second_beat_q <= 1'b0;
        fr_valid[j] <= 1'b0;
        ev_valid[j] <= 1'b0;
      end else begin
        pending <= pending + COUNT_W'(request_go) - COUNT_W'(release_done);
        if (beat_go) begin
          second_beat_q <= pending_dirty[0] && !second_beat_q;
        end
        fr_valid[j] <= request_go;
        ev_valid[j] <= beat_go;
      end
    end

    // kinds of the requests without a complete release, oldest in bit 0
    always_ff @(posedge clk) begin
      for (int k = 0; k < PENDING; k++) begin
        if (release_done) begin
          pending_dirty[k] <= (k + 1 < PENDING) ? pending_dirty[k + 1] : 1'b0;
        end
        if (request_go && COUNT_W'(k) == pending - COUNT_W'(release_done)) begin
          pending_dirty[k] <= send_fill[j] ? send_dirty[j] : 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      fr_fill[j] <= send_fill[j];
      fr_vdirty[j] <= send_fill[j] ? send_dirty[j] : 1'b1;
      ev_dirty[j] <= pending_dirty[0];
      ev_last[j] <= second_beat_q || !pending_dirty[0];
    end

    kite_fe_slice_link u_link (
      .clk            (clk),
      .rst_n          (reset_n),
      .test_enable    (scan_en),
      .fr_valid       (fr_valid[j]),
      .fr_fill        (fr_fill[j]),
      .fr_line        ('0),
      .fr_key         ('0),
      .fr_vkey        ('0),
      .fr_vdirty      (fr_vdirty[j]),
      .fr_credit      (fr_credit[j]),
      .ev_valid       (ev_valid[j]),
      .ev_dirty       (ev_dirty[j]),
      .ev_last        (ev_last[j]),
      .ev_data        ('0),
      .ev_credit      (ev_credit[j]),
      .request_valid  (request_valid[j]),
      .request_fill   (request_fill[j]),
      .request_line   (),
      .request_key    (),
      .request_vkey   (),
      .request_vdirty (request_vdirty[j]),
      .request_pop    (request_pop[j]),
      .release_valid  (release_valid[j]),
      .release_dirty  (release_dirty[j]),
      .release_last   (release_last[j]),
      .release_data   (release_data[j]),
      .release_pop    (release_pop[j]),
      .empty          ()
    );
  end

  kite_fe_allocate #(
    .SLOTS (SLOTS)
  ) u_allocate (
    .clk            (clk),
    .rst_n          (reset_n),
    .request_valid  (request_valid),
    .request_fill   (request_fill),
    .request_line   ('0),
    .request_key    ('0),
    .request_vkey   ('0),
    .request_vdirty (request_vdirty),
    .request_pop    (request_pop),
    .fill_busy      (fill_busy),
    .evict_busy     (evict_busy),
    .take           (take),
    .take_slice     (take_slice),
    .take_line      (),
    .take_key       (),
    .take_vkey      (),
    .fill_take      (fill_take),
    .fill_slot      (fill_slot),
    .evict_take     (evict_take),
    .evict_slot     (evict_slot)
  );

  kite_fe_release #(
    .SLOTS (SLOTS)
  ) u_release (
    .clk                (clk),
    .rst_n              (reset_n),
    .take               (take),
    .take_slice         (take_slice),
    .fill_take          (fill_take),
    .fill_slot          (fill_slot),
    .evict_take         (evict_take),
    .evict_slot         (evict_slot),
    .release_valid      (release_valid),
    .release_dirty      (release_dirty),
    .release_last       (release_last),
    .release_data       (release_data),
    .release_pop        (release_pop),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_data        (buffer_data),
    .test_enable        (scan_en),
    .fill_released      (fill_released),
    .fill_released_slot (fill_released_slot),
    .evict_filled       (evict_filled),
    .evict_filled_slot  (evict_filled_slot)
  );

  // slots: taken with a request, freed only once the release that they wait for is complete
  logic [SLOTS-1:0] fill_done;
  logic [SLOTS-1:0] evict_done;

  always_ff @(posedge clk) begin
    for (int f = 0; f < SLOTS; f++) begin
      if (!reset_n || (fill_free && fill_free_slot == SLOT_W'(f) && fill_done[f])) begin
        fill_busy[f] <= 1'b0;
        fill_done[f] <= 1'b0;
      end else begin
        if (fill_take && fill_slot == SLOT_W'(f)) begin
          fill_busy[f] <= 1'b1;
        end
        if (fill_released && fill_released_slot == SLOT_W'(f)) begin
          fill_done[f] <= 1'b1;
        end
      end
      if (!reset_n || (evict_free && evict_free_slot == SLOT_W'(f) && evict_done[f])) begin
        evict_busy[f] <= 1'b0;
        evict_done[f] <= 1'b0;
      end else begin
        if (evict_take && evict_slot == SLOT_W'(f)) begin
          evict_busy[f] <= 1'b1;
        end
        if (evict_filled && evict_filled_slot == SLOT_W'(f)) begin
          evict_done[f] <= 1'b1;
        end
      end
    end
  end

endmodule
