package vwr_ref_pkg;

  import vwr_pkg::*;

  typedef bit [WORD_BITS-1:0] word_t;
  typedef bit [SETTING_BITS-1:0] settings_t;
  typedef bit [WORD_BITS-1:0][6:0] wire_map_t;

  // counter offsets from frames_sent
  localparam int FRAMES_SENT = 0;
  localparam int FRAMES_RELEASED = 1;
  localparam int CRC_ERRORS = 2;
  localparam int REFUSED_WRITES = 3;
  localparam int STALE_FRAMES = 4;
  localparam int MISSED_FRAMES = 5;
  localparam int CLOSED_FRAMES = 6;
  localparam int DROPPED_WORDS = 7;

  // contexts in the order of the register map
  localparam int PACK0 = 0;
  localparam int PACK1 = 1;
  localparam int UNPACK0 = 2;
  localparam int UNPACK1 = 3;

  // how a read response is checked
  localparam int READ_EXACT = 0;
  localparam int READ_COUNTER = 1;
  localparam int READ_ANY = 2;
  localparam int READ_VOLATILE = 3;
  localparam int READ_SYNC_ONLY = 4;

  // benes network

  function automatic int stage_distance(int stage);
    return (stage <= 6) ? (64 >> stage) : (1 << (stage - 6));
  endfunction

  // output wire j of the network carries input wire map[j]
  function automatic wire_map_t network_map(settings_t settings);
    wire_map_t wires;
    for (int i = 0; i < WORD_BITS; i++) wires[i] = 7'(i);
    for (int stage = 0; stage < STAGES; stage++) begin
      int distance = stage_distance(stage);
      int pair = 0;
      for (int i = 0; i < WORD_BITS; i++) begin
        if ((i & distance) == 0) begin
          if (settings[SWITCHES * stage + pair]) begin
            bit [6:0] held = wires[i];
            wires[i] = wires[i + distance];
            wires[i + distance] = held;
          end
          pair++;
        end
      end
    end
    return wires;
  endfunction

  function automatic word_t map_word(wire_map_t map, word_t value);
    word_t result;
    for (int j = 0; j < WORD_BITS; j++) result[j] = value[map[j]];
    return result;
  endfunction

  function automatic word_t apply_network(settings_t settings, word_t value);
    return map_word(network_map(settings), value);
  endfunction

  // crc-32, polynomial 0x04C11DB7, not reflected, no final inversion

  function automatic bit [31:0] crc_bits(bit [31:0] crc, word_t value, int count);
    for (int i = count - 1; i >= 0; i--) begin
      bit feedback = crc[31] ^ value[i];
      crc = crc << 1;
      if (feedback) crc ^= 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] crc, word_t value);
    return crc_bits(crc, value, WORD_BITS);
  endfunction

  // order keys: -1 when a comes first, 0 equal, 1 when b comes first
  function automatic int key_order(bit [15:0] tag_a, int slot_a, bit [15:0] tag_b, int slot_b);
    bit [15:0] forward = tag_b - tag_a;
    if (tag_a != tag_b) return (forward < 16'h8000) ? -1 : 1;
    if (slot_a != slot_b) return (slot_a < slot_b) ? -1 : 1;
    return 0;
  endfunction

  function automatic word_t config_header(bit read, int target, bit [11:0] address);
    word_t header = '0;
    header[CONFIG_BIT] = 1'b1;
    header[CFG_READ_BIT] = read;
    header[CFG_TARGET_LSB +: 4] = 4'(target);
    header[CFG_ADDR_LSB +: 12] = address;
    return header;
  endfunction

  function automatic bit [11:0] header_entry(int destination, int length, bit last);
    return {1'b0, 5'(length), 3'(destination), last, KIND_HEADER};
  endfunction

  function automatic bit [11:0] data_entry(bit context_select);
    return {context_select, 9'd0, KIND_DATA};
  endfunction

  function automatic bit [11:0] crc_entry();
    return {10'd0, KIND_CRC};
  endfunction

  function automatic bit [9:0] receive_entry(int source, int slot, bit context_select);
    return {context_select, 5'(slot), 3'(source), 1'b1};
  endfunction

  // ingress framing
  localparam int AT_HEADER = 0;
  localparam int IN_DATA = 1;
  localparam int AT_CRC = 2;
  localparam int REQUEST_DATA = 3;
  localparam int REQUEST_CRC = 4;

  class link_frame;
    int source;
    int destination;
    bit [15:0] tag;
    int slot;
    int length;
    word_t header;
    word_t data [$];
    bit [31:0] crc;
    word_t crc_word;
    longint origin [$];
    bit complete;
    bit released;
    bit uncertain;
    bit truncated;
    longint delivered;
    int unpack_select;
  endclass

  // a released frame; its words are known as far as the source has sent them
  class tx_frame;
    int source;
    bit [15:0] tag;
    int slot;
    int length;
    link_frame link;
    wire_map_t unpack;
    bit uncertain;
    // skipped at a join race, so the design discards it as stale later
    bit joining;
    // released by the design only if it won a join race the model lost
    bit hedge;

    // word 0 is the header, 1 to length the data, length + 1 the crc word
    function bit known(int k);
      if (k == 0) return 1'b1;
      if (k <= length) return link.data.size() >= k;
      return link.complete && !link.truncated;
    endfunction

    function bit crc_error();
      return link.complete && !link.truncated && link.crc_word[31:0] != link.crc;
    endfunction

    function word_t word(int k);
      word_t value;
      if (k == 0) return link.header | (word_t'(source) << SOURCE_LSB);
      if (k <= length) return map_word(unpack, link.data[k - 1]);
      value = link.crc_word;
      value[SOURCE_LSB +: 4] = 4'(source);
      value[CRC_ERROR_BIT] = crc_error();
      return value;
    endfunction

    function longint origin(int k);
      return (k < link.origin.size()) ? link.origin[k] : -1;
    endfunction
  endclass

  // an entry skipped because its source had not yet rejoined
  typedef struct {
    bit [15:0] tag;
    int slot;
    int source;
    bit select;
  } hedge_t;

  // key order of a frame against another key, with the source last
  function automatic int frame_order(bit [15:0] tag_a, int slot_a, int source_a,
                                     bit [15:0] tag_b, int slot_b, int source_b);
    int order = key_order(tag_a, slot_a, tag_b, slot_b);
    if (order != 0) return order;
    if (source_a != source_b) return (source_a < source_b) ? -1 : 1;
    return 0;
  endfunction

  class read_check;
    word_t word;
    int mode;
    int target;
    bit [11:0] address;
    bit [15:0] counter_low;
    longint accepted;
  endclass

  // how the model judges a context write
  localparam int WRITE_TAKEN = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int WRITE_UNDECIDED = 2;

  // a context write whose outcome rests on the cycle in which it lands
  class context_write;
    int tile;
    int which;
    int index;
    bit [31:0] value;
    bit [31:0] previous;
    longint accepted;
  endclass

  class vwr_model;

    bit [11:0] slot_active [PORTS][SLOTS];
    bit [11:0] slot_shadow [PORTS][SLOTS];
    bit [9:0] receive_active [PORTS][SLOTS];
    bit [9:0] receive_shadow [PORTS][SLOTS];
    settings_t contexts [PORTS][4];
    wire_map_t maps [PORTS][4];
    bit [CONTEXT_WORDS-1:0] context_known [PORTS][4];
    bit crc_inject [PORTS];
    bit [15:0] commit_tag [PORTS];
    bit slot_pending [PORTS];
    bit receive_pending [PORTS];
    bit [15:0] counters [PORTS][8];
    bit [15:0] spine_discards [PORTS];
    bit spine_exact = 1'b1;
    int sent_to [PORTS][PORTS];

    // ingress framing
    int position [PORTS];
    int phase [PORTS];
    bit [15:0] last_tag [PORTS];
    int last_slot [PORTS];
    bit sent_header [PORTS];
    link_frame building [PORTS];
    word_t request_header [PORTS];
    word_t request_data [PORTS];

    // reorder windows, indexed destination * PORTS + source
    link_frame queues [PORTS * PORTS][$];
    bit synced [PORTS];
    bit [15:0] expected_tag [PORTS];
    int entry [PORTS];
    bit absent [PORTS];
    bit in_reset [PORTS];

    // the last pass that each window ended over a gone table, and the entries of that table
    bit gone_pass [PORTS];
    bit [15:0] gone_tag [PORTS];
    int gone_entries [PORTS];

    // a source that was absent takes part again from its first header at each window
    localparam int JOIN_SPAN = 64;
    localparam int JOIN_MARGIN = 24;
    bit joined [PORTS][PORTS];
    longint join_time [PORTS][PORTS];
    hedge_t hedges [PORTS][$];
    longint now;

    tx_frame expected [PORTS][$];
    read_check responses [PORTS][$];

    // configuration packets that completed at rx and wait for the decoder
    bit [PORTS-1:0] decoder_waiting;
    int decoder_last = PORTS - 1;

    // frames released under each unpack context whose crc word has not yet reached rx, and the
    // cycle by which every word released under the context has left the unpack network
    int unpack_open [PORTS][2];
    longint unpack_clear [PORTS][2];
    context_write undecided [$];

    function new();
      for (int t = 0; t < PORTS; t++) begin
        for (int c = 0; c < 4; c++) begin
          contexts[t][c] = '0;
          maps[t][c] = network_map('0);
          context_known[t][c] = '0;
        end
        spine_discards[t] = '0;
        for (int d = 0; d < PORTS; d++) begin
          sent_to[t][d] = 0;
          joined[t][d] = 1'b1;
          join_time[t][d] = -1000;
        end
        absent[t] = 1'b0;
        in_reset[t] = 1'b0;
        reset_tile(t);
      end
    endfunction

    function void reset_tile(int t);
      for (int i = 0; i < SLOTS; i++) begin
        slot_active[t][i] = '0;
        slot_shadow[t][i] = '0;
        receive_active[t][i] = '0;
        receive_shadow[t][i] = '0;
      end
      crc_inject[t] = 1'b0;
      commit_tag[t] = '0;
      slot_pending[t] = 1'b0;
      receive_pending[t] = 1'b0;
      for (int c = 0; c < 8; c++) counters[t][c] = '0;
      position[t] = 0;
      phase[t] = AT_HEADER;
      building[t] = null;
      sent_header[t] = 1'b0;
      synced[t] = 1'b0;
      expected_tag[t] = '0;
      entry[t] = 0;
      gone_pass[t] = 1'b0;
      for (int s = 0; s < PORTS; s++) queues[t * PORTS + s].delete();
      for (int c = 0; c < 2; c++) begin
        unpack_open[t][c] = 0;
        unpack_clear[t][c] = 0;
      end
      hedges[t].delete();
      expected[t].delete();
      responses[t].delete();
    endfunction

    function void reset_spine();
      for (int t = 0; t < PORTS; t++) spine_discards[t] = '0;
      spine_exact = 1'b1;
    endfunction

    function void forget_contexts(int t);
      for (int c = 0; c < 4; c++) context_known[t][c] = '0;
    endfunction

    function bit context_in_use(int t, int which);
      if (which < 2) begin
        for (int i = 0; i < SLOTS; i++)
          if (slot_active[t][i][1:0] == KIND_DATA && slot_active[t][i][11] == which[0]) return 1'b1;
      end else begin
        for (int i = 0; i < SLOTS; i++)
          if (receive_active[t][i][0] && receive_active[t][i][9] == which[0]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void write_register(int t, bit [11:0] address, bit [31:0] value);
      if (address < 12'h080) begin
        int which = address[6:5];
        int index = address[4:0];
        int verdict = WRITE_TAKEN;
        if (index >= CONTEXT_WORDS) return;
        if (context_in_use(t, which)) verdict = WRITE_REFUSED;
        else if (which >= UNPACK0) verdict = unpack_verdict(t, which[0]);
        if (verdict == WRITE_REFUSED) begin
          counters[t][REFUSED_WRITES]++;
          return;
        end
        if (verdict == WRITE_UNDECIDED) begin
          context_write write = new;
          write.tile = t;
          write.which = which;
          write.index = index;
          write.value = value;
          write.previous = contexts[t][which][32 * index +: 32];
          write.accepted = now;
          undecided.push_back(write);
          context_known[t][which][index] = 1'b0;
          return;
        end
        store_context(t, which, index, value);
      end else if (address < 12'h0A0) begin
        slot_shadow[t][address[4:0]] = value[11:0];
      end else if (address < 12'h0C0) begin
        receive_shadow[t][address[4:0]] = value[9:0];
      end else if (address == ADDR_CONTROL) begin
        crc_inject[t] = value[0];
      end else if (address == ADDR_COMMIT) begin
        commit_tag[t] = value[15:0];
        if (value[16]) begin
          slot_pending[t] = 1'b1;
          receive_pending[t] = 1'b1;
        end
      end
    endfunction

    // mode tells whether the value is fixed or moves with traffic
    function bit [31:0] read_register(int target, bit [11:0] address, output int mode);
      mode = READ_EXACT;
      if (target == 8) begin
        if (address >= 8) return 32'd0;
        mode = spine_exact ? READ_COUNTER : READ_ANY;
        return 32'(spine_discards[address]);
      end
      if (target > 8) return 32'd0;
      if (address < 12'h080) begin
        int which = address[6:5];
        int index = address[4:0];
        if (index >= CONTEXT_WORDS) return 32'd0;
        if (!context_known[target][which][index]) mode = READ_ANY;
        return contexts[target][which][32 * index +: 32];
      end
      if (address < 12'h0A0) return 32'(slot_shadow[target][address[4:0]]);
      if (address < 12'h0C0) return 32'(receive_shadow[target][address[4:0]]);
      if (address == ADDR_CONTROL) return 32'(crc_inject[target]);
      mode = READ_VOLATILE;
      if (address < 12'h0E0) return 32'(slot_active[target][address[4:0]]);
      if (address < 12'h100) return 32'(receive_active[target][address[4:0]]);
      if (address == ADDR_COMMIT)
        return {14'd0, receive_pending[target], slot_pending[target], commit_tag[target]};
      if (address == ADDR_WINDOW_STATUS) begin
        if (!synced[target]) mode = READ_SYNC_ONLY;
        return {15'd0, synced[target], expected_tag[target]};
      end
      mode = READ_EXACT;
      if (address >= ADDR_FRAMES_SENT && address <= ADDR_DROPPED_WORDS) begin
        mode = READ_COUNTER;
        return 32'(counters[target][address - ADDR_FRAMES_SENT]);
      end
      return 32'd0;
    endfunction

    function void config_request(int port, longint cycle);
      word_t header = request_header[port];
      int target = header[CFG_TARGET_LSB +: 4];
      bit [11:0] address = header[CFG_ADDR_LSB +: 12];
      bit target_absent = (target < PORTS) && absent[target];
      if (header[CFG_READ_BIT]) begin
        read_check check = new;
        int mode;
        check.word = config_header(1'b1, target, address);
        check.word[CFG_RESPONSE_BIT] = 1'b1;
        check.target = target;
        check.address = address;
        check.accepted = cycle;
        if (target_absent) begin
          check.word[CFG_ABSENT_BIT] = 1'b1;
          check.mode = READ_EXACT;
        end else begin
          check.word[31:0] = read_register(target, address, mode);
          check.mode = mode;
          check.counter_low = check.word[15:0];
        end
        responses[port].push_back(check);
      end else if (target < PORTS && !target_absent) begin
        write_register(target, address, request_data[port][31:0]);
      end
    endfunction

    function void deliver(link_frame frame);
      int d = frame.destination;
      int s = frame.source;
      sent_to[s][d]++;
      if (absent[d]) begin
        spine_discards[s]++;
        return;
      end
      frame.delivered = now;
      queues[d * PORTS + s].push_back(frame);
      if (!joined[d][s]) begin
        joined[d][s] = 1'b1;
        join_time[d][s] = now;
      end
      for (int k = hedges[d].size() - 1; k >= 0; k--) begin
        int order;
        if (hedges[d][k].source != s) continue;
        order = key_order(frame.tag, frame.slot, hedges[d][k].tag, hedges[d][k].slot);
        if (order == 0) insert_hedge(d, frame, hedges[d][k].select);
        if (order >= 0) hedges[d].delete(k);
      end
    endfunction

    // the design may release a frame whose entry the model skipped before it arrived
    function void insert_hedge(int d, link_frame frame, bit select);
      tx_frame hedged = new;
      int k = 0;
      hedged.source = frame.source;
      hedged.tag = frame.tag;
      hedged.slot = frame.slot;
      hedged.length = frame.length;
      hedged.link = frame;
      hedged.unpack = maps[d][2 + select];
      hedged.uncertain = 1'b1;
      hedged.hedge = 1'b1;
      while (k < expected[d].size()
             && frame_order(expected[d][k].tag, expected[d][k].slot, expected[d][k].source,
                            frame.tag, frame.slot, frame.source) < 0) k++;
      expected[d].insert(k, hedged);
    endfunction

    function void unjoin(bit [PORTS-1:0] mask, bit [PORTS-1:0] windows = '1);
      for (int d = 0; d < PORTS; d++) begin
        if (!windows[d]) continue;
        for (int s = 0; s < PORTS; s++) if (mask[s]) joined[d][s] = 1'b0;
        for (int k = hedges[d].size() - 1; k >= 0; k--) if (mask[hedges[d][k].source]) hedges[d].delete(k);
      end
    endfunction

    function void rx_accept(int port, word_t value, longint cycle);
      now = cycle;
      case (phase[port])
        REQUEST_DATA: begin
          request_data[port] = value;
          phase[port] = REQUEST_CRC;
        end
        REQUEST_CRC: begin
          phase[port] = AT_HEADER;
          decoder_waiting[port] = 1'b1;
        end
        IN_DATA: begin
          link_frame frame = building[port];
          int slot = (frame.slot + 1 + frame.data.size()) % SLOTS;
          bit select = slot_active[port][slot][11];
          word_t packed_word = map_word(maps[port][select], value);
          frame.data.push_back(packed_word);
          frame.origin.push_back(cycle);
          frame.crc = crc_word(frame.crc, packed_word);
          if (frame.data.size() == frame.length) phase[port] = AT_CRC;
        end
        AT_CRC: begin
          link_frame frame = building[port];
          bit [11:0] header_slot = slot_active[port][frame.slot];
          frame.crc_word = '0;
          frame.crc_word[31:0] = frame.crc ^ 32'(crc_inject[port]);
          frame.origin.push_back(cycle);
          frame.complete = 1'b1;
          unpack_closed(frame, cycle);
          if (frame.released && frame.crc_word[31:0] != frame.crc && !in_reset[frame.destination])
            counters[frame.destination][CRC_ERRORS]++;
          building[port] = null;
          position[port] = header_slot[2] ? 0 : (frame.slot + frame.length + 2) % SLOTS;
          phase[port] = AT_HEADER;
        end
        default: begin
          bit [11:0] slot_entry;
          link_frame frame;
          if (value[CONFIG_BIT]) begin
            request_header[port] = value;
            phase[port] = REQUEST_DATA;
            return;
          end
          if (position[port] == 0 && slot_pending[port] && value[15:0] == commit_tag[port]) begin
            for (int i = 0; i < SLOTS; i++) slot_active[port][i] = slot_shadow[port][i];
            slot_pending[port] = 1'b0;
          end
          slot_entry = slot_active[port][position[port]];
          if (slot_entry[1:0] != KIND_HEADER) begin
            counters[port][DROPPED_WORDS]++;
            return;
          end
          frame = new;
          frame.source = port;
          frame.destination = slot_entry[5:3];
          frame.tag = value[15:0];
          frame.slot = position[port];
          frame.length = slot_entry[10:6];
          frame.header = '0;
          frame.header[TAG_LSB +: 16] = value[15:0];
          frame.header[SLOT_LSB +: 5] = 5'(position[port]);
          frame.header[LENGTH_LSB +: 5] = slot_entry[10:6];
          frame.header[DEST_LSB +: 3] = slot_entry[5:3];
          frame.crc = crc_word(32'hFFFF_FFFF, frame.header);
          last_tag[port] = frame.tag;
          last_slot[port] = frame.slot;
          sent_header[port] = 1'b1;
          frame.origin.push_back(cycle);
          counters[port][FRAMES_SENT]++;
          building[port] = frame;
          phase[port] = (frame.length == 0) ? AT_CRC : IN_DATA;
          deliver(frame);
        end
      endcase
    endfunction

    function void release_frame(int d, link_frame frame, bit select);
      tx_frame released = new;
      released.source = frame.source;
      released.tag = frame.tag;
      released.slot = frame.slot;
      released.length = frame.length;
      released.uncertain = frame.uncertain;
      released.link = frame;
      released.unpack = maps[d][2 + select];
      if (now - join_time[d][frame.source] < JOIN_SPAN && now - frame.delivered < JOIN_MARGIN) begin
        released.uncertain = 1'b1;
        released.joining = 1'b1;
      end
      frame.released = 1'b1;
      unpack_released(d, frame, select);
      if (released.crc_error()) counters[d][CRC_ERRORS]++;
      counters[d][FRAMES_RELEASED]++;
      expected[d].push_back(released);
    endfunction

    function void commit_receive(int d);
      for (int i = 0; i < SLOTS; i++) receive_active[d][i] = receive_shadow[d][i];
      receive_pending[d] = 1'b0;
      // a table taken while a source is present joins that source without a race
      for (int s = 0; s < PORTS; s++) if (!absent[s]) joined[d][s] = 1'b1;
    endfunction

    function bit source_gone(int d, int s);
      return absent[s] || !joined[d][s];
    endfunction

    function int table_entries(int d);
      int count = 0;
      while (count < SLOTS && receive_active[d][count][0]) count++;
      return count;
    endfunction

    // every source that the table lists up to its first invalid entry is gone
    function bit table_gone(int d);
      for (int i = 0; i < SLOTS && receive_active[d][i][0]; i++)
        if (!source_gone(d, receive_active[d][i][3:1])) return 1'b0;
      return 1'b1;
    endfunction

    function void window_step(int d);
      if (in_reset[d]) return;
      forever begin
        bit [9:0] listed;
        int s;
        int slot;
        link_frame head;
        int order;
        // with no expected tag yet, an armed receive table is taken at once, from entry 0
        if (!synced[d] && receive_pending[d]) begin
          commit_receive(d);
          entry[d] = 0;
        end
        if (entry[d] == SLOTS || !receive_active[d][entry[d]][0]) begin
          if (entry[d] == 0) return;
          entry[d] = 0;

          // a pass over a gone table keeps its tag and leaves the window waiting at entry 0
          if (table_gone(d)) begin
            synced[d] = 1'b0;
            gone_pass[d] = 1'b1;
            gone_tag[d] = expected_tag[d];
            gone_entries[d] = table_entries(d);
            continue;
          end
          expected_tag[d] += 16'd1;
          if (receive_pending[d] && expected_tag[d] == commit_tag[d]) commit_receive(d);
          continue;
        end
        if (!synced[d] && entry[d] == 0 && table_gone(d)) return;
        listed = receive_active[d][entry[d]];
        s = listed[3:1];
        slot = listed[8:4];

        // the design emptied the queue when its source went absent
        if (source_gone(d, s)) queues[d * PORTS + s].delete();
        if (queues[d * PORTS + s].size() == 0) begin
          if (source_gone(d, s)) begin
            hedge_t skipped;
            counters[d][MISSED_FRAMES]++;
            if (synced[d] && !absent[s]) begin
              skipped.tag = expected_tag[d];
              skipped.slot = slot;
              skipped.source = s;
              skipped.select = listed[9];
              hedges[d].push_back(skipped);
            end
            entry[d]++;
            continue;
          end
          // the source has sent a later key, so the listed frame never comes
          if (synced[d] && sent_header[s] && key_order(last_tag[s], last_slot[s], expected_tag[d], slot) > 0) begin
            counters[d][MISSED_FRAMES]++;
            entry[d]++;
            continue;
          end
          return;
        end
        head = queues[d * PORTS + s][0];
        if (!synced[d]) begin
          void'(queues[d * PORTS + s].pop_front());
          if (head.slot == slot) begin
            synced[d] = 1'b1;
            expected_tag[d] = head.tag;
            release_frame(d, head, listed[9]);
            entry[d]++;
          end else begin
            counters[d][STALE_FRAMES]++;
          end
          continue;
        end
        order = key_order(head.tag, head.slot, expected_tag[d], slot);
        if (order == 0) begin
          void'(queues[d * PORTS + s].pop_front());
          release_frame(d, head, listed[9]);
          entry[d]++;
        end else if (order < 0) begin
          void'(queues[d * PORTS + s].pop_front());
          counters[d][STALE_FRAMES]++;
        end else begin
          counters[d][MISSED_FRAMES]++;
          entry[d]++;
        end
      end
    endfunction

    // The model releases a frame when its header moves at rx, so these cycles are estimates. A
    // write lands LANDING_EARLY to LANDING_LATE cycles after its crc word moves at rx, a word has
    // left the unpack network UNPACK_CLEAR cycles after it moved at rx, and a design may keep the
    // context in use CLEAR_SLACK cycles longer.
    localparam int LANDING_EARLY = 6;
    localparam int LANDING_LATE = 14;
    localparam int UNPACK_CLEAR = 18;
    localparam int CLEAR_SLACK = 4;

    function void unpack_released(int d, link_frame frame, bit select);
      frame.unpack_select = select;
      if (!frame.complete) unpack_open[d][select]++;
      else unpack_done(d, select, now + frame.length + 1);
    endfunction

    function void unpack_done(int d, bit select, longint last_word);
      if (last_word + UNPACK_CLEAR > unpack_clear[d][select]) unpack_clear[d][select] = last_word + UNPACK_CLEAR;
    endfunction

    // a frame's last word has moved at rx, or its source has gone
    function void unpack_closed(link_frame frame, longint cycle);
      int d = frame.destination;
      if (!frame.released || in_reset[d] || unpack_open[d][frame.unpack_select] == 0) return;
      unpack_open[d][frame.unpack_select]--;
      unpack_done(d, frame.unpack_select, cycle);
    endfunction

    // refused while a word released under the context may still meet the write on its way to tx
    function int unpack_verdict(int t, bit select);
      longint clear = unpack_clear[t][select];
      if (unpack_open[t][select] != 0 && now + 1 + UNPACK_CLEAR > clear) clear = now + 1 + UNPACK_CLEAR;
      if (now + LANDING_LATE <= clear) return WRITE_REFUSED;
      if (now + LANDING_EARLY > clear + CLEAR_SLACK) return WRITE_TAKEN;
      return WRITE_UNDECIDED;
    endfunction

    function void store_context(int t, int which, int index, bit [31:0] value);
      contexts[t][which][32 * index +: 32] = value;
      context_known[t][which][index] = 1'b1;
      maps[t][which] = network_map(contexts[t][which]);
    endfunction

    // the bench has read back the word of an undecided write
    function void decide_write(context_write write, bit taken);
      if (taken) store_context(write.tile, write.which, write.index, write.value);
      else begin
        counters[write.tile][REFUSED_WRITES]++;
        context_known[write.tile][write.which][write.index] = 1'b1;
      end
      foreach (undecided[k])
        if (undecided[k] == write) begin
          undecided.delete(k);
          break;
        end
    endfunction

    // packets that complete in one cycle are taken in turn from the input after the one served last
    function void serve_decoder(longint cycle);
      int start = decoder_last;
      for (int k = 1; k <= PORTS; k++) begin
        int port = (start + k) % PORTS;
        if (!decoder_waiting[port]) continue;
        decoder_waiting[port] = 1'b0;
        decoder_last = port;
        config_request(port, cycle);
      end
    endfunction

    function void step(longint cycle);
      now = cycle;
      serve_decoder(cycle);
      for (int d = 0; d < PORTS; d++) window_step(d);
    endfunction

    // sources in mask stop: what is in flight from them may be released, closed or skipped
    function void begin_absence(bit [PORTS-1:0] mask);
      unjoin(mask);
      for (int s = 0; s < PORTS; s++) begin
        if (!mask[s]) continue;
        absent[s] = 1'b1;
        if (building[s] != null) begin
          building[s].truncated = 1'b1;
          building[s].complete = 1'b1;
          unpack_closed(building[s], now);
          building[s] = null;
        end
        for (int d = 0; d < PORTS; d++) begin
          for (int k = 0; k < queues[d * PORTS + s].size(); k++) queues[d * PORTS + s][k].uncertain = 1'b1;
          for (int k = 0; k < expected[d].size(); k++)
            if (expected[d][k].source == s) expected[d][k].uncertain = 1'b1;
        end
      end
    endfunction

    function void end_absence(bit [PORTS-1:0] mask);
      for (int s = 0; s < PORTS; s++) if (mask[s]) absent[s] = 1'b0;
    endfunction

    function void enter_reset(bit [PORTS-1:0] mask);
      for (int t = 0; t < PORTS; t++) begin
        if (!mask[t]) continue;
        in_reset[t] = 1'b1;
        reset_tile(t);
      end
    endfunction

    // a window held in reset never saw the absence, so every source counts as joined
    function void leave_reset(bit [PORTS-1:0] mask);
      for (int t = 0; t < PORTS; t++)
        if (mask[t]) begin
          in_reset[t] = 1'b0;
          for (int s = 0; s < PORTS; s++) joined[t][s] = 1'b1;
        end
    endfunction

  endclass

  // kept in a class so that the simulator compiles them once
  class reference_check;

    // settings that realise a given map, by the looping algorithm level by level
    static function settings_t route_network(wire_map_t map, int levels = 6);
      settings_t settings = '0;
      int source [WORD_BITS];
      int next_source [WORD_BITS];
      for (int j = 0; j < WORD_BITS; j++) source[j] = int'(map[j]);

      for (int level = 0; level < levels; level++) begin
        int size = WORD_BITS >> level;
        int half = size / 2;
        for (int base = 0; base < WORD_BITS; base += size) begin
          int target [WORD_BITS];
          int side [WORD_BITS];
          for (int j = 0; j < size; j++) target[source[base + j]] = j;
          for (int i = 0; i < size; i++) side[i] = -1;

          for (int start = 0; start < size; start++) begin
            int input_wire = start;
            while (side[input_wire] < 0) begin
              int partner = (input_wire < half) ? input_wire + half : input_wire - half;
              int output_wire;
              int output_partner;
              side[input_wire] = 0;
              side[partner] = 1;
              output_wire = target[partner];
              output_partner = (output_wire < half) ? output_wire + half : output_wire - half;
              input_wire = source[base + output_partner];
            end
          end

          for (int k = 0; k < half; k++) begin
            settings[SWITCHES * level + base / 2 + k] = side[k][0];
            settings[SWITCHES * (STAGES - 1 - level) + base / 2 + k] = side[source[base + k]][0];
            for (int t = 0; t < 2; t++) begin
              int fed = (side[source[base + k]] == t) ? k : k + half;
              next_source[base + t * half + k] = source[base + fed] % half;
            end
          end
        end
        source = next_source;
      end

      for (int base = 0; base < WORD_BITS; base += 2)
        settings[SWITCHES * levels + base / 2] = (source[base] == 1);
      return settings;
    endfunction

    // model checks that need no design: routing, a published crc value
    static function int self_check(int seed);
      int errors = 0;
      bit [31:0] crc = 32'hFFFF_FFFF;
      string digits = "123456789";
      bit [63:0] state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

      for (int i = 0; i < digits.len(); i++) crc = crc_bits(crc, word_t'(digits[i]), 8);
      if (crc != 32'h0376_E6E7) errors++;

      for (int trial = 0; trial < 4; trial++) begin
        wire_map_t wanted;
        int order [WORD_BITS];
        settings_t settings;
        word_t value;
        for (int i = 0; i < WORD_BITS; i++) order[i] = i;
        for (int i = WORD_BITS - 1; i > 0; i--) begin
          int j;
          int held;
          state ^= state << 13;
          state ^= state >> 7;
          state ^= state << 17;
          j = int'(state % 64'(i + 1));
          held = order[i];
          order[i] = order[j];
          order[j] = held;
        end
        if (trial == 0) for (int i = 0; i < WORD_BITS; i++) order[i] = WORD_BITS - 1 - i;
        for (int i = 0; i < WORD_BITS; i++) wanted[i] = 7'(order[i]);
        settings = route_network(wanted);
        if (network_map(settings) != wanted) errors++;
        value = {state, ~state};
        for (int i = 0; i < WORD_BITS; i++)
          if (apply_network(settings, value)[i] != value[order[i]]) begin
            errors++;
            break;
          end
      end

      // stage 6 alone swaps neighbours, stage 0 alone swaps halves
      begin
        settings_t single = '0;
        word_t value = {64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210};
        single[SWITCHES * 6] = 1'b1;
        if (apply_network(single, 128'h1) != 128'h2) errors++;
        single = '0;
        single[0] = 1'b1;
        if (apply_network(single, 128'h1) != (128'h1 << 64)) errors++;
        single = '0;
        single[SWITCHES * 12 + 63] = 1'b1;
        if (apply_network(single, 128'h1 << 63) != (128'h1 << 127)) errors++;
        if (apply_network('0, value) != value) errors++;
      end
      return errors;
    endfunction
  endclass

endpackage
