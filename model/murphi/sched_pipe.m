-- CONSTANTS

const
  LINKS: 4;           -- 2 x 2 tiles
  SEGMENTS: 4;        -- segments a picture
  PICTURES: 2;
  SLOTS: 4;
  RESERVE: 2;
  WINDOW: 2;          -- released-seq window kept per tag
  PACKETS: 2;         -- side packets a link carries a picture
  WORDS: 2;           -- header and last; the last word also carries parameters
  STRIPS: 2;
  STRIP_LENGTH: 2;
  STREAM_ROWS: 2;     -- band reads from stream start to release
  PATIENCE: 12;       -- cycles without progress that an eager environment may see

  -- design choices, each can be turned off to replay its counterexample
  LOOKUP_STALL: true;   -- no lookup while the write stage holds a header
  ROUND_ROBIN: true;    -- header arbiter rotates past the link it served
  READY_LEVEL: true;    -- ready vector recomputed from the tables every cycle
  TAG_WINDOW: true;     -- P and its window kept per tag, not only for the oldest picture

-- TYPES

type
  link_t: 0..LINKS-1;
  segment_t: 0..SEGMENTS-1;
  picture_t: 0..PICTURES-1;
  tag_t: 0..1;
  slot_t: 0..SLOTS-1;
  side_t: 0..1;
  strip_t: 0..STRIPS-1;
  along_t: 0..STRIP_LENGTH-1;
  word_t: 0..PICTURES*PACKETS*WORDS;
  window_t: 0..WINDOW-1;
  count_t: 0..SEGMENTS;
  input_t: 0..(1 << (LINKS + 2)) - 1;   -- link words offered, lanes finish, software load

  action_t: enum { attach, allocate, refuse };

  owner_t: record
    picture: picture_t;   -- the hardware sees only its tag
    segment: segment_t;
  end;

  slot_state: record
    busy: boolean;
    owner: owner_t;
    arrived: array[side_t] of boolean;
    done: array[side_t] of boolean;
    param: array[side_t] of owner_t;
    issued: boolean;
    ready_flag: boolean;   -- only used without READY_LEVEL
  end;

  crossbar_state: record
    valid: boolean;
    slot: slot_t;
  end;

  write_stage: record
    valid: boolean;
    link: link_t;
    action: action_t;
    slot: slot_t;
  end;

  descriptor: record
    owner: owner_t;
    slot: slot_t;
    param: array[side_t] of owner_t;
  end;

  state_t: record
    position: array[link_t] of word_t;          -- next word at the FIFO head
    link_slot: array[link_t] of slot_t;          -- slot of the packet in progress
    crossbar: array[link_t] of crossbar_state;   -- word between FIFO and bank write
    write: write_stage;                          -- allocation write stage
    pointer: link_t;                             -- header arbiter
    slot: array[slot_t] of slot_state;
    ready: array[slot_t] of boolean;             -- ready vector register
    strip_tag: array[strip_t] of tag_t;
    strip_progress: array[strip_t] of along_t;
    lowest: array[tag_t] of count_t;             -- P
    released: array[tag_t] of array[window_t] of boolean;
    streaming: boolean;
    rows_left: 0..STREAM_ROWS;
    stream: descriptor;
    lane_valid: boolean;
    lane: descriptor;
    left_lanes: array[tag_t] of count_t;
    oldest: picture_t;
    ended: array[picture_t] of boolean;
    copy_loaded: array[tag_t] of boolean;
    copy_picture: array[tag_t] of picture_t;
    loaded: 0..PICTURES;
    carry: array[strip_t] of owner_t;
    idle: 0..PATIENCE;
  end;

-- STATE

var
  st: state_t;

-- GEOMETRY

-- Same picture as the link and slot model: seq 0 V(0,0) links 0 and 1,
-- seq 1 H(0,0) links 0 and 2, seq 2 V(0,1) links 2 and 3, seq 3 H(0,1) links 1 and 3.

function packet_segment(k: link_t; p: 0..PACKETS-1): segment_t;
begin
  switch k
  case 0: if p = 0 then return 0; else return 1; endif;
  case 1: if p = 0 then return 0; else return 3; endif;
  case 2: if p = 0 then return 1; else return 2; endif;
  else    if p = 0 then return 2; else return 3; endif;
  endswitch;
end;

function packet_side(k: link_t; p: 0..PACKETS-1): side_t;
begin
  switch k
  case 0: return 0;
  case 1: if p = 0 then return 1; else return 0; endif;
  case 2: if p = 0 then return 1; else return 0; endif;
  else    return 1;
  endswitch;
end;

function strip_of(g: segment_t): strip_t;
begin
  return g % 2;
end;

function along_of(g: segment_t): along_t;
begin
  return g / 2;
end;

function word_picture(w: word_t): picture_t;
begin
  return w / (PACKETS * WORDS);
end;

function word_segment(k: link_t; w: word_t): segment_t;
begin
  return packet_segment(k, (w / WORDS) % PACKETS);
end;

function word_side(k: link_t; w: word_t): side_t;
begin
  return packet_side(k, (w / WORDS) % PACKETS);
end;

function word_kind(w: word_t): 0..WORDS-1;
begin
  return w % WORDS;
end;

-- ENVIRONMENT

-- The cores start picture N + 2 only after software has seen picture N end.
function word_waiting(k: link_t): boolean;
var w: word_t;
begin
  w := st.position[k];
  if w = PICTURES*PACKETS*WORDS then return false; endif;
  return word_picture(w) < 2 | st.ended[word_picture(w) - 2];
end;

function loadable(): boolean;
begin
  return st.loaded < PICTURES & !st.copy_loaded[st.loaded % 2]
       & (st.loaded < 2 | st.ended[st.loaded - 2]);
end;

function offered(i: input_t; k: link_t): boolean;
begin
  return ((i >> k) & 1) = 1;
end;

function lanes_finish(i: input_t): boolean;
begin
  return ((i >> LINKS) & 1) = 1;
end;

function software_loads(i: input_t): boolean;
begin
  return ((i >> (LINKS + 1)) & 1) = 1;
end;

-- An input is eager when it offers every word there is, finishes the lanes and loads what it can.
function eager(i: input_t): boolean;
begin
  for k: link_t do
    if word_waiting(k) & !offered(i, k) then return false; endif;
  endfor;
  return (st.lane_valid -> lanes_finish(i)) & (loadable() -> software_loads(i));
end;

-- Inputs that differ only in bits that nothing reads give the same successor.
function canonical(i: input_t): boolean;
begin
  for k: link_t do
    if !word_waiting(k) & offered(i, k) then return false; endif;
  endfor;
  return (lanes_finish(i) -> st.lane_valid) & (software_loads(i) -> loadable());
end;

-- LOOKUP

function head_is_header(k: link_t): boolean;
begin
  return word_waiting(k) & word_kind(st.position[k]) = 0;
end;

function lookup(t: tag_t; g: segment_t): 0..SLOTS;
begin
  for s: slot_t do
    if st.slot[s].busy & st.slot[s].owner.picture % 2 = t & st.slot[s].owner.segment = g then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !st.slot[s].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free(): 0..SLOTS;
begin
  for s: slot_t do
    if !st.slot[s].busy then return s; endif;
  endfor;
  return SLOTS;
end;

-- Without TAG_WINDOW only the oldest picture has a P, and the other picture is held to P = 0.
function may_allocate(p: picture_t; g: segment_t): boolean;
var t: tag_t;
begin
  t := p % 2;
  if first_free() = SLOTS then return false; endif;
  if !TAG_WINDOW & t != st.oldest % 2 then return g < WINDOW & free_count() > RESERVE; endif;
  if g >= st.lowest[t] + WINDOW then return false; endif;
  return free_count() > RESERVE | (t = st.oldest % 2 & g < st.lowest[t] + RESERVE);
end;

function records_release(t: tag_t): boolean;
begin
  return TAG_WINDOW | t = st.oldest % 2;
end;

-- SCHEDULER TABLES

-- Everything but the words: copy loaded, strip at this segment, not yet issued.
function may_issue(s: slot_t): boolean;
var g: segment_t; t: tag_t;
begin
  g := st.slot[s].owner.segment;
  t := st.slot[s].owner.picture % 2;
  return !st.slot[s].issued & st.copy_loaded[t]
       & st.strip_tag[strip_of(g)] = t & st.strip_progress[strip_of(g)] = along_of(g);
end;

function ready_now(s: slot_t): boolean;
begin
  return st.slot[s].busy & st.slot[s].done[0] & st.slot[s].done[1] & may_issue(s);
end;

function older(a: slot_t; b: slot_t): boolean;
var ta: tag_t; tb: tag_t;
begin
  ta := st.slot[a].owner.picture % 2;
  tb := st.slot[b].owner.picture % 2;
  if ta != tb then return ta = st.oldest % 2; endif;
  return st.slot[a].owner.segment < st.slot[b].owner.segment;
end;

function pick(): 0..SLOTS;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for s: slot_t do
    if st.ready[s] then
      -- A stale entry is handed to the issue stage, which reports it.
      if !st.slot[s].busy | st.slot[s].issued then return s; endif;
      if best = SLOTS then
        best := s;
      elsif older(s, best) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

-- CLOCK

ruleset i: input_t do
  rule "clock"
    canonical(i)
  ==>
  var
    n: state_t;
    progress: boolean;
    w: word_t;
    p: picture_t;
    g: segment_t;
    d: side_t;
    s: 0..SLOTS;
    k: link_t;
    t: tag_t;
    served: boolean;
    action: action_t;
  begin
    n := st;
    progress := false;

    -- bank write from the crossbar register
    for l: link_t do
      if st.crossbar[l].valid then
        w := st.position[l] - 1;
        p := word_picture(w);
        g := word_segment(l, w);
        d := word_side(l, w);
        s := st.crossbar[l].slot;
        if !st.slot[s].busy | st.slot[s].owner.picture != p | st.slot[s].owner.segment != g then
          error "word lands in another segment's slot";
        endif;
        n.slot[s].param[d].picture := p;
        n.slot[s].param[d].segment := g;
        if word_kind(w) = WORDS - 1 then
          n.slot[s].done[d] := true;
          if !READY_LEVEL & st.slot[s].done[1 - d] & may_issue(s) then
            n.slot[s].ready_flag := true;
          endif;
        endif;
      endif;
    endfor;

    -- FIFO heads
    for l: link_t do
      n.crossbar[l].valid := false;
      undefine n.crossbar[l].slot;
      if offered(i, l) & !head_is_header(l) & word_waiting(l) then
        if isundefined(st.link_slot[l]) then error "body word without a header"; endif;
        n.crossbar[l].valid := true;
        n.crossbar[l].slot := st.link_slot[l];
        n.position[l] := st.position[l] + 1;
        if word_kind(st.position[l]) = WORDS - 1 then undefine n.link_slot[l]; endif;
        progress := true;
      endif;
    endfor;

    -- allocation write stage
    n.write.valid := false;
    undefine n.write.link;
    undefine n.write.action;
    undefine n.write.slot;
    if st.write.valid & st.write.action != refuse then
      k := st.write.link;
      w := st.position[k];
      p := word_picture(w);
      g := word_segment(k, w);
      d := word_side(k, w);
      s := st.write.slot;
      if st.write.action = allocate then
        if st.slot[s].busy then error "slot owned by two segments"; endif;
        for o: slot_t do
          if st.slot[o].busy & st.slot[o].owner.picture = p & st.slot[o].owner.segment = g then
            error "segment owns two slots";
          endif;
        endfor;
        n.slot[s].busy := true;
        n.slot[s].owner.picture := p;
        n.slot[s].owner.segment := g;
      else
        if !st.slot[s].busy | st.slot[s].owner.picture != p | st.slot[s].owner.segment != g then
          error "header attaches to another segment's slot";
        endif;
        if st.slot[s].arrived[d] then error "second header for one side"; endif;
      endif;
      n.slot[s].arrived[d] := true;
      n.link_slot[k] := s;
      n.position[k] := w + 1;
      progress := true;
    endif;

    -- allocation lookup, one header a cycle
    if !(LOOKUP_STALL & st.write.valid) then
      served := false;
      for r: link_t do
        k := (st.pointer + r) % LINKS;
        if !served & offered(i, k) & head_is_header(k) & !(st.write.valid & st.write.link = k) then
          served := true;
          w := st.position[k];
          p := word_picture(w);
          g := word_segment(k, w);
          s := lookup(p % 2, g);
          if s != SLOTS then
            action := attach;
          elsif may_allocate(p, g) then
            action := allocate;
            s := first_free();
          else
            action := refuse;
          endif;
          n.write.valid := true;
          n.write.link := k;
          n.write.action := action;
          if action != refuse then n.write.slot := s; endif;
          if ROUND_ROBIN then n.pointer := (k + 1) % LINKS; endif;
        endif;
      endfor;
    endif;

    -- ready vector
    for o: slot_t do
      if READY_LEVEL then
        n.ready[o] := ready_now(o);
      else
        n.ready[o] := st.slot[o].ready_flag;
      endif;
    endfor;

    -- oldest-first issue
    if !st.streaming then
      s := pick();
      if s != SLOTS then
        if !st.slot[s].busy | st.slot[s].issued then error "ready vector names a released or issued slot"; endif;
        p := st.slot[s].owner.picture;
        g := st.slot[s].owner.segment;
        if st.copy_picture[p % 2] != p then error "segment issues with another picture's coefficients"; endif;
        if along_of(g) > 0 & (isundefined(st.carry[strip_of(g)].picture)
                             | st.carry[strip_of(g)].picture != p | st.carry[strip_of(g)].segment + 2 != g) then
          error "segment streams before its predecessor on the strip";
        endif;
        n.slot[s].issued := true;
        n.slot[s].ready_flag := false;
        n.streaming := true;
        n.rows_left := STREAM_ROWS;
        n.stream.owner := st.slot[s].owner;
        n.stream.slot := s;
        n.stream.param := st.slot[s].param;
        progress := true;
      endif;
    endif;

    -- stream and release after the last band read
    if st.streaming & (st.rows_left > 1 | !st.lane_valid | lanes_finish(i)) then
      n.rows_left := st.rows_left - 1;
      progress := true;
      if st.rows_left = 1 then
        s := st.stream.slot;
        p := st.stream.owner.picture;
        g := st.stream.owner.segment;
        t := p % 2;
        if !st.slot[s].busy then error "release of a free slot"; endif;
        undefine n.slot[s];
        n.slot[s].busy := false;
        n.slot[s].issued := false;
        n.slot[s].ready_flag := false;
        for e: side_t do
          n.slot[s].arrived[e] := false;
          n.slot[s].done[e] := false;
        endfor;

        if records_release(t) then
          if g < st.lowest[t] | g >= st.lowest[t] + WINDOW then error "release outside the window"; endif;
          n.released[t][g - st.lowest[t]] := true;
        endif;

        n.carry[strip_of(g)] := st.stream.owner;
        if along_of(g) = STRIP_LENGTH - 1 then
          n.strip_progress[strip_of(g)] := 0;
          n.strip_tag[strip_of(g)] := 1 - t;
        else
          n.strip_progress[strip_of(g)] := along_of(g) + 1;
        endif;

        n.streaming := false;
        undefine n.stream;
        n.lane_valid := true;
        n.lane := st.stream;
      endif;
    endif;

    -- P steps over one released seq a cycle
    for u: tag_t do
      if st.released[u][0] & n.released[u][0] then
        for x: window_t do
          if x < WINDOW - 1 then n.released[u][x] := n.released[u][x + 1]; else n.released[u][x] := false; endif;
        endfor;
        n.lowest[u] := st.lowest[u] + 1;
      endif;
    endfor;

    -- lanes and picture end
    if st.lane_valid & lanes_finish(i) then
      p := st.lane.owner.picture;
      g := st.lane.owner.segment;
      t := p % 2;
      for e: side_t do
        if st.lane.param[e].picture != p | st.lane.param[e].segment != g then
          error "lanes filter with another segment's parameters";
        endif;
      endfor;
      -- The stream's last band read refills the lane in this same cycle.
      if !(st.streaming & st.rows_left = 1) then
        n.lane_valid := false;
        undefine n.lane;
      endif;
      progress := true;
      if st.left_lanes[t] = SEGMENTS - 1 then
        if p != st.oldest then error "picture ends before the older picture"; endif;
        n.left_lanes[t] := 0;
        n.ended[p] := true;
        n.copy_loaded[t] := false;
        n.lowest[t] := 0;
        for x: window_t do n.released[t][x] := false; endfor;
        if p < PICTURES - 1 then n.oldest := p + 1; endif;
      else
        n.left_lanes[t] := st.left_lanes[t] + 1;
      endif;
    endif;

    -- software
    if software_loads(i) then
      n.copy_loaded[st.loaded % 2] := true;
      n.copy_picture[st.loaded % 2] := st.loaded;
      n.loaded := st.loaded + 1;
      progress := true;
    endif;

    -- progress watch
    if progress | !eager(i) then
      n.idle := 0;
    elsif !forall q: picture_t do st.ended[q] end then
      if st.idle = PATIENCE then error "no progress with every input offered"; endif;
      n.idle := st.idle + 1;
    endif;

    st := n;
  end;
endruleset;

-- START

startstate
begin
  undefine st;
  for k: link_t do
    st.position[k] := 0;
    st.crossbar[k].valid := false;
  endfor;
  st.write.valid := false;
  st.pointer := 0;
  for s: slot_t do
    st.slot[s].busy := false;
    st.slot[s].issued := false;
    st.slot[s].ready_flag := false;
    for d: side_t do
      st.slot[s].arrived[d] := false;
      st.slot[s].done[d] := false;
    endfor;
    st.ready[s] := false;
  endfor;
  for k: strip_t do
    st.strip_tag[k] := 0;
    st.strip_progress[k] := 0;
  endfor;
  for t: tag_t do
    st.lowest[t] := 0;
    for x: window_t do st.released[t][x] := false; endfor;
    st.left_lanes[t] := 0;
    st.copy_loaded[t] := false;
  endfor;
  st.streaming := false;
  st.rows_left := 0;
  st.lane_valid := false;
  st.oldest := 0;
  for p: picture_t do st.ended[p] := false; endfor;
  st.loaded := 0;
  st.idle := 0;
end;

-- COLLISIONS THAT MUST OCCUR

function same_header(a: link_t; b: link_t): boolean;
begin
  return head_is_header(a) & head_is_header(b)
       & word_picture(st.position[a]) = word_picture(st.position[b])
       & word_segment(a, st.position[a]) = word_segment(b, st.position[b]);
end;

function last_in_crossbar(k: link_t): boolean;
begin
  return st.crossbar[k].valid & word_kind(st.position[k] - 1) = WORDS - 1;
end;

cover "two links offer headers of one segment that has no slot"
  exists a: link_t do exists b: link_t do
    a < b & same_header(a, b)
    & lookup(word_picture(st.position[a]) % 2, word_segment(a, st.position[a])) = SLOTS
  end end;

cover "a header can be looked up in the cycle of a release"
  st.streaming & st.rows_left = 1 & !st.write.valid & exists k: link_t do head_is_header(k) end;

cover "a completion is written while the issue stage picks"
  !st.streaming & (exists s: slot_t do st.ready[s] end) & exists k: link_t do last_in_crossbar(k) end;

cover "both last words of a segment are written in one cycle"
  exists a: link_t do exists b: link_t do
    a < b & last_in_crossbar(a) & last_in_crossbar(b) & st.crossbar[a].slot = st.crossbar[b].slot
  end end;

cover "a picture can end in the cycle of a header of the next picture"
  st.lane_valid & st.left_lanes[st.oldest % 2] = SEGMENTS - 1 & !st.write.valid
  & exists k: link_t do head_is_header(k) & word_picture(st.position[k]) != st.oldest end;

cover "a header is refused with a slot free"
  st.write.valid & st.write.action = refuse & first_free() != SLOTS;

