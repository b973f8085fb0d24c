// Pattern entries for the AM, PID and MAP overwrite, written one 32-bit register at a time.
module pattern_table #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access_write,
  input  logic [3:0]       access_entry,
  input  logic [5:0]       access_register,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  input  logic [DEPTH-1:0] field_select,  // one-hot entry
  input  logic [5:0]       field_word,
  output logic [2:0]       field_enables,  // {MAP, PID, AM}
  output logic [159:0]     field_data
);

  localparam int MAP_REGISTERS = 8;
  localparam int AM_REGISTERS  = 30;
  localparam int MAP_OFFSET    = 8;
  localparam int AM_OFFSET     = 16;

  // SHARED DECODE

  logic                     enable_select;
  logic                     pid_select;
  logic [MAP_REGISTERS-1:0] map_select;
  logic [AM_REGISTERS-1:0]  am_select;
  logic [DEPTH-1:0]         access_entry_select;
  logic [5:0]               am_word_select;
  logic                     head_word_select;  // OH word 8
  logic                     tail_word_select;  // OH word 9

  assign enable_select = access_register == 6'd0;
  assign pid_select    = access_register == 6'd1;

  for (genvar r = 0; r < MAP_REGISTERS; r++) begin : g_map_select
    assign map_select[r] = access_register == 6'(MAP_OFFSET + r);
  end

  for (genvar r = 0; r < AM_REGISTERS; r++) begin : g_am_select
    assign am_select[r] = access_register == 6'(AM_OFFSET + r);
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_select
    assign access_entry_select[e] = access_entry == 4'(e);
  end

  for (genvar w = 0; w < 6; w++) begin : g_word_select
    assign am_word_select[w] = field_word == 6'(w);
  end

  assign head_word_select = field_word == 6'd8;
  assign tail_word_select = field_word == 6'd9;

  // WRITE LANES

  // Every register of a lane loads the same data, and the reset clears the whole table, so no
  // flop carries a reset mux. Synthesis gates each register's clock with its own enable, which
  // holds the table's write or clear, so there is no gate for the whole table above them. A
  // second gate level would make the table's clock branch the deepest of the partition.
  // The clear is taken from a register of its own rather than from the reset pin, so that it
  // reaches the several hundred gate enables in a whole cycle. It ends one cycle after the reset,
  // before the first write that the register interface can make.
  logic        clear;
  logic [31:0] lane_data;

  always_ff @(posedge clk)
    clear <= !rst_n;

  assign lane_data = access_wdata & {32{!clear}};

  // ENTRIES

  logic [DEPTH-1:0][31:0]  entry_read;
  logic [DEPTH-1:0][159:0] entry_field;
  logic [DEPTH-1:0][2:0]   entry_enables;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_write;
    logic [2:0]   enables;
    logic [7:0]   pid;
    logic [255:0] map_bits;  // MAP bit m at [255-m]
    logic [959:0] am_bits;   // AM bit b at [959-b]
    logic [31:0]  register_read;
    logic [159:0] word_field;

    assign entry_write = access_write & access_entry_select[e];

    always_ff @(posedge clk)
      if (clear | entry_write & enable_select)
        enables <= lane_data[2:0];

    always_ff @(posedge clk)
      if (clear | entry_write & pid_select)
        pid <= lane_data[7:0];

    for (genvar r = 0; r < MAP_REGISTERS; r++) begin : g_map
      logic [31:0] value;

      always_ff @(posedge clk)
        if (clear | entry_write & map_select[r])
          value <= lane_data;

      assign map_bits[255-32*r -: 32] = value;
    end

    for (genvar r = 0; r < AM_REGISTERS; r++) begin : g_am
      logic [31:0] value;

      always_ff @(posedge clk)
        if (clear | entry_write & am_select[r])
          value <= lane_data;

      assign am_bits[959-32*r -: 32] = value;
    end

    // Register read, selected ahead of the entry
    always_comb begin
      register_read = {32{enable_select}} & {29'd0, enables}
                    | {32{pid_select}} & {24'd0, pid};
      for (int r = 0; r < MAP_REGISTERS; r++)
        register_read = register_read | {32{map_select[r]}} & map_bits[255-32*r -: 32];
      for (int r = 0; r < AM_REGISTERS; r++)
        register_read = register_read | {32{am_select[r]}} & am_bits[959-32*r -: 32];
    end

    // Field word, selected ahead of the entry
    // Word 8 also carries MAP bits 112 to 127 at its top, where it replaces nothing, and word 9
    // leaves them out. overwrite holds them from word 8, which keeps MAP register 3 to one read.
    always_comb begin
      word_field = {160{head_word_select}} & {map_bits[143:128], 20'd0, pid, 4'd0, map_bits[255:144]}
                 | {160{tail_word_select}} & {16'd0, map_bits[127:0], 16'd0};
      for (int w = 0; w < 6; w++)
        word_field = word_field | {160{am_word_select[w]}} & am_bits[959-160*w -: 160];
    end

    assign entry_read[e]    = register_read;
    assign entry_field[e]   = word_field;
    assign entry_enables[e] = enables;
  end

  // ENTRY SELECT

  always_comb begin
    access_rdata  = '0;
    field_data    = '0;
    field_enables = '0;
    for (int e = 0; e < DEPTH; e++) begin
      access_rdata  = access_rdata | {32{access_entry_select[e]}} & entry_read[e];
      field_data    = field_data | {160{field_select[e]}} & entry_field[e];
      field_enables = field_enables | {3{field_select[e]}} & entry_enables[e];
    end
  end

endmodule
