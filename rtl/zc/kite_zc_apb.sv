// APB slave and crossing, APB side

module kite_zc_apb
  import kite_pkg::*;
(
  input  logic                         pclk,
  input  logic                         rst_n,

  // APB slave
  input  logic                         apb_psel,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // core reset state, a register in the core domain
  input  logic                         core_in_reset,

  // request to the core side, fields held while it is high
  output logic                         request,
  output logic [11:0]                  address,
  output logic                         write,
  output logic [31:0]                  wdata,

  // answer from the core side, held while acknowledge is high
  input  logic                         acknowledge,
  input  logic [31:0]                  read_data,
  input  logic                         error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t                              state;
  logic                                acknowledge_sync;
  logic                                core_down;

  // synchronize the acknowledge and the core reset state
  kite_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // the synchronizer resets to "core running", so an APB reset alone blocks no access
  kite_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_in_reset),
    .sync_out (core_down)
  );

  // transfer: request, wait for acknowledge, complete; the core in reset ends it with an error
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && core_down) begin
            state <= DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (apb_psel && !acknowledge_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (core_down) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= error;
            apb_prdata <= read_data;
          end
        end
        default: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end
      endcase
    end
  end

  // request fields, loaded as the request rises
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      address <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else if (state == IDLE && apb_psel && !core_down && !acknowledge_sync) begin
      address <= apb_paddr;
      write <= apb_pwrite;
      wdata <= apb_pwdata;
    end
  end

endmodule
