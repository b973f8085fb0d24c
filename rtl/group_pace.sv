// Group strobe, member leads and the active set of the eight members.
module group_pace (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ing_count,
  input  logic [7:0]  word_frame_start,
  input  logic [7:0]  word_locked,
  input  logic [71:0] delay_now,
  input  logic [7:0]  delay_limited,

  input  logic        commit,
  input  logic [7:0]  flag_clear,

  output logic        strobe,
  output logic [7:0]  joining,
  output logic        arm,
  output logic [7:0]  active,
  output logic        start_half,   // next unstrobed group frame start is index 256
  output logic [79:0] lead_out,
  output logic [7:0]  locked,
  output logic [39:0] flag_set,     // per member: timeout, delay limited, slow, skew, late
  output logic        commit_waiting,
  output logic [1:0]  group_frame
);

  localparam int FRAME_WORDS  = 4352;
  localparam int HALF_FRAME   = 2176;
  localparam int JOIN_LIMIT   = 464;
  localparam int FILL_LIMIT   = 496;
  localparam int ARM_POSITION = 4340;
  localparam int START_WAIT   = 16;

  // INPUT REGISTERS
  logic [7:0] count_q;
  logic [7:0] count_d1;
  logic [7:0] count_d2;
  logic [7:0] start_seen;
  logic [7:0] active_d1;
  logic [7:0] active_d2;
  logic       half_d1;
  logic       half_d2;
  logic [7:0] limited_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= '0;
      count_d1   <= '0;
      count_d2   <= '0;
      start_seen <= '0;
      locked     <= '0;
      active_d1  <= '0;
      active_d2  <= '0;
      half_d1    <= 1'b0;
      half_d2    <= 1'b0;
      limited_q  <= '0;
    end else begin
      count_q    <= ing_count;
      count_d1   <= count_q;
      count_d2   <= count_d1;
      start_seen <= word_frame_start;
      locked     <= word_locked;
      active_d1  <= active;
      active_d2  <= active_d1;
      half_d1    <= start_half;
      half_d2    <= half_d1;
      limited_q  <= delay_limited;
    end
  end

  // MEMBER STATE
  logic [12:0] position;
  logic [1:0]  frame;
  logic        at_start;   // position 0
  logic        at_last;    // position 4351
  logic        near_end;   // position 4340 or later
  // These stay packed. Unpacked arrays are read as memories, whose words
  // synthesis merges into wider ones under the same register names.
  logic [7:0][12:0] lead;
  logic [7:0][13:0] occupancy;
  logic [7:0][7:0]  idle;
  logic [7:0]  lead_nonzero;
  logic [7:0]  synced;
  logic [7:0]  syncing;
  logic [7:0]  settling;
  logic [7:0]  barred;   // lost the right to hold the strobe
  logic [7:0]  stale;    // numbered from a group frame start already strobed

  // Compare results one cycle behind the leads and occupancies
  logic [7:0]  fits_q;
  logic [7:0]  fit_kept;   // fitted when the limit was reached during a sync hold
  logic [7:0]  at_limit_q;
  logic [7:0]  full_q;
  logic [7:0]  behind_q;

  logic [7:0]  present;
  logic [7:0]  has_word;
  logic [7:0]  candidate;
  logic [7:0]  fits;
  logic [7:0]  joiner;
  logic [7:0]  late;
  logic [7:0]  holder;
  logic [7:0]  skewed;
  logic [7:0]  idle_out;
  logic [7:0]  resync_seen;

  for (genvar m = 0; m < 8; m++) begin : g_state
    assign present[m]   = active[m] & locked[m];
    assign has_word[m]  = lead_nonzero[m] | count_q[m];
    assign candidate[m] = ~active[m] & locked[m] & synced[m];
    assign fits[m]      = fits_q[m] | fit_kept[m];
    assign joiner[m]    = candidate[m] & fits[m] & ~stale[m];
    assign late[m]      = candidate[m] & ~fits[m] & behind_q[m];
    assign holder[m]    = late[m] & ~barred[m];
    assign skewed[m]    = candidate[m] & ~fits[m] & ~behind_q[m];
    assign idle_out[m]  = (idle[m] == 8'd255) & ~count_q[m];

    // The delay unit renumbered its stream two cycles ago if it then saw
    // the member as not active.
    assign resync_seen[m] = start_seen[m] & ~active_d2[m];
  end

  // START WAIT
  // The count begins when the first candidate starts to sync, four cycles
  // after its frame start word was counted, and its end is registered, so
  // it stops five short of START_WAIT.
  logic       waiting;
  logic [3:0] wait_count;
  logic       wait_over;

  assign waiting = |(synced | syncing | settling);

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting) begin
      wait_count <= '0;
      wait_over  <= 1'b0;
    end else if (!wait_over) begin
      wait_count <= wait_count + 4'd1;
      wait_over  <= wait_count == 4'(START_WAIT - 5);
    end
  end

  // STROBE DECISION
  logic       limit_hit;
  logic       sync_hold;
  logic       hold;
  logic       paced;
  logic       strobe_now;
  logic       start_strobe;
  logic       jump;
  logic       fill_hit;
  logic [7:0] entering;
  logic [7:0] leave_lock;
  logic [7:0] leave_slow;
  logic [7:0] leave_timeout;
  logic [7:0] leaving;
  logic [7:0] late_flag;
  logic [7:0] skew_flag;

  // A candidate whose frame start word has been seen is no longer late, so it
  // keeps its hold past the join limit for the two cycles until it can join.
  // Candidates that fitted when the limit was reached keep their fit
  // meanwhile, and can join a few words past it.
  assign limit_hit    = |((present | joiner) & at_limit_q);
  assign sync_hold    = |((syncing | settling) & ~barred);
  assign hold         = (|holder & ~limit_hit) | sync_hold;
  assign paced        = &(~present | has_word);
  assign strobe_now   = paced & (at_start ? ((|present | (|joiner & wait_over)) & ~hold) : |present);
  assign start_strobe = strobe_now & at_start;
  assign jump         = ~at_start & ~|present;
  assign entering     = joiner & {8{start_strobe}};

  assign fill_hit      = |(present & full_q);
  assign leave_lock    = active & ~locked;
  assign leave_slow    = present & ~has_word & {8{fill_hit}};
  assign leave_timeout = present & idle_out;
  assign leaving       = leave_lock | leave_slow | leave_timeout;

  assign late_flag = holder & {8{at_start & limit_hit}};
  assign skew_flag = skewed & {8{start_strobe}};

  // GROUP POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      frame      <= '0;
      at_start   <= 1'b1;
      at_last    <= 1'b0;
      near_end   <= 1'b0;
      start_half <= 1'b0;
    end else begin
      if ((strobe_now & at_last) | jump) begin
        // With no member left, the group skips to its next frame start.
        position <= '0;
        frame    <= frame + 2'd1;
        at_start <= 1'b1;
        at_last  <= 1'b0;
        near_end <= 1'b0;
      end else if (strobe_now) begin
        position <= position + 13'd1;
        at_start <= 1'b0;
        at_last  <= position == 13'(FRAME_WORDS - 2);
        near_end <= near_end | (position == 13'(ARM_POSITION - 1));
      end
      start_half <= start_half ^ start_strobe;
    end
  end

  assign group_frame = frame;

  // LEADS AND ACTIVE SET
  for (genvar m = 0; m < 8; m++) begin : g_member
    logic        taken;
    logic [12:0] lead_plus;
    logic        lead_many;
    logic        lead_one;

    assign taken     = strobe_now & (present[m] | entering[m]);
    assign lead_plus = lead[m] + {12'd0, count_q[m]};
    assign lead_many = lead[m][12:1] != 12'd0;
    assign lead_one  = lead[m] == 13'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lead[m]         <= '0;
        lead_nonzero[m] <= 1'b0;
        active[m]       <= 1'b0;
        synced[m]       <= 1'b0;
        syncing[m]      <= 1'b0;
        settling[m]     <= 1'b0;
        stale[m]        <= 1'b0;
        barred[m]       <= 1'b0;
        idle[m]         <= '0;
      end else begin
        active[m] <= (active[m] & ~leaving[m]) | entering[m];

        if (~locked[m] | leaving[m]) begin
          lead[m]         <= '0;
          lead_nonzero[m] <= 1'b0;
        end else if (resync_seen[m]) begin
          lead[m]         <= 13'd1 + {12'd0, count_d2[m]} + {12'd0, count_d1[m]} + {12'd0, count_q[m]};
          lead_nonzero[m] <= 1'b1;
        end else if (taken) begin
          lead[m]         <= lead_plus - 13'd1;
          lead_nonzero[m] <= lead_many | (lead_one & count_q[m]);
        end else begin
          lead[m]         <= lead_plus;
          lead_nonzero[m] <= lead_nonzero[m] | count_q[m];
        end

        // The candidate takes part two cycles after a resync, once its
        // compare results follow the new lead, and holds a frame start strobe
        // in between. A frame start word that reaches the delay unit within a
        // cycle of a group frame start strobe is numbered from that start,
        // which is then already strobed. Such a candidate keeps its lead from
        // that word, so it still holds the next group frame start as a late
        // member, but it can join only after its next resync.
        if (~locked[m] | leaving[m] | entering[m]) begin
          synced[m]   <= 1'b0;
          syncing[m]  <= 1'b0;
          settling[m] <= 1'b0;
          stale[m]    <= 1'b0;
        end else if (resync_seen[m]) begin
          synced[m]   <= 1'b0;
          syncing[m]  <= 1'b1;
          settling[m] <= 1'b0;
          stale[m]    <= (half_d2 != start_half) | start_strobe;
        end else begin
          synced[m]   <= synced[m] | settling[m];
          settling[m] <= syncing[m];
          syncing[m]  <= 1'b0;
        end

        if (late_flag[m] | skew_flag[m])
          barred[m] <= 1'b1;
        else if (~locked[m] | flag_clear[m])
          barred[m] <= 1'b0;

        if (~active[m] | count_q[m])
          idle[m] <= '0;
        else if (idle[m] != 8'd255)
          idle[m] <= idle[m] + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        fit_kept[m] <= 1'b0;
      else
        fit_kept[m] <= joiner[m] & at_start & limit_hit & sync_hold;
    end

    always_ff @(posedge clk) begin
      occupancy[m]  <= {1'b0, lead[m]} + {5'd0, delay_now[9*m +: 9]};
      fits_q[m]     <= occupancy[m] <= 14'(JOIN_LIMIT);
      at_limit_q[m] <= occupancy[m] >= 14'(JOIN_LIMIT);
      full_q[m]     <= occupancy[m] >= 14'(FILL_LIMIT);
      behind_q[m]   <= lead[m] > 13'(HALF_FRAME);
    end
  end

  // COMMIT
  logic       commit_valid;
  logic       commit_armed;
  logic [1:0] commit_tag;
  logic       arm_now;

  // The arm goes out twelve words before the tagged frame so that every
  // delay unit has its step plan ready at its first output frame start.
  // A commit closer than that to the next frame start takes the frame after.
  assign arm_now  = commit_valid & ~commit & (commit_tag == frame + 2'd1) & (near_end | jump);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_armed <= 1'b0;
      commit_tag   <= '0;
    end else begin
      if (commit) begin
        commit_valid <= 1'b1;
        commit_tag   <= frame + ((~at_start & near_end) ? 2'd2 : 2'd1);
      end else if (arm_now) begin
        commit_valid <= 1'b0;
      end

      if (arm_now)
        commit_armed <= 1'b1;
      else if (start_strobe)
        commit_armed <= 1'b0;
    end
  end

  assign commit_waiting = commit_valid | commit_armed;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe   <= 1'b0;
      joining  <= '0;
      arm      <= 1'b0;
      lead_out <= '0;
      flag_set <= '0;
    end else begin
      strobe  <= strobe_now;
      joining <= entering;
      arm     <= arm_now;
      for (int m = 0; m < 8; m++) begin
        lead_out[10*m +: 10] <= (lead[m] > 13'd1023) ? 10'd1023 : lead[m][9:0];
        flag_set[5*m +: 5]   <= {leave_timeout[m], limited_q[m], leave_slow[m], skew_flag[m], late_flag[m]};
      end
    end
  end

endmodule
