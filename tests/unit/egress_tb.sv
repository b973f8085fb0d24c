// Unit testbench for the partition egress path and its registers.
module egress_tb;

  localparam int DEPTH     = 8;
  localparam int ROW_WORDS = 34;
  localparam int LATENCY   = 5;

  typedef logic [159:0] row_t [ROW_WORDS];

  logic clk = 1'b0;
  logic running = 1'b1;
  logic rst_n = 1'b0;

  // The clock stops at the end so that the run drains without $finish and the verdict stays the last line.
  initial
    while (running)
      #5 clk = ~clk;

  // DUT

  logic         egr_valid = 1'b0;
  logic [159:0] egr_data = '0;
  logic [9:0]   egr_mark = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_rvalid;
  logic         locked = 1'b0;
  logic [7:0]   lock_offset = '0;
  logic         lock_lost = 1'b0;

  logic         egress_valid;
  logic [159:0] egress_data;
  logic [9:0]   egress_mark;
  logic         table_enable;
  logic         table_write;
  logic [3:0]   table_entry;
  logic [5:0]   table_register;
  logic [31:0]  table_wdata;
  logic [31:0]  table_rdata;
  logic [DEPTH-1:0] field_select;
  logic [5:0]   field_word;
  logic [2:0]   field_enables;
  logic [159:0] field_data;
  logic         patched_valid;
  logic [159:0] patched_data;
  logic [9:0]   patched_mark;
  logic         crc_valid;
  logic [159:0] crc_data;
  logic [9:0]   crc_mark;
  logic         tx_valid;
  logic [159:0] tx_data;
  logic [9:0]   tx_mark;

  egr_port u_egr_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (egr_valid),
    .in_data   (egr_data),
    .in_mark   (egr_mark),
    .out_valid (egress_valid),
    .out_data  (egress_data),
    .out_mark  (egress_mark)
  );

  member_cfg u_member_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .locked         (locked),
    .lock_offset    (lock_offset),
    .lock_lost      (lock_lost),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_entry    (table_entry),
    .table_register (table_register),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata)
  );

  pattern_table u_pattern_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .access_write    (table_write),
    .access_entry    (table_entry),
    .access_register (table_register),
    .access_wdata    (table_wdata),
    .access_rdata    (table_rdata),
    .field_select    (field_select),
    .field_word      (field_word),
    .field_enables   (field_enables),
    .field_data      (field_data)
  );

  overwrite u_overwrite (
    .clk           (clk),
    .rst_n         (rst_n),
    .table_enable  (table_enable),
    .in_valid      (egress_valid),
    .in_data       (egress_data),
    .in_mark       (egress_mark),
    .field_select  (field_select),
    .field_word    (field_word),
    .field_enables (field_enables),
    .field_data    (field_data),
    .out_valid     (patched_valid),
    .out_data      (patched_data),
    .out_mark      (patched_mark)
  );

  oh_crc u_oh_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (patched_valid),
    .in_data   (patched_data),
    .in_mark   (patched_mark),
    .out_valid (crc_valid),
    .out_data  (crc_data),
    .out_mark  (crc_mark)
  );

  rs_parity u_rs_parity (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (crc_valid),
    .in_data   (crc_data),
    .in_mark   (crc_mark),
    .out_valid (tx_valid),
    .out_data  (tx_data),
    .out_mark  (tx_mark)
  );

  // GF(2^10) AND GENERATOR

  logic [9:0] gf_exp [2048];
  int         gf_log [1024];
  logic [9:0] generator [31];  // coefficient of x^d at index d

  function automatic logic [9:0] gf_mul(logic [9:0] a, logic [9:0] b);
    if (a == 0 || b == 0)
      return 10'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  task automatic build_field();
    logic [10:0] value;
    value = 11'd1;
    for (int p = 0; p < 1023; p++) begin
      gf_exp[p] = value[9:0];
      gf_log[value[9:0]] = p;
      value = value << 1;
      if (value[10])
        value = value ^ 11'h409;
    end
    for (int p = 1023; p < 2048; p++)
      gf_exp[p] = gf_exp[p - 1023];

    for (int d = 0; d < 31; d++)
      generator[d] = 10'd0;
    generator[0] = 10'd1;
    for (int i = 0; i < 30; i++) begin
      for (int d = i + 1; d > 0; d--)
        generator[d] = generator[d-1] ^ gf_mul(generator[d], gf_exp[i]);
      generator[0] = gf_mul(generator[0], gf_exp[i]);
    end
  endtask

  // REGISTER SHADOW

  logic [2:0]  shadow_enable [DEPTH];
  logic [7:0]  shadow_pid [DEPTH];
  logic [31:0] shadow_map [DEPTH][8];
  logic [31:0] shadow_am [DEPTH][30];
  logic        shadow_pctrl;
  logic [15:0] shadow_losses;

  task automatic shadow_clear();
    for (int e = 0; e < DEPTH; e++) begin
      shadow_enable[e] = '0;
      shadow_pid[e] = '0;
      for (int r = 0; r < 8; r++)
        shadow_map[e][r] = '0;
      for (int r = 0; r < 30; r++)
        shadow_am[e][r] = '0;
    end
    shadow_pctrl = 1'b0;
    shadow_losses = '0;
  endtask

  function automatic logic [31:0] expected_read(logic [11:0] addr);
    int entry;
    int offset;
    if (addr == 12'h000)
      return 32'(DEPTH);
    if (addr == 12'h001)
      return {31'd0, shadow_pctrl};
    if (addr == 12'h002)
      return {16'd0, lock_offset, 7'd0, locked};
    if (addr == 12'h003)
      return {16'd0, shadow_losses};
    if (addr < 12'h100 || int'(addr) >= 'h100 + 64 * DEPTH)
      return 32'd0;
    entry = (int'(addr) - 'h100) / 64;
    offset = int'(addr) % 64;
    if (offset == 0)
      return {29'd0, shadow_enable[entry]};
    if (offset == 1)
      return {24'd0, shadow_pid[entry]};
    if (offset >= 8 && offset < 16)
      return shadow_map[entry][offset - 8];
    if (offset >= 16 && offset < 46)
      return shadow_am[entry][offset - 16];
    return 32'd0;
  endfunction

  task automatic shadow_write(logic [11:0] addr, logic [31:0] data);
    int entry;
    int offset;
    if (addr == 12'h001)
      shadow_pctrl = data[0];
    if (addr < 12'h100 || int'(addr) >= 'h100 + 64 * DEPTH)
      return;
    entry = (int'(addr) - 'h100) / 64;
    offset = int'(addr) % 64;
    if (offset == 0)
      shadow_enable[entry] = data[2:0];
    else if (offset == 1)
      shadow_pid[entry] = data[7:0];
    else if (offset >= 8 && offset < 16)
      shadow_map[entry][offset - 8] = data;
    else if (offset >= 16 && offset < 46)
      shadow_am[entry][offset - 16] = data;
  endtask

  // CFG DRIVER

  // One process owns the cfg pins and lock_lost, so that the shadow follows the hardware cycle by cycle.
  typedef enum logic [1:0] {IDLE, READ, WRITE} kind_t;

  typedef struct {
    kind_t       kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic        loss;
  } access_t;

  access_t     cfg_queue [$];
  logic [31:0] read_queue [$];
  logic [11:0] read_addresses [$];
  bit          random_reads = 1'b0;
  bit          clear_pending = 1'b0;
  int          cycle = 0;
  bit          timed_armed = 1'b0;
  int          timed_cycle;
  access_t     timed_access;
  int          errors = 0;
  int          reads_checked = 0;

  task automatic cfg_push(kind_t kind, logic [11:0] addr, logic [31:0] data, logic loss = 1'b0);
    access_t access;
    access.kind = kind;
    access.addr = addr;
    access.data = data;
    access.loss = loss;
    cfg_queue.push_back(access);
  endtask

  // Both waits end the word in flight first, since the stream and the register accesses share one thread.
  task automatic cfg_wait();
    @(negedge clk);
    egr_valid = 1'b0;
    while (cfg_queue.size() != 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic cfg_drain();
    @(negedge clk);
    egr_valid = 1'b0;
    while (cfg_queue.size() != 0 || read_queue.size() != 0)
      @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // A timed access goes out in the cycle whose count is timed_cycle, ahead of the queue.
  initial begin : cfg_driver
    access_t access;
    while (running) begin
      @(negedge clk);
      if (timed_armed && cycle == timed_cycle) begin
        access = timed_access;
        timed_armed = 1'b0;
      end else if (cfg_queue.size() != 0)
        access = cfg_queue.pop_front();
      else if (random_reads && $urandom_range(1) == 0) begin
        access.kind = READ;
        access.addr = 12'($urandom());
        access.data = $urandom();
        access.loss = 1'b0;
      end else begin
        access.kind = IDLE;
        access.addr = '0;
        access.data = '0;
        access.loss = 1'b0;
      end

      // A LOSSES write reaches the counter one cycle after the pins, like every write.
      if (clear_pending)
        shadow_losses = {15'd0, access.loss};
      else if (access.loss && shadow_losses != 16'hFFFF)
        shadow_losses = shadow_losses + 16'd1;
      clear_pending = access.kind == WRITE && access.addr == 12'h003;

      cfg_valid = access.kind != IDLE;
      cfg_write = access.kind == WRITE;
      cfg_addr  = access.addr;
      cfg_wdata = access.data;
      lock_lost = access.loss;
      if (access.kind == WRITE)
        shadow_write(access.addr, access.data);
      if (access.kind == READ) begin
        read_queue.push_back(expected_read(access.addr));
        read_addresses.push_back(access.addr);
      end
    end
  end

  // READ CHECKER

  logic [1:0] reads_issued = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_issued <= '0;
    end else begin
      if (cfg_rvalid !== reads_issued[1]) begin
        errors++;
        $display("ERROR cfg_rvalid %b, expected %b at %0t", cfg_rvalid, reads_issued[1], $time);
      end
      if (cfg_rvalid && read_queue.size() != 0) begin
        logic [31:0] want;
        logic [11:0] addr;
        want = read_queue.pop_front();
        addr = read_addresses.pop_front();
        if (cfg_rdata !== want) begin
          errors++;
          if (errors <= 20)
            $display("ERROR read 0x%03h: 0x%08h, expected 0x%08h at %0t", addr, cfg_rdata, want, $time);
        end
        reads_checked++;
      end
      reads_issued <= {reads_issued[0], cfg_valid & !cfg_write};
    end
  end

  // FRAME CHECKER

  // A row written into by a timed write has two expected versions, one with the old register
  // and one with the new, and must match one of them in every word.
  logic [169:0] expected [$];
  logic [169:0] expected_new [$];
  int           expected_race [$];  // index into race_names, or -1
  logic [159:0] last_tx;
  bit           tx_seen = 1'b0;
  int           words_checked = 0;
  bit           row_old;
  bit           row_new;
  string        race_names [$];
  int           race_lags [$];
  int           race_failures = 0;

  task automatic expect_word(logic [169:0] word, logic [169:0] new_word, int race);
    expected.push_back(word);
    expected_new.push_back(new_word);
    expected_race.push_back(race);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (tx_valid) begin
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR unexpected word at %0t", $time);
        end else begin
          logic [169:0] want;
          logic [169:0] want_new;
          int           race;
          want = expected.pop_front();
          want_new = expected_new.pop_front();
          race = expected_race.pop_front();
          if (race < 0) begin
            if ({tx_mark, tx_data} !== want) begin
              errors++;
              if (errors <= 20)
                $display("ERROR word %0d (mark %h): data %h, expected mark %h data %h",
                         words_checked, tx_mark, tx_data, want[169:160], want[159:0]);
            end
          end else begin
            if (want[165:160] == 6'd0) begin
              row_old = 1'b1;
              row_new = 1'b1;
            end
            row_old &= {tx_mark, tx_data} === want;
            row_new &= {tx_mark, tx_data} === want_new;
            if (want[165:160] == 6'(ROW_WORDS - 1) && !row_old && !row_new) begin
              errors++;
              race_failures++;
              if (race_failures <= 20)
                $display("ERROR %s written %0d cycles after word 0: the frame has neither the old nor the new register",
                         race_names[race], race_lags[race]);
            end
          end
          words_checked++;
        end
        last_tx <= tx_data;
        tx_seen <= 1'b1;
      end else if (tx_seen && tx_data !== last_tx) begin
        errors++;
        $display("ERROR tx_data changed while tx_valid is low at %0t", $time);
      end
    end
  end

  // EXPECTED ROW

  int frames_replaced = 0;
  int entry_hits [DEPTH];

  function automatic row_t expected_row(row_t words, bit am_row, int entry, bit replace);
    row_t        row;
    logic        oh [640];  // OH bit i at index i
    logic [15:0] crc;
    logic        feedback;
    logic [9:0]  remainder [30];
    logic [9:0]  symbol;
    logic [9:0]  lead;
    int          s;

    row = words;
    if (am_row) begin
      if (replace && shadow_enable[entry][0])
        for (int b = 0; b < 960; b++)
          row[b / 160][159 - b % 160] = shadow_am[entry][b / 32][31 - b % 32];
      for (int i = 0; i < 640; i++)
        oh[i] = row[8 + i / 160][159 - i % 160];
      if (replace && shadow_enable[entry][1])
        for (int i = 0; i < 8; i++)
          oh[36 + i] = shadow_pid[entry][7 - i];
      if (replace && shadow_enable[entry][2])
        for (int m = 0; m < 256; m++)
          oh[48 + m] = shadow_map[entry][m / 32][31 - m % 32];

      crc = 16'hFFFF;
      for (int i = 0; i < 624; i++) begin
        feedback = crc[15] ^ oh[i];
        crc = crc << 1;
        if (feedback)
          crc = crc ^ 16'h1021;
      end
      for (int k = 0; k < 16; k++)
        oh[624 + k] = crc[15 - k];
      for (int i = 0; i < 640; i++)
        row[8 + i / 160][159 - i % 160] = oh[i];
    end

    // Symbol-serial encoder over s_0 to s_513
    for (int d = 0; d < 30; d++)
      remainder[d] = '0;
    for (s = 0; s < 514; s++) begin
      symbol = row[s / 16][159 - 10 * (s % 16) -: 10];
      lead = symbol ^ remainder[29];
      for (int d = 29; d > 0; d--)
        remainder[d] = remainder[d-1] ^ gf_mul(lead, generator[d]);
      remainder[0] = gf_mul(lead, generator[0]);
    end
    for (int k = 0; k < 30; k++) begin
      s = 514 + k;
      row[s / 16][159 - 10 * (s % 16) -: 10] = remainder[29 - k];
    end
    return row;
  endfunction

  // FRAME DRIVER

  bit reference_started = 1'b0;
  int reference_entry = 0;
  bit frame_replace = 1'b0;
  int rewrites = 0;

  function automatic logic [159:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic drive_word(logic [159:0] data, logic [9:0] mark);
    @(negedge clk);
    while ($urandom_range(3) == 0) begin
      egr_valid = 1'b0;
      egr_data  = random_word();
      egr_mark  = 10'($urandom());
      @(negedge clk);
    end
    egr_valid = 1'b1;
    egr_data  = data;
    egr_mark  = mark;
  endtask

  task automatic stream_idle(int cycles);
    @(negedge clk);
    egr_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Row 1 rewrites the entry that row 0 has just used, which is safe because that entry is
  // not selected again before the next frame start.
  task automatic send_frame(int rows, bit multiframe, bit rewrite = 1'b0, bit disable_in_row0 = 1'b0);
    row_t       words;
    row_t       want;
    logic [9:0] mark;

    for (int r = 0; r < rows; r++) begin
      for (int w = 0; w < ROW_WORDS; w++)
        words[w] = random_word();

      if (r == 0) begin
        if (multiframe || !reference_started)
          reference_entry = 0;
        else
          reference_entry = (reference_entry + 1) % DEPTH;
        reference_started = 1'b1;
        frame_replace = shadow_pctrl;
        if (frame_replace) begin
          frames_replaced++;
          entry_hits[reference_entry]++;
        end
      end

      want = expected_row(words, r == 0, reference_entry, frame_replace);

      for (int w = 0; w < ROW_WORDS; w++) begin
        mark = {1'b1, r == 0, r == 0 && w == 0 && multiframe, r == 0 && w == 0, 6'(w)};
        expect_word({mark, want[w]}, {mark, want[w]}, -1);
      end

      for (int w = 0; w < ROW_WORDS; w++) begin
        mark = {1'b1, r == 0, r == 0 && w == 0 && multiframe, r == 0 && w == 0, 6'(w)};
        drive_word(words[w], mark);
        if (r == 0 && w == 2 && disable_in_row0)
          cfg_push(WRITE, 12'h001, 32'd0);
        if (r == 1 && w == 0 && rewrite) begin
          rewrite_entry(reference_entry);
          rewrites++;
        end
      end
    end
  endtask

  task automatic rewrite_entry(int entry);
    logic [11:0] base;
    base = 12'('h100 + 64 * entry);
    cfg_push(WRITE, base, 32'($urandom_range(1, 7)));
    cfg_push(WRITE, base + 12'd1, $urandom());
    cfg_push(WRITE, base + 12'(8 + $urandom_range(7)), $urandom());
    cfg_push(WRITE, base + 12'(16 + $urandom_range(29)), $urandom());
    cfg_push(WRITE, base + 12'(16 + $urandom_range(29)), $urandom());
  endtask

  // RACING WRITES

  // A one-row frame sent without gaps, with a write to the register at local offset `register` of
  // the entry it selects (PCTRL when negative) presented on cfg_* `lag` cycles after word 0. The
  // write flips the bits set in `flip`.
  task automatic race_frame(int register, logic [31:0] flip, int lag);
    row_t        words;
    row_t        want_old;
    row_t        want_new;
    logic [9:0]  mark;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          race;

    for (int w = 0; w < ROW_WORDS; w++)
      words[w] = random_word();

    reference_entry = reference_started ? (reference_entry + 1) % DEPTH : 0;
    reference_started = 1'b1;
    frame_replace = shadow_pctrl;
    if (frame_replace) begin
      frames_replaced++;
      entry_hits[reference_entry]++;
    end

    addr = register < 0 ? 12'h001 : 12'('h100 + 64 * reference_entry + register);
    old_value = expected_read(addr);
    new_value = old_value ^ flip;
    want_old = expected_row(words, 1'b1, reference_entry, frame_replace);
    shadow_write(addr, new_value);
    want_new = expected_row(words, 1'b1, reference_entry, shadow_pctrl);
    shadow_write(addr, old_value);

    race = race_names.size();
    if (register < 0)
      race_names.push_back("PCTRL");
    else if (register == 0)
      race_names.push_back($sformatf("ENABLE of entry %0d (bits %03b flipped)", reference_entry, flip[2:0]));
    else if (register == 1)
      race_names.push_back($sformatf("PID of entry %0d", reference_entry));
    else if (register < 16)
      race_names.push_back($sformatf("MAP %0d of entry %0d", register - 8, reference_entry));
    else
      race_names.push_back($sformatf("AM %0d of entry %0d", register - 16, reference_entry));
    race_lags.push_back(lag);

    for (int w = 0; w < ROW_WORDS; w++) begin
      mark = {1'b1, 1'b1, 1'b0, w == 0, 6'(w)};
      expect_word({mark, want_old[w]}, {mark, want_new[w]}, race);
    end

    // Armed one cycle ahead of word 0, so that lag 0 is in time as well
    @(negedge clk);
    egr_valid = 1'b0;
    if (timed_armed) begin
      errors++;
      $display("ERROR timed write still pending at %0t", $time);
    end
    timed_access.kind = WRITE;
    timed_access.addr = addr;
    timed_access.data = new_value;
    timed_access.loss = 1'b0;
    timed_cycle = cycle + 1 + lag;
    timed_armed = 1'b1;

    for (int w = 0; w < ROW_WORDS; w++) begin
      mark = {1'b1, 1'b1, 1'b0, w == 0, 6'(w)};
      @(negedge clk);
      egr_valid = 1'b1;
      egr_data  = words[w];
      egr_mark  = mark;
    end
    @(negedge clk);
    egr_valid = 1'b0;
    while (timed_armed)
      @(negedge clk);

    // Enables go back on before the entry comes round again
    if (register <= 0) begin
      cfg_push(WRITE, addr, old_value);
      cfg_wait();
    end
  endtask

  task automatic race_sweep();
    for (int e = 0; e < DEPTH; e++)
      cfg_push(WRITE, 12'('h100 + 64 * e), 32'd7);
    cfg_push(WRITE, 12'h001, 32'd1);
    cfg_drain();
    for (int lag = 0; lag < ROW_WORDS; lag++) begin
      race_frame(-1, 32'd1, lag);
      race_frame(0, 32'd1, lag);
      race_frame(0, 32'd2, lag);
      race_frame(0, 32'd4, lag);
      race_frame(0, 32'd7, lag);
      race_frame(1, 32'($urandom_range(1, 255)), lag);
      for (int r = 0; r < 8; r++)
        race_frame(8 + r, $urandom() | 32'h0001_0001, lag);
      for (int r = 0; r < 30; r++)
        race_frame(16 + r, $urandom() | 32'h0001_0001, lag);
    end
    stream_idle(LATENCY + 4);
    cfg_drain();
  endtask

  // REGISTER SWEEPS

  task automatic read_all();
    int order [$];
    for (int a = 0; a < 4096; a++)
      order.push_back(a);
    order.shuffle();
    foreach (order[i])
      cfg_push(READ, 12'(order[i]), $urandom());
    cfg_drain();
  endtask

  task automatic write_all();
    int order [$];
    for (int a = 0; a < 4096; a++)
      order.push_back(a);
    order.shuffle();
    foreach (order[i])
      cfg_push(WRITE, 12'(order[i]), $urandom());
    cfg_drain();
  endtask

  task automatic program_entries();
    for (int e = 0; e < DEPTH; e++) begin
      logic [11:0] base;
      base = 12'('h100 + 64 * e);
      cfg_push(WRITE, base, 32'(7 - e % 8));
      cfg_push(WRITE, base + 12'd1, $urandom());
      for (int r = 0; r < 8; r++)
        cfg_push(WRITE, base + 12'(8 + r), $urandom());
      for (int r = 0; r < 30; r++)
        cfg_push(WRITE, base + 12'(16 + r), $urandom());
    end
    cfg_drain();
  endtask

  // The last write leaves ones on the write data register, so the reset must clear the table on its own.
  task automatic apply_reset();
    cfg_push(WRITE, 12'h0FF, 32'hFFFF_FFFF);
    cfg_drain();
    stream_idle(LATENCY + 4);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    shadow_clear();
    clear_pending = 1'b0;
    reference_started = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic check_losses(int pulses);
    for (int i = 0; i < pulses; i++)
      cfg_push(IDLE, '0, '0, 1'b1);
    cfg_push(READ, 12'h003, '0);
    cfg_drain();
  endtask

  // SEQUENCE

  initial begin
    build_field();
    shadow_clear();
    for (int e = 0; e < DEPTH; e++)
      entry_hits[e] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Reset values, unmapped reads and writes
    read_all();
    write_all();
    read_all();

    // Lock status
    locked = 1'b1;
    lock_offset = 8'hA5;
    cfg_push(READ, 12'h002, '0);
    cfg_drain();
    locked = 1'b0;
    lock_offset = 8'h3C;
    cfg_push(READ, 12'h002, '0);
    cfg_drain();

    // Loss counter, clearing and saturation
    cfg_push(WRITE, 12'h003, '0);
    check_losses(0);
    check_losses(5);
    cfg_push(WRITE, 12'h003, 32'hFFFF_FFFF);
    cfg_push(IDLE, '0, '0, 1'b1);
    cfg_push(READ, 12'h003, '0);
    cfg_push(WRITE, 12'h003, '0, 1'b1);
    cfg_push(READ, 12'h003, '0);
    cfg_push(IDLE, '0, '0, 1'b1);
    cfg_push(READ, 12'h003, '0);
    cfg_drain();
    check_losses(65540);
    cfg_push(WRITE, 12'h003, '0);
    check_losses(1);

    // Frames with the table disabled, then every entry by frame
    program_entries();
    cfg_push(WRITE, 12'h001, '0);
    cfg_drain();
    random_reads = 1'b1;
    send_frame(2, 1'b0);
    send_frame(2, 1'b0);
    cfg_push(WRITE, 12'h001, 32'hFFFF_FFFF);
    cfg_wait();
    for (int f = 0; f < 11; f++)
      send_frame(2, 1'b0, f % 3 == 1);
    send_frame(2, 1'b1);
    for (int f = 0; f < 7; f++)
      send_frame(2, 1'b0, f % 2 == 0);
    send_frame(2, 1'b1);
    send_frame(2, 1'b0);
    send_frame(2, 1'b0);
    send_frame(2, 1'b1);
    send_frame(128, 1'b0);
    send_frame(2, 1'b0, 1'b0, 1'b1);
    send_frame(2, 1'b0);
    cfg_push(WRITE, 12'h001, 32'd1);
    cfg_wait();
    for (int f = 0; f < 24; f++)
      send_frame(2 + $urandom_range(1), $urandom_range(5) == 0, $urandom_range(1) == 1);
    stream_idle(LATENCY + 4);
    random_reads = 1'b0;
    cfg_drain();

    // A second reset clears the table and restarts the frame count
    apply_reset();
    read_all();
    program_entries();
    cfg_push(WRITE, 12'h001, 32'd1);
    cfg_drain();
    send_frame(2, 1'b0);
    send_frame(2, 1'b0);
    send_frame(2, 1'b1);
    send_frame(2, 1'b0);
    stream_idle(LATENCY + 4);
    cfg_drain();

    // Writes racing row 0, at every lag over the row
    race_sweep();
    if (race_names.size() != ROW_WORDS * 44) begin
      errors++;
      $display("ERROR %0d racing writes sent, expected %0d", race_names.size(), ROW_WORDS * 44);
    end

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d words never came out", expected.size());
    end
    for (int e = 0; e < DEPTH; e++)
      if (entry_hits[e] == 0) begin
        errors++;
        $display("ERROR entry %0d was never selected with the table enabled", e);
      end
    $display("egress: %0d words, %0d reads, %0d frames replaced, %0d entry rewrites, %0d errors",
             words_checked, reads_checked, frames_replaced, rewrites, errors);
    $display("egress: %0d racing writes, %0d frames with a register neither old nor new",
             race_names.size(), race_failures);
    running = 1'b0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
