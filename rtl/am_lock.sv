// Alignment marker search and lock state for the two-word window.
module am_lock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  output logic         out_valid,
  output logic [319:0] out_window,
  output logic [7:0]   out_offset,       // window offset, 1 to 160
  output logic         out_locked,
  output logic         out_frame_start,
  output logic [7:0]   lock_offset,      // bit offset, 0 to 159
  output logic         locked,
  output logic         lock_lost
);

  localparam logic [47:0] LOCK_PATTERN = 48'hF6F6F6282828;
  localparam int          FRAME_WORDS  = 4352;
  localparam int          OFFSETS      = 160;

  logic [319:0]        window_next;
  logic [OFFSETS:0]    hits;             // by window offset
  logic                any_hit;
  logic [7:0]          first_hit;
  logic                offset_hit;
  logic                candidate;        // one hit seen, waiting for the second
  logic [12:0]         position;         // word of the frame at out_window's offset
  logic                frame_end;
  logic [1:0]          misses;
  logic                locked_next;
  logic                candidate_next;
  logic [7:0]          offset_next;
  logic [12:0]         position_next;
  logic [1:0]          misses_next;
  logic                frame_start_next;
  logic                lost_next;

  // PATTERN MATCH
  // Window offsets run from 1 to 160, so bit offset 0 is matched at the head of the newer word
  // and its word leaves with that word instead of waiting for the next one.
  assign window_next = {out_window[159:0], in_data};

  always_comb begin
    hits[0] = 1'b0;
    for (int o = 1; o <= OFFSETS; o++)
      hits[o] = window_next[319-o -: 48] == LOCK_PATTERN;
  end

  assign any_hit    = |hits;
  assign offset_hit = hits[out_offset];

  // Lowest hit offset, by a tree of pairwise picks
  always_comb begin
    logic [255:0] found;
    logic [7:0]   index [256];
    found = 256'(hits);
    for (int i = 0; i < 256; i++)
      index[i] = '0;
    for (int width = 1; width < 256; width = 2 * width) begin
      for (int i = 0; i < 256; i = i + 2 * width) begin
        if (!found[i]) begin
          found[i] = found[i + width];
          index[i] = index[i + width] | 8'(width);
        end
      end
    end
    first_hit = index[0];
  end

  // LOCK STATE
  assign frame_end = position == 13'(FRAME_WORDS - 1);

  always_comb begin
    locked_next      = out_locked;
    candidate_next   = candidate;
    offset_next      = out_offset;
    position_next    = frame_end ? '0 : position + 13'd1;
    misses_next      = misses;
    frame_start_next = 1'b0;
    lost_next        = 1'b0;

    if (out_locked) begin
      // Only the expected word is checked. Hits elsewhere, at any offset, are ignored.
      if (frame_end) begin
        frame_start_next = 1'b1;
        if (offset_hit) begin
          misses_next = '0;
        end else if (misses == 2'd2) begin
          locked_next      = 1'b0;
          frame_start_next = 1'b0;
          lost_next        = 1'b1;
          misses_next      = '0;
        end else begin
          misses_next = misses + 2'd1;
        end
      end
    end else if (candidate && frame_end && offset_hit) begin
      // Lock is declared on the second hit, and its word goes out as the first frame start.
      locked_next      = 1'b1;
      candidate_next   = 1'b0;
      frame_start_next = 1'b1;
    end else if (!candidate || frame_end) begin
      candidate_next = any_hit;
      position_next  = '0;
      if (any_hit)
        offset_next = first_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_locked      <= 1'b0;
      out_frame_start <= 1'b0;
      out_offset      <= '0;
      candidate       <= 1'b0;
      position        <= '0;
      misses          <= '0;
      lock_lost       <= 1'b0;
    end else begin
      out_valid       <= in_valid;
      out_frame_start <= in_valid & frame_start_next;
      lock_lost       <= in_valid & lost_next;
      if (in_valid) begin
        out_locked <= locked_next;
        out_offset <= offset_next;
        candidate  <= candidate_next;
        position   <= position_next;
        misses     <= misses_next;
      end
    end
  end

  // The window moves only on valid words, so a gap leaves the two words it holds adjacent. The
  // newer word is cleared in reset, because it is the older word of the next match. A cleared word
  // never matches, since the pattern's first bit is 1 and lies in the older word at every window
  // offset below 160.
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_window[159:0] <= '0;
    else if (in_valid)
      out_window[159:0] <= in_data;
  end

  always_ff @(posedge clk)
    if (in_valid)
      out_window[319:160] <= out_window[159:0];

  assign lock_offset = out_offset == 8'(OFFSETS) ? '0 : out_offset;
  assign locked      = out_locked;

endmodule
