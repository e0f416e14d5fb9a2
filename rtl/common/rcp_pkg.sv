// Field positions, sizes and helper functions shared by the top and the slices.
package rcp_pkg;

  // RESPONSE FIELDS
  localparam int RSP_TXN_LSB      = 0;
  localparam int RSP_RESPONDER_LSB = 10;
  localparam int RSP_STATE_LSB    = 16;
  localparam int RSP_EXPECTED_LSB = 19;
  localparam int RSP_HASH_LSB     = 22;
  localparam int RSP_PAYLOAD_LSB  = 32;

  // SLOT FIELDS
  localparam int SLOT_PAYLOAD_LSB  = 0;
  localparam int SLOT_STATE_LSB    = 32;
  localparam int SLOT_OWNER_LSB    = 35;
  localparam int SLOT_RECEIVED_LSB = 41;
  localparam int SLOT_EXPECTED_LSB = 44;
  localparam int SLOT_TXN_LSB      = 47;
  localparam int SLOT_ERR_DUP      = 57;
  localparam int SLOT_ERR_ZERO     = 58;
  localparam int SLOT_ERR_PARITY   = 59;
  localparam int SLOT_CAUSE_LSB    = 60;
  localparam int SLOT_KIND_LSB     = 62;

  localparam logic [1:0] KIND_EMPTY    = 2'd0;
  localparam logic [1:0] KIND_COMPLETE = 2'd1;
  localparam logic [1:0] KIND_EARLY    = 2'd2;
  localparam logic [1:0] KIND_REQUEST  = 2'd3;

  localparam logic [1:0] CAUSE_NONE      = 2'd0;
  localparam logic [1:0] CAUSE_TIMEOUT   = 2'd1;
  localparam logic [1:0] CAUSE_REQUEST   = 2'd2;
  localparam logic [1:0] CAUSE_UNTRACKED = 2'd3;

  // SIZES
  localparam int NUM_PORTS   = 8;
  localparam int NUM_SLICES  = 4;
  localparam int NUM_LANES   = 8;
  localparam int ROW_BITS    = 7;
  localparam int HASH_BITS   = 10;
  localparam int TIMEOUT_BITS = 10;
  localparam int CREDIT_BITS = 8;

  // Depth of every credited lane FIFO, two more than its credit loop (4 cycles)
  localparam int LANE_DEPTH  = 6;

  // Home of a transaction: row and lane (lane = {slice, bank})
  function automatic logic [6:0] home_row(input logic [9:0] txn_id);
    return txn_id[9:3];
  endfunction

  function automatic logic [2:0] home_lane(input logic [9:0] txn_id);
    logic [6:0] row;
    row = txn_id[9:3];
    return txn_id[2:0] ^ row[2:0] ^ row[5:3] ^ {2'b00, row[6]};
  endfunction

  // Parity bits of the low half of a partial entry, over bits [58:0]
  function automatic logic [4:0] entry_parity(input logic [58:0] data);
    return {^data[58:48], ^data[47:36], ^data[35:24], ^data[23:12], ^data[11:0]};
  endfunction

  // BIST data background: solid, or a checkerboard that flips on every row
  function automatic logic [63:0] bist_pattern(input logic background, input logic polarity,
                                               input logic [6:0] addr);
    logic [63:0] base;
    base = background ? {32{2'b01}} ^ {64{addr[0]}} : 64'd0;
    return base ^ {64{polarity}};
  endfunction

endpackage
