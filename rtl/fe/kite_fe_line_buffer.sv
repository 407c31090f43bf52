// Line buffer: 64 half-lines of 256 bits in four register files

module kite_fe_line_buffer
  import kite_pkg::*;
(
  input  logic              clk,

  // write port
  input  logic              write,
  input  logic [5:0]        write_address,
  input  logic [HALF_W-1:0] write_data,

  // read port, data on the cycle after the read
  input  logic              read,
  input  logic [5:0]        read_address,
  output logic [HALF_W-1:0] read_data
);

  localparam int BANKS = 4;
  localparam int BANK_W = HALF_W / BANKS;

  // bank b holds bits 64b+63:64b of every half-line
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kite_sram_64x64 u_sram (
      .clk   (clk),
      .ren   (read),
      .raddr (read_address),
      .rdata (read_data[b*BANK_W +: BANK_W]),
      .wen   (write),
      .waddr (write_address),
      .wdata (write_data[b*BANK_W +: BANK_W]),
      .wmask ({BANK_W{1'b1}})
    );
  end

endmodule
