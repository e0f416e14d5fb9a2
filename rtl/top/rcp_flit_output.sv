// Output register of the link, loaded on bypass or from a buffer read.
module rcp_flit_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_rst_n,
  input  logic         mbist_mode,

  input  logic         bypass,
  input  logic [255:0] bypass_data,
  input  logic         read_in_flight,
  input  logic [255:0] read_data,

  output logic         flit_valid,
  output logic [255:0] flit_data
);

  logic         valid_q;
  logic [255:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= bypass | read_in_flight;
  end

  // The data register clears whenever no flit is sent, so the port reads zero between flits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_q <= '0;
    else if (bypass)
      data_q <= bypass_data;
    else if (read_in_flight)
      data_q <= read_data;
    else
      data_q <= '0;
  end

  // PORT GATING
  assign flit_valid = valid_q & ports_rst_n & ~mbist_mode;
  assign flit_data = data_q;

endmodule
