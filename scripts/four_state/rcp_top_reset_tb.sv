// Four-state power-up of rcp_top with idle ports and a few APB reads.
`timescale 1ns/1ps
module rcp_top_reset_tb;

  localparam int RESET_PCLK_CYCLES = 4;
  localparam int IDLE_CLK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic [7:0]   ing_ready;
  logic         req_ready;
  logic         flit_valid;
  logic [255:0] flit_data;
  logic         mbist_done;
  logic         mbist_fail;
  logic [39:0]  scan_out;

  logic         checking = 1'b0;
  int           unknown_core = 0;
  int           unknown_apb = 0;
  int           failures = 0;

  rcp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ing_valid    (8'd0),
    .ing_data     (512'd0),
    .ing_ready    (ing_ready),
    .req_valid    (1'b0),
    .req_data     (64'd0),
    .req_ready    (req_ready),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .credit_valid (1'b0),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .mbist_mode   (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The APB clock starts 0.37 ns late, so its edges never meet the core clock's.
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

  // UNKNOWN OUTPUTS
  always @(negedge clk) begin
    if (checking && $isunknown({ing_ready, req_ready, flit_valid, mbist_done, mbist_fail})) begin
      if (unknown_core < 5)
        $display("%0.1f ns: core output unknown: ing_ready %b req_ready %b flit_valid %b mbist_done %b mbist_fail %b",
                 $realtime, ing_ready, req_ready, flit_valid, mbist_done, mbist_fail);
      unknown_core++;
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({pready, pslverr})) begin
      if (unknown_apb < 5)
        $display("%0.1f ns: APB output unknown: pready %b pslverr %b", $realtime, pready, pslverr);
      unknown_apb++;
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    paddr = address;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    $display("read 0x%03h: 0x%08h pslverr %b", address, data, error);
    if (data !== expected || error !== expected_error) begin
      $display("read 0x%03h: expected 0x%08h pslverr %b", address, expected, expected_error);
      failures++;
    end
  endtask

  // POWER-UP AND IDLE RUN
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    expect_read(12'h000, 32'h52435004, 1'b0);
    expect_read(12'h008, 32'd512, 1'b0);
    expect_read(12'h00c, 32'd16, 1'b0);
    expect_read(12'h024, 32'd0, 1'b0);
    expect_read(12'h100, 32'd0, 1'b1);
    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    expect_read(12'h010, 32'h3, 1'b0);

    if (ing_ready !== 8'hff || req_ready !== 1'b1) begin
      $display("ports not ready after the idle run: ing_ready %b req_ready %b", ing_ready, req_ready);
      failures++;
    end
    $display("unknown at core clock edges: %0d, at APB clock edges: %0d", unknown_core, unknown_apb);
    if (unknown_core + unknown_apb + failures == 0)
      $display("FOUR STATE PASS");
    else
      $error("FOUR STATE FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $error("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
