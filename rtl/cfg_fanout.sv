// Registered register-access bus between host_if and the eight partitions.
module cfg_fanout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         part_valid,
  input  logic         part_write,
  input  logic [2:0]   part_sel,
  input  logic [11:0]  part_addr,
  input  logic [31:0]  part_wdata,
  output logic [31:0]  part_rdata,
  output logic         part_rvalid,
  output logic [7:0]   cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [255:0] cfg_rdata,
  input  logic [7:0]   cfg_rvalid
);

  // REQUEST

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= '0;
    else
      cfg_valid <= part_valid ? 8'd1 << part_sel : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      cfg_write <= part_write;
      cfg_addr  <= part_addr;
      cfg_wdata <= part_wdata;
    end
  end

  // ANSWER

  // Partitions hold their last read data, so each one is masked by its own valid.
  logic [31:0] answer;

  always_comb begin
    answer = '0;
    for (int n = 0; n < 8; n++)
      answer = answer | (cfg_rdata[32*n +: 32] & {32{cfg_rvalid[n]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_rvalid <= 1'b0;
    else
      part_rvalid <= |cfg_rvalid;
  end

  always_ff @(posedge clk) begin
    if (|cfg_rvalid)
      part_rdata <= answer;
  end

endmodule
