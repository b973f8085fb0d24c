// Overhead CRC-16 recompute over the OH words of each frame's first row.
module oh_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  input  logic [9:0]   in_mark,
  output logic         out_valid,
  output logic [159:0] out_data,
  output logic [9:0]   out_mark
);

  // CRC STEP MATRICES

  // Row k selects the inputs {state[15:0], data[159:0]} that feed state bit k
  // after the top `length` data bits have been shifted in, bit 159 first.
  function automatic logic [15:0][175:0] crc_matrix(int length);
    logic [15:0][175:0] state;
    logic [175:0]       feedback;

    for (int k = 0; k < 16; k++)
      state[k] = 176'd1 << (160 + k);

    for (int i = 0; i < length; i++) begin
      feedback = state[15] ^ (176'd1 << (159 - i));
      for (int k = 15; k > 0; k--)
        state[k] = state[k-1];
      state[0]  = feedback;
      state[5]  = state[5] ^ feedback;
      state[12] = state[12] ^ feedback;
    end
    return state;
  endfunction

  localparam logic [15:0][175:0] FULL_WORD = crc_matrix(160);
  localparam logic [15:0][175:0] LAST_WORD = crc_matrix(144);  // word 11 ends before the CRC field

  // RUNNING CRC

  logic        overhead_word;
  logic        first_word;
  logic        last_word;
  logic [15:0] crc;
  logic [15:0] seed;
  logic [15:0] crc_step;
  logic [15:0] crc_final;

  assign overhead_word = in_mark[8] && in_mark[5:2] == 4'd2;
  assign first_word    = in_mark[1:0] == 2'd0;
  assign last_word     = in_mark[1:0] == 2'd3;
  assign seed          = first_word ? 16'hFFFF : crc;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc_step[k]  = ^(FULL_WORD[k] & {seed, in_data});
      crc_final[k] = ^(LAST_WORD[k] & {crc, in_data});
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && overhead_word && !last_word)
      crc <= crc_step;
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_mark <= in_mark;
      if (overhead_word && last_word)
        out_data <= {in_data[159:16], crc_final};
      else
        out_data <= in_data;
    end
  end

endmodule
