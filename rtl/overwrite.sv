// Row 0 field overwrite from the pattern entry that the frame count selects.
module overwrite #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_enable,

  input  logic             in_valid,
  input  logic [159:0]     in_data,
  input  logic [9:0]       in_mark,

  output logic [DEPTH-1:0] field_select,
  output logic [5:0]       field_word,
  input  logic [2:0]       field_enables,  // {MAP, PID, AM}
  input  logic [159:0]     field_data,

  output logic             out_valid,
  output logic [159:0]     out_data,
  output logic [9:0]       out_mark
);

  // FRAME COUNT

  // The count is kept as a one-hot entry select, which is all the table needs, so the
  // frame start word reaches its entry through one mux level.
  logic             started;
  logic [DEPTH-1:0] entry_select;
  logic [DEPTH-1:0] following_select;
  logic             frame_start;
  logic             restart;
  logic [2:0]       start_enables;
  logic [2:0]       frame_enables;  // {MAP, PID, AM}, held from word 0
  logic [2:0]       row_enables;

  assign frame_start      = in_valid & in_mark[6];
  assign restart          = in_mark[7] | !started;
  assign following_select = restart ? DEPTH'(1) : {entry_select[DEPTH-2:0], entry_select[DEPTH-1]};
  assign field_select     = frame_start ? following_select : entry_select;

  // PCTRL and the entry's enables are read once, with word 0, and held for the rest of row 0, so a
  // write that lands during the row cannot change them partway through the frame.
  assign start_enables = {3{table_enable}} & field_enables;
  assign row_enables   = frame_start ? start_enables : frame_enables;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started       <= 1'b0;
      entry_select  <= DEPTH'(1);
      frame_enables <= 3'd0;
    end else if (frame_start) begin
      started       <= 1'b1;
      entry_select  <= following_select;
      frame_enables <= start_enables;
    end
  end

  // FIELD MASK

  logic         am_word;
  logic         head_word;
  logic         tail_word;
  logic         am_replace;
  logic         pid_replace;
  logic         head_replace;
  logic         tail_replace;
  logic [159:0] mask;

  assign field_word = in_mark[5:0];
  assign am_word    = in_mark[8] & in_mark[5:0] <= 6'd5;
  assign head_word  = in_mark[8] & in_mark[5:0] == 6'd8;
  assign tail_word  = in_mark[8] & in_mark[5:0] == 6'd9;

  assign am_replace   = row_enables[0] & am_word;
  assign pid_replace  = row_enables[1] & head_word;
  assign head_replace = row_enables[2] & head_word;
  assign tail_replace = row_enables[2] & tail_word;

  // PID at OH bits 36 to 43, MAP at OH bits 48 to 303 (word 8 bits 111:0, word 9 bits 159:16)
  assign mask = {{36{am_replace | tail_replace}},
                 {8{am_replace | pid_replace | tail_replace}},
                 {4{am_replace | tail_replace}},
                 {96{am_replace | head_replace | tail_replace}},
                 {16{am_replace | head_replace}}};

  // MAP REGISTER 3

  // MAP bits 96 to 127 straddle words 8 and 9. The table sends bits 112 to 127 with word 8, in bits
  // that word 8 never replaces, and they are held here for word 9, so the register is read in one cycle.
  logic [15:0]  map_held;
  logic [159:0] held_data;

  always_ff @(posedge clk)
    if (in_valid & head_word)
      map_held <= field_data[159:144];

  assign held_data = {{16{tail_replace}} & map_held, 144'd0};

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data & ~mask | field_data & mask | held_data;
      out_mark <= in_mark;
    end
  end

endmodule
