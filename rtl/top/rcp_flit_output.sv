// Output register of the link, loaded on bypass or from a buffer read.
module rcp_flit_output (
  input  logic         clk,
  input  logic         rst_n,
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

  always_ff @(posedge clk)
    data_q <= bypass ? bypass_data : read_data;

  // PORT GATING
  // The data is masked with the valid so that it reads zero also in the cycle the core reset falls.
  assign flit_valid = valid_q & rst_n & ~mbist_mode;
  assign flit_data = data_q & {256{flit_valid}};

endmodule
