const
  NSRC : 2;
  NDST : 2;
  W : 2;
  FIFO_WORDS : 5;
  MAXF : 2;
  NENT : 4;
  TAGS : 8;
  TAG0 : 7;
  TAG1 : 0;
  CYCLES : 2;
  SOUTH : 1;

  -- run options, rewritten by the makefile for each run
  KEY_ORDER : false;
  ABSENCE : false;
  HOLD_UNTIL_HEARD : true;
  STALE_ANY_QUEUE : true;
  CHANGE_TABLES : false;
  RENEWED_LAST : 0;
  FIRST_LOW : 0;
  FIRST_LAST : 2;
  SECOND_LOW : 0;
  LENGTH_LAST : 2;
  HEARD_AT_COMMIT : true;
  BRING_UP : false;
  SKIP_CYCLE : false;
  PROGRESS : true;
  PROGRESS_EQUAL_SKIPS : false;
  LATE_LAST : 0;
  GONE_TABLE : false;
  REJOIN_AFTER_SENT : false;
  LONG_ABSENCE : false;

type
  src_t : 0..NSRC-1;
  dst_t : 0..NDST-1;
  tag_t : 0..TAGS-1;
  seg_t : 0..CYCLES-1;
  frame_t : 0..MAXF-1;
  idx_t : 0..3;
  len_t : 1..2;
  slot_t : 0..8;
  cfg_t : 0..1;
  entry_t : 0..NENT;

  word_t : record
    seg : seg_t;
    frame : frame_t;
    idx : idx_t;
  end;

  plan_t : record
    count : 1..MAXF;
    dst : array [frame_t] of dst_t;
  end;

  rx_entry_t : record
    valid : boolean;
    src : src_t;
    slot : slot_t;
  end;

  mode_t : enum { WAITING, RELEASING, DISCARDING, FINISHED };

var
  plan : array [cfg_t] of array [src_t] of plan_t;
  length : array [src_t] of len_t;
  late : boolean;
  rx_table : array [cfg_t] of array [dst_t] of array [0..NENT-1] of rx_entry_t;

  absent : array [src_t] of boolean;
  went_absent : boolean;
  rejoined : boolean;
  south_left : 0..CYCLES;
  rejoin_seg : seg_t;
  skip_done : boolean;
  skip_src : src_t;
  skip_seg : seg_t;

  send_done : array [src_t] of boolean;
  send_seg : array [src_t] of seg_t;
  send_frame : array [src_t] of frame_t;
  send_idx : array [src_t] of idx_t;
  head_seen : array [src_t] of boolean;
  head_seg : array [src_t] of seg_t;
  head_frame : array [src_t] of frame_t;

  fifo : array [src_t] of array [0..FIFO_WORDS-1] of word_t;
  fifo_count : array [src_t] of 0..FIFO_WORDS;

  queue : array [dst_t] of array [src_t] of array [0..W-1] of word_t;
  queue_count : array [dst_t] of array [src_t] of 0..W;
  credit : array [dst_t] of array [src_t] of 0..W;

  expected : array [dst_t] of tag_t;
  entry : array [dst_t] of entry_t;
  active : array [dst_t] of cfg_t;
  mode : array [dst_t] of mode_t;
  open_src : array [dst_t] of src_t;
  open_word : array [dst_t] of word_t;
  heard : array [dst_t] of array [src_t] of boolean;
  synchronized : array [dst_t] of boolean;

  any_released : array [dst_t] of boolean;
  last_tag : array [dst_t] of tag_t;
  last_slot : array [dst_t] of slot_t;
  last_src : array [dst_t] of src_t;
  released : array [src_t] of array [seg_t] of array [frame_t] of boolean;
  missed : array [src_t] of array [seg_t] of array [frame_t] of boolean;

-- keys

function before(a : tag_t; b : tag_t) : boolean;
var difference : 0..TAGS-1;
begin
  difference := (b + TAGS - a) % TAGS;
  return difference >= 1 & difference < TAGS / 2;
end;

function key_less(t1 : tag_t; p1 : slot_t; s1 : src_t;
                  t2 : tag_t; p2 : slot_t; s2 : src_t) : boolean;
begin
  if t1 != t2 then
    return before(t1, t2);
  elsif p1 != p2 then
    return p1 < p2;
  else
    return s1 < s2;
  endif;
end;

function seg_cfg(seg : seg_t) : cfg_t;
begin
  if seg = 0 then return 0; else return 1; endif;
end;

function seg_tag(seg : seg_t) : tag_t;
begin
  return (TAG0 + seg) % TAGS;
end;

function tag_seg(t : tag_t) : seg_t;
begin
  return (t + TAGS - TAG0) % TAGS;
end;

-- a late south source starts its cycle with a frame to another port,
-- outside the model, so that its first frame here follows both of source 0
function frame_slot(s : src_t; f : frame_t) : slot_t;
var first : slot_t;
begin
  if late & s = SOUTH then first := 4; else first := 0; endif;
  if f = 0 then return first; else return first + length[s] + 2; endif;
end;

function word_dst(s : src_t; w : word_t) : dst_t;
begin
  return plan[seg_cfg(w.seg)][s].dst[w.frame];
end;

function word_tag(w : word_t) : tag_t;
begin
  return seg_tag(w.seg);
end;

function word_slot(s : src_t; w : word_t) : slot_t;
begin
  return frame_slot(s, w.frame);
end;

function skipped_cycle(s : src_t; seg : seg_t) : boolean;
begin
  return skip_done & s = skip_src & seg = skip_seg;
end;

-- frames of the slot plan that are sent and listed
function listed(s : src_t; seg : seg_t; f : frame_t) : boolean;
begin
  return f < plan[seg_cfg(seg)][s].count & !(BRING_UP & seg = 0) &
         !skipped_cycle(s, seg);
end;

-- receive tables from the slot plans

procedure build_table(c : cfg_t; d : dst_t);
var n : 0..NENT;
begin
  n := 0;
  for p : slot_t do
    for s : src_t do
      for f : frame_t do
        -- nothing is sent before the bring-up commit
        if !(BRING_UP & c = 0) & f < plan[c][s].count & plan[c][s].dst[f] = d &
           frame_slot(s, f) = p then
          rx_table[c][d][n].valid := true;
          rx_table[c][d][n].src := s;
          rx_table[c][d][n].slot := p;
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  while n < NENT do
    rx_table[c][d][n].valid := false;
    undefine rx_table[c][d][n].src;
    undefine rx_table[c][d][n].slot;
    n := n + 1;
  endwhile;
end;

function entry_valid(d : dst_t) : boolean;
begin
  return entry[d] < NENT & rx_table[active[d]][d][entry[d]].valid;
end;

function entry_src(d : dst_t) : src_t;
begin
  return rx_table[active[d]][d][entry[d]].src;
end;

function entry_slot(d : dst_t) : slot_t;
begin
  return rx_table[active[d]][d][entry[d]].slot;
end;

function entry_frame(d : dst_t) : frame_t;
var s : src_t; c : cfg_t;
begin
  s := entry_src(d);
  c := active[d];
  for f : frame_t do
    if f < plan[c][s].count & plan[c][s].dst[f] = d & frame_slot(s, f) = entry_slot(d) then
      return f;
    endif;
  endfor;
  error "entry lists no frame of the plan";
end;

-- gone tables

function gone(d : dst_t; s : src_t) : boolean;
begin
  return absent[s] | (HOLD_UNTIL_HEARD & !heard[d][s]);
end;

function table_gone(d : dst_t) : boolean;
begin
  if !rx_table[active[d]][d][0].valid then return false; endif;
  for n : 0..NENT-1 do
    if rx_table[active[d]][d][n].valid & !gone(d, rx_table[active[d]][d][n].src) then
      return false;
    endif;
  endfor;
  return true;
end;

-- a window that is not synchronized waits at entry 0 while its table is gone
function parked(d : dst_t) : boolean;
begin
  return GONE_TABLE & !synchronized[d] & entry[d] = 0 & table_gone(d);
end;

function south_only(c : cfg_t; d : dst_t) : boolean;
begin
  if !rx_table[c][d][0].valid then return false; endif;
  for n : 0..NENT-1 do
    if rx_table[c][d][n].valid & rx_table[c][d][n].src != SOUTH then
      return false;
    endif;
  endfor;
  return true;
end;

-- crossbar and queues

function eligible(d : dst_t; s : src_t) : boolean;
begin
  return !absent[s] & fifo_count[s] > 0 & credit[d][s] > 0 &
         word_dst(s, fifo[s][0]) = d;
end;

function smallest(d : dst_t; s : src_t) : boolean;
begin
  for r : src_t do
    if r != s & eligible(d, r) &
       key_less(word_tag(fifo[r][0]), word_slot(r, fifo[r][0]), r,
                word_tag(fifo[s][0]), word_slot(s, fifo[s][0]), s) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure note_head(s : src_t);
begin
  head_seen[s] := true;
  head_seg[s] := fifo[s][0].seg;
  head_frame[s] := fifo[s][0].frame;
end;

procedure pop_fifo(s : src_t);
begin
  for i : 0..FIFO_WORDS-2 do
    fifo[s][i] := fifo[s][i+1];
  endfor;
  undefine fifo[s][FIFO_WORDS-1];
  fifo_count[s] := fifo_count[s] - 1;
  if fifo_count[s] > 0 then note_head(s); endif;
end;

-- words of the frame wait in the input fifo or are still to be sent
function can_arrive(s : src_t; seg : seg_t; f : frame_t) : boolean;
begin
  for i : 0..FIFO_WORDS-1 do
    if i < fifo_count[s] & fifo[s][i].seg = seg & fifo[s][i].frame = f then
      return true;
    endif;
  endfor;
  if absent[s] | send_done[s] | skipped_cycle(s, seg) then
    return false;
  endif;
  return send_seg[s] < seg | (send_seg[s] = seg & send_frame[s] <= f);
end;

procedure pop_queue(d : dst_t; s : src_t);
begin
  for i : 0..W-2 do
    queue[d][s][i] := queue[d][s][i+1];
  endfor;
  undefine queue[d][s][W-1];
  queue_count[d][s] := queue_count[d][s] - 1;
  assert credit[d][s] < W "credit above W";
  credit[d][s] := credit[d][s] + 1;
end;

-- release bookkeeping

procedure finish_frame(d : dst_t; s : src_t; w : word_t);
var t : tag_t; p : slot_t;
begin
  t := word_tag(w);
  p := word_slot(s, w);
  assert word_dst(s, w) = d "frame released at the wrong destination";
  assert !released[s][w.seg][w.frame] "frame released twice";
  assert t = expected[d] & p = entry_slot(d) & s = entry_src(d)
    "released frame is not the one the entry names";
  if any_released[d] then
    assert key_less(last_tag[d], last_slot[d], last_src[d], t, p, s)
      "frames released out of key order";
  endif;
  released[s][w.seg][w.frame] := true;
  any_released[d] := true;
  last_tag[d] := t;
  last_slot[d] := p;
  last_src[d] := s;
  mode[d] := WAITING;
  undefine open_src[d];
  undefine open_word[d];
  entry[d] := entry[d] + 1;
end;

procedure skip_entry(d : dst_t);
var s : src_t; seg : seg_t;
begin
  s := entry_src(d);
  seg := tag_seg(expected[d]);
  assert (went_absent & s = SOUTH) | skipped_cycle(s, seg)
    "entry skipped while its source was present throughout";
  missed[s][seg][entry_frame(d)] := true;
  entry[d] := entry[d] + 1;

  -- a pass that skips its last entry over a gone table keeps T
  if GONE_TABLE & !entry_valid(d) & table_gone(d) then
    entry[d] := 0;
    synchronized[d] := false;
  endif;
end;

-- start states: slot plans and frame lengths

-- plan choice n sends one frame to n (0, 1) or two frames to (n-2)/2 then
-- (n-2)%2 (2 to 5); destination 0 is the first of source 0 by symmetry
function plan_of(choice : 0..5) : plan_t;
var result : plan_t;
begin
  undefine result;
  if choice < 2 then
    result.count := 1;
    result.dst[0] := choice;
  else
    result.count := 2;
    result.dst[0] := (choice - 2) / 2;
    result.dst[1] := (choice - 2) % 2;
  endif;
  return result;
end;

ruleset first : FIRST_LOW..FIRST_LAST; second : SECOND_LOW..5; renewed : 0..RENEWED_LAST;
        l1 : 1..LENGTH_LAST; l : 0..LATE_LAST do
startstate "plans"
begin
  late := l = 1;
  if first = 0 then
    plan[0][0] := plan_of(0);
  else
    plan[0][0] := plan_of(first + 1);
  endif;
  plan[0][1] := plan_of(second);
  plan[1] := plan[0];
  if CHANGE_TABLES then
    plan[1][0] := plan_of(renewed);
  endif;
  length[0] := 1;
  length[1] := l1;
  for c : cfg_t do
    for d : dst_t do
      build_table(c, d);
    endfor;
  endfor;

  for s : src_t do
    absent[s] := BRING_UP & s = SOUTH;
    send_done[s] := false;
    if BRING_UP then send_seg[s] := 1; else send_seg[s] := 0; endif;
    send_frame[s] := 0;
    send_idx[s] := 0;
    undefine fifo[s];
    fifo_count[s] := 0;
    head_seen[s] := false;
    undefine head_seg[s];
    undefine head_frame[s];
    for seg : seg_t do
      for f : frame_t do
        released[s][seg][f] := false;
        missed[s][seg][f] := false;
      endfor;
    endfor;
  endfor;
  went_absent := false;
  rejoined := false;
  undefine south_left;
  undefine rejoin_seg;
  skip_done := false;
  undefine skip_src;
  undefine skip_seg;

  for d : dst_t do
    for s : src_t do
      undefine queue[d][s];
      queue_count[d][s] := 0;
      credit[d][s] := W;
      -- a window leaves reset while the south row is still absent
      heard[d][s] := !absent[s];
    endfor;
    expected[d] := TAG0;
    entry[d] := 0;
    active[d] := 0;
    mode[d] := WAITING;
    synchronized[d] := true;
    undefine open_src[d];
    undefine open_word[d];
    any_released[d] := false;
    undefine last_tag[d];
    undefine last_slot[d];
    undefine last_src[d];
  endfor;
end;
endruleset;

-- source tile: one word a step while the input fifo has room

ruleset s : src_t do
rule "send"
  !absent[s] & !send_done[s] & fifo_count[s] < FIFO_WORDS
==>
var c : cfg_t;
begin
  c := seg_cfg(send_seg[s]);
  fifo[s][fifo_count[s]].seg := send_seg[s];
  fifo[s][fifo_count[s]].frame := send_frame[s];
  fifo[s][fifo_count[s]].idx := send_idx[s];
  fifo_count[s] := fifo_count[s] + 1;
  if fifo_count[s] = 1 then note_head(s); endif;
  if send_idx[s] < length[s] + 1 then
    send_idx[s] := send_idx[s] + 1;
  else
    send_idx[s] := 0;
    if send_frame[s] + 1 < plan[c][s].count then
      send_frame[s] := send_frame[s] + 1;
    else
      send_frame[s] := 0;
      if send_seg[s] + 1 < CYCLES then
        send_seg[s] := send_seg[s] + 1;
      else
        send_done[s] := true;
      endif;
    endif;
  endif;
end;

-- a source one cycle ahead
rule "skip a cycle"
  SKIP_CYCLE & !skip_done & !absent[s] & !send_done[s] &
  send_frame[s] = 0 & send_idx[s] = 0 & send_seg[s] + 1 < CYCLES
==>
begin
  skip_done := true;
  skip_src := s;
  skip_seg := send_seg[s];
  send_seg[s] := send_seg[s] + 1;
end;
endruleset;

-- allocator: any eligible input, or with KEY_ORDER only the smallest key

ruleset d : dst_t; s : src_t do
rule "grant"
  eligible(d, s) & (!KEY_ORDER | smallest(d, s))
==>
begin
  assert queue_count[d][s] < W "reorder queue overflow";
  credit[d][s] := credit[d][s] - 1;
  queue[d][s][queue_count[d][s]] := fifo[s][0];
  queue_count[d][s] := queue_count[d][s] + 1;
  heard[d][s] := true;
  pop_fifo(s);
end;
endruleset;

-- reorder window

ruleset d : dst_t do

-- at bring-up the tables are committed after the south row is present
rule "next cycle"
  mode[d] = WAITING & !entry_valid(d) &
  !(BRING_UP & expected[d] = TAG0 & absent[SOUTH])
==>
begin
  if expected[d] = (TAG0 + CYCLES - 1) % TAGS then
    mode[d] := FINISHED;
  else
    expected[d] := (expected[d] + 1) % TAGS;
    entry[d] := 0;
    -- commit tag is TAG1
    if expected[d] = TAG1 then
      active[d] := 1;
      if HEARD_AT_COMMIT then
        for s : src_t do
          if !absent[s] then heard[d][s] := true; endif;
        endfor;
      endif;
    endif;
  endif;
end;

rule "skip absent source"
  mode[d] = WAITING & entry_valid(d) & absent[entry_src(d)] & !parked(d)
==>
begin
  skip_entry(d);
end;

rule "skip unheard source"
  HOLD_UNTIL_HEARD & mode[d] = WAITING & entry_valid(d) &
  !absent[entry_src(d)] & !heard[d][entry_src(d)] &
  queue_count[d][entry_src(d)] = 0 & !parked(d)
==>
begin
  skip_entry(d);
end;

-- an output that grants nothing sends its window the key of an input's head
-- frame, so the window may skip on any head key that the source has shown
-- since it was last absent
rule "skip on progress word"
  PROGRESS & synchronized[d] & mode[d] = WAITING & entry_valid(d) & !absent[entry_src(d)] &
  queue_count[d][entry_src(d)] = 0 & head_seen[entry_src(d)] &
  (key_less(expected[d], entry_slot(d), entry_src(d),
            seg_tag(head_seg[entry_src(d)]),
            frame_slot(entry_src(d), head_frame[entry_src(d)]), entry_src(d)) |
   PROGRESS_EQUAL_SKIPS &
   expected[d] = seg_tag(head_seg[entry_src(d)]) &
   entry_slot(d) = frame_slot(entry_src(d), head_frame[entry_src(d)]))
==>
var s : src_t; seg : seg_t; f : frame_t;
begin
  s := entry_src(d);
  seg := tag_seg(expected[d]);
  f := entry_frame(d);
  assert !can_arrive(s, seg, f) "a progress word skipped a frame that can still arrive";
  skip_entry(d);
end;

rule "look at head"
  mode[d] = WAITING & entry_valid(d) & !absent[entry_src(d)] &
  queue_count[d][entry_src(d)] > 0
==>
var s : src_t; w : word_t; t : tag_t; p : slot_t;
begin
  s := entry_src(d);
  w := queue[d][s][0];
  assert w.idx = 0 "window found a non-header word at the head of a queue";
  t := word_tag(w);
  p := word_slot(s, w);
  if !synchronized[d] then
    -- before synchronization only the slot counts, and T comes from the frame
    if p = entry_slot(d) then
      expected[d] := t;
      synchronized[d] := true;
      mode[d] := RELEASING;
    else
      assert went_absent & s = SOUTH "stale frame from a source that was present throughout";
      mode[d] := DISCARDING;
    endif;
    open_src[d] := s;
    open_word[d] := w;
  elsif t = expected[d] & p = entry_slot(d) then
    mode[d] := RELEASING;
    open_src[d] := s;
    open_word[d] := w;
  elsif key_less(t, p, s, expected[d], entry_slot(d), s) then
    assert went_absent & s = SOUTH "stale frame from a source that was present throughout";
    mode[d] := DISCARDING;
    open_src[d] := s;
    open_word[d] := w;
  else
    skip_entry(d);
  endif;
end;

-- a passed frame at the head of another queue would block its source's
-- input fifo, so it is discarded while the window waits
ruleset r : src_t do
rule "discard passed frame of another source"
  STALE_ANY_QUEUE & synchronized[d] & mode[d] = WAITING & entry_valid(d) & r != entry_src(d) &
  queue_count[d][r] > 0 &
  key_less(word_tag(queue[d][r][0]), word_slot(r, queue[d][r][0]), r,
           expected[d], entry_slot(d), entry_src(d))
==>
begin
  assert went_absent & r = SOUTH "stale frame from a source that was present throughout";
  assert queue[d][r][0].idx = 0 "window found a non-header word at the head of a queue";
  mode[d] := DISCARDING;
  open_src[d] := r;
  open_word[d] := queue[d][r][0];
end;
endruleset;

rule "release word"
  mode[d] = RELEASING & queue_count[d][open_src[d]] > 0
==>
var s : src_t; w : word_t;
begin
  s := open_src[d];
  w := queue[d][s][0];
  assert w.seg = open_word[d].seg & w.frame = open_word[d].frame &
         w.idx = open_word[d].idx "word out of order within a frame";
  pop_queue(d, s);
  if w.idx = length[s] + 1 then
    finish_frame(d, s, w);
  else
    open_word[d].idx := w.idx + 1;
  endif;
end;

rule "discard word"
  mode[d] = DISCARDING & queue_count[d][open_src[d]] > 0
==>
var s : src_t; w : word_t;
begin
  s := open_src[d];
  w := queue[d][s][0];
  assert w.seg = open_word[d].seg & w.frame = open_word[d].frame &
         w.idx = open_word[d].idx "word out of order within a stale frame";
  pop_queue(d, s);
  if w.idx = length[s] + 1 then
    mode[d] := WAITING;
    undefine open_src[d];
    undefine open_word[d];
  else
    open_word[d].idx := w.idx + 1;
  endif;
end;

-- the run stops after its last cycle, but a real window goes on and
-- discards every frame of the modelled cycles as stale, from any queue
ruleset s : src_t do
rule "discard after the run"
  mode[d] = FINISHED & queue_count[d][s] > 0
==>
begin
  assert went_absent & s = SOUTH "stale frame from a source that was present throughout";
  pop_queue(d, s);
end;
endruleset;

endruleset;

-- south source leaves once and may rejoin

-- every window whose table is gone has ended its pass
function windows_at_rest() : boolean;
begin
  for d : dst_t do
    if table_gone(d) & mode[d] != FINISHED & !parked(d) then
      return false;
    endif;
  endfor;
  return true;
end;

rule "south absent"
  ABSENCE & !went_absent
==>
begin
  if REJOIN_AFTER_SENT then
    if send_done[SOUTH] then
      south_left := CYCLES;
    elsif send_frame[SOUTH] = 0 & send_idx[SOUTH] = 0 then
      south_left := send_seg[SOUTH];
    else
      south_left := send_seg[SOUTH] + 1;
    endif;
  endif;
  absent[SOUTH] := true;
  went_absent := true;
  send_done[SOUTH] := true;
  undefine fifo[SOUTH];
  fifo_count[SOUTH] := 0;
  head_seen[SOUTH] := false;
  undefine head_seg[SOUTH];
  undefine head_frame[SOUTH];
  for d : dst_t do
    undefine queue[d][SOUTH];
    queue_count[d][SOUTH] := 0;
    credit[d][SOUTH] := W;
    heard[d][SOUTH] := false;
    if mode[d] = RELEASING & open_src[d] = SOUTH then
      -- closed with zeros up to its length
      finish_frame(d, SOUTH, open_word[d]);
    elsif mode[d] = DISCARDING & open_src[d] = SOUTH then
      mode[d] := WAITING;
      undefine open_src[d];
      undefine open_word[d];
    endif;
  endfor;
end;

ruleset t : 0..CYCLES-1 do
rule "south rejoins"
  absent[SOUTH] & !rejoined & (!BRING_UP | t = 1) &
  (!REJOIN_AFTER_SENT | t >= south_left) & (!LONG_ABSENCE | windows_at_rest())
==>
begin
  absent[SOUTH] := false;
  rejoined := true;
  if REJOIN_AFTER_SENT then
    undefine south_left;
    rejoin_seg := t;
  endif;
  -- the tile restarts at slot 0 of the cycle that the fpga is in
  send_done[SOUTH] := false;
  send_seg[SOUTH] := t;
  send_frame[SOUTH] := 0;
  send_idx[SOUTH] := 0;
end;
endruleset;

-- end of run

-- a parked window whose sources stay away waits past the end of the run
function all_finished() : boolean;
begin
  for d : dst_t do
    if mode[d] != FINISHED &
       !(parked(d) & absent[SOUTH] & REJOIN_AFTER_SENT & south_left = CYCLES) then
      return false;
    endif;
  endfor;
  return true;
end;

rule "finished"
  all_finished()
==>
begin
end;

-- properties

invariant "credits within 0 to W and conserved"
  forall d : dst_t do forall s : src_t do
    credit[d][s] + queue_count[d][s] = W
  endforall endforall;

invariant "every frame of a present source is released once"
  all_finished() ->
  forall s : src_t do forall seg : 0..CYCLES-1 do forall f : frame_t do
    (!listed(s, seg, f) | released[s][seg][f] | (went_absent & s = SOUTH))
  endforall endforall endforall;

invariant "every frame of a skipped cycle is counted missed"
  all_finished() ->
  forall s : src_t do forall seg : 0..CYCLES-1 do forall f : frame_t do
    (!skipped_cycle(s, seg) | f >= plan[seg_cfg(seg)][s].count | missed[s][seg][f])
  endforall endforall endforall;

invariant "key order grant is well defined"
  KEY_ORDER ->
  forall d : dst_t do
    (exists s : src_t do eligible(d, s) endexists) ->
    (exists s : src_t do eligible(d, s) & smallest(d, s) endexists)
  endforall;

invariant "a window that lists only the south source releases its frames from the rejoin on"
  REJOIN_AFTER_SENT & rejoined & all_finished() ->
  forall seg : 0..CYCLES-1 do forall f : frame_t do
    (seg < rejoin_seg | !listed(SOUTH, seg, f) |
     !south_only(seg_cfg(seg), plan[seg_cfg(seg)][SOUTH].dst[f]) |
     released[SOUTH][seg][f])
  endforall endforall;
