// Delay buffer of one member: writes its words into three SRAMs and sends them back at the member's delay.
module delay_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [159:0] ing_data,
  input  logic [9:0]   ing_mark,
  input  logic         ing_valid,

  output logic [159:0] egr_data,
  output logic [9:0]   egr_mark,
  output logic         egr_valid,

  input  logic         strobe,
  input  logic         joining,        // the member joins at this strobe
  input  logic         arm,
  input  logic         member_active,
  input  logic         start_half,     // next unstrobed group frame start is index 256
  input  logic [9:0]   lead,

  output logic         word_frame_start,
  output logic         word_locked,
  output logic [8:0]   delay_now,
  output logic [8:0]   delay_target,
  output logic         delay_limited,

  input  logic         commit,
  input  logic [8:0]   pending_delay,
  input  logic [5:0]   pending_step
);

  localparam int FRAME_WORDS = 4352;
  localparam int JOIN_LIMIT  = 464;
  localparam int WORD_BITS   = 170;

  // INGRESS INPUT REGISTER
  logic                 in_valid;
  logic                 in_locked;
  logic [WORD_BITS-1:0] in_word;  // {mark, data}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_locked <= 1'b0;
    end else begin
      in_valid  <= ing_valid;
      in_locked <= ing_mark[9];
    end
  end

  always_ff @(posedge clk) begin
    if (ing_valid)
      in_word <= {ing_mark, ing_data};
  end

  assign word_frame_start = in_valid & in_word[166];
  assign word_locked      = in_locked;

  // PACING INPUTS
  logic       strobe_q;
  logic       joining_q;
  logic       arm_q;
  logic       active_q;
  logic       start_half_q;
  logic [9:0] lead_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q     <= 1'b0;
      joining_q    <= 1'b0;
      arm_q        <= 1'b0;
      active_q     <= 1'b0;
      start_half_q <= 1'b0;
      lead_q       <= '0;
    end else begin
      strobe_q     <= strobe;
      joining_q    <= joining;
      arm_q        <= arm;
      active_q     <= member_active;
      start_half_q <= start_half;
      lead_q       <= lead;
    end
  end

  // WRITE INDEX
  logic       resync;
  logic [8:0] write_index;
  logic [8:0] in_index;

  // A candidate renumbers its stream at every frame start word, so that
  // the frame start lands on the next group frame start not yet strobed.
  assign resync   = word_frame_start & ~active_q;
  assign in_index = resync ? {start_half_q, 8'd0} : write_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_index <= '0;
    else if (in_valid)
      write_index <= in_index + 9'd1;
  end

  // WRITE PAIR AND ROW
  logic                   write_slot;
  logic                   pair_valid;
  logic [7:0]             pair_row;
  logic [WORD_BITS-1:0]   pair_word;
  logic                   row_load;
  logic                   row_valid;    // row register holds a row of the current numbering
  logic                   row_pending;  // row register not yet written
  logic [7:0]             row_index;
  logic [7:0]             row_after;    // row_index + 1
  logic [7:0]             row_beyond;   // row_index + 2
  logic [2*WORD_BITS-1:0] row_data;

  // Compares use write_index and leave resync to the last gate, because active_q arrives late
  // from its input register. A renumbered word has an even index and never completes a row.
  assign row_load = in_valid & ~resync & write_index[0] & pair_valid & (pair_row == write_index[8:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= 1'b0;
      pair_valid  <= 1'b0;
      row_valid   <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
      if (in_valid)
        pair_valid <= ~in_index[0];
      if (row_load) begin
        row_valid   <= 1'b1;
        row_pending <= 1'b1;
      end else if (resync) begin
        row_valid   <= 1'b0;
        row_pending <= 1'b0;
      end else if (write_slot) begin
        row_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~in_index[0]) begin
      pair_word <= in_word;
      pair_row  <= in_index[8:1];
    end
    if (row_load) begin
      row_data   <= {in_word, pair_word};
      row_index  <= in_index[8:1];
      row_after  <= in_index[8:1] + 8'd1;
      row_beyond <= in_index[8:1] + 8'd2;
    end
  end

  // SEND CONTROL
  logic        running;
  logic [8:0]  hold_count;
  logic [6:0]  extra_count;
  logic [12:0] out_position;
  logic        out_at_start;
  logic        start_held;   // this frame start already took its increase
  logic [8:0]  pending_delay_q;
  logic [5:0]  pending_step_q;
  logic [5:0]  delay_step;

  logic        hold_clear;
  logic        start_due;
  logic        step_up;
  logic        step_down;
  logic        send;

  // Step plan, recomputed every cycle. A frame start or a join uses it at
  // least a dozen strobes after the last change of target or delay.
  logic [9:0]  plan_difference;
  logic [10:0] plan_occupancy;
  logic [10:0] plan_room;
  logic [8:0]  plan_magnitude;
  logic [6:0]  plan_step;
  logic        plan_rise;
  logic        plan_fall;
  logic [6:0]  plan_size;
  logic [8:0]  plan_hold;      // plan_size - 1
  logic [8:0]  delay_hold;     // delay_now - 1
  logic        plan_up;
  logic        plan_down;
  logic        plan_limited;

  assign running = active_q & in_locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_difference <= '0;
      plan_occupancy  <= '0;
      plan_magnitude  <= '0;
      plan_room       <= '0;
      plan_step       <= 7'd1;
      plan_rise       <= 1'b0;
      plan_fall       <= 1'b0;
      plan_size       <= '0;
      plan_hold       <= '0;
      delay_hold      <= '0;
      plan_up         <= 1'b0;
      plan_down       <= 1'b0;
      plan_limited    <= 1'b0;
    end else begin
      plan_difference <= {1'b0, delay_target} - {1'b0, delay_now};
      plan_occupancy  <= {1'b0, lead_q} + {2'b00, delay_now};

      plan_magnitude  <= plan_difference[9] ? 9'(-plan_difference) : plan_difference[8:0];
      plan_rise       <= ~plan_difference[9] & (plan_difference != 10'd0);
      plan_fall       <= plan_difference[9];
      plan_step       <= {1'b0, delay_step} + 7'd1;
      plan_room       <= plan_occupancy;

      plan_size       <= ({2'b00, plan_magnitude} < {4'd0, plan_step}) ? plan_magnitude[6:0] : plan_step;
      plan_hold       <= {2'b00, plan_size} - 9'd1;
      delay_hold      <= delay_now - 9'd1;
      plan_up         <= plan_rise;
      plan_down       <= plan_fall;
      plan_limited    <= ({2'b00, plan_magnitude} + plan_room > 11'(JOIN_LIMIT)) &
                         ({4'd0, plan_step} + plan_room > 11'(JOIN_LIMIT));
    end
  end

  assign hold_clear = joining_q ? (delay_now == 9'd0) : (hold_count == 9'd0);
  assign start_due  = running & strobe_q & ~joining_q & hold_clear & out_at_start & ~start_held;
  assign step_up    = start_due & plan_up & ~plan_limited;
  assign step_down  = start_due & plan_down;
  assign send       = running & (strobe_q ? (hold_clear & ~step_up) : (extra_count != 7'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_delay_q <= '0;
      pending_step_q  <= '0;
    end else if (commit) begin
      pending_delay_q <= pending_delay;
      pending_step_q  <= pending_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_target <= '0;
      delay_step   <= '0;
    end else if (arm_q) begin
      delay_target <= pending_delay_q;
      delay_step   <= pending_step_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count    <= '0;
      extra_count   <= '0;
      out_position  <= '0;
      out_at_start  <= 1'b1;
      start_held    <= 1'b0;
      delay_now     <= '0;
      delay_limited <= 1'b0;
    end else begin
      delay_limited <= start_due & plan_up & plan_limited;
      if (!running) begin
        // An idle member sends nothing, so it takes its target at once.
        hold_count   <= '0;
        extra_count  <= '0;
        out_position <= '0;
        out_at_start <= 1'b1;
        start_held   <= 1'b0;
        delay_now    <= delay_target;
      end else begin
        if (strobe_q & joining_q)
          hold_count <= hold_clear ? 9'd0 : delay_hold;
        else if (step_up)
          hold_count <= plan_hold;
        else if (strobe_q & ~hold_clear)
          hold_count <= hold_count - 9'd1;

        if (step_up)
          delay_now <= delay_now + {2'b00, plan_size};
        else if (step_down)
          delay_now <= delay_now - {2'b00, plan_size};

        if (step_down)
          extra_count <= plan_size;
        else if (~strobe_q & (extra_count != 7'd0))
          extra_count <= extra_count - 7'd1;

        if (step_up)
          start_held <= 1'b1;
        else if (send)
          start_held <= 1'b0;

        if (send) begin
          out_at_start <= out_position == 13'(FRAME_WORDS - 1);
          out_position <= (out_position == 13'(FRAME_WORDS - 1)) ? 13'd0 : out_position + 13'd1;
        end
      end
    end
  end

  // SEND PIPELINE
  logic [4:0] send_line;
  logic       consume;

  always_ff @(posedge clk) begin
    if (!rst_n || !running)
      send_line <= '0;
    else
      send_line <= {send_line[3:0], send};
  end

  assign consume = send_line[4];

  // READ WINDOW
  // Two row registers hold the rows of the next word to send and of the
  // word pair after it, one per row parity. A row is filled as its words
  // pass the input, pair and row registers, or read from the SRAM when it
  // was written before it entered the window.
  logic [8:0]             window_index;
  logic [7:0]             target_row [2];  // window rows by parity
  logic [WORD_BITS-1:0]   window_word [4];
  logic [1:0]             retire;
  logic [1:0]             stored;
  logic [1:0]             need;
  logic                   read_request;
  logic [7:0]             read_row;
  logic                   read_valid;
  logic [7:0]             read_row_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [383:0]           ram_rdata;  // [383:340] spare
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_index  <= '0;
      target_row[0] <= 8'd0;
      target_row[1] <= 8'd1;
    end else if (resync) begin
      window_index  <= {start_half_q, 8'd0};
      target_row[0] <= {start_half_q, 7'd0};
      target_row[1] <= {start_half_q, 7'd1};
    end else if (consume) begin
      window_index <= window_index + 9'd1;
      if (retire[0])
        target_row[0] <= target_row[0] + 8'd2;
      if (retire[1])
        target_row[1] <= target_row[1] + 8'd2;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_window
    logic       hit_pair;
    logic       hit_row;
    logic       hit_read;
    logic [1:0] fill;
    logic [1:0] ready;

    assign hit_pair  = pair_valid & (pair_row == target_row[p]);
    assign hit_row   = row_valid & (row_index == target_row[p]);
    assign hit_read  = read_valid & (read_row_q == target_row[p]);
    assign retire[p] = consume & window_index[0] & (window_index[1] == 1'(p));

    // Every row behind the row register has been written. The window
    // runs at most two rows ahead of it.
    assign stored[p] = row_valid & (target_row[p] != row_index) & (target_row[p] != row_after) &
                       (target_row[p] != row_beyond);
    assign need[p]   = (ready != 2'b11) & stored[p];

    for (genvar h = 0; h < 2; h++) begin : g_word
      logic                 hit_written;
      logic                 hit_start;
      logic                 hit_input;
      logic [WORD_BITS-1:0] data;

      assign hit_written = (write_index[8:1] == target_row[p]) & (write_index[0] == 1'(h));
      assign hit_start   = (target_row[p] == {start_half_q, 7'd0}) & (h == 0);
      assign hit_input   = in_valid & (resync ? hit_start : hit_written);
      assign fill[h]      = ~ready[h] & (hit_input | hit_row | hit_read | ((h == 0) & hit_pair));

      always_ff @(posedge clk) begin
        if (fill[h]) begin
          if (hit_input)
            data <= in_word;
          else if (hit_row)
            data <= row_data[h*WORD_BITS +: WORD_BITS];
          else if ((h == 0) & hit_pair)
            data <= pair_word;
          else
            data <= ram_rdata[h*WORD_BITS +: WORD_BITS];
        end
      end

      assign window_word[2*p+h] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || resync || retire[p])
        ready <= 2'b00;
      else
        ready <= ready | fill;
    end
  end

  assign read_request = ~write_slot & (need[0] | need[1]);
  assign read_row     = need[window_index[1]] ? target_row[window_index[1]] : target_row[~window_index[1]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_request;
  end

  always_ff @(posedge clk) begin
    read_row_q <= read_row;
  end

  // SRAMS
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [383:0] ram_wdata;

  assign ram_enable  = write_slot ? row_pending : read_request;
  assign ram_address = write_slot ? row_index : read_row;
  assign ram_wdata   = {44'd0, row_data};

  sram_256x128 u_sram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (ram_address),
    .write_data (ram_wdata[127:0]),
    .read_data  (ram_rdata[127:0])
  );

  sram_256x128 u_sram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (ram_address),
    .write_data (ram_wdata[255:128]),
    .read_data  (ram_rdata[255:128])
  );

  sram_256x128 u_sram2 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (ram_address),
    .write_data (ram_wdata[383:256]),
    .read_data  (ram_rdata[383:256])
  );

  // EGRESS OUTPUT REGISTER
  logic       extract_valid;
  logic [1:0] extract_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || !running)
      extract_valid <= 1'b0;
    else
      extract_valid <= consume;
  end

  always_ff @(posedge clk) begin
    if (consume)
      extract_slot <= window_index[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running)
      egr_valid <= 1'b0;
    else
      egr_valid <= extract_valid;
  end

  always_ff @(posedge clk) begin
    if (extract_valid)
      {egr_mark, egr_data} <= window_word[extract_slot];
  end

endmodule
