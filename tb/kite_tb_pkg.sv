// KITE-ZC testbench shared state

package kite_tb_pkg;

  import kite_pkg::*;

  // case limits, as in tests/gen_cases.py
  localparam int MAX_OPS = 4096;
  localparam int MAX_QUADS = 4096;
  localparam int MAX_LINES = 8192;
  localparam int PIPES = 4;
  localparam int KINDS = 4;

  // program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SEND = 8'h10;
  localparam logic [7:0] OP_DRAIN = 8'h12;
  localparam logic [7:0] OP_WAIT = 8'h13;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h14;
  localparam logic [7:0] OP_FLUSH = 8'h20;
  localparam logic [7:0] OP_CHECK_L2 = 8'h21;
  localparam logic [7:0] OP_FLUSH_RACE = 8'h22;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h31;
  localparam logic [7:0] OP_APB_RESET = 8'h32;
  localparam logic [7:0] OP_CORE_RESET_READ = 8'h33;
  localparam logic [7:0] OP_L2_MODE = 8'h40;
  localparam logic [7:0] OP_L2_HOLD = 8'h41;
  localparam logic [7:0] OP_L2_ERR = 8'h42;
  localparam logic [7:0] OP_CHECK_SLOTS = 8'h43;
  localparam logic [7:0] OP_CHECK_AXI_ERR = 8'h44;
  localparam logic [7:0] OP_CHECK_QID_WINDOW = 8'h45;
  localparam logic [7:0] OP_CHECK_READS = 8'h46;
  localparam logic [7:0] OP_CHECK_LATENCY = 8'h47;
  localparam logic [7:0] OP_CHECK_MASK_GAP = 8'h48;
  localparam logic [7:0] OP_PM_MODE = 8'h50;
  localparam logic [7:0] OP_RP_MODE = 8'h51;
  localparam logic [7:0] OP_REPORT = 8'h60;
  localparam logic [7:0] OP_REPORT_MISSES = 8'h61;

  // pass mask sink modes
  localparam int PM_ALWAYS = 0;
  localparam int PM_RANDOM = 1;
  localparam int PM_TOGGLE = 2;
  localparam int PM_BURSTS = 3;

  // case contents
  logic [127:0] program_ops [MAX_OPS];
  logic [QP_W-1:0] quads [PIPES*MAX_QUADS];
  // expects: [63:48] earlier quad pair of the tile plus 1, [47:14] line address bits 39:6, [13:12] slice,
  // [11] fresh miss, [10] miss on an idle block, [9:8] measured kind, [7:0] pass mask
  logic [63:0] expects [PIPES*MAX_QUADS];
  logic [575:0] line_entries [MAX_LINES];
  bit touched [longint];

  // scoreboard, indexed by pipe * MAX_QUADS + quad pair
  longint accept_cycle [PIPES*MAX_QUADS];
  // the edge that raised each pass mask on pm<i>
  longint shown_cycle [PIPES*MAX_QUADS];
  bit finished [PIPES*MAX_QUADS];
  int next_index [PIPES];
  int oldest_open [PIPES];
  int release_count [PIPES];
  int returned [PIPES];
  int dropped [PIPES];
  longint transfers = 0;

  // qid rule: a pipe sends no qid that is still in flight, so it holds a quad pair until the mask of the one
  // QID_WINDOW before it has returned
  localparam int QID_WINDOW = 255;
  int qid_window_max [PIPES];
  int qid_window_holds [PIPES];

  // measured windows, by kind
  int kind_count [KINDS];
  longint kind_first [KINDS];
  longint kind_last [KINDS];
  int kind_max_latency [KINDS];
  int kind_min_latency [KINDS];
  int kind_max_transfer [KINDS];
  bit kind_open [KINDS];
  int kind_stalls [KINDS][PIPES];
  longint kind_reads_start [KINDS];

  // misses on an idle block, measured from the edge that takes the last R beat of the line
  localparam int MISS_LATENCY = 16;
  longint fill_last_cycle [longint];
  int miss_count = 0;
  int miss_min_latency = 1 << 30;
  int miss_max_latency = 0;

  // bench modes, set by the program
  int gap_percent = 0;
  int gap_max = 0;
  int gap_min = 0;
  int pm_mode = PM_ALWAYS;
  int pm_percent = 50;
  int read_latency_min = 4;
  int read_latency_max = 40;
  int write_latency_min = 4;
  int write_latency_max = 40;
  bit interleave = 1'b1;
  int address_ready_percent = 80;
  int write_ready_percent = 80;
  int hold_reads = 0;
  int hold_writes = 0;
  int hold_timeout = 0;
  int read_error_period = 0;
  int write_error_period = 0;

  // L2 status
  int reads_open = 0;
  int writes_open = 0;
  bit write_burst_open = 1'b0;
  int max_reads_open = 0;
  int max_writes_open = 0;
  longint read_requests_seen = 0;
  longint read_requests_mark = 0;
  int refills_after_write = 0;
  bit read_error_seen = 1'b0;
  bit write_error_seen = 1'b0;

  // set when a read of FLUSH shows DONE; the L2 must see no request until the next quad pair is taken
  bit flush_quiet = 1'b0;

  // run state
  longint cycle = 0;
  longint progress_cycle = 0;
  bit core_ready_seen = 1'b0;
  int errors = 0;

  function automatic void fail(input string message);
    if (errors == 0) begin
      $display("BENCH FAIL: %s", message);
    end
    errors++;
    $error("%s", message);
  endfunction

  function automatic void note_progress();
    progress_cycle = cycle;
  endfunction

  // Fresh misses have an uncached line and a clean victim, so their fill requests need a fill slot alone.
  // Slices take free slots in round-robin order, so a slice with a fresh miss waiting is passed by about
  // 10 reads of other slices at most (the way to the fill/evict unit and the read issue order add to the
  // 3 of one turn). A slice left out for a whole burst of other slices' misses is passed by over 100.
  localparam int PASS_LIMIT = 24;
  int fresh_slice [longint];
  int fresh_waiting [SLICES];
  int passed_over [SLICES];
  int passed_over_max = 0;
  int fresh_reads = 0;

  function automatic void fresh_miss(input longint line, input int slice_index);
    if (fresh_slice.exists(line)) begin
      fail($sformatf("line %010x has two fresh misses waiting, at cycle %0d", line << 6, cycle));
      return;
    end
    fresh_slice[line] = slice_index;
    fresh_waiting[slice_index]++;
  endfunction

  function automatic void fresh_read(input longint line);
    int slice_index;
    if (!fresh_slice.exists(line)) begin
      return;
    end
    slice_index = fresh_slice[line];
    fresh_slice.delete(line);
    fresh_waiting[slice_index]--;
    fresh_reads++;
    passed_over[slice_index] = 0;
    for (int other = 0; other < SLICES; other++) begin
      if (other != slice_index && fresh_waiting[other] > 0) begin
        passed_over[other]++;
        if (passed_over[other] > passed_over_max) begin
          passed_over_max = passed_over[other];
        end
        if (passed_over[other] == PASS_LIMIT + 1) begin
          fail($sformatf("slice %0d waits for a fill slot while %0d reads of other slices pass it, at cycle %0d",
                         other, passed_over[other], cycle));
        end
      end
    end
  endfunction

  function automatic void clear_fresh();
    fresh_slice.delete();
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      fresh_waiting[slice_index] = 0;
      passed_over[slice_index] = 0;
    end
  endfunction

  // initial L2 contents, a function of the address that the model repeats
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] initial_line(input logic [39:0] address);
    logic [33:0] line;
    logic [511:0] value;
    line = address[39:6];
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = mix32(({line[27:0], word[3:0]}) ^ {26'd0, line[33:28]} ^ 32'h5BD1E995);
    end
    return value;
  endfunction

endpackage
