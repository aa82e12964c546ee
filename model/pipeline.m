const
  NSRC : 2;
  NDST : 2;
  FRAMES : 3;
  LINK_CREDITS : 5;
  FIFO_WORDS : 5;
  KEYS : 3;

  -- run options, rewritten by the makefile for each run
  W : 6;
  STREAM : false;
  WARMUP : 8;
  WAIT : true;
  ROUTE_LOW : 0;
  ROUTE_LAST : 1;

type
  src_t : 0..NSRC-1;
  dst_t : 0..NDST-1;
  frame_t : 0..FRAMES-1;
  idx_t : 0..2;
  entry_t : 0..NSRC*FRAMES;

  word_t : record
    frame : frame_t;
    idx : idx_t;
  end;

  flags_t : array [src_t] of boolean;

  routed_t : record
    src : src_t;
    frame : frame_t;
    idx : idx_t;
  end;

var
  route : array [src_t] of array [frame_t] of dst_t;
  table_length : array [dst_t] of entry_t;
  table_src : array [dst_t] of array [entry_t] of src_t;
  table_frame : array [dst_t] of array [entry_t] of frame_t;

  -- source tile
  send_frame : array [src_t] of frame_t;
  send_idx : array [src_t] of idx_t;
  send_done : array [src_t] of boolean;
  link_credit : array [src_t] of 0..LINK_CREDITS;
  link_valid : array [src_t] of boolean;
  link : array [src_t] of word_t;

  -- crossbar inputs
  fifo : array [src_t] of array [0..FIFO_WORDS-1] of word_t;
  fifo_count : array [src_t] of 0..FIFO_WORDS;
  keys : array [src_t] of array [0..KEYS-1] of frame_t;
  key_count : array [src_t] of 0..KEYS;
  older : array [src_t] of array [src_t] of boolean;
  fifo_credit : flags_t;
  fresh : flags_t;
  copy_has : flags_t;
  copy_key : array [src_t] of frame_t;

  -- crossbar outputs
  credit : array [dst_t] of array [src_t] of 0..W;
  out_valid : array [dst_t] of boolean;
  out : array [dst_t] of routed_t;
  granted : array [dst_t] of boolean;

  -- destination tile
  in_valid : array [dst_t] of boolean;
  inbound : array [dst_t] of routed_t;
  queue : array [dst_t] of array [src_t] of array [0..W-1] of word_t;
  queue_count : array [dst_t] of array [src_t] of 0..W;
  entry : array [dst_t] of entry_t;
  return_valid : array [dst_t] of boolean;
  return_src : array [dst_t] of src_t;

  cycles : 0..WARMUP;

-- keys and tables

-- frame k of every source belongs to emulation cycle k, so keys order by
-- frame, then by source
function key_less(s1 : src_t; k1 : frame_t; s2 : src_t; k2 : frame_t) : boolean;
begin
  return k1 < k2 | (k1 = k2 & s1 < s2);
end;

-- receive tables in key order
procedure build_tables();
var count : entry_t;
begin
  for d : dst_t do
    count := 0;
    for k : frame_t do
      for s : src_t do
        if route[s][k] = d then
          table_src[d][count] := s;
          table_frame[d][count] := k;
          count := count + 1;
        endif;
      endfor;
    endfor;
    table_length[d] := count;
  endfor;
end;

-- input fifo

-- a word written at the last edge waits for one cycle before it can be granted
function ready(s : src_t) : boolean;
begin
  return fifo_count[s] > 0 & !(WAIT & fresh[s] & fifo_count[s] = 1);
end;

-- the frame of the first key has reached the head and is in the order
function started(s : src_t) : boolean;
begin
  return key_count[s] > 0 &
         !(WAIT & fresh[s] & fifo_count[s] = 1 & fifo[s][0].idx = 0);
end;

-- allocation

function returned(d : dst_t; s : src_t) : boolean;
begin
  return return_valid[d] & return_src[d] = s;
end;

function eligible(d : dst_t; s : src_t) : boolean;
begin
  return ready(s) & route[s][fifo[s][0].frame] = d &
         (credit[d][s] > 0 | returned(d, s));
end;

-- the output column selects its mux input
function output_grant(d : dst_t; s : src_t) : boolean;
begin
  if !eligible(d, s) then return false; endif;
  for r : src_t do
    if r != s & eligible(d, r) & older[r][s] then return false; endif;
  endfor;
  return true;
end;

-- the input column pops its fifo, from its own copy of the same terms
function input_grant(s : src_t) : boolean;
var d : dst_t; ok : boolean;
begin
  if !ready(s) then return false; endif;
  d := route[s][fifo[s][0].frame];
  if !(credit[d][s] > 0 | return_valid[d] & return_src[d] = s) then
    return false;
  endif;
  ok := true;
  for r : src_t do
    if r != s & ready(r) & route[r][fifo[r][0].frame] = d &
       (credit[d][r] > 0 | return_valid[d] & return_src[d] = r) &
       older[r][s] then
      ok := false;
    endif;
  endfor;
  return ok;
end;

-- window: the frame of the current entry releases its next word

function releasing(d : dst_t) : boolean;
var s : src_t;
begin
  if entry[d] >= table_length[d] then return false; endif;
  s := table_src[d][entry[d]];
  return queue_count[d][s] > 0 & queue[d][s][0].frame = table_frame[d][entry[d]];
end;

-- one clock edge

procedure clock(send0 : boolean; send1 : boolean);
var
  send : array [src_t] of boolean;
  pop : array [src_t] of boolean;
  grant_src : array [dst_t] of src_t;
  any_grant : array [dst_t] of boolean;
  release : array [dst_t] of boolean;
  release_src : array [dst_t] of src_t;
  next_key : array [src_t] of frame_t;
  has_key : array [src_t] of boolean;
  was_started : array [src_t] of boolean;
  retire : array [src_t] of boolean;
  advance : boolean;
  head_key : array [src_t] of frame_t;
  w : word_t;
begin
  send[0] := send0;
  send[1] := send1;

  -- grants, checked between the replicas
  for d : dst_t do
    any_grant[d] := false;
    undefine grant_src[d];
    for s : src_t do
      if output_grant(d, s) then
        assert !any_grant[d] "two grants at one output";
        any_grant[d] := true;
        grant_src[d] := s;
      endif;
    endfor;
  endfor;
  for s : src_t do
    pop[s] := false;
    for d : dst_t do
      if any_grant[d] & grant_src[d] = s then pop[s] := true; endif;
    endfor;
    assert pop[s] = input_grant(s) "input and output grant copies disagree";
  endfor;

  -- window release decisions from the registered queues
  for d : dst_t do
    release[d] := releasing(d);
    if release[d] then
      release_src[d] := table_src[d][entry[d]];
    else
      undefine release_src[d];
    endif;
  endfor;

  -- next keys, the key of the frame that comes into the order at the next
  -- advance; a header in the link register shows its key in the cycle before
  -- it is written
  for s : src_t do
    was_started[s] := started(s);
    retire[s] := pop[s] & fifo[s][0].idx = 2;
    has_key[s] := false;
    undefine next_key[s];
    if !was_started[s] & key_count[s] >= 1 then
      has_key[s] := true;
      next_key[s] := keys[s][0];
    elsif was_started[s] & key_count[s] >= 2 then
      has_key[s] := true;
      next_key[s] := keys[s][1];
    elsif link_valid[s] & link[s].idx = 0 then
      has_key[s] := true;
      next_key[s] := link[s].frame;
    endif;
  endfor;

  -- destination tile: release, queue write, inbound link register
  for d : dst_t do
    if release[d] then
      w := queue[d][release_src[d]][0];
      for i : 0..W-2 do
        queue[d][release_src[d]][i] := queue[d][release_src[d]][i+1];
      endfor;
      undefine queue[d][release_src[d]][W-1];
      queue_count[d][release_src[d]] := queue_count[d][release_src[d]] - 1;
      if w.idx = 2 then
        entry[d] := entry[d] + 1;
        if STREAM & entry[d] = table_length[d] then entry[d] := 0; endif;
      endif;
    endif;
    if in_valid[d] then
      assert queue_count[d][inbound[d].src] < W "reorder queue overflow";
      queue[d][inbound[d].src][queue_count[d][inbound[d].src]].frame := inbound[d].frame;
      queue[d][inbound[d].src][queue_count[d][inbound[d].src]].idx := inbound[d].idx;
      queue_count[d][inbound[d].src] := queue_count[d][inbound[d].src] + 1;
    endif;
    in_valid[d] := out_valid[d];
    inbound[d] := out[d];
  endfor;

  -- crossbar outputs and credit counters
  for d : dst_t do
    for s : src_t do
      if returned(d, s) & !(any_grant[d] & grant_src[d] = s) then
        assert credit[d][s] < W "credit above W";
        credit[d][s] := credit[d][s] + 1;
      elsif !returned(d, s) & any_grant[d] & grant_src[d] = s then
        assert credit[d][s] > 0 "credit below zero";
        credit[d][s] := credit[d][s] - 1;
      endif;
    endfor;
    granted[d] := any_grant[d];
    out_valid[d] := any_grant[d];
    if any_grant[d] then
      out[d].src := grant_src[d];
      out[d].frame := fifo[grant_src[d]][0].frame;
      out[d].idx := fifo[grant_src[d]][0].idx;
    else
      undefine out[d];
    endif;
    return_valid[d] := release[d];
    if release[d] then
      return_src[d] := release_src[d];
    else
      undefine return_src[d];
    endif;
  endfor;

  -- crossbar inputs: pop, write, key queue, age matrix
  for s : src_t do
    if pop[s] then
      if fifo[s][0].idx = 2 then
        for i : 0..KEYS-2 do
          if i + 1 < key_count[s] then
            keys[s][i] := keys[s][i+1];
          else
            undefine keys[s][i];
          endif;
        endfor;
        undefine keys[s][KEYS-1];
        key_count[s] := key_count[s] - 1;
      endif;
      for i : 0..FIFO_WORDS-2 do
        fifo[s][i] := fifo[s][i+1];
      endfor;
      undefine fifo[s][FIFO_WORDS-1];
      fifo_count[s] := fifo_count[s] - 1;
    endif;
    if link_valid[s] then
      assert fifo_count[s] < FIFO_WORDS "input fifo overflow";
      fifo[s][fifo_count[s]] := link[s];
      fifo_count[s] := fifo_count[s] + 1;
      if link[s].idx = 0 then
        assert key_count[s] < KEYS "key queue overflow";
        keys[s][key_count[s]] := link[s].frame;
        key_count[s] := key_count[s] + 1;
      endif;
    endif;
    fresh[s] := link_valid[s];
    fifo_credit[s] := pop[s];
  endfor;

  -- age matrix from the copies of last cycle's next keys
  -- A frame that comes into the order at this edge is compared by the copy
  -- of its key, which must be the key that its head now carries.
  for s : src_t do
    undefine head_key[s];
    if started(s) then
      advance := !was_started[s] | retire[s];
      if advance then
        assert copy_has[s] & copy_key[s] = keys[s][0]
          "a new head was compared by another key";
        head_key[s] := copy_key[s];
      else
        head_key[s] := keys[s][0];
      endif;
    endif;
  endfor;
  for s : src_t do
    for r : src_t do
      if s != r & started(s) & started(r) then
        older[s][r] := key_less(s, head_key[s], r, head_key[r]);
      else
        undefine older[s][r];
      endif;
    endfor;
  endfor;
  for s : src_t do
    copy_has[s] := has_key[s];
    if has_key[s] then
      copy_key[s] := next_key[s];
    else
      undefine copy_key[s];
    endif;
  endfor;

  -- source tile: outbound credit and link register
  for s : src_t do
    if send[s] then
      assert link_credit[s] > 0 "outbound credit below zero";
      link_valid[s] := true;
      link[s].frame := send_frame[s];
      link[s].idx := send_idx[s];
      if send_idx[s] < 2 then
        send_idx[s] := send_idx[s] + 1;
      else
        send_idx[s] := 0;
        if send_frame[s] < FRAMES - 1 then
          send_frame[s] := send_frame[s] + 1;
        elsif STREAM then
          send_frame[s] := 0;
        else
          send_done[s] := true;
        endif;
      endif;
    else
      link_valid[s] := false;
      undefine link[s];
    endif;
  endfor;
end;

-- the credit arriving on xbar_out_credit is counted at the clock edge and
-- spent from the next cycle on
procedure count_link_credits(send0 : boolean; send1 : boolean; before : flags_t);
begin
  for s : src_t do
    if before[s] & !((s = 0 & send0) | (s = 1 & send1)) then
      assert link_credit[s] < LINK_CREDITS "outbound credit above 5";
      link_credit[s] := link_credit[s] + 1;
    elsif !before[s] & ((s = 0 & send0) | (s = 1 & send1)) then
      link_credit[s] := link_credit[s] - 1;
    endif;
  endfor;
end;

function may_send(s : src_t) : boolean;
begin
  return s < NSRC & !send_done[s] & link_credit[s] > 0 & (!STREAM | s = 0);
end;

function finished() : boolean;
begin
  for s : src_t do
    if !send_done[s] | fifo_count[s] > 0 | link_valid[s] then return false; endif;
  endfor;
  for d : dst_t do
    if entry[d] < table_length[d] | in_valid[d] | out_valid[d] then return false; endif;
  endfor;
  return true;
end;

-- destination 0 takes the first frame of source 0, by symmetry
ruleset r00 : 0..0; r01 : dst_t; r02 : dst_t; r10 : ROUTE_LOW..ROUTE_LAST; r11 : dst_t;
        r12 : dst_t do
startstate "routes"
begin
  route[0][0] := r00;
  route[0][1] := r01;
  route[0][2] := r02;
  route[1][0] := r10;
  route[1][1] := r11;
  route[1][2] := r12;
  undefine table_src;
  undefine table_frame;
  if STREAM then
    -- source 0 streams to destination 0, source 1 stays idle
    for k : frame_t do
      route[0][k] := 0;
      route[1][k] := 1;
    endfor;
  endif;
  build_tables();
  for s : src_t do
    send_frame[s] := 0;
    send_idx[s] := 0;
    send_done[s] := STREAM & s = 1;
    link_credit[s] := LINK_CREDITS;
    link_valid[s] := false;
    undefine link[s];
    undefine fifo[s];
    fifo_count[s] := 0;
    undefine keys[s];
    key_count[s] := 0;
    undefine older[s];
    fifo_credit[s] := false;
    fresh[s] := false;
    copy_has[s] := false;
    undefine copy_key[s];
  endfor;
  for d : dst_t do
    for s : src_t do
      credit[d][s] := W;
      undefine queue[d][s];
      queue_count[d][s] := 0;
    endfor;
    out_valid[d] := false;
    undefine out[d];
    granted[d] := false;
    in_valid[d] := false;
    undefine inbound[d];
    entry[d] := 0;
    return_valid[d] := false;
    undefine return_src[d];
  endfor;
  cycles := 0;
end;
endruleset;

-- each source sends or holds in every cycle; a streaming source always sends

ruleset send0 : boolean; send1 : boolean do
rule "clock"
  !finished() &
  (send0 -> may_send(0)) & (send1 -> may_send(1)) &
  (STREAM -> (send0 = may_send(0) & !send1))
==>
var before : flags_t;
begin
  before := fifo_credit;
  clock(send0, send1);
  count_link_credits(send0, send1, before);
  if cycles < WARMUP then cycles := cycles + 1; endif;
end;
endruleset;

rule "finished"
  finished()
==>
begin
end;

-- checks on the registers of every cycle

invariant "age matrix equals the key order of the heads"
  forall s : src_t do forall r : src_t do
    (s != r & started(s) & started(r)) ->
    (older[s][r] = key_less(s, keys[s][0], r, keys[r][0]))
  endforall endforall;

invariant "head word belongs to the first frame of the key queue"
  forall s : src_t do
    fifo_count[s] > 0 -> (key_count[s] > 0 & fifo[s][0].frame = keys[s][0])
  endforall;

invariant "reorder credits conserved"
  forall d : dst_t do forall s : src_t do
    credit[d][s]
    + (out_valid[d] & out[d].src = s ? 1 : 0)
    + (in_valid[d] & inbound[d].src = s ? 1 : 0)
    + queue_count[d][s]
    + (returned(d, s) ? 1 : 0) = W
  endforall endforall;

invariant "outbound credits conserved"
  forall s : src_t do
    link_credit[s] + (link_valid[s] ? 1 : 0) + fifo_count[s]
    + (fifo_credit[s] ? 1 : 0) = LINK_CREDITS
  endforall;

invariant "one source streams at full rate"
  (STREAM & cycles = WARMUP) -> granted[0];
