// Per-ID response counts of one bank, one row for each transaction ID.
module rcp_slice_counts (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [6:0] read_row,
  output logic [2:0] read_count,

  input  logic       write,
  input  logic [6:0] write_row,
  input  logic [2:0] write_count
);

  localparam int ROWS       = 128;
  localparam int GROUP_ROWS = 4;
  localparam int GROUPS     = ROWS / GROUP_ROWS;

  logic [2:0] counts [ROWS];

  // ROW GROUPS
  // One gate serves four rows (12 flops); reset opens every gate.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && write_row[6:2] == 5'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar r = 0; r < GROUP_ROWS; r++) begin : g_row
      logic [2:0] count_q;

      always_ff @(posedge group_clk) begin
        if (!rst_n)
          count_q <= 3'd0;
        else if (write_row[1:0] == 2'(r))
          count_q <= write_count;
      end

      assign counts[g * GROUP_ROWS + r] = count_q;
    end
  end

  assign read_count = counts[read_row];

endmodule
