`timescale 1ns/1ps

module xprop_tb;
  import siu_tb_pkg::*;

  // RUN CONFIGURATION

  localparam real CORE_PERIOD = 0.8888;
  localparam real RX_PERIOD = 1.4285;
  localparam int CONTROL_COUNT = 11 + 34;
  localparam int REPORT_LIMIT = 20;

  int          run_cycles;
  int          seed_arg;
  logic [63:0] seed;
  logic [63:0] rng_state;
  bit          known_idle;              // idle data driven as zeros instead of X
  bit          sources_on = 1'b0;

  // DUT PORTS

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [63:0]  host_in_data;
  logic         host_in_valid = 1'b0;
  logic         host_in_last;
  wire          host_in_ready;
  wire  [63:0]  host_out_data;
  wire          host_out_valid;
  wire          host_out_last;
  logic         host_out_ready = 1'b0;
  wire  [33:0]  scan_out;
  logic         rx_clk [8];
  logic         rx_rst_n [8];
  logic [159:0] rx_data [8];
  logic         rx_valid [8];
  wire  [7:0][159:0] tx_data;
  wire  [7:0]   tx_valid;

  siu_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .host_in_data(host_in_data), .host_in_valid(host_in_valid), .host_in_last(host_in_last),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data), .host_out_valid(host_out_valid), .host_out_last(host_out_last),
    .host_out_ready(host_out_ready),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in({34{1'bx}}), .scan_out(scan_out),
    .rx_clk0(rx_clk[0]), .rx_rst_n0(rx_rst_n[0]), .rx_data0(rx_data[0]), .rx_valid0(rx_valid[0]),
    .tx_data0(tx_data[0]), .tx_valid0(tx_valid[0]),
    .rx_clk1(rx_clk[1]), .rx_rst_n1(rx_rst_n[1]), .rx_data1(rx_data[1]), .rx_valid1(rx_valid[1]),
    .tx_data1(tx_data[1]), .tx_valid1(tx_valid[1]),
    .rx_clk2(rx_clk[2]), .rx_rst_n2(rx_rst_n[2]), .rx_data2(rx_data[2]), .rx_valid2(rx_valid[2]),
    .tx_data2(tx_data[2]), .tx_valid2(tx_valid[2]),
    .rx_clk3(rx_clk[3]), .rx_rst_n3(rx_rst_n[3]), .rx_data3(rx_data[3]), .rx_valid3(rx_valid[3]),
    .tx_data3(tx_data[3]), .tx_valid3(tx_valid[3]),
    .rx_clk4(rx_clk[4]), .rx_rst_n4(rx_rst_n[4]), .rx_data4(rx_data[4]), .rx_valid4(rx_valid[4]),
    .tx_data4(tx_data[4]), .tx_valid4(tx_valid[4]),
    .rx_clk5(rx_clk[5]), .rx_rst_n5(rx_rst_n[5]), .rx_data5(rx_data[5]), .rx_valid5(rx_valid[5]),
    .tx_data5(tx_data[5]), .tx_valid5(tx_valid[5]),
    .rx_clk6(rx_clk[6]), .rx_rst_n6(rx_rst_n[6]), .rx_data6(rx_data[6]), .rx_valid6(rx_valid[6]),
    .tx_data6(tx_data[6]), .tx_valid6(tx_valid[6]),
    .rx_clk7(rx_clk[7]), .rx_rst_n7(rx_rst_n[7]), .rx_data7(rx_data[7]), .rx_valid7(rx_valid[7]),
    .tx_data7(tx_data[7]), .tx_valid7(tx_valid[7])
  );

  function automatic int random_below(input int n);
    rng_state = mix64(rng_state + 64'h9E3779B97F4A7C15);
    return int'(rng_state[31:0] % 32'(n));
  endfunction

  // CLOCKS

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // RECEIVE SOURCES

  // Each member sends the bench's frame format at its own bit offset and clock phase. Every
  // member idles in the same cycles, about one in sixteen, so that the skew stays within a few
  // words and all members join at the first group frame start. Inputs change on the falling
  // receive edge.
  for (genvar gm = 0; gm < 8; gm++) begin : g_source
    localparam int M = gm;
    int            index;
    int            offset;
    int            header_serial = -1;
    logic [1919:0] header;
    logic [63:0]   gap_rng;
    bit            running = 1'b0;

    function automatic logic [159:0] aligned_word(input int i);
      int serial, pos;
      serial = i / FRAME_WORDS;
      pos = i % FRAME_WORDS;
      if (pos >= HEADER_WORDS) return prbs_word(seed, M, serial, pos);
      if (serial != header_serial) begin
        header = frame_header(seed, M, serial, 8'(serial + 20 * M), 1'b0);
        header_serial = serial;
      end
      return header[1919 - 160 * pos -: 160];
    endfunction

    initial begin : receive_clock
      rx_clk[M] = 1'b0;
      rx_valid[M] = 1'b0;
      rx_data[M] = {160{1'bx}};
      #(0.173 * M + 0.05);
      forever #(RX_PERIOD / 2.0) rx_clk[M] = ~rx_clk[M];
    end

    always @(negedge rx_clk[M]) begin : drive
      logic [319:0] pair;
      if (!running && sources_on) begin
        gap_rng = mix64(seed ^ 64'(M));
        offset = int'(gap_rng[15:0]) % 160;
        gap_rng = seed;
        index = 3 * FRAME_WORDS - 40 - M % 3;
        running = 1'b1;
      end
      gap_rng = mix64(gap_rng + 64'h632BE59BD9B4E019);
      if (running && gap_rng[3:0] != 4'd0) begin
        pair = {aligned_word(index - 1), aligned_word(index)};
        rx_data[M] <= 160'(pair >> offset);
        rx_valid[M] <= 1'b1;
        index++;
      end else begin
        rx_data[M] <= known_idle ? 160'd0 : {160{1'bx}};
        rx_valid[M] <= 1'b0;
      end
    end
  end

  // HOST REQUESTS

  int host_responses = 0;
  int host_errors = 0;

  task automatic send_request(input logic [63:0] beat0, input logic [63:0] beat1, input int beats);
    int waited;
    logic [63:0] beat;
    for (int b = 0; b < beats; b++) begin
      beat = b == 0 ? beat0 : beat1;
      @(negedge core_clk);
      host_in_data = beat;
      host_in_valid = 1'b1;
      host_in_last = b == beats - 1;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (host_in_ready !== 1'b1 && waited < 2000);
    end
    @(negedge core_clk);
    host_in_valid = 1'b0;
    host_in_data = known_idle ? 64'd0 : {64{1'bx}};
    host_in_last = known_idle ? 1'b0 : 1'bx;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (host_out_valid === 1'b1 && host_out_ready === 1'b1 && host_out_last === 1'b1) begin
        host_responses++;
        break;
      end
    end while (waited < 2000);
    if (waited >= 2000) host_errors++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    send_request({8'h01, 8'(random_below(256)), 32'd0, address}, {32'd0, value}, 2);
  endtask

  task automatic read_register(input logic [15:0] address);
    send_request({8'h02, 8'(random_below(256)), 32'd0, address}, 64'd0, 1);
  endtask

  always @(negedge core_clk) host_out_ready <= random_below(100) < 70;

  // Registers of every kind, a commit of new delays, the pattern tables enabled and a short
  // packet for the error path, then reads until the run ends
  initial begin : host_driver
    host_in_data = {64{1'bx}};
    host_in_last = 1'bx;
    wait (core_rst_n === 1'b1);
    repeat (8) @(posedge core_clk);
    read_register(16'h0000);
    for (int m = 0; m < 8; m++) begin
      write_register(16'h1000 * (m + 1) + 16'h101, 32'h40 + m);
      write_register(16'h1000 * (m + 1) + 16'h100, 32'h2);
      write_register(16'h1000 * (m + 1) + 16'h001, 32'h1);
      write_register(16'h0100 + 16 * m, 32'(5 * m));
      write_register(16'h0101 + 16 * m, 32'h3F);
    end
    write_register(16'h0002, 32'h1);
    send_request({8'h01, 8'h77, 32'd0, 16'h0100}, 64'd0, 1);
    forever begin
      read_register(16'h0001);
      read_register(16'h0003);
      read_register(16'h1000 * (random_below(8) + 1) + 16'h002);
      read_register(16'h0103 + 16 * random_below(8));
      repeat (random_below(40)) @(posedge core_clk);
    end
  end

  // X CHECK

  string control_name [CONTROL_COUNT];
  int    control_bad [CONTROL_COUNT];
  real   control_first [CONTROL_COUNT];
  int    reports = 0;
  int    checked_cycles = 0;
  int    tx_words [8];
  int    tx_data_x_valid [8];
  int    tx_data_x_idle [8];
  int    host_data_x_valid = 0;
  int    host_data_x_idle = 0;
  bit    checking = 1'b0;

  wire [CONTROL_COUNT-1:0] control = {scan_out, host_out_last, host_out_valid, host_in_ready, tx_valid};

  always @(negedge core_clk) begin : x_check
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < CONTROL_COUNT; i++)
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (control_bad[i] == 0) control_first[i] = $realtime;
          control_bad[i]++;
          if (reports < REPORT_LIMIT) begin
            reports++;
            $display("ERROR at %0.3f ns: %s is %b", $realtime, control_name[i], control[i]);
          end
        end
      for (int m = 0; m < 8; m++) begin
        if (tx_valid[m] === 1'b1) tx_words[m]++;
        if (^tx_data[m] === 1'bx) begin
          if (tx_valid[m] === 1'b1) tx_data_x_valid[m]++;
          else tx_data_x_idle[m]++;
        end
      end
      if (^host_out_data === 1'bx) begin
        if (host_out_valid === 1'b1) host_data_x_valid++;
        else host_data_x_idle++;
      end
    end
  end

  // START

  initial begin : main
    int failed;
    int known_at;
    // The members send from about cycle 12,400.
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 20000;
    if (!$value$plusargs("seed=%d", seed_arg)) seed_arg = 1;
    known_idle = $test$plusargs("known_idle");
    seed = mix64(64'(seed_arg) ^ 64'h51D5_1D00);
    rng_state = seed;

    for (int m = 0; m < 8; m++) begin
      control_name[m] = $sformatf("tx_valid%0d", m);
      tx_words[m] = 0;
      tx_data_x_valid[m] = 0;
      tx_data_x_idle[m] = 0;
      rx_rst_n[m] = 1'b0;
    end
    control_name[8] = "host_in_ready";
    control_name[9] = "host_out_valid";
    control_name[10] = "host_out_last";
    for (int i = 0; i < 34; i++) control_name[11 + i] = $sformatf("scan_out[%0d]", i);
    for (int i = 0; i < CONTROL_COUNT; i++) control_bad[i] = 0;
    if (known_idle) $display("INFO: seed %0d, %0d core cycles after reset, idle data zero", seed_arg, run_cycles);
    else $display("INFO: seed %0d, %0d core cycles after reset, idle data X", seed_arg, run_cycles);
    $display("INFO: control outputs tx_valid0 to tx_valid7, host_in_ready, host_out_valid, host_out_last, scan_out[33:0]");
    $display("INFO: data outputs tx_data0 to tx_data7, host_out_data");

    // Reset long enough for the synchronizer and both pipeline stages
    known_at = -1;
    for (int c = 0; c < 12; c++) begin
      @(negedge core_clk);
      if (known_at < 0 && ^control !== 1'bx)
        known_at = c;
      if (c == 6) for (int m = 0; m < 8; m++) rx_rst_n[m] = 1'b1;
    end
    $display("INFO: control outputs known %0d core cycles into reset", known_at);
    core_rst_n = 1'b1;
    checking = 1'b1;
    sources_on = 1'b1;

    repeat (run_cycles) @(posedge core_clk);
    checking = 1'b0;

    failed = 0;
    for (int i = 0; i < CONTROL_COUNT; i++)
      if (control_bad[i] != 0) begin
        failed++;
        $display("FAIL  %s: X or Z in %0d cycles, first at %0.3f ns", control_name[i], control_bad[i],
                 control_first[i]);
      end
    if (failed == 0) $display("PASS  control outputs: no X or Z in %0d cycles", checked_cycles);
    for (int m = 0; m < 8; m++) begin
      $display("INFO: tx_data%0d X in %0d cycles with tx_valid%0d high and %0d with it low, %0d words sent",
               m, tx_data_x_valid[m], m, tx_data_x_idle[m], tx_words[m]);
      if (tx_words[m] == 0) begin
        failed++;
        $display("FAIL  tx_valid%0d: member %0d sent no word, so its transmit path was not exercised", m, m);
      end
    end
    $display("INFO: host_out_data X in %0d cycles with host_out_valid high and %0d with it low",
             host_data_x_valid, host_data_x_idle);
    $display("INFO: %0d host responses, %0d requests without one", host_responses, host_errors);
    if (host_responses == 0 || host_errors != 0) begin
      failed++;
      $display("FAIL  host port: %0d responses, %0d requests left unanswered", host_responses, host_errors);
    end
    if (failed == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d failed", failed);
    $finish;
  end

endmodule
