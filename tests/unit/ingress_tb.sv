// Unit testbench for the ingress chain from the receive pins to the ingress output register.
module ingress_tb;

  localparam int          FRAME_WORDS  = 4352;
  localparam int          ROW_WORDS    = 34;
  localparam logic [47:0] LOCK_PATTERN = 48'hF6F6F6282828;
  localparam realtime     CORE_HALF    = 444.4ps;
  localparam realtime     RX_HALF      = 714.25ps;
  localparam int          MAX_ERRORS   = 12;

  // Latency budget from the FIFO read register to the ingress output register
  localparam int          FIFO_LATENCY_CYCLES   = 18;
  localparam int          OUTPUT_TO_PORT_CYCLES = 13;
  localparam int          INGRESS_CYCLES        = FIFO_LATENCY_CYCLES - OUTPUT_TO_PORT_CYCLES;

  // CLOCKS AND PORTS

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [159:0] rx_data = '0;
  logic         rx_valid = 1'b0;

  // The clocks stop at the end, so the run ends without $finish and the verdict is the last line.
  bit running = 1'b1;

  initial
    while (running)
      #(CORE_HALF) core_clk = ~core_clk;

  initial
    while (running)
      #(RX_HALF) rx_clk = ~rx_clk;

  // DESIGN UNDER TEST

  logic         rx_clk_int;
  logic         rx_side_rst_n;
  logic         core_side_rst_n;
  logic         port_valid;
  logic [159:0] port_data;
  logic         fifo_valid;
  logic [159:0] fifo_data;
  logic         window_valid;
  logic [319:0] window;
  logic [7:0]   window_offset;
  logic         window_locked;
  logic         window_frame_start;
  logic [7:0]   lock_offset;
  logic         locked;
  logic         lock_lost;
  logic         aligned_valid;
  logic [159:0] aligned_data;
  logic         aligned_locked;
  logic         aligned_frame_start;
  logic         count_valid;
  logic         marked_valid;
  logic [159:0] marked_data;
  logic [9:0]   marked_mark;
  logic [159:0] ing_data;
  logic [9:0]   ing_mark;
  logic         ing_valid;
  logic         ing_count;

  clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .select  (1'b0),
    .clk_out (rx_clk_int)
  );

  member_resets u_member_resets (
    .core_clk        (core_clk),
    .rx_clk_int      (rx_clk_int),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .scan_mode       (1'b0),
    .rx_side_rst_n   (rx_side_rst_n),
    .core_side_rst_n (core_side_rst_n)
  );

  rx_port u_rx_port (
    .clk      (rx_clk_int),
    .rst_n    (rx_side_rst_n),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .data     (port_data),
    .valid    (port_valid)
  );

  rx_fifo u_rx_fifo (
    .wr_clk   (rx_clk_int),
    .wr_rst_n (rx_side_rst_n),
    .wr_valid (port_valid),
    .wr_data  (port_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data)
  );

  am_lock u_am_lock (
    .clk             (core_clk),
    .rst_n           (core_side_rst_n),
    .in_valid        (fifo_valid),
    .in_data         (fifo_data),
    .out_valid       (window_valid),
    .out_window      (window),
    .out_offset      (window_offset),
    .out_locked      (window_locked),
    .out_frame_start (window_frame_start),
    .lock_offset     (lock_offset),
    .locked          (locked),
    .lock_lost       (lock_lost)
  );

  aligner u_aligner (
    .clk             (core_clk),
    .rst_n           (core_side_rst_n),
    .in_valid        (window_valid),
    .in_window       (window),
    .in_offset       (window_offset),
    .in_locked       (window_locked),
    .in_frame_start  (window_frame_start),
    .out_valid       (aligned_valid),
    .out_data        (aligned_data),
    .out_locked      (aligned_locked),
    .out_frame_start (aligned_frame_start),
    .count_valid     (count_valid)
  );

  oh_extract u_oh_extract (
    .clk            (core_clk),
    .rst_n          (core_side_rst_n),
    .in_valid       (aligned_valid),
    .in_data        (aligned_data),
    .in_locked      (aligned_locked),
    .in_frame_start (aligned_frame_start),
    .out_valid      (marked_valid),
    .out_data       (marked_data),
    .out_mark       (marked_mark)
  );

  ing_port u_ing_port (
    .clk       (core_clk),
    .rst_n     (core_side_rst_n),
    .in_valid  (marked_valid),
    .in_data   (marked_data),
    .in_mark   (marked_mark),
    .count_in  (count_valid),
    .ing_data  (ing_data),
    .ing_mark  (ing_mark),
    .ing_valid (ing_valid),
    .ing_count (ing_count)
  );

  // ERRORS

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %t: %s", $realtime, message);
  endfunction

  // STREAM SEGMENTS
  // Each reset starts a new segment with its own bit offset, start word and MFAS sequence.

  int segment = 0;
  int expected_offset_error = 0;

  function automatic int segment_offset(int seg);
    case (seg)
      0:       return 77;
      1:       return 0;
      2:       return 159;
      4:       return 0;
      5:       return 112;
      6:       return 45;
      default: return 31;
    endcase
  endfunction

  function automatic int segment_start(int seg);
    case (seg)
      0:       return 1234;
      1:       return 3 * FRAME_WORDS + 4000;
      2:       return 5 * FRAME_WORDS;
      4:       return 7 * FRAME_WORDS + 100;
      5:       return 11 * FRAME_WORDS + 2000;
      6:       return 20 * FRAME_WORDS + 3000;
      default: return 250 * FRAME_WORDS + 17;
    endcase
  endfunction

  // Segment 0 misses one marker, then two in a row, then three in a row.
  function automatic bit marker_bad(int seg, int frame);
    return seg == 0 && (frame == 5 || frame == 7 || frame == 8 || frame >= 10 && frame <= 12);
  endfunction

  function automatic logic [7:0] frame_mfas(int seg, int frame);
    if (seg == 0)
      return frame < 8 ? 8'((frame + 251) % 256) : 8'((frame + 242) % 256);
    case (frame % 3)
      0:       return 8'hFF;
      1:       return 8'h00;
      default: return 8'hFE;
    endcase
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word n of the aligned stream of a segment
  function automatic logic [159:0] aligned_word(int seg, int n);
    logic [159:0] word;
    int           frame;
    int           position;

    for (int lane = 0; lane < 5; lane++)
      word[32*lane +: 32] = mix(32'(n) * 32'h9E3779B1 ^ 32'(lane) * 32'h85EBCA77 ^ 32'(seg + 1) * 32'hC2B2AE3D);

    frame    = n / FRAME_WORDS;
    position = n % FRAME_WORDS;
    if (position == 0)
      word[159:112] = marker_bad(seg, frame) ? LOCK_PATTERN ^ 48'h000400000000 : LOCK_PATTERN;
    if (position == 8)
      word[159:152] = frame_mfas(seg, frame);

    // Lock patterns in frame 3 of segment 0, at another offset and at the right offset in the
    // wrong word, which a locked member must ignore
    if (seg == 0 && n == 3 * FRAME_WORDS + 500)
      word[100 -: 48] = LOCK_PATTERN;
    if (seg == 0 && n == 3 * FRAME_WORDS + 1000)
      word[159:112] = LOCK_PATTERN;
    return word;
  endfunction

  // Aligned word n starts at bit s of receive word n
  function automatic logic [159:0] receive_word(int seg, int n);
    logic [319:0] pair;
    int           offset;
    offset = segment_offset(seg);
    pair   = {aligned_word(seg, n - 1), aligned_word(seg, n)};
    return pair[159 + offset -: 160];
  endfunction

  function automatic int lock_frame(int seg, int first_frame);
    int frame;
    frame = first_frame;
    while (marker_bad(seg, frame) || marker_bad(seg, frame + 1))
      frame++;
    return frame + 1;
  endfunction

  function automatic int loss_word(int seg, int lock_at);
    for (int frame = lock_at / FRAME_WORDS + 1; frame < lock_at / FRAME_WORDS + 64; frame++)
      if (marker_bad(seg, frame) && marker_bad(seg, frame + 1) && marker_bad(seg, frame + 2))
        return (frame + 2) * FRAME_WORDS;
    return -1;
  endfunction

  // RECEIVE DRIVER
  // Roughly one cycle in four is a gap, with an occasional longer gap, unless full_rate is set.

  bit          feeding = 1'b0;
  bit          full_rate = 1'b0;
  int          drive_index;
  int          pin_index;
  int          pin_segment;
  int          port_index;
  int          port_segment;
  logic [31:0] gap_state = 32'h1D872B41;
  int          long_gap = 0;

  always @(posedge rx_clk) begin
    gap_state = mix(gap_state + 32'd1);
    if (long_gap > 0) begin
      long_gap--;
      rx_valid <= 1'b0;
    end else if (feeding && (full_rate || gap_state[1:0] != 2'd0)) begin
      rx_valid    <= 1'b1;
      rx_data     <= receive_word(segment, drive_index);
      pin_index   <= drive_index;
      pin_segment <= segment;
      drive_index++;
    end else begin
      rx_valid <= 1'b0;
      if (gap_state[15:8] == 8'd0)
        long_gap = 12;
    end
  end

  always @(posedge rx_clk_int) begin
    port_index   <= pin_index;
    port_segment <= pin_segment;
  end

  // FIFO SCOREBOARD
  // Every word read must be the oldest word written since the last reset of either side.

  function automatic longint word_key(int seg, int n);
    return longint'(seg) * 64'h1_0000_0000 + longint'(n);
  endfunction

  logic [159:0] fifo_expect [$];
  longint       fifo_expect_key [$];
  realtime      read_time [longint];   // FIFO read of each receive word, by word_key
  int           fifo_peak = 0;
  bit           await_first_write = 1'b1;
  int           expected_lock = -1;
  int           last_written = -1;

  always @(posedge rx_clk_int) begin
    if (rx_side_rst_n && port_valid) begin
      fifo_expect.push_back(port_data);
      fifo_expect_key.push_back(word_key(port_segment, port_index));
      if (fifo_expect.size() > fifo_peak)
        fifo_peak = fifo_expect.size();
      if (port_segment != segment)
        fail($sformatf("word of segment %0d written after the reset", port_segment));
      if (await_first_write) begin
        await_first_write = 1'b0;
        expected_lock = lock_frame(segment, (port_index + FRAME_WORDS - 1) / FRAME_WORDS) * FRAME_WORDS;
      end
      last_written = port_index;
    end
  end

  always @(posedge core_clk) begin
    if (fifo_valid) begin
      if (fifo_expect.size() == 0) begin
        fail("FIFO read with nothing written since the reset");
      end else begin
        if (fifo_data != fifo_expect.pop_front())
          fail("FIFO read a word out of order");
        read_time[fifo_expect_key.pop_front()] = $realtime;
      end
    end
    if (!core_side_rst_n) begin
      fifo_expect.delete();
      fifo_expect_key.delete();
    end
  end

  // OUTPUT CHECKER

  bit   episode = 1'b0;
  int   episode_segment;
  int   next_word;
  int   episode_first;
  int   episode_words = 0;
  int   expected_loss = -1;
  int   lock_word;
  string step_name = "segment 0";
  int   locks = 0;
  int   losses = 0;
  int   lost_pulses = 0;
  int   reset_drops = 0;
  int   multiframe_marks = 0;
  int   uncounted = 0;
  int   latency_words = 0;
  int   latency_words_offset_zero = 0;
  int   latency_max = 0;
  int   late_words = 0;
  int   late_words_episode = 0;
  logic mark_lock_last = 1'b0;
  logic count_last = 1'b0;
  logic count_before = 1'b0;
  logic reset_last = 1'b1;
  logic reset_before = 1'b1;

  function automatic logic [9:0] expected_mark(int seg, int n, int first);
    int          position;
    logic [9:0]  mark;
    position = n % FRAME_WORDS;
    mark     = 10'(position % ROW_WORDS);
    mark[6]  = position == 0;
    mark[7]  = position == 0 && n - FRAME_WORDS >= first && frame_mfas(seg, n / FRAME_WORDS - 1) == 8'hFF;
    mark[8]  = position < ROW_WORDS;
    mark[9]  = 1'b1;
    return mark;
  endfunction

  // The receive word that completes aligned word n
  function automatic int last_receive_word(int seg, int n);
    return segment_offset(seg) == 0 ? n : n + 1;
  endfunction

  function automatic void check_latency(int seg, int n);
    longint key;
    int     cycles;
    key = word_key(seg, last_receive_word(seg, n));
    if (!read_time.exists(key)) begin
      fail($sformatf("word %0d of segment %0d delivered, but receive word %0d was never read",
                     n, seg, last_receive_word(seg, n)));
      return;
    end
    cycles = int'(($realtime - read_time[key]) / (2 * CORE_HALF));
    if (cycles > latency_max)
      latency_max = cycles;
    if (cycles > INGRESS_CYCLES) begin
      if (late_words_episode == 0)
        fail($sformatf("word %0d of segment %0d at bit offset %0d delivered %0d core cycles after the FIFO read of receive word %0d, limit %0d",
                       n, seg, segment_offset(seg), cycles, last_receive_word(seg, n), INGRESS_CYCLES));
      late_words_episode++;
      late_words++;
    end
    latency_words++;
    if (segment_offset(seg) == 0 && full_rate)
      latency_words_offset_zero++;
  endfunction

  always @(posedge core_clk) begin
    // Count two cycles ahead, except where a reset cut the pipeline
    if (reset_last && reset_before) begin
      if (ing_valid != count_before)
        fail($sformatf("ing_valid %0b but ing_count two cycles earlier %0b", ing_valid, count_before));
    end else if (count_before && !ing_valid) begin
      uncounted++;
    end

    if (ing_valid && !ing_mark[9])
      fail("ing_valid without the lock bit");

    // Lock rises only with a delivered frame start word. A lock on a later frame is reported
    // once, and the stream is checked on from that frame.
    if (ing_mark[9] && !mark_lock_last) begin
      lock_word = expected_lock;
      if (!ing_valid) begin
        fail("lock bit rose without a word");
      end else if (ing_data != aligned_word(segment, expected_lock)) begin
        for (int frame = expected_lock / FRAME_WORDS + 3; frame > expected_lock / FRAME_WORDS; frame--)
          if (ing_data == aligned_word(segment, frame * FRAME_WORDS))
            lock_word = frame * FRAME_WORDS;
        if (lock_word == expected_lock)
          fail($sformatf("first word after lock is not frame start word %0d (%s)", expected_lock, step_name));
        else
          fail($sformatf("lock on the marker of frame %0d, expected frame %0d (%s)", lock_word / FRAME_WORDS,
                         expected_lock / FRAME_WORDS, step_name));
      end
      if (int'(lock_offset) != segment_offset(segment) + expected_offset_error)
        fail($sformatf("lock at bit offset %0d, expected %0d", lock_offset,
                       segment_offset(segment) + expected_offset_error));
      episode            = 1'b1;
      episode_segment    = segment;
      next_word          = lock_word;
      episode_first      = lock_word;
      episode_words      = 0;
      late_words_episode = 0;
      expected_loss      = loss_word(segment, lock_word);
      locks++;
    end

    // Lock falls by loss or by reset
    if (!ing_mark[9] && mark_lock_last) begin
      episode = 1'b0;
      if (!reset_last) begin
        reset_drops++;
      end else begin
        losses++;
        if (next_word != expected_loss)
          fail($sformatf("lock lost before word %0d, expected before word %0d", next_word, expected_loss));
        expected_lock = lock_frame(segment, next_word / FRAME_WORDS) * FRAME_WORDS;
      end
    end

    if (ing_valid && episode) begin
      if (ing_data != aligned_word(episode_segment, next_word))
        fail($sformatf("word %0d of segment %0d differs", next_word, episode_segment));
      if (ing_mark != expected_mark(episode_segment, next_word, episode_first))
        fail($sformatf("word %0d marks %03h, expected %03h", next_word, ing_mark,
                       expected_mark(episode_segment, next_word, episode_first)));
      if (ing_mark[7])
        multiframe_marks++;
      check_latency(episode_segment, next_word);
      next_word++;
      episode_words++;
    end

    if (lock_lost)
      lost_pulses++;

    mark_lock_last = ing_mark[9];
    count_before   = count_last;
    count_last     = ing_count;
    reset_before   = reset_last;
    reset_last     = core_side_rst_n;
  end

  // CLOCK GATE MODEL

  logic gate_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   enabled_cycles = 0;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always @(posedge core_clk) begin
    if (gate_enable)
      enabled_cycles++;
    gate_enable <= gap_state[5];
  end

  always @(posedge gated_clk)
    gated_edges++;

  // SEQUENCE

  task automatic wait_words(int words, string what);
    int cycles;
    step_name = what;
    cycles = 0;
    while (episode && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end
    if (episode)
      fail($sformatf("lock held through the reset (%s)", what));
    cycles = 0;
    while (!(episode && episode_words >= words) && cycles < 8 * FRAME_WORDS) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 8 * FRAME_WORDS)
      fail($sformatf("no lock within %0d core cycles (%s)", cycles, what));
  endtask

  // Reset a set number of core cycles after the receive edge that writes a frame start word into
  // the FIFO, while that word crosses to core_clk, and release it with words still arriving. The
  // stream runs on, so lock must come with the second marker received whole after the reset.
  task automatic reset_after_marker(bit core_reset, real delay_cycles, realtime width, string what);
    do begin
      @(posedge rx_clk_int);
      #(1ps);
    end while (!(port_valid && port_segment == segment && port_index % FRAME_WORDS == 0));
    @(posedge rx_clk_int);
    #(delay_cycles * 2 * CORE_HALF);
    if (core_reset)
      core_rst_n = 1'b0;
    else
      rx_rst_n = 1'b0;
    await_first_write = 1'b1;
    #(width);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    wait_words(1000, what);
  endtask

  task automatic start_segment(int seg);
    segment           = seg;
    drive_index       = segment_start(seg);
    await_first_write = 1'b1;
  endtask

  initial begin
    int last_delivered;
    $timeformat(-9, 3, " ns", 0);
    if ($test$plusargs("wrong_offset"))
      expected_offset_error = 1;

    // Power-up reset with the stream already running
    start_segment(0);
    feeding = 1'b1;
    repeat (10) @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b1;
    repeat (3) @(posedge rx_clk);
    #(100ps);
    rx_rst_n = 1'b1;

    // Lock, single and double misses, loss after three, relock
    while (drive_index < 16 * FRAME_WORDS + 2000)
      @(posedge rx_clk);
    if (locks != 2 || losses != 1)
      fail($sformatf("segment 0 saw %0d locks and %0d losses, expected 2 and 1", locks, losses));

    // Resets change away from clock edges, so the segment switch never races a write
    // Receive reset of ten receive cycles
    @(posedge rx_clk);
    #(100ps);
    rx_rst_n = 1'b0;
    start_segment(1);
    repeat (10) @(posedge rx_clk);
    #(100ps);
    rx_rst_n = 1'b1;
    wait_words(FRAME_WORDS + 1000, "segment 1");

    // Receive reset shorter than a receive cycle
    @(posedge rx_clk);
    #(300ps);
    rx_rst_n = 1'b0;
    start_segment(2);
    #(200ps);
    rx_rst_n = 1'b1;
    wait_words(FRAME_WORDS + 1000, "segment 2");

    // Core reset for a single core cycle
    @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b0;
    start_segment(3);
    @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b1;
    wait_words(FRAME_WORDS + 1000, "segment 3");

    // Full rate from here on
    full_rate = 1'b1;

    // Bit offset 0, then resets just after a marker at three offsets
    @(posedge rx_clk);
    #(100ps);
    rx_rst_n = 1'b0;
    start_segment(4);
    repeat (3) @(posedge rx_clk);
    #(100ps);
    rx_rst_n = 1'b1;
    wait_words(FRAME_WORDS + 1000, "segment 4");
    reset_after_marker(1'b0, 3.0, 0.4ns, "receive reset 3.0 cycles after a marker at offset 0");
    reset_after_marker(1'b1, 4.0, 4 * 2 * CORE_HALF, "core reset 4.0 cycles after a marker at offset 0");

    @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b0;
    start_segment(5);
    repeat (4) @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b1;
    wait_words(1000, "segment 5");
    reset_after_marker(1'b0, 3.2, 33ns, "receive reset 3.2 cycles after a marker at offset 112");
    reset_after_marker(1'b1, 3.8, 8 * 2 * CORE_HALF, "core reset 3.8 cycles after a marker at offset 112");

    @(posedge rx_clk);
    #(100ps);
    rx_rst_n = 1'b0;
    start_segment(6);
    #(2ns);
    rx_rst_n = 1'b1;
    wait_words(1000, "segment 6");
    reset_after_marker(1'b0, 2.6, 3ns, "receive reset 2.6 cycles after a marker at offset 45");
    reset_after_marker(1'b1, 3.6, 6 * 2 * CORE_HALF, "core reset 3.6 cycles after a marker at offset 45");

    // Drain
    feeding = 1'b0;
    repeat (100) @(posedge core_clk);
    @(negedge core_clk);

    last_delivered = segment_offset(segment) == 0 ? last_written : last_written - 1;
    if (!episode || next_word != last_delivered + 1)
      fail($sformatf("delivered up to word %0d, expected %0d", next_word - 1, last_delivered));
    if (fifo_expect.size() != 0)
      fail($sformatf("%0d words left in the FIFO", fifo_expect.size()));
    if (locks != 14 || losses != 1 || reset_drops != 12)
      fail($sformatf("%0d locks, %0d losses, %0d reset drops, expected 14, 1 and 12",
                     locks, losses, reset_drops));
    if (lost_pulses != 1)
      fail($sformatf("%0d lock_lost pulses, expected 1", lost_pulses));
    if (multiframe_marks == 0)
      fail("no multiframe start was marked");
    if (late_words > 0)
      fail($sformatf("%0d words delivered more than %0d core cycles after the FIFO read", late_words, INGRESS_CYCLES));
    if (latency_words_offset_zero == 0)
      fail("no word at bit offset 0 and full rate was timed from the FIFO read");
    if (gated_edges != enabled_cycles)
      fail($sformatf("clock gate passed %0d edges for %0d enabled cycles", gated_edges, enabled_cycles));

    $display("locks %0d, losses %0d, multiframe starts %0d, FIFO peak %0d words, counted words cut by reset %0d",
             locks, losses, multiframe_marks, fifo_peak, uncounted);
    $display("%0d words timed from the FIFO read, %0d of them at bit offset 0 and full rate, largest %0d core cycles",
             latency_words, latency_words_offset_zero, latency_max);
    $display("clock gate passed %0d of %0d edges", gated_edges, enabled_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    running = 1'b0;
  end

endmodule
