// Request holding register and the barrier that puts one marker on every lane.
module rcp_request_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,            // configuration landed and not in BIST

  input  logic        accept,          // req_valid and req_ready at the port
  input  logic [63:0] req_data,
  output logic        ready,

  input  logic        skid_empty,
  input  logic [7:0]  credit_available,
  output logic [7:0]  send_marker,
  output logic [63:0] marker_data,
  output logic        barrier_next,    // ingress stays closed after this edge

  output logic [63:0] request_data,
  input  logic        request_done     // the request flit left the flit register
);

  logic        barrier_q;
  logic        in_flight_q;
  logic        in_flight_next;
  logic [7:0]  marked_q;
  logic        all_marked;
  logic        ready_q;
  logic        hold_clk;
  logic [63:0] hold_q;

  // BARRIER
  // Markers go out only once every response taken before the request has left the skid buffers.
  assign send_marker = {8{barrier_q & skid_empty}} & ~marked_q & credit_available;
  assign all_marked = &(marked_q | send_marker);
  assign barrier_next = accept | (barrier_q & ~(skid_empty & all_marked));
  assign in_flight_next = accept | (in_flight_q & ~request_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_q   <= 1'b0;
      in_flight_q <= 1'b0;
      marked_q    <= '0;
      ready_q     <= 1'b0;
    end else begin
      barrier_q   <= barrier_next;
      in_flight_q <= in_flight_next;
      if (accept)
        marked_q <= '0;
      else if (barrier_q)
        marked_q <= marked_q | send_marker;
      ready_q     <= open & ~in_flight_next;
    end
  end

  assign ready = ready_q;

  // HOLDING REGISTER
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_q <= req_data;

  assign request_data = hold_q;
  assign marker_data = {32'd0, hold_q[31:22], 22'd0};

endmodule
