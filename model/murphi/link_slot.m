-- CONSTANTS

const
  CORES: 4;           -- 2 x 2 tiles, one core a tile
  SEGMENTS: 4;        -- segments a picture
  PICTURES: 3;        -- tags 0, 1, 0
  SLOTS: 4;
  RESERVE: 2;
  DEPTH: 2;           -- link FIFO entries
  CREDIT_INIT: 1;
  CREDIT_INIT_LAST: 2;  -- credits granted on link 3
  LANE_DEPTH: 1;      -- segments between stream end and the end of the lanes
  PACKETS: 2;         -- side packets a core sends a picture
  WORDS: 3;           -- header, body, last; the last word also carries parameters
  STRIPS: 2;
  STRIP_LENGTH: 2;

  -- design choices, each can be turned off to replay its counterexample
  STRIP_TAG: true;          -- a strip belongs to one picture until its last segment streams
  DESCRIPTOR_PARAMS: true;  -- the lanes take the parameters from the descriptor

-- TYPES

type
  core_t: 0..CORES-1;
  segment_t: 0..SEGMENTS-1;
  picture_t: 0..PICTURES-1;
  tag_t: 0..1;
  slot_t: 0..SLOTS-1;
  side_t: 0..1;
  strip_t: 0..STRIPS-1;
  along_t: 0..STRIP_LENGTH-1;
  word_t: 0..PICTURES*PACKETS*WORDS;
  credit_t: 0..DEPTH;
  count_t: 0..SEGMENTS;
  lane_t: 0..LANE_DEPTH-1;

  owner_t: record
    picture: picture_t;
    segment: segment_t;
  end;

  link_state: record
    enabled: boolean;
    sent: word_t;        -- words the core has sent
    taken: word_t;       -- words the ingress has taken off the FIFO
    credit: credit_t;    -- credits the core holds
    owed: credit_t;      -- credit pulses not yet sent
    slot: slot_t;        -- slot of the packet in progress
  end;

  slot_state: record
    busy: boolean;
    owner: owner_t;
    arrived: array[side_t] of boolean;
    done: array[side_t] of boolean;
    param: array[side_t] of owner_t;   -- whose parameter words the slot holds
    issued: boolean;
  end;

  descriptor: record
    owner: owner_t;
    slot: slot_t;
    param: array[side_t] of owner_t;
  end;

-- STATE

var
  link: array[core_t] of link_state;
  slot: array[slot_t] of slot_state;
  released: array[picture_t] of array[segment_t] of boolean;
  strip_picture: array[strip_t] of picture_t;
  strip_progress: array[strip_t] of 0..STRIP_LENGTH;
  carry: array[strip_t] of owner_t;
  streaming: boolean;
  stream: descriptor;
  lanes: array[lane_t] of descriptor;
  lane_count: 0..LANE_DEPTH;
  left_lanes: array[picture_t] of count_t;
  ended: array[picture_t] of boolean;
  copy_loaded: array[tag_t] of boolean;
  copy_picture: array[tag_t] of picture_t;
  loaded: array[picture_t] of boolean;

-- GEOMETRY

-- Export order of a 2 x 2 CTU picture with one CTU a tile:
-- seq 0 V(0,0) cores 0 and 1, seq 1 H(0,0) cores 0 and 2,
-- seq 2 V(0,1) cores 2 and 3, seq 3 H(0,1) cores 1 and 3.
-- Seq 2 reads the carry of seq 0, so it waits for all four cores.

function packet_segment(k: core_t; p: 0..PACKETS-1): segment_t;
begin
  switch k
  case 0: if p = 0 then return 0; else return 1; endif;
  case 1: if p = 0 then return 0; else return 3; endif;
  case 2: if p = 0 then return 1; else return 2; endif;
  else    if p = 0 then return 2; else return 3; endif;
  endswitch;
end;

function packet_side(k: core_t; p: 0..PACKETS-1): side_t;
begin
  switch k
  case 0: return 0;
  case 1: if p = 0 then return 1; else return 0; endif;
  case 2: if p = 0 then return 1; else return 0; endif;
  else    return 1;
  endswitch;
end;

function strip_of(s: segment_t): strip_t;
begin
  return s % 2;
end;

function along_of(s: segment_t): along_t;
begin
  return s / 2;
end;

function word_picture(w: word_t): picture_t;
begin
  return w / (PACKETS * WORDS);
end;

function word_packet(w: word_t): 0..PACKETS-1;
begin
  return (w / WORDS) % PACKETS;
end;

function word_kind(w: word_t): 0..WORDS-1;
begin
  return w % WORDS;
end;

function credit_init(k: core_t): credit_t;
begin
  if k = CORES - 1 then return CREDIT_INIT_LAST; else return CREDIT_INIT; endif;
end;

-- PICTURES AND SLOTS

function oldest_picture(): picture_t;
begin
  for p: picture_t do
    if !ended[p] then return p; endif;
  endfor;
  return PICTURES-1;
end;

function lowest_unreleased(p: picture_t): count_t;
begin
  for s: segment_t do
    if !released[p][s] then return s; endif;
  endfor;
  return SEGMENTS;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slot[s].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function lookup(t: tag_t; g: segment_t): 0..SLOTS;
begin
  for s: slot_t do
    if slot[s].busy & slot[s].owner.picture % 2 = t & slot[s].owner.segment = g then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function first_free(): 0..SLOTS;
begin
  for s: slot_t do
    if !slot[s].busy then return s; endif;
  endfor;
  return SLOTS;
end;

function may_allocate(p: picture_t; g: segment_t): boolean;
var lowest: count_t;
begin
  lowest := lowest_unreleased(p);
  if first_free() = SLOTS then return false; endif;
  return free_slots() > RESERVE | (p = oldest_picture() & g < lowest + RESERVE);
end;

function header_waits(k: core_t): boolean;
var w: word_t; p: picture_t; g: segment_t;
begin
  w := link[k].taken;
  if w = link[k].sent | word_kind(w) != 0 then return false; endif;
  p := word_picture(w);
  g := packet_segment(k, word_packet(w));
  return lookup(p % 2, g) = SLOTS & !may_allocate(p, g);
end;

function strip_ready(s: slot_t): boolean;
var g: segment_t; k: strip_t;
begin
  g := slot[s].owner.segment;
  k := strip_of(g);
  if STRIP_TAG then
    return strip_picture[k] = slot[s].owner.picture & strip_progress[k] = along_of(g);
  else
    return strip_progress[k] = along_of(g);
  endif;
end;

function ready(s: slot_t): boolean;
begin
  return slot[s].busy & slot[s].done[0] & slot[s].done[1] & !slot[s].issued
       & copy_loaded[slot[s].owner.picture % 2] & strip_ready(s);
end;

-- Age is picture first, then seq.
function older(a: slot_t; b: slot_t): boolean;
begin
  return slot[a].owner.picture < slot[b].owner.picture
       | (slot[a].owner.picture = slot[b].owner.picture & slot[a].owner.segment < slot[b].owner.segment);
end;

function oldest_ready(): 0..SLOTS;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for s: slot_t do
    if ready(s) then
      if best = SLOTS then
        best := s;
      elsif older(s, best) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].busy := false;
  undefine slot[s].owner;
  undefine slot[s].param;
  for d: side_t do
    slot[s].arrived[d] := false;
    slot[s].done[d] := false;
  endfor;
  slot[s].issued := false;
end;

-- CORES

ruleset k: core_t do

  rule "link enable"
    !link[k].enabled
  ==>
  begin
    link[k].enabled := true;
    link[k].owed := credit_init(k);
  end;

  rule "credit pulse"
    link[k].owed > 0
  ==>
  begin
    if link[k].credit = DEPTH then error "core holds more credits than the FIFO has entries"; endif;
    link[k].owed := link[k].owed - 1;
    link[k].credit := link[k].credit + 1;
  end;

  -- The cores start picture N + 2 only after software has seen picture N end.
  rule "core sends word"
    link[k].credit > 0 & link[k].sent < PICTURES*PACKETS*WORDS
    & (word_picture(link[k].sent) < 2 | ended[word_picture(link[k].sent) - 2])
  ==>
  begin
    if link[k].sent - link[k].taken = DEPTH then error "word arrives with the FIFO full"; endif;
    link[k].credit := link[k].credit - 1;
    link[k].sent := link[k].sent + 1;
  end;

-- INGRESS

  rule "ingress takes word"
    link[k].taken < link[k].sent & !header_waits(k)
  ==>
  var w: word_t; p: picture_t; g: segment_t; d: side_t; s: 0..SLOTS;
  begin
    w := link[k].taken;
    p := word_picture(w);
    g := packet_segment(k, word_packet(w));
    d := packet_side(k, word_packet(w));

    if word_kind(w) = 0 then
      if !isundefined(link[k].slot) then error "header inside a packet"; endif;
      s := lookup(p % 2, g);
      if s = SLOTS then
        for o: slot_t do
          if slot[o].busy & slot[o].owner.picture = p & slot[o].owner.segment = g then
            error "segment owns two slots";
          endif;
        endfor;
        s := first_free();
        slot[s].busy := true;
        slot[s].owner.picture := p;
        slot[s].owner.segment := g;
      elsif slot[s].owner.picture != p then
        error "header matches a slot of another picture with the same tag";
      elsif slot[s].arrived[d] then
        error "second header for one side";
      endif;
      slot[s].arrived[d] := true;
      link[k].slot := s;

    else
      if isundefined(link[k].slot) then error "word without a header"; endif;
      s := link[k].slot;
      if slot[s].owner.picture != p | slot[s].owner.segment != g then
        error "word lands in another segment's slot";
      endif;
      slot[s].param[d].picture := p;
      slot[s].param[d].segment := g;
      if word_kind(w) = WORDS - 1 then
        slot[s].done[d] := true;
        undefine link[k].slot;
      endif;
    endif;

    -- A credit returned while the grant is still being pulsed queues behind it.
    link[k].taken := w + 1;
    if link[k].owed > 0 then
      link[k].owed := link[k].owed + 1;
    else
      if link[k].credit = DEPTH then error "core holds more credits than the FIFO has entries"; endif;
      link[k].credit := link[k].credit + 1;
    endif;
  end;

endruleset;

-- SCHEDULER

rule "issue"
  !streaming & oldest_ready() != SLOTS
==>
var s: slot_t; g: segment_t; p: picture_t; k: strip_t;
begin
  s := oldest_ready();
  g := slot[s].owner.segment;
  p := slot[s].owner.picture;
  k := strip_of(g);

  if copy_picture[p % 2] != p then error "segment issues with another picture's coefficients"; endif;
  if along_of(g) > 0 & (isundefined(carry[k].picture) | carry[k].picture != p | carry[k].segment + 2 != g) then
    error "segment streams before its predecessor on the strip";
  endif;

  slot[s].issued := true;
  streaming := true;
  stream.owner := slot[s].owner;
  stream.slot := s;
  stream.param := slot[s].param;
end;

-- The last band read releases the slot, and the carry is written by then.
rule "stream end"
  streaming & lane_count < LANE_DEPTH
==>
var s: slot_t; g: segment_t; p: picture_t; k: strip_t;
begin
  s := stream.slot;
  g := stream.owner.segment;
  p := stream.owner.picture;
  k := strip_of(g);

  if !slot[s].busy then error "release of a free slot"; endif;
  free_slot(s);
  released[p][g] := true;

  carry[k] := stream.owner;
  if strip_progress[k] = STRIP_LENGTH - 1 then
    strip_progress[k] := 0;
    if p < PICTURES - 1 then strip_picture[k] := p + 1; endif;
  else
    strip_progress[k] := strip_progress[k] + 1;
  endif;

  lanes[lane_count] := stream;
  lane_count := lane_count + 1;
  streaming := false;
  undefine stream;
end;

rule "lanes finish segment"
  lane_count > 0
==>
var p: picture_t; g: segment_t; s: slot_t;
begin
  p := lanes[0].owner.picture;
  g := lanes[0].owner.segment;

  if DESCRIPTOR_PARAMS then
    for d: side_t do
      if lanes[0].param[d].picture != p | lanes[0].param[d].segment != g then
        error "lanes filter with another segment's parameters";
      endif;
    endfor;
  else
    s := lanes[0].slot;
    if !slot[s].busy then error "lanes read the parameters of a released slot"; endif;
    for d: side_t do
      if slot[s].param[d].picture != p | slot[s].param[d].segment != g then
        error "lanes filter with another segment's parameters";
      endif;
    endfor;
  endif;

  for i: lane_t do
    if i < LANE_DEPTH - 1 then lanes[i] := lanes[i + 1]; endif;
  endfor;
  undefine lanes[lane_count - 1];
  lane_count := lane_count - 1;

  left_lanes[p] := left_lanes[p] + 1;
  if left_lanes[p] = SEGMENTS then
    if p > 0 then
      if !ended[p - 1] then error "picture ends before the older picture"; endif;
    endif;
    ended[p] := true;
    copy_loaded[p % 2] := false;
    undefine left_lanes[p];
  endif;
end;

-- SOFTWARE

-- Software may load the two copies in either order.
ruleset p: picture_t do
  rule "load coefficient copy"
    !loaded[p] & !copy_loaded[p % 2] & (p < 2 | ended[p - 2])
  ==>
  begin
    copy_loaded[p % 2] := true;
    copy_picture[p % 2] := p;
    loaded[p] := true;
  end;
endruleset;

rule "finished"
  forall p: picture_t do ended[p] end
==>
begin
end;

-- START

startstate
begin
  for k: core_t do
    link[k].sent := 0;
    link[k].taken := 0;
    link[k].credit := 0;
    link[k].enabled := false;
    link[k].owed := 0;
    undefine link[k].slot;
  endfor;
  for s: slot_t do
    free_slot(s);
  endfor;
  for p: picture_t do
    for g: segment_t do
      released[p][g] := false;
    endfor;
    left_lanes[p] := 0;
    ended[p] := false;
    loaded[p] := false;
  endfor;
  for k: strip_t do
    strip_picture[k] := 0;
    strip_progress[k] := 0;
    undefine carry[k];
  endfor;
  streaming := false;
  undefine stream;
  undefine lanes;
  lane_count := 0;
  for t: tag_t do
    copy_loaded[t] := false;
    undefine copy_picture[t];
  endfor;
end;

-- PROPERTIES

invariant "credits are conserved"
  forall k: core_t do
    link[k].enabled -> link[k].credit + (link[k].sent - link[k].taken) + link[k].owed = credit_init(k)
  end;

cover "a waiting header holds back every credit of its link"
  exists k: core_t do header_waits(k) & link[k].sent - link[k].taken = credit_init(k) end;

cover "a corner segment has both sides and waits for its predecessor"
  exists s: slot_t do
    slot[s].busy & slot[s].owner.segment = 2 & slot[s].done[0] & slot[s].done[1]
    & !released[slot[s].owner.picture][0]
  end;

cover "both pictures in flight hold slots"
  (exists a: slot_t do slot[a].busy & slot[a].owner.picture = 0 end)
  & (exists b: slot_t do slot[b].busy & slot[b].owner.picture = 1 end);

cover "a released slot is reused while the lanes hold its old segment"
  lane_count > 0 & slot[lanes[0].slot].busy;

