// Eviction slot arbiter as the write channels use it

// The write issue grants one writable eviction slot a cycle and starts its AW, and which writable slot goes first
// changes only the order of writes. The KITE-ZC interface, section Ordering, leaves the order of writes of
// different keys free, and by the specification's rule R3 two evictions of one key are never outstanding together,
// so every writable slot holds a different key. The view therefore shows the cycles in which a slot is granted
// and whether each grant is exactly one requesting slot with its own index, and not which slot it is. Requests are
// free in every cycle, as writable slots and the room of the address path let them change.
module arbiter_view
  import kite_pkg::*;
#(
  localparam int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic             clk,
  input  logic [SLOTS-1:0] request,
  output logic             found,
  output logic             grant_valid
);

  // held in reset in the first cycle only, so every run starts from the reset state
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= 1'b1;
  end

  logic [SLOTS-1:0]  onehot;
  logic [SLOT_W-1:0] index;

  kite_fe_round_robin #(
    .N (SLOTS)
  ) u_slot_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (request),
    .advance (found),
    .found   (found),
    .onehot  (onehot),
    .index   (index)
  );

  // one slot, a requesting one, named by the index that the address path reads
  assign grant_valid = !found || (onehot != '0 && (onehot & (onehot - 1'b1)) == '0 && (onehot & ~request) == '0
                                   && onehot[index]);

endmodule
