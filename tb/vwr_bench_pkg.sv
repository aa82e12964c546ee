package vwr_bench_pkg;

  import vwr_pkg::*;
  import vwr_ref_pkg::*;

  localparam bit [PORTS-1:0] ALL = 8'hFF;
  localparam bit [PORTS-1:0] NORTH = 8'h0F;
  localparam bit [PORTS-1:0] SOUTH = 8'hF0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // port to port, idle and at full rate without contention
  localparam int LATENCY_CYCLES = 19;

  // Reset edges at the pins, counted from edge a, the first edge that samples the reset active,
  // and edge b, the last one. Ports read 0 from a + hold_first to b + hold_last_north on ports
  // 0 to 3 and b + hold_last_south on 4 to 7, and take the word offered after the reset by
  // b + first_north and b + first_south.
  typedef struct packed {
    int hold_first;
    int hold_last_north;
    int hold_last_south;
    int first_north;
    int first_south;
  } reset_edges_t;
  localparam reset_edges_t GLOBAL_RESET_EDGES = '{1, 2, 2, 4, 4};
  localparam reset_edges_t SOUTH_RESET_EDGES = '{1, 0, 2, 0, 4};
  // edge a of pwr_south_iso at power-down, edge b of the later power input at power-up
  localparam reset_edges_t POWER_RESET_LAST_EDGES = '{1, 0, 2, 0, 4};
  localparam reset_edges_t POWER_ISOLATION_LAST_EDGES = '{1, 0, 2, 0, 4};

  typedef struct {
    word_t word;
    int gap;
  } rx_item_t;

  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function word_t word();
      return {next(), next()};
    endfunction

    function settings_t settings();
      settings_t value;
      for (int k = 0; k < SETTING_BITS / 64; k++) value[64 * k +: 64] = next();
      return value;
    endfunction
  endclass

  // slot tables and receive tables of all eight tiles
  class schedule;
    bit [11:0] slot [PORTS][SLOTS];
    bit [9:0] receive [PORTS][SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < PORTS; t++)
        for (int i = 0; i < SLOTS; i++) begin
          slot[t][i] = '0;
          receive[t][i] = '0;
        end
    endfunction

    function void copy(schedule other);
      slot = other.slot;
      receive = other.receive;
    endfunction

    // a context bit of -1 draws each data slot at random
    function void frame(int source, int start, int length, int destination, bit last,
                        rng draw = null, int context_select = 0);
      slot[source][start] = header_entry(destination, length, last);
      for (int k = 1; k <= length; k++)
        slot[source][start + k] = data_entry(context_select < 0 ? draw.below(2) : context_select);
      slot[source][start + length + 1] = crc_entry();
    endfunction

    // frames of every source in slot order: slot, destination
    function void frames_of(int source, ref int starts [$], ref int destinations [$]);
      int position = 0;
      starts.delete();
      destinations.delete();
      while (position < SLOTS && slot[source][position][1:0] == KIND_HEADER) begin
        bit [11:0] entry = slot[source][position];
        starts.push_back(position);
        destinations.push_back(entry[5:3]);
        if (entry[2]) break;
        position += entry[10:6] + 2;
      end
    endfunction

    // receive entries by slot, then source
    function void build_receive(rng draw = null, int context_select = 0);
      for (int d = 0; d < PORTS; d++) begin
        int count = 0;
        for (int i = 0; i < SLOTS; i++) receive[d][i] = '0;
        for (int p = 0; p < SLOTS; p++)
          for (int s = 0; s < PORTS; s++) begin
            int starts [$];
            int destinations [$];
            frames_of(s, starts, destinations);
            foreach (starts[k])
              if (starts[k] == p && destinations[k] == d) begin
                receive[d][count] = receive_entry(s, p, context_select < 0 ? draw.below(2) : context_select);
                count++;
              end
          end
      end
    endfunction

    // every slot time is a permutation of sources onto destinations, so full rate is possible;
    // with cross_first the rows exchange frames only in the first segment of a cycle
    function void balanced(rng draw, int context_select, bit cross_first = 1'b0, bit north_only = 1'b0,
                           int cycle_slots = SLOTS);
      do balanced_once(draw, context_select, cross_first, north_only, cycle_slots);
      while (!north_in_every_list());
    endfunction

    function void balanced_once(rng draw, int context_select, bit cross_first, bit north_only, int cycle_slots);
      int cuts [$];
      int position = 0;
      int order [PORTS][$];
      clear();
      while (position < cycle_slots) begin
        int left = cycle_slots - position;
        int length = 3 + draw.below(left - 2 < 12 ? left - 2 : 12);
        if (left - length > 0 && left - length < 3) length = left;
        // the first frame to the other row must still be arriving when its
        // window starts to release it, so that a row that goes away then
        // leaves it to be closed: its source can run W words and the
        // crossbar's stages ahead of the window
        if (cross_first && position == 0) length = WINDOW_WORDS + 10 + draw.below(5);
        cuts.push_back(position);
        position += length;
      end
      cuts.push_back(cycle_slots);
      for (int segment = 0; segment + 1 < cuts.size(); segment++) begin
        int mapping [PORTS];
        for (int s = 0; s < PORTS; s++) mapping[s] = s;
        if (cross_first || north_only) begin
          for (int half = 0; half < 2; half++)
            for (int s = 3; s > 0; s--) begin
              int j = draw.below(s + 1);
              int held = mapping[4 * half + s];
              mapping[4 * half + s] = mapping[4 * half + j];
              mapping[4 * half + j] = held;
            end
          if (cross_first && segment == 0)
            for (int s = 0; s < PORTS; s++) mapping[s] = (mapping[s] + 4) % PORTS;
        end else begin
          for (int s = PORTS - 1; s > 0; s--) begin
            int j = draw.below(s + 1);
            int held = mapping[s];
            mapping[s] = mapping[j];
            mapping[j] = held;
          end
        end
        for (int s = 0; s < PORTS; s++) order[s].push_back(mapping[s]);
      end
      for (int s = 0; s < (north_only ? 4 : PORTS); s++) begin
        int segment = 0;
        while (segment + 1 < cuts.size()) begin
          int finish = segment + 1;
          while (finish + 1 < cuts.size() && order[s][finish] == order[s][segment]) finish++;
          frame(s, cuts[segment], cuts[finish] - cuts[segment] - 2, order[s][segment],
                cuts[finish] == cycle_slots, draw, context_select);
          segment = finish;
        end
      end
      build_receive(draw, context_select);
    endfunction

    // a window whose list names only south sources loses its synchronization while they are away
    function bit north_in_every_list();
      for (int d = 0; d < PORTS; d++) begin
        bit found = 1'b0;
        if (!receive[d][0][0]) continue;
        for (int i = 0; i < receive_count(d); i++) if (receive[d][i][3:1] < 4) found = 1'b1;
        if (!found) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int receive_count(int d);
      int count = 0;
      while (count < SLOTS && receive[d][count][0]) count++;
      return count;
    endfunction
  endclass

  class vwr_bench;

    // pins, copied by the bench module at every falling edge
    logic [127:0] rx_data [PORTS];
    logic rx_valid [PORTS];
    logic rx_ready [PORTS];
    logic [127:0] tx_data [PORTS];
    logic tx_valid [PORTS];
    logic tx_ready [PORTS];
    logic rst_n = 1'b0;
    logic pwr_south_iso = 1'b0;
    logic pwr_south_rst_n = 1'b1;

    event observed;
    bit stepped = 1'b0;

    // run state

    string test_name = "workload";
    int seed = 1;
    longint cycle = 0;
    longint cycle_limit = 60000;
    int errors = 0;
    bit armed = 1'b0;
    bit quiet = 1'b0;
    rng stimulus;
    rng noise;
    vwr_model model;

    rx_item_t rx_queue [PORTS][$];
    bit rx_moving [PORTS];
    longint rx_count [PORTS];
    longint rx_last [PORTS];
    longint tx_count [PORTS];
    int tx_ready_percent [PORTS];
    bit tx_ready_low [PORTS];
    bit tx_moving [PORTS];
    bit tx_offered [PORTS];
    word_t tx_word [PORTS];
    longint idle_from [PORTS];
    longint idle_to [PORTS];
    longint hold_exempt [PORTS];

    // traffic feeders
    schedule feed_plan [PORTS];
    schedule feed_later [PORTS];
    bit [15:0] feed_switch [PORTS];
    bit [15:0] feed_tag [PORTS];
    int feed_left [PORTS];
    int feed_gap [PORTS];
    int feed_skew [PORTS];
    bit feed_flat = 1'b0;

    // scoreboard
    bit in_frame [PORTS];
    bit broken [PORTS];
    bit [4:0] current_length [PORTS];
    tx_frame current [PORTS];
    int word_index [PORTS];
    bit closing [PORTS];
    int seen_closed [PORTS];
    int skipped [PORTS];
    int skipped_errors [PORTS];
    int skipped_stale [PORTS];
    int hedges_seen [PORTS];
    int hedge_errors [PORTS];
    int passes_ahead [PORTS];
    int frames_seen [PORTS];
    word_t response_log [PORTS][$];
    int reads_sent [PORTS];
    longint absence_edge = -1000;
    int closed_total = 0;
    bit track_latency = 1'b0;
    longint latency_max = 0;
    longint latency_min = NEVER;

    // rate windows
    longint mark_cycle;
    longint mark_rx [PORTS];
    longint mark_tx [PORTS];

    // frames whose fate at an absence edge depends on timing
    int sent_history [64][PORTS][PORTS];
    int edge_base [PORTS][PORTS];
    int edge_slack [PORTS][PORTS];

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("mismatch at cycle %0d: %s", cycle, message);
    endfunction

    function void mismatch(int p, string message);
      fail($sformatf("tx port %0d: %s", p, message));
      if (!broken[p]) begin
        broken[p] = 1'b1;
        if (in_frame[p]) current_length[p] = current[p].length;
      end
    endfunction

    function string frame_name(tx_frame frame);
      return $sformatf("frame (tag %0d, slot %0d, source %0d)", frame.tag, frame.slot, frame.source);
    endfunction

    function string pending_summary();
      string text = "";
      for (int p = 0; p < PORTS; p++) begin
        if (rx_queue[p].size() == 0 && model.expected[p].size() == 0 && model.responses[p].size() == 0 && !in_frame[p])
          continue;
        text = {text, $sformatf("\n  port %0d: %0d rx words left, %0d frames and %0d responses expected, window synced %0d tag %0d entry %0d",
                                p, rx_queue[p].size(), model.expected[p].size(), model.responses[p].size(),
                                model.synced[p], model.expected_tag[p], model.entry[p])};
        if (model.expected[p].size() != 0) text = {text, ", next ", frame_name(model.expected[p][0])};
        if (in_frame[p]) text = {text, $sformatf(", inside %s at word %0d", frame_name(current[p]), word_index[p])};
      end
      return text;
    endfunction

    function void finish_run();
      $display("run %s ended at cycle %0d with %0d errors", test_name, cycle, errors);
      if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
      else $display("BENCH PASS");
      $finish;
    endfunction

    // stimulus

    function void push_word(int p, word_t word, int gap = 0);
      rx_item_t item;
      item.word = word;
      item.gap = gap;
      rx_queue[p].push_back(item);
    endfunction

    function void push_write(int p, int target, bit [11:0] address, bit [31:0] value);
      word_t data = stimulus.word();
      data[31:0] = value;
      push_word(p, config_header(1'b0, target, address));
      push_word(p, data);
      push_word(p, stimulus.word());
    endfunction

    function void push_read(int p, int target, bit [11:0] address, int gap = 0);
      reads_sent[p]++;
      push_word(p, config_header(1'b1, target, address), gap);
      push_word(p, stimulus.word());
      push_word(p, stimulus.word());
    endfunction

    function void push_context(int t, int which, settings_t value);
      for (int k = 0; k < CONTEXT_WORDS; k++) push_write(t, t, 12'(32 * which + k), value[32 * k +: 32]);
    endfunction

    // shadow writes for the entries that differ from what the shadow holds
    function void push_shadows(int t, schedule plan, schedule held);
      for (int i = 0; i < SLOTS; i++) begin
        if (plan.slot[t][i] != (held == null ? 12'd0 : held.slot[t][i]))
          push_write(t, t, ADDR_SLOT_SHADOW + 12'(i), 32'(plan.slot[t][i]));
        if (plan.receive[t][i] != (held == null ? 10'd0 : held.receive[t][i]))
          push_write(t, t, ADDR_RECEIVE_SHADOW + 12'(i), 32'(plan.receive[t][i]));
      end
    endfunction

    function void push_tables(int t, schedule plan, schedule held, bit [15:0] commit);
      push_shadows(t, plan, held);
      push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, commit});
    endfunction

    // flat data words read the same through any network, so no context needs to be known
    function void push_cycle(int p, schedule plan, bit [15:0] tag, int gap, bit flat = 1'b0);
      int position = 0;
      while (position < SLOTS && plan.slot[p][position][1:0] == KIND_HEADER) begin
        bit [11:0] entry = plan.slot[p][position];
        word_t header = stimulus.word();
        header[CONFIG_BIT] = 1'b0;
        header[15:0] = tag;
        push_word(p, header, gap + feed_skew[p]);
        feed_skew[p] = 0;
        for (int k = 0; k < entry[10:6]; k++)
          push_word(p, flat ? {WORD_BITS{stimulus.next() % 2 == 1}} : stimulus.word(), gap);
        push_word(p, stimulus.word(), gap);
        if (entry[2]) break;
        position += entry[10:6] + 2;
      end
    endfunction

    function void stream(bit [PORTS-1:0] ports, schedule plan, bit [15:0] tag, int cycles);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        feed_plan[p] = plan;
        feed_later[p] = null;
        feed_tag[p] = tag;
        feed_left[p] = cycles;
      end
    endfunction

    function void feed();
      for (int p = 0; p < PORTS; p++)
        while (feed_left[p] > 0 && rx_queue[p].size() < 64) begin
          if (feed_later[p] != null && feed_tag[p] == feed_switch[p]) begin
            feed_plan[p] = feed_later[p];
            feed_later[p] = null;
          end
          push_cycle(p, feed_plan[p], feed_tag[p], feed_gap[p], feed_flat);
          feed_tag[p] += 16'd1;
          feed_left[p]--;
        end
    endfunction

    function void stop_feeding(bit [PORTS-1:0] ports);
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) begin
          feed_left[p] = 0;
          rx_queue[p].delete();
        end
    endfunction

    // scoreboard

    function void note_latency(tx_frame frame, int k);
      longint latency;
      if (!track_latency || frame.origin(k) < 0) return;
      latency = cycle - frame.origin(k);
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    endfunction

    function void note_skipped(int p, tx_frame frame);
      if (frame.hedge) return;
      skipped[p]++;
      if (frame.joining) skipped_stale[p]++;
      if (frame.crc_error()) skipped_errors[p]++;

      // The design ends its walk over a gone table in the pass of the first frame that it skips.
      // The model releases at rx, so it may have walked whole passes further.
      if (!frame.joining && model.gone_pass[p] && key_order(frame.tag, 0, model.gone_tag[p], 0) < 0
          && int'(16'(model.gone_tag[p] - frame.tag)) > passes_ahead[p])
        passes_ahead[p] = int'(16'(model.gone_tag[p] - frame.tag));
    endfunction

    // closed frames carry no crc of their own, so the field reads 0
    function bit closed_form(word_t seen, int source);
      return seen[127:38] == '0 && seen[CRC_CLOSED_BIT] && seen[CRC_ERROR_BIT] && seen[SOURCE_LSB +: 4] == 4'(source)
             && seen[31:0] == '0;
    endfunction

    function void check_response(int p, word_t seen);
      read_check want;
      int mode;
      bit [31:0] now;
      response_log[p].push_back(seen);
      if (model.responses[p].size() == 0) begin
        mismatch(p, $sformatf("response %h with no read outstanding", seen));
        return;
      end
      want = model.responses[p].pop_front();
      if (want.target >= 4 && want.target < PORTS && want.accepted >= absence_edge - 40 && want.accepted <= absence_edge + 8
          && seen[CFG_ABSENT_BIT] && !want.word[CFG_ABSENT_BIT]) begin
        word_t absent_form = want.word;
        absent_form[CFG_ABSENT_BIT] = 1'b1;
        absent_form[31:0] = '0;
        if (seen != absent_form)
          mismatch(p, $sformatf("read of target %0d address %h as its row went away: expected %h seen %h",
                                want.target, want.address, absent_form, seen));
        return;
      end
      if (seen[127:32] != want.word[127:32]) begin
        mismatch(p, $sformatf("response to read of target %0d address %h: expected %h seen %h",
                              want.target, want.address, want.word, seen));
        return;
      end
      case (want.mode)
        READ_EXACT:
          if (seen[31:0] != want.word[31:0])
            fail($sformatf("port %0d read of target %0d address %h: expected %h seen %h",
                           p, want.target, want.address, want.word[31:0], seen[31:0]));
        READ_COUNTER: begin
          now = model.read_register(want.target, want.address, mode);
          if (quiet) begin
            if (seen[31:0] != now)
              fail($sformatf("port %0d read of target %0d counter %h: expected %0d seen %0d",
                             p, want.target, want.address, now, seen[31:0]));
          end else if (seen[31:16] != 0 || 16'(seen[15:0] - want.counter_low + 16'd40) > 16'(now[15:0] - want.counter_low + 16'd44)) begin
            fail($sformatf("port %0d read of target %0d counter %h under traffic: %0d outside %0d to %0d",
                           p, want.target, want.address, seen[15:0], want.counter_low - 16'd40, now[15:0] + 16'd4));
          end
        end
        READ_VOLATILE:
          if (quiet && seen[31:0] != model.read_register(want.target, want.address, mode))
            fail($sformatf("port %0d read of target %0d address %h: expected %h seen %h",
                           p, want.target, want.address, model.read_register(want.target, want.address, mode), seen[31:0]));
        READ_SYNC_ONLY:
          if (quiet && seen[31:16] != want.word[31:16])
            fail($sformatf("port %0d window status of tile %0d: expected synchronized %0d, seen %h",
                           p, want.target, want.word[16], seen[31:0]));
        default: ;
      endcase
    endfunction

    function void check_tx(int p, word_t seen);
      tx_frame frame;
      int k;
      if (broken[p]) begin
        // keep the framing so that responses are still checked
        if (in_frame[p]) begin
          word_index[p]++;
          if (word_index[p] > int'(current_length[p]) + 1) in_frame[p] = 1'b0;
        end else if (seen[CONFIG_BIT]) begin
          check_response(p, seen);
        end else begin
          in_frame[p] = 1'b1;
          word_index[p] = 1;
          current_length[p] = seen[LENGTH_LSB +: 5];
        end
        return;
      end
      if (!in_frame[p]) begin
        if (seen[CONFIG_BIT]) begin
          check_response(p, seen);
          return;
        end
        while (model.expected[p].size() != 0 && model.expected[p][0].word(0) != seen && model.expected[p][0].uncertain)
          note_skipped(p, model.expected[p].pop_front());
        if (model.expected[p].size() == 0) begin
          mismatch(p, $sformatf("header %h with no frame expected", seen));
          in_frame[p] = 1'b1;
          word_index[p] = 1;
          current_length[p] = seen[LENGTH_LSB +: 5];
          return;
        end
        if (model.expected[p][0].word(0) != seen) begin
          mismatch(p, $sformatf("header of %s: expected %h seen %h",
                                frame_name(model.expected[p][0]), model.expected[p][0].word(0), seen));
          in_frame[p] = 1'b1;
          word_index[p] = 1;
          current_length[p] = seen[LENGTH_LSB +: 5];
          return;
        end
        current[p] = model.expected[p].pop_front();
        frames_seen[p]++;
        if (current[p].hedge) hedges_seen[p]++;
        in_frame[p] = 1'b1;
        word_index[p] = 1;
        closing[p] = 1'b0;
        note_latency(current[p], 0);
        return;
      end

      frame = current[p];
      k = word_index[p];
      word_index[p]++;
      if (k <= frame.length) begin
        if (!closing[p] && frame.known(k) && seen == frame.word(k)) note_latency(frame, k);
        else if (frame.uncertain && seen == '0) closing[p] = 1'b1;
        else if (frame.known(k))
          mismatch(p, $sformatf("data word %0d of %s: expected %h seen %h", k - 1, frame_name(frame), frame.word(k), seen));
        else if (frame.uncertain)
          mismatch(p, $sformatf("data word %0d of closed %s: expected zero seen %h", k - 1, frame_name(frame), seen));
        else
          mismatch(p, $sformatf("data word %0d of %s left tx before the source sent it: seen %h", k - 1, frame_name(frame), seen));
        return;
      end

      in_frame[p] = 1'b0;
      if (!closing[p] && frame.known(k) && seen == frame.word(k)) begin
        note_latency(frame, k);
        if (frame.hedge && frame.crc_error()) hedge_errors[p]++;
      end else if (frame.uncertain && closed_form(seen, frame.source)) begin
        seen_closed[p]++;
        closed_total++;
      end else if (frame.known(k)) begin
        mismatch(p, $sformatf("crc word of %s: expected %h seen %h", frame_name(frame), frame.word(k), seen));
      end else begin
        mismatch(p, $sformatf("crc word of %s: expected the closed form, seen %h", frame_name(frame), seen));
      end
    endfunction

    // a port in reset loses its frame in progress and the responses still owed to it
    function void abandon(bit [PORTS-1:0] ports);
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) begin
          in_frame[p] = 1'b0;
          closing[p] = 1'b0;
          reads_sent[p] = response_log[p].size();
        end
    endfunction

    // frames from sources in mask that the design may now close or skip
    function void absence_begins(bit [PORTS-1:0] mask);
      model.begin_absence(mask);
      for (int p = 0; p < PORTS; p++)
        if (in_frame[p] && mask[current[p].source]) current[p].uncertain = 1'b1;
    endfunction

    // counters that follow what the design chose at an absence edge
    function void fold_observations();
      for (int d = 0; d < PORTS; d++) begin
        model.counters[d][FRAMES_RELEASED] += 16'(hedges_seen[d] - skipped[d]);
        model.counters[d][MISSED_FRAMES] += 16'(skipped[d] - hedges_seen[d]);
        model.counters[d][STALE_FRAMES] += 16'(skipped_stale[d] - hedges_seen[d]);
        model.counters[d][CRC_ERRORS] += 16'(hedge_errors[d] - skipped_errors[d]);
        model.counters[d][CLOSED_FRAMES] += 16'(seen_closed[d]);
        model.counters[d][MISSED_FRAMES] -= 16'(passes_ahead[d] * model.gone_entries[d]);
        model.gone_pass[d] = 1'b0;
        passes_ahead[d] = 0;
        skipped[d] = 0;
        skipped_errors[d] = 0;
        skipped_stale[d] = 0;
        hedges_seen[d] = 0;
        hedge_errors[d] = 0;
        seen_closed[d] = 0;
      end
    endfunction

    // one clock cycle

    function void drive_inputs();
      feed();
      for (int p = 0; p < PORTS; p++) begin
        bit present = 1'b0;
        if (rx_queue[p].size() != 0) begin
          if (rx_queue[p][0].gap > 0) rx_queue[p][0].gap--;
          else present = 1'b1;
        end
        rx_valid[p] = present;
        if (present) rx_data[p] = rx_queue[p][0].word;
        tx_ready[p] = !tx_ready_low[p] && (noise.below(100) < tx_ready_percent[p]);
        rx_moving[p] = present && rx_ready[p] === 1'b1;
        tx_offered[p] = armed && tx_valid[p] === 1'b1;
        tx_moving[p] = tx_offered[p] && tx_ready[p];
        tx_word[p] = tx_data[p];
        if (tx_moving[p] && $isunknown(tx_data[p]))
          fail($sformatf("tx port %0d moved a word with unknown bits: %h", p, tx_data[p]));
      end
    endfunction

    function void observe();
      for (int p = 0; p < PORTS; p++)
        if (rx_moving[p]) begin
          model.rx_accept(p, rx_queue[p][0].word, cycle);
          void'(rx_queue[p].pop_front());
          rx_count[p]++;
          rx_last[p] = cycle;
        end
      model.step(cycle);
      for (int p = 0; p < PORTS; p++) begin
        if (tx_moving[p]) begin
          tx_count[p]++;
          check_tx(p, tx_word[p]);
        end
        if (armed && cycle - 1 > idle_to[p] && (rx_ready[p] !== 1'b0 && rx_ready[p] !== 1'b1 || tx_valid[p] !== 1'b0 && tx_valid[p] !== 1'b1))
          fail($sformatf("port %0d handshake unknown: rx_ready %b tx_valid %b", p, rx_ready[p], tx_valid[p]));
        if (armed && cycle > hold_exempt[p] && tx_offered[p] && !tx_moving[p]
            && !(tx_valid[p] === 1'b1 && tx_data[p] === tx_word[p]))
          fail($sformatf("tx port %0d dropped or changed a word while tx_ready was 0: held %h, now valid %b data %h",
                         p, tx_word[p], tx_valid[p], tx_data[p]));
        if (cycle >= idle_from[p] && cycle <= idle_to[p] && (rx_ready[p] !== 1'b0 || tx_valid[p] !== 1'b0))
          fail($sformatf("port %0d active during reset: rx_ready %b tx_valid %b", p, rx_ready[p], tx_valid[p]));
      end
      for (int s = 0; s < PORTS; s++)
        for (int d = 0; d < PORTS; d++) sent_history[cycle % 64][s][d] = model.sent_to[s][d];
    endfunction

    function void end_of_cycle();
      observe();
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles%s", cycle_limit, pending_summary()));
        finish_run();
      end
      if (errors > 40) finish_run();
    endfunction

    // the bench module waits for stepped before it drives the next cycle
    task tick();
      stepped = 1'b1;
      @(observed);
    endtask

    task ticks(int count);
      repeat (count) tick();
    endtask

    function bit port_busy(int p);
      if (rx_queue[p].size() != 0) return 1'b1;
      if (feed_left[p] != 0 || in_frame[p] || rx_moving[p] || tx_moving[p]) return 1'b1;
      if (model.responses[p].size() != 0) return 1'b1;
      for (int k = 0; k < model.expected[p].size(); k++)
        if (!model.expected[p][k].uncertain) return 1'b1;
      return 1'b0;
    endfunction

    // run until nothing moves on the given ports; what is left unreleased was skipped
    task settle(string what, int limit, bit [PORTS-1:0] ports = ALL);
      longint start = cycle;
      int calm = 0;
      while (calm < 40) begin
        bit busy = 1'b0;
        tick();
        for (int p = 0; p < PORTS; p++) if (ports[p] && port_busy(p)) busy = 1'b1;
        calm = busy ? 0 : calm + 1;
        if (cycle - start > limit) begin
          fail($sformatf("%s: still busy after %0d cycles%s", what, limit, pending_summary()));
          for (int p = 0; p < PORTS; p++)
            if (ports[p]) begin
              rx_queue[p].delete();
              feed_left[p] = 0;
              model.responses[p].delete();
              if (model.expected[p].size() != 0) broken[p] = 1'b1;
              model.expected[p].delete();
            end
          return;
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && !broken[p])
          while (model.expected[p].size() != 0) note_skipped(p, model.expected[p].pop_front());
    endtask

    task wait_cycles_until_accepted(int p, longint after, int most, string what);
      longint start = cycle;
      while (rx_last[p] <= after) begin
        tick();
        if (cycle - start > most + 2) break;
      end
      if (rx_last[p] <= after || rx_last[p] > after + most)
        fail($sformatf("%s: port %0d took its first word at cycle %0d, expected by cycle %0d", what, p,
                       rx_last[p] > after ? rx_last[p] : -1, after + most));
      else $display("note: %s: port %0d took its first word %0d cycles after the reset ended", what, p, rx_last[p] - after);
    endtask

    // every read sent so far has been answered, traffic or not
    task wait_reads(bit [PORTS-1:0] ports, string what);
      longint start = cycle;
      bit waiting = 1'b1;
      while (waiting) begin
        tick();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (ports[p] && response_log[p].size() < reads_sent[p]) waiting = 1'b1;
        if (cycle - start > 20000) begin
          fail($sformatf("%s: reads not answered%s", what, pending_summary()));
          return;
        end
      end
    endtask

    // a north port has started to send a frame of the south row, so its window is in the middle of it
    task wait_south_frame();
      longint start = cycle;
      while (!(in_frame[0] && current[0].source >= 4 && word_index[0] == 2)) begin
        tick();
        if (cycle - start > 400) begin
          fail("no frame of the south row reached port 0");
          return;
        end
      end
    endtask

    // rates

    function void mark();
      mark_cycle = cycle;
      for (int p = 0; p < PORTS; p++) begin
        mark_rx[p] = rx_count[p];
        mark_tx[p] = tx_count[p];
      end
    endfunction

    function int rx_rate(int p);
      return int'((rx_count[p] - mark_rx[p]) * 1000 / (cycle - mark_cycle));
    endfunction

    function int tx_rate(int p);
      return int'((tx_count[p] - mark_tx[p]) * 1000 / (cycle - mark_cycle));
    endfunction

    function void require_rates(bit [PORTS-1:0] rx_ports, bit [PORTS-1:0] tx_ports, int wanted, string what);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_ports[p] && rx_rate(p) != wanted)
          fail($sformatf("%s: rx port %0d moved %0d words per 1000 cycles, expected %0d", what, p, rx_rate(p), wanted));
        if (tx_ports[p] && tx_rate(p) != wanted)
          fail($sformatf("%s: tx port %0d moved %0d words per 1000 cycles, expected %0d", what, p, tx_rate(p), wanted));
      end
    endfunction

    // absence edges

    function void edge_begin();
      for (int s = 0; s < PORTS; s++)
        for (int d = 0; d < PORTS; d++) edge_base[s][d] = sent_history[(cycle - 24) % 64][s][d];
      model.spine_exact = 1'b0;
    endfunction

    function void edge_end();
      for (int s = 0; s < PORTS; s++)
        for (int d = 0; d < PORTS; d++) edge_slack[s][d] += model.sent_to[s][d] - edge_base[s][d];
    endfunction

    // resets and power

    task global_reset(int length);
      longint first = cycle + 1;
      stop_feeding(ALL);
      for (int p = 0; p < PORTS; p++) begin
        idle_from[p] = first + GLOBAL_RESET_EDGES.hold_first;
        idle_to[p] = first + length - 1 + hold_last(GLOBAL_RESET_EDGES, p);
        hold_exempt[p] = NEVER;
      end
      rst_n = 1'b0;
      tick();
      tick();
      armed = 1'b1;
      model.enter_reset(ALL);
      model.reset_spine();
      for (int p = 0; p < PORTS; p++) begin
        model.absent[p] = 1'b0;
        broken[p] = 1'b0;
        skipped[p] = 0;
        skipped_errors[p] = 0;
        skipped_stale[p] = 0;
        hedges_seen[p] = 0;
        hedge_errors[p] = 0;
        passes_ahead[p] = 0;
        seen_closed[p] = 0;
        for (int d = 0; d < PORTS; d++) edge_slack[p][d] = 0;
      end
      abandon(ALL);
      ticks(length - 2);
      rst_n = 1'b1;
      model.leave_reset(ALL);
      // the isolation registers reset to 1 and the south row leaves reset last, so the north
      // windows see the south sources absent and wait for them to rejoin
      model.unjoin(SOUTH, NORTH);
      for (int p = 0; p < PORTS; p++) hold_exempt[p] = cycle + 3;
    endtask

    task south_reset_begin();
      longint first;
      pwr_south_rst_n = 1'b0;
      absence_edge = cycle;
      stop_feeding(SOUTH);
      tick();
      first = cycle;
      edge_begin();
      for (int p = 4; p < PORTS; p++) begin
        idle_from[p] = first + SOUTH_RESET_EDGES.hold_first;
        idle_to[p] = NEVER;
        hold_exempt[p] = NEVER;
      end
      ticks(2);
      absence_begins(SOUTH);
      model.enter_reset(SOUTH);
      abandon(SOUTH);
      ticks(22);
      edge_end();
    endtask

    task south_reset_end(output longint released);
      pwr_south_rst_n = 1'b1;
      released = cycle;
      for (int p = 4; p < PORTS; p++) begin
        idle_to[p] = cycle + SOUTH_RESET_EDGES.hold_last_south;
        hold_exempt[p] = cycle + 4;
      end
      model.leave_reset(SOUTH);
      model.end_absence(SOUTH);
    endtask

    task power_down_south();
      longint first;
      pwr_south_iso = 1'b1;
      absence_edge = cycle;
      tick();
      first = cycle;
      edge_begin();
      for (int p = 4; p < PORTS; p++) begin
        idle_from[p] = first + POWER_RESET_LAST_EDGES.hold_first;
        idle_to[p] = NEVER;
        hold_exempt[p] = NEVER;
      end
      ticks(2);
      stop_feeding(SOUTH);
      absence_begins(SOUTH);
      model.enter_reset(SOUTH);
      for (int t = 4; t < PORTS; t++) model.forget_contexts(t);
      abandon(SOUTH);
      ticks(3);
      pwr_south_rst_n = 1'b0;
      ticks(21);
      edge_end();
    endtask

    // isolation falls first or last; the south row must stay in reset until both are released
    task power_up_south(bit isolation_first, output longint released);
      if (isolation_first) pwr_south_iso = 1'b0;
      else pwr_south_rst_n = 1'b1;
      ticks(6);
      if (isolation_first) pwr_south_rst_n = 1'b1;
      else pwr_south_iso = 1'b0;
      released = cycle;
      for (int p = 4; p < PORTS; p++) begin
        idle_to[p] = cycle + (isolation_first ? POWER_RESET_LAST_EDGES.hold_last_south
                                              : POWER_ISOLATION_LAST_EDGES.hold_last_south);
        hold_exempt[p] = cycle + 4;
      end
      model.leave_reset(SOUTH);
      model.end_absence(SOUTH);
    endtask

    // configuration

    task write_contexts(bit [PORTS-1:0] tiles, bit [3:0] which);
      for (int t = 0; t < PORTS; t++)
        if (tiles[t])
          for (int c = 0; c < 4; c++)
            if (which[c]) push_context(t, c, stimulus.settings());
    endtask

    // tables go to the shadows, then a read of the commit register proves the writes landed
    task configure(bit [PORTS-1:0] tiles, schedule plan, schedule held, bit [15:0] commit);
      for (int t = 0; t < PORTS; t++)
        if (tiles[t]) begin
          push_tables(t, plan, held, commit);
          push_read(t, t, ADDR_COMMIT);
        end
      settle("configuration", 20000, tiles);
    endtask

    task check_status(bit [PORTS-1:0] tiles, string when);
      fold_observations();
      quiet = 1'b1;
      for (int t = 0; t < PORTS; t++)
        if (tiles[t]) begin
          for (int a = ADDR_FRAMES_SENT; a <= ADDR_DROPPED_WORDS; a++) push_read(t, t, 12'(a));
          push_read(t, t, ADDR_WINDOW_STATUS);
          push_read(t, t, ADDR_COMMIT);
        end
      settle({"status reads ", when}, 20000, tiles);
      quiet = 1'b0;
      for (int t = 0; t < PORTS; t++)
        if (tiles[t])
          $display("status %s tile %0d: sent %0d released %0d crc %0d refused %0d stale %0d missed %0d closed %0d dropped %0d",
                   when, t, model.counters[t][0], model.counters[t][1], model.counters[t][2], model.counters[t][3],
                   model.counters[t][4], model.counters[t][5], model.counters[t][6], model.counters[t][7]);
    endtask

    // spine counters against the model, widened by frames near an absence edge
    task check_spine(int p);
      int first = response_log[p].size();
      quiet = 1'b1;
      for (int i = 0; i < PORTS; i++) push_read(p, 8, 12'(i));
      push_read(p, 8, 12'h008);
      settle("spine reads", 5000, 8'(1 << p));
      quiet = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        int slack = 0;
        int seen = response_log[p][first + i][15:0];
        int wanted = model.spine_discards[i];
        for (int d = 0; d < PORTS; d++) slack += edge_slack[i][d];
        if (seen < wanted - slack || seen > wanted + slack)
          fail($sformatf("spine discard counter %0d: seen %0d, expected %0d within %0d", i, seen, wanted, slack));
        else $display("spine input %0d discarded %0d frames (model %0d, edge frames %0d)", i, seen, wanted, slack);
      end
    endtask

    // schedules

    function void latin_square(schedule plan, int length);
      plan.clear();
      for (int s = 0; s < PORTS; s++)
        for (int j = 0; j < PORTS; j++)
          plan.frame(s, j * (length + 2), length, (s + j) % PORTS, j == PORTS - 1);
      plan.build_receive();
    endfunction

    // only the contexts that the run selects are written, to keep the run short
    task start_run(bit [PORTS-1:0] tiles, bit [3:0] contexts, bit [PORTS-1:0] unpack_tiles = tiles);
      for (int p = 0; p < PORTS; p++) tx_ready_percent[p] = 100;
      pwr_south_iso = 1'b0;
      pwr_south_rst_n = 1'b1;
      global_reset(6);
      write_contexts(tiles, contexts & 4'b0011);
      write_contexts(unpack_tiles, contexts & 4'b1100);
      settle("context writes", 40000);
    endtask

    // runs

    task run_workload();
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      int lowest = 1000;
      start_run(ALL, 4'b1111);
      plan.balanced(stimulus, -1);
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, 52);
      ticks(200);
      mark();
      ticks(1000);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_rate(p) < lowest) lowest = rx_rate(p);
        if (tx_rate(p) < lowest) lowest = tx_rate(p);
        $display("workload port %0d: rx %0d tx %0d words per 1000 cycles", p, rx_rate(p), tx_rate(p));
      end
      $display("FIGURE link_rate_permille %0d", lowest);
      if (lowest != 1000) fail($sformatf("workload link rate %0d, expected 1000", lowest));
      settle("workload traffic", 4000);
      check_status(ALL, "after workload");
    endtask

    task run_latency();
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      start_run(ALL, 4'b0101);
      latin_square(plan, 2);
      configure(ALL, plan, null, tag);

      // one cycle at full rate lets the south sources rejoin after the reset
      stream(ALL, plan, tag, 1);
      settle("first cycle", 4000);

      // idle router: every word alone in the pipeline, every pair of ports once
      track_latency = 1'b1;
      for (int p = 0; p < PORTS; p++) feed_gap[p] = 24;
      stream(ALL, plan, tag + 16'd1, 1);
      settle("idle latency", 8000);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max != LATENCY_CYCLES || latency_min != LATENCY_CYCLES)
        fail($sformatf("idle latency ranged from %0d to %0d cycles, the specification gives %0d",
                       latency_min, latency_max, LATENCY_CYCLES));

      // back to back, with no contention
      latency_max = 0;
      latency_min = NEVER;
      for (int p = 0; p < PORTS; p++) feed_gap[p] = 0;
      stream(ALL, plan, tag + 16'd2, 6);
      settle("full-rate latency", 8000);
      track_latency = 1'b0;
      $display("note: latency at full rate without contention %0d to %0d cycles", latency_min, latency_max);
      if (latency_max != LATENCY_CYCLES || latency_min != LATENCY_CYCLES)
        fail($sformatf("latency at full rate without contention ranged from %0d to %0d cycles, the specification gives %0d",
                       latency_min, latency_max, LATENCY_CYCLES));
      check_status(ALL, "after latency");
    endtask

    task run_orders();
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      start_run(NORTH, 4'b1111, 8'b1111_1100);

      // one source to one destination at the built window
      plan.frame(0, 0, 30, 5, 1'b1, stimulus, -1);
      plan.frame(1, 0, 30, 6, 1'b1, stimulus, -1);
      plan.frame(3, 0, 30, 3, 1'b1, stimulus, -1);
      plan.frame(2, 0, 14, 7, 1'b0, stimulus, -1);
      plan.frame(2, 16, 14, 4, 1'b1, stimulus, -1);
      plan.build_receive(stimulus, -1);
      configure(ALL, plan, null, tag);
      stream(8'b0000_1111, plan, tag, 24);
      ticks(150);
      mark();
      ticks(500);
      $display("note: window of %0d words per source", WINDOW_WORDS);
      require_rates(8'b0000_1111, 8'b0110_1000, 1000, "single stream");
      settle("single streams", 4000);
      check_status(ALL, "after single streams");

      // crossed send orders, frames of 10 words
      global_reset(4);
      plan.clear();
      plan.frame(0, 0, 10, 2, 1'b0, stimulus, -1);
      plan.frame(0, 12, 10, 3, 1'b1, stimulus, -1);
      plan.frame(1, 0, 10, 3, 1'b0, stimulus, -1);
      plan.frame(1, 12, 10, 2, 1'b1, stimulus, -1);
      plan.frame(2, 0, 10, 6, 1'b0, stimulus, -1);
      plan.frame(2, 12, 10, 7, 1'b1, stimulus, -1);
      plan.frame(3, 0, 10, 7, 1'b0, stimulus, -1);
      plan.frame(3, 12, 10, 6, 1'b1, stimulus, -1);
      plan.build_receive(stimulus, -1);
      tag = 16'(stimulus.next());
      configure(ALL, plan, null, tag);
      stream(8'b0000_1111, plan, tag, 30);
      ticks(150);
      mark();
      ticks(500);
      require_rates(8'b0000_1111, 8'b1100_1100, 1000, "crossed send orders");
      settle("crossed send orders", 4000);
      check_status(ALL, "after crossed orders");

      // frame lengths that differ between sources: A is 0, B is 1, D to H are 4, 5, 6, 7, 2
      global_reset(4);
      plan.clear();
      plan.frame(0, 0, 1, 6, 1'b0, stimulus, -1);
      plan.frame(0, 3, 1, 5, 1'b0, stimulus, -1);
      plan.frame(0, 6, 1, 7, 1'b0, stimulus, -1);
      plan.frame(0, 9, 8, 4, 1'b0, stimulus, -1);
      plan.frame(0, 19, 11, 2, 1'b1, stimulus, -1);
      plan.frame(1, 0, 1, 5, 1'b0, stimulus, -1);
      plan.frame(1, 3, 14, 6, 1'b0, stimulus, -1);
      plan.frame(1, 19, 8, 4, 1'b0, stimulus, -1);
      plan.frame(1, 29, 1, 7, 1'b1, stimulus, -1);
      plan.build_receive(stimulus, -1);
      tag = 16'(stimulus.next());
      configure(ALL, plan, null, tag);
      stream(8'b0000_0011, plan, tag, 24);
      ticks(150);
      mark();
      ticks(500);
      require_rates(8'b0000_0011, 8'b0000_0000, 1000, "unequal frame lengths");
      settle("unequal frame lengths", 4000);
      check_status(ALL, "after unequal lengths");
    endtask

    task run_config();
      schedule plan = new;
      schedule shadows = new;
      bit [15:0] tag = 16'(stimulus.next());
      start_run(ALL, 4'b0101);

      // register map, quiet
      quiet = 1'b1;
      push_write(2, 2, ADDR_SLOT_SHADOW + 12'd7, 32'hFFFF_FFFF);
      push_write(2, 2, ADDR_RECEIVE_SHADOW + 12'd9, 32'hFFFF_FFFF);
      push_write(3, 3, ADDR_CONTROL, 32'hFFFF_FFFE);
      push_write(1, 1, ADDR_CONTROL, 32'hFFFF_FFFF);
      push_write(1, 1, ADDR_COMMIT, 32'hFFFE_1234);
      push_write(0, 0, ADDR_COMMIT, 32'h0001_4321);
      for (int t = 0; t < PORTS; t++) begin
        bit [11:0] unlisted [8] = '{12'h01A, 12'h03F, 12'h05C, 12'h07F, 12'h103, 12'h107, 12'h110, 12'hFFF};
        push_write(t, t, ADDR_SLOT_ACTIVE + 12'd7, 32'hFFFF_FFFF);
        push_write(t, t, ADDR_RECEIVE_ACTIVE + 12'd9, 32'hFFFF_FFFF);
        push_write(t, t, ADDR_WINDOW_STATUS, 32'hFFFF_FFFF);
        push_write(t, t, ADDR_FRAMES_SENT + 12'(t), 32'h0000_1234);
        push_read(t, t, ADDR_FRAMES_SENT + 12'(t));
        for (int k = 0; k < 8; k++) begin
          push_write(t, t, unlisted[k], 32'hFFFF_FFFF);
          push_read(t, t, unlisted[k]);
        end
        push_read(t, t, ADDR_SLOT_SHADOW + 12'd7);
        push_read(t, t, ADDR_RECEIVE_SHADOW + 12'd9);
        push_read(t, t, ADDR_SLOT_ACTIVE + 12'd7);
        push_read(t, t, ADDR_RECEIVE_ACTIVE + 12'd9);
        push_read(t, t, ADDR_CONTROL);
        push_read(t, t, ADDR_COMMIT);
        push_read(t, t, ADDR_WINDOW_STATUS);
        for (int k = 0; k < CONTEXT_WORDS; k += 5) push_read(t, (t + 3) % PORTS, 12'(k + 32 * (k % 4)));
      end
      for (int i = 0; i <= 8; i++) push_read(7, 8, 12'(i));

      // every shadow entry of both tables, each tile taking every eighth one
      for (int t = 0; t < PORTS; t++) begin
        for (int i = t; i < SLOTS; i += PORTS) begin
          bit [31:0] slot_value = 32'(stimulus.next());
          bit [31:0] receive_value = 32'(stimulus.next());
          shadows.slot[t][i] = slot_value[11:0];
          shadows.receive[t][i] = receive_value[9:0];
          push_write(t, t, ADDR_SLOT_SHADOW + 12'(i), slot_value);
          push_write(t, t, ADDR_RECEIVE_SHADOW + 12'(i), receive_value);
        end
        for (int i = t; i < SLOTS; i += PORTS) begin
          push_read(t, t, ADDR_SLOT_SHADOW + 12'(i));
          push_read(t, t, ADDR_RECEIVE_SHADOW + 12'(i));
        end
      end
      settle("register map", 20000);
      quiet = 1'b0;

      // set the tables back and run traffic; port 2 stalls while reads are outstanding
      push_write(2, 2, ADDR_SLOT_SHADOW + 12'd7, 32'h0);
      push_write(2, 2, ADDR_RECEIVE_SHADOW + 12'd9, 32'h0);
      push_write(1, 1, ADDR_CONTROL, 32'h0);
      push_write(3, 3, ADDR_CONTROL, 32'h0);
      plan.balanced(stimulus, 0);
      configure(ALL, plan, shadows, tag);
      stream(ALL, plan, tag, 45);
      ticks(300);
      tx_ready_low[2] = 1'b1;
      ticks(40);
      push_read(2, 5, ADDR_CONTROL);
      push_read(2, 0, ADDR_FRAMES_SENT);
      push_read(2, 2, ADDR_PACK0 + 12'd3);
      push_read(2, 7, ADDR_RECEIVE_ACTIVE);
      push_read(6, 6, ADDR_SLOT_ACTIVE + 12'd1);
      push_read(6, 1, ADDR_DROPPED_WORDS);
      push_read(6, 8, 12'h001);
      ticks(400);
      tx_ready_low[2] = 1'b0;
      settle("reads with tx stalled", 8000);
      check_status(ALL, "after stalled reads");
    endtask

    task run_absence();
      schedule plan = new;
      schedule north_plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      bit [15:0] change;
      longint released;
      start_run(ALL, 4'b0101);
      plan.balanced(stimulus, 0, 1'b1);
      north_plan.balanced(stimulus, 0, 1'b0, 1'b1);
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, 400);
      ticks(250);

      // reads that cross the edge: of a south tile from the north, and from a south port
      for (int k = 0; k < 6; k++) begin
        push_read(1, 5, ADDR_CONTROL);
        push_read(6, 2, ADDR_FRAMES_SENT);
      end
      push_read(1, 5, ADDR_CONTROL);

      // the south row goes away while the north windows release its first frames of a cycle
      wait_south_frame();
      power_down_south();
      ticks(250);
      mark();
      ticks(300);
      require_rates(NORTH, 8'h00, 1000, "north row with the south row absent");
      push_read(1, 5, ADDR_CONTROL);
      push_read(2, 6, ADDR_FRAMES_SENT);
      push_write(3, 7, ADDR_CONTROL, 32'h1);

      // the north row moves to a schedule of its own
      for (int t = 0; t < 4; t++) begin
        push_shadows(t, north_plan, plan);
        push_read(t, t, ADDR_SLOT_SHADOW);
      end
      wait_reads(NORTH, "north-only tables");
      change = lead_tag() + 16'd4;
      for (int t = 0; t < 4; t++) begin
        push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
        feed_later[t] = north_plan;
        feed_switch[t] = change;
      end
      // The sources of the north row can be a few cycles apart here, since
      // their rates differ while the tables still list the south row. The
      // windows take the new tables at change, and the sources ahead wait for
      // the others there; the power-up starts once every north window is
      // past that, so the rates below measure the power-up alone.
      wait_windows(NORTH, change + 16'd2, "north row on its own schedule");

      // FPGA 5 offers a configuration header all through power-up
      push_read(5, 5, ADDR_FRAMES_SENT);
      power_up_south(1'b0, released);
      wait_cycles_until_accepted(5, released, POWER_ISOLATION_LAST_EDGES.first_south, "power-up, reset released first");
      ticks(20);
      mark();
      ticks(200);
      require_rates(NORTH, NORTH, 1000, "north row while the south row powers up");

      // contexts were lost with the supply; the whole router goes back to the first schedule
      for (int t = 4; t < PORTS; t++) begin
        push_context(t, PACK0, stimulus.settings());
        push_context(t, UNPACK0, stimulus.settings());
        push_shadows(t, plan, null);
        push_read(t, t, ADDR_SLOT_SHADOW);
      end
      for (int t = 0; t < 4; t++) begin
        push_shadows(t, plan, north_plan);
        push_read(t, t, ADDR_SLOT_SHADOW);
      end
      wait_reads(ALL, "tables for the rejoin");
      change = lead_tag() + 16'd6;
      for (int t = 0; t < PORTS; t++) push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
      for (int t = 0; t < 4; t++) begin
        feed_later[t] = plan;
        feed_switch[t] = change;
        feed_left[t] = int'(16'(change + 16'd10 - feed_tag[t]));
      end
      for (int t = 4; t < PORTS; t++) push_read(t, t, ADDR_COMMIT);
      wait_reads(SOUTH, "commit for the rejoin");
      stream(8'hB0, plan, change, 10);

      // source 6 starts late, after its first places in the release order have passed
      while (model.last_tag[0] != change) tick();
      ticks(20);
      stream(8'h40, plan, change, 10);
      settle("south row rejoining", 30000);
      if (closed_total == 0) fail("no frame of the south row was closed when it went away");
      check_status(ALL, "after first power cycle");
      check_spine(0);

      // second power cycle, isolation released first, with traffic stopped
      power_down_south();
      push_read(5, 5, ADDR_CONTROL);
      ticks(30);
      power_up_south(1'b1, released);
      wait_cycles_until_accepted(5, released, POWER_RESET_LAST_EDGES.first_south, "power-up, isolation released first");
      settle("second power-up", 4000);
      check_status(ALL, "after second power cycle");
    endtask

    task run_resets();
      schedule plan = new;
      schedule next = new;
      bit [15:0] tag = 16'(stimulus.next());
      longint released;
      start_run(ALL, 4'b0101);
      plan.balanced(stimulus, 0, 1'b1);
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, 300);
      ticks(250);
      wait_south_frame();

      // south reset alone in mid-frame; the north row finishes its cycle before the reset ends
      south_reset_begin();
      for (int p = 0; p < 4; p++) feed_left[p] = 0;
      settle("north row during the south reset", 4000, NORTH);
      south_reset_end(released);

      // an access on every south port in the first cycle after the reset
      push_read(4, 4, ADDR_FRAMES_SENT);
      push_write(5, 5, ADDR_CONTROL, 32'h1);
      push_word(6, {1'b0, 111'(stimulus.word()), 16'(stimulus.next())});
      push_read(7, 7, ADDR_COMMIT);
      for (int p = 4; p < PORTS; p++) wait_cycles_until_accepted(p, released, SOUTH_RESET_EDGES.first_south, "south reset");
      push_read(5, 5, ADDR_CONTROL);
      push_read(6, 6, ADDR_DROPPED_WORDS);
      push_read(6, 6, ADDR_PACK0 + 12'd11);
      push_read(4, 4, ADDR_UNPACK0 + 12'd25);
      push_write(5, 5, ADDR_CONTROL, 32'h0);
      tag = feed_tag[0];
      configure(SOUTH, plan, null, tag);
      stream(ALL, plan, tag, 10);
      settle("south row after its reset", 30000);
      check_status(ALL, "after south reset");
      check_spine(0);

      // global reset in mid-traffic, an access on every port in the first cycle after it
      next.balanced(stimulus, 0);
      tag = 16'(stimulus.next());
      configure(ALL, next, plan, tag);
      stream(ALL, next, tag, 30);
      ticks(200 + stimulus.below(40));
      global_reset(10);
      released = cycle;
      for (int p = 0; p < PORTS; p++) begin
        if (p == 3) push_word(p, {1'b0, 111'(stimulus.word()), 16'(stimulus.next())});
        else push_read(p, p, p % 2 ? ADDR_FRAMES_RELEASED : ADDR_PACK0 + 12'(p));
      end
      for (int p = 0; p < PORTS; p++) wait_cycles_until_accepted(p, released, first_word(GLOBAL_RESET_EDGES, p), "global reset");
      quiet = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        push_read(p, p, ADDR_SLOT_ACTIVE);
        push_read(p, p, ADDR_RECEIVE_SHADOW + 12'd1);
        push_read(p, p, ADDR_DROPPED_WORDS);
        push_read(p, p, ADDR_WINDOW_STATUS);
      end
      push_read(0, 8, 12'h000);
      settle("reads after global reset", 4000);
      quiet = 1'b0;
      tag = 16'(stimulus.next());
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, 12);
      settle("traffic after global reset", 8000);
      check_status(ALL, "after global reset");
    endtask

    // a new receive table somewhere starts with another source and drops one the old table had
    function bit commit_case(schedule old_plan, schedule new_plan);
      for (int d = 0; d < PORTS; d++) begin
        if (old_plan.receive[d][0][3:1] == new_plan.receive[d][0][3:1]) continue;
        for (int i = 0; i < old_plan.receive_count(d); i++) begin
          bit listed = 1'b0;
          for (int j = 0; j < new_plan.receive_count(d); j++)
            if (new_plan.receive[d][j][3:1] == old_plan.receive[d][i][3:1]) listed = 1'b1;
          if (!listed) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task run_commit();
      schedule plans [3];
      bit [15:0] tag = 16'hFFF0 + 16'(stimulus.below(6));
      bit [15:0] change;
      start_run(ALL, 4'b1111);
      foreach (plans[k]) plans[k] = new;
      plans[0].balanced(stimulus, 0);
      for (int k = 1; k < 3; k++)
        do plans[k].balanced(stimulus, k == 2 ? -1 : 1);
        while (!commit_case(plans[k - 1], plans[k]));
      configure(ALL, plans[0], null, tag);
      stream(ALL, plans[0], tag, 60);
      ticks(160);

      // shadows first, then the commit a few cycles ahead of the streams, past the wrap of the tag
      for (int t = 0; t < PORTS; t++) begin
        push_shadows(t, plans[1], plans[0]);
        push_read(t, t, ADDR_RECEIVE_SHADOW);
      end
      wait_reads(ALL, "shadow tables under traffic");
      change = lead_tag() + 16'd4;
      for (int t = 0; t < PORTS; t++) begin
        push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
        feed_later[t] = plans[1];
        feed_switch[t] = change;
      end
      while (model.last_tag[0] != change + 16'd1) tick();

      // armed twice: only the second tag counts
      for (int t = 0; t < PORTS; t++) begin
        push_shadows(t, plans[2], plans[1]);
        push_read(t, t, ADDR_SLOT_SHADOW);
      end
      wait_reads(ALL, "last shadow tables");
      change = lead_tag() + 16'd5;
      for (int t = 0; t < PORTS; t++) begin
        push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change - 16'd1});
        push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
        feed_later[t] = plans[2];
        feed_switch[t] = change;
      end
      for (int p = 0; p < PORTS; p++) feed_left[p] = int'(16'(change + 16'd6 - feed_tag[p]));
      settle("table commits", 20000);
      quiet = 1'b1;
      for (int t = 0; t < PORTS; t++)
        for (int i = 0; i < SLOTS; i += 3) begin
          push_read(t, t, ADDR_SLOT_ACTIVE + 12'(i));
          push_read(t, t, ADDR_RECEIVE_ACTIVE + 12'(i));
        end
      settle("active tables", 10000);
      quiet = 1'b0;
      check_status(ALL, "after commits");
    endtask

    // Every source leaves out the tag before the commit tag, so each window skips its only entry
    // on the next header with no frame open, and the first frame of the commit tag has to wait
    // for the new table, which moves the entry to the other unpack context.
    task run_commit_after_skip();
      schedule plan = new;
      schedule held = new;
      bit [15:0] tag = 16'(stimulus.next());
      bit [15:0] change = tag + 16'd96;
      bit [PORTS-1:0] resumed = '0;

      // contexts written by the first part are kept through the reset
      start_run(ALL, 4'b0000);
      feed_flat = 1'b0;
      for (int s = 0; s < PORTS; s++) begin
        int d = (s + 3) % PORTS;
        plan.frame(s, 0, 2, d, 1'b1);
        plan.receive[d][0] = receive_entry(s, 0, 1'(stimulus.below(2)));
      end
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, int'(change - tag) - 1);
      while (model.last_tag[0] != tag + 16'd1) tick();

      held.copy(plan);
      for (int t = 0; t < PORTS; t++) begin
        plan.receive[t][0][9] = !plan.receive[t][0][9];
        push_shadows(t, plan, held);
        push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
        push_read(t, t, ADDR_COMMIT);
      end
      wait_reads(ALL, "receive tables for the commit after a skip");
      for (int p = 0; p < PORTS; p++)
        if (feed_left[p] == 0) fail($sformatf("port %0d ended its stream before the commit landed", p));

      // the queues still hold a cycle, so the streams go on without a gap
      while (resumed != ALL) begin
        tick();
        for (int p = 0; p < PORTS; p++)
          if (!resumed[p] && feed_left[p] == 0) begin
            feed_tag[p] = change;
            feed_left[p] = 3;
            resumed[p] = 1'b1;
          end
      end
      settle("commit after a skipped entry", 4000);
      check_skips(ALL, "after the commit after a skip");
      for (int t = 0; t < PORTS; t++)
        if (model.counters[t][MISSED_FRAMES] != 1)
          fail($sformatf("model skipped %0d entries of port %0d, expected the one of the left-out tag",
                         model.counters[t][MISSED_FRAMES], t));
    endtask

    task run_contention();
      schedule plan = new;
      schedule quiet_plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      start_run(ALL, 4'b0101);

      // words before any table is active are dropped where they stand
      for (int k = 0; k < 5; k++) push_word(3, {1'b0, 111'(stimulus.word()), 16'(stimulus.next())});
      for (int k = 0; k < 2; k++) push_word(6, {1'b0, 111'(stimulus.word()), 16'(stimulus.next())});
      settle("dropped words", 2000);

      // four sources into one port, runs of one-word frames, skewed starts
      for (int s = 0; s < 4; s++) begin
        plan.frame(s, 0, 4, 4, 1'b0);
        plan.frame(s, 6, 1, 5, 1'b0);
        plan.frame(s, 9, 1, 5, 1'b0);
        plan.frame(s, 12, 1, 6, 1'b0);
        plan.frame(s, 15, 1, 5, 1'b0);
        plan.frame(s, 18, 1, s == 3 ? 0 : s + 1, 1'b1);
      end
      for (int s = 4; s < PORTS; s++) begin
        plan.frame(s, 0, 1, 1, 1'b0);
        plan.frame(s, 3, 1, 2, 1'b0);
        plan.frame(s, 6, 1, 1, 1'b0);
        plan.frame(s, 9, 2, s - 4, 1'b1);
      end
      plan.build_receive();
      push_write(1, 1, ADDR_CONTROL, 32'h1);
      for (int k = 0; k < 3; k++) push_word(2, {1'b0, 111'(stimulus.word()), tag - 16'd1});
      configure(ALL, plan, null, tag);
      feed_skew[1] = 9;
      feed_skew[2] = 25;
      feed_skew[3] = 40;
      feed_skew[6] = 17;
      for (int p = 0; p < PORTS; p++) tx_ready_percent[p] = 70;
      stream(ALL, plan, tag, 40);
      ticks(400);

      // context writes while the tables use context 0
      push_write(0, 0, ADDR_PACK0 + 12'd4, 32'hDEAD_BEEF);
      push_write(5, 5, ADDR_UNPACK0 + 12'd0, 32'h1234_5678);
      push_write(4, 4, ADDR_UNPACK1 + 12'd2, 32'hCAFE_F00D);
      push_write(0, 0, ADDR_PACK1 + 12'd25, 32'h0BAD_F00D);
      push_read(0, 0, ADDR_PACK0 + 12'd4);
      push_read(5, 5, ADDR_UNPACK0 + 12'd0);
      push_read(4, 4, ADDR_UNPACK1 + 12'd2);
      push_read(0, 0, ADDR_PACK1 + 12'd25);
      settle("contention", 30000);
      for (int p = 0; p < PORTS; p++) tx_ready_percent[p] = 100;
      check_status(ALL, "after contention");

      // crc injection off again
      push_write(1, 1, ADDR_CONTROL, 32'h0);
      push_read(1, 1, ADDR_CONTROL);
      settle("crc injection off", 2000);
      stream(ALL, plan, feed_tag[0], 4);
      settle("after crc injection", 4000);
      check_status(ALL, "after crc injection");
    endtask

    // every window of the given ports expects this tag or a later one
    task wait_windows(bit [PORTS-1:0] ports, bit [15:0] tag, string what, int most = 20000);
      longint start = cycle;
      bit behind = 1'b1;
      while (behind) begin
        tick();
        behind = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (ports[p] && 16'(model.expected_tag[p] - tag) >= 16'h8000) behind = 1'b1;
        if (cycle - start > most) begin
          fail($sformatf("%s: tag %0d not reached%s", what, tag, pending_summary()));
          return;
        end
      end
    endtask

    // every port has sent a header of this tag or a later one
    task wait_tags(bit [15:0] tag, string what, int most = 20000);
      longint start = cycle;
      bit behind = 1'b1;
      while (behind) begin
        tick();
        behind = 1'b0;
        for (int p = 0; p < PORTS; p++) if (16'(model.last_tag[p] - tag) >= 16'h8000) behind = 1'b1;
        if (cycle - start > most) begin
          fail($sformatf("%s: tag %0d not reached%s", what, tag, pending_summary()));
          return;
        end
      end
    endtask

    // the tag that the port furthest ahead will send next
    function bit [15:0] lead_tag();
      bit [15:0] lead = feed_tag[0];
      for (int p = 1; p < PORTS; p++)
        if (16'(feed_tag[p] - lead) < 16'h8000) lead = feed_tag[p];
      return lead;
    endfunction

    task run_credits();
      schedule plans [7];
      bit [15:0] tag = 16'(stimulus.next());
      bit [15:0] change;
      start_run(ALL, 4'b0000);
      feed_flat = 1'b1;

      // every pair of ports in four tables
      foreach (plans[k]) plans[k] = new;
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < PORTS; s++) begin
          plans[k].frame(s, 0, 14, (s + k) % PORTS, 1'b0);
          plans[k].frame(s, 16, 14, (s + k + 4) % PORTS, 1'b1);
        end
        plans[k].build_receive();
      end

      // unlisted frame ahead of a listed one, and an entry that is never sent
      for (int s = 0; s < PORTS; s++) begin
        plans[4].frame(s, 0, 6, (s + 4) % PORTS, 1'b0);
        plans[4].frame(s, 8, 6, (s + 4) % PORTS, 1'b0);
        plans[4].frame(s, 16, 14, s, 1'b1);
      end
      for (int d = 0; d < PORTS; d++) begin
        plans[4].receive[d][0] = receive_entry((d + 4) % PORTS, 8, 1'b0);
        plans[4].receive[d][1] = receive_entry(d, 12, 1'b0);
        plans[4].receive[d][2] = receive_entry(d, 16, 1'b0);
      end

      // unlisted frame in another queue while the window waits
      for (int s = 0; s < PORTS; s++) begin
        plans[5].frame(s, 0, 14, (s + 4) % PORTS, 1'b0);
        plans[5].frame(s, 16, 6, s, 1'b0);
        plans[5].frame(s, 24, 6, (s + 4) % PORTS, 1'b1);
      end
      for (int d = 0; d < PORTS; d++) begin
        plans[5].receive[d][0] = receive_entry(d, 16, 1'b0);
        plans[5].receive[d][1] = receive_entry((d + 4) % PORTS, 24, 1'b0);
      end

      // south sources rejoin at every north window with tx ready, ahead of the stalls because
      // the model's allowance for a rejoin race assumes an unstalled pipe
      for (int s = 0; s < PORTS; s++) begin
        plans[6].frame(s, 0, 4, s, 1'b0);
        for (int j = 0; j < 4; j++)
          plans[6].frame(s, 6 + 6 * j, j == 3 ? 6 : 4, (s < 4 ? 4 : 0) + (s + j) % 4, j == 3);
      end
      plans[6].build_receive();
      configure(ALL, plans[6], null, tag);
      stream(ALL, plans[6], tag, 1000);
      wait_tags(tag + 16'd1, "first table");

      // streams under tx stalls
      for (int k = 0; k < 6; k++) begin
        for (int t = 0; t < PORTS; t++) push_shadows(t, plans[k], plans[k == 0 ? 6 : k - 1]);
        for (int t = 0; t < PORTS; t++) push_read(t, t, ADDR_RECEIVE_SHADOW);
        wait_reads(ALL, "shadow tables");
        change = lead_tag() + 16'd4;
        for (int t = 0; t < PORTS; t++) begin
          push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
          feed_later[t] = plans[k];
          feed_switch[t] = change;
        end
        if (k == 5) break;
        wait_tags(change + (k == 0 ? 16'd0 : 16'd2), "streams");
        if (k == 0)
          for (int p = 0; p < PORTS; p++) tx_ready_percent[p] = 70;
      end
      for (int p = 0; p < PORTS; p++) feed_left[p] = int'(16'(change + 16'd8 - feed_tag[p]));
      settle("streams under tx stalls", 20000);
      for (int p = 0; p < PORTS; p++) tx_ready_percent[p] = 100;
      check_status(ALL, "after stalls");
    endtask

    task run_contexts();
      schedule plan = new;
      schedule held = new;
      bit [15:0] tag = 16'(stimulus.next());
      start_run(ALL, 4'b0000);

      // context bits outside data slots and valid entries
      for (int t = 0; t < PORTS; t++) begin
        plan.frame(t, 0, 30, t, 1'b1);
        plan.slot[t][0][11] = 1'b1;
        plan.slot[t][31][11] = 1'b1;
        plan.receive[t][0] = receive_entry(t, 0, 1'b0);
        plan.receive[t][1] = 10'h200;
      end
      configure(ALL, plan, null, tag);
      for (int t = 0; t < PORTS; t++) begin
        push_cycle(t, plan, tag, 0, 1'b1);
        push_write(t, t, ADDR_PACK1 + 12'(t), 32'(stimulus.next()));
        push_write(t, t, ADDR_UNPACK1 + 12'(t), 32'(stimulus.next()));
        push_read(t, t, ADDR_PACK1 + 12'(t));
        push_read(t, t, ADDR_UNPACK1 + 12'(t));
      end
      settle("context bits outside data slots", 4000);

      // one data slot at a time on pack context 1
      for (int position = 1; position <= 30; position++) begin
        held.copy(plan);
        for (int t = 0; t < PORTS; t++) begin
          if (position > 1) plan.slot[t][position - 1][11] = 1'b0;
          plan.slot[t][position][11] = 1'b1;
          push_shadows(t, plan, held);
          push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, tag + 16'(position)});
        end

        for (int t = 0; t < PORTS; t++) push_read(t, t, ADDR_COMMIT);
        wait_reads(ALL, "slot table with one data slot on pack context 1");
        for (int t = 0; t < PORTS; t++) begin
          push_cycle(t, plan, tag + 16'(position), 0, 1'b1);
          push_write(t, t, ADDR_PACK1 + 12'(position % CONTEXT_WORDS), 32'(stimulus.next()));
        end
      end

      // a valid receive entry after the end of the list still holds its unpack context; the
      // windows already expect the next tag, so the table commits one cycle later
      held.copy(plan);
      for (int t = 0; t < PORTS; t++) begin
        plan.receive[t][5] = receive_entry((t + 1) % PORTS, 7, 1'b1);
        push_shadows(t, plan, held);
        push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, tag + 16'd32});
        push_read(t, t, ADDR_COMMIT);
      end
      wait_reads(ALL, "receive table with an entry after its end");
      for (int t = 0; t < PORTS; t++) begin
        push_cycle(t, plan, tag + 16'd31, 0, 1'b1);
        push_cycle(t, plan, tag + 16'd32, 0, 1'b1);
        push_write(t, t, ADDR_UNPACK1 + 12'(t), 32'(stimulus.next()));
        push_read(t, t, ADDR_UNPACK1 + 12'(t));
        push_read(t, t, ADDR_RECEIVE_ACTIVE + 12'd5);
      end
      settle("pack context in use", 20000);
      check_status(ALL, "after context writes");
    endtask

    // one-word frames after a first frame of one to three words, so that the three tables
    // together put a header at every slot from 3 to 29
    function void header_slots(schedule plan, int first_length, int turn);
      plan.clear();
      for (int s = 0; s < PORTS; s++) begin
        int start = 0;
        int length = first_length;
        int index = 0;
        bit last = 1'b0;
        while (!last) begin
          if (start + length + 5 > SLOTS) begin
            length = SLOTS - start - 2;
            last = 1'b1;
          end
          plan.frame(s, start, length, (s + index + turn) % PORTS, last);
          start += length + 2;
          length = 1;
          index++;
        end
      end
      plan.build_receive();
    endfunction

    task run_slots();
      schedule plans [3];
      bit [15:0] tag = 16'(stimulus.next());
      bit [15:0] change = tag;
      start_run(ALL, 4'b0101);
      foreach (plans[k]) begin
        plans[k] = new;
        header_slots(plans[k], k + 1, 3 * k);
      end
      configure(ALL, plans[0], null, tag);
      stream(ALL, plans[0], tag, 1000);

      // each table at full rate, the next one committed under traffic
      for (int k = 0; k < 3; k++) begin
        wait_tags(change + 16'd2, "header table", 2000);
        mark();
        ticks(200);
        require_rates(ALL, ALL, 1000, $sformatf("header table %0d", k));

        // a stopped router would only run into the watchdog
        if (errors != 0) return;
        if (k == 2) break;
        for (int t = 0; t < PORTS; t++) push_shadows(t, plans[k + 1], plans[k]);
        for (int t = 0; t < PORTS; t++) push_read(t, t, ADDR_RECEIVE_SHADOW);
        wait_reads(ALL, "shadow header tables");
        change = lead_tag() + 16'd4;
        for (int t = 0; t < PORTS; t++) begin
          push_write(t, t, ADDR_COMMIT, {15'd0, 1'b1, change});
          feed_later[t] = plans[k + 1];
          feed_switch[t] = change;
        end
      end
      for (int p = 0; p < PORTS; p++) feed_left[p] = 0;
      settle("header slots", 8000);
      check_status(ALL, "after header slots");
    endtask

    // two sources into each of ports 4 and 7 at more than the port's rate, so that the port moves a
    // word in every cycle only if the crossbar always sends the frame that its window releases next
    task run_overload();
      schedule plan = new;
      longint tx_before [PORTS];
      // The tags pass 0x13FF while the rates are measured. Neighbouring tags differ in the upper
      // half of the 21-bit key only where the lower one ends in five ones, and there the order of
      // two frames rests on the carry through that half.
      bit [15:0] tag = 16'h13FA;
      start_run(ALL, 4'b0000);
      feed_flat = 1'b1;
      plan.frame(1, 0, 14, 4, 1'b0);
      plan.frame(1, 16, 14, 4, 1'b1);
      plan.frame(5, 0, 12, 6, 1'b0);
      plan.frame(5, 14, 16, 4, 1'b1);
      plan.frame(6, 0, 30, 7, 1'b1);
      plan.frame(3, 0, 20, 2, 1'b0);
      plan.frame(3, 22, 8, 7, 1'b1);
      plan.build_receive();
      configure(ALL, plan, null, tag);
      tx_before = tx_count;
      stream(8'b0110_1010, plan, tag, 16);

      // reads of port 2 at a spacing that walks across the frames of source 3 to that port
      for (int k = 0; k < 6; k++) push_read(2, 6, ADDR_SLOT_SHADOW + 12'(k), 50);

      // Measured from the first frame word on both ports: once a window holds words of both its
      // sources, a grant out of key order hides behind them.
      while (tx_count[4] == tx_before[4] || tx_count[7] == tx_before[7]) tick();
      mark();
      ticks(500);
      require_rates(8'h00, 8'b1001_0000, 1000, "two sources into one port");
      settle("two sources into one port", 4000);

      // a lost response holds every later read
      if (errors != 0) return;
      check_status(ALL, "after two sources into one port");
      overload_pairs();
    endtask

    // The lower source sends one-word frames at every third slot and the higher one a slot
    // behind it, so that their frames alternate in key order and the headers of each source
    // take every place in its crossbar input FIFO in turn.
    function void alternating_pair(schedule plan, int lower, int higher, int destination);
      for (int start = 0; start < 27; start += 3) plan.frame(lower, start, 1, destination, 1'b0);
      plan.frame(lower, 27, 3, destination, 1'b1);
      plan.frame(higher, 0, 2, destination, 1'b0);
      for (int start = 4; start < 28; start += 3) plan.frame(higher, start, 1, destination, 1'b0);
      plan.frame(higher, 28, 2, destination, 1'b1);
    endfunction

    // seven tables in which every pair of sources meets once at a south port, each from a reset,
    // since words that a window already holds would hide a later grant out of key order
    task overload_pairs();
      schedule plan = new;
      longint tx_before [PORTS];
      for (int round = 0; round < PORTS - 1; round++) begin
        // tags from xx1B hold several low bits at 1 while the rates are measured, where a key
        // bit lost to 0 would reorder frames
        bit [15:0] tag = {8'(stimulus.next()), 8'h1B};
        int pairs [4][2];
        bit started = 1'b0;

        // round robin with source 7 fixed
        pairs[0] = '{round, PORTS - 1};
        for (int i = 1; i < 4; i++) pairs[i] = '{(round + i) % (PORTS - 1), (round + PORTS - 1 - i) % (PORTS - 1)};
        plan.clear();
        for (int k = 0; k < 4; k++) begin
          int lower = pairs[k][0] < pairs[k][1] ? pairs[k][0] : pairs[k][1];
          int higher = pairs[k][0] < pairs[k][1] ? pairs[k][1] : pairs[k][0];
          alternating_pair(plan, lower, higher, 4 + k);
        end
        plan.build_receive();
        global_reset(4);
        configure(ALL, plan, null, tag);
        tx_before = tx_count;
        stream(ALL, plan, tag, 8);

        while (!started) begin
          tick();
          started = 1'b1;
          for (int p = 4; p < PORTS; p++) if (tx_count[p] == tx_before[p]) started = 1'b0;
        end
        mark();
        ticks(300);
        require_rates(8'h00, SOUTH, 1000, $sformatf("alternating pairs, table %0d", round));
        settle($sformatf("alternating pairs, table %0d", round), 4000);
        if (errors != 0) return;
      end
      check_status(ALL, "after alternating pairs");
    endtask

    // frames of one source back to back from slot 0, as destination and length pairs
    function void frame_chain(schedule plan, int source, int pairs [$]);
      int start = 0;
      for (int k = 0; k < pairs.size(); k += 2) begin
        plan.frame(source, start, pairs[k + 1], pairs[k], k + 2 == pairs.size());
        start += pairs[k + 1] + 2;
      end
    endfunction

    // stale and missed counts against the model, read with the router quiet
    task check_skips(bit [PORTS-1:0] tiles, string when);
      fold_observations();
      quiet = 1'b1;
      for (int t = 0; t < PORTS; t++)
        if (tiles[t]) begin
          push_read(t, t, ADDR_STALE_FRAMES);
          push_read(t, t, ADDR_MISSED_FRAMES);
        end
      settle({"skip counts ", when}, 4000, tiles);
      quiet = 1'b0;
    endtask

    // The global reset ends while the south row is switched off, so the north windows leave
    // reset with every south source absent. The south row is powered after it.
    task power_on_cold();
      longint released;
      for (int p = 0; p < PORTS; p++) begin
        tx_ready_percent[p] = 100;
        feed_gap[p] = 0;
      end
      feed_flat = 1'b1;
      pwr_south_iso = 1'b1;
      pwr_south_rst_n = 1'b0;
      global_reset(6);
      for (int p = 4; p < PORTS; p++) begin
        idle_to[p] = NEVER;
        hold_exempt[p] = NEVER;
        model.absent[p] = 1'b1;
      end
      model.enter_reset(SOUTH);
      ticks(20);
      power_up_south(1'b0, released);
      ticks(10);
    endtask

    // north port 0 to north port 1 and south port 4 to port 5, then port 4 starts a flow to port 1
    task bringup_new_flow();
      schedule first = new;
      schedule second = new;
      bit [15:0] tag = 16'(stimulus.next());
      bit [15:0] change = tag + 16'd9;
      power_on_cold();
      first.frame(0, 0, 30, 1, 1'b1);
      first.frame(4, 0, 30, 5, 1'b1);
      first.build_receive();
      second.frame(0, 0, 30, 2, 1'b1);
      second.frame(4, 0, 18, 5, 1'b0);
      second.frame(4, 20, 10, 1, 1'b1);
      second.build_receive();
      configure(ALL, first, null, tag);
      stream(8'h11, first, tag, 8);
      settle("first flows", 4000);

      // the streams hold before the tag ahead of the commit tag
      configure(ALL, second, first, change);
      stream(8'h11, first, change - 16'd1, 16);
      for (int p = 0; p < PORTS; p += 4) begin
        feed_later[p] = second;
        feed_switch[p] = change;
      end
      settle("new flow after a commit", 8000);
      check_skips(8'h26, "after a new flow");
    endtask

    // Port 1 lists a north frame at slot 0 and a south frame at slot 20 from the first tag. The
    // south row is then reset alone in the middle of that south frame, which clears its tables,
    // and port 0 goes on sending to ports 1 and 2.
    task bringup_listed();
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      longint start;
      longint released;
      power_on_cold();
      plan.frame(0, 0, 4, 1, 1'b0);
      plan.frame(0, 6, 24, 2, 1'b1);
      plan.frame(4, 0, 18, 5, 1'b0);
      plan.frame(4, 20, 10, 1, 1'b1);
      plan.build_receive();
      configure(ALL, plan, null, tag);
      stream(8'h11, plan, tag, 40);
      ticks(200);
      start = cycle;
      while (!(in_frame[1] && !broken[1] && current[1] != null && current[1].source == 4 && word_index[1] == 2)) begin
        tick();
        if (cycle - start > 400) begin
          fail("no frame of source 4 reached port 1");
          break;
        end
      end

      south_reset_begin();
      ticks(10);
      south_reset_end(released);
      ticks(60);
      mark();
      ticks(200);
      $display("note: after a south reset: rx port 0 %0d, tx port 1 %0d, tx port 2 %0d words per 1000 cycles",
               rx_rate(0), tx_rate(1), tx_rate(2));
      if (rx_rate(0) == 0 || tx_rate(1) == 0 || tx_rate(2) == 0) fail("north ports stopped after a south reset");
      feed_left[0] = 0;
      settle("north streams after a south reset", 4000, NORTH);
      check_skips(8'h06, "after a south reset");
    endtask

    // every port sends, and windows 2 and 5 list south sources that reach them late
    task bringup_schedule();
      schedule plan = new;
      bit [15:0] tag = 16'd37;
      power_on_cold();
      frame_chain(plan, 0, '{7, 9, 4, 3, 0, 11});
      frame_chain(plan, 1, '{3, 3, 4, 5, 7, 4, 1, 8, 7, 1});
      frame_chain(plan, 2, '{4, 6, 5, 3, 5, 1, 2, 4});
      frame_chain(plan, 3, '{6, 9, 7, 18});
      frame_chain(plan, 4, '{2, 3, 5, 18, 2, 4});
      frame_chain(plan, 5, '{3, 4, 7, 10});
      frame_chain(plan, 6, '{3, 3, 6, 25});
      frame_chain(plan, 7, '{2, 2, 4, 3, 4, 20});
      plan.build_receive();
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, 12);
      ticks(150);
      mark();
      ticks(300);
      for (int p = 0; p < PORTS; p++) begin
        $display("note: bring-up schedule port %0d: rx %0d tx %0d words per 1000 cycles", p, rx_rate(p), tx_rate(p));
        if (rx_rate(p) == 0 || tx_rate(p) == 0) fail($sformatf("port %0d stopped under the bring-up schedule", p));
      end
      settle("bring-up schedule", 4000);
      check_skips(ALL, "after the bring-up schedule");
    endtask

    // one south port streams to one north port from bring-up, starting after a delay of its own
    task bringup_latency(int delay);
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      power_on_cold();
      plan.frame(5, 0, 30, 2, 1'b1);
      plan.build_receive();
      configure(ALL, plan, null, tag);
      track_latency = 1'b1;
      latency_max = 0;
      latency_min = NEVER;
      feed_skew[5] = delay;
      stream(8'h20, plan, tag, 4);
      settle("single stream from bring-up", 4000);
      track_latency = 1'b0;
      $display("note: latency of a single stream from bring-up %0d to %0d cycles", latency_min, latency_max);
      if (latency_max != LATENCY_CYCLES || latency_min != LATENCY_CYCLES)
        fail($sformatf("latency of a single stream from bring-up ranged from %0d to %0d cycles, the specification gives %0d",
                       latency_min, latency_max, LATENCY_CYCLES));
      check_skips(8'h04, "after the single stream");
    endtask

    task run_bringup();
      bringup_new_flow();
      bringup_listed();
      bringup_schedule();
      // the first word can reach a window in either of two phases of its walk
      for (int delay = 0; delay < 2; delay++) bringup_latency(delay);
    endtask

    // the latest tag that any of the given ports has sent
    function bit [15:0] latest_tag(bit [PORTS-1:0] ports);
      bit [15:0] latest = '0;
      bit found = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && model.sent_header[p] && (!found || key_order(latest, 0, model.last_tag[p], 0) < 0)) begin
          latest = model.last_tag[p];
          found = 1'b1;
        end
      return latest;
    endfunction

    // The tag at which a window whose sources all left stops: the pass of the last frame that it
    // released, or the pass after it when that frame belongs to the last entry.
    function bit [15:0] tag_left(schedule plan, int w);
      bit [9:0] final_entry = plan.receive[w][plan.receive_count(w) - 1];
      if (current[w].slot == final_entry[8:4] && current[w].source == final_entry[3:1]) return current[w].tag + 16'd1;
      return current[w].tag;
    endfunction

    // The given windows list only south sources. After 300 cycles at full rate the south row is
    // reset alone for four edges and loses its tables, while the north tables stay. Every FPGA then
    // holds before tag restart - 1, two after the latest tag sent, the south tiles get their tables
    // back with a commit at restart, and the south FPGAs start again at slot 0 of restart, source
    // late_source late_cycles after the others. The windows in first_stale discard the first frame
    // of that source, whose entry they skip before it is heard. A window in loaded takes more words
    // a tag than its sources can send at full rate, so it is checked at full rate on tx instead of
    // its sources on rx. The south FPGAs send rejoin_tags tags from restart.
    task gone_table_case(schedule plan, bit [PORTS-1:0] windows, int late_source, int late_cycles,
                         bit [PORTS-1:0] first_stale, string what, bit [PORTS-1:0] loaded = '0,
                         int rejoin_tags = 8);
      bit [15:0] tag = 16'(stimulus.next());
      bit [15:0] restart;
      bit [PORTS-1:0] senders = '0;
      bit [PORTS-1:0] paced = '0;
      bit [PORTS-1:0] tiles = '0;
      int sent_earlier [PORTS];
      int seen_earlier [PORTS];
      longint released;
      power_on_cold();
      for (int p = 0; p < PORTS; p++) begin
        senders[p] = plan.slot[p][0][1:0] == KIND_HEADER;
        tiles[p] = senders[p] || plan.receive[p][0][0];
        if (loaded[p])
          for (int i = 0; i < plan.receive_count(p); i++) paced[plan.receive[p][i][3:1]] = 1'b1;
      end
      configure(tiles, plan, null, tag);
      seen_earlier = frames_seen;
      stream(senders, plan, tag, 1000);
      ticks(100);
      mark();
      ticks(200 + stimulus.below(32));
      require_rates(senders & ~paced, loaded, 1000, {what, ", before the south reset"});
      south_pulse(4, released);
      ticks(40);
      mark();
      ticks(60 + stimulus.below(101));
      require_rates(senders & NORTH, 8'h00, 1000, {what, ", north row after the south reset"});

      // every FPGA holds, and the frames that the reset cut short are settled
      for (int p = 0; p < PORTS; p++) feed_left[p] = 0;
      settle({what, ", held"}, 2000);
      restart = latest_tag(senders) + 16'd2;
      check_skips(windows, {what, ", held"});

      // window status before the commit is armed
      quiet = 1'b1;
      for (int w = 0; w < PORTS; w++) if (windows[w]) push_read(w, w, ADDR_WINDOW_STATUS);
      wait_reads(windows, {what, ", window status"});
      quiet = 1'b0;
      for (int w = 0; w < PORTS; w++)
        if (windows[w] && frames_seen[w] == seen_earlier[w]) begin
          fail($sformatf("%s: window %0d released no frame before the south reset", what, w));
        end else if (windows[w]) begin
          bit [31:0] status = response_log[w][response_log[w].size() - 1][31:0];
          bit [15:0] left = tag_left(plan, w);
          $display("note: %s: window %0d held at tag %0d, synchronized %0d, restart at tag %0d", what, w,
                   status[15:0], status[16], restart);
          if (status[16] || status[15:0] != left || key_order(status[15:0], 0, restart, 0) >= 0)
            fail($sformatf("%s: window %0d expects tag %0d with synchronized %0d before the commit at tag %0d, expected tag %0d and not synchronized",
                           what, w, status[15:0], status[16], restart, left));
        end

      // the south tiles get their tables back
      for (int t = 4; t < PORTS; t++)
        if (senders[t]) begin
          push_tables(t, plan, null, restart);
          push_read(t, t, ADDR_COMMIT);
        end
      wait_reads(senders & SOUTH, {what, ", south tables"});

      // every source starts again, the north ones at the tag before restart
      for (int w = 0; w < PORTS; w++) begin
        sent_earlier[w] = 0;
        for (int s = 4; s < PORTS; s++) sent_earlier[w] += model.sent_to[s][w];
        seen_earlier[w] = frames_seen[w];
      end
      if (late_source >= 0) feed_skew[late_source] = late_cycles;
      stream(senders & NORTH, plan, restart - 16'd1, 9);
      stream(senders & SOUTH, plan, restart, rejoin_tags);
      settle({what, ", after the rejoin"}, 3000);
      for (int w = 0; w < PORTS; w++)
        if (windows[w]) begin
          int sent = -sent_earlier[w];
          int wanted;
          for (int s = 4; s < PORTS; s++) sent += model.sent_to[s][w];
          wanted = first_stale[w] ? sent - 1 : sent;
          if (frames_seen[w] - seen_earlier[w] != wanted)
            fail($sformatf("%s: window %0d released %0d of the %0d frames that the south sources sent it from tag %0d, expected %0d",
                           what, w, frames_seen[w] - seen_earlier[w], sent, restart, wanted));
        end
      check_status(windows, {"after ", what});
    endtask

    task run_gone_tables();
      schedule plan = new;
      feed_flat = 1'b1;

      // port 1 lists source 6 alone, and port 3 its other frame
      plan.frame(6, 0, 14, 1, 1'b0);
      plan.frame(6, 16, 14, 3, 1'b1);
      plan.frame(2, 0, 14, 0, 1'b0);
      plan.frame(2, 16, 14, 2, 1'b1);
      plan.build_receive();
      gone_table_case(plan, 8'h0A, -1, 0, 8'h00, "one entry of one south source");

      // Port 1 lists two entries of source 6 and port 0 one of source 5. Port 3 lists a frame of
      // each, and source 6, whose entry comes first there, starts 16 cycles late.
      plan.clear();
      plan.frame(6, 0, 8, 1, 1'b0);
      plan.frame(6, 10, 4, 3, 1'b0);
      plan.frame(6, 16, 14, 1, 1'b1);
      plan.frame(5, 0, 14, 0, 1'b0);
      plan.frame(5, 16, 14, 3, 1'b1);
      plan.frame(2, 0, 30, 2, 1'b1);
      plan.build_receive();
      gone_table_case(plan, 8'h0B, 6, 16, 8'h08, "two entries of a south source, two south sources");

      // Port 1 lists eight one-word frames of each south source, so its table is valid up to
      // entry 31. It takes 96 words a tag, four times what each source sends in its 24 slots.
      plan.clear();
      for (int s = 4; s < PORTS; s++)
        for (int k = 0; k < 8; k++) plan.frame(s, 3 * k, 1, 1, k == 7);
      plan.frame(2, 0, 4, 2, 1'b1);
      plan.build_receive();
      gone_table_case(plan, 8'h02, -1, 0, 8'h00, "32 entries of four south sources", 8'h02, 3);
    endtask

    // Source 1 leaves out one tag, and port 2 waits at its entry with the queue empty. The next
    // frame of source 1 for port 2 sits behind one for port 3, and port 3 waits for a frame of
    // source 0 that is held behind the one that port 2 keeps in its full queue.
    task ahead_case(int r, int s, int d, int e, int f, bit [15:0] tag);
      schedule plan = new;
      bit [15:0] left_out;
      bit [PORTS-1:0] sources = (PORTS'(1) << r) | (PORTS'(1) << s);
      bit [PORTS-1:0] targets = (PORTS'(1) << d) | (PORTS'(1) << e) | (PORTS'(1) << f);
      start_run(ALL, 4'b0000);
      feed_flat = 1'b1;
      plan.frame(r, 0, 4, d, 1'b0);
      plan.frame(r, 6, 24, e, 1'b1);
      plan.frame(s, 0, 5, f, 1'b0);
      plan.frame(s, 7, 20, e, 1'b0);
      plan.frame(s, 29, 1, d, 1'b1);
      plan.build_receive();
      configure(ALL, plan, null, tag);
      left_out = tag + 16'd8;
      stream(PORTS'(1) << r, plan, tag, 30);
      stream(PORTS'(1) << s, plan, tag, 8);
      mark();
      while (feed_left[s] != 0) tick();

      // the queue still holds a cycle, so the stream goes on without a gap
      feed_tag[s] = left_out + 16'd1;
      feed_left[s] = 21;
      while (model.last_tag[s] != left_out + 16'd1) tick();
      $display("note: source %0d left out tag %0d at cycle %0d, %0d cycles into the streams", s, left_out, cycle, cycle - mark_cycle);
      ticks(100);
      mark();
      ticks(300);
      for (int p = 0; p < PORTS; p++)
        if ((sources | targets) & (PORTS'(1) << p))
          $display("note: after the left-out tag port %0d: rx %0d tx %0d words per 1000 cycles", p, rx_rate(p), tx_rate(p));
      for (int p = 0; p < PORTS; p++) begin
        if (sources[p] && rx_rate(p) == 0) fail($sformatf("rx port %0d took no word after the left-out tag", p));
        if (targets[p] && tx_rate(p) == 0) fail($sformatf("tx port %0d moved no word after the left-out tag", p));
      end
      settle("streams after the left-out tag", 3000);
      check_status(targets, "after the left-out tag");
      if (model.counters[d][MISSED_FRAMES] != 1)
        fail($sformatf("model skipped %0d entries of port %0d, expected the one of the left-out tag",
                       model.counters[d][MISSED_FRAMES], d));
    endtask

    // The second case waits at port 1 for south sources, with a tag after the left-out one whose
    // low bits are all 1, so that every bit of a kept progress tag counts.
    task run_ahead();
      bit [15:0] tag = 16'(stimulus.next());
      ahead_case(0, 1, 2, 3, 4, tag);
      tag = 16'(stimulus.next());
      ahead_case(4, 5, 1, 6, 7, {tag[15:4], 4'h6});
    endtask

    // resets of one to three edges

    function int first_word(reset_edges_t edges, int p);
      return p < 4 ? edges.first_north : edges.first_south;
    endfunction

    function int hold_last(reset_edges_t edges, int p);
      return p < 4 ? edges.hold_last_north : edges.hold_last_south;
    endfunction

    // rst_n sampled low at the given number of edges, which also clears a word taken at edge a
    task reset_pulse(int edges, output longint released);
      longint first = cycle + 1;
      for (int p = 0; p < PORTS; p++) begin
        idle_from[p] = first + GLOBAL_RESET_EDGES.hold_first;
        idle_to[p] = first + edges - 1 + hold_last(GLOBAL_RESET_EDGES, p);
        hold_exempt[p] = NEVER;
      end
      rst_n = 1'b0;
      tick();
      stop_feeding(ALL);
      ticks(edges - 1);
      rst_n = 1'b1;
      released = cycle;
      model.enter_reset(ALL);
      model.reset_spine();
      for (int p = 0; p < PORTS; p++) begin
        model.absent[p] = 1'b0;
        broken[p] = 1'b0;
        skipped[p] = 0;
        skipped_errors[p] = 0;
        skipped_stale[p] = 0;
        hedges_seen[p] = 0;
        hedge_errors[p] = 0;
        passes_ahead[p] = 0;
        seen_closed[p] = 0;
        hold_exempt[p] = cycle + 3;
        for (int d = 0; d < PORTS; d++) edge_slack[p][d] = 0;
      end
      abandon(ALL);
      model.leave_reset(ALL);
      model.unjoin(SOUTH, NORTH);
    endtask

    // pwr_south_rst_n sampled low at the given number of edges, with the router idle
    task south_pulse(int edges, output longint released);
      longint first = cycle + 1;
      for (int p = 4; p < PORTS; p++) begin
        idle_from[p] = first + SOUTH_RESET_EDGES.hold_first;
        idle_to[p] = first + edges - 1 + SOUTH_RESET_EDGES.hold_last_south;
        hold_exempt[p] = NEVER;
      end
      pwr_south_rst_n = 1'b0;
      absence_edge = cycle;
      stop_feeding(SOUTH);
      ticks(edges);
      pwr_south_rst_n = 1'b1;
      released = cycle;
      absence_begins(SOUTH);
      model.enter_reset(SOUTH);
      abandon(SOUTH);
      model.leave_reset(SOUTH);
      model.end_absence(SOUTH);
      for (int p = 4; p < PORTS; p++) hold_exempt[p] = cycle + 4;
    endtask

    // tx held across a reset in mid-traffic moves again once the reset has cleared the tx registers
    function void release_tx(longint released);
      if (cycle >= released + 3)
        for (int p = 0; p < PORTS; p++) tx_ready_low[p] = 1'b0;
    endfunction

    // every port takes its first word by the edge of the reset table
    task first_words(bit [PORTS-1:0] ports, longint released, reset_edges_t edges, string what);
      longint count [PORTS];
      longint taken [PORTS];
      bit waiting = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        count[p] = rx_count[p];
        taken[p] = -1;
      end
      while (waiting && cycle <= released + 12) begin
        tick();
        release_tx(released);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p] && taken[p] < 0 && rx_count[p] != count[p]) taken[p] = rx_last[p];
          if (ports[p] && taken[p] < 0) waiting = 1'b1;
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && (taken[p] < 0 || taken[p] > released + first_word(edges, p)))
          fail($sformatf("%s: port %0d took its first word at edge b + %0d, expected by b + %0d", what, p,
                         taken[p] < 0 ? -1 : taken[p] - released, first_word(edges, p)));
    endtask

    // A read on every port from the first cycle after the reset, then tables and one frame per port
    // to itself, which is released only if the port's framing survived the read.
    task pulse_access(bit [PORTS-1:0] ports, longint released, reset_edges_t edges, string what);
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      longint start = cycle;
      bit waiting = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) push_read(p, p % 4, ADDR_SLOT_SHADOW + 12'(p));
      first_words(ports, released, edges, what);
      while (waiting) begin
        tick();
        release_tx(released);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (ports[p] && response_log[p].size() < reads_sent[p]) waiting = 1'b1;
        if (waiting && cycle - start > 300) begin
          for (int p = 0; p < PORTS; p++)
            if (ports[p] && response_log[p].size() < reads_sent[p])
              fail($sformatf("%s: read of port %0d not answered in 300 cycles", what, p));
          return;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        plan.frame(p, 0, 4, p, 1'b1);
        plan.receive[p][0] = receive_entry(p, 0, 1'b0);
      end
      configure(ports, plan, null, tag);
      stream(ports, plan, tag, 2);
      settle({what, ", frames after the read"}, 2000, ports);
    endtask

    // every port sends one 6-word frame to each port of its own row
    function void row_square(schedule plan);
      plan.clear();
      for (int s = 0; s < PORTS; s++)
        for (int j = 0; j < 4; j++) plan.frame(s, 8 * j, 6, (s & 4) + (s + j) % 4, j == 3);
      plan.build_receive();
    endfunction

    task run_pulses();
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      longint released;
      start_run(ALL, 4'b0000);
      feed_flat = 1'b1;

      // mid-traffic, with tx held so that no frame word moves across the reset
      row_square(plan);
      configure(ALL, plan, null, tag);
      stream(ALL, plan, tag, 20);
      ticks(150);
      for (int p = 0; p < PORTS; p++) tx_ready_low[p] = 1'b1;
      tick();
      reset_pulse(1, released);
      pulse_access(ALL, released, GLOBAL_RESET_EDGES, "rst_n low at 1 edge in mid-traffic");
      if (errors != 0) return;

      // idle router
      for (int edges = 1; edges <= 2; edges++) begin
        reset_pulse(edges, released);
        pulse_access(ALL, released, GLOBAL_RESET_EDGES, $sformatf("rst_n low at %0d edges", edges));
        if (errors != 0) return;
      end
      for (int edges = 1; edges <= 3; edges++) begin
        south_pulse(edges, released);
        pulse_access(SOUTH, released, SOUTH_RESET_EDGES, $sformatf("pwr_south_rst_n low at %0d edges", edges));
        if (errors != 0) return;
      end

      check_status(ALL, "after pulses");
    endtask

    // Sources 7 and 2 each send port 1 a 14-word frame at slot 0 and another port one at slot 16, all
    // of them listed. pwr_south_rst_n is sampled low at one edge, phase cycles after source 7 sent
    // its header at slot 0, and the north row must keep running while port 1 skips source 7.
    task south_edge_case(int phase);
      schedule plan = new;
      // A flat data word read as a header holds tag 0 or 0xFFFF, both before this tag, so a word of
      // source 7 that slipped past the reset would hold its window in a stale discard.
      bit [15:0] tag = 16'h0100 + 16'(stimulus.below(16'h6000));
      string what = $sformatf("one-edge south reset %0d cycles into the cycle of source 7", phase);
      longint released;
      int earlier_errors;
      global_reset(4);
      plan.frame(7, 0, 14, 1, 1'b0);
      plan.frame(7, 16, 14, 0, 1'b1);
      plan.frame(2, 0, 14, 1, 1'b0);
      plan.frame(2, 16, 14, 3, 1'b1);
      plan.build_receive();
      configure(8'h8F, plan, null, tag);
      stream(8'h84, plan, tag, 1000);
      ticks(32);
      mark();

      // the phase counts from the header at slot 0
      while (model.last_slot[7] == 0) tick();
      while (model.last_slot[7] != 0) tick();
      ticks(phase);
      require_rates(8'h84, 8'h02, 1000, {what, ", before it"});
      south_pulse(1, released);

      // port 2 sends 16 words to each of ports 1 and 3 in every 32 cycles, and its feed ends after
      // the measurement
      ticks(32);
      mark();
      feed_left[2] = 3;
      ticks(96);
      earlier_errors = errors;
      require_rates(8'h04, 8'h00, 1000, what);
      require_rates(8'h00, 8'h0A, 500, what);

      // a stopped router answers no read, and the next case starts from a global reset
      if (errors != earlier_errors) return;
      settle(what, 2000);
      check_skips(8'h02, {"after the ", what});
    endtask

    // eight phases four cycles apart, from a first one drawn for the seed
    task run_south_edges();
      int first = stimulus.below(4);
      feed_flat = 1'b1;
      for (int k = 0; k < 8; k++) south_edge_case(first + 4 * k);
    endtask

    // configuration traffic of other ports

    // cycles from a read's crc word at rx to its response at tx, or -1 after most cycles
    task timed_read(int p, int most, output longint waited);
      int logged = response_log[p].size();
      int pending = model.responses[p].size();
      longint start = cycle;
      longint accepted = -1;
      waited = -1;
      push_read(p, p, ADDR_SLOT_SHADOW);
      while (cycle - start < most) begin
        tick();
        if (accepted < 0 && model.responses[p].size() > pending) accepted = cycle;
        if (response_log[p].size() > logged) begin
          waited = cycle - accepted;
          return;
        end
      end
    endtask

    // Port lower writes 400 registers back to back while port higher streams 6-word frames to
    // destination and sends one read.
    task fairness_case(int lower, int higher, int destination, int bound);
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      longint waited;
      int frames;
      int least = (1000 - bound) / 8;
      plan.frame(higher, 0, 6, destination, 1'b1);
      plan.build_receive();
      configure(8'(1 << higher) | 8'(1 << destination), plan, null, tag);
      stream(8'(1 << higher), plan, tag, 1000);
      ticks(60);
      for (int k = 0; k < 400; k++)
        push_write(lower, lower, ADDR_SLOT_SHADOW + 12'(k % SLOTS), 32'(stimulus.next()));
      ticks(100);

      // the read goes between two emulation cycles of the stream
      mark();
      timed_read(higher, 1000, waited);
      if (cycle - mark_cycle < 1000) ticks(int'(1000 - (cycle - mark_cycle)));
      frames = int'((tx_count[destination] - mark_tx[destination]) / 8);
      $display("note: port %0d writes, port %0d read answered after %0d cycles, %0d frames to port %0d in 1000 cycles",
               lower, higher, waited, frames, destination);
      if (waited < 0 || waited > bound)
        fail($sformatf("port %0d read beside the writes of port %0d: answered after %0d cycles, bound %0d",
                       higher, lower, waited, bound));
      if (frames < least)
        fail($sformatf("port %0d frames beside the writes of port %0d: %0d in 1000 cycles, expected at least %0d",
                       higher, lower, frames, least));
      feed_left[higher] = 0;
      push_read(lower, lower, ADDR_SLOT_SHADOW + 12'(399 % SLOTS));
      settle("writes beside frames", 4000);
    endtask

    // every other port sends reads back to back while port higher sends one
    task read_flood(int higher, int bound);
      longint waited;
      for (int p = 0; p < PORTS; p++)
        if (p != higher)
          for (int k = 0; k < 6; k++) push_read(p, p, ADDR_SLOT_SHADOW + 12'(k));
      ticks(20);
      timed_read(higher, 1000, waited);
      $display("note: port %0d read among reads of every other port answered after %0d cycles", higher, waited);
      if (waited < 0 || waited > bound)
        fail($sformatf("port %0d read among reads of every other port: answered after %0d cycles, bound %0d",
                       higher, waited, bound));
      settle("read flood", 2000);
    endtask

    // The bound takes the read alone and, for each of the seven other inputs, one read with its
    // response, each as long as the decoder takes for a read of its own port.
    task run_fairness();
      longint alone;
      longint turn;
      int logged;
      int bound;
      start_run(ALL, 4'b0000);
      feed_flat = 1'b1;
      timed_read(2, 400, alone);
      logged = response_log[2].size();
      push_read(2, 2, ADDR_SLOT_SHADOW);
      push_read(2, 2, ADDR_SLOT_SHADOW);
      while (response_log[2].size() == logged) tick();
      turn = cycle;
      while (response_log[2].size() == logged + 1) tick();
      turn = cycle - turn;
      bound = int'(alone + (PORTS - 1) * turn);
      $display("note: read alone %0d cycles, next read %0d cycles later, bound %0d", alone, turn, bound);

      fairness_case(0, 3, 2, bound);
      if (errors != 0) return;
      fairness_case(1, 6, 7, bound);
      if (errors != 0) return;
      read_flood(7, bound);
      check_status(8'hCC, "after fairness");
    endtask

    // context writes across a commit

    // One write to the unpack context that the receive table of port is leaving, landing at
    // offset cycles from the header of the last frame released under it.
    task late_write_step(schedule plan, int source, int port, int writer, int offset);
      schedule held = new;
      bit select = plan.receive[port][0][9];
      int which = UNPACK0 + select;
      int index = stimulus.below(CONTEXT_WORDS);
      bit [31:0] previous = model.contexts[port][which][32 * index +: 32];
      bit [31:0] value = previous ^ (32'(stimulus.next()) | 32'd1);
      bit [15:0] change = model.last_tag[source] + 16'd3;
      int first = reads_sent[writer];
      context_write write = null;
      bit [31:0] seen;

      held.copy(plan);
      plan.receive[port][0][9] = !select;
      push_shadows(port, plan, held);
      push_write(port, port, ADDR_COMMIT, {15'd0, 1'b1, change});
      push_read(port, port, ADDR_COMMIT);
      while (model.last_tag[source] != change - 16'd2) tick();

      // the frame of tag change - 1 moves its header at rx 32 cycles later
      push_word(writer, config_header(1'b0, port, 12'(32 * which + index)), 29 + offset);
      push_word(writer, {96'(stimulus.word()), value});
      push_word(writer, stimulus.word());
      push_read(writer, port, 12'(32 * which + index));
      push_read(writer, port, ADDR_REFUSED_WRITES);
      wait_reads(8'(1 << writer) | 8'(1 << port), "context read back");
      if (errors > 40) return;

      // an undecided write is settled by its read-back
      seen = response_log[writer][first][31:0];
      if (model.undecided.size() != 0) begin
        write = model.undecided[0];
        if (seen != previous && seen != value)
          fail($sformatf("unpack context %0d word %0d of tile %0d read %h after a write of %h over %h",
                         select, index, port, seen, value, previous));
        model.decide_write(write, seen == value);
      end
      if (response_log[writer][first + 1][15:0] != model.counters[port][REFUSED_WRITES])
        fail($sformatf("refused_writes of tile %0d read %0d after a write %0s at offset %0d, expected %0d",
                       port, response_log[writer][first + 1][15:0], seen == value ? "taken" : "refused", offset,
                       model.counters[port][REFUSED_WRITES]));
      $display("note: unpack write at offset %0d %0s%0s", offset, seen == value ? "taken" : "refused",
               write == null ? "" : " (either allowed)");
    endtask

    task run_late_write();
      schedule plan = new;
      bit [15:0] tag = 16'(stimulus.next());
      int source = 1;
      int port = 3;
      int writer = 0;
      start_run(8'(1 << source), 4'b1101, 8'(1 << port));
      plan.frame(source, 0, 30, port, 1'b1, stimulus, 0);
      plan.receive[port][0] = receive_entry(source, 0, 1'(stimulus.below(2)));
      configure(8'(1 << source) | 8'(1 << port), plan, null, tag);
      stream(8'(1 << source), plan, tag, 1000);
      while (model.last_tag[source] != tag + 16'd1) tick();
      for (int offset = -4; offset <= 50; offset++) begin
        late_write_step(plan, source, port, writer, offset);
        if (errors > 40) return;
      end
      feed_left[source] = 0;
      settle("late writes", 4000);
      check_status(8'(1 << port), "after late writes");
    endtask

    function new(string name, int run_seed);
      test_name = name;
      seed = run_seed;
      stimulus = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
      noise = new(~(64'(seed) * 64'd7_919));
      model = new;
      for (int p = 0; p < PORTS; p++) begin
        rx_valid[p] = 1'b0;
        rx_data[p] = '0;
        tx_ready[p] = 1'b1;
        rx_count[p] = 0;
        rx_last[p] = -1;
        tx_count[p] = 0;
        tx_ready_percent[p] = 100;
        tx_ready_low[p] = 1'b0;
        idle_from[p] = NEVER;
        idle_to[p] = 0;
        hold_exempt[p] = NEVER;
        feed_left[p] = 0;
        feed_gap[p] = 0;
        feed_skew[p] = 0;
        in_frame[p] = 1'b0;
        broken[p] = 1'b0;
      end
    endfunction

    function void cycle_done();
      stepped = 1'b0;
      end_of_cycle();
      -> observed;
    endfunction

    task run();
      if (reference_check::self_check(seed) != 0) fail("reference model self-check failed");
      tick();
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "orders": run_orders();
        "config": begin
          run_config();
          run_fairness();
        end
        "absence": begin
          run_absence();
          run_bringup();
          run_gone_tables();
        end
        "resets": begin
          run_resets();
          run_pulses();
          run_south_edges();
        end
        "commit": begin
          run_commit();
          run_commit_after_skip();
        end
        "contention": run_contention();
        "credits": begin
          run_credits();
          run_ahead();
        end
        "contexts": begin
          run_contexts();
          run_late_write();
        end
        "slots": run_slots();
        "overload": run_overload();
        default: fail({"unknown test ", test_name});
      endcase
      finish_run();
    endtask

  endclass

endpackage
