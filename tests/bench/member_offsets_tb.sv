`timescale 1ns/1ps
// Partition locked at each bit offset in turn through its own pins.
module member_offsets_tb;

  localparam int          FRAME_WORDS  = 4352;
  localparam int          ROW_WORDS    = 34;
  localparam int          OFFSETS      = 160;
  localparam logic [47:0] LOCK_PATTERN = 48'hF6F6F6282828;
  localparam logic [11:0] LOCK_ADDRESS = 12'h002;
  localparam real         RX_PERIOD    = 1.4285;
  localparam int          LEAD_WORDS   = 16;  // ahead of the first marker, covering the reset release
  localparam int          TAIL_WORDS   = 8;   // after the second marker
  localparam real         WATCHDOG_US  = 1400.0;
  localparam int          MAX_ERRORS   = 12;

  // CLOCKS

  real          core_period = 0.8888;
  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;

  initial begin : core_clock
    real next;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    next = 0.0;
    forever begin
      next = next + core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  end

  // The receive clock starts a third of a core cycle late, so its edges never meet the core edges
  // at time 0.
  initial begin : rx_clock
    real next;
    next = 0.3;
    forever begin
      #(next - $realtime);
      rx_clk = ~rx_clk;
      next = next + RX_PERIOD / 2.0;
    end
  end

  // DESIGN UNDER TEST

  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [159:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire  [159:0] tx_data;
  wire          tx_valid;
  wire  [159:0] ing_data;
  wire  [9:0]   ing_mark;
  wire          ing_valid;
  wire          ing_count;
  wire  [31:0]  cfg_rdata;
  wire          cfg_rvalid;
  wire  [3:0]   scan_out;

  siu_member dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_data   (ing_data),
    .ing_mark   (ing_mark),
    .ing_valid  (ing_valid),
    .ing_count  (ing_count),
    .egr_data   (160'd0),
    .egr_mark   (10'd0),
    .egr_valid  (1'b0),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_rvalid (cfg_rvalid),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // ERRORS

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // STREAM

  logic [63:0] seed = 64'd1;
  int          offset = 0;

  function automatic logic [63:0] mix64(logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Word n of the aligned stream at one offset, with the lock pattern at the head of words 0 and
  // FRAME_WORDS
  function automatic logic [159:0] aligned_word(int bit_offset, int n);
    logic [63:0]  key;
    logic [63:0]  low;
    logic [159:0] word;
    key  = mix64(seed ^ {16'd0, 16'(bit_offset), 32'(n)});
    low  = mix64(key ^ 64'd3);
    word = {mix64(key ^ 64'd1), mix64(key ^ 64'd2), low[63:32]};
    if (n == 0 || n == FRAME_WORDS)
      word[159:112] = LOCK_PATTERN;
    return word;
  endfunction

  function automatic logic [9:0] expected_mark(int n);
    int position;
    position = n % FRAME_WORDS;
    return {1'b1, position < ROW_WORDS, 1'b0, position == 0, 6'(position % ROW_WORDS)};
  endfunction

  // Aligned word n starts at bit offset b of receive word n, so receive word n holds the last b
  // bits of aligned word n-1 ahead of the first 160-b bits of aligned word n.
  task automatic send_frame(int bit_offset);
    logic [159:0] previous;
    logic [159:0] word;
    logic [319:0] pair;
    previous = aligned_word(bit_offset, -LEAD_WORDS - 1);
    for (int n = -LEAD_WORDS; n <= FRAME_WORDS + TAIL_WORDS; n++) begin
      word = aligned_word(bit_offset, n);
      pair = {previous, word};
      @(negedge rx_clk);
      rx_data  = pair[159 + bit_offset -: 160];
      rx_valid = 1'b1;
      previous = word;
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
  endtask

  // INGRESS CHECKER
  // Lock comes with the second marker, so the first word delivered is aligned word FRAME_WORDS.

  bit checking = 1'b0;
  int next_word = FRAME_WORDS;
  int delivered = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (ing_valid) begin
        if (ing_data != aligned_word(offset, next_word))
          fail($sformatf("bit offset %0d: word %0d differs at ing_data", offset, next_word));
        if (ing_mark != expected_mark(next_word))
          fail($sformatf("bit offset %0d: word %0d marks %03h, expected %03h", offset, next_word,
                         ing_mark, expected_mark(next_word)));
        next_word++;
        delivered++;
      end else if (ing_mark[9] && delivered == 0) begin
        fail($sformatf("bit offset %0d: lock bit high before the frame start word", offset));
      end
    end
  end

  // REGISTER READ

  task automatic read_lock(output logic [31:0] value);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = LOCK_ADDRESS;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    @(negedge core_clk);
    value = cfg_rdata;
    if (cfg_rvalid !== 1'b1)
      fail($sformatf("bit offset %0d: no cfg_rvalid two cycles after the read of LOCK", offset));
  endtask

  // SEQUENCE

  initial begin : sequence_main
    logic [31:0] lock;
    int          expected_words;
    real         start_time;

    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;

    // Power-up reset of both sides
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
    start_time = $realtime;

    // One frame and a marker per offset, each after a receive reset
    for (offset = 0; offset < OFFSETS; offset++) begin
      @(negedge rx_clk);
      rx_rst_n = 1'b0;
      repeat (2) @(negedge core_clk);
      read_lock(lock);
      if (lock[0] !== 1'b0)
        fail($sformatf("bit offset %0d: LOCK reads %08h in the receive reset", offset, lock));
      next_word = FRAME_WORDS;
      delivered = 0;
      @(negedge rx_clk);
      rx_rst_n = 1'b1;

      send_frame(offset);

      // Drain and read back
      repeat (16) @(negedge core_clk);
      read_lock(lock);
      if (lock !== {16'd0, 8'(offset), 8'd1})
        fail($sformatf("bit offset %0d: LOCK reads %08h, expected %08h", offset, lock,
                       {16'd0, 8'(offset), 8'd1}));

      // The last receive word completes the aligned word before it, except at bit offset 0
      expected_words = offset == 0 ? TAIL_WORDS + 1 : TAIL_WORDS;
      if (delivered != expected_words)
        fail($sformatf("bit offset %0d: %0d words delivered after lock, expected %0d", offset,
                       delivered, expected_words));
      if (ing_mark[9] !== 1'b1)
        fail($sformatf("bit offset %0d: lock bit low on ing_mark after lock", offset));

      // A failing offset ends the run, so a mutant run stops early
      if (errors > 0)
        break;
    end

    if (errors == 0) begin
      $display("%0d bit offsets locked and read back in %0.1f us", OFFSETS,
               ($realtime - start_time) / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
