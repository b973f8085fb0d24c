// Ingress output register and the word count two cycles ahead of it.
module ing_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  input  logic [9:0]   in_mark,
  input  logic         count_in,
  output logic [159:0] ing_data,
  output logic [9:0]   ing_mark,
  output logic         ing_valid,
  output logic         ing_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid   <= 1'b0;
      ing_mark[9] <= 1'b0;
      ing_count   <= 1'b0;
    end else begin
      ing_valid   <= in_valid & in_mark[9];
      ing_mark[9] <= in_mark[9];
      ing_count   <= count_in;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      ing_data      <= in_data;
      ing_mark[8:0] <= in_mark[8:0];
    end
  end

endmodule
