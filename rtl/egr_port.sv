// Egress input register for the delayed word stream from the top.
module egr_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  input  logic [9:0]   in_mark,
  output logic         out_valid,
  output logic [159:0] out_data,
  output logic [9:0]   out_mark
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
      out_mark <= in_mark;
    end
  end

endmodule
