// Receive pin register.
module rx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] rx_data,
  input  logic         rx_valid,
  output logic [159:0] data,
  output logic         valid
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= rx_valid;
  end

  always_ff @(posedge clk)
    data <= rx_data;

endmodule
