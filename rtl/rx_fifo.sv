// Eight-word clock-crossing FIFO from the receive clock to core_clk.
module rx_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  input  logic [159:0] wr_data,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  output logic [159:0] rd_data
);

  logic [159:0] storage [8];
  logic [3:0]   write_binary;
  logic [3:0]   write_gray;  // crosses to rd_clk
  logic [3:0]   write_next;
  logic [3:0]   write_gray_sync;
  logic [3:0]   write_sync_binary;
  logic [3:0]   read_binary;
  logic         read_enable;

  // WRITE SIDE
  // There is no full check. The read side takes a word in every core cycle while the FIFO is
  // not empty and core_clk is faster than any receive clock, so at most three words are held.
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (wr_valid) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge wr_clk)
    if (wr_valid)
      storage[write_binary[2:0]] <= wr_data;

  // POINTER CROSSING
  sync_2ff #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // READ SIDE
  always_comb begin
    for (int i = 0; i < 4; i++)
      write_sync_binary[i] = ^(write_gray_sync >> i);
  end

  assign read_enable = write_sync_binary != read_binary;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      rd_valid    <= 1'b0;
    end else begin
      read_binary <= read_binary + {3'd0, read_enable};
      rd_valid    <= read_enable;
    end
  end

  always_ff @(posedge rd_clk)
    if (read_enable)
      rd_data <= storage[read_binary[2:0]];

endmodule
