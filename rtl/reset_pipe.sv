// One register stage of the core reset's distribution, kept as its own instance per destination.
module reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk)
    rst_out_n <= rst_in_n;

endmodule
