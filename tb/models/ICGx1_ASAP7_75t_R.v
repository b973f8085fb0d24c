// Behavioural model of the kit integrated clock-gate cell for simulation.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
