// Slice partition: two banks of partial messages and the tracker they share.
module rcp_slice
  import rcp_pkg::*;
#(
  parameter int OPEN_PARTIALS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   rsp_valid,
  input  logic [1:0]   rsp_marker,
  input  logic [127:0] rsp_data,
  output logic [1:0]   rsp_credit,

  output logic [1:0]   msg_valid,
  output logic [1:0]   msg_marker,
  output logic [127:0] msg_data,
  input  logic [1:0]   msg_credit,

  input  logic [9:0]   cfg_timeout,
  input  logic         cfg_timeout_en,

  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_bg,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  // Scan chains are stitched in the layout, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int SLOT_BITS = $clog2(OPEN_PARTIALS);

  // RESET AND CONFIGURATION
  logic       rst_q;
  logic       timeout_en_q;
  logic       timeout_en_limit;
  logic       timeout_en_expired;
  logic [9:0] timeout_q;
  logic [9:0] timeout_limit;

  // The enable passes through as many registers as TIMEOUT and the tracker's expiry flags, so a
  // change of both at one edge reaches the close pick at one edge.
  always_ff @(posedge clk) begin
    rst_q              <= rst_n;
    timeout_en_q       <= cfg_timeout_en;
    timeout_en_limit   <= timeout_en_q;
    timeout_en_expired <= timeout_en_limit;
    timeout_q          <= cfg_timeout;
    timeout_limit      <= (timeout_q == 10'd0) ? 10'd0 : timeout_q - 10'd1;
  end

  // BIST COMMANDS
  logic        bist_sel_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [6:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_bg_q;
  logic        bist_clear_q;
  logic        bist_check;
  logic        bist_read_data;
  logic        bist_read_bg;
  logic        bist_read_row0;
  logic [63:0] bist_wdata;
  logic [63:0] bist_expect;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bist_sel_q   <= 1'b0;
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_check   <= 1'b0;
    end else begin
      bist_sel_q   <= bist_sel;
      bist_wen_q   <= bist_wen;
      bist_ren_q   <= bist_ren;
      bist_clear_q <= bist_clear;
      bist_check   <= bist_sel_q && bist_ren_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q    <= bist_addr;
    bist_data_q    <= bist_data;
    bist_bg_q      <= bist_bg;
    bist_read_data <= bist_data_q;
    bist_read_bg   <= bist_bg_q;
    bist_read_row0 <= bist_addr_q[0];
  end

  // The pattern depends on the row only through its lowest bit.
  assign bist_wdata  = bist_pattern(bist_bg_q, bist_data_q, bist_addr_q);
  assign bist_expect = bist_pattern(bist_read_bg, bist_read_data, {6'd0, bist_read_row0});

  // TRACKER
  logic [1:0][ROW_BITS-1:0]  lookup_row;
  logic [1:0][HASH_BITS-1:0] lookup_hash;
  logic [1:0]                hit;
  logic [1:0][SLOT_BITS-1:0] hit_slot;
  logic [1:0]                open_request;
  logic [1:0]                avail;
  logic [1:0]                snapshot;
  logic [1:0]                pending_any;
  logic [1:0]                exclude;
  logic [1:0][SLOT_BITS-1:0] exclude_slot;
  logic [1:0]                close_valid;
  logic [1:0]                close_request;
  logic [1:0][ROW_BITS-1:0]  close_row;
  logic [1:0]                close_take;
  logic [1:0]                fill_free;
  logic [1:0][SLOT_BITS-1:0] fill_slot;
  logic [1:0]                merge;
  logic [1:0][SLOT_BITS-1:0] merge_slot;
  logic [1:0][HASH_BITS-1:0] merge_hash;

  rcp_slice_tracker #(
    .SLOTS     (OPEN_PARTIALS),
    .SLOT_BITS (SLOT_BITS)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .timeout_en    (timeout_en_expired),
    .timeout_limit (timeout_limit),
    .lookup_row    (lookup_row),
    .lookup_hash   (lookup_hash),
    .hit           (hit),
    .hit_slot      (hit_slot),
    .open_request  (open_request),
    .avail         (avail),
    .snapshot      (snapshot),
    .pending_any   (pending_any),
    .exclude       (exclude),
    .exclude_slot  (exclude_slot),
    .close_valid   (close_valid),
    .close_request (close_request),
    .close_row     (close_row),
    .close_take    (close_take),
    .fill_free     (fill_free),
    .fill_slot     (fill_slot),
    .merge         (merge),
    .merge_slot    (merge_slot),
    .merge_hash    (merge_hash)
  );

  // BANKS
  rcp_slice_bank #(
    .SLOT_BITS (SLOT_BITS)
  ) u_bank0 (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid[0]),
    .rsp_marker    (rsp_marker[0]),
    .rsp_data      (rsp_data[63:0]),
    .rsp_credit    (rsp_credit[0]),
    .msg_valid     (msg_valid[0]),
    .msg_marker    (msg_marker[0]),
    .msg_data      (msg_data[63:0]),
    .msg_credit    (msg_credit[0]),
    .lookup_row    (lookup_row[0]),
    .lookup_hash   (lookup_hash[0]),
    .hit           (hit[0]),
    .hit_slot      (hit_slot[0]),
    .open_request  (open_request[0]),
    .avail         (avail[0]),
    .snapshot      (snapshot[0]),
    .pending_any   (pending_any[0]),
    .exclude       (exclude[0]),
    .exclude_slot  (exclude_slot[0]),
    .close_valid   (close_valid[0]),
    .close_request (close_request[0]),
    .close_row     (close_row[0]),
    .close_take    (close_take[0]),
    .fill_free     (fill_free[0]),
    .fill_slot     (fill_slot[0]),
    .merge         (merge[0]),
    .merge_slot    (merge_slot[0]),
    .merge_hash    (merge_hash[0]),
    .bist_sel      (bist_sel_q),
    .bist_ren      (bist_ren_q),
    .bist_wen      (bist_wen_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear_q),
    .bist_fail     (bist_fail[1:0])
  );

  rcp_slice_bank #(
    .SLOT_BITS (SLOT_BITS)
  ) u_bank1 (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid[1]),
    .rsp_marker    (rsp_marker[1]),
    .rsp_data      (rsp_data[127:64]),
    .rsp_credit    (rsp_credit[1]),
    .msg_valid     (msg_valid[1]),
    .msg_marker    (msg_marker[1]),
    .msg_data      (msg_data[127:64]),
    .msg_credit    (msg_credit[1]),
    .lookup_row    (lookup_row[1]),
    .lookup_hash   (lookup_hash[1]),
    .hit           (hit[1]),
    .hit_slot      (hit_slot[1]),
    .open_request  (open_request[1]),
    .avail         (avail[1]),
    .snapshot      (snapshot[1]),
    .pending_any   (pending_any[1]),
    .exclude       (exclude[1]),
    .exclude_slot  (exclude_slot[1]),
    .close_valid   (close_valid[1]),
    .close_request (close_request[1]),
    .close_row     (close_row[1]),
    .close_take    (close_take[1]),
    .fill_free     (fill_free[1]),
    .fill_slot     (fill_slot[1]),
    .merge         (merge[1]),
    .merge_slot    (merge_slot[1]),
    .merge_hash    (merge_hash[1]),
    .bist_sel      (bist_sel_q),
    .bist_ren      (bist_ren_q),
    .bist_wen      (bist_wen_q),
    .bist_addr     (bist_addr_q),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear_q),
    .bist_fail     (bist_fail[3:2])
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
