// RS(544,514) parity recompute and insertion for the egress word stream.
module rs_parity (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  input  logic [9:0]   in_mark,
  output logic         out_valid,
  output logic [159:0] out_data,
  output logic [9:0]   out_mark
);

  // PARITY UPDATE MATRIX

  // Vectors hold 32 symbols with the coefficient of x^k in bits [10k+9:10k].
  function automatic logic [319:0] times_alpha(logic [319:0] value);
    logic [319:0] top;
    top = value & {32{10'h200}};
    return ((value ^ top) << 1) ^ (top >> 9) ^ (top >> 6);
  endfunction

  function automatic logic [319:0] generator_poly();
    logic [319:0] product;
    logic [319:0] scaled;
    product = 320'd1;
    for (int i = 0; i < 30; i++) begin
      scaled = product;
      for (int k = 0; k < i; k++)
        scaled = times_alpha(scaled);
      product = (product << 10) ^ scaled;
    end
    return product;
  endfunction

  localparam logic [319:0] GENERATOR = generator_poly();

  // Column c of the matrix is alpha^(c mod 10) * x^(30 + c div 10) mod g(x).
  // Return the rows of one remainder symbol per call, because Verilator evaluates
  // constant functions slowly on wide values (about 20 s for the whole matrix).
  function automatic logic [9:0][159:0] symbol_taps(int symbol);
    logic [9:0][319:0] generator_times;
    logic [319:0]      power;
    logic [319:0]      column;
    logic [9:0]        top;
    logic [9:0]        slice;
    logic [9:0][159:0] taps;

    generator_times[0] = {20'd0, GENERATOR[299:0]};
    for (int b = 1; b < 10; b++)
      generator_times[b] = times_alpha(generator_times[b-1]);

    power = generator_times[0];
    for (int s = 0; s < 16; s++) begin
      column = power;
      for (int b = 0; b < 10; b++) begin
        slice = column[10*symbol +: 10];
        for (int e = 0; e < 10; e++)
          taps[e][10*s + b] = slice[e];
        column = times_alpha(column);
      end
      top = power[299:290];
      power = {20'd0, power[289:0], 10'd0};
      for (int b = 0; b < 10; b++)
        if (top[b])
          power = power ^ generator_times[b];
    end
    return taps;
  endfunction

  // STAGE 1 AND ENCODER

  logic         held_valid;
  logic [159:0] held_data;
  logic [9:0]   held_mark;
  logic [139:0] feedback_high;   // remainder[299:160] plus the last word's symbols 2 to 15
  logic [159:0] remainder_low;   // remainder[159:0]
  logic [299:0] parity;

  logic         row_start;
  logic [19:0]  feedback_low;
  logic [299:0] high_term;
  logic [299:0] low_term;
  logic [299:0] early;
  logic [299:0] remainder_next;
  logic [139:0] feedback_next;

  // Group g is the last 14 symbols of word g-1 and the first 2 of word g, so 14 leading
  // zero symbols make word 32 close on s_513. The upper 14 remainder symbols are stored
  // already added to the word's last 14 symbols to keep the feedback XOR out of the loop.
  // Row start clears the state at the matrix output, where the word index decode has slack.
  assign row_start    = in_mark[5:0] == 6'd0;
  assign feedback_low = in_data[159:140] ^ (row_start ? '0 : remainder_low[159:140]);

  for (genvar k = 0; k < 30; k++) begin : g_symbol
    localparam logic [9:0][159:0] TAPS = symbol_taps(k);
    for (genvar e = 0; e < 10; e++) begin : g_bit
      assign high_term[10*k + e] = ^(TAPS[e][159:20] & feedback_high);
      assign low_term[10*k + e]  = ^(TAPS[e][19:0] & feedback_low);
    end
  end

  assign early          = low_term ^ {row_start ? 140'd0 : remainder_low[139:0], 160'd0};
  assign remainder_next = (row_start ? '0 : high_term) ^ early;
  assign feedback_next  = (row_start ? '0 : high_term[299:160]) ^ (early[299:160] ^ in_data[139:0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_data <= in_data;
      held_mark <= in_mark;
      if (!in_mark[5]) begin
        feedback_high <= feedback_next;
        remainder_low <= remainder_next[159:0];
      end else if (in_mark[5:0] == 6'd32) begin
        parity <= remainder_next;
      end
    end
  end

  // STAGE 2 PARITY INSERTION

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= held_valid;
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      out_mark <= held_mark;
      case (held_mark[5:0])
        6'd32:   out_data <= {held_data[159:140], parity[299:160]};
        6'd33:   out_data <= parity[159:0];
        default: out_data <= held_data;
      endcase
    end
  end

endmodule
