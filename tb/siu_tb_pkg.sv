`timescale 1ns/1ps
// verilator lint_off IMPURE

package siu_tb_pkg;

  localparam int FRAME_WORDS = 4352;
  localparam int ROW_WORDS = 34;
  localparam int HEADER_WORDS = 12;
  localparam logic [47:0] LOCK_PATTERN = 48'hF6F6F6282828;
  localparam logic [15:0] TAG_MAGIC = 16'hC3A5;
  localparam logic [19:0] GROUP_ID = 20'h5A3C1;

  // GF(2^10) and RS(544,514) tables
  logic [9:0]   gf_exp [0:2047];
  int           gf_log [0:1023];
  logic [299:0] rs_step [0:1023];   // fb * (g(x) - x^30), packed x^29 first

  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    if (a == 10'd0 || b == 10'd0) return 10'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void rs_init();
    /*verilator no_inline_task*/
    logic [10:0] e;
    logic [9:0]  g [0:30];
    logic [299:0] v;
    e = 11'd1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = e[9:0];
      gf_exp[i + 1023] = e[9:0];
      gf_log[e[9:0]] = i;
      e = {e[9:0], 1'b0};
      if (e[10]) e = e ^ 11'h409;
    end
    gf_exp[2046] = gf_exp[0];
    gf_exp[2047] = gf_exp[1];
    gf_log[0] = 0;

    for (int j = 0; j <= 30; j++) g[j] = 10'd0;
    g[0] = 10'd1;
    for (int i = 0; i < 30; i++) begin
      for (int j = 30; j > 0; j--) g[j] = g[j - 1] ^ gf_mul(g[j], gf_exp[i]);
      g[0] = gf_mul(g[0], gf_exp[i]);
    end

    for (int f = 0; f < 1024; f++) begin
      v = '0;
      for (int j = 0; j < 30; j++) v[10 * j +: 10] = gf_mul(10'(f), g[j]);
      rs_step[f] = v;
    end
  endfunction

  // Parity of one row, word 0 in the top bits; the result fills word 32 bits [139:0] and word 33.
  function automatic logic [299:0] rs_remainder(input logic [5439:0] row);
    /*verilator no_inline_task*/
    logic [299:0] r;
    logic [159:0] w;
    logic [9:0]   fb;
    r = '0;
    for (int k = 0; k < 33; k++) begin
      w = row[5439 - 160 * k -: 160];
      for (int j = 0; j < 16; j++) begin
        if (k == 32 && j == 2) return r;
        fb = w[159 - 10 * j -: 10] ^ r[299:290];
        r = {r[289:0], 10'd0} ^ rs_step[fb];
      end
    end
    return r;
  endfunction

  // Every syndrome of a whole codeword must be zero
  function automatic bit rs_codeword_ok(input logic [5439:0] row);
    /*verilator no_inline_task*/
    logic [9:0] s;
    for (int i = 0; i < 30; i++) begin
      s = 10'd0;
      for (int k = 0; k < 544; k++) s = gf_mul(s, gf_exp[i]) ^ row[5439 - 10 * k -: 10];
      if (s != 10'd0) return 0;
    end
    return 1;
  endfunction

  // CRC-16 over the first count bits, first bit sent in bit 639
  function automatic logic [15:0] crc16(input logic [639:0] bits, input int count);
    /*verilator no_inline_task*/
    logic [15:0] c;
    logic fb;
    c = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      fb = bits[639 - i] ^ c[15];
      c = {c[14:0], 1'b0} ^ (fb ? 16'h1021 : 16'h0000);
    end
    return c;
  endfunction

  // Counter-based PRBS, so any word of any frame can be rebuilt on its own
  function automatic logic [63:0] mix64(input logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [159:0] prbs_word(input logic [63:0] seed, input int member,
                                             input int serial, input int pos);
    /*verilator no_inline_task*/
    logic [63:0] key;
    logic [63:0] a, b, c;
    key = {8'(member), 24'(serial), 16'(pos), 16'h0};
    a = mix64(seed ^ mix64(key));
    b = mix64(seed ^ mix64(key + 64'd1));
    c = mix64(seed ^ mix64(key + 64'd2));
    return {a, b, c[63:32]};
  endfunction

  function automatic logic [15:0] tag_check(input logic [63:0] seed, input int member, input int serial);
    /*verilator no_inline_task*/
    logic [63:0] h;
    h = mix64(seed ^ 64'h7A61_6E64_0000_0000 ^ {32'(member), 32'(serial)});
    return h[15:0];
  endfunction

  // NEAR-MISS MARKERS

  // Lock patterns with one bit inverted, each followed by a zero spacer bit. Field k inverts
  // pattern bit k / 160 and starts 49k bits into the run, so the 160 fields of each inverted bit
  // land on all 160 window offsets, and the 7,680 fields fill 2,352 words exactly.
  localparam int NEAR_FIELD_BITS = 49;
  localparam int NEAR_WORDS = 48 * NEAR_FIELD_BITS;

  function automatic logic [159:0] near_miss_word(input int j);
    /*verilator no_inline_task*/
    logic [159:0] w;
    logic [47:0] field;
    int position;
    for (int i = 0; i < 160; i++) begin
      position = 160 * j + i;
      field = LOCK_PATTERN ^ (48'd1 << (position / NEAR_FIELD_BITS / 160));
      w[159 - i] = position % NEAR_FIELD_BITS < 48 ? field[47 - position % NEAR_FIELD_BITS] : 1'b0;
    end
    return w;
  endfunction

  // Row 0 words 0 to 11 as received: AM, PAD and OH with a correct CRC.
  // OH bits 320 to 383 (word 10 bits [159:96]) carry the member and frame serial number.
  function automatic logic [1919:0] frame_header(input logic [63:0] seed, input int member,
                                                 input int serial, input logic [7:0] mfas,
                                                 input bit am_bad);
    /*verilator no_inline_task*/
    logic [1919:0] h;
    logic [639:0] oh;
    for (int j = 0; j < HEADER_WORDS; j++) h[1919 - 160 * j -: 160] = prbs_word(seed, member, serial, j);
    h[1919 -: 48] = am_bad ? LOCK_PATTERN ^ (48'd1 << (serial % 48)) : LOCK_PATTERN;

    oh = h[639:0];
    oh[639 -: 8] = mfas;
    oh[639 - 16 -: 20] = GROUP_ID;
    oh[639 - 36 -: 8] = 8'(member);
    oh[639 - 320 -: 64] = {TAG_MAGIC, 8'(member), 24'(serial), tag_check(seed, member, serial)};
    oh[15:0] = crc16(oh, 624);
    h[639:0] = oh;
    return h;
  endfunction

endpackage
