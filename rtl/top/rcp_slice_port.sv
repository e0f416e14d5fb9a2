// Top-side boundary registers of one slice, apart from the lane and message credit registers.
module rcp_slice_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [9:0]   cfg_timeout,
  input  logic         cfg_timeout_en,
  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_bg,
  input  logic         bist_clear,

  output logic         slice_rst_n,
  output logic [9:0]   slice_cfg_timeout,
  output logic         slice_cfg_timeout_en,
  output logic         slice_bist_sel,
  output logic         slice_bist_wen,
  output logic         slice_bist_ren,
  output logic [6:0]   slice_bist_addr,
  output logic         slice_bist_data,
  output logic         slice_bist_bg,
  output logic         slice_bist_clear,

  input  logic [1:0]   slice_rsp_credit,
  input  logic [1:0]   slice_msg_valid,
  input  logic [1:0]   slice_msg_marker,
  input  logic [127:0] slice_msg_data,
  input  logic [3:0]   slice_bist_fail,

  output logic [1:0]   rsp_credit,
  output logic [1:0]   msg_valid,
  output logic [1:0]   msg_marker,
  output logic [127:0] msg_data,
  output logic [3:0]   bist_fail
);

  // RESET COPY
  always_ff @(posedge clk)
    slice_rst_n <= rst_n;

  // TOWARD THE SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_bist_sel   <= 1'b0;
      slice_bist_wen   <= 1'b0;
      slice_bist_ren   <= 1'b0;
      slice_bist_clear <= 1'b0;
    end else begin
      slice_bist_sel   <= bist_sel;
      slice_bist_wen   <= bist_wen;
      slice_bist_ren   <= bist_ren;
      slice_bist_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    slice_cfg_timeout    <= cfg_timeout;
    slice_cfg_timeout_en <= cfg_timeout_en;
    slice_bist_addr      <= bist_addr;
    slice_bist_data      <= bist_data;
    slice_bist_bg        <= bist_bg;
  end

  // FROM THE SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
      msg_valid  <= '0;
      msg_marker <= '0;
      bist_fail  <= '0;
    end else begin
      rsp_credit <= slice_rsp_credit;
      msg_valid  <= slice_msg_valid;
      msg_marker <= slice_msg_marker;
      bist_fail  <= slice_bist_fail;
    end
  end

  always_ff @(posedge clk)
    msg_data <= slice_msg_data;

endmodule
