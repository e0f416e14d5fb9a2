// Lane queues, packer, flit buffer, link credits and the link output register.
module rcp_packer
  import rcp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ports_rst_n,   // own synchronizer, for the port gating alone
  input  logic                   scan_en,
  input  logic                   mbist_mode,

  input  logic [7:0]             msg_valid,
  input  logic [7:0]             msg_marker,
  input  logic [511:0]           msg_data,
  output logic [7:0]             msg_credit,

  input  logic [63:0]            request_data,
  output logic                   request_done,

  input  logic                   cfg_credit_load,
  input  logic [CREDIT_BITS-1:0] cfg_link_credits,
  input  logic                   credit_valid,

  output logic                   flit_valid,
  output logic [255:0]           flit_data,

  input  logic                   bist_sel,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [6:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_bg,
  input  logic                   bist_clear,
  output logic [3:0]             bist_fail
);

  logic [7:0]   head_valid;
  logic [7:0]   head_marker;
  logic [511:0] head_data;
  logic [7:0]   pop;
  logic         packed_valid;
  logic [255:0] packed_data;
  logic         packed_accept;
  logic         credit_available;
  logic         credit_spend;
  logic         bypass;
  logic         read_in_flight;
  logic [255:0] read_data;
  logic         macro_sel;
  logic         macro_wen;
  logic         macro_ren;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;

  // LANE QUEUES
  for (genvar l = 0; l < NUM_LANES; l++) begin : lane
    rcp_lane_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (msg_valid[l]),
      .in_marker   (msg_marker[l]),
      .in_data     (msg_data[64*l +: 64]),
      .pop         (pop[l]),
      .head_valid  (head_valid[l]),
      .head_marker (head_marker[l]),
      .head_data   (head_data[64*l +: 64]),
      .credit      (msg_credit[l])
    );
  end

  // PACKER
  rcp_packer_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_marker  (head_marker),
    .head_data    (head_data),
    .pop          (pop),
    .request_data (request_data),
    .request_done (request_done),
    .flit_valid   (packed_valid),
    .flit_data    (packed_data),
    .flit_accept  (packed_accept)
  );

  // FLIT BUFFER
  rcp_flit_buffer u_flit_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_mode       (mbist_mode),
    .flit_valid       (packed_valid),
    .flit_data        (packed_data),
    .flit_accept      (packed_accept),
    .credit_available (credit_available),
    .credit_spend     (credit_spend),
    .bypass           (bypass),
    .read_in_flight   (read_in_flight),
    .read_data        (read_data),
    .bist_sel         (macro_sel),
    .bist_wen         (macro_wen),
    .bist_ren         (macro_ren),
    .bist_addr        (macro_addr),
    .bist_wdata       (macro_wdata)
  );

  rcp_flit_bist u_flit_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_sel    (bist_sel),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_bg     (bist_bg),
    .bist_clear  (bist_clear),
    .macro_sel   (macro_sel),
    .macro_wen   (macro_wen),
    .macro_ren   (macro_ren),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .read_data   (read_data),
    .fail        (bist_fail)
  );

  // LINK CREDITS
  rcp_link_credit u_link_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .credit_valid (credit_valid),
    .load         (cfg_credit_load),
    .load_value   (cfg_link_credits),
    .spend        (credit_spend),
    .available    (credit_available)
  );

  // OUTPUT REGISTER
  rcp_flit_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .ports_rst_n    (ports_rst_n),
    .mbist_mode     (mbist_mode),
    .bypass         (bypass),
    .bypass_data    (packed_data),
    .read_in_flight (read_in_flight),
    .read_data      (read_data),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data)
  );

endmodule
