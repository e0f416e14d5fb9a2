// Flit buffer of four 128x64 macros, one per slot, with its bypass and read control.
module rcp_flit_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  output logic         flit_accept,

  input  logic         credit_available,
  output logic         credit_spend,

  output logic         bypass,
  output logic         read_in_flight,
  output logic [255:0] read_data,

  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [6:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  logic [7:0] count_q;
  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;
  logic       reading_q;
  logic       stored;
  logic       full;
  logic       write;
  logic       read;

  // BYPASS, WRITE AND READ
  // A flit skips the macros only with nothing stored and no read in flight, or it would pass older flits.
  assign stored = count_q != '0;
  assign full = count_q[7];
  assign bypass = flit_valid & ~stored & ~reading_q & credit_available & ~mbist_mode;
  assign write = flit_valid & ~bypass & ~full & ~mbist_mode;
  assign read = stored & credit_available & ~mbist_mode;
  assign flit_accept = bypass | write;
  assign credit_spend = bypass | read;

  // POINTERS
  // A row is read at the earliest one edge after its write, so the macro never sees a read and write of one row together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q         <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      reading_q       <= 1'b0;
    end else begin
      count_q   <= count_q + 8'(write) - 8'(read);
      reading_q <= read;
      if (write)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (read)
        read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  assign read_in_flight = reading_q;

  // MACROS
  sram_1r1w_128x64 u_ram0 (
    .clk        (clk),
    .ren        (read),
    .raddr      (read_pointer_q),
    .wen        (write),
    .waddr      (write_pointer_q),
    .wdata      (flit_data[63:0]),
    .rdata      (read_data[63:0]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_1r1w_128x64 u_ram1 (
    .clk        (clk),
    .ren        (read),
    .raddr      (read_pointer_q),
    .wen        (write),
    .waddr      (write_pointer_q),
    .wdata      (flit_data[127:64]),
    .rdata      (read_data[127:64]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_1r1w_128x64 u_ram2 (
    .clk        (clk),
    .ren        (read),
    .raddr      (read_pointer_q),
    .wen        (write),
    .waddr      (write_pointer_q),
    .wdata      (flit_data[191:128]),
    .rdata      (read_data[191:128]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_1r1w_128x64 u_ram3 (
    .clk        (clk),
    .ren        (read),
    .raddr      (read_pointer_q),
    .wen        (write),
    .waddr      (write_pointer_q),
    .wdata      (flit_data[255:192]),
    .rdata      (read_data[255:192]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

endmodule
