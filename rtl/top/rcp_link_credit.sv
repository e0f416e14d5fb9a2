// Link credit counter whose returned credits can be spent in the cycle they arrive.
module rcp_link_credit
  import rcp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   credit_valid,
  input  logic                   load,
  input  logic [CREDIT_BITS-1:0] load_value,
  input  logic                   spend,
  output logic                   available
);

  logic                   returned_q;
  logic [CREDIT_BITS-1:0] credits_q;

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      returned_q <= 1'b0;
    else
      returned_q <= credit_valid;
  end

  // COUNT
  // A programmed value of 0 loads one credit.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_q <= '0;
    else if (load)
      credits_q <= (load_value == '0) ? CREDIT_BITS'(1) : load_value;
    else
      credits_q <= credits_q + CREDIT_BITS'(returned_q) - CREDIT_BITS'(spend);
  end

  assign available = (credits_q != '0) | returned_q;

endmodule
