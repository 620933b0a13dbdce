// Input capture and clock-domain FIFO
//
// Symbols are captured on rx_clk straight into eight 18-bit entries and read
// on clk behind Gray pointers that cross through two-flop synchronizers. The
// read side releases symbols only in pairs on consecutive cycles, so a 4D step
// never waits for its second symbol, and a slip request drops the next symbol
// that would start a pair. Each side is cleared by the reset of its own
// clock. Both resets are asserted by the same sources, rst_n and the datapath
// clear, and each is released by its own reset_sync, so no flop here leaves
// reset on an edge of the other clock.

module rx_fifo (
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic [8:0]        rx_i,
  input  logic [8:0]        rx_q,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slip,
  output logic              sym_valid,
  output logic              sym_second,
  output logic signed [8:0] sym_i,
  output logic signed [8:0] sym_q
);

  // Write pointer
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write;

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  // The storage captures the pins directly, so the last symbol before rx_clk
  // stops is written on its own edge. The write side leaves reset on the
  // second rx_clk edge and writes symbol 0 on the third, whenever the read
  // side leaves reset: the read side sees the write pointer only through its
  // synchronizer, which holds 0 while that side is in reset.
  assign write = rx_rst_n & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage
  logic [17:0] storage [8];

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        storage[i] <= 18'd0;
      end
    end else if (write) begin
      storage[write_binary[2:0]] <= {rx_i, rx_q};
    end
  end

  // Pointer crossings
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;

  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Fill level
  logic [3:0] write_binary_sync;
  logic [3:0] read_binary;
  logic [3:0] fill;

  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
  assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
  assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];
  assign fill = write_binary_sync - read_binary;

  // Pair release and slip
  logic       second_due;
  logic       slip_pending;
  logic       read_first;
  logic       drop;
  logic       read;
  logic       advance;
  logic [3:0] read_binary_next;

  // A slip that comes during a pair waits for its end, so no symbol leaves alone.
  assign read_first = ~second_due & ~slip_pending & (fill >= 4'd2);
  assign drop = ~second_due & slip_pending & (fill != 4'd0);
  assign read = second_due | read_first;
  assign advance = read | drop;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      second_due <= 1'b0;
      sym_valid <= 1'b0;
      sym_second <= 1'b0;
    end else begin
      if (advance) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      second_due <= read_first;
      sym_valid <= read;
      sym_second <= second_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
    end else begin
      slip_pending <= slip | (slip_pending & ~drop);
    end
  end

  // Storage read, qualified by the synchronized write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i <= 9'sd0;
      sym_q <= 9'sd0;
    end else if (read) begin
      sym_i <= storage[read_binary[2:0]][17:9];
      sym_q <= storage[read_binary[2:0]][8:0];
    end
  end

endmodule
