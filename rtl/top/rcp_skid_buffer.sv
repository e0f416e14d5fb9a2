// Two-entry skid buffer of one ingress port in which either entry may leave first.
module rcp_skid_buffer
  import rcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         accept,        // ing_valid and ing_ready at the port
  input  logic [63:0]  in_data,
  input  logic         open_next,
  output logic         ready,

  input  logic [1:0]   grant,
  output logic [1:0]   entry_valid,   // may be offered to its lane
  output logic [1:0]   entry_held,
  output logic [1:0]   entry_write,   // written at the last edge
  output logic [5:0]   entry_lane,
  output logic [127:0] entry_data,
  output logic         empty
);

  logic [1:0] valid_q;
  logic       older_q;                // slot of the older entry when both are valid
  logic       ready_q;
  logic       target;
  logic [1:0] write;
  logic [1:0] valid_next;
  logic [1:0] slot_clk;
  logic [2:0] lane [2];
  logic       same_lane;

  // SLOT SELECTION
  // A slot granted at this edge can take the new response at the same edge.
  assign target = valid_q[0] & ~grant[0];
  assign write[0] = accept & ~target;
  assign write[1] = accept & target;
  assign valid_next = (valid_q & ~grant) | write;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      older_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      if (accept && valid_q[~target] && !grant[~target])
        older_q <= ~target;
      ready_q <= open_next & ~(&valid_next);
    end
  end

  assign ready = ready_q;
  assign empty = ~|valid_q;
  assign entry_held = valid_q;

  // The write strobes come from the ports late in the cycle, so the crossbar's order takes them
  // from a register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_write <= 2'b00;
    else
      entry_write <= write;
  end

  // STORAGE
  for (genvar s = 0; s < 2; s++) begin : slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [63:0] data_q;
    logic [2:0]  lane_q;

    always_ff @(posedge slot_clk[s]) begin
      data_q <= in_data;
      lane_q <= home_lane(in_data[9:0]);
    end

    assign lane[s] = lane_q;
    assign entry_lane[3*s +: 3] = lane_q;
    assign entry_data[64*s +: 64] = data_q;
  end

  // ORDER WITHIN ONE LANE
  // The younger entry waits while the older one goes to the same lane.
  assign same_lane = lane[0] == lane[1];
  assign entry_valid[0] = valid_q[0] & ~(valid_q[1] & older_q & same_lane);
  assign entry_valid[1] = valid_q[1] & ~(valid_q[0] & ~older_q & same_lane);

endmodule
