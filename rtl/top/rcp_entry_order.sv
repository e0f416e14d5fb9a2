// Acceptance order of the sixteen skid entries, so that every lane takes its entries oldest first.
module rcp_entry_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] stored,
  input  logic [15:0] written,       // entries written at the last edge
  input  logic [47:0] entry_lane,
  output logic [15:0] oldest         // no held entry of the same lane is older
);

  // earlier[i][j] tells, for each pair with i below j, whether entry i was accepted before entry j.
  // Entries accepted at one edge are ordered by their index, since their order is free.
  logic [15:0] earlier [16];

  // PAIRWISE ORDER
  // An entry written at the last edge is younger than every entry that was already held.
  for (genvar i = 0; i < 16; i++) begin : g_first
    for (genvar j = 0; j < 16; j++) begin : g_second
      if (i < j) begin : g_pair
        logic earlier_q;

        assign earlier[i][j] = written[j] | (~written[i] & earlier_q);

        always_ff @(posedge clk) begin
          if (!rst_n)
            earlier_q <= 1'b0;
          else
            earlier_q <= earlier[i][j];
        end
      end else begin : g_none
        assign earlier[i][j] = 1'b0;
      end
    end
  end

  // OLDEST OF EACH LANE
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      oldest[j] = 1'b1;
      for (int i = 0; i < 16; i++) begin
        if (i < j && entry_lane[3*i +: 3] == entry_lane[3*j +: 3] && stored[i] && earlier[i][j])
          oldest[j] = 1'b0;
        if (i > j && entry_lane[3*i +: 3] == entry_lane[3*j +: 3] && stored[i] && !earlier[j][i])
          oldest[j] = 1'b0;
      end
    end
  end

endmodule
