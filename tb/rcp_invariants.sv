// Internal invariants of the RTL, bound into its modules by the invariant check.
`timescale 1ns/1ps

// LANE QUEUE
// Six entries, so the read pointer never takes the values 6 and 7.
module rcp_lane_queue_invariants
  import rcp_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [$clog2(LANE_DEPTH)-1:0] read_pointer
);

  // A two-state run starts from random values, so nothing is judged before the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  read_pointer_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_pointer < LANE_DEPTH)
  else
    $error("lane queue read pointer %0d past entry %0d", $sampled(read_pointer), LANE_DEPTH - 1);

endmodule

// SLICE BANK
// A head that issues while S1 holds a duplicate of its row must hit in the tracker.
module rcp_slice_bank_invariants (
  input logic clk,
  input logic rst_n,
  input logic arrival_go,
  input logic same_row,
  input logic duplicate,
  input logic hit
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  head_hits_behind_duplicate: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    arrival_go && same_row && duplicate |-> hit)
  else
    $error("slice bank head missed in the tracker while S1 holds a duplicate of its row");

endmodule

// BINDS
bind rcp_lane_queue rcp_lane_queue_invariants u_invariants (
  .clk          (clk),
  .rst_n        (rst_n),
  .read_pointer (read_pointer_q)
);

bind rcp_slice_bank rcp_slice_bank_invariants u_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .arrival_go (arrival_go),
  .same_row   (same_row),
  .duplicate  (duplicate),
  .hit        (hit)
);
