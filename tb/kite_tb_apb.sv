// APB master

module kite_tb_apb
  import kite_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 2000;

  int reset_edges = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // one transfer; with now set, the setup phase starts at once instead of after the next edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now,
                        output logic [31:0] read_data, output logic error, output int wait_states,
                        output bit aborted);
    read_data = '0;
    error = 1'b0;
    wait_states = 0;
    aborted = 1'b0;

    // setup phase
    if (!now) begin
      @(posedge pclk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;

    // access phase, until pready or an APB reset
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #1;
      penable = 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn || pready === 1'b1) begin
          break;
        end
        wait_states++;
        if (wait_states > WAIT_LIMIT) begin
          fail($sformatf("APB %s of %03x has no pready after %0d cycles", write ? "write" : "read", address,
                         wait_states));
          break;
        end
      end
    end
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      read_data = prdata;
      error = pslverr;
      #1;
    end
    psel = 1'b0;
    penable = 1'b0;
    note_progress();
  endtask

  // the master is reset with the APB side; pready stays low meanwhile
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel = 1'b0;
      penable = 1'b0;
      if (pclk) begin
        reset_edges++;
        if (reset_edges > 2 && (pready !== 1'b0 || pslverr !== 1'b0)) begin
          fail($sformatf("pready %b pslverr %b during APB reset, at cycle %0d", pready, pslverr, cycle));
        end
      end
    end else begin
      reset_edges = 0;
    end
  end

endmodule
