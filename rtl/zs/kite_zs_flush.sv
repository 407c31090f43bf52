// ZS flush control

module kite_zs_flush (
  input  logic clk,
  input  logic rst_n,

  // flush handshake and status
  input  logic fl_req,
  output logic fl_ack,
  output logic fl_ready,
  output logic fl_empty,

  // slice state
  input  logic init_done,
  input  logic input_empty,
  input  logic core_empty,
  input  logic credits_home,

  // tag walk
  output logic walk_start,
  input  logic walk_done,
  output logic block
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_WALK,
    FLUSH_DRAIN,
    FLUSH_ACK
  } flush_t;

  flush_t state_q;
  flush_t state;
  logic   request_q;

  // boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= fl_req;
    end
  end

  // wait for an empty slice, walk, wait for the releases and credits
  always_comb begin
    state = state_q;
    walk_start = 1'b0;
    case (state_q)
      FLUSH_IDLE: begin
        if (request_q && init_done) begin
          state = FLUSH_WAIT;
        end
      end
      FLUSH_WAIT: begin
        if (input_empty && core_empty) begin
          state = FLUSH_WALK;
          walk_start = 1'b1;
        end
      end
      FLUSH_WALK: begin
        if (walk_done) begin
          state = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (core_empty && credits_home) begin
          state = FLUSH_ACK;
        end
      end
      FLUSH_ACK: begin
        if (!request_q) begin
          state = FLUSH_IDLE;
        end
      end
      default: begin
        state = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FLUSH_IDLE;
      fl_ack <= 1'b0;
      fl_ready <= 1'b0;
      fl_empty <= 1'b0;
    end else begin
      state_q <= state;
      fl_ack <= (state == FLUSH_ACK);
      fl_ready <= init_done;
      fl_empty <= init_done && input_empty && core_empty;
    end
  end

  assign block = (state_q == FLUSH_WALK) || (state_q == FLUSH_DRAIN);

endmodule
