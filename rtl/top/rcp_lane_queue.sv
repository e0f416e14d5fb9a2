// Credited queue of one message lane, headed by its input register while the queue is empty.
module rcp_lane_queue
  import rcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,      // top input register of the lane
  input  logic        in_marker,
  input  logic [63:0] in_data,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_marker,
  output logic [63:0] head_data,
  output logic        credit         // msg_credit toward the slice
);

  localparam int POINTER_BITS = $clog2(LANE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    stored;
  logic                    credit_q;
  logic [LANE_DEPTH-1:0]   entry_clk;
  logic [64:0]             entries [LANE_DEPTH];
  logic [64:0]             oldest;

  // POINTERS
  // Every beat is written, even one popped straight from the input register, so the pointers move together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      credit_q        <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(LANE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(LANE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      count_q  <= count_q + (POINTER_BITS+1)'(in_valid) - (POINTER_BITS+1)'(pop);
      credit_q <= pop;
    end
  end

  assign credit = credit_q;

  // STORAGE
  for (genvar k = 0; k < LANE_DEPTH; k++) begin : entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer_q == POINTER_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [64:0] value_q;

    always_ff @(posedge entry_clk[k])
      value_q <= {in_marker, in_data};

    assign entries[k] = value_q;
  end

  // HEAD
  assign stored = count_q != '0;
  // A loop rather than an index, so that pointer values past LANE_DEPTH select nothing unknown.
  always_comb begin
    oldest = entries[0];
    for (int k = 1; k < LANE_DEPTH; k++) begin
      if (read_pointer_q == POINTER_BITS'(k))
        oldest = entries[k];
    end
  end
  assign head_valid = stored | in_valid;
  assign head_marker = stored ? oldest[64] : in_marker;
  assign head_data = stored ? oldest[63:0] : in_data;

endmodule
