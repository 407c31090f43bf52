// Flop FIFO with its head in the first entry

module kite_fe_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_W-1:0]        count;
  logic [COUNT_W-1:0]        kept;

  // entries that stay after a pop; a push lands right behind them
  assign kept = count - COUNT_W'(pop);

  // On a pop every entry moves one place towards the head, so the head is always a register.
  // One clock gate per entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             load_push;
    logic             shift;
    logic [WIDTH-1:0] next_value;
    logic [WIDTH-1:0] stored;

    assign load_push = push && kept == COUNT_W'(i);

    if (i < DEPTH - 1) begin : g_shift
      assign shift = pop && count > COUNT_W'(i + 1);
      assign next_value = load_push ? push_data : entry[i+1];
    end else begin : g_last
      assign shift = 1'b0;
      assign next_value = push_data;
    end

    kite_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_push || shift),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= next_value;
    end

    assign entry[i] = stored;
  end

  // the sender's credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'(push);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[0];
  assign full = count == COUNT_W'(DEPTH);

endmodule
