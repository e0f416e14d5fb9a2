// March C- BIST controller that drives every macro of the block at once.
module rcp_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        start,

  // COMMANDS
  output logic        bist_sel,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_bg,
  output logic        bist_clear,
  input  logic [19:0] bist_fail,

  // RESULTS
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [19:0] fail_bits,
  output logic [15:0] cycles
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [6:0] TOP_ROW      = 7'd127;

  // The last read needs 3 edges to reach the macro, 1 to compare and up to 4 to return.
  // Sixteen edges leave twice that margin for a deeper top.
  localparam logic [3:0] DRAIN_LAST   = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [6:0] row;
  logic       second;        // write half of a read-write pair
  logic       background;
  logic [3:0] drain_count;

  // OPERATION DECODE
  logic launch;
  logic paired;
  logic descending;
  logic op_read;
  logic op_write;
  logic row_done;
  logic last_row;
  logic finish;

  assign launch     = (state == IDLE) && start && mbist_mode;
  assign paired     = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read    = (state == MARCH) && ((element == LAST_ELEMENT) || (paired && !second));
  assign op_write   = (state == MARCH) && !op_read;
  assign row_done   = !paired || second;
  assign last_row   = descending ? (row == 7'd0) : (row == TOP_ROW);
  assign finish     = (state == DRAIN) && (drain_count == DRAIN_LAST);

  assign busy = (state != IDLE);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      row         <= 7'd0;
      second      <= 1'b0;
      background  <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state      <= CLEAR;
            element    <= 3'd0;
            row        <= 7'd0;
            second     <= 1'b0;
            background <= 1'b0;
          end
        end

        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          if (!row_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_row) begin
              row <= descending ? row - 7'd1 : row + 7'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              row     <= ((element == 3'd2) || (element == 3'd3)) ? TOP_ROW : 7'd0;
            end else if (!background) begin
              background <= 1'b1;
              element    <= 3'd0;
              row        <= 7'd0;
            end else begin
              state       <= DRAIN;
              drain_count <= 4'd0;
            end
          end
        end

        default: begin
          drain_count <= drain_count + 4'd1;
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  // A write uses the element's own polarity, and a read expects the one that the element before wrote.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel   <= 1'b0;
      bist_clear <= 1'b0;
      bist_ren   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_addr  <= 7'd0;
      bist_data  <= 1'b0;
      bist_bg    <= 1'b0;
    end else begin
      bist_sel   <= busy;
      bist_clear <= (state == CLEAR);
      bist_ren   <= op_read;
      bist_wen   <= op_write;
      bist_addr  <= row;
      bist_data  <= element[0] ^ op_read;
      bist_bg    <= background;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done      <= 1'b0;
      failed    <= 1'b0;
      fail_bits <= 20'd0;
      cycles    <= 16'd0;
    end else if (launch) begin
      done      <= 1'b0;
      failed    <= 1'b0;
      fail_bits <= 20'd0;
      cycles    <= 16'd0;
    end else if (busy) begin
      cycles <= cycles + 16'd1;
      if (finish) begin
        done      <= 1'b1;
        failed    <= |bist_fail;
        fail_bits <= bist_fail;
      end
    end
  end

endmodule
