// Round-robin arbiter of one lane over the sixteen skid entries.
module rcp_lane_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  input  logic        enable,       // the lane holds a credit
  output logic [15:0] grant
);

  logic [15:1] mask_q;              // entries above the last grant
  logic [15:0] masked;
  logic [15:0] candidates;
  logic [15:0] below;               // a candidate sits below this entry

  // PICK FROM THE POINTER UPWARDS
  assign masked = request & {mask_q, 1'b0};
  assign candidates = (|masked) ? masked : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      below[i] = seen;
      seen = seen | candidates[i];
    end
  end

  assign grant = candidates & ~below & {16{enable}};

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      mask_q <= '0;
    else if (enable && |request)
      mask_q <= below[15:1];
  end

endmodule
