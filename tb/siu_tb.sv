`timescale 1ns/1ps
// The checker's functions stay out of line to keep the build small, and they share module state.
// verilator lint_off IMPURE

module siu_tb;
  import siu_tb_pkg::*;

  // RUN CONFIGURATION

  localparam int RING = 16384;              // receive time records per member
  localparam int RING_MASK = RING - 1;
  localparam int JOIN_LIMIT = 464;
  localparam int LEAD_MARGIN = 5;           // words of lead uncertainty near the join limit
  localparam int LATENCY_CYCLES = 24;
  localparam int FIFO_LATENCY_CYCLES = 18;  // FIFO read to the transmit port
  localparam int SRC_STALL = 0, SRC_RUN = 1, SRC_OUTAGE = 2;
  localparam int ST_IDLE = 0, ST_SYNC = 1, ST_RUN = 2, ST_LOST = 3;
  localparam logic [7:0] OP_WRITE = 8'h01, OP_READ = 8'h02;

  string       test_name;
  int          seed_arg;
  logic [63:0] seed;
  real         bench_period;       // core_clk in func, scan_clk in shift
  bit          shift_mode = 1'b0;  // scan_mode high, every clock from scan_clk
  bit          scan_enable = 1'b0;
  logic [33:0] scan_data = '0;
  real         rx_period [8];
  real         rx_phase [8];
  bit          trace_group;
  int          skew [8];            // words ahead of the latest member
  int          bit_offset [8];
  int          mfas_offset [8];
  int          valid_percent [8];   // receive words per 100 cycles
  int          long_gaps [8];       // 1 adds occasional gaps of 8 to 40 cycles
  int          trickle [8];         // one word every this many cycles, 0 for off
  int          bad_lo [8], bad_hi [8];
  int          depth;
  bit          cfg_done = 1'b0;
  logic [31:0] trash_data;
  int          commit_serial;
  int          errors = 0;
  int          error_prints = 0;
  logic [63:0] rng_state;

  // DUT PORTS

  logic         bench_clk;
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n;
  logic [63:0]  host_in_data;
  logic         host_in_valid;
  logic         host_in_last;
  wire          host_in_ready;
  wire  [63:0]  host_out_data;
  wire          host_out_valid;
  wire          host_out_last;
  logic         host_out_ready;
  wire  [33:0]  scan_out;
  logic         rx_rst_n [8];
  wire          rx_clk_w [8];
  wire  [159:0] rx_data_w [8];
  wire          rx_valid_w [8];
  wire  [159:0] tx_data [8];
  wire          tx_valid [8];

  siu_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .host_in_data(host_in_data), .host_in_valid(host_in_valid), .host_in_last(host_in_last),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data), .host_out_valid(host_out_valid), .host_out_last(host_out_last),
    .host_out_ready(host_out_ready),
    .scan_clk(scan_clk), .scan_mode(shift_mode), .scan_en(scan_enable), .scan_in(scan_data), .scan_out(scan_out),
    .rx_clk0(rx_clk_w[0]), .rx_rst_n0(rx_rst_n[0]), .rx_data0(rx_data_w[0]), .rx_valid0(rx_valid_w[0]),
    .tx_data0(tx_data[0]), .tx_valid0(tx_valid[0]),
    .rx_clk1(rx_clk_w[1]), .rx_rst_n1(rx_rst_n[1]), .rx_data1(rx_data_w[1]), .rx_valid1(rx_valid_w[1]),
    .tx_data1(tx_data[1]), .tx_valid1(tx_valid[1]),
    .rx_clk2(rx_clk_w[2]), .rx_rst_n2(rx_rst_n[2]), .rx_data2(rx_data_w[2]), .rx_valid2(rx_valid_w[2]),
    .tx_data2(tx_data[2]), .tx_valid2(tx_valid[2]),
    .rx_clk3(rx_clk_w[3]), .rx_rst_n3(rx_rst_n[3]), .rx_data3(rx_data_w[3]), .rx_valid3(rx_valid_w[3]),
    .tx_data3(tx_data[3]), .tx_valid3(tx_valid[3]),
    .rx_clk4(rx_clk_w[4]), .rx_rst_n4(rx_rst_n[4]), .rx_data4(rx_data_w[4]), .rx_valid4(rx_valid_w[4]),
    .tx_data4(tx_data[4]), .tx_valid4(tx_valid[4]),
    .rx_clk5(rx_clk_w[5]), .rx_rst_n5(rx_rst_n[5]), .rx_data5(rx_data_w[5]), .rx_valid5(rx_valid_w[5]),
    .tx_data5(tx_data[5]), .tx_valid5(tx_valid[5]),
    .rx_clk6(rx_clk_w[6]), .rx_rst_n6(rx_rst_n[6]), .rx_data6(rx_data_w[6]), .rx_valid6(rx_valid_w[6]),
    .tx_data6(tx_data[6]), .tx_valid6(tx_valid[6]),
    .rx_clk7(rx_clk_w[7]), .rx_rst_n7(rx_rst_n[7]), .rx_data7(rx_data_w[7]), .rx_valid7(rx_valid_w[7]),
    .tx_data7(tx_data[7]), .tx_valid7(tx_valid[7])
  );

  // REPORTING

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string msg);
    /*verilator no_inline_task*/
    errors++;
    if (error_prints < 60) begin
      error_prints++;
      $display("ERROR at %s: %s", now_ns(), msg);
    end
  endfunction

  function automatic int random_below(input int n);
    rng_state = mix64(rng_state + 64'h9E3779B97F4A7C15);
    return int'(rng_state[31:0] % 32'(n));
  endfunction

  // SOURCE STATE

  int          src_mode [8];
  int          src_idx [8];          // stream index of the next word to present
  bit          rx_clk_run [8];
  logic [7:0]  rx_out = 8'h00;       // members reset on the receive side and not yet back
  real         t_rx [8][RING];       // time of the edge that sampled each stream word
  int          t_rx_tag [8][RING];
  logic [159:0] rx_word [8][RING];   // the word itself, for the FIFO probe
  logic [1919:0] src_hdr [8];
  int          src_hdr_serial [8];
  int          near_prefix = 0;      // near-miss words ahead of each stream, 0 for none
  int          near_start [8];       // stream index of the first near-miss word
  logic [159:0] near_word [NEAR_WORDS];

  function automatic logic [7:0] mfas_of(input int m, input int serial);
    return 8'(serial + mfas_offset[m]);
  endfunction

  function automatic bit am_bad(input int m, input int serial);
    return serial >= bad_lo[m] && serial <= bad_hi[m];
  endfunction

  function automatic logic [159:0] aligned_word(input int m, input int index);
    /*verilator no_inline_task*/
    int serial, pos;
    serial = index / FRAME_WORDS;
    pos = index % FRAME_WORDS;
    if (pos < HEADER_WORDS) begin
      if (src_hdr_serial[m] != serial) begin
        src_hdr[m] = frame_header(seed, m, serial, mfas_of(m, serial), am_bad(m, serial));
        src_hdr_serial[m] = serial;
      end
      return src_hdr[m][1919 - 160 * pos -: 160];
    end
    return prbs_word(seed, m, serial, pos);
  endfunction

  // Receive word i carries the last b bits of aligned word i-1 and the first 160-b of word i
  function automatic logic [159:0] receive_word(input int m, input int index);
    /*verilator no_inline_task*/
    logic [319:0] pair;
    if (index >= near_start[m] && index < near_start[m] + near_prefix) return near_word[index - near_start[m]];
    pair = {aligned_word(m, index - 1), aligned_word(m, index)};
    return 160'(pair >> bit_offset[m]);
  endfunction

  // CLOCKS AND SOURCES

  initial begin : bench_clock
    real next;
    bench_clk = 1'b0;
    wait (cfg_done);
    next = 0.0;
    forever begin
      next = next + bench_period / 2.0;
      #(next - $realtime);
      bench_clk = ~bench_clk;
      if (shift_mode) scan_clk = bench_clk;
      else core_clk = bench_clk;
    end
  end

  for (genvar gm = 0; gm < 8; gm++) begin : g_member
    localparam int M = gm;
    logic         clk = 1'b0;
    logic [159:0] data = '0;
    logic         valid = 1'b0;
    int           on_pins = 0;
    logic [159:0] next_data = '0;
    logic         next_valid = 1'b0;
    int           gap_left = 0;
    int           trickle_count = 0;
    int           credit = 0;
    logic [63:0]  gap_rng = 64'd0;

    assign rx_clk_w[M] = clk;
    assign rx_data_w[M] = data;
    assign rx_valid_w[M] = valid;

    initial begin : receive_clock
      real next;
      wait (cfg_done);
      gap_rng = seed ^ (64'(M) << 40);
      next = rx_phase[M];
      while (!shift_mode) begin
        #(next - $realtime);
        clk = rx_clk_run[M] ? ~clk : 1'b0;
        next = next + rx_period[M] / 2.0;
      end
    end

    // Inputs change on the falling edge, so a design clocked through its clock mux samples
    // them at the next rising edge like a flop with real clock insertion would. In shift the
    // receive clock stays low and the words follow scan_clk.
    always @(posedge clk or posedge scan_clk) begin : source
      bit send;
      if (valid) begin
        t_rx[M][on_pins & RING_MASK] = $realtime;
        t_rx_tag[M][on_pins & RING_MASK] = on_pins;
        rx_word[M][on_pins & RING_MASK] = data;
      end

      // Every member keeps the same average rate, so gaps move members against each other by
      // tens of words at most; a long gap is made up afterwards at one word per cycle
      gap_rng = mix64(gap_rng + 64'h632BE59BD9B4E019);
      credit = credit + valid_percent[M];
      send = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else if (long_gaps[M] != 0 && gap_rng[63:55] == 9'd0) begin
        gap_left = 8 + int'(gap_rng[37:32]) % 33;
      end else if (credit >= 100) begin
        send = valid_percent[M] >= 100 || credit >= 300 || int'(gap_rng[20:10]) % 100 < 80;
      end
      if (send) credit = credit - 100;
      if (trickle[M] > 0) begin
        trickle_count++;
        send = trickle_count % trickle[M] == 0;
      end

      case (src_mode[M])
        SRC_RUN: begin
          if (send) begin
            next_data = receive_word(M, src_idx[M]);
            on_pins = src_idx[M];
            src_idx[M]++;
          end
        end
        SRC_OUTAGE: begin
          next_data = receive_word(M, src_idx[M]);
          src_idx[M]++;
          send = 1'b0;
        end
        default: send = 1'b0;
      endcase
      next_valid = send;
    end

    always @(negedge clk or negedge scan_clk) begin : drive
      data = next_data;
      valid = next_valid;
    end
  end

  // CHECKER STATE

  longint      cycle;
  bit          mon_on = 1'b0;
  real         t_launch;
  int          ck_state [8];
  int          ck_serial [8];
  int          ck_last_serial [8];
  int          ck_pos [8];
  logic [159:0] ck_row [8][ROW_WORDS];
  logic [1919:0] ck_hdr [8];
  logic [159:0] sync_buf [8][11];
  longint      sync_cycle [8][11];
  int          sync_n [8];
  bit          sync_rejoin [8];
  int          sync_expect [8];
  bit          ck_disturbed [8];
  bit          ck_has_last [8];
  logic [159:0] ck_last_word [8];
  int          ck_mismatch [8];
  longint      last_tx_cycle [8];
  longint      quiet_from [8], quiet_to [8];
  longint      gap_from [8], gap_to [8];
  int          gap_limit [8];
  bit          hold_reported [8];
  bit          x_reported [8];
  longint      words_sent [8];
  int          frames_done [8];
  int          joins [8];
  int          first_join [8];
  longint      last_join_cycle;
  longint      key_now [8];
  bit          key_valid [8];
  longint      group_key [256];
  int          align_errors;
  int          first_serial;          // serial of the first group frame since reset, -1 before

  // latency
  bit          lat_enable;
  logic [7:0]  lat_mask;
  real         lat_max;
  longint      lat_words;

  // FIFO read times, filled in by the probe of the project's own bench build (siu_bench), since
  // the sign-off build of this bench sees the ports alone
  bit          fifo_probe = 1'b0;
  real         t_fifo [8][RING];
  int          t_fifo_tag [8][RING];
  real         fifo_lat_max;
  longint      fifo_lat_words;

  // figure
  bit          fig_on;
  longint      fig_words [8];
  real         fig_t0, fig_t1;

  // delay model
  int          dly [8], dly_tgt [8], dly_step [8];
  bit          pend_valid [8];
  int          pend_tgt [8], pend_step [8], pend_tag [8];
  bit          dly_chg [8];
  bit          dly_limited [8];
  int          dpend_sh [8], dstep_sh [8];

  // pattern table model
  bit          pctrl_sh [8];
  logic [2:0]  pt_en [8][32];
  logic [7:0]  pt_pid [8][32];
  logic [31:0] pt_map [8][32][8];
  logic [31:0] pt_am [8][32][30];
  bit          cnt_fresh [8], cnt_known [8];
  int          cnt [8];
  int          ck_entry [8];
  int          entry_seen [8][32];

  // host
  logic [63:0] req_beat [4];
  logic [63:0] rsp_beat [4];
  int          rsp_count;
  logic [63:0] rsp_q [$];
  bit          rsp_last_q [$];
  int          req_pending;         // requests taken and not yet answered in full
  bit          bp_enable;
  int          bp_percent;
  int          host_tag;
  int          host_beats;
  bit          host_go = 1'b0;
  bit          host_done = 1'b0;
  bit          reset_quiet;
  bit          rst_low_seen;
  longint      rst_release_cycle;
  longint      accept_cycle;
  longint      last_accept_cycle = -2;
  logic [63:0] bp_rng;
  bit          host_noise = 1'b0;    // random host_in_data and host_in_last while host_in_valid is low
  int          host_gap_percent = 0; // chance of an idle gap ahead of each later beat of a request
  logic [63:0] host_rng;
  longint      ready_low_until = 0;  // host_out_ready held low before this cycle

  // PATTERN AND ROW MODEL

  function automatic logic [1919:0] apply_entry(input int m, input int e, input logic [1919:0] h);
    /*verilator no_inline_task*/
    if (pt_en[m][e][0])
      for (int r = 0; r < 30; r++) h[1919 - 32 * r -: 32] = pt_am[m][e][r];
    if (pt_en[m][e][1]) h[639 - 36 -: 8] = pt_pid[m][e];
    if (pt_en[m][e][2])
      for (int r = 0; r < 8; r++) h[639 - 48 - 32 * r -: 32] = pt_map[m][e][r];
    return h;
  endfunction

  function automatic void build_row(input int m, input int r);
    /*verilator no_inline_task*/
    logic [5439:0] row;
    int pos;
    for (int j = 0; j < ROW_WORDS; j++) begin
      pos = r * ROW_WORDS + j;
      row[5439 - 160 * j -: 160] = pos < HEADER_WORDS ? ck_hdr[m][1919 - 160 * pos -: 160]
                                                      : prbs_word(seed, m, ck_serial[m], pos);
    end
    row[299:0] = rs_remainder(row);
    for (int j = 0; j < ROW_WORDS; j++) ck_row[m][j] = row[5439 - 160 * j -: 160];
  endfunction

  function automatic int lead_estimate(input int m);
    /*verilator no_inline_task*/
    int low;
    low = src_idx[m];
    for (int o = 0; o < 8; o++)
      if (ck_state[o] == ST_RUN && !ck_disturbed[o] && src_idx[o] < low) low = src_idx[o];
    return src_idx[m] - low;
  endfunction

  // Delay in force at an output frame start
  function automatic void delay_frame_start(input int m, input int serial);
    /*verilator no_inline_task*/
    int diff, next, lead;
    if (pend_valid[m] && serial >= pend_tag[m]) begin
      dly_tgt[m] = pend_tgt[m];
      dly_step[m] = pend_step[m];
      pend_valid[m] = 1'b0;
    end
    dly_chg[m] = 1'b0;
    if (dly[m] == dly_tgt[m]) return;
    diff = dly_tgt[m] - dly[m];
    if (diff > dly_step[m]) diff = dly_step[m];
    if (diff < -dly_step[m]) diff = -dly_step[m];
    next = dly[m] + diff;
    if (diff > 0) begin
      lead = lead_estimate(m);
      if (next + lead > JOIN_LIMIT + LEAD_MARGIN) begin
        dly_limited[m] = 1'b1;
        return;
      end
      if (next + lead > JOIN_LIMIT - LEAD_MARGIN)
        fail($sformatf("test setup: member %0d step to %0d with lead %0d is too close to the join limit",
                       m, next, lead));
    end
    dly[m] = next;
    dly_chg[m] = 1'b1;
  endfunction

  // New output frame: delay, pattern entry and row 0
  function automatic void frame_begin(input int m, input int serial, input bit rejoin, input bit search);
    /*verilator no_inline_task*/
    logic [1919:0] raw, h;
    int hits, first;
    bit mf;
    ck_serial[m] = serial;
    ck_last_serial[m] = serial;
    if (first_serial < 0) first_serial = serial;
    if (rejoin && pend_valid[m] && serial >= pend_tag[m]) begin
      dly[m] = pend_tgt[m];
      dly_tgt[m] = pend_tgt[m];
      dly_step[m] = pend_step[m];
      pend_valid[m] = 1'b0;
      dly_chg[m] = 1'b0;
    end else begin
      delay_frame_start(m, serial);
    end

    mf = mfas_of(m, serial) == 8'd0;
    if (cnt_fresh[m]) begin
      cnt[m] = 0;
      cnt_known[m] = 1'b1;
      cnt_fresh[m] = 1'b0;
    end else if (rejoin) begin
      cnt_known[m] = 1'b0;
    end else if (cnt_known[m]) begin
      cnt[m] = mf ? 0 : cnt[m] + 1;
    end

    raw = frame_header(seed, m, serial, mfas_of(m, serial), am_bad(m, serial));
    ck_entry[m] = -1;
    if (pctrl_sh[m] && depth > 0) begin
      if (cnt_known[m]) begin
        ck_entry[m] = cnt[m] % depth;
      end else if (search) begin
        hits = 0;
        first = 0;
        for (int e = 0; e < depth; e++) begin
          h = apply_entry(m, e, raw);
          if (h[1919:160] == {sync_buf[m][0], sync_buf[m][1], sync_buf[m][2], sync_buf[m][3],
                              sync_buf[m][4], sync_buf[m][5], sync_buf[m][6], sync_buf[m][7],
                              sync_buf[m][8], sync_buf[m][9], sync_buf[m][10]}) begin
            if (hits == 0) first = e;
            hits++;
          end
        end
        if (hits == 0) fail($sformatf("member %0d frame %0d: row 0 hits no pattern entry", m, serial));
        if (hits == 1) begin
          cnt[m] = first;
          cnt_known[m] = 1'b1;
        end
        $display("INFO at %s: member %0d frame %0d after a join selects entry %0d (%0d candidates)",
                 now_ns(), m, serial, first, hits);
        ck_entry[m] = first;
      end else begin
        fail($sformatf("checker: member %0d frame %0d has no known pattern entry", m, serial));
        ck_entry[m] = 0;
      end
      raw = apply_entry(m, ck_entry[m], raw);
      if (pt_en[m][ck_entry[m]] != 3'd0) entry_seen[m][ck_entry[m]]++;
    end
    raw[15:0] = crc16(raw[639:0], 624);
    ck_hdr[m] = raw;
    build_row(m, 0);
  endfunction

  // OUTPUT CHECKER

  function automatic void note_word(input int m, input int serial, input int pos);
    /*verilator no_inline_task*/
    longint k;
    if (dly_chg[m] && pos < 256) return;
    k = longint'(serial) * FRAME_WORDS + pos + dly[m];
    key_now[m] = k;
    key_valid[m] = 1'b1;
  endfunction

  function automatic bit latency_active();
    /*verilator no_inline_task*/
    if (!lat_enable || cycle < last_join_cycle + 600) return 1'b0;
    for (int o = 0; o < 8; o++)
      if (lat_mask[o] && (ck_state[o] != ST_RUN || ck_disturbed[o])) return 1'b0;
    return 1'b1;
  endfunction

  // Word k of member m leaves at strobe k + d, so every member of the group has delivered
  // word k + d before it; at delay 0 the port-to-port limit runs from the last of those.
  function automatic void latency_check(input int m, input longint k);
    /*verilator no_inline_task*/
    longint index;
    int slot;
    real last;
    last = -1.0;
    for (int o = 0; o < 8; o++) begin
      if (!lat_mask[o]) continue;
      index = k + dly[m] + (bit_offset[o] != 0 ? 1 : 0);
      slot = int'(index & RING_MASK);
      if (t_rx_tag[o][slot] != int'(index)) begin
        fail($sformatf("member %0d sent word %0d at delay %0d before member %0d delivered word %0d",
                       m, k, dly[m], o, k + dly[m]));
        return;
      end
      if (t_launch - t_rx[o][slot] < 3.0 * bench_period)
        fail($sformatf("member %0d sent word %0d only %0.3f ns after member %0d delivered word %0d",
                       m, k, t_launch - t_rx[o][slot], o, k + dly[m]));
      if (t_rx[o][slot] > last) last = t_rx[o][slot];
    end
    if (dly[m] != 0) return;
    lat_words++;
    if ((t_launch - last) / bench_period > lat_max) lat_max = (t_launch - last) / bench_period;
    if (t_launch - last > LATENCY_CYCLES * bench_period + 0.002)
      fail($sformatf("member %0d word %0d at delay 0: %0.2f core cycles port to port, limit %0d",
                     m, k, (t_launch - last) / bench_period, LATENCY_CYCLES));
    if (fifo_probe) fifo_latency_check(m, k);
  endfunction

  // The same word from the last FIFO read among the members, both times at the core edge that
  // loads the register
  function automatic void fifo_latency_check(input int m, input longint k);
    /*verilator no_inline_task*/
    longint index;
    int slot;
    real last;
    last = -1.0;
    for (int o = 0; o < 8; o++) begin
      if (!lat_mask[o]) continue;
      index = k + (bit_offset[o] != 0 ? 1 : 0);
      slot = int'(index & RING_MASK);
      if (t_fifo_tag[o][slot] != int'(index)) begin
        fail($sformatf("member %0d sent word %0d before the FIFO of member %0d was seen to read word %0d",
                       m, k, o, k));
        return;
      end
      if (t_fifo[o][slot] > last) last = t_fifo[o][slot];
    end
    fifo_lat_words++;
    if ((t_launch - last) / bench_period > fifo_lat_max) fifo_lat_max = (t_launch - last) / bench_period;
    if (t_launch - last > FIFO_LATENCY_CYCLES * bench_period + 0.002)
      fail($sformatf("member %0d word %0d at delay 0: %0.2f core cycles from the FIFO read, limit %0d",
                     m, k, (t_launch - last) / bench_period, FIFO_LATENCY_CYCLES));
  endfunction

  function automatic void frame_sync(input int m);
    /*verilator no_inline_task*/
    logic [63:0] tag;
    int serial;
    longint k;
    tag = sync_buf[m][10][159:96];
    serial = int'(tag[39:16]);
    if (tag[63:48] != TAG_MAGIC || tag[47:40] != 8'(m) || tag[15:0] != tag_check(seed, m, serial)) begin
      fail($sformatf("member %0d: output frame does not begin on a frame start (word 10 reads %h)",
                     m, sync_buf[m][10]));
      ck_state[m] = ST_LOST;
      return;
    end
    if (!sync_rejoin[m] && serial != sync_expect[m])
      fail($sformatf("member %0d: frame %0d follows frame %0d", m, serial, sync_expect[m] - 1));
    if (sync_rejoin[m] && ck_last_serial[m] >= 0 && serial <= ck_last_serial[m])
      fail($sformatf("member %0d: frame %0d sent again after frame %0d", m, serial, ck_last_serial[m]));

    frame_begin(m, serial, sync_rejoin[m], 1'b1);
    for (int j = 0; j < 11; j++) begin
      if (sync_buf[m][j] != ck_row[m][j]) begin
        fail($sformatf("member %0d frame %0d word %0d: got %h expected %h", m, serial, j,
                       sync_buf[m][j], ck_row[m][j]));
        ck_mismatch[m]++;
      end
      if (j < 10 && !(dly_chg[m] && j < 256)) begin
        k = longint'(serial) * FRAME_WORDS + j + dly[m];
        if (group_key[sync_cycle[m][j] % 256] >= 0 && group_key[sync_cycle[m][j] % 256] != k) begin
          fail($sformatf("member %0d joined off alignment: frame %0d word %0d at delay %0d left with group word %0d",
                         m, serial, j, dly[m], group_key[sync_cycle[m][j] % 256] - dly[m]));
        end
      end
    end
    note_word(m, serial, 10);
    ck_pos[m] = 11;
    ck_state[m] = ST_RUN;
    if (sync_rejoin[m]) begin
      if (first_join[m] < 0) first_join[m] = serial;
      joins[m]++;
      ck_disturbed[m] = 1'b0;
      last_join_cycle = cycle;
      $display("INFO at %s: member %0d joined with frame %0d at delay %0d", now_ns(), m, serial, dly[m]);
    end
  endfunction

  function automatic void sync_push(input int m, input logic [159:0] w);
    /*verilator no_inline_task*/
    sync_buf[m][sync_n[m]] = w;
    sync_cycle[m][sync_n[m]] = cycle;
    sync_n[m]++;
    if (sync_n[m] == 11) frame_sync(m);
  endfunction

  function automatic void advance(input int m);
    /*verilator no_inline_task*/
    ck_pos[m]++;
    if (ck_pos[m] == FRAME_WORDS) begin
      frames_done[m]++;
      ck_mismatch[m] = 0;
      if (pctrl_sh[m] && depth > 0 && !cnt_known[m]) begin
        ck_state[m] = ST_SYNC;
        sync_n[m] = 0;
        sync_rejoin[m] = 1'b0;
        sync_expect[m] = ck_serial[m] + 1;
        cnt[m] = 0;
      end else begin
        frame_begin(m, ck_serial[m] + 1, 1'b0, 1'b0);
        ck_pos[m] = 0;
      end
    end else if (ck_pos[m] % ROW_WORDS == 0) begin
      build_row(m, ck_pos[m] / ROW_WORDS);
    end
  endfunction

  function automatic void tx_word(input int m, input logic [159:0] w);
    /*verilator no_inline_task*/
    int pos;
    words_sent[m]++;
    if (fig_on) fig_words[m]++;
    ck_has_last[m] = 1'b1;
    ck_last_word[m] = w;
    last_tx_cycle[m] = cycle;
    if (cycle >= quiet_from[m] && cycle < quiet_to[m])
      fail($sformatf("member %0d sent a word while it must be quiet", m));
    case (ck_state[m])
      ST_IDLE: begin
        ck_state[m] = ST_SYNC;
        sync_n[m] = 0;
        sync_rejoin[m] = 1'b1;
        sync_push(m, w);
      end
      ST_SYNC: sync_push(m, w);
      ST_RUN: begin
        pos = ck_pos[m];
        if (w != ck_row[m][pos % ROW_WORDS]) begin
          if (ck_disturbed[m]) begin
            $display("INFO at %s: member %0d output frame %0d cut at word %0d", now_ns(), m, ck_serial[m], pos);
            ck_state[m] = ST_SYNC;
            sync_n[m] = 0;
            sync_rejoin[m] = 1'b1;
            sync_push(m, w);
            return;
          end
          fail($sformatf("member %0d frame %0d word %0d: got %h expected %h", m, ck_serial[m], pos,
                         w, ck_row[m][pos % ROW_WORDS]));
          ck_mismatch[m]++;
          if (ck_mismatch[m] >= 4) begin
            fail($sformatf("member %0d: checking stopped after repeated mismatches", m));
            ck_state[m] = ST_LOST;
            return;
          end
        end
        note_word(m, ck_serial[m], pos);
        if (latency_active() && lat_mask[m] && !(dly_chg[m] && pos < 256))
          latency_check(m, longint'(ck_serial[m]) * FRAME_WORDS + pos);
        advance(m);
      end
      default: ;
    endcase
  endfunction

  // A core reset clears the transmit register, so the hold rule pauses while it is asserted
  function automatic void tx_idle(input int m, input logic [159:0] w);
    /*verilator no_inline_task*/
    if (core_rst_n !== 1'b1) ck_has_last[m] = 1'b0;
    if (ck_has_last[m] && w != ck_last_word[m] && !hold_reported[m]) begin
      hold_reported[m] = 1'b1;
      fail($sformatf("member %0d: tx_data changed while tx_valid is low", m));
    end
    if (gap_limit[m] > 0 && cycle >= gap_from[m] && cycle < gap_to[m] &&
        cycle - last_tx_cycle[m] > gap_limit[m]) begin
      fail($sformatf("member %0d: no word for %0d cycles", m, cycle - last_tx_cycle[m]));
      last_tx_cycle[m] = cycle;
    end
  endfunction

  function automatic void align_check();
    /*verilator no_inline_task*/
    longint k;
    int first;
    k = -1;
    first = -1;
    for (int m = 0; m < 8; m++) begin
      if (!key_valid[m]) continue;
      if (first < 0) begin
        first = m;
        k = key_now[m];
      end else if (key_now[m] != k) begin
        align_errors++;
        if (align_errors <= 8)
          fail($sformatf("alignment: member %0d sends group word %0d at delay %0d while member %0d sends %0d at delay %0d",
                         m, key_now[m] - dly[m], dly[m], first, k - dly[first], dly[first]));
        else errors++;
      end
    end
    group_key[cycle % 256] = k;
    if (k < 0) return;
    for (int m = 0; m < 8; m++)
      if (ck_state[m] == ST_RUN && !ck_disturbed[m] && tx_valid[m] !== 1'b1 && !(dly_chg[m] && ck_pos[m] < 256)) begin
        align_errors++;
        if (align_errors <= 8)
          fail($sformatf("alignment: member %0d (frame %0d word %0d, delay %0d) sent nothing while member %0d sent group word %0d",
                         m, ck_serial[m], ck_pos[m], dly[m], first, k - dly[first]));
        else errors++;
      end
  endfunction

  // CORE CLOCK MONITOR

  always @(posedge bench_clk) begin : monitor
    cycle = cycle + 1;
    t_launch = $realtime - bench_period;

    if (mon_on && host_out_valid === 1'b1 && host_out_ready) begin
      if (req_pending == 0 && !reset_quiet) fail("response beat with no request outstanding");
      rsp_q.push_back(host_out_data);
      rsp_last_q.push_back(host_out_last);
    end
    // host_in_ready is a register, so it may stay high for the cycle after a last beat
    if (mon_on && req_pending != 0 && host_in_ready === 1'b1 && !(req_pending == 1 && cycle == last_accept_cycle + 1))
      fail("host_in_ready high while a response is due");
    if (host_out_valid === 1'b1 && host_out_ready && host_out_last && req_pending > 0) req_pending--;
    if (host_in_valid && host_in_ready === 1'b1 && host_in_last) begin
      req_pending++;
      last_accept_cycle = cycle;
    end

    if (host_in_valid && host_in_ready === 1'b1) accept_cycle = cycle;
    if (core_rst_n !== 1'b1) begin
      rst_low_seen = 1'b1;
    end else if (rst_low_seen) begin
      rst_low_seen = 1'b0;
      rst_release_cycle = cycle;
    end
    if (reset_quiet) begin
      if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) fail("host port active in reset");
      for (int m = 0; m < 8; m++) if (tx_valid[m] !== 1'b0) fail($sformatf("tx_valid%0d high in reset", m));
      if (!rst_low_seen && cycle >= rst_release_cycle + 4) reset_quiet = 1'b0;
    end

    if (mon_on) begin
      for (int m = 0; m < 8; m++) begin
        key_valid[m] = 1'b0;
        if (tx_valid[m] === 1'b1) tx_word(m, tx_data[m]);
        else if (tx_valid[m] === 1'b0) tx_idle(m, tx_data[m]);
        else if (!x_reported[m]) begin
          x_reported[m] = 1'b1;
          fail($sformatf("tx_valid%0d is unknown", m));
        end
      end
      align_check();
    end
  end

  always @(negedge bench_clk) begin : back_pressure
    bp_rng = mix64(bp_rng + 64'h2545F4914F6CDD1D);
    host_out_ready = cycle >= ready_low_until && (!bp_enable || int'(bp_rng[15:0]) % 100 < bp_percent);
  end

  // A beat moves only with host_in_valid high, so the other inputs are free in every other cycle
  always @(negedge bench_clk) begin : idle_noise
    if (host_noise && host_in_valid !== 1'b1) begin
      host_rng = mix64(host_rng + 64'h3C6EF372FE94F82B);
      host_in_data = host_rng;
      host_in_last = host_rng[17];
    end
  end

  // HOST DRIVER

  // One process drives every request, so the beat loops exist once in the build
  initial begin : host_driver
    int waited;
    host_in_data = '0;
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
    forever begin
      @(posedge bench_clk);
      if (!host_go) continue;
      host_go = 1'b0;
      @(negedge bench_clk);
      for (int i = 0; i < host_beats; i++) begin
        if (i > 0 && host_gap_percent > 0) begin
          host_rng = mix64(host_rng + 64'hA54FF53A5F1D36F1);
          if (int'(host_rng[15:0]) % 100 < host_gap_percent) begin
            host_in_valid = 1'b0;
            host_in_last = 1'b0;
            repeat (1 + int'(host_rng[33:32])) @(negedge bench_clk);
          end
        end
        host_in_data = req_beat[i];
        host_in_valid = 1'b1;
        host_in_last = i == host_beats - 1;
        waited = 0;
        forever begin
          @(posedge bench_clk);
          if (host_in_ready === 1'b1) break;
          waited++;
          if (waited > 3000) begin
            fail("request beat not accepted");
            break;
          end
        end
        @(negedge bench_clk);
      end
      host_in_valid = 1'b0;
      host_in_last = 1'b0;

      rsp_count = 0;
      waited = 0;
      forever begin
        if (rsp_q.size() > 0) begin
          rsp_beat[rsp_count] = rsp_q.pop_front();
          rsp_count++;
          if (rsp_last_q.pop_front()) break;
          if (rsp_count == 4) begin
            fail("response longer than four beats");
            break;
          end
        end else begin
          @(posedge bench_clk);
          waited++;
          if (waited > 3000) begin
            fail("no response");
            break;
          end
        end
      end
      host_done = 1'b1;
    end
  end

  task automatic host_exchange(input int beats);
    host_beats = beats;
    host_done = 1'b0;
    host_go = 1'b1;
    while (!host_done) @(posedge bench_clk);
  endtask

  function automatic void check_response(input logic [7:0] op, input logic [7:0] tag, input logic [15:0] addr,
                                         output logic [31:0] rdata, output logic [7:0] status);
    /*verilator no_inline_task*/
    rdata = '0;
    status = 8'hFF;
    if (rsp_count == 0) return;
    status = rsp_beat[0][47:40];
    if (rsp_beat[0][63:56] != (op | 8'h80) || rsp_beat[0][55:48] != tag || rsp_beat[0][39:16] != 24'd0 ||
        rsp_beat[0][15:0] != addr)
      fail($sformatf("response %h to request %h", rsp_beat[0], req_beat[0]));
    if (status != 8'd0 && status != 8'd2) fail($sformatf("status %0d for a well-formed request %h", status, req_beat[0]));
    if (op == OP_READ) begin
      if (rsp_count != 2) begin
        fail($sformatf("read response of %0d beats", rsp_count));
        return;
      end
      if (rsp_beat[1][63:32] != 32'd0) fail($sformatf("read data beat %h has upper bits set", rsp_beat[1]));
      rdata = rsp_beat[1][31:0];
      if (status == 8'd2 && rdata != 32'd0) fail($sformatf("unmapped read of %h returned %h", addr, rdata));
    end else if (rsp_count != 1) begin
      fail($sformatf("write response of %0d beats", rsp_count));
    end
  endfunction

  task automatic host_access(input logic [7:0] op, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [7:0] status);
    logic [7:0] tag;
    tag = 8'(host_tag);
    host_tag++;
    req_beat[0] = {op, tag, 32'h0, addr};
    req_beat[1] = {random_below(2) != 0 ? 32'hDEAD_BEEF : 32'h0, wdata};
    host_exchange(op == OP_WRITE ? 2 : 1);
    check_response(op, tag, addr, rdata, status);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [7:0] status;
    host_access(OP_WRITE, addr, data, rdata, status);
    if (status != 8'd0) fail($sformatf("write to %h: status %0d", addr, status));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    host_access(OP_READ, addr, 32'd0, data, status);
    if (status != 8'd0) fail($sformatf("read of %h: status %0d", addr, status));
  endtask

  function automatic void compare_register(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] mask,
                                           input logic [31:0] expected, input string what);
    /*verilator no_inline_task*/
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endfunction

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    compare_register(addr, data, mask, expected, what);
  endtask

  task automatic reg_unmapped(input logic [15:0] addr);
    logic [31:0] data;
    logic [7:0] status;
    host_access(OP_WRITE, addr, 32'h0000_01FF ^ 32'(addr), data, status);
    if (status != 8'd2) fail($sformatf("write to unmapped %h: status %0d", addr, status));
    host_access(OP_READ, addr, 32'd0, data, status);
    if (status != 8'd2) fail($sformatf("read of unmapped %h: status %0d", addr, status));
  endtask

  function automatic logic [15:0] member_reg(input int m, input int index);
    return 16'(16'h0100 + 16 * m + index);
  endfunction

  function automatic logic [15:0] part_reg(input int m, input int local_addr);
    return 16'(16'h1000 * (m + 1) + local_addr);
  endfunction

  // REGISTER MODEL TASKS

  task automatic set_delay(input int m, input int target, input int step);
    dpend_sh[m] = target;
    dstep_sh[m] = step - 1;
    reg_write(member_reg(m, 0), 32'(target));
    reg_write(member_reg(m, 1), 32'(step - 1));
  endtask

  task automatic set_pctrl(input int m, input bit enable);
    reg_write(part_reg(m, 1), {31'd0, enable});
    pctrl_sh[m] = enable;
  endtask

  // Contents go first, so an entry already in use changes only with its enables
  task automatic write_entry(input int m, input int e, input logic [2:0] enables, input bit contents);
    logic [31:0] v;
    if (contents) begin
      for (int r = 0; r < 8; r++) begin
        v = mix64(seed ^ 64'(m * 4096 + e * 64 + r))[31:0];
        reg_write(part_reg(m, 16'h108 + 64 * e + r), v);
        pt_map[m][e][r] = v;
      end
      for (int r = 0; r < 30; r++) begin
        v = mix64(seed ^ 64'(m * 4096 + e * 64 + 32 + r))[31:0];
        reg_write(part_reg(m, 16'h110 + 64 * e + r), v);
        pt_am[m][e][r] = v;
      end
    end
    pt_pid[m][e] = 8'(8'h40 + 8 * m + e);
    reg_write(part_reg(m, 16'h101 + 64 * e), {24'd0, pt_pid[m][e]});
    reg_write(part_reg(m, 16'h100 + 64 * e), {29'd0, enables});
    pt_en[m][e] = enables;
  endtask

  task automatic check_entries(input int m);
    for (int e = 0; e < depth; e++) begin
      reg_expect(part_reg(m, 16'h100 + 64 * e), 32'hFFFF_FFFF, {29'd0, pt_en[m][e]},
                 $sformatf("ENABLE of entry %0d, member %0d", e, m));
      reg_expect(part_reg(m, 16'h101 + 64 * e), 32'hFFFF_FFFF, {24'd0, pt_pid[m][e]},
                 $sformatf("PID of entry %0d, member %0d", e, m));
      for (int r = 0; r < 8; r++)
        reg_expect(part_reg(m, 16'h108 + 64 * e + r), 32'hFFFF_FFFF, pt_map[m][e][r],
                   $sformatf("MAP %0d of entry %0d, member %0d", r, e, m));
      for (int r = 0; r < 30; r++)
        reg_expect(part_reg(m, 16'h110 + 64 * e + r), 32'hFFFF_FFFF, pt_am[m][e][r],
                   $sformatf("AM %0d of entry %0d, member %0d", r, e, m));
    end
  endtask

  // SCENARIO TASKS

  // A member whose output stopped is left out until it joins again
  function automatic bit sending(input int m);
    return ck_state[m] == ST_RUN && cycle - last_tx_cycle[m] < 200;
  endfunction

  function automatic int max_sent_serial();
    int s;
    s = -1;
    for (int m = 0; m < 8; m++) if (sending(m) && ck_serial[m] > s) s = ck_serial[m];
    return s;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge bench_clk);
  endtask

  task automatic wait_joined(input logic [7:0] mask, input int frames, input string what);
    longint limit;
    bit all;
    logic [31:0] data;
    logic [31:0] traced;
    traced = '1;
    limit = cycle + longint'(frames) * 7600;
    forever begin
      all = 1'b1;
      for (int m = 0; m < 8; m++)
        if (mask[m] && (ck_state[m] != ST_RUN || ck_disturbed[m])) all = 1'b0;
      if (all) break;
      if (cycle > limit) begin
        fail($sformatf("%s: members %b not all sending after %0d frames", what, mask, frames));
        break;
      end
      if (trace_group && cycle % 256 == 0) begin
        reg_read(16'h0001, data);
        if (data != traced) $display("INFO at %s: GROUP %h", now_ns(), data);
        traced = data;
      end else begin
        @(posedge bench_clk);
      end
    end
  endtask

  // Every stream locks on its marker of frame 4, so a member later than the first group frame
  // start holds the next one and joins there
  task automatic wait_first_joins(input logic [7:0] mask);
    wait_joined(mask, 5, "first lock");
    for (int m = 0; m < 8; m++)
      if (mask[m] && first_join[m] > first_serial + 1)
        fail($sformatf("member %0d joined with frame %0d, the group started with frame %0d",
                       m, first_join[m], first_serial));
  endtask

  // No member is near a frame start, so commits and table writes land in a known frame
  task automatic wait_mid_frame();
    longint limit;
    bit ok;
    limit = cycle + 20000;
    forever begin
      ok = 1'b0;
      for (int m = 0; m < 8; m++) if (sending(m)) ok = 1'b1;
      for (int m = 0; m < 8; m++)
        if (ck_state[m] == ST_SYNC || (sending(m) && (ck_pos[m] < 700 || ck_pos[m] > 3300))) ok = 1'b0;
      if (ok) break;
      if (cycle > limit) begin
        fail("no mid-frame window found");
        break;
      end
      @(posedge bench_clk);
    end
  endtask

  task automatic wait_serial(input int serial);
    longint limit;
    limit = cycle + 12 * 7600;
    while (max_sent_serial() < serial) begin
      if (cycle > limit) begin
        fail($sformatf("frame %0d never reached", serial));
        break;
      end
      @(posedge bench_clk);
    end
    wait_mid_frame();
  endtask


  task automatic commit();
    int sent;
    wait_mid_frame();
    sent = max_sent_serial();
    reg_write(16'h0002, 32'h1);
    if (max_sent_serial() != sent) fail("test timing: a frame started while the commit was in flight");
    commit_serial = sent + 1;
    for (int m = 0; m < 8; m++) begin
      pend_valid[m] = 1'b1;
      pend_tgt[m] = dpend_sh[m];
      pend_step[m] = dstep_sh[m] + 1;
      pend_tag[m] = commit_serial;
    end
    reg_expect(16'h0003, 32'h1, 32'h1, "commit waits for its frame");
    $display("INFO at %s: commit for frame %0d", now_ns(), commit_serial);
  endtask

  task automatic check_member_registers(input int m, input logic [31:0] flags, input string what);
    reg_expect(member_reg(m, 3), 32'h0000_031F, flags, $sformatf("%s, FLAGS of member %0d", what, m));
  endtask

  task automatic check_delay_registers(input int m);
    reg_expect(member_reg(m, 2), 32'h01FF_01FF, {7'd0, 9'(dly_tgt[m]), 7'd0, 9'(dly[m])},
               $sformatf("DAPPL of member %0d", m));
  endtask

  task automatic check_lock_register(input int m);
    reg_expect(part_reg(m, 2), 32'h0000_FF01, {16'd0, 8'(bit_offset[m]), 8'd1},
               $sformatf("LOCK of member %0d", m));
  endtask

  task automatic check_group_steady(input logic [7:0] active, input logic [7:0] flagged, input string what,
                                    input logic [7:0] locked = 8'hFF);
    int serial;
    reg_expect(16'h0001, 32'h00FF_FFFF, {8'd0, flagged, locked, active}, $sformatf("%s, GROUP", what));
    wait_mid_frame();
    serial = max_sent_serial();
    reg_expect(16'h0003, 32'h7, {29'd0, 2'(serial - first_serial), 1'b0}, $sformatf("%s, CSTAT", what));
  endtask

  // Core reset from mid-traffic to the first request after it
  task automatic core_reset_pulse(input int hold_cycles);
    @(negedge bench_clk);
    core_reset_from_here(hold_cycles);
  endtask

  // Entered at a falling edge. With no hold cycles the pulse ends before the next rising edge,
  // which only the synchronizer's asynchronous clear sees.
  task automatic core_reset_from_here(input int hold_cycles);
    logic [31:0] rdata;
    logic [7:0] status;
    logic [7:0] tag;
    core_rst_n = 1'b0;
    for (int m = 0; m < 8; m++) begin
      ck_disturbed[m] = 1'b1;
      ck_has_last[m] = 1'b0;
      quiet_from[m] = cycle + 5;
      quiet_to[m] = cycle + 5000;
    end
    if (hold_cycles > 0) begin
      wait_cycles(5);
      reset_quiet = 1'b1;
      wait_cycles(hold_cycles);
    end
    req_pending = 0;
    rsp_q.delete();
    rsp_last_q.delete();

    tag = 8'(host_tag);
    host_tag++;
    req_beat[0] = {OP_READ, tag, 32'h0, member_reg(3, 0)};
    if (hold_cycles > 0) begin
      @(negedge bench_clk);
    end else begin
      rst_low_seen = 1'b1;
      ready_low_until = cycle + 4;
      #(0.3 * bench_period);
    end
    core_rst_n = 1'b1;
    host_exchange(1);
    check_response(OP_READ, tag, member_reg(3, 0), rdata, status);
    if (status != 8'd0 || rdata != 32'd0)
      fail($sformatf("first read after core reset: status %0d data %h", status, rdata));
    $display("INFO at %s: request after core reset accepted %0d edges after the first edge with reset high",
             now_ns(), accept_cycle - rst_release_cycle);
    if (accept_cycle - rst_release_cycle != 5)
      fail($sformatf("request after core reset accepted %0d edges after the first edge that samples core_rst_n high, expected 5",
                     accept_cycle - rst_release_cycle));
  endtask

  // A write accepted by host_if and still on its way when core_rst_n falls must leave the
  // register at its reset value. The beats are driven here because no response will come.
  // Ahead of a pulse shorter than a cycle the host holds host_out_ready low, so that no
  // transfer completes in the cycles the reset takes to reach the logic.
  task automatic reset_during_write(input logic [15:0] addr, input logic [31:0] value, input int lag,
                                    input int hold_cycles);
    logic [7:0] tag;
    tag = 8'(host_tag);
    host_tag++;
    if (hold_cycles == 0) ready_low_until = cycle + 1000;
    @(negedge bench_clk);
    host_in_data = {OP_WRITE, tag, 32'h0, addr};
    host_in_valid = 1'b1;
    host_in_last = 1'b0;
    do @(posedge bench_clk); while (host_in_ready !== 1'b1);
    @(negedge bench_clk);
    host_in_data = {32'h0, value};
    host_in_last = 1'b1;
    do @(posedge bench_clk); while (host_in_ready !== 1'b1);
    @(negedge bench_clk);
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
    repeat (lag) @(negedge bench_clk);
    core_reset_from_here(hold_cycles);
    reg_expect(addr, 32'hFFFF_FFFF, 32'h0,
               $sformatf("write of %h cut by a core reset of %0d cycles, %0d cycles after its last beat",
                         value, hold_cycles, lag));
  endtask

  function automatic void model_reset();
    /*verilator no_inline_task*/
    for (int m = 0; m < 8; m++) begin
      dly[m] = 0;
      dly_tgt[m] = 0;
      dly_step[m] = 1;
      pend_valid[m] = 1'b0;
      dly_chg[m] = 1'b0;
      dly_limited[m] = 1'b0;
      dpend_sh[m] = 0;
      dstep_sh[m] = 0;
      pctrl_sh[m] = 1'b0;
      cnt_fresh[m] = 1'b1;
      cnt_known[m] = 1'b0;
      for (int e = 0; e < 32; e++) begin
        pt_en[m][e] = 3'd0;
        pt_pid[m][e] = 8'd0;
        for (int r = 0; r < 8; r++) pt_map[m][e][r] = 32'd0;
        for (int r = 0; r < 30; r++) pt_am[m][e][r] = 32'd0;
      end
    end
    first_serial = -1;
  endfunction

  // Resets, identity and table depth; the receive streams start later
  task automatic start_dut();
    cfg_done = 1'b1;
    core_rst_n = 1'b0;
    for (int m = 0; m < 8; m++) begin
      rx_rst_n[m] = 1'b0;
      src_mode[m] = SRC_STALL;
    end
    wait_cycles(8);
    for (int m = 0; m < 8; m++) rx_rst_n[m] = 1'b1;
    @(negedge bench_clk);
    core_rst_n = 1'b1;
    wait_cycles(12);
    mon_on = 1'b1;
    reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h5349_5501, "SIU_ID");
    reg_read(part_reg(0, 0), trash_data);
    depth = int'(trash_data[4:0]);
    for (int m = 1; m < 8; m++) reg_expect(part_reg(m, 0), 32'h1F, 32'(depth), "PINFO");
    $display("INFO: pattern table depth %0d", depth);
  endtask

  // Every stream reaches its first alignment marker at least 40 words after it starts, or after
  // its near-miss words
  task automatic start_sources(input logic [7:0] mask = 8'hFF);
    int latest;
    latest = 0;
    for (int m = 0; m < 8; m++) if (skew[m] > latest) latest = skew[m];
    for (int m = 0; m < 8; m++)
      if (mask[m]) begin
        src_idx[m] = 3 * FRAME_WORDS - 40 - (latest - skew[m]) - near_prefix;
        near_start[m] = src_idx[m];
      end
    if (near_prefix > 0) begin
      for (int j = 0; j < near_prefix; j++) near_word[j] = near_miss_word(j);
      near_miss_self_test(mask);
    end
    for (int m = 0; m < 8; m++)
      if (mask[m]) src_mode[m] = SRC_RUN;
  endtask

  // No window from the first near-miss word up to the first marker holds the lock pattern at
  // any offset, so the first hit of each stream is its frame 3 marker. A false hit on a near miss
  // must hold that marker back, so the words start less than a frame ahead of it.
  function automatic void near_miss_self_test(input logic [7:0] mask);
    logic [319:0] window;
    for (int m = 0; m < 8; m++) begin
      if (!mask[m]) continue;
      if (3 * FRAME_WORDS - near_start[m] >= FRAME_WORDS - 1)
        fail($sformatf("test setup: near-miss words of member %0d start a frame or more ahead of its first marker", m));
      for (int i = near_start[m] + 1; i <= 3 * FRAME_WORDS; i++) begin
        window = {receive_word(m, i - 1), receive_word(m, i)};
        for (int o = 0; o < 160; o++)
          if (window[319 - o -: 48] == LOCK_PATTERN)
            fail($sformatf("bench near-miss words of member %0d hold the lock pattern at word %0d offset %0d", m, i, o));
      end
    end
  endfunction

  // Start a stream this many words ahead of member 0, which must be running without gaps
  task automatic start_member_at(input int m, input int ahead);
    src_idx[m] = src_idx[0] + ahead;
    src_mode[m] = SRC_RUN;
  endtask

  task automatic start_traffic();
    start_dut();
    start_sources();
  endtask

  task automatic finish_run();
    int total;
    for (int m = 0; m < 8; m++)
      $display("INFO: member %0d sent %0d words, %0d whole frames, %0d joins, delay %0d, bit offset %0d",
               m, words_sent[m], frames_done[m], joins[m], dly[m], bit_offset[m]);
    if (lat_words > 0)
      $display("INFO: %0d words checked at delay 0, largest latency %0.2f core cycles", lat_words, lat_max);
    if (!fifo_probe) begin
      if (lat_words > 0) $display("INFO: FIFO read not probed in this build, latency checked port to port only");
    end else if (lat_words > 0) begin
      $display("INFO: %0d words checked at delay 0 from the FIFO read, largest %0.2f core cycles",
               fifo_lat_words, fifo_lat_max);
      $display("FIGURE fifo_latency_cycles %0d", longint'($ceil(fifo_lat_max - 0.01)));
      if (fifo_lat_words != lat_words)
        fail($sformatf("%0d of %0d words at delay 0 timed from the FIFO read", fifo_lat_words, lat_words));
    end
    total = 0;
    for (int m = 0; m < 8; m++) total += frames_done[m];
    if (total == 0) fail("no frame was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // TESTS

  task automatic test_workload();
    int serial;
    real rate, low;
    int d [8] = '{0, 7, 64, 33, 1, 2, 50, 0};
    skew = '{0, 37, 120, 5, 210, 64, 99, 150};
    start_dut();
    for (int m = 0; m < 8; m++) begin
      for (int e = 0; e < depth; e++) write_entry(m, e, 3'b010, 1'b0);
      set_pctrl(m, 1'b1);
    end
    start_sources();
    wait_first_joins(8'hFF);
    for (int m = 0; m < 8; m++) set_delay(m, d[m], 64);
    commit();
    wait_serial(commit_serial + 1);
    lat_enable = 1'b1;
    fig_t0 = $realtime;
    fig_on = 1'b1;
    serial = max_sent_serial();
    wait_serial(serial + 1);
    fig_on = 1'b0;
    fig_t1 = $realtime;
    low = 1.0e12;
    for (int m = 0; m < 8; m++) begin
      rate = real'(fig_words[m]) * 160.0 / (fig_t1 - fig_t0) * 1000.0;
      $display("INFO: member %0d delivered %0d words in %0.1f ns, %0.1f Mb/s", m, fig_words[m], fig_t1 - fig_t0, rate);
      if (rate < low) low = rate;
    end
    $display("FIGURE member_mbps %0d", longint'($floor(low)));
    if (low < 111810.0) fail($sformatf("lowest member rate %0.1f Mb/s is below 111810", low));
    check_group_steady(8'hFF, 8'h00, "workload");
    for (int m = 0; m < 8; m++) begin
      check_member_registers(m, 32'h300, "workload");
      check_delay_registers(m);
      check_lock_register(m);
      reg_expect(part_reg(m, 3), 32'hFFFF, 32'h0, "LOSSES");
    end
  endtask

  task automatic test_bypass();
    int d [3][8] = '{'{0, 1, 2, 0, 1, 2, 0, 1}, '{1, 2, 0, 2, 0, 1, 1, 0}, '{2, 0, 1, 1, 2, 0, 2, 2}};
    skew = '{0, 3, 1, 5, 2, 4, 6, 1};
    for (int m = 0; m < 8; m++) begin
      valid_percent[m] = 92;
      long_gaps[m] = 1;
    end
    start_traffic();
    wait_first_joins(8'hFF);
    lat_enable = 1'b1;
    for (int pass = 0; pass < 3; pass++) begin
      for (int m = 0; m < 8; m++) set_delay(m, d[pass][m], 64);
      commit();
      wait_serial(commit_serial);
    end

    // Each member in turn becomes the last member, by a stop in its stream longer than the
    // group's skew, and sends at delay 0 with nothing ahead of it in its buffer, so that its
    // words also leave from the write pair register and the write data. The others then stop
    // as long, which restores the skew.
    for (int m = 0; m < 8; m++) begin
      long_gaps[m] = 0;
      set_delay(m, 0, 64);
    end
    commit();
    wait_serial(commit_serial);
    for (int m = 0; m < 8; m++) begin
      src_mode[m] = SRC_STALL;
      wait_cycles(40);
      src_mode[m] = SRC_RUN;
      wait_cycles(1500);
      for (int o = 0; o < 8; o++) if (o != m) src_mode[o] = SRC_STALL;
      wait_cycles(40);
      for (int o = 0; o < 8; o++) src_mode[o] = SRC_RUN;
      wait_cycles(100);
    end
    wait_serial(commit_serial + 1);
    check_group_steady(8'hFF, 8'h00, "bypass");
    for (int m = 0; m < 8; m++) check_delay_registers(m);
  endtask

  task automatic test_phase();
    int d [8] = '{0, 0, 1, 0, 2, 0, 1, 0};
    for (int m = 0; m < 8; m++) begin
      skew[m] = 0;
      rx_period[m] = 1.4285 * (1.0 + (real'(m) - 3.5) * 0.0003);
      rx_phase[m] = real'(m) * 0.1786 + real'(random_below(20)) * 0.001;
    end
    start_traffic();
    wait_first_joins(8'hFF);
    for (int m = 0; m < 8; m++) set_delay(m, d[m], 64);
    commit();
    wait_serial(commit_serial + 1);
    lat_enable = 1'b1;
    wait_serial(commit_serial + 3);
    check_group_steady(8'hFF, 8'h00, "phase");
    for (int m = 0; m < 8; m++) check_member_registers(m, 32'h300, "phase");
  endtask

  // Members 3 and 7 stay in receive reset until the targets are handed out, so they join at
  // their large delays; member 3 leads by 40 words, so its step to 440 is refused
  task automatic test_ramp();
    logic [31:0] data;
    skew = '{0, 2, 4, 40, 3, 5, 2, 0};
    start_dut();
    rx_rst_n[3] = 1'b0;
    rx_rst_n[7] = 1'b0;
    start_sources();
    wait_first_joins(8'h77);
    lat_enable = 1'b1;
    set_delay(7, 444, 64);
    set_delay(3, 410, 64);
    set_delay(2, 64, 64);
    set_delay(4, 200, 50);
    set_delay(6, 130, 64);
    set_delay(1, 10, 64);
    commit();
    rx_rst_n[3] = 1'b1;
    rx_rst_n[7] = 1'b1;
    wait_serial(commit_serial);
    set_delay(2, 0, 64);
    commit();
    wait_joined(8'h88, 4, "members at large delays");
    wait_serial(max_sent_serial() + 1);
    for (int m = 0; m < 8; m++) check_delay_registers(m);

    set_delay(7, 447, 2);
    set_delay(3, 440, 64);
    commit();
    wait_serial(commit_serial + 1);
    if (!dly_limited[3]) fail("test setup: the step of member 3 to 440 was expected to be refused");
    for (int m = 0; m < 8; m++) check_delay_registers(m);
    check_member_registers(3, 32'h308, "step past the join limit");

    set_delay(7, 439, 4);
    commit();
    wait_serial(commit_serial + 1);
    for (int m = 0; m < 8; m++) check_delay_registers(m);
    for (int m = 0; m < 8; m++) if (m != 3) check_member_registers(m, 32'h300, "after the ramps");

    // Fill rule: member 5 stops while 3 and 7 sit near the join limit
    lat_enable = 1'b0;
    ck_disturbed[5] = 1'b1;
    src_mode[5] = SRC_STALL;
    quiet_from[5] = cycle + 300;
    quiet_to[5] = cycle + 100000;
    wait_cycles(200);
    reg_read(member_reg(5, 3), data);
    $display("INFO at %s: FLAGS of the stopped member %h", now_ns(), data);
    if (data[2] != 1'b1 || data[8] != 1'b0) fail($sformatf("stopped member 5 not removed as slow, FLAGS %h", data));
    reg_expect(16'h0001, 32'h0000_00FF, 32'h0000_00DF, "fill rule, active set");
    for (int m = 0; m < 8; m++) if (m != 5 && m != 3) check_member_registers(m, 32'h300, "fill rule");
    wait_cycles(3000);
    for (int m = 0; m < 8; m++)
      if (m != 5 && (ck_state[m] != ST_RUN || cycle - last_tx_cycle[m] > 10))
        fail($sformatf("member %0d stopped after the fill rule", m));
  endtask

  // Stalls stay short: the late member's hold raises every other occupancy by its lateness
  task automatic test_stop();
    logic [31:0] data;
    int d [8] = '{0, 10, 20, 30, 40, 0, 5, 15};
    skew = '{0, 20, 40, 60, 80, 100, 10, 30};
    start_traffic();
    wait_first_joins(8'hFF);
    for (int m = 0; m < 8; m++) set_delay(m, d[m], 64);
    commit();
    wait_serial(commit_serial + 1);
    lat_enable = 1'b1;

    ck_disturbed[2] = 1'b1;
    src_mode[2] = SRC_STALL;
    quiet_from[2] = cycle + 300;
    quiet_to[2] = cycle + 420;
    wait_cycles(420);
    src_mode[2] = SRC_RUN;
    wait_joined(8'h04, 3, "member 2 after its receive valid stopped");
    check_member_registers(2, 32'h310, "member 2 after its timeout");
    for (int m = 0; m < 8; m++) if (m != 2) check_member_registers(m, 32'h300, "others after member 2 returned");
    reg_write(member_reg(2, 3), 32'h1F);
    check_member_registers(2, 32'h300, "member 2 flags cleared");

    wait_mid_frame();
    ck_disturbed[5] = 1'b1;
    rx_clk_run[5] = 1'b0;
    quiet_from[5] = cycle + 300;
    quiet_to[5] = cycle + 480;
    wait_cycles(480);
    rx_clk_run[5] = 1'b1;
    wait_joined(8'h20, 3, "member 5 after its receive clock stopped");
    check_member_registers(5, 32'h310, "member 5 after its timeout");
    reg_write(member_reg(5, 3), 32'h1F);
    wait_serial(max_sent_serial() + 1);
    check_group_steady(8'hFF, 8'h00, "after both returns");

    // A trickle never times out, so the fill rule has to remove it
    lat_enable = 1'b0;
    ck_disturbed[1] = 1'b1;
    trickle[1] = 50;
    wait_cycles(1500);
    reg_read(member_reg(1, 3), data);
    $display("INFO at %s: FLAGS of the trickling member %h", now_ns(), data);
    if (data[2] != 1'b1 || data[4] != 1'b0 || data[8] != 1'b0)
      fail($sformatf("trickling member 1 not removed as slow, FLAGS %h", data));
    reg_expect(16'h0001, 32'h0000_00FF, 32'h0000_00FD, "fill rule, active set");
    for (int m = 0; m < 8; m++) if (m != 1) check_member_registers(m, 32'h300, "after the trickle");
    wait_cycles(2000);
    for (int m = 0; m < 8; m++)
      if (m != 1 && (ck_state[m] != ST_RUN || cycle - last_tx_cycle[m] > 10))
        fail($sformatf("member %0d stopped after the trickling member left", m));
  endtask

  function automatic logic [2:0] entry_enables(input int e);
    if (e == depth - 1) return 3'b111;
    return 3'b010 | (e % 3 == 1 ? 3'b001 : 3'b000) | (e % 3 == 2 ? 3'b100 : 3'b000);
  endfunction

  // Every entry of every member holds its own random AM and MAP words, disabled fields included,
  // and every register is read back while the members send. Entry 0 is the first one selected
  // after lock, and the others are written while the members lock, about a frame before use.
  // Every pattern register of every member first takes the complement of the contents that
  // write_entry gives it later, so that each bit is read back at both values.
  task automatic complement_entries(input int m);
    for (int e = 0; e < depth; e++) begin
      for (int r = 0; r < 8; r++) begin
        pt_map[m][e][r] = ~mix64(seed ^ 64'(m * 4096 + e * 64 + r))[31:0];
        reg_write(part_reg(m, 16'h108 + 64 * e + r), pt_map[m][e][r]);
      end
      for (int r = 0; r < 30; r++) begin
        pt_am[m][e][r] = ~mix64(seed ^ 64'(m * 4096 + e * 64 + 32 + r))[31:0];
        reg_write(part_reg(m, 16'h110 + 64 * e + r), pt_am[m][e][r]);
      end
      pt_pid[m][e] = ~8'(8'h40 + 8 * m + e);
      reg_write(part_reg(m, 16'h101 + 64 * e), {24'hFF_FFFF, pt_pid[m][e]});
      pt_en[m][e] = ~entry_enables(e);
      reg_write(part_reg(m, 16'h100 + 64 * e), {29'h1FFF_FFFF, pt_en[m][e]});
    end
    check_entries(m);
  endtask

  // Every stream also opens with the near-miss words, which put the lock pattern with each of its
  // 48 bits inverted at each of the 160 offsets while the member hunts. None of them may start a
  // candidate, so every member still locks on its frame 3 and 4 markers, within a few words of
  // the others, and joins with the first group frame.
  task automatic test_pattern();
    int first;
    int seen [3];
    skew = '{0, 3, 6, 2, 5, 1, 4, 7};
    near_prefix = NEAR_WORDS;
    start_dut();
    for (int m = 0; m < 8; m++) complement_entries(m);
    for (int m = 0; m < 8; m++) begin
      first = (m == 1) ? depth + 1 : (m == 4 ? depth + 2 : 1 + m % 3);
      mfas_offset[m] = 256 - (4 + first);
      write_entry(m, 0, entry_enables(0), 1'b0);
      set_pctrl(m, 1'b1);
    end
    start_sources();
    for (int e = 1; e < depth; e++)
      for (int m = 0; m < 8; m++) write_entry(m, e, entry_enables(e), 1'b1);
    for (int m = 0; m < 8; m++)
      if (frames_done[m] != 0) fail($sformatf("test timing: member %0d reached its second frame before entry %0d was written",
                                              m, depth - 1));
    for (int m = 0; m < 8; m++) write_entry(m, 0, entry_enables(0), 1'b1);
    wait_first_joins(8'hFF);
    for (int m = 0; m < 8; m++) begin
      if (first_join[m] != first_serial)
        fail($sformatf("member %0d joined with frame %0d after its near-miss markers, the group started with frame %0d",
                       m, first_join[m], first_serial));
      check_lock_register(m);
    end
    lat_enable = 1'b1;
    first = max_sent_serial();
    for (int m = 0; m < 8; m++) check_entries(m);
    wait_serial(first + depth + 2);
    for (int e = 0; e < depth; e++) begin
      if (entry_seen[1][e] == 0) fail($sformatf("entry %0d of member 1 never selected", e));
      if (entry_seen[4][e] == 0) fail($sformatf("entry %0d of member 4 never selected", e));
    end
    for (int m = 0; m < 8; m++) begin
      seen = '{0, 0, 0};
      for (int e = 0; e < depth; e++)
        for (int f = 0; f < 3; f++) if (pt_en[m][e][f]) seen[f] += entry_seen[m][e];
      if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
        fail($sformatf("member %0d sent %0d frames with AM, %0d with PID and %0d with MAP replaced",
                       m, seen[0], seen[1], seen[2]));
    end
    check_group_steady(8'hFF, 8'h00, "pattern");
  endtask

  task automatic wait_flag(input int m, input int bit_index, input int frames, input string what);
    logic [31:0] data;
    longint limit;
    limit = cycle + longint'(frames) * 7600;
    forever begin
      reg_read(member_reg(m, 3), data);
      if (data[bit_index]) break;
      if (cycle > limit) begin
        fail($sformatf("%s: FLAGS of member %0d reads %h", what, m, data));
        break;
      end
      wait_cycles(400);
    end
  endtask

  // Member 7 starts 300 words behind the group and joins with a hold; member 6 is too late to be
  // held for and member 5 too early to fit its buffer
  task automatic test_join();
    skew = '{0, 2, 4, 1, 3, 0, 0, 0};
    start_dut();
    start_sources(8'h1F);
    start_member_at(7, -300);
    wait_first_joins(8'h1F);
    wait_joined(8'h80, 3, "member 7 later than the group");
    if (first_join[7] != first_serial + 1)
      fail($sformatf("member 7 joined with frame %0d, expected the hold at frame %0d", first_join[7], first_serial + 1));
    check_member_registers(7, 32'h300, "member 7 after its hold");

    start_member_at(5, 600);
    start_member_at(6, -1000);
    wait_flag(5, 1, 4, "member 5 early beyond its buffer");
    wait_flag(6, 0, 4, "member 6 late beyond the join limit");
    check_member_registers(5, 32'h202, "member 5 flagged skew");
    check_member_registers(6, 32'h201, "member 6 flagged late");
    check_group_steady(8'h9F, 8'h60, "join");

    // A flagged member is not held for again
    wait_mid_frame();
    for (int m = 0; m < 8; m++)
      if (m != 5 && m != 6) begin
        gap_from[m] = cycle;
        gap_to[m] = cycle + 7600;
        gap_limit[m] = 8;
      end
    wait_serial(max_sent_serial() + 1);
    check_member_registers(6, 32'h201, "member 6 still flagged late");

    // Clearing the flag gives the right to a hold back, and the hold fails the same way
    reg_write(member_reg(6, 3), 32'h1);
    check_member_registers(6, 32'h200, "member 6 late flag cleared");
    wait_flag(6, 0, 2, "member 6 held for again");
    check_group_steady(8'h9F, 8'h60, "join after a second hold");
  endtask

  // Delays written together move on one output frame; a second commit before the hand-out
  // replaces the first; an inactive member takes its target at the hand-out
  // CSTAT[0] may fall only when the tagged group frame starts, so the read that first finds it
  // low must name that frame in CSTAT[2:1] as the frame of the next strobe. Reads follow each
  // other closely enough to land in the last twelve strobes before the frame.
  task automatic cstat_fall(input int serial, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      reg_read(16'h0003, data);
      reads++;
    end while (data[0] && reads < 3000);
    if (data[0])
      fail($sformatf("%s: CSTAT[0] still high after %0d reads", what, reads));
    else if (data[2:1] != 2'(serial - first_serial))
      fail($sformatf("%s: CSTAT[0] fell with frame %0d next, %0d reads after the commit for frame %0d",
                     what, data[2:1], reads, 2'(serial - first_serial)));
  endtask

  task automatic test_commit();
    int a [8] = '{40, 0, 64, 10, 25, 5, 0, 50};
    int b [8] = '{30, 5, 50, 0, 60, 5, 0, 10};
    skew = '{0, 3, 6, 2, 5, 1, 4, 7};
    start_traffic();
    wait_first_joins(8'hFF);
    lat_enable = 1'b1;
    for (int m = 0; m < 8; m++) set_delay(m, a[m], 64);
    commit();
    cstat_fall(commit_serial, "first commit");
    wait_serial(commit_serial);
    reg_expect(16'h0003, 32'h1, 32'h0, "CSTAT after the tagged frame started");
    for (int m = 0; m < 8; m++) check_delay_registers(m);

    for (int m = 0; m < 8; m++) set_delay(m, 100, 64);
    commit();
    for (int m = 0; m < 8; m++) set_delay(m, b[m], 64);
    set_delay(6, 200, 16);
    commit();
    wait_serial(commit_serial);
    for (int m = 0; m < 8; m++) check_delay_registers(m);

    ck_disturbed[3] = 1'b1;
    src_mode[3] = SRC_STALL;
    quiet_from[3] = cycle + 300;
    quiet_to[3] = cycle + 420;
    wait_cycles(420);
    src_mode[3] = SRC_RUN;
    set_delay(3, 30, 64);
    set_delay(6, 60, 16);
    commit();
    wait_joined(8'h08, 3, "member 3 after its stop");
    wait_serial(max_sent_serial() + 1);
    for (int m = 0; m < 8; m++) check_delay_registers(m);
    check_group_steady(8'hFF, 8'h08, "commit");
  endtask

  // Writes cut by core resets, host packets under back-pressure while the members lock, then a
  // core reset in mid-traffic. The host leaves idle cycles between the beats of its requests and
  // drives random data and last on its inputs whenever host_in_valid is low.
  task automatic test_core_reset();
    int d [8] = '{0, 20, 5, 40, 10, 0, 30, 3};
    int cut [5] = '{16'h001, 16'h100, 16'h101 + 64, 16'h10B + 128, 16'h12D + 192};
    skew = '{0, 50, 10, 80, 30, 5, 60, 20};
    bp_enable = 1'b1;
    bp_percent = 35;
    host_noise = 1'b1;
    host_gap_percent = 40;
    start_dut();

    // Writes in flight to member 2 and to the top, cut by short and long core resets at every stage
    for (int hold = 0; hold <= 4; hold += 4)
      for (int lag = 0; lag < 12; lag++)
        reset_during_write(part_reg(2, cut[lag % 5]), lag % 5 < 3 ? 32'h0000_00A7 : mix64(seed ^ 64'(lag))[31:0] | 32'h1,
                           lag, hold);
    for (int lag = 0; lag < 6; lag++) reset_during_write(member_reg(2, 0), 32'h0000_01A5, lag, 4);

    for (int e = 0; e < depth; e++) begin
      write_entry(2, e, 3'b010, 1'b0);
      write_entry(5, e, 3'b111, 1'b1);
    end
    set_pctrl(2, 1'b1);
    set_pctrl(5, 1'b1);
    start_sources();
    host_checks();
    wait_first_joins(8'hFF);
    bp_percent = 70;
    for (int i = 0; i < 16; i++) reg_expect(part_reg(i % 8, 2), 32'h1, 32'h1, "LOCK under back-pressure");
    for (int m = 0; m < 8; m++) set_delay(m, d[m], 64);
    commit();
    set_delay(3, 77, 9);
    wait_serial(commit_serial + 1);
    lat_enable = 1'b1;

    core_reset_pulse(40);
    model_reset();
    for (int m = 0; m < 8; m++) begin
      ck_has_last[m] = 1'b0;
      first_join[m] = -1;
      reg_expect(member_reg(m, 0), 32'hFFFF_FFFF, 32'h0, "DPEND after core reset");
      reg_expect(member_reg(m, 1), 32'hFFFF_FFFF, 32'h0, "DSTEP after core reset");
      reg_expect(member_reg(m, 2), 32'hFFFF_FFFF, 32'h0, "DAPPL after core reset");
      reg_expect(member_reg(m, 3), 32'hFFFF_FFFF, 32'h0, "FLAGS after core reset");
      reg_expect(part_reg(m, 1), 32'hFFFF_FFFF, 32'h0, "PCTRL after core reset");
      reg_expect(part_reg(m, 2), 32'h0000_0001, 32'h0, "LOCK after core reset");
      reg_expect(part_reg(m, 3), 32'hFFFF_FFFF, 32'h0, "LOSSES after core reset");
    end
    for (int e = 0; e < depth; e++) begin
      reg_expect(part_reg(5, 16'h100 + 64 * e), 32'hFFFF_FFFF, 32'h0, "ENABLE after core reset");
      reg_expect(part_reg(5, 16'h101 + 64 * e), 32'hFFFF_FFFF, 32'h0, "PID after core reset");
      // Every MAP and AM register, since each has a clock gate of its own whose enable holds
      // the clear
      for (int r = 0; r < 8; r++)
        reg_expect(part_reg(5, 16'h108 + 64 * e + r), 32'hFFFF_FFFF, 32'h0,
                   $sformatf("MAP %0d of entry %0d after core reset", r, e));
      for (int r = 0; r < 30; r++)
        reg_expect(part_reg(5, 16'h110 + 64 * e + r), 32'hFFFF_FFFF, 32'h0,
                   $sformatf("AM %0d of entry %0d after core reset", r, e));
    end
    reg_expect(16'h0001, 32'hFFFF_FFFF, 32'h0, "GROUP after core reset");
    reg_expect(16'h0003, 32'h1, 32'h0, "CSTAT after core reset");
    wait_first_joins(8'hFF);
    wait_serial(max_sent_serial() + 1);
    check_group_steady(8'hFF, 8'h00, "after core reset");
  endtask

  // Release half a period after a rising receive edge, away from the edges that sample. The time
  // is worked out rather than waited for, because an event control on each member's clock costs
  // a trigger check at every receive edge of every run.
  task automatic rx_release(input int m);
    real rise;
    rise = rx_phase[m] + rx_period[m] * $floor(($realtime - rx_phase[m]) / rx_period[m] + 1.0);
    #(rise + rx_period[m] / 2.0 - $realtime);
    rx_rst_n[m] = 1'b1;
  endtask

  // Receive reset of one member in mid-traffic: the host reads it unlocked during and right
  // after the reset, while every member still sending goes on without a gap. The stream returns
  // at another bit offset, as from a receive PHY that restarted, so the member locks anew there.
  task automatic receive_reset(input int m);
    longint reset_cycle;
    logic [31:0] data;
    logic [7:0] status;
    #(0.1 + 0.09 * real'(m));
    rx_rst_n[m] = 1'b0;
    bit_offset[m] = (bit_offset[m] + 1 + random_below(159)) % 160;
    reset_cycle = cycle;
    rx_out[m] = 1'b1;
    ck_disturbed[m] = 1'b1;
    quiet_from[m] = cycle + 20;
    quiet_to[m] = cycle + 5000;
    gap_limit[m] = 0;
    for (int o = 0; o < 8; o++)
      if (!rx_out[o]) begin
        gap_from[o] = cycle;
        gap_to[o] = cycle + 4000;
        gap_limit[o] = 4;
      end
    reg_expect(part_reg(m, 2), 32'h1, 32'h0, $sformatf("LOCK of member %0d in receive reset", m));
    reg_expect(16'h0001, 32'h0000_0101 << m, 32'h0, $sformatf("GROUP with member %0d in receive reset", m));
    check_member_registers(m, 32'h0, $sformatf("member %0d in receive reset", m));
    wait_cycles(30);
    $display("INFO at %s: member %0d sent its last word %0d cycles after rx_rst_n%0d fell",
             now_ns(), m, last_tx_cycle[m] - reset_cycle, m);
    rx_release(m);
    host_access(OP_READ, part_reg(m, 2), 32'd0, data, status);
    if (status != 8'd0 || data[0] != 1'b0)
      fail($sformatf("LOCK of member %0d right after its receive reset: status %0d data %h", m, status, data));
  endtask

  // Whether a receive reset counts as a loss of lock is left open, so the count is only shown,
  // and cleared so that later marker losses count from zero
  task automatic receive_rejoined(input logic [7:0] mask, input string what);
    logic [31:0] data;
    wait_joined(mask, 4, what);
    for (int m = 0; m < 8; m++)
      if (mask[m]) begin
        rx_out[m] = 1'b0;
        check_member_registers(m, 32'h300, $sformatf("member %0d after its receive reset", m));
        check_lock_register(m);
        reg_read(part_reg(m, 3), data);
        $display("INFO: LOSSES of member %0d after its receive reset reads %h", m, data);
        reg_write(part_reg(m, 3), 32'h0);
      end
  endtask

  // Every member is reset on its receive side, one at a time and in three waves, so the active
  // set never empties: 4, 7 and 2 in the commit frame, 6, 1 and 5 in the next, 0 and 3 once the
  // first wave is back. Member 6 is the latest member, so its return is a late join with a hold.
  // Member 4 misses three markers in a row later on and relocks; member 1 misses one and stays.
  // At the end member 5 misses three in a row and drops lock, while the other seven miss two in a
  // row and stay locked.
  task automatic test_rx_reset();
    logic [31:0] data;
    int serial;
    int d [8] = '{0, 10, 20, 0, 0, 5, 0, 15};
    skew = '{150, 160, 170, 155, 180, 165, 0, 175};
    bad_lo[4] = 8;
    bad_hi[4] = 10;
    bad_lo[1] = 9;
    bad_hi[1] = 9;
    bp_enable = 1'b1;
    start_traffic();
    wait_first_joins(8'hFF);
    for (int m = 0; m < 8; m++) set_delay(m, d[m], 64);
    commit();
    lat_mask = 8'hEF;
    receive_reset(4);
    receive_reset(7);
    receive_reset(2);

    wait_serial(commit_serial);
    lat_enable = 1'b1;
    receive_reset(6);
    receive_reset(1);
    receive_reset(5);

    receive_rejoined(8'h94, "first wave after its receive resets");
    ck_disturbed[4] = 1'b1;
    wait_mid_frame();
    receive_reset(0);
    receive_reset(3);
    receive_rejoined(8'h6B, "members 6, 1, 5, 0 and 3 after their receive resets");
    for (int m = 0; m < 8; m++) check_member_registers(m, 32'h300, "after every receive reset");

    wait_serial(bad_hi[4] + 1);
    check_member_registers(4, 32'h0, "member 4 after three missed markers");
    reg_expect(part_reg(4, 2), 32'h1, 32'h0, "LOCK after three missed markers");
    reg_expect(16'h0001, 32'h0000_1010, 32'h0, "GROUP after three missed markers");
    check_lock_register(1);
    quiet_from[4] = cycle;
    quiet_to[4] = cycle + 800;
    wait_joined(8'h10, 4, "member 4 after relock");
    check_lock_register(4);
    reg_read(part_reg(4, 3), data);
    if (data[15:0] != 16'd1) fail($sformatf("LOSSES of member 4 reads %h after one loss", data));
    reg_write(part_reg(4, 3), 32'h0);
    reg_expect(part_reg(4, 3), 32'hFFFF, 32'h0, "LOSSES after a write");
    reg_expect(part_reg(1, 3), 32'hFFFF, 32'h0, "LOSSES of member 1 after one missed marker");
    wait_serial(max_sent_serial() + 1);
    check_group_steady(8'hFF, 8'h00, "after relock");
    for (int m = 0; m < 8; m++) check_member_registers(m, 32'h300, "after relock");

    // Two and three missed markers
    serial = max_sent_serial();
    for (int m = 0; m < 8; m++) begin
      bad_lo[m] = serial + 2;
      bad_hi[m] = m == 5 ? serial + 4 : serial + 3;
    end
    // Member 5 leaves the checks half a frame ahead of the marker that drops its lock
    lat_mask[5] = 1'b0;
    while (src_idx[5] < (serial + 3) * FRAME_WORDS + FRAME_WORDS / 2) @(posedge bench_clk);
    ck_disturbed[5] = 1'b1;
    wait_serial(serial + 5);
    reg_expect(part_reg(5, 2), 32'h1, 32'h0, "LOCK of member 5 after three missed markers");
    reg_read(part_reg(5, 3), data);
    if (data[15:0] != 16'd1) fail($sformatf("LOSSES of member 5 reads %h after three missed markers", data));
    check_member_registers(5, 32'h0, "member 5 after three missed markers");
    quiet_from[5] = cycle;
    quiet_to[5] = cycle + 800;
    for (int m = 0; m < 8; m++)
      if (m != 5) begin
        check_lock_register(m);
        reg_expect(part_reg(m, 3), 32'hFFFF, 32'h0, $sformatf("LOSSES of member %0d after two missed markers", m));
      end
    check_group_steady(8'hDF, 8'h00, "after two and three missed markers", 8'hDF);
    for (int m = 0; m < 8; m++) if (m != 5) check_member_registers(m, 32'h300, "after two missed markers");
  endtask

  // The RTL drives scan_out low. Stitched chains show their flops at scan_out within a few
  // shift cycles, since every SDFH stage inverts and so no start state holds the output still.
  task automatic find_chains(output bit found);
    logic [63:0] pattern;
    found = 1'b0;
    pattern = seed;
    cfg_done = 1'b1;
    repeat (256) begin
      @(negedge bench_clk);
      pattern = mix64(pattern + 64'd1);
      scan_data = pattern[33:0];
      if (scan_out !== 34'd0) found = 1'b1;
    end
    scan_data = '0;
  endtask

  // Shift mode with core_clk and every rx_clk stopped: scan_clk clocks every flop, the receive
  // logic included. Without chains, scan_en high only holds the clock gates open, and the
  // members lock, join, take their delays and send aligned as in func. Words arrive in every
  // scan cycle, which leaves no cycle without a strobe for the extra words of a decrease, so
  // the delays only increase.
  task automatic test_scan();
    real scan_period;
    bit chains;
    int d [8] = '{0, 5, 12, 3, 30, 1, 20, 7};
    if (!$value$plusargs("scan_period_ns=%f", scan_period)) scan_period = 10.0;
    shift_mode = 1'b1;
    scan_enable = 1'b1;
    bench_period = scan_period;
    skew = '{0, 3, 6, 2, 5, 1, 4, 7};
    for (int m = 0; m < 8; m++) rx_clk_run[m] = 1'b0;
    $display("INFO: shift mode, scan_clk period %0.3f ns", scan_period);
    find_chains(chains);
    if (chains) begin
      $display("INFO: scan_out follows the shift, so this netlist has scan chains. Traffic with scan_en high is RTL-only, because scan_en then selects every flop's scan input; the run goes on with scan_en low and every clock still from scan_clk.");
      scan_enable = 1'b0;
    end else begin
      $display("INFO: scan_out stays low in shift, so there are no chains and traffic runs with scan_en high");
    end
    start_traffic();
    wait_first_joins(8'hFF);
    for (int m = 0; m < 8; m++) set_delay(m, d[m], 64);
    commit();
    wait_serial(commit_serial + 1);
    check_group_steady(8'hFF, 8'h00, "shift");
    for (int m = 0; m < 8; m++) begin
      check_member_registers(m, 32'h300, "shift");
      check_delay_registers(m);
      check_lock_register(m);
    end
  endtask

  task automatic malformed(input int beats, input logic [7:0] op, input logic [15:0] addr, input bit known);
    logic [7:0] tag;
    tag = 8'(host_tag);
    host_tag++;
    for (int i = 0; i < 4; i++) req_beat[i] = {32'h0BAD_0000 + 32'(i), 32'h0000_0155};
    req_beat[0] = {op, tag, 32'h0, addr};
    host_exchange(beats);
    if (rsp_count != 1 || rsp_beat[0][63:56] != 8'h80 || rsp_beat[0][47:40] != 8'd1 || rsp_beat[0][39:16] != 24'd0)
      fail($sformatf("malformed %0d-beat packet %h: response of %0d beats %h", beats, req_beat[0], rsp_count, rsp_beat[0]));
    else if (known && (rsp_beat[0][55:48] != tag || rsp_beat[0][15:0] != addr))
      fail($sformatf("malformed %0d-beat packet %h: error response %h lacks its tag or address", beats, req_beat[0], rsp_beat[0]));
    else if (!known && rsp_beat[0][55:48] != tag && rsp_beat[0][55:48] != 8'd0)
      fail($sformatf("unknown opcode %h: error response %h has neither the tag nor 0", op, rsp_beat[0]));
    $display("INFO: malformed %0d-beat packet %h answered with %h", beats, req_beat[0], rsp_beat[0]);
  endtask

  // A read, and a second request offered in the cycle after its last beat. host_in_ready is still
  // high there, so the second request's first beat is taken at once and waits, and its response
  // must follow the first one's in full.
  task automatic back_to_back(input logic [15:0] first, input logic [7:0] op, input logic [15:0] second,
                              input logic [31:0] wdata, input logic [31:0] expected);
    logic [7:0] tags [2];
    logic [63:0] beats [$];
    int waited;
    for (int i = 0; i < 2; i++) begin
      tags[i] = 8'(host_tag);
      host_tag++;
    end
    rsp_q.delete();
    rsp_last_q.delete();
    @(negedge bench_clk);
    host_in_data = {OP_READ, tags[0], 32'h0, first};
    host_in_valid = 1'b1;
    host_in_last = 1'b1;
    do @(posedge bench_clk); while (host_in_ready !== 1'b1);
    @(negedge bench_clk);
    host_in_data = {op, tags[1], 32'h0, second};
    host_in_last = op == OP_READ;
    @(posedge bench_clk);
    if (host_in_ready !== 1'b1) fail("a request offered in the cycle after a last beat was not taken");
    if (op == OP_WRITE) begin
      @(negedge bench_clk);
      host_in_data = {32'h0, wdata};
      host_in_last = 1'b1;
      do @(posedge bench_clk); while (host_in_ready !== 1'b1);
    end
    @(negedge bench_clk);
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
    for (waited = 0; rsp_q.size() < (op == OP_READ ? 4 : 3) && waited < 3000; waited++) @(posedge bench_clk);
    while (rsp_q.size() > 0) begin
      beats.push_back(rsp_q.pop_front());
      void'(rsp_last_q.pop_front());
    end
    if (beats.size() != (op == OP_READ ? 4 : 3)) begin
      fail($sformatf("back-to-back requests to %h and %h: %0d response beats", first, second, beats.size()));
      return;
    end
    if (beats[0] != {8'h82, tags[0], 8'd0, 24'd0, first} || beats[1][63:32] != 32'd0)
      fail($sformatf("back-to-back: first response %h %h to a read of %h", beats[0], beats[1], first));
    if (beats[2] != {op | 8'h80, tags[1], 8'd0, 24'd0, second})
      fail($sformatf("back-to-back: second response %h to %h", beats[2], {op, tags[1], 32'h0, second}));
    if (op == OP_READ && beats[3] != {32'd0, expected})
      fail($sformatf("back-to-back: second read of %h gave %h, expected %h", second, beats[3], expected));
  endtask

  // Registers, unmapped addresses and malformed packets; pending values only, no commit
  task automatic host_checks();
    logic [31:0] v, data;
    logic [7:0] status;

    reg_expect(16'h0002, 32'hFFFF_FFFF, 32'h0, "COMMIT read");
    for (int m = 0; m < 8; m++) begin
      v = mix64(seed ^ 64'(m))[31:0];
      reg_write(member_reg(m, 0), v);
      dpend_sh[m] = int'(v[8:0]);
      reg_write(member_reg(m, 1), ~v);
      dstep_sh[m] = int'(~v & 32'h3F);
      reg_write(part_reg(m, 1), {31'h7FFF_FFFF, pctrl_sh[m]});
    end
    for (int m = 0; m < 8; m++) begin
      reg_expect(member_reg(m, 0), 32'hFFFF_FFFF, 32'(dpend_sh[m]), "DPEND");
      reg_expect(member_reg(m, 1), 32'hFFFF_FFFF, 32'(dstep_sh[m]), "DSTEP");
      reg_expect(part_reg(m, 1), 32'hFFFF_FFFF, {31'd0, pctrl_sh[m]}, "PCTRL");
    end

    for (int m = 0; m < 8; m += 3)
      for (int e = 0; e < depth; e++) begin
        v = mix64(seed ^ 64'(m * 64 + e + 1000))[31:0];
        reg_write(part_reg(m, 16'h100 + 64 * e), v);
        reg_write(part_reg(m, 16'h101 + 64 * e), ~v);
        reg_write(part_reg(m, 16'h108 + 64 * e + e % 8), v ^ 32'h5A5A_5A5A);
        reg_write(part_reg(m, 16'h110 + 64 * e + (e * 7) % 30), ~v ^ 32'h0F0F_0F0F);
        reg_expect(part_reg(m, 16'h100 + 64 * e), 32'hFFFF_FFFF, {29'd0, v[2:0]}, "ENABLE");
        reg_expect(part_reg(m, 16'h101 + 64 * e), 32'hFFFF_FFFF, {24'd0, ~v[7:0]}, "PID");
        reg_expect(part_reg(m, 16'h108 + 64 * e + e % 8), 32'hFFFF_FFFF, v ^ 32'h5A5A_5A5A, "MAP");
        reg_expect(part_reg(m, 16'h110 + 64 * e + (e * 7) % 30), 32'hFFFF_FFFF, ~v ^ 32'h0F0F_0F0F, "AM");
      end

    reg_unmapped(16'h0004);
    reg_unmapped(16'h00FF);
    reg_unmapped(16'h0104);
    reg_unmapped(16'h010F);
    reg_unmapped(16'h0180);
    reg_unmapped(16'h0FFF);
    reg_unmapped(16'h9000);
    reg_unmapped(16'hFFFF);
    reg_unmapped(part_reg(0, 16'h004));
    reg_unmapped(part_reg(0, 16'h0FF));
    reg_unmapped(part_reg(3, 16'h102));
    reg_unmapped(part_reg(3, 16'h107));
    reg_unmapped(part_reg(3, 16'h12E));
    reg_unmapped(part_reg(3, 16'h13F));
    reg_unmapped(part_reg(6, 16'h100 + 64 * depth));
    reg_unmapped(part_reg(6, 16'h101 + 64 * depth));
    reg_unmapped(part_reg(7, 16'hFFF));
    for (int m = 0; m < 8; m++) begin
      reg_expect(member_reg(m, 0), 32'hFFFF_FFFF, 32'(dpend_sh[m]), "DPEND after unmapped accesses");
      reg_expect(member_reg(m, 1), 32'hFFFF_FFFF, 32'(dstep_sh[m]), "DSTEP after unmapped accesses");
    end
    reg_expect(part_reg(3, 16'h101), 32'hFF, ~mix64(seed ^ 64'(3 * 64 + 1000))[7:0], "PID after unmapped accesses");

    malformed(1, OP_WRITE, member_reg(0, 0), 1'b1);
    malformed(2, OP_READ, member_reg(0, 0), 1'b1);
    malformed(3, OP_WRITE, member_reg(0, 0), 1'b1);
    malformed(4, OP_WRITE, member_reg(1, 0), 1'b1);
    malformed(1, 8'h03, member_reg(0, 0), 1'b0);
    malformed(2, 8'h00, member_reg(0, 0), 1'b0);
    malformed(2, 8'h81, member_reg(0, 0), 1'b0);
    malformed(3, OP_WRITE, 16'h0002, 1'b1);
    malformed(1, OP_WRITE, 16'h0002, 1'b1);
    reg_expect(16'h0003, 32'h1, 32'h0, "CSTAT after malformed COMMIT writes");
    reg_expect(member_reg(0, 0), 32'hFFFF_FFFF, 32'(dpend_sh[0]), "DPEND after malformed packets");
    reg_expect(member_reg(1, 0), 32'hFFFF_FFFF, 32'(dpend_sh[1]), "DPEND after malformed packets");
    host_access(OP_WRITE, 16'h0000, 32'h1234_5678, data, status);
    $display("INFO: write to SIU_ID answered with status %0d", status);
    reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h5349_5501, "SIU_ID after a write");

    back_to_back(16'h0000, OP_READ, member_reg(2, 1), 32'h0, 32'(dstep_sh[2]));
    back_to_back(part_reg(4, 1), OP_READ, part_reg(6, 1), 32'h0, {31'd0, pctrl_sh[6]});
    v = mix64(seed ^ 64'h77)[31:0];
    back_to_back(member_reg(5, 0), OP_WRITE, member_reg(5, 0), v, 32'h0);
    dpend_sh[5] = int'(v[8:0]);
    back_to_back(part_reg(1, 2), OP_WRITE, part_reg(3, 1), {31'd0, pctrl_sh[3]}, 32'h0);
    reg_expect(member_reg(5, 0), 32'hFFFF_FFFF, 32'(dpend_sh[5]), "DPEND written back to back");
  endtask

  // START

  task automatic self_test();
    logic [5439:0] row;
    logic [639:0] bits;
    logic [319:0] window;
    logic [159:0] rx0, rx1;
    for (int i = 0; i < 34; i++) row[5439 - 160 * i -: 160] = prbs_word(seed, 9, 1, i);
    row[299:0] = rs_remainder(row);
    if (!rs_codeword_ok(row)) fail("bench RS encoder gives a row with nonzero syndromes");
    row[3000] = ~row[3000];
    if (rs_codeword_ok(row)) fail("bench RS syndrome check misses a bit error");
    bits = {"123456789", 568'd0};
    if (crc16(bits, 72) != 16'h29B1) fail("bench CRC-16 check value wrong");
    for (int m = 0; m < 8; m++) begin
      rx0 = receive_word(m, 3 * FRAME_WORDS);
      rx1 = receive_word(m, 3 * FRAME_WORDS + 1);
      window = {rx0, rx1};
      if (window[319 - bit_offset[m] -: 160] != aligned_word(m, 3 * FRAME_WORDS))
        fail("bench receive words do not realign to the frame start");
      if (window[319 - bit_offset[m] -: 48] != LOCK_PATTERN) fail("bench lock pattern misplaced");
    end
  endtask

  initial begin : main
    real period_arg;
    errors = 0;
    error_prints = 0;
    cycle = 0;
    mon_on = 1'b0;
    core_rst_n = 1'b0;
    req_pending = 0;
    reset_quiet = 1'b0;
    rst_low_seen = 1'b1;
    rst_release_cycle = 0;
    accept_cycle = 0;
    bp_enable = 1'b0;
    bp_percent = 50;
    host_tag = 1;
    lat_enable = 1'b0;
    lat_mask = 8'hFF;
    lat_max = 0.0;
    lat_words = 0;
    fifo_lat_max = 0.0;
    fifo_lat_words = 0;
    fig_on = 1'b0;
    last_join_cycle = 0;
    align_errors = 0;
    rsp_q.delete();
    rsp_last_q.delete();
    for (int i = 0; i < 256; i++) group_key[i] = -1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_arg)) seed_arg = 1;
    if (!$value$plusargs("period_ns=%f", period_arg)) period_arg = 0.8888;
    trace_group = $test$plusargs("trace_group");
    bench_period = period_arg;
    seed = mix64(64'(seed_arg) ^ 64'h51D5_1D00);
    rng_state = seed;
    bp_rng = seed ^ 64'h0F0F;
    host_rng = seed ^ 64'h4057;

    for (int m = 0; m < 8; m++) begin
      rx_period[m] = 1.4285;
      rx_phase[m] = real'(random_below(1428)) * 0.001;
      skew[m] = 0;
      bit_offset[m] = random_below(160);
      mfas_offset[m] = 100 + 17 * m;
      valid_percent[m] = 100;
      long_gaps[m] = 0;
      trickle[m] = 0;
      bad_lo[m] = -1;
      bad_hi[m] = -2;
      rx_rst_n[m] = 1'b0;
      rx_clk_run[m] = 1'b1;
      src_mode[m] = SRC_STALL;
      src_idx[m] = 2 * FRAME_WORDS;
      src_hdr_serial[m] = -1;
      for (int i = 0; i < RING; i++) begin
        t_rx_tag[m][i] = -1;
        t_fifo_tag[m][i] = -1;
      end
      ck_state[m] = ST_IDLE;
      ck_last_serial[m] = -1;
      ck_disturbed[m] = 1'b0;
      ck_has_last[m] = 1'b0;
      ck_mismatch[m] = 0;
      quiet_from[m] = 0;
      quiet_to[m] = 0;
      gap_limit[m] = 0;
      hold_reported[m] = 1'b0;
      x_reported[m] = 1'b0;
      words_sent[m] = 0;
      last_tx_cycle[m] = 0;
      gap_from[m] = 0;
      gap_to[m] = 0;
      frames_done[m] = 0;
      joins[m] = 0;
      first_join[m] = -1;
      fig_words[m] = 0;
      key_valid[m] = 1'b0;
      for (int e = 0; e < 32; e++) entry_seen[m][e] = 0;
    end
    bit_offset[0] = 0;
    bit_offset[1] = 159;
    model_reset();
    rs_init();
    self_test();
    $display("INFO: test %s seed %0d core period %0.4f ns", test_name, seed_arg, bench_period);

    case (test_name)
      "workload":   test_workload();
      "bypass":     test_bypass();
      "phase":      test_phase();
      "ramp":       test_ramp();
      "stop":       test_stop();
      "pattern":    test_pattern();
      "core_reset": test_core_reset();
      "rx_reset":   test_rx_reset();
      "join":       test_join();
      "commit":     test_commit();
      "scan":       test_scan();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin : watchdog
    real limit;
    wait (cfg_done);
    if (!$value$plusargs("watchdog_us=%f", limit)) limit = shift_mode ? 400.0 : 160.0;
    #(limit * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
