// Control block: APB registers, their crossings into the core and the memory BIST controller.
module rcp_ctrl (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mbist_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,          // no clock gate in this block
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_valid,
  output logic        cfg_credit_load,
  output logic [9:0]  cfg_timeout,
  output logic        cfg_timeout_en,
  output logic [7:0]  cfg_link_credits,

  // BIST COMMANDS
  output logic        bist_sel,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_bg,
  output logic        bist_clear,
  input  logic [19:0] bist_fail,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // REGISTERS
  logic        timeout_en;
  logic [9:0]  timeout;
  logic [7:0]  link_credits;
  logic        cfg_write;
  logic        cfg_done;
  logic        core_ready;
  logic        start_write;
  logic        status_busy;
  logic        status_done;
  logic        status_failed;
  logic [19:0] status_fail_bits;
  logic [15:0] status_cycles;

  rcp_ctrl_apb u_apb (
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
    .timeout_en       (timeout_en),
    .timeout          (timeout),
    .link_credits     (link_credits),
    .cfg_write        (cfg_write),
    .cfg_done         (cfg_done),
    .core_ready       (core_ready),
    .start_write      (start_write),
    .status_busy      (status_busy),
    .status_done      (status_done),
    .status_failed    (status_failed),
    .status_fail_bits (status_fail_bits),
    .status_cycles    (status_cycles)
  );

  // CONFIGURATION CROSSING
  rcp_ctrl_cfg_cdc u_cfg_cdc (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .cfg_write        (cfg_write),
    .timeout_en       (timeout_en),
    .timeout          (timeout),
    .link_credits     (link_credits),
    .cfg_done         (cfg_done),
    .core_ready       (core_ready),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_credit_load  (cfg_credit_load),
    .cfg_timeout      (cfg_timeout),
    .cfg_timeout_en   (cfg_timeout_en),
    .cfg_link_credits (cfg_link_credits)
  );

  // BIST CROSSINGS
  logic        run_start;
  logic        run_busy;
  logic [19:0] run_fail_bits;
  logic [15:0] run_cycles;

  rcp_ctrl_status_cdc u_status_cdc (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .start_write      (start_write),
    .mbist_mode       (mbist_mode),
    .status_busy      (status_busy),
    .status_done      (status_done),
    .status_failed    (status_failed),
    .status_fail_bits (status_fail_bits),
    .status_cycles    (status_cycles),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .run_busy         (run_busy),
    .run_done         (mbist_done),
    .run_failed       (mbist_fail),
    .run_fail_bits    (run_fail_bits),
    .run_cycles       (run_cycles),
    .run_start        (run_start)
  );

  // BIST CONTROLLER
  rcp_bist_ctrl u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .mbist_mode (mbist_mode),
    .start      (run_start),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .busy       (run_busy),
    .done       (mbist_done),
    .failed     (mbist_fail),
    .fail_bits  (run_fail_bits),
    .cycles     (run_cycles)
  );

endmodule
