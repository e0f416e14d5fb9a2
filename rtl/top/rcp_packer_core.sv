// Packs up to four lane heads into one flit a cycle, or the request flit once every head is a marker.
module rcp_packer_core
  import rcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_marker,
  input  logic [511:0] head_data,
  output logic [7:0]   pop,

  input  logic [63:0]  request_data,
  output logic         request_done,

  output logic         flit_valid,
  output logic [255:0] flit_data,
  input  logic         flit_accept     // the flit register empties at this edge
);

  logic [7:0]   message;
  logic         all_markers;
  logic         free;
  logic [2:0]   pointer_q;
  logic [2:0]   rank [8];
  logic [2:0]   ahead [8];             // messages before this lane in round-robin order
  logic [7:0]   slot_lane [4];
  logic [7:0]   taken;
  logic [7:0]   fifth;
  logic [2:0]   fifth_lane;
  logic [255:0] slots;
  logic [63:0]  request_copy_q;
  logic         flit_valid_q;
  logic         flit_request_q;
  logic         flit_clk;
  logic [255:0] flit_data_q;
  logic         request_done_q;

  assign message = head_valid & ~head_marker;
  assign all_markers = &(head_valid & head_marker);
  assign free = ~flit_valid_q | flit_accept;

  // SLOT ASSIGNMENT
  // Each lane counts the messages ahead of it from the pointer, so no rotation sits on the data path.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++)
      rank[l] = 3'(l) - pointer_q;

    for (int l = 0; l < NUM_LANES; l++) begin
      ahead[l] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        if (rank[j] < rank[l])
          ahead[l] = ahead[l] + 3'(message[j]);
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < NUM_LANES; l++)
        slot_lane[k][l] = message[l] & (ahead[l] == 3'(k));
    end

    for (int l = 0; l < NUM_LANES; l++) begin
      taken[l] = message[l] & (ahead[l] < 3'd4);
      fifth[l] = message[l] & (ahead[l] == 3'd4);
    end
  end

  always_comb begin
    slots = '0;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < NUM_LANES; l++)
        slots[64*k +: 64] = slots[64*k +: 64] | (head_data[64*l +: 64] & {64{slot_lane[k][l]}});
    end
  end

  assign pop = {8{free}} & (taken | {8{all_markers}});

  // POINTER
  // The first lane left waiting leads the next cycle.
  always_comb begin
    fifth_lane = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (fifth[l])
        fifth_lane = 3'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer_q <= '0;
    else if (free && |fifth)
      pointer_q <= fifth_lane;
  end

  // FLIT REGISTER
  always_ff @(posedge clk)
    request_copy_q <= request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_q   <= 1'b0;
      flit_request_q <= 1'b0;
      request_done_q <= 1'b0;
    end else begin
      if (free) begin
        flit_valid_q   <= (|message) | all_markers;
        flit_request_q <= all_markers;
      end
      request_done_q <= flit_valid_q & flit_request_q & flit_accept;
    end
  end

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (free),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (all_markers)
      flit_data_q <= {128'd0, request_copy_q, KIND_REQUEST, 62'd0};
    else
      flit_data_q <= slots;
  end

  assign flit_valid = flit_valid_q;
  assign flit_data = flit_data_q;
  assign request_done = request_done_q;

endmodule
