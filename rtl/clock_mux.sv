// Two-input clock multiplexer, kept as a module so constraints can name it.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
