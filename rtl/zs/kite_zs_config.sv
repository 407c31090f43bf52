// ZS test-state register copies

module kite_zs_config
  import kite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  // bits 31:28 hold no test-state field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4:0]            depth_ctrl [TEST_SETS],
  output logic [27:0]           stencil_front [TEST_SETS],
  output logic [27:0]           stencil_back [TEST_SETS]
);

  // test-state block at word address 0x80, four words per set
  localparam logic [CFG_ADDR_W-5:0] TEST_BLOCK = 6'h08;

  logic                  write_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [27:0]           wdata_q;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_we) begin
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata[27:0];
    end
  end

  // decode and write the copies
  logic       block_hit;
  logic [1:0] set_index;
  logic [1:0] word_index;

  assign block_hit = write_q && (addr_q[CFG_ADDR_W-1:4] == TEST_BLOCK);
  assign set_index = addr_q[3:2];
  assign word_index = addr_q[1:0];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TEST_SETS; t++) begin
      if (!rst_n) begin
        depth_ctrl[t] <= '0;
        stencil_front[t] <= '0;
        stencil_back[t] <= '0;
      end else if (block_hit && (set_index == 2'(t))) begin
        if (word_index == 2'd0) begin
          depth_ctrl[t] <= wdata_q[4:0];
        end
        if (word_index == 2'd1) begin
          stencil_front[t] <= wdata_q[27:0];
        end
        if (word_index == 2'd2) begin
          stencil_back[t] <= wdata_q[27:0];
        end
      end
    end
  end

endmodule
