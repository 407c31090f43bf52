// Fill delivery to the slices

module kite_fe_deliver
  import kite_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // fill slots
  input  logic [SLOTS-1:0]               deliverable,
  input  logic [SLOTS-1:0][1:0]          slice,
  input  logic [SLOTS-1:0][LINE_W-1:0]   line,
  output logic [SLOTS-1:0]               done,

  // fill buffer read
  output logic                           buffer_read,
  output logic [SLOT_W:0]                buffer_address,
  input  logic [HALF_W-1:0]              buffer_data,

  // fill data links
  output logic [SLICES-1:0]              fd_valid,
  output logic [SLICES-1:0][LINE_W-1:0]  fd_line,
  output logic [SLICES-1:0]              fd_last,
  output logic [SLICES-1:0][HALF_W-1:0]  fd_data,
  input  logic [SLICES-1:0]              fd_credit,

  output logic                           idle
);

  localparam int CREDIT_W = $clog2(FD_CREDITS + 1);

  logic [SLICES-1:0]                fd_credit_q;
  logic [SLICES-1:0][CREDIT_W-1:0]  credits;
  logic [SLICES-1:0]                line_room;
  logic [SLOTS-1:0]                 candidate;
  logic [SLOTS-1:0]                 candidate_q;
  logic                             pick;
  logic [SLOTS-1:0]                 pick_onehot;
  logic [SLOT_W-1:0]                pick_slot;
  logic [SLOTS-1:0]                 slot_onehot_q;
  logic                             first_q;
  logic                             second_q;
  logic [SLOT_W-1:0]                slot_q;
  logic [1:0]                       slot_slice;
  logic                             data_valid_q;
  logic                             data_last_q;
  logic [1:0]                       data_slice_q;
  logic [LINE_W-1:0]                data_line_q;

  // A line starts only with two credits for its slice. Candidates are registered a cycle ahead of
  // the arbiter, so they leave out the line in delivery and count the charge still to come for it.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (first_q && slot_slice == 2'(s)) begin
        line_room[s] = credits[s] >= CREDIT_W'(4);
      end else begin
        line_room[s] = credits[s] >= CREDIT_W'(2);
      end
    end
    for (int f = 0; f < SLOTS; f++) begin
      candidate[f] = deliverable[f] && line_room[slice[f]] && !((first_q || second_q) && slot_onehot_q[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= candidate;
    end
  end

  // one line every two cycles, while the read port is free next cycle
  kite_fe_round_robin #(
    .N (SLOTS)
  ) u_slot_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate_q & {SLOTS{!first_q}}),
    .advance (pick),
    .found   (pick),
    .onehot  (pick_onehot),
    .index   (pick_slot)
  );

  // credits; a pick is charged when its upper beat is read, before the following pick can be made
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_credit_q <= '0;
      credits <= '0;
    end else begin
      fd_credit_q <= fd_credit;
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] + CREDIT_W'(fd_credit_q[s]) - ((first_q && slot_slice == 2'(s)) ? CREDIT_W'(2) : '0);
      end
    end
  end

  // read the upper beat, then the lower
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= pick;
      second_q <= first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      slot_q <= pick_slot;
      slot_onehot_q <= pick_onehot;
    end
  end

  // the slot's slice is looked up once the slot is registered
  assign slot_slice = slice[slot_q];

  assign buffer_read = first_q || second_q;
  assign buffer_address = {slot_q, second_q};

  // the slot is free once its lower beat is read
  assign done = slot_onehot_q & {SLOTS{second_q}};

  // read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      data_last_q <= second_q;
      data_slice_q <= slot_slice;
    end
    if (first_q) begin
      data_line_q <= line[slot_q];
    end
  end

  // boundary registers
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fd_valid[s] <= 1'b0;
      end else begin
        fd_valid[s] <= data_valid_q && data_slice_q == 2'(s);
      end
    end

    logic              link_clk;
    logic [LINE_W-1:0] line_q;
    logic              last_q;
    logic [HALF_W-1:0] data_q;

    kite_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid_q && data_slice_q == 2'(s)),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      line_q <= data_line_q;
      last_q <= data_last_q;
      data_q <= buffer_data;
    end

    assign fd_line[s] = line_q;
    assign fd_last[s] = last_q;
    assign fd_data[s] = data_q;
  end

  assign idle = !first_q && !second_q && !data_valid_q && fd_valid == '0;

endmodule
