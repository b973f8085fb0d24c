// Two-flop synchronizer for signals entering the clk domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Only the second stage is reset, so no gate sits between the source flop and stage1.
  always_ff @(posedge clk)
    stage1 <= d;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2 <= '0;
    else
      stage2 <= stage1;
  end

  assign q = stage2;

endmodule
