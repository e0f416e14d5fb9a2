// Credit counter and top boundary register of one lane toward a slice bank.
module rcp_lane_sender
  import rcp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   grant,
  input  logic [1023:0] entry_data,
  input  logic          send_marker,
  input  logic [63:0]   marker_data,

  input  logic          credit_return,     // from the top input register of rsp_credit
  output logic          credit_available,

  output logic          lane_valid,
  output logic          lane_marker,
  output logic [63:0]   lane_data
);

  localparam int COUNT_BITS = $clog2(LANE_DEPTH + 1);

  logic [COUNT_BITS-1:0] credits_q;
  logic                  spend;
  logic [63:0]           selected;
  logic                  valid_q;
  logic                  marker_q;
  logic [63:0]           data_q;

  // CREDITS
  // A returned credit is spent in the cycle it arrives, to keep the loop at four cycles.
  assign credit_available = (credits_q != '0) | credit_return;
  assign spend = (|grant) | send_marker;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_q <= COUNT_BITS'(LANE_DEPTH);
    else
      credits_q <= credits_q + COUNT_BITS'(credit_return) - COUNT_BITS'(spend);
  end

  // CROSSBAR
  always_comb begin
    selected = '0;
    for (int e = 0; e < 16; e++)
      selected = selected | (entry_data[64*e +: 64] & {64{grant[e]}});
  end

  // LANE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      marker_q <= 1'b0;
    end else begin
      valid_q  <= spend;
      marker_q <= send_marker;
    end
  end

  // Markers leave only while every skid entry is empty, so no grant can meet one and an OR merges them.
  always_ff @(posedge clk)
    data_q <= selected | (marker_data & {64{send_marker}});

  assign lane_valid = valid_q;
  assign lane_marker = marker_q;
  assign lane_data = data_q;

endmodule
