// BIST command register and read comparators of the four flit buffer macros.
module rcp_flit_bist
  import rcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_bg,
  input  logic         bist_clear,

  output logic         macro_sel,
  output logic         macro_wen,
  output logic         macro_ren,
  output logic [6:0]   macro_addr,
  output logic [63:0]  macro_wdata,

  input  logic [255:0] read_data,
  output logic [3:0]   fail
);

  logic       sel_q;
  logic       wen_q;
  logic       ren_q;
  logic       clear_q;
  logic [6:0] addr_q;
  logic       data_q;
  logic       bg_q;
  logic       check_q;
  logic [6:0] check_addr_q;
  logic       check_data_q;
  logic       check_bg_q;
  logic [63:0] expected;
  logic [3:0] mismatch;
  logic [3:0] fail_q;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q   <= 1'b0;
      wen_q   <= 1'b0;
      ren_q   <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      sel_q   <= bist_sel;
      wen_q   <= bist_wen;
      ren_q   <= bist_ren;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
    bg_q   <= bist_bg;
  end

  assign macro_sel = sel_q;
  assign macro_wen = wen_q;
  assign macro_ren = ren_q;
  assign macro_addr = addr_q;
  assign macro_wdata = bist_pattern(bg_q, data_q, addr_q);

  // COMPARE
  // Read data is valid one cycle after the read, so the expected pattern is taken from the delayed command.
  always_ff @(posedge clk) begin
    if (!rst_n)
      check_q <= 1'b0;
    else
      check_q <= sel_q & ren_q;
  end

  always_ff @(posedge clk) begin
    check_addr_q <= addr_q;
    check_data_q <= data_q;
    check_bg_q   <= bg_q;
  end

  assign expected = bist_pattern(check_bg_q, check_data_q, check_addr_q);

  always_comb begin
    for (int k = 0; k < 4; k++)
      mismatch[k] = |(read_data[64*k +: 64] ^ expected);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fail_q <= '0;
    else if (clear_q)
      fail_q <= '0;
    else
      fail_q <= fail_q | (mismatch & {4{check_q}});
  end

  assign fail = fail_q;

endmodule
