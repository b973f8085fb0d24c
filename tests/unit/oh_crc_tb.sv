// Unit testbench for oh_crc against the model's overhead vectors.
module oh_crc_tb;

  localparam int ROW_WORDS = 34;
  localparam int MAX_CASES = 64;
  localparam logic [1279:0] SENTINEL = {{640{1'b1}}, 640'd0};

  logic         clk = 1'b0;
  logic         running = 1'b1;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_data = '0;
  logic [9:0]   in_mark = '0;
  logic         out_valid;
  logic [159:0] out_data;
  logic [9:0]   out_mark;

  oh_crc dut (.*);

  // The clock stops at the end so that the run drains without $finish and the verdict stays the last line.
  initial
    while (running)
      #5 clk = ~clk;

  // VECTORS

  logic [1279:0] vectors [MAX_CASES];
  int            cases;
  string         path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/oh_crc.hex";
    for (int i = 0; i < MAX_CASES; i++)
      vectors[i] = SENTINEL;
    $readmemh(path, vectors);
    cases = 0;
    while (cases < MAX_CASES && vectors[cases] != SENTINEL)
      cases++;
  end

  // CHECKER

  logic [169:0] expected [$];
  logic         valid_before = 1'b0;
  int           errors = 0;
  int           checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== valid_before) begin
        errors++;
        $display("ERROR out_valid %b, expected %b at %0t", out_valid, valid_before, $time);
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
      valid_before <= in_valid;
    end
  end

  // STIMULUS

  task automatic send_word(logic [159:0] data, logic [9:0] mark, logic [159:0] result);
    @(negedge clk);
    while ($urandom_range(3) == 0) begin
      in_valid = 1'b0;
      in_data  = {5{$urandom()}};
      in_mark  = 10'($urandom());
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data  = data;
    in_mark  = mark;
    expected.push_back({mark, result});
  endtask

  // Each case goes out as a first row, where the CRC is replaced, and again as
  // an ordinary row, where words 8 to 11 must pass unchanged.
  task automatic send_row(logic [639:0] overhead, logic [639:0] result, logic first_row);
    logic [159:0] data;
    logic [159:0] want;
    for (int w = 0; w < ROW_WORDS; w++) begin
      data = {5{$urandom()}};
      want = data;
      if (w >= 8 && w <= 11) begin
        data = overhead[639 - 160*(w - 8) -: 160];
        want = first_row ? result[639 - 160*(w - 8) -: 160] : data;
      end
      send_word(data, {1'b1, first_row, 1'b0, first_row && w == 0, 6'(w)}, want);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < cases; i++) begin
      send_row(vectors[i][1279:640], vectors[i][639:0], 1'b1);
      send_row(vectors[i][1279:640], vectors[i][639:0], 1'b0);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (cases == 0) begin
      errors++;
      $display("ERROR no vectors read from %s", path);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d words never came out", expected.size());
    end
    $display("oh_crc: %0d cases, %0d words checked, %0d errors", cases, checked, errors);
    running = 1'b0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
