// Flush sequencer

module kite_zc_flush
  import kite_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // FLUSH.START written
  input  logic                         start,

  // top drained: inputs closed, input buffers and crossbar empty
  input  logic                         drained,

  // slices and fill/evict unit
  output logic                         fl_req,
  input  logic [SLICES-1:0]            fl_ack,
  input  logic                         fl_idle,

  output logic                         busy,
  output logic                         done
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    REQUEST,
    RELEASE,
    WAIT_FILL_EVICT
  } state_t;

  state_t                              state;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fl_req <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= REQUEST;
            fl_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (&fl_ack) begin
            state <= RELEASE;
            fl_req <= 1'b0;
          end
        end
        RELEASE: begin
          if (fl_ack == '0) begin
            state <= WAIT_FILL_EVICT;
          end
        end
        WAIT_FILL_EVICT: begin
          if (fl_idle) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

endmodule
