// Unit testbench for group pacing and the eight delay units with their SRAMs.
module top_datapath_tb;

  localparam int FRAME_WORDS = 4352;
  localparam int ROW_WORDS   = 34;
  localparam int RATE        = 600;   // words per 1000 core cycles
  localparam int BASE        = FRAME_WORDS - 200;
  localparam int LATENCY     = 8;     // ingress output register (cycle 5) to egress output register (cycle 13)
  localparam int MAX_CYCLES  = 800000;
  localparam int START_WAIT  = 16;    // core cycles from the first frame start word to the first strobe
  localparam int JOIN_LIMIT  = 464;
  localparam int MAX_ERRORS  = 12;

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  // The clock stops at the end, so the run ends without $finish and the verdict is the last line.
  bit   running = 1'b1;

  initial
    while (running)
      #5 clk = ~clk;

  logic [159:0] ing_data [8];
  logic [9:0]   ing_mark [8];
  logic [7:0]   ing_valid;
  logic [7:0]   ing_count;
  logic [159:0] egr_data [8];
  logic [9:0]   egr_mark [8];
  logic [7:0]   egr_valid;

  logic         strobe;
  logic [7:0]   joining;
  logic         arm;
  logic [7:0]   active;
  logic         start_half;
  logic [79:0]  lead;
  logic [7:0]   locked;
  logic [39:0]  flag_set;
  logic         commit_waiting;
  logic [1:0]   group_frame;
  logic [7:0]   word_frame_start;
  logic [7:0]   word_locked;
  logic [71:0]  delay_now;
  logic [71:0]  delay_target;
  logic [7:0]   delay_limited;

  logic         commit = 1'b0;
  logic [71:0]  pending_delay = '0;
  logic [47:0]  pending_step = '0;
  logic [7:0]   flag_clear = '0;

  group_pace u_pace (
    .clk              (clk),
    .rst_n            (rst_n),
    .ing_count        (ing_count),
    .word_frame_start (word_frame_start),
    .word_locked      (word_locked),
    .delay_now        (delay_now),
    .delay_limited    (delay_limited),
    .commit           (commit),
    .flag_clear       (flag_clear),
    .strobe           (strobe),
    .joining          (joining),
    .arm              (arm),
    .active           (active),
    .start_half       (start_half),
    .lead_out         (lead),
    .locked           (locked),
    .flag_set         (flag_set),
    .commit_waiting   (commit_waiting),
    .group_frame      (group_frame)
  );

  for (genvar m = 0; m < 8; m++) begin : g_unit
    delay_unit u_unit (
      .clk              (clk),
      .rst_n            (rst_n),
      .ing_data         (ing_data[m]),
      .ing_mark         (ing_mark[m]),
      .ing_valid        (ing_valid[m]),
      .egr_data         (egr_data[m]),
      .egr_mark         (egr_mark[m]),
      .egr_valid        (egr_valid[m]),
      .strobe           (strobe),
      .joining          (joining[m]),
      .arm              (arm),
      .member_active    (active[m]),
      .start_half       (start_half),
      .lead             (lead[10*m +: 10]),
      .word_frame_start (word_frame_start[m]),
      .word_locked      (word_locked[m]),
      .delay_now        (delay_now[9*m +: 9]),
      .delay_target     (delay_target[9*m +: 9]),
      .delay_limited    (delay_limited[m]),
      .commit           (commit),
      .pending_delay    (pending_delay[9*m +: 9]),
      .pending_step     (pending_step[6*m +: 6])
    );
  end

  // Words sent while a decrease runs do not follow the strobe.
  logic [7:0] catching_up;

  for (genvar m = 0; m < 8; m++) begin : g_probe
    assign catching_up[m] = g_unit[m].u_unit.extra_count != 7'd0;
  end

  // WORD CONTENT

  function automatic logic [169:0] make_word(int m, int seq, int frame, int pos);
    logic [159:0] data;
    logic [9:0]   mark;
    data[159:156] = 4'(m);
    data[155:124] = 32'(seq);
    data[123:108] = 16'(frame);
    data[107:95]  = 13'(pos);
    data[94:0]    = {32'(seq) * 32'h9E3779B1, 32'(seq) ^ 32'h5A5A5A5A, 31'(pos * 7 + m)};
    mark = {1'b1, pos < ROW_WORDS, (pos == 0) && (frame % 256 == 0), pos == 0, 6'(pos % ROW_WORDS)};
    return {mark, data};
  endfunction

  // MEMBER SOURCES
  // Every member delivers at the same mean rate with a short random
  // backlog, the way the receive FIFO hands words to the core side.

  int  credit    [8];
  int  backlog   [8];
  int  src_pos   [8];
  int  src_frame [8];
  int  src_seq   [8];
  bit  lock_want [8];
  bit  src_lock  [8];
  bit  stopped   [8];
  bit  skip_word [8];
  int  lag       [8];   // cycles before the member's words start to come
  bit  smooth    = 0;   // no backlog jitter, so members at zero skew stay exactly apart
  longint lock_cycle [8];
  int  in_stamp  [8][4096];
  longint cycle = 0;

  // Two stages between ing_count and ing_valid, as in the partition
  logic [7:0]   stage_valid [2];
  logic [7:0]   stage_lock [2];
  logic [169:0] stage_word [2][8];

  initial begin
    for (int m = 0; m < 8; m++) begin
      credit[m]    = 0;
      backlog[m]   = 0;
      src_frame[m] = 0;
      src_seq[m]   = 0;
      lock_want[m] = 0;
      src_lock[m]  = 0;
      stopped[m]   = 0;
      skip_word[m] = 0;
      lag[m]       = 0;
    end
    src_pos[0] = BASE + 60;
    src_pos[1] = BASE + 40;
    src_pos[2] = BASE + 3;
    src_pos[3] = BASE;
    src_pos[4] = BASE + 80;
    src_pos[5] = BASE;
    src_pos[6] = BASE - 30;
    src_pos[7] = BASE;
    stage_valid = '{2{8'd0}};
    stage_lock  = '{2{8'd0}};
    ing_valid   = '0;
    ing_count   = '0;
    for (int m = 0; m < 8; m++) begin
      ing_mark[m] = '0;
      ing_data[m] = '0;
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      bit produce;
      bit deliver;
      deliver = 1'b0;
      if (lag[m] > 0)
        lag[m]--;
      else
        credit[m] += RATE;
      if (credit[m] >= 1000) begin
        credit[m] -= 1000;
        backlog[m]++;
      end
      // A stopped member loses its words, so it falls behind the group.
      if (stopped[m])
        backlog[m] = 0;
      produce = !stopped[m] && backlog[m] > 0 && (smooth || backlog[m] >= 3 || $urandom_range(1) == 1);
      if (!lock_want[m])
        src_lock[m] = 1'b0;
      if (produce) begin
        backlog[m]--;
        if (!src_lock[m] && lock_want[m] && src_pos[m] == 0) begin
          src_lock[m]   = 1'b1;
          lock_cycle[m] = cycle;
        end
        deliver = src_lock[m];
        if (skip_word[m] && deliver) begin
          deliver = 1'b0;
          skip_word[m] = 1'b0;
        end
        stage_word[0][m] <= make_word(m, src_seq[m], src_frame[m], src_pos[m]);
        in_stamp[m][src_seq[m] % 4096] = int'(cycle) + 3;
        src_seq[m]++;
        if (src_pos[m] == FRAME_WORDS - 1) begin
          src_pos[m] = 0;
          src_frame[m]++;
        end else begin
          src_pos[m]++;
        end
      end
      ing_count[m]      <= deliver;
      stage_valid[0][m] <= deliver;
      stage_lock[0][m]  <= src_lock[m];
      stage_valid[1][m] <= stage_valid[0][m];
      stage_lock[1][m]  <= stage_lock[0][m];
      if (stage_valid[0][m])
        stage_word[1][m] <= stage_word[0][m];
      ing_valid[m]   <= stage_valid[1][m];
      ing_mark[m][9] <= stage_lock[1][m];
      if (stage_valid[1][m]) begin
        ing_mark[m][8:0] <= stage_word[1][m][168:160];
        ing_data[m]      <= stage_word[1][m][159:0];
      end
    end
  end

  // CHECKS

  int     errors = 0;
  int     group_frames = 0;
  bit     strobe_line [16];
  int     position_line [16];
  int     delay_line [8][16];
  bit     busy_line [8][16];
  bit     trace;
  logic [7:0] active_seen = '0;
  bit     active_d1 [8];
  bit     fresh [8];
  bit     have_last [8];
  int     last_frame [8];
  int     last_pos [8];
  int     words_out [8];
  int     extra_words [8];
  int     latency_min [8];
  int     flag_count [8][5];
  bit     ever_active [8];
  longint first_strobe = -1;
  int     join_occupancy_max = 0;
  logic [7:0] first_joining;
  int     first_lead [8];
  int     join_frame [8];

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  initial begin
    for (int m = 0; m < 8; m++) begin
      active_d1[m]   = 0;
      fresh[m]       = 1;
      have_last[m]   = 0;
      words_out[m]   = 0;
      extra_words[m] = 0;
      latency_min[m] = 1 << 30;
      ever_active[m] = 0;
      for (int f = 0; f < 5; f++)
        flag_count[m][f] = 0;
    end
    for (int i = 0; i < 16; i++)
      strobe_line[i] = 0;
  end

  always @(posedge clk) begin
    int strobed;
    strobed = (int'(u_pace.position) + FRAME_WORDS - 1) % FRAME_WORDS;
    for (int i = 15; i > 0; i--) begin
      strobe_line[i]   = strobe_line[i-1];
      position_line[i] = position_line[i-1];
      for (int m = 0; m < 8; m++) begin
        delay_line[m][i] = delay_line[m][i-1];
        busy_line[m][i]  = busy_line[m][i-1];
      end
    end
    strobe_line[0]   = rst_n && strobe;
    position_line[0] = strobed;
    for (int m = 0; m < 8; m++) begin
      delay_line[m][0] = int'(delay_now[9*m +: 9]);
      busy_line[m][0]  = catching_up[m];
    end
    if (trace && rst_n && (active != active_seen || flag_set != '0))
      $display("cycle %0d frame %0d position %0d: active %b flags %h", cycle, group_frames, u_pace.position, active, flag_set);
    active_seen = rst_n ? active : '0;
    if (rst_n && strobe && strobed == 0)
      group_frames++;
    if (rst_n && strobe && first_strobe < 0) begin
      first_strobe  = cycle;
      first_joining = joining;
      for (int m = 0; m < 8; m++)
        first_lead[m] = int'(lead[10*m +: 10]);
    end

    // A joiner's lead plus its delay is within the join limit. The decision
    // uses each lead as it was two cycles before, and a candidate gains at most a
    // word a cycle. A joiner that fitted when the limit was reached can gain two
    // words more while a later candidate's frame start word is synced.
    if (rst_n && strobe && joining != '0)
      for (int m = 0; m < 8; m++)
        if (joining[m]) begin
          int occupancy;
          occupancy = int'(lead[10*m +: 10]) + int'(delay_now[9*m +: 9]);
          join_frame[m] = group_frames;
          if (occupancy > join_occupancy_max)
            join_occupancy_max = occupancy;
          if (occupancy > JOIN_LIMIT + 4)
            fail($sformatf("member %0d joined at lead %0d and delay %0d", m, lead[10*m +: 10], delay_now[9*m +: 9]));
        end

    for (int m = 0; m < 8; m++) begin
      if (rst_n && egr_valid[m]) begin
        logic [169:0] got;
        int seq;
        int frame;
        int pos;
        got   = {egr_mark[m], egr_data[m]};
        seq   = int'(egr_data[m][155:124]);
        frame = int'(egr_data[m][123:108]);
        pos   = int'(egr_data[m][107:95]);
        words_out[m]++;
        if (int'(egr_data[m][159:156]) != m || pos >= FRAME_WORDS || got != make_word(m, seq, frame, pos))
          fail($sformatf("member %0d sent a corrupt word (seq %0d frame %0d pos %0d)", m, seq, frame, pos));
        else begin
          int latency;
          if (fresh[m]) begin
            if (pos != 0)
              fail($sformatf("member %0d started at word %0d, not at a frame start", m, pos));
          end else if (have_last[m]) begin
            int want_pos;
            int want_frame;
            want_pos   = (last_pos[m] + 1) % FRAME_WORDS;
            want_frame = want_pos == 0 ? last_frame[m] + 1 : last_frame[m];
            if (pos != want_pos || (frame % 65536) != (want_frame % 65536))
              fail($sformatf("member %0d sent frame %0d word %0d after frame %0d word %0d",
                             m, frame, pos, last_frame[m], last_pos[m]));
          end
          have_last[m]  = 1;
          fresh[m]      = 0;
          last_pos[m]   = pos;
          last_frame[m] = frame;

          // The word for strobe k leaves eight cycles after the strobe
          // register, and is word k - d of the group.
          if (strobe_line[8] && !busy_line[m][7]) begin
            int want;
            want = (position_line[8] - delay_line[m][7] + FRAME_WORDS) % FRAME_WORDS;
            if (pos != want)
              fail($sformatf("member %0d sent word %0d at group word %0d with delay %0d",
                             m, pos, position_line[8], delay_line[m][7]));
          end else if (!strobe_line[8]) begin
            extra_words[m]++;
          end

          latency = int'(cycle) - in_stamp[m][seq % 4096];
          if (latency < latency_min[m])
            latency_min[m] = latency;
          if (latency < LATENCY)
            fail($sformatf("member %0d sent word %0d %0d cycles after it arrived", m, pos, latency));
        end
      end

      // A member that stops running starts again at a frame start.
      if (!(active_d1[m] && word_locked[m]))
        fresh[m] = 1;
      active_d1[m] = rst_n && active[m];
      if (rst_n && active[m])
        ever_active[m] = 1;
      for (int f = 0; f < 5; f++)
        if (rst_n && flag_set[5*m + f])
          flag_count[m][f]++;
    end
    if (cycle > longint'(MAX_CYCLES)) begin
      $display("ERROR: the scenario did not finish in %0d cycles", MAX_CYCLES);
      $display("BENCH FAIL");
      running = 0;
    end
  end

  // HOLD ENDINGS
  // A member holds a group frame start while it is late and unflagged, or
  // while its frame start word is being synced. Every such hold must end in
  // a join, a late or skew flag, or a loss of lock.
  bit held [8];
  int holds [8];
  int hold_frame [8];

  initial
    for (int m = 0; m < 8; m++) begin
      held[m]       = 0;
      holds[m]      = 0;
      hold_frame[m] = -1;
    end

  always @(posedge clk)
    for (int m = 0; m < 8; m++) begin
      bit holding;
      holding = u_pace.at_start && (u_pace.holder[m] || ((u_pace.syncing[m] || u_pace.settling[m]) && !u_pace.barred[m]));
      if (!rst_n || !u_pace.locked[m] || u_pace.entering[m] || u_pace.late_flag[m] || u_pace.skew_flag[m]) begin
        held[m] = 0;
      end else begin
        if (holding && !held[m]) begin
          holds[m]++;
          hold_frame[m] = group_frames + 1;
        end
        held[m] = held[m] || holding;
        if (held[m] && u_pace.start_strobe) begin
          fail($sformatf("member %0d held group frame %0d and neither joined nor was flagged", m, group_frames + 1));
          held[m] = 0;
        end
      end
    end

  // Counted between the edges, so that the source and the checks see the same value.
  always @(negedge clk)
    cycle++;

  // SCENARIO

  int target [8];
  int step   [8];

  task automatic wait_frames(int count);
    int last_frame_count;
    last_frame_count = group_frames + count;
    while (group_frames < last_frame_count)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic commit_delays();
    @(negedge clk);
    for (int m = 0; m < 8; m++) begin
      pending_delay[9*m +: 9] = 9'(target[m]);
      pending_step[6*m +: 6]  = 6'(step[m]);
    end
    @(negedge clk);
    commit = 1'b1;
    @(negedge clk);
    commit = 1'b0;
  endtask

  task automatic clear_flags(int m);
    @(negedge clk);
    flag_clear[m] = 1'b1;
    @(negedge clk);
    flag_clear[m] = 1'b0;
  endtask

  // Puts an unlocked member's stream the given number of words ahead of member 5.
  task automatic place(int m, int ahead);
    src_pos[m] = (src_pos[5] + ahead + 2 * FRAME_WORDS) % FRAME_WORDS;
  endtask

  function automatic bit flag_seen(int m, int f);
    return flag_count[m][f] != 0;
  endfunction

  // Takes member m out of the group and gives it a new delay
  task automatic delay_out_of_group(int m, int delay);
    lock_want[m] = 0;
    wait_cycles(100);
    target[m] = delay;
    commit_delays();
    wait_frames(2);
    if (int'(delay_now[9*m +: 9]) != delay)
      fail($sformatf("member %0d holds delay %0d out of the group, not %0d", m, delay_now[9*m +: 9], delay));
  endtask

  task automatic empty_group();
    for (int m = 0; m < 8; m++)
      lock_want[m] = 0;
    wait_cycles(300);
    if (active != 8'h00)
      fail($sformatf("active set %b after every member lost lock", active));
  endtask

  // Starts every member at the same frame position, member m lagging by
  // lags[m] cycles, and checks that the expected members join the first
  // group frame START_WAIT cycles after the first frame start word. Members
  // in either may or may not join it.
  task automatic start_together(string name, int lags [8], logic [7:0] joiners, logic [7:0] either = '0);
    longint first_lock;
    longint last_lock;
    int     spread;
    int     waited;
    @(negedge clk);
    spread = 0;
    for (int m = 0; m < 8; m++) begin
      if (lags[m] > spread)
        spread = lags[m];
      src_pos[m]    = FRAME_WORDS - 40;
      credit[m]     = 0;
      backlog[m]    = 0;
      lag[m]        = lags[m];
      lock_cycle[m] = -1;
      lock_want[m]  = 1;
    end
    smooth       = 1;
    first_strobe = -1;
    while (first_strobe < 0)
      @(posedge clk);
    @(negedge clk);
    smooth = 0;

    first_lock = cycle;
    last_lock  = 0;
    for (int m = 0; m < 8; m++) begin
      if (lock_cycle[m] < 0)
        fail($sformatf("%s: member %0d had not locked at the first strobe", name, m));
      else if (lock_cycle[m] < first_lock)
        first_lock = lock_cycle[m];
      if (lock_cycle[m] > last_lock)
        last_lock = lock_cycle[m];
    end
    $display("%s: locks over %0d cycles, first strobe %0d cycles after the first lock, joining %b, leads %0d %0d %0d %0d %0d %0d %0d %0d",
             name, last_lock - first_lock, first_strobe - first_lock, first_joining, first_lead[0], first_lead[1],
             first_lead[2], first_lead[3], first_lead[4], first_lead[5], first_lead[6], first_lead[7]);
    if (last_lock - first_lock != longint'(spread))
      fail($sformatf("%s: members locked over %0d cycles, not %0d", name, last_lock - first_lock, spread));
    // ing_count, the strobe register and this check's sampling add three cycles
    waited = int'(first_strobe - first_lock);
    if (waited < START_WAIT + 3 || waited > START_WAIT + 6)
      fail($sformatf("%s: first strobe %0d cycles after the first frame start word", name, waited));
    if ((first_joining & ~either) != (joiners & ~either))
      fail($sformatf("%s: members %b joined the first group frame, not %b", name, first_joining, joiners));
  endtask

  initial begin
    bit fault;
    int flags_before [8][5];
    int words_before;
    fault = $test$plusargs("fault");
    trace = $test$plusargs("trace");
    target = '{250, 1, 2, 1, 20, 0, 5, 0};
    step   = '{63, 63, 63, 63, 63, 63, 63, 63};
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    commit_delays();
    for (int m = 0; m < 6; m++)
      lock_want[m] = 1;

    // Ramps: up on members 1 and 5, down on members 3 and 4
    wait_frames(3);
    target[1] = 33;
    step[1]   = 7;
    target[4] = 4;
    step[4]   = 3;
    target[5] = 2;
    step[5]   = 0;
    target[3] = 0;
    step[3]   = 0;
    commit_delays();

    // Late joiner that holds the strobe and joins
    wait_frames(1);
    lock_want[6] = 1;
    if (fault) begin
      wait_frames(1);
      skip_word[1] = 1;
    end

    // Early member flagged skew
    wait_frames(4);
    place(7, 1000);
    lock_want[7] = 1;

    // Late member whose hold ends at the join limit
    wait_frames(2);
    lock_want[7] = 0;
    wait_cycles(20);
    place(7, -450);
    lock_want[7] = 1;
    wait_frames(2);
    clear_flags(7);
    wait_frames(1);
    lock_want[7] = 0;

    // Step up that the buffer cannot hold
    wait_frames(1);
    target[0] = 420;
    commit_delays();

    // A member stops while member 0 runs near the fill limit
    wait_frames(3);
    wait_cycles(1600);
    stopped[3] = 1;
    wait_cycles(250);
    stopped[3] = 0;

    // Ramp member 0 down, then give member 3 its hold back
    wait_frames(2);
    target[0] = 0;
    commit_delays();
    wait_frames(3);
    clear_flags(3);

    // Lock loss and rejoin
    wait_frames(1);
    lock_want[4] = 0;
    wait_cycles(200);
    lock_want[4] = 1;

    // A member stops at low occupancy and times out
    wait_frames(4);
    stopped[2] = 1;
    wait_frames(2);

    // CHECKS OF THE MAIN SCENARIO
    for (int m = 0; m < 8; m++)
      $display("member %0d: %0d words, %0d extra, delay %0d target %0d, min latency %0d, flags late %0d skew %0d slow %0d limited %0d timeout %0d",
               m, words_out[m], extra_words[m], delay_now[9*m +: 9], delay_target[9*m +: 9],
               latency_min[m], flag_count[m][0], flag_count[m][1], flag_count[m][2],
               flag_count[m][3], flag_count[m][4]);
    $display("group frames %0d, active set %b", group_frames, active);

    for (int m = 0; m < 8; m++) begin
      if (int'(delay_now[9*m +: 9]) != target[m] && m != 0)
        fail($sformatf("member %0d ends at delay %0d, not %0d", m, delay_now[9*m +: 9], target[m]));
      if (!ever_active[m] && m != 7)
        fail($sformatf("member %0d never joined", m));
    end
    if (int'(delay_now[8:0]) != 0)
      fail($sformatf("member 0 ends at delay %0d after its ramp down", delay_now[8:0]));
    if (active != 8'b0111_1011)
      fail($sformatf("active set %b at the end, expected 01111011", active));
    if (latency_min[5] != LATENCY)
      fail($sformatf("member 5 at delay 0 never left at the budget (min %0d)", latency_min[5]));
    if (extra_words[0] != 314 || extra_words[3] != 1 || extra_words[4] != 16)
      fail($sformatf("extra words %0d %0d %0d, expected 314 1 16", extra_words[0], extra_words[3], extra_words[4]));

    // Flags: late 0, skew 1, slow 2, delay limited 3, timeout 4
    if (!flag_seen(0, 3))
      fail("member 0 never flagged delay limited");
    if (!flag_seen(2, 4))
      fail("member 2 never flagged timeout");
    if (!flag_seen(3, 2) || !flag_seen(3, 0))
      fail("member 3 missed its slow or late flag");
    if (!flag_seen(7, 1) || flag_count[7][0] < 2)
      fail("member 7 missed its skew flag or its two late flags");
    for (int m = 0; m < 8; m++)
      for (int f = 0; f < 5; f++)
        if (flag_seen(m, f) && !((m == 0 && f == 3) || (m == 2 && f == 4) || (m == 3 && (f == 0 || f == 2)) ||
                                 (m == 7 && (f == 0 || f == 1))))
          fail($sformatf("member %0d raised flag %0d", m, f));

    // Zero-skew start after reset
    @(negedge clk);
    rst_n = 1'b0;
    for (int m = 0; m < 8; m++) begin
      lock_want[m] = 0;
      stopped[m]   = 0;
      skip_word[m] = 0;
      target[m]    = 0;
    end
    flags_before = flag_count;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    start_together("start after reset", '{1, 3, 0, 2, 1, 3, 2, 0}, 8'hFF);
    wait_frames(2);
    if (active != 8'hFF)
      fail($sformatf("active set %b after the start at zero skew", active));

    // Member 7 takes delay 447 out of the group, then all restart with it.
    // It locks first, so its lead is the largest.
    delay_out_of_group(7, 447);
    empty_group();
    words_before = words_out[7];
    start_together("start with delay 447", '{2, 3, 1, 2, 3, 1, 3, 0}, 8'hFF);
    wait_frames(2);
    $display("member 7 at delay %0d: %0d words after the restart", delay_now[63 +: 9], words_out[7] - words_before);
    if (active != 8'hFF)
      fail($sformatf("active set %b after the start with delay 447", active));
    if (words_out[7] - words_before < FRAME_WORDS)
      fail($sformatf("member 7 sent %0d words at delay 447", words_out[7] - words_before));
    for (int m = 0; m < 8; m++)
      for (int f = 0; f < 5; f++)
        if (flag_count[m][f] != flags_before[m][f])
          fail($sformatf("member %0d raised flag %0d in a zero-skew start", m, f));

    // At delay 460 member 7 cannot join at start-up, because its lead after
    // the wait is more than four words. The others join without it, and it
    // may join a later group frame once the strobe runs close behind it.
    delay_out_of_group(7, 460);
    empty_group();
    start_together("start with delay 460", '{2, 3, 1, 2, 3, 1, 3, 0}, 8'h7F);
    wait_frames(2);
    $display("active set %b two group frames after the start with delay 460", active);
    if (flag_count[7][1] == flags_before[7][1])
      fail("member 7 at delay 460 never flagged skew at start-up");
    for (int m = 0; m < 8; m++)
      for (int f = 0; f < 5; f++)
        if (flag_count[m][f] != flags_before[m][f] && !(m == 7 && f == 1))
          fail($sformatf("member %0d raised flag %0d in the start with delay 460", m, f));

    // Member 7 locks at the end of the start wait, with its frame start word
    // in flight while the first group frame starts. If it misses that frame,
    // it must hold the next group frame start and join there.
    delay_out_of_group(7, 0);
    for (int late_cycles = 10; late_cycles <= 20; late_cycles++) begin
      int first_frame;
      string name;
      empty_group();
      flags_before = flag_count;
      join_frame[7] = -1;
      name = $sformatf("start with member 7 %0d cycles late", late_cycles);
      start_together(name, '{0, 1, 0, 1, 0, 1, 0, late_cycles}, 8'h7F, 8'h80);
      first_frame = group_frames;
      wait_frames(1);
      wait_cycles(20);
      $display("%s: member 7 joined group frame %0d", name, join_frame[7] < 0 ? -1 : join_frame[7] - first_frame);
      if (join_frame[7] < first_frame || join_frame[7] > first_frame + 1)
        fail($sformatf("%s: member 7 missed group frames 0 and 1", name));
      for (int m = 0; m < 8; m++)
        for (int f = 0; f < 5; f++)
          if (flag_count[m][f] != flags_before[m][f])
            fail($sformatf("%s: member %0d raised flag %0d", name, m, f));
    end

    // LATE CANDIDATE SYNCING AT THE JOIN LIMIT
    // Members 6 and 7 run at delay 447 about 12 words ahead of members 0, 1,
    // 3 and 5, so a hold at a group frame start takes them to the join limit
    // within a few words. Member 2 then relocks s words behind the group and
    // holds the next group frame start, with its frame start word arriving
    // around the time the limit is reached. Member 4 relocks 20 words behind
    // and is flagged late at that hold, and member 6 relocks 12 words ahead
    // and joins it.
    lock_want[6] = 0;
    target[6] = 447;
    delay_out_of_group(7, 447);
    empty_group();
    start_together("start with members 6 and 7 at delay 447", '{0, 0, 0, 0, 0, 0, 0, 0}, 8'hFF);
    smooth = 1;
    for (int m = 0; m < 6; m++)
      lag[m] = 20;
    wait_frames(2);
    $display("members 6 and 7 at delay 447 lead by %0d and %0d words", lead[60 +: 10], lead[70 +: 10]);
    if (active != 8'hFF)
      fail($sformatf("active set %b with members 6 and 7 at delay 447", active));

    // Each cycle of lag adds 0.6 words to the two words of s.
    for (int offset = 0; offset <= 4; offset++) begin
      int first_frame;
      int holds_before [8];
      string name;
      string outcome;
      name = $sformatf("member 2 relocking %0d.%0d words behind", 2 + 6 * offset / 10, 6 * offset % 10);
      lock_want[2] = 0;
      lock_want[4] = 0;
      lock_want[6] = 0;
      wait_frames(1);
      wait_cycles(2000);

      // Members 2 and 4 lock just after the next group frame start
      flags_before  = flag_count;
      holds_before  = holds;
      join_frame[2] = -1;
      join_frame[4] = -1;
      join_frame[6] = -1;
      for (int m = 2; m <= 6; m += 2) begin
        credit[m]  = credit[5];
        backlog[m] = backlog[5];
      end
      place(2, -2);
      lag[2] = offset;
      place(4, -20);
      place(6, 12);
      lock_want[2] = 1;
      lock_want[4] = 1;

      // Member 6 locks just ahead of the group frame start after that
      wait_frames(1);
      first_frame = group_frames + 1;
      wait_cycles(2000);
      lock_want[6] = 1;
      wait_frames(2);
      wait_cycles(20);

      outcome = join_frame[2] == first_frame ? "joined" : flag_count[2][0] != flags_before[2][0] ? "was flagged late" : "stayed out";
      $display("%s: member 2 held %0d group frame starts and %s, member 4 was flagged late %0d times, member 6 joined %0d group frames on",
               name, holds[2] - holds_before[2], outcome, flag_count[4][0] - flags_before[4][0],
               join_frame[6] - first_frame);
      if (holds[2] - holds_before[2] != 1 || hold_frame[2] != first_frame)
        fail($sformatf("%s: member 2 held %0d group frame starts, the first at frame %0d",
                       name, holds[2] - holds_before[2], hold_frame[2] - first_frame));
      if ((join_frame[2] == first_frame) == (flag_count[2][0] != flags_before[2][0]))
        fail($sformatf("%s: member 2 neither joined the group frame start it held nor was flagged late", name));
      if (join_frame[4] >= 0 || flag_count[4][0] == flags_before[4][0])
        fail($sformatf("%s: member 4 20 words late joined or missed its late flag", name));
      if (join_frame[6] != first_frame || flag_count[6][1] != flags_before[6][1])
        fail($sformatf("%s: member 6 at delay 447 did not join the group frame start held for member 2", name));
      for (int m = 0; m < 8; m++)
        for (int f = 0; f < 5; f++)
          if (flag_count[m][f] != flags_before[m][f] && !(f == 0 && (m == 2 || m == 4)))
            fail($sformatf("%s: member %0d raised flag %0d", name, m, f));
    end

    // VERDICT
    $display("largest lead plus delay at a join: %0d", join_occupancy_max);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    running = 0;
  end

endmodule
