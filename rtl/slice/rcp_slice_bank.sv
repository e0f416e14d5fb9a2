// One bank of a slice: lane FIFOs, close check, merge and the bank's two macros.
module rcp_slice_bank
  import rcp_pkg::*;
#(
  parameter int SLOT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // RESPONSE LANE
  input  logic                 rsp_valid,
  input  logic                 rsp_marker,
  input  logic [63:0]          rsp_data,
  output logic                 rsp_credit,

  // MESSAGE LANE
  output logic                 msg_valid,
  output logic                 msg_marker,
  output logic [63:0]          msg_data,
  input  logic                 msg_credit,

  // TRACKER
  output logic [ROW_BITS-1:0]  lookup_row,
  output logic [HASH_BITS-1:0] lookup_hash,
  input  logic                 hit,
  input  logic [SLOT_BITS-1:0] hit_slot,
  output logic                 open_request,
  input  logic                 avail,
  output logic                 snapshot,
  input  logic                 pending_any,
  output logic                 exclude,
  output logic [SLOT_BITS-1:0] exclude_slot,
  input  logic                 close_valid,
  input  logic                 close_request,
  input  logic [ROW_BITS-1:0]  close_row,
  output logic                 close_take,
  output logic                 fill_free,
  output logic [SLOT_BITS-1:0] fill_slot,
  output logic                 merge,
  output logic [SLOT_BITS-1:0] merge_slot,
  output logic [HASH_BITS-1:0] merge_hash,

  // MEMORY BIST
  input  logic                 bist_sel,
  input  logic                 bist_ren,
  input  logic                 bist_wen,
  input  logic [ROW_BITS-1:0]  bist_addr,
  input  logic [63:0]          bist_wdata,
  input  logic                 bist_check,      // a BIST read was issued last cycle
  input  logic [63:0]          bist_expect,
  input  logic                 bist_clear,
  output logic [1:0]           bist_fail
);

  // BOUNDARY REGISTERS
  logic        in_valid;
  logic        in_marker;
  logic [63:0] in_data;
  logic        credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      in_valid  <= rsp_valid;
      credit_in <= msg_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_marker <= rsp_marker;
    in_data   <= rsp_data;
  end

  // INPUT FIFO AND HEAD REGISTER
  logic        in_fifo_empty;
  logic [64:0] in_fifo_head;
  logic        head_valid;
  logic        head_marker;
  logic [63:0] head_data;
  logic        head_free;
  logic        head_load;
  logic        head_clk;
  logic        pop;

  assign head_free = !head_valid || pop;
  assign head_load = head_free && (in_valid || !in_fifo_empty);

  rcp_slice_fifo #(
    .WIDTH (65),
    .DEPTH (LANE_DEPTH)
  ) u_in_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (in_valid),
    .push      (in_valid && !(in_fifo_empty && head_free)),
    .push_data ({in_marker, in_data}),
    .pop       (head_free && !in_fifo_empty),
    .empty     (in_fifo_empty),
    .head_data (in_fifo_head)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (in_fifo_empty)
      {head_marker, head_data} <= {in_marker, in_data};
    else
      {head_marker, head_data} <= in_fifo_head;
  end

  // A credit goes back when a beat leaves the FIFO storage for the head register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      head_valid <= !head_free || in_valid || !in_fifo_empty;
      rsp_credit <= head_load;
    end
  end

  // HEAD FIELDS
  logic [ROW_BITS-1:0] head_row;
  logic [2:0]          head_expected;
  logic [2:0]          threshold;

  assign head_row      = home_row(head_data[RSP_TXN_LSB +: 10]);
  assign head_expected = head_data[RSP_EXPECTED_LSB +: 3];
  assign lookup_row    = head_row;
  assign lookup_hash   = head_data[RSP_HASH_LSB +: HASH_BITS];

  // Fill test count + 1 >= max(expected, 1), written as count >= threshold.
  assign threshold = (head_expected == 3'd0) ? 3'd0 : head_expected - 3'd1;

  // S1 STATE USED BY S0
  logic                 s1_arrival;
  logic                 s1_close;
  logic                 s1_marker;
  logic                 s1_fill;
  logic                 s1_merge;
  logic                 s1_alloc;
  logic                 s1_single;
  logic                 s1_untracked;
  logic                 s1_cause_request;
  logic [ROW_BITS-1:0]  s1_row;
  logic [SLOT_BITS-1:0] s1_slot;
  logic [2:0]           s1_count_old;
  logic [2:0]           s1_count_new;
  logic                 duplicate;

  // S0 ISSUE
  logic [3:0] space;
  logic       can_issue;
  logic       arrival_go;
  logic       marker_go;
  logic       marker_phase;
  logic       issue;

  assign can_issue  = space != 4'd0 && !bist_sel;
  assign close_take = close_valid && can_issue;
  assign arrival_go = head_valid && !head_marker && !close_valid && can_issue;
  assign marker_go  = head_valid && head_marker && marker_phase && !pending_any && !close_valid && can_issue;
  assign snapshot   = head_valid && head_marker && !marker_phase;
  assign pop        = arrival_go || marker_go;
  assign issue      = close_take || pop;

  // The marker waits at the head from its snapshot until every snapshot close has issued.
  always_ff @(posedge clk) begin
    if (!rst_n)
      marker_phase <= 1'b0;
    else if (snapshot)
      marker_phase <= 1'b1;
    else if (marker_go)
      marker_phase <= 1'b0;
  end

  // S0 FILL TEST
  // When S1 holds the same row, both outcomes of its duplicate check are
  // prepared and the duplicate result selects one late in the cycle.
  logic [2:0] array_count;
  logic       same_row;
  logic       fill_array;
  logic       fill_if_duplicate;
  logic       fill_if_unique;
  logic       hit_if_unique;
  logic       open_array;
  logic       open_if_duplicate;
  logic       open_if_unique;
  logic       fill_now;
  logic       hit_now;
  logic       open_new;
  logic [2:0] count_now;

  assign same_row          = s1_arrival && s1_row == head_row;
  assign fill_array        = array_count >= threshold;
  assign fill_if_duplicate = s1_count_old >= threshold;
  assign fill_if_unique    = s1_count_new >= threshold;
  assign hit_if_unique     = hit && !s1_fill;
  assign open_array        = !hit && !fill_array;
  assign open_if_duplicate = !hit && !fill_if_duplicate;
  assign open_if_unique    = !hit_if_unique && !fill_if_unique;

  always_comb begin
    if (!same_row) begin
      fill_now  = fill_array;
      hit_now   = hit;
      open_new  = open_array;
      count_now = array_count;
    end else if (duplicate) begin
      fill_now  = fill_if_duplicate;
      hit_now   = hit;
      open_new  = open_if_duplicate;
      count_now = s1_count_old;
    end else begin
      fill_now  = fill_if_unique;
      hit_now   = hit_if_unique;
      open_new  = open_if_unique;
      count_now = s1_count_new;
    end
  end

  assign open_request = arrival_go && open_new;

  // S0 READ
  logic                read_enable;
  logic [ROW_BITS-1:0] read_row;

  assign read_enable = close_take || (arrival_go && hit);
  assign read_row    = close_take ? close_row : head_row;

  // The macros take the read without the BIST select, which their collars already apply. Both
  // agree with read_enable and read_row whenever the collar passes a functional read.
  logic macro_read;
  logic [ROW_BITS-1:0] macro_row;

  assign macro_read = space != 4'd0 && (close_valid || (head_valid && !head_marker && hit));
  assign macro_row  = close_valid ? close_row : head_row;

  // S1 REGISTERS
  logic        s1_clk;
  logic [9:0]  s1_txn;
  logic [5:0]  s1_responder;
  logic [2:0]  s1_state;
  logic [2:0]  s1_expected;
  logic [31:0] s1_payload;
  logic [HASH_BITS-1:0] s1_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_arrival   <= 1'b0;
      s1_close     <= 1'b0;
      s1_marker    <= 1'b0;
      s1_fill      <= 1'b0;
      s1_merge     <= 1'b0;
      s1_alloc     <= 1'b0;
      s1_single    <= 1'b0;
      s1_untracked <= 1'b0;
    end else begin
      s1_arrival   <= arrival_go;
      s1_close     <= close_take;
      s1_marker    <= marker_go;
      s1_fill      <= arrival_go && fill_now && hit_now;
      s1_merge     <= arrival_go && !fill_now && hit_now;
      s1_alloc     <= open_request && avail;
      s1_single    <= arrival_go && fill_now && !hit_now;
      s1_untracked <= open_request && !avail;
    end
  end

  always_ff @(posedge clk) begin
    s1_cause_request <= close_request;
    s1_row           <= read_row;
    s1_slot          <= hit_slot;
    s1_count_old     <= count_now;
    s1_count_new     <= fill_now ? 3'd0 : count_now + 3'd1;
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (arrival_go),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_txn       <= head_data[RSP_TXN_LSB +: 10];
    s1_responder <= head_data[RSP_RESPONDER_LSB +: 6];
    s1_state     <= head_data[RSP_STATE_LSB +: 3];
    s1_expected  <= head_expected;
    s1_payload   <= head_data[RSP_PAYLOAD_LSB +: 32];
    s1_hash      <= lookup_hash;
  end

  // S1 ENTRY AND BYPASS
  // The macro returns unknown data for a row written at the same edge as the
  // read, so the entry written at that edge is taken from the bypass register.
  // The select is decided in S0 to keep it off the read data path.
  logic [63:0]         rdata_lo;
  logic [63:0]         rdata_hi;
  logic                bypass_select;
  logic [127:0]        bypass_entry;
  logic                bypass_clk;
  logic [127:0]        entry;
  logic                reads_entry;
  logic                parity_error;
  logic [63:0]         responder_bit;

  assign entry        = bypass_select ? bypass_entry : {rdata_hi, rdata_lo};
  assign reads_entry  = s1_close || s1_fill || s1_merge;
  assign parity_error = reads_entry && entry_parity(entry[58:0]) != entry[63:59];

  assign responder_bit = 64'd1 << s1_responder;
  assign duplicate     = (s1_fill || s1_merge) && (entry[127:64] & responder_bit) != 64'd0;

  // S1 MERGE
  logic        zero_expected;
  logic        stronger;
  logic [58:0] fresh_low;
  logic [58:0] merged_low;
  logic [58:0] flagged_low;
  logic [58:0] next_low;
  logic [63:0] write_low;
  logic [63:0] write_high;
  logic        write_enable;

  assign zero_expected = s1_expected == 3'd0;
  // Equal states go to the lower responder, so the merge does not depend on arrival order.
  assign stronger      = (s1_state > entry[SLOT_STATE_LSB +: 3]) ||
                         (s1_state == entry[SLOT_STATE_LSB +: 3] && s1_responder < entry[SLOT_OWNER_LSB +: 6]);

  assign fresh_low = {zero_expected, 1'b0, s1_txn, s1_expected, 3'd1, s1_responder, s1_state, s1_payload};

  assign merged_low = {
    entry[SLOT_ERR_ZERO] || zero_expected,
    entry[SLOT_ERR_DUP],
    s1_txn,
    s1_expected,
    entry[SLOT_RECEIVED_LSB +: 3] + 3'd1,
    stronger ? s1_responder : entry[SLOT_OWNER_LSB +: 6],
    stronger ? s1_state : entry[SLOT_STATE_LSB +: 3],
    stronger ? s1_payload : entry[SLOT_PAYLOAD_LSB +: 32]
  };

  assign flagged_low = entry[58:0] | (59'd1 << SLOT_ERR_DUP);

  always_comb begin
    if (!reads_entry)
      next_low = fresh_low;
    else if (duplicate)
      next_low = flagged_low;
    else
      next_low = merged_low;
  end

  // Parity of the write data is selected among the parities of the three
  // candidates, which keeps the XOR trees off the duplicate path. Payload,
  // state and owner come either all from the arrival or all from the entry.
  localparam logic [58:0] TAKEN_FIELDS = 59'((64'd1 << SLOT_RECEIVED_LSB) - 64'd1);

  logic [4:0] fresh_parity;
  logic [4:0] flagged_parity;
  logic [4:0] merged_parity;
  logic [4:0] next_parity;

  assign fresh_parity   = entry_parity(fresh_low);
  assign flagged_parity = entry_parity(flagged_low);
  assign merged_parity  = entry_parity(merged_low & ~TAKEN_FIELDS)
                        ^ (stronger ? entry_parity(fresh_low & TAKEN_FIELDS) : entry_parity(entry[58:0] & TAKEN_FIELDS));

  always_comb begin
    if (!reads_entry)
      next_parity = fresh_parity;
    else if (duplicate)
      next_parity = flagged_parity;
    else
      next_parity = merged_parity;
  end

  // A parity error read back is written back with every parity bit inverted, so the error stays
  // visible until the message closes whatever a faulty bit reads next.
  assign write_low    = {next_parity ^ {5{parity_error}}, next_low};
  assign write_high   = reads_entry ? entry[127:64] | responder_bit : responder_bit;
  assign write_enable = s1_fill || s1_merge || s1_alloc;

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_entry <= {write_high, write_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bypass_select <= 1'b0;
    else
      bypass_select <= write_enable && s1_row == read_row;
  end

  // S1 COUNT AND TRACKER UPDATE
  rcp_slice_counts u_counts (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_row    (head_row),
    .read_count  (array_count),
    .write       (s1_arrival),
    .write_row   (s1_row),
    .write_count (duplicate ? s1_count_old : s1_count_new)
  );

  assign exclude      = s1_fill;
  assign exclude_slot = s1_slot;
  assign fill_free    = s1_fill && !duplicate;
  assign fill_slot    = s1_slot;
  assign merge        = s1_merge && !duplicate;
  assign merge_slot   = s1_slot;
  assign merge_hash   = s1_hash;

  // S1 CLOSED MESSAGE
  logic        message_write;
  logic        message_valid;
  logic [1:0]  message_kind;
  logic [1:0]  message_cause;
  logic [63:0] message;

  assign message_write = s1_close || s1_marker || s1_single || s1_untracked || s1_fill;
  assign message_valid = message_write && !(s1_fill && duplicate);

  always_comb begin
    if (s1_close) begin
      message_kind  = KIND_EARLY;
      message_cause = s1_cause_request ? CAUSE_REQUEST : CAUSE_TIMEOUT;
    end else if (s1_untracked) begin
      message_kind  = KIND_EARLY;
      message_cause = CAUSE_UNTRACKED;
    end else begin
      message_kind  = KIND_COMPLETE;
      message_cause = CAUSE_NONE;
    end
  end

  always_comb begin
    if (s1_marker)
      message = 64'd0;
    else if (s1_close)
      message = {message_kind, message_cause, parity_error, entry[58:0]};
    else if (s1_fill)
      message = {message_kind, message_cause, parity_error, merged_low};
    else
      message = {message_kind, message_cause, 1'b0, fresh_low};
  end

  // MACROS
  sram_1r1w_128x64 u_ram_lo (
    .clk        (clk),
    .ren        (macro_read),
    .raddr      (macro_row),
    .wen        (write_enable),
    .waddr      (s1_row),
    .wdata      (write_low),
    .rdata      (rdata_lo),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_1r1w_128x64 u_ram_hi (
    .clk        (clk),
    .ren        (macro_read),
    .raddr      (macro_row),
    .wen        (write_enable),
    .waddr      (s1_row),
    .wdata      (write_high),
    .rdata      (rdata_hi),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // OUTPUT FIFO AND MESSAGE REGISTER
  // Every S0 issue reserves an output entry, because the fill decision is not
  // final until S1. An arrival that ends up sending nothing gives it back.
  logic        out_fifo_empty;
  logic [64:0] out_fifo_head;
  logic [3:0]  credits;
  logic        credit_ok;
  logic        send;
  logic        release_unused;
  logic        msg_clk;

  assign credit_ok      = credits != 4'd0 || credit_in;
  assign send           = credit_ok && (!out_fifo_empty || message_valid);
  assign release_unused = s1_arrival && !message_valid;

  rcp_slice_fifo #(
    .WIDTH (65),
    .DEPTH (LANE_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (message_write),
    .push      (message_valid && !(out_fifo_empty && credit_ok)),
    .push_data ({s1_marker, message}),
    .pop       (credit_ok && !out_fifo_empty),
    .empty     (out_fifo_empty),
    .head_data (out_fifo_head)
  );

  clock_gate u_msg_gate (
    .clk         (clk),
    .enable      (credit_ok && (!out_fifo_empty || message_write)),
    .test_enable (scan_en),
    .gated_clk   (msg_clk)
  );

  always_ff @(posedge msg_clk) begin
    if (out_fifo_empty)
      {msg_marker, msg_data} <= {s1_marker, message};
    else
      {msg_marker, msg_data} <= out_fifo_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= 1'b0;
      credits   <= 4'(LANE_DEPTH);
      space     <= 4'(LANE_DEPTH);
    end else begin
      msg_valid <= send;
      credits   <= credits - 4'(send) + 4'(credit_in);
      space     <= space - 4'(issue) + 4'(release_unused) + 4'(send);
    end
  end

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear)
      bist_fail <= 2'b00;
    else if (bist_check) begin
      bist_fail[0] <= bist_fail[0] || rdata_lo != bist_expect;
      bist_fail[1] <= bist_fail[1] || rdata_hi != bist_expect;
    end
  end

endmodule
