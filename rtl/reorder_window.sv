module reorder_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_source,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_absent,
  input  logic [319:0] receive_active,
  input  logic         receive_commit_pending,
  input  logic [15:0]  commit_tag,
  output logic         receive_commit,
  input  logic         response_valid,
  input  logic [127:0] response_data,
  output logic         response_taken,
  input  logic         stall,
  output logic         release_valid,
  output logic [127:0] release_data,
  output logic         release_first,
  output logic         release_last,
  output logic         release_response,
  output logic         release_closed,
  output logic         release_context,
  output logic [2:0]   release_source,
  output logic         credit_valid,
  output logic [3:0]   credit_source,
  output logic [15:0]  expected_tag,
  output logic         window_synchronized,
  output logic [1:0]   context_busy,
  output logic         frame_released,
  output logic         stale_frame,
  output logic         missed_frame,
  output logic         closed_frame
);

  localparam int W = vwr_pkg::WINDOW_WORDS;
  localparam int COUNT_BITS = $clog2(W + 1);

  // receive-table entry fields
  localparam int ENTRY_VALID = 0;
  localparam int ENTRY_SOURCE = 1;
  localparam int ENTRY_SLOT = 4;
  localparam int ENTRY_CONTEXT = 9;

  // queue state
  logic [W-1:0]          head [8];
  logic [W-1:0]          head_next [8];
  logic [W-1:0]          tail [8];
  logic [COUNT_BITS-1:0] count [8];
  logic [7:0]            nonempty;
  logic [7:0]            heard;
  logic [7:0]            write;
  logic [7:0]            pop;
  logic [127:0]          stored [8][W];

  // window state
  logic [8*W-1:0] select;
  logic [8*W-1:0] select_next;
  logic           response_select;
  logic           response_select_next;
  logic [7:0]     active;
  logic [7:0]     active_next;
  logic [2:0]     active_index;
  logic [2:0]     active_index_next;
  logic           releasing;
  logic           discarding;
  logic           closing;
  logic [4:0]     remaining;
  logic           frame_context;
  logic [15:0]    expected;
  logic           synchronized;
  logic           commit_ready;
  logic           commit_ready_later;
  logic           reload;
  logic [4:0]     entry_index;
  logic [9:0]     entry;
  logic [7:0]     entry_source;
  logic [9:0]     following;
  logic [7:0]     following_source;
  logic [9:0]     lookahead;
  logic [7:0]     lookahead_source;
  logic [9:0]     lookahead_far;
  logic [7:0]     lookahead_far_source;
  logic           moved;
  logic           wrapped;
  logic [7:0]     listed;

  // queue writes, each entry through its own clock gate
  for (genvar s = 0; s < 8; s++) begin : g_queue
    assign write[s] = in_valid & (in_source == 4'(s)) & !in_absent[s];
    assign nonempty[s] = count[s] != '0;

    for (genvar i = 0; i < W; i++) begin : g_entry
      logic         gated_clk;
      logic [127:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(write[s] & tail[s][i]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= in_data;
      end

      assign stored[s][i] = word;
    end

    // an absent source empties its queue at once, without credits
    always_comb begin
      head_next[s] = head[s];
      if (in_absent[s])
        head_next[s] = W'(1);
      else if (pop[s])
        head_next[s] = {head[s][W-2:0], head[s][W-1]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || in_absent[s]) begin
        head[s] <= W'(1);
        tail[s] <= W'(1);
        count[s] <= '0;
      end else begin
        head[s] <= head_next[s];
        if (write[s])
          tail[s] <= {tail[s][W-2:0], tail[s][W-1]};
        if (write[s] && !pop[s])
          count[s] <= count[s] + 1'b1;
        else if (pop[s] && !write[s])
          count[s] <= count[s] - 1'b1;
      end
    end

    // A source that left counts as absent until it sends to this window or
    // the window takes a new table. A table taken after the flag has cleared
    // belongs to the in-step rejoin, where every listed source is sending.
    always_ff @(posedge clk) begin
      if (!rst_n)
        heard[s] <= 1'b1;
      else if (in_absent[s])
        heard[s] <= 1'b0;
      else if (write[s] || receive_commit)
        heard[s] <= 1'b1;
    end
  end

  // Read mux with a one-hot select from registers. Each bit is reduced over
  // all 49 inputs at once, so that synthesis builds a balanced tree rather
  // than a chain through the queue entries.
  logic [127:0] head_word;

  for (genvar b = 0; b < 128; b++) begin : g_read
    logic [8*W:0] terms;

    for (genvar s = 0; s < 8; s++) begin : g_queue
      for (genvar i = 0; i < W; i++) begin : g_entry
        assign terms[W * s + i] = stored[s][i][b] & select[W * s + i];
      end
    end

    assign terms[8 * W] = response_data[b] & response_select;
    assign head_word[b] = |terms;
  end

  // head key against the expected key
  logic [15:0] head_tag;
  logic [4:0]  head_slot;
  logic [4:0]  head_length;
  logic [4:0]  entry_slot;
  logic        tag_equal;
  logic        tag_passed;
  logic        slot_equal;
  logic        key_equal;
  logic        key_passed;

  assign head_tag = head_word[vwr_pkg::TAG_LSB +: 16];
  assign head_slot = head_word[vwr_pkg::SLOT_LSB +: 5];
  assign head_length = head_word[vwr_pkg::LENGTH_LSB +: 5];
  assign entry_slot = entry[ENTRY_SLOT +: 5];

  assign tag_equal = head_tag == expected;
  assign tag_passed = vwr_pkg::tag_before(head_tag, expected);
  assign slot_equal = head_slot == entry_slot;

  // a scanned queue of another source compares by slot, then by source
  logic source_passed;

  assign source_passed = (head_slot < entry_slot) | (slot_equal & (active_index < entry[ENTRY_SOURCE +: 3]));

  // before synchronization only the slot counts
  assign key_equal = slot_equal & (tag_equal | !synchronized);
  assign key_passed = synchronized ? (tag_passed | (tag_equal & source_passed)) : !slot_equal;

  // A head that is not the expected frame is judged a cycle later from the
  // registered comparison, which keeps the order compare off the release path.
  logic checked;
  logic checked_passed;
  logic checked_next;

  // state of the active queue and of the entry's queue
  logic active_absent;
  logic active_ready;
  logic entry_ready;
  logic entry_gone;

  assign active_absent = |(active & in_absent);
  assign active_ready = |(active & nonempty);
  assign entry_ready = |(entry_source & nonempty);
  assign entry_gone = |(entry_source & (in_absent | ~heard));

  // Sources that the table lists up to its first invalid entry, from
  // registers a cycle behind the table. While none of them is present and
  // heard, the table is gone: a pass ends without moving the expected tag,
  // and the window waits at entry 0 until a listed source is back.
  logic table_gone;
  logic parked;

  always_ff @(posedge clk) begin
    logic [7:0] sources;
    logic       open_list;
    sources = '0;
    open_list = 1'b1;
    for (int e = 0; e < 32; e++) begin
      open_list = open_list & receive_active[10 * e + ENTRY_VALID];
      if (open_list)
        sources[receive_active[10 * e + ENTRY_SOURCE +: 3]] = 1'b1;
    end
    listed <= sources;
  end

  assign table_gone = !(|(listed & ~in_absent & heard));
  assign parked = !synchronized & table_gone & (entry_index == 5'd0);

  // Latest progress word, a bound below every later key of its source. It is
  // dropped once its tag is behind the expected tag, because a word kept for
  // half the tag range would read as ahead again.
  logic        progress_word;
  logic        progress_valid;
  logic [2:0]  progress_source;
  logic [15:0] progress_tag;
  logic [4:0]  progress_slot;
  logic [2:0]  progress_source_next;
  logic        progress_behind;
  logic        progress_after;
  logic        progress_passed;

  assign progress_word = in_valid & (in_source == vwr_pkg::PROGRESS_SOURCE) & synchronized;
  assign progress_source_next = progress_word ? in_data[vwr_pkg::SOURCE_LSB +: 3] : progress_source;
  assign progress_behind = vwr_pkg::tag_before(progress_tag, expected);

  always_ff @(posedge clk) begin
    if (!rst_n || !synchronized)
      progress_valid <= 1'b0;
    else
      progress_valid <= (progress_word | (progress_valid & !progress_behind)) & !in_absent[progress_source_next];
  end

  always_ff @(posedge clk) begin
    if (progress_word) begin
      progress_source <= in_data[vwr_pkg::SOURCE_LSB +: 3];
      progress_tag <= in_data[vwr_pkg::TAG_LSB +: 16];
      progress_slot <= in_data[vwr_pkg::SLOT_LSB +: 5];
    end
  end

  // While the window waits on an empty queue, the heads of the other queues
  // are scanned one at a time, and a frame whose key has passed is discarded.
  // Left there, it would hold back its source at the crossbar.
  logic [7:0] scan;
  logic [2:0] scan_index;
  logic       scanning;
  logic       scan_judged;
  logic [1:0] wait_count;
  logic       scanning_next;
  logic       scan_judged_next;
  logic       scan_step;
  logic       waiting;

  // release decision
  logic       pop_active;
  logic       take_response;
  logic       release_now;
  logic       first_now;
  logic       last_now;
  logic       closed_now;
  logic       stale_now;
  logic       missed_now;
  logic       advance_entry;
  logic       synchronize;
  logic       unsynchronize;
  logic       commit_now;
  logic       releasing_next;
  logic       discarding_next;
  logic       closing_next;
  logic [4:0] remaining_next;

  always_comb begin
    pop_active = 1'b0;
    take_response = 1'b0;
    release_now = 1'b0;
    first_now = 1'b0;
    last_now = 1'b0;
    closed_now = 1'b0;
    stale_now = 1'b0;
    missed_now = 1'b0;
    advance_entry = 1'b0;
    synchronize = 1'b0;
    unsynchronize = 1'b0;
    commit_now = 1'b0;
    checked_next = 1'b0;
    scanning_next = 1'b0;
    scan_judged_next = 1'b0;
    scan_step = 1'b0;
    waiting = 1'b0;
    releasing_next = releasing;
    discarding_next = discarding;
    closing_next = closing;
    remaining_next = remaining;

    if (response_select) begin
      if (!stall) begin
        release_now = 1'b1;
        take_response = 1'b1;
      end
    end else if (closing) begin
      // zeros up to the length, then the crc word
      if (!stall) begin
        release_now = 1'b1;
        if (remaining == 5'd0) begin
          last_now = 1'b1;
          closed_now = 1'b1;
          closing_next = 1'b0;
        end else begin
          remaining_next = remaining - 5'd1;
        end
      end
    end else if (releasing) begin
      if (active_absent) begin
        releasing_next = 1'b0;
        closing_next = 1'b1;
      end else if (active_ready && !stall) begin
        release_now = 1'b1;
        pop_active = 1'b1;
        if (remaining == 5'd0) begin
          last_now = 1'b1;
          releasing_next = 1'b0;
        end else begin
          remaining_next = remaining - 5'd1;
        end
      end
    end else if (discarding) begin
      if (active_absent) begin
        discarding_next = 1'b0;
      end else if (active_ready) begin
        pop_active = 1'b1;
        if (remaining == 5'd0)
          discarding_next = 1'b0;
        else
          remaining_next = remaining - 5'd1;
      end
    end else if (receive_commit || reload) begin
      // new table on its way
    end else if (!synchronized && receive_commit_pending) begin
      // before synchronization a new table applies at once, from entry 0
      commit_now = 1'b1;
    end else if (!entry[ENTRY_VALID]) begin
      unsynchronize = 1'b1;
    end else if (entry_gone && parked) begin
      // the table is gone: wait at entry 0 until a listed source is back
    end else if (entry_gone) begin
      missed_now = 1'b1;
      advance_entry = 1'b1;
    end else if (entry_ready && !scanning) begin
      checked_next = !key_equal;
      if (key_equal) begin
        if (!stall) begin
          release_now = 1'b1;
          first_now = 1'b1;
          pop_active = 1'b1;
          releasing_next = 1'b1;
          remaining_next = head_length;
          advance_entry = 1'b1;
          synchronize = !synchronized;
        end
      end else if (checked && checked_passed) begin
        pop_active = 1'b1;
        discarding_next = 1'b1;
        remaining_next = head_length;
        stale_now = 1'b1;
        checked_next = 1'b0;
      end else if (checked) begin
        missed_now = 1'b1;
        advance_entry = 1'b1;
        checked_next = 1'b0;
      end
    end else if (entry_ready) begin
      // the select returns from a scanned queue
    end else if (!synchronized) begin
      // nothing has passed before the window is synchronized
    end else if (progress_passed) begin
      missed_now = 1'b1;
      advance_entry = 1'b1;
    end else if (!scanning) begin
      waiting = 1'b1;
      if (wait_count == 2'd3 && |(scan & nonempty & ~entry_source))
        scanning_next = 1'b1;
      else
        scan_step = 1'b1;
    end else if (!scan_judged) begin
      waiting = 1'b1;
      scanning_next = 1'b1;
      scan_judged_next = 1'b1;
    end else begin
      waiting = 1'b1;
      scan_step = 1'b1;
      if (checked_passed && active_ready) begin
        pop_active = 1'b1;
        discarding_next = 1'b1;
        remaining_next = head_length;
        stale_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= 8'd1;
      scan_index <= 3'd0;
      scanning <= 1'b0;
      scan_judged <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      if (scan_step) begin
        scan <= {scan[6:0], scan[7]};
        scan_index <= scan_index + 3'd1;
      end
      scanning <= scanning_next;
      scan_judged <= scan_judged_next;
      if (!waiting)
        wait_count <= 2'd0;
      else if (wait_count != 2'd3)
        wait_count <= wait_count + 2'd1;
    end
  end

  assign pop = active & {8{pop_active}};

  // judged from registers a cycle ahead, void once the entry has moved
  assign progress_after = vwr_pkg::tag_before(expected, progress_tag)
                        | ((progress_tag == expected) & (progress_slot > entry_slot));

  always_ff @(posedge clk) begin
    if (!rst_n)
      progress_passed <= 1'b0;
    else
      progress_passed <= progress_valid & entry_source[progress_source] & progress_after
                       & !advance_entry & !reload;
  end

  // entry pointer, the expected tag and the table commit
  logic        wrap;
  logic        commit_hit;
  logic [9:0]  first_entry;
  logic [7:0]  first_source;
  logic [9:0]  entry_next;
  logic [7:0]  entry_source_next;
  logic [4:0]  entry_index_next;
  logic [15:0] expected_next;
  logic [15:0] expected_plus_one;
  logic [15:0] head_tag_plus_one;
  logic        commit_next;
  logic        gone_wrap;

  // a pass that skipped its last entry while the table was gone keeps T and
  // leaves the window not synchronized
  assign gone_wrap = table_gone & entry_gone;

  assign first_entry = receive_active[9:0];
  assign first_source = 8'd1 << first_entry[ENTRY_SOURCE +: 3];
  assign wrap = (entry_index == 5'd31) | !following[ENTRY_VALID];

  // a pass that ended in the last cycle has not reached commit_ready yet
  assign commit_hit = wrapped ? commit_ready_later : commit_ready;

  // both increments are ready before the decision picks one
  assign expected_plus_one = expected + 16'd1;
  assign head_tag_plus_one = head_tag + 16'd1;

  always_comb begin
    entry_next = entry;
    entry_source_next = entry_source;
    entry_index_next = entry_index;
    expected_next = expected;
    commit_next = commit_now;
    if (reload) begin
      entry_next = first_entry;
      entry_source_next = first_source;
    end else if (commit_now) begin
      entry_index_next = 5'd0;
    end else if (advance_entry && wrap) begin
      entry_next = first_entry;
      entry_source_next = first_source;
      entry_index_next = 5'd0;
      if (synchronize)
        expected_next = head_tag_plus_one;
      else if (!gone_wrap)
        expected_next = expected_plus_one;
      commit_next = synchronized & commit_hit & !gone_wrap;
    end else if (advance_entry) begin
      entry_next = following;
      entry_source_next = following_source;
      entry_index_next = entry_index + 5'd1;
      if (synchronize)
        expected_next = head_tag;
    end
  end

  // Lookahead entries, invalid past entry 31. Both the next entry and the one
  // after it are read from the registered index, so an entry that moves on
  // finds its successor at once without a read on the decision's path.
  logic [339:0] padded_table;
  logic [5:0]   near_index;
  logic [5:0]   far_index;
  logic [9:0]   near_lookup;
  logic [9:0]   far_lookup;

  assign padded_table = {20'd0, receive_active};
  assign near_index = {1'b0, entry_index} + 6'd1;
  assign far_index = {1'b0, entry_index} + 6'd2;
  assign near_lookup = padded_table[10 * near_index +: 10];
  assign far_lookup = wrap ? receive_active[19:10] : padded_table[10 * far_index +: 10];

  always_ff @(posedge clk) begin
    lookahead <= near_lookup;
    lookahead_source <= 8'd1 << near_lookup[ENTRY_SOURCE +: 3];
    lookahead_far <= far_lookup;
    lookahead_far_source <= 8'd1 << far_lookup[ENTRY_SOURCE +: 3];
  end

  assign following = moved ? lookahead_far : lookahead;
  assign following_source = moved ? lookahead_far_source : lookahead_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_index <= 5'd0;
      entry <= '0;
      entry_source <= 8'd1;
      moved <= 1'b0;
      wrapped <= 1'b0;
      expected <= 16'd0;
      synchronized <= 1'b0;
      commit_ready <= 1'b0;
      commit_ready_later <= 1'b0;
      receive_commit <= 1'b0;
      reload <= 1'b0;
    end else begin
      entry_index <= entry_index_next;
      entry <= entry_next;
      entry_source <= entry_source_next;
      moved <= advance_entry;
      wrapped <= advance_entry & wrap;
      expected <= expected_next;
      if (unsynchronize || (advance_entry && wrap && gone_wrap))
        synchronized <= 1'b0;
      else if (synchronize)
        synchronized <= 1'b1;
      commit_ready <= receive_commit_pending & (expected_plus_one == commit_tag);
      commit_ready_later <= receive_commit_pending & (expected + 16'd2 == commit_tag);
      receive_commit <= commit_next;
      reload <= receive_commit;
    end
  end

  // active queue and read select for the next cycle
  logic hold_active;

  assign hold_active = releasing_next | discarding_next | closing_next;

  always_comb begin
    active_next = active;
    active_index_next = active_index;
    if (scanning_next && !scanning) begin
      active_next = scan;
      active_index_next = scan_index;
    end else if (!hold_active && !scanning_next) begin
      active_next = entry_source_next;
      active_index_next = entry_next[ENTRY_SOURCE +: 3];
    end
  end

  // the response takes a cycle in which no frame is open
  assign response_select_next = response_select ? stall : (response_valid & !hold_active);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      select_next[W * s +: W] = head_next[s] & {W{active_next[s] & !closing_next & !response_select_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      response_select <= 1'b0;
      active <= 8'd1;
      active_index <= 3'd0;
      releasing <= 1'b0;
      discarding <= 1'b0;
      closing <= 1'b0;
      remaining <= 5'd0;
      frame_context <= 1'b0;
      checked <= 1'b0;
    end else begin
      checked <= checked_next;
      select <= select_next;
      response_select <= response_select_next;
      active <= active_next;
      active_index <= active_index_next;
      releasing <= releasing_next;
      discarding <= discarding_next;
      closing <= closing_next;
      remaining <= remaining_next;
      if (first_now)
        frame_context <= entry[ENTRY_CONTEXT];
    end
  end

  always_ff @(posedge clk) begin
    checked_passed <= key_passed;
  end

  // credit for the word leaving a queue, or for the response register
  assign credit_valid = pop_active | take_response;
  assign credit_source = take_response ? vwr_pkg::RESPONSE_SOURCE : {1'b0, active_index};
  assign response_taken = take_response;

  // release register, held while the egress pipe stalls
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else if (!stall)
      release_valid <= release_now;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_release
    logic        gated_clk;
    logic [31:0] held;

    clock_gate u_gate (
      .clk(clk),
      .enable(!stall),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= head_word[32 * slice +: 32];
    end

    assign release_data[32 * slice +: 32] = held;

    if (slice == 0) begin : g_sideband
      always_ff @(posedge gated_clk) begin
        release_first <= first_now;
        release_last <= last_now;
        release_response <= take_response;
        release_closed <= closed_now;
        release_context <= frame_context;
        release_source <= active_index;
      end
    end
  end

  // frames in the window and the release register, by unpack context
  logic [1:0] open_context;
  logic [1:0] released_context;

  assign open_context = {frame_context, !frame_context} & {2{releasing | closing}};
  assign released_context = {release_context, !release_context} & {2{release_valid & !release_response}};
  assign context_busy = open_context | released_context;

  // events, a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_released <= 1'b0;
      stale_frame <= 1'b0;
      missed_frame <= 1'b0;
      closed_frame <= 1'b0;
    end else begin
      frame_released <= last_now;
      stale_frame <= stale_now;
      missed_frame <= missed_now;
      closed_frame <= closed_now;
    end
  end

  assign expected_tag = expected;
  assign window_synchronized = synchronized;

endmodule
