// Two-stage barrel rotate that puts rows on word boundaries.
module aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [319:0] in_window,
  input  logic [7:0]   in_offset,
  input  logic         in_locked,
  input  logic         in_frame_start,
  output logic         out_valid,
  output logic [159:0] out_data,
  output logic         out_locked,
  output logic         out_frame_start,
  output logic         count_valid
);

  logic [174:0] coarse_next;
  logic [174:0] coarse;       // window from bit 319 - 16 * offset[7:4]
  logic [3:0]   fine_offset;
  logic         coarse_valid;
  logic         coarse_locked;
  logic         coarse_frame_start;

  // COARSE STAGE
  assign coarse_next = 175'((in_window << {in_offset[7:4], 4'd0}) >> 145);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid       <= 1'b0;
      coarse_locked      <= 1'b0;
      coarse_frame_start <= 1'b0;
    end else begin
      coarse_valid       <= in_valid;
      coarse_locked      <= in_locked;
      coarse_frame_start <= in_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      coarse      <= coarse_next;
      fine_offset <= in_offset[3:0];
    end
  end

  // Counted here, two cycles before the same word leaves the ingress output register.
  assign count_valid = coarse_valid & coarse_locked;

  // FINE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_locked      <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= coarse_valid;
      out_locked      <= coarse_locked;
      out_frame_start <= coarse_frame_start;
    end
  end

  always_ff @(posedge clk)
    if (coarse_valid)
      out_data <= 160'((coarse << fine_offset) >> 15);

endmodule
