// Bypass of an inferred clock gate whose enable synthesis reduced to a constant 1.
(* techmap_celltype = "ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL" *)
module clock_gate_always_on (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  parameter _TECHMAP_CONSTMSK_ENA_ = 0;
  parameter _TECHMAP_CONSTVAL_ENA_ = 0;

  wire _TECHMAP_FAIL_ = !(_TECHMAP_CONSTMSK_ENA_ && _TECHMAP_CONSTVAL_ENA_);

  assign GCLK = CLK;

endmodule
