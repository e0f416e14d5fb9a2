// Ingress skid buffers, lane crossbar with its arbiters, and the request unit.
module rcp_ingress
  import rcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_rst_n,   // own synchronizer, for the port gating alone
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         cfg_valid,

  input  logic [7:0]   ing_valid,
  input  logic [511:0] ing_data,
  output logic [7:0]   ing_ready,

  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  output logic [7:0]   lane_valid,
  output logic [7:0]   lane_marker,
  output logic [511:0] lane_data,
  input  logic [7:0]   lane_credit,

  output logic [63:0]  request_data,
  input  logic         request_done
);

  logic          open;
  logic          barrier_next;
  logic          open_next;
  logic [7:0]    skid_ready;
  logic [7:0]    skid_empty;
  logic [15:0]   entry_valid;
  logic [15:0]   entry_stored;
  logic [15:0]   entry_written;
  logic [15:0]   entry_oldest;
  logic [47:0]   entry_lane;
  logic [1023:0] entry_data;
  logic [15:0]   entry_grant;
  logic [15:0]   lane_request [8];
  logic [15:0]   lane_grant [8];
  logic [7:0]    credit_available;
  logic [7:0]    send_marker;
  logic [63:0]   marker_data;
  logic          request_ready;
  logic          request_accept;

  // PORT HANDSHAKES
  // Ready is cut at once by the core reset and by BIST mode, ahead of its own register.
  assign open = cfg_valid & ~mbist_mode;
  assign open_next = open & ~barrier_next;
  assign ing_ready = skid_ready & {8{ports_rst_n & ~mbist_mode}};
  assign req_ready = request_ready & ports_rst_n & ~mbist_mode;
  assign request_accept = req_valid & req_ready;

  // SKID BUFFERS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : port
    rcp_skid_buffer u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .accept      (ing_valid[p] & ing_ready[p]),
      .in_data     (ing_data[64*p +: 64]),
      .open_next   (open_next),
      .ready       (skid_ready[p]),
      .grant       (entry_grant[2*p +: 2]),
      .entry_valid (entry_valid[2*p +: 2]),
      .entry_held  (entry_stored[2*p +: 2]),
      .entry_write (entry_written[2*p +: 2]),
      .entry_lane  (entry_lane[6*p +: 6]),
      .entry_data  (entry_data[128*p +: 128]),
      .empty       (skid_empty[p])
    );
  end

  // ORDER OF ACCEPTANCE
  // Responses of one ID can arrive on different ports, so each lane takes its oldest entries first.
  rcp_entry_order u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .stored     (entry_stored),
    .written    (entry_written),
    .entry_lane (entry_lane),
    .oldest     (entry_oldest)
  );

  // REQUESTS PER LANE
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int e = 0; e < 16; e++)
        lane_request[l][e] = entry_valid[e] & entry_oldest[e] & (entry_lane[3*e +: 3] == 3'(l));
    end
  end

  always_comb begin
    entry_grant = '0;
    for (int l = 0; l < NUM_LANES; l++)
      entry_grant = entry_grant | lane_grant[l];
  end

  // LANES
  for (genvar l = 0; l < NUM_LANES; l++) begin : lane
    rcp_lane_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (lane_request[l]),
      .enable  (credit_available[l]),
      .grant   (lane_grant[l])
    );

    rcp_lane_sender u_sender (
      .clk              (clk),
      .rst_n            (rst_n),
      .grant            (lane_grant[l]),
      .entry_data       (entry_data),
      .send_marker      (send_marker[l]),
      .marker_data      (marker_data),
      .credit_return    (lane_credit[l]),
      .credit_available (credit_available[l]),
      .lane_valid       (lane_valid[l]),
      .lane_marker      (lane_marker[l]),
      .lane_data        (lane_data[64*l +: 64])
    );
  end

  // REQUEST UNIT
  rcp_request_unit u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .open             (open),
    .accept           (request_accept),
    .req_data         (req_data),
    .ready            (request_ready),
    .skid_empty       (&skid_empty),
    .credit_available (credit_available),
    .send_marker      (send_marker),
    .marker_data      (marker_data),
    .barrier_next     (barrier_next),
    .request_data     (request_data),
    .request_done     (request_done)
  );

endmodule
