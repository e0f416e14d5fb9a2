// Top level of the snoop-response coalescing packer with its four slices.
module rcp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [7:0]   ing_valid,
  input  logic [511:0] ing_data,
  output logic [7:0]   ing_ready,

  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  output logic         flit_valid,
  output logic [255:0] flit_data,
  input  logic         credit_valid,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail,

  // test_mode selects the test modes for the tester and for timing only, and chains 32
  // to 39 are stitched after placement, so neither has a reader in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  logic         core_rst_n;
  logic         ports_rst_n;
  logic         apb_rst_n;

  logic         cfg_valid;
  logic         cfg_credit_load;
  logic [9:0]   cfg_timeout;
  logic         cfg_timeout_en;
  logic [7:0]   cfg_link_credits;
  logic         bist_sel;
  logic         bist_wen;
  logic         bist_ren;
  logic [6:0]   bist_addr;
  logic         bist_data;
  logic         bist_bg;
  logic         bist_clear;
  logic [19:0]  bist_fail;

  logic [7:0]   lane_valid;
  logic [7:0]   lane_marker;
  logic [511:0] lane_data;
  logic [7:0]   lane_credit;
  logic [7:0]   msg_valid;
  logic [7:0]   msg_marker;
  logic [511:0] msg_data;
  logic [7:0]   msg_credit;
  logic [63:0]  request_data;
  logic         request_done;

  logic [3:0]   slice_rst_n;
  logic [9:0]   slice_cfg_timeout [4];
  logic [3:0]   slice_cfg_timeout_en;
  logic [3:0]   slice_bist_sel;
  logic [3:0]   slice_bist_wen;
  logic [3:0]   slice_bist_ren;
  logic [6:0]   slice_bist_addr [4];
  logic [3:0]   slice_bist_data;
  logic [3:0]   slice_bist_bg;
  logic [3:0]   slice_bist_clear;
  logic [1:0]   slice_rsp_credit [4];
  logic [1:0]   slice_msg_valid [4];
  logic [1:0]   slice_msg_marker [4];
  logic [127:0] slice_msg_data [4];
  logic [3:0]   slice_bist_fail [4];

  // RESETS
  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // A second synchronizer of the core reset gates only the ready and valid outputs, so that
  // the reset's fan-out to every register stays off those port paths.
  reset_sync u_rst_ports (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (ports_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // CONTROL
  rcp_ctrl u_ctrl (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .mbist_mode       (mbist_mode),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_credit_load  (cfg_credit_load),
    .cfg_timeout      (cfg_timeout),
    .cfg_timeout_en   (cfg_timeout_en),
    .cfg_link_credits (cfg_link_credits),
    .bist_sel         (bist_sel),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_bg          (bist_bg),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // INGRESS
  rcp_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ports_rst_n  (ports_rst_n),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .cfg_valid    (cfg_valid),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_ready    (ing_ready),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .lane_valid   (lane_valid),
    .lane_marker  (lane_marker),
    .lane_data    (lane_data),
    .lane_credit  (lane_credit),
    .request_data (request_data),
    .request_done (request_done)
  );

  // SLICE 0
  rcp_slice_port u_port0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_timeout          (cfg_timeout),
    .cfg_timeout_en       (cfg_timeout_en),
    .bist_sel             (bist_sel),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_bg              (bist_bg),
    .bist_clear           (bist_clear),
    .slice_rst_n          (slice_rst_n[0]),
    .slice_cfg_timeout    (slice_cfg_timeout[0]),
    .slice_cfg_timeout_en (slice_cfg_timeout_en[0]),
    .slice_bist_sel       (slice_bist_sel[0]),
    .slice_bist_wen       (slice_bist_wen[0]),
    .slice_bist_ren       (slice_bist_ren[0]),
    .slice_bist_addr      (slice_bist_addr[0]),
    .slice_bist_data      (slice_bist_data[0]),
    .slice_bist_bg        (slice_bist_bg[0]),
    .slice_bist_clear     (slice_bist_clear[0]),
    .slice_rsp_credit     (slice_rsp_credit[0]),
    .slice_msg_valid      (slice_msg_valid[0]),
    .slice_msg_marker     (slice_msg_marker[0]),
    .slice_msg_data       (slice_msg_data[0]),
    .slice_bist_fail      (slice_bist_fail[0]),
    .rsp_credit           (lane_credit[1:0]),
    .msg_valid            (msg_valid[1:0]),
    .msg_marker           (msg_marker[1:0]),
    .msg_data             (msg_data[127:0]),
    .bist_fail            (bist_fail[3:0])
  );

  rcp_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .rsp_valid      (lane_valid[1:0]),
    .rsp_marker     (lane_marker[1:0]),
    .rsp_data       (lane_data[127:0]),
    .rsp_credit     (slice_rsp_credit[0]),
    .msg_valid      (slice_msg_valid[0]),
    .msg_marker     (slice_msg_marker[0]),
    .msg_data       (slice_msg_data[0]),
    .msg_credit     (msg_credit[1:0]),
    .cfg_timeout    (slice_cfg_timeout[0]),
    .cfg_timeout_en (slice_cfg_timeout_en[0]),
    .bist_sel       (slice_bist_sel[0]),
    .bist_wen       (slice_bist_wen[0]),
    .bist_ren       (slice_bist_ren[0]),
    .bist_addr      (slice_bist_addr[0]),
    .bist_data      (slice_bist_data[0]),
    .bist_bg        (slice_bist_bg[0]),
    .bist_clear     (slice_bist_clear[0]),
    .bist_fail      (slice_bist_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  // SLICE 1
  rcp_slice_port u_port1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_timeout          (cfg_timeout),
    .cfg_timeout_en       (cfg_timeout_en),
    .bist_sel             (bist_sel),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_bg              (bist_bg),
    .bist_clear           (bist_clear),
    .slice_rst_n          (slice_rst_n[1]),
    .slice_cfg_timeout    (slice_cfg_timeout[1]),
    .slice_cfg_timeout_en (slice_cfg_timeout_en[1]),
    .slice_bist_sel       (slice_bist_sel[1]),
    .slice_bist_wen       (slice_bist_wen[1]),
    .slice_bist_ren       (slice_bist_ren[1]),
    .slice_bist_addr      (slice_bist_addr[1]),
    .slice_bist_data      (slice_bist_data[1]),
    .slice_bist_bg        (slice_bist_bg[1]),
    .slice_bist_clear     (slice_bist_clear[1]),
    .slice_rsp_credit     (slice_rsp_credit[1]),
    .slice_msg_valid      (slice_msg_valid[1]),
    .slice_msg_marker     (slice_msg_marker[1]),
    .slice_msg_data       (slice_msg_data[1]),
    .slice_bist_fail      (slice_bist_fail[1]),
    .rsp_credit           (lane_credit[3:2]),
    .msg_valid            (msg_valid[3:2]),
    .msg_marker           (msg_marker[3:2]),
    .msg_data             (msg_data[255:128]),
    .bist_fail            (bist_fail[7:4])
  );

  rcp_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .rsp_valid      (lane_valid[3:2]),
    .rsp_marker     (lane_marker[3:2]),
    .rsp_data       (lane_data[255:128]),
    .rsp_credit     (slice_rsp_credit[1]),
    .msg_valid      (slice_msg_valid[1]),
    .msg_marker     (slice_msg_marker[1]),
    .msg_data       (slice_msg_data[1]),
    .msg_credit     (msg_credit[3:2]),
    .cfg_timeout    (slice_cfg_timeout[1]),
    .cfg_timeout_en (slice_cfg_timeout_en[1]),
    .bist_sel       (slice_bist_sel[1]),
    .bist_wen       (slice_bist_wen[1]),
    .bist_ren       (slice_bist_ren[1]),
    .bist_addr      (slice_bist_addr[1]),
    .bist_data      (slice_bist_data[1]),
    .bist_bg        (slice_bist_bg[1]),
    .bist_clear     (slice_bist_clear[1]),
    .bist_fail      (slice_bist_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  // SLICE 2
  rcp_slice_port u_port2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_timeout          (cfg_timeout),
    .cfg_timeout_en       (cfg_timeout_en),
    .bist_sel             (bist_sel),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_bg              (bist_bg),
    .bist_clear           (bist_clear),
    .slice_rst_n          (slice_rst_n[2]),
    .slice_cfg_timeout    (slice_cfg_timeout[2]),
    .slice_cfg_timeout_en (slice_cfg_timeout_en[2]),
    .slice_bist_sel       (slice_bist_sel[2]),
    .slice_bist_wen       (slice_bist_wen[2]),
    .slice_bist_ren       (slice_bist_ren[2]),
    .slice_bist_addr      (slice_bist_addr[2]),
    .slice_bist_data      (slice_bist_data[2]),
    .slice_bist_bg        (slice_bist_bg[2]),
    .slice_bist_clear     (slice_bist_clear[2]),
    .slice_rsp_credit     (slice_rsp_credit[2]),
    .slice_msg_valid      (slice_msg_valid[2]),
    .slice_msg_marker     (slice_msg_marker[2]),
    .slice_msg_data       (slice_msg_data[2]),
    .slice_bist_fail      (slice_bist_fail[2]),
    .rsp_credit           (lane_credit[5:4]),
    .msg_valid            (msg_valid[5:4]),
    .msg_marker           (msg_marker[5:4]),
    .msg_data             (msg_data[383:256]),
    .bist_fail            (bist_fail[11:8])
  );

  rcp_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .rsp_valid      (lane_valid[5:4]),
    .rsp_marker     (lane_marker[5:4]),
    .rsp_data       (lane_data[383:256]),
    .rsp_credit     (slice_rsp_credit[2]),
    .msg_valid      (slice_msg_valid[2]),
    .msg_marker     (slice_msg_marker[2]),
    .msg_data       (slice_msg_data[2]),
    .msg_credit     (msg_credit[5:4]),
    .cfg_timeout    (slice_cfg_timeout[2]),
    .cfg_timeout_en (slice_cfg_timeout_en[2]),
    .bist_sel       (slice_bist_sel[2]),
    .bist_wen       (slice_bist_wen[2]),
    .bist_ren       (slice_bist_ren[2]),
    .bist_addr      (slice_bist_addr[2]),
    .bist_data      (slice_bist_data[2]),
    .bist_bg        (slice_bist_bg[2]),
    .bist_clear     (slice_bist_clear[2]),
    .bist_fail      (slice_bist_fail[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  // SLICE 3
  rcp_slice_port u_port3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_timeout          (cfg_timeout),
    .cfg_timeout_en       (cfg_timeout_en),
    .bist_sel             (bist_sel),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_bg              (bist_bg),
    .bist_clear           (bist_clear),
    .slice_rst_n          (slice_rst_n[3]),
    .slice_cfg_timeout    (slice_cfg_timeout[3]),
    .slice_cfg_timeout_en (slice_cfg_timeout_en[3]),
    .slice_bist_sel       (slice_bist_sel[3]),
    .slice_bist_wen       (slice_bist_wen[3]),
    .slice_bist_ren       (slice_bist_ren[3]),
    .slice_bist_addr      (slice_bist_addr[3]),
    .slice_bist_data      (slice_bist_data[3]),
    .slice_bist_bg        (slice_bist_bg[3]),
    .slice_bist_clear     (slice_bist_clear[3]),
    .slice_rsp_credit     (slice_rsp_credit[3]),
    .slice_msg_valid      (slice_msg_valid[3]),
    .slice_msg_marker     (slice_msg_marker[3]),
    .slice_msg_data       (slice_msg_data[3]),
    .slice_bist_fail      (slice_bist_fail[3]),
    .rsp_credit           (lane_credit[7:6]),
    .msg_valid            (msg_valid[7:6]),
    .msg_marker           (msg_marker[7:6]),
    .msg_data             (msg_data[511:384]),
    .bist_fail            (bist_fail[15:12])
  );

  rcp_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .rsp_valid      (lane_valid[7:6]),
    .rsp_marker     (lane_marker[7:6]),
    .rsp_data       (lane_data[511:384]),
    .rsp_credit     (slice_rsp_credit[3]),
    .msg_valid      (slice_msg_valid[3]),
    .msg_marker     (slice_msg_marker[3]),
    .msg_data       (slice_msg_data[3]),
    .msg_credit     (msg_credit[7:6]),
    .cfg_timeout    (slice_cfg_timeout[3]),
    .cfg_timeout_en (slice_cfg_timeout_en[3]),
    .bist_sel       (slice_bist_sel[3]),
    .bist_wen       (slice_bist_wen[3]),
    .bist_ren       (slice_bist_ren[3]),
    .bist_addr      (slice_bist_addr[3]),
    .bist_data      (slice_bist_data[3]),
    .bist_bg        (slice_bist_bg[3]),
    .bist_clear     (slice_bist_clear[3]),
    .bist_fail      (slice_bist_fail[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // PACKER
  rcp_packer u_packer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ports_rst_n      (ports_rst_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .msg_valid        (msg_valid),
    .msg_marker       (msg_marker),
    .msg_data         (msg_data),
    .msg_credit       (msg_credit),
    .request_data     (request_data),
    .request_done     (request_done),
    .cfg_credit_load  (cfg_credit_load),
    .cfg_link_credits (cfg_link_credits),
    .credit_valid     (credit_valid),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .bist_sel         (bist_sel),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_bg          (bist_bg),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[19:16])
  );

  // TOP SCAN CHAINS
  // The top chains are stitched after placement, so their ports are open here.
  assign scan_out[39:32] = 8'd0;

endmodule
