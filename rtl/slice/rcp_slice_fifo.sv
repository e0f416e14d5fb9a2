// Ring buffer for lane beats, with a clock gate on each entry.
module rcp_slice_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write,       // write the tail entry
  input  logic             push,        // keep it; needs write in the same cycle
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [WIDTH-1:0]    entries [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
    end
  end

  assign empty = count == '0;

  // STORAGE
  // The tail entry may be written without a push, so the writer can use an early
  // enable and decide late whether the beat is kept.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  // HEAD
  // A loop rather than an index, so that pointer values past DEPTH select nothing unknown.
  always_comb begin
    head_data = entries[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i))
        head_data = entries[i];
    end
  end

endmodule
