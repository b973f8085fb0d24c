// Unit testbench for rs_parity against the model's row vectors.
module rs_parity_tb;

  localparam int ROW_WORDS = 34;
  localparam int MAX_LINES = 64 * ROW_WORDS;
  localparam int LATENCY   = 2;
  localparam logic [319:0] SENTINEL = {{160{1'b1}}, 160'd0};

  logic         clk = 1'b0;
  logic         running = 1'b1;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_data = '0;
  logic [9:0]   in_mark = '0;
  logic         out_valid;
  logic [159:0] out_data;
  logic [9:0]   out_mark;

  rs_parity dut (.*);

  // The clock stops at the end so that the run drains without $finish and the verdict stays the last line.
  initial
    while (running)
      #5 clk = ~clk;

  // VECTORS

  logic [319:0] vectors [MAX_LINES];
  int           lines;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/rs_rows.hex";
    for (int i = 0; i < MAX_LINES; i++)
      vectors[i] = SENTINEL;
    $readmemh(path, vectors);
    lines = 0;
    while (lines < MAX_LINES && vectors[lines] != SENTINEL)
      lines++;
  end

  // CHECKER

  logic [169:0] expected [$];
  logic [LATENCY-1:0] valid_history = '0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== valid_history[LATENCY-1]) begin
        errors++;
        $display("ERROR out_valid %b, expected %b at %0t", out_valid, valid_history[LATENCY-1], $time);
      end
      if (out_valid) begin
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR unexpected word at %0t", $time);
        end else begin
          logic [169:0] want;
          want = expected.pop_front();
          if ({out_mark, out_data} !== want) begin
            errors++;
            if (errors <= 10)
              $display("ERROR word %0d: mark %h data %h, expected mark %h data %h",
                       checked, out_mark, out_data, want[169:160], want[159:0]);
          end
          checked++;
        end
      end
      valid_history <= {valid_history[LATENCY-2:0], in_valid};
    end
  end

  // STIMULUS

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < lines; i++) begin
      @(negedge clk);
      while ($urandom_range(3) == 0) begin
        in_valid = 1'b0;
        in_data  = {5{$urandom()}};
        in_mark  = 10'($urandom());
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_data  = vectors[i][319:160];
      in_mark  = {4'($urandom()), 6'(i % ROW_WORDS)};
      expected.push_back({in_mark, vectors[i][159:0]});
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (lines == 0 || lines % ROW_WORDS != 0) begin
      errors++;
      $display("ERROR %s holds %0d vector lines, not a whole number of rows", path, lines);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d words never came out", expected.size());
    end
    $display("rs_parity: %0d rows, %0d words checked, %0d errors", lines / ROW_WORDS, checked, errors);
    running = 1'b0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
