// Word and row count, MFAS capture and marker bits for the aligned stream.
module oh_extract (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  input  logic         in_locked,
  input  logic         in_frame_start,
  output logic         out_valid,
  output logic [159:0] out_data,
  output logic [9:0]   out_mark
);

  localparam int ROW_WORDS = 34;
  localparam int MFAS_WORD = 8;

  logic [5:0] word_index;
  logic [6:0] row_index;
  logic [6:0] last_row_index;   // row of the previous valid word
  logic       multiframe_next;  // previous MFAS was 255

  // POSITION
  always_comb begin
    word_index = out_mark[5:0] + 6'd1;
    row_index  = last_row_index;
    if (out_mark[5:0] == 6'(ROW_WORDS - 1)) begin
      word_index = '0;
      row_index  = last_row_index + 7'd1;
    end
    if (in_frame_start) begin
      word_index = '0;
      row_index  = '0;
    end
  end

  // The word index in the output register doubles as the word counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_mark[5:0]  <= '0;
      last_row_index <= '0;
    end else if (in_valid) begin
      out_mark[5:0]  <= word_index;
      last_row_index <= row_index;
    end
  end

  // MFAS
  // Cleared out of lock, so the first frame after lock never flags a multiframe start.
  always_ff @(posedge clk) begin
    if (!rst_n || !in_locked)
      multiframe_next <= 1'b0;
    else if (in_valid && row_index == '0 && word_index == 6'(MFAS_WORD))
      multiframe_next <= in_data[159:152] == 8'hFF;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_mark[9] <= 1'b0;
    end else begin
      out_valid   <= in_valid;
      out_mark[9] <= in_locked;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data    <= in_data;
      out_mark[6] <= in_frame_start;
      out_mark[7] <= in_frame_start & multiframe_next;
      out_mark[8] <= row_index == '0;
    end
  end

endmodule
