// Open-partial tracker shared by the two banks of a slice.
module rcp_slice_tracker
  import rcp_pkg::*;
#(
  parameter int SLOTS     = 64,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      timeout_en,
  input  logic [TIMEOUT_BITS-1:0]   timeout_limit,   // TIMEOUT minus one, at least 0

  // LOOKUP
  input  logic [1:0][ROW_BITS-1:0]  lookup_row,
  input  logic [1:0][HASH_BITS-1:0] lookup_hash,
  output logic [1:0]                hit,
  output logic [1:0][SLOT_BITS-1:0] hit_slot,

  // ALLOCATION
  input  logic [1:0]                open_request,
  output logic [1:0]                avail,

  // REQUEST SNAPSHOT
  input  logic [1:0]                snapshot,
  output logic [1:0]                pending_any,

  // EARLY CLOSE
  input  logic [1:0]                exclude,
  input  logic [1:0][SLOT_BITS-1:0] exclude_slot,
  output logic [1:0]                close_valid,
  output logic [1:0]                close_request,
  output logic [1:0][ROW_BITS-1:0]  close_row,
  input  logic [1:0]                close_take,

  // FILL
  input  logic [1:0]                fill_free,
  input  logic [1:0][SLOT_BITS-1:0] fill_slot,

  // MERGE
  input  logic [1:0]                merge,           // S1 merged a response that was no duplicate
  input  logic [1:0][SLOT_BITS-1:0] merge_slot,
  input  logic [1:0][HASH_BITS-1:0] merge_hash
);

  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] pending_q;
  logic [SLOTS-1:0] bank_q;
  logic [SLOTS-1:0] expired_q;
  logic [SLOTS-1:0] merged_q;
  logic [ROW_BITS-1:0]  row_q  [SLOTS];
  logic [HASH_BITS-1:0] hash_q [SLOTS];
  logic [HASH_BITS-1:0] latest_hash_q [SLOTS];

  logic [SLOTS-1:0]               free_slots;
  logic [SLOTS-1:0]               low_free;
  logic [SLOTS-1:0]               high_free;
  logic                           any_free;
  logic                           two_free;
  logic [SLOTS-1:0]               alloc_slots;
  logic [SLOTS-1:0]               from_bank1;
  logic [SLOTS-1:0]               freed;
  logic [SLOTS-1:0]               pending_set;
  logic [1:0][SLOTS-1:0]          close_onehot;
  logic [1:0][SLOTS-1:0]          hash_hits;
  logic [1:0][SLOTS-1:0]          merge_hits;
  logic [SLOTS-1:0]               latest_write;
  logic [HASH_BITS-1:0]           snapshot_hash;
  logic [SLOTS-1:0]               hash_match;
  logic [ROW_BITS-1:0][SLOTS-1:0] row_bits;

  // Log-depth prefix OR, so that a 64-slot pick stays within six gate levels.
  function automatic logic [SLOTS-1:0] first_from_low(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] covered;
    covered = request;
    for (int shift = 1; shift < SLOTS; shift = shift * 2)
      covered = covered | (covered << shift);
    return request & ~(covered << 1);
  endfunction

  function automatic logic [SLOTS-1:0] first_from_high(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] covered;
    covered = request;
    for (int shift = 1; shift < SLOTS; shift = shift * 2)
      covered = covered | (covered >> shift);
    return request & ~(covered >> 1);
  endfunction

  // Each index bit is one OR over the slots whose number has that bit set.
  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    logic [SLOTS-1:0]     has_bit;
    for (int i = 0; i < SLOT_BITS; i++) begin
      for (int k = 0; k < SLOTS; k++)
        has_bit[k] = k[i];
      index[i] = |(onehot & has_bit);
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_BITS-1:0] index);
    return SLOTS'(1) << index;
  endfunction

  // PER-BANK LOOKUP AND CLOSE PICK
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [SLOTS-1:0]    owned;
    logic [SLOTS-1:0]    row_hits;
    logic [SLOTS-1:0]    excluded;
    logic [SLOTS-1:0]    open_slots;
    logic [SLOTS-1:0]    request_candidates;
    logic [SLOTS-1:0]    timeout_candidates;
    logic [SLOTS-1:0]    candidates;
    logic                request_first;
    logic [SLOTS-1:0]    candidates_q;
    logic                candidates_request_q;
    logic [SLOTS-1:0]    next_pick;
    logic [SLOTS-1:0]    pick_q;
    logic                pick_request_q;
    logic [ROW_BITS-1:0] pick_row_q;

    assign owned = valid_q & (b == 1 ? bank_q : ~bank_q);

    for (genvar k = 0; k < SLOTS; k++) begin : g_compare
      assign row_hits[k]     = owned[k] && row_q[k] == lookup_row[b];
      assign hash_hits[b][k] = owned[k] && hash_match[k];
    end

    assign hit[b]      = |row_hits;
    assign hit_slot[b] = encode(row_hits);

    assign pending_any[b] = |(pending_q & owned);

    // A merge in S1 writes its hash at the edge that ends a snapshot of the same bank, so the
    // snapshot compares it on the way in.
    assign merge_hits[b] = {SLOTS{merge[b] && merge_hash[b] == snapshot_hash}} & decode(merge_slot[b]);

    // A slot that the bank's S1 is filling is skipped, because the fill may
    // still be cancelled by a duplicate.
    assign excluded = exclude[b] ? decode(exclude_slot[b]) : '0;

    // The close pick takes two registered steps, candidates and then the
    // pick, so the read address does not wait for a 64-slot priority pick.
    // Only a close or an S1 fill can release a slot of the bank. Both steps
    // leave out the slot that closes or fills in their own cycle, so a pick
    // is still valid when it is used. The current pick is left out whether it
    // closes or not, which keeps the close decision off this path.
    assign close_valid[b]   = |(pick_q & ~excluded);
    assign close_request[b] = pick_request_q;
    assign close_row[b]     = pick_row_q;
    assign close_onehot[b]  = pick_q;

    assign open_slots         = owned & ~excluded & ~pick_q;
    assign request_candidates = open_slots & pending_q;
    assign timeout_candidates = open_slots & expired_q & {SLOTS{timeout_en}};
    assign request_first      = |request_candidates;
    assign candidates         = request_first ? request_candidates : timeout_candidates;

    assign next_pick = first_from_low(candidates_q & ~excluded & ~pick_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidates_q <= '0;
        pick_q       <= '0;
      end else begin
        candidates_q <= candidates;
        pick_q       <= next_pick;
      end
    end

    always_ff @(posedge clk) begin
      candidates_request_q <= request_first;
      pick_request_q       <= candidates_request_q;
      for (int i = 0; i < ROW_BITS; i++)
        pick_row_q[i] <= |(next_pick & row_bits[i]);
    end
  end

  // SNAPSHOT COMPARE
  // A partial can hold the last responses of one use of its ID and the first of the next, whose
  // addr_hash may differ, so a slot matches a request on the hash of its first response or on that
  // of its latest merged one. The markers of both banks at one edge belong to the one request in
  // flight, so one compare of each hash serves both banks.
  assign snapshot_hash = snapshot[0] ? lookup_hash[0] : lookup_hash[1];

  for (genvar k = 0; k < SLOTS; k++) begin : g_hash_compare
    assign hash_match[k] = hash_q[k] == snapshot_hash || (merged_q[k] && latest_hash_q[k] == snapshot_hash);
  end

  assign latest_write = ({SLOTS{merge[0]}} & decode(merge_slot[0]))
                      | ({SLOTS{merge[1]}} & decode(merge_slot[1]));

  always_ff @(posedge clk) begin
    if (!rst_n)
      merged_q <= '0;
    else
      merged_q <= (merged_q & ~alloc_slots) | latest_write;
  end

  // FREE SLOT PICK
  // Bank 0 takes the lowest free slot and bank 1 the highest. With one slot
  // left, bank 1 gets it only when bank 0 does not open a partial. The open
  // requests arrive late, so each one is the last select on its path.
  assign free_slots = ~valid_q;
  assign low_free   = first_from_low(free_slots);
  assign high_free  = first_from_high(free_slots);
  assign any_free   = |free_slots;
  assign two_free   = |(free_slots & ~low_free);

  assign avail[0] = any_free;
  assign avail[1] = two_free || (any_free && !open_request[0]);

  assign alloc_slots = open_request[0]
                     ? low_free | ({SLOTS{open_request[1] && two_free}} & high_free)
                     : {SLOTS{open_request[1]}} & high_free;

  // Field source of each slot, meaningful only for a slot being allocated
  assign from_bank1 = high_free & ~(low_free & {SLOTS{open_request[0]}});

  // SLOT RELEASE
  assign freed = ({SLOTS{close_take[0]}} & close_onehot[0])
               | ({SLOTS{close_take[1]}} & close_onehot[1])
               | ({SLOTS{fill_free[0]}} & decode(fill_slot[0]))
               | ({SLOTS{fill_free[1]}} & decode(fill_slot[1]));

  assign pending_set = ({SLOTS{snapshot[0]}} & hash_hits[0])
                     | ({SLOTS{snapshot[1]}} & hash_hits[1])
                     | ({SLOTS{snapshot[0]}} & merge_hits[0])
                     | ({SLOTS{snapshot[1]}} & merge_hits[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      pending_q <= '0;
    end else begin
      valid_q   <= (valid_q & ~freed) | alloc_slots;
      pending_q <= (pending_q | pending_set) & ~freed;
    end
  end

  // SLOT FIELDS
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                    field_clk;
    logic                    age_clk;
    logic                    bank_field;
    logic [ROW_BITS-1:0]     row_field;
    logic [HASH_BITS-1:0]    hash_field;
    logic                    latest_clk;
    logic [HASH_BITS-1:0]    latest_hash_field;
    logic [TIMEOUT_BITS-1:0] age;
    logic                    expired;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (alloc_slots[k]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      bank_field <= from_bank1[k];
      row_field  <= from_bank1[k] ? lookup_row[1] : lookup_row[0];
      hash_field <= from_bank1[k] ? lookup_hash[1] : lookup_hash[0];
    end

    clock_gate u_latest_gate (
      .clk         (clk),
      .enable      (latest_write[k]),
      .test_enable (scan_en),
      .gated_clk   (latest_clk)
    );

    always_ff @(posedge latest_clk)
      latest_hash_field <= bank_field ? merge_hash[1] : merge_hash[0];

    // Age saturates at 1023, which is past every legal TIMEOUT.
    clock_gate u_age_gate (
      .clk         (clk),
      .enable      (valid_q[k] || alloc_slots[k]),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (alloc_slots[k]) begin
        age     <= '0;
        expired <= 1'b0;
      end else begin
        if (age != '1)
          age <= age + 1'b1;
        expired <= age >= timeout_limit;
      end
    end

    assign bank_q[k]    = bank_field;
    assign row_q[k]     = row_field;
    assign hash_q[k]    = hash_field;
    assign latest_hash_q[k] = latest_hash_field;
    assign expired_q[k] = expired;

    for (genvar i = 0; i < ROW_BITS; i++) begin : g_row_bit
      assign row_bits[i][k] = row_field[i];
    end
  end

endmodule
