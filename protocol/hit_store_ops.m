-- hit store of one bank at the level of its operations
-- four slots, crossing numbers modulo 4, two open crossings (ages 0 and 1)

const
  SLOTS: 4;
  IDS: 4;
  PREFETCH_MAX: 1;
  INGRESS_DEPTH: 2;
  -- three hits in each of two open crossings overfill the four slots, which is
  -- enough to reach a full bank with hits waiting
  HITS_MAX: 3;
  -- seeded faults: 1 expiry ignores a queued chase, 2 the bank closes past a
  -- waiting hit, 3 the ingress keeps a discarded hit's count in front of the bank
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  number_t: 0..SLOTS;
  hits_t: 0..HITS_MAX;
  id_t: 0..IDS-1;
  phase_t: enum { IDLE, OPEN, CLOSED };

  descriptor_t: record
    head: slot_t;
    tail: slot_t;
    count: number_t;
  end;

  hit_message_t: record
    tag: id_t;
    arrival: id_t;
    sequence: hits_t;
  end;

  close_message_t: record
    full: boolean;
    tag: id_t;
    desc: descriptor_t;
  end;

  chase_message_t: record
    full: boolean;
    tag: id_t;
    desc: descriptor_t;
  end;

  splice_message_t: record
    full: boolean;
    tag: id_t;
    desc: descriptor_t;
  end;

  word_message_t: record
    full: boolean;
    sequence: hits_t;
    last: boolean;
  end;

var
  -- memory
  link: array [slot_t] of slot_t;
  payload: array [slot_t] of hits_t;

  -- bank
  bank_count: id_t;
  open_desc: array [id_t] of descriptor_t;
  fresh: number_t;
  free_head: slot_t;
  free_length: number_t;
  prefetch: array [slot_t] of boolean;
  chase_active: boolean;
  chase_pointer: slot_t;
  chase_left: number_t;
  chase_tag: id_t;

  -- ingress side
  count: id_t;
  ingress: array [0..INGRESS_DEPTH-1] of hit_message_t;
  ingress_used: 0..INGRESS_DEPTH;
  sent: array [id_t] of hits_t;
  dropped: array [id_t] of hits_t;
  stuck: boolean;
  stuck_arrival: id_t;

  -- ring, sequencer and expiry side
  ring_phase: array [id_t] of phase_t;
  ring_desc: array [id_t] of descriptor_t;
  chasing: boolean;
  chasing_tag: id_t;
  chasing_next: number_t;
  chasing_last: hits_t;

  -- channels
  close_channel: close_message_t;
  chase_channel: chase_message_t;
  splice_channel: splice_message_t;
  word_channel: word_message_t;

function age(now: id_t; tag: id_t): id_t;
begin
  return (now + IDS - tag) % IDS;
end;

function bank_open(tag: id_t): boolean;
begin
  return age(bank_count, tag) <= 1;
end;

function prefetch_size(): number_t;
var n: number_t;
begin
  n := 0;
  for s: slot_t do
    if prefetch[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function fresh_slot(): slot_t;
begin
  -- the fresh counter alternates halves: bit 0 selects the half
  return (fresh % 2) * (SLOTS / 2) + fresh / 2;
end;

-- occurrences of slot s in a chain of the given length
function chain_holds(head: slot_t; length: number_t; s: slot_t): number_t;
var n: number_t; p: slot_t;
begin
  n := 0;
  p := head;
  for i: 1..SLOTS do
    if i <= length then
      if p = s then n := n + 1; endif;
      if i < length then p := link[p]; endif;
    endif;
  endfor;
  return n;
end;

-- slot ownership: how often each slot is held, summed over every owner
function holders(s: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;

  -- fresh slots
  for f: 0..SLOTS-1 do
    if f >= fresh then
      if (f % 2) * (SLOTS / 2) + f / 2 = s then n := n + 1; endif;
    endif;
  endfor;

  -- prefetch set and free list
  if prefetch[s] then n := n + 1; endif;
  if free_length > 0 then
    n := n + chain_holds(free_head, free_length, s);
  endif;

  -- open chains in the bank
  for t: id_t do
    if bank_open(t) then
      if open_desc[t].count > 0 then
        n := n + chain_holds(open_desc[t].head, open_desc[t].count, s);
      endif;
    endif;
  endfor;

  -- closed chains: a close in flight, or a ring entry not yet spliced
  if close_channel.full then
    if close_channel.desc.count > 0 then
      n := n + chain_holds(close_channel.desc.head, close_channel.desc.count, s);
    endif;
  endif;
  for t: id_t do
    if ring_phase[t] = CLOSED then
      n := n + chain_holds(ring_desc[t].head, ring_desc[t].count, s);
    endif;
  endfor;

  return n;
end;

function splice_waiting(tag: id_t): boolean;
begin
  return splice_channel.full & splice_channel.tag = tag;
end;

function chase_waiting(tag: id_t): boolean;
begin
  if FAULT = 1 then
    return chase_active & chase_tag = tag;
  endif;
  return (chase_channel.full & chase_channel.tag = tag) | (chasing & chasing_tag = tag);
end;

-- no slot left for a hit: the ingress holds its head back
function bank_full(): boolean;
begin
  return prefetch_size() = 0 & fresh = SLOTS & free_length = 0;
end;

-- the count that the ingress shows the bank: a waiting head keeps the bank's count
function head_waits(): boolean;
begin
  if FAULT = 3 & stuck & stuck_arrival = bank_count then
    return true;
  endif;
  return ingress_used > 0 & ingress[0].arrival = bank_count;
end;

-- ingress: a hit of age 0 or 1 is taken, with the count at its arrival
ruleset tag_age: 0..1 do
  rule "ingress offers a hit"
    ingress_used < INGRESS_DEPTH
    & sent[(count + IDS - tag_age) % IDS] < HITS_MAX
    & ring_phase[(count + IDS - tag_age) % IDS] = OPEN
  ==>
  var tag: id_t;
  begin
    tag := (count + IDS - tag_age) % IDS;
    ingress[ingress_used].tag := tag;
    ingress[ingress_used].arrival := count;
    ingress[ingress_used].sequence := sent[tag];
    ingress_used := ingress_used + 1;
    sent[tag] := sent[tag] + 1;
  end;
end;

-- strobe: the crossing count advances once the bank has caught up, or while the
-- bank is full up to two crossings ahead of it, as far as the ring has room for
-- the crossing that opens
rule "strobe"
  (bank_count = count | bank_full() & age(count, bank_count) = 1)
  & ring_phase[(count + 1) % IDS] = IDLE
==>
begin
  count := (count + 1) % IDS;
  ring_phase[count] := OPEN;
  sent[count] := 0;
  dropped[count] := 0;
end;

-- ingress: a head held back by a full bank is discarded once the count has
-- advanced twice since its arrival
rule "ingress discards a held hit"
  ingress_used > 0
  & bank_full()
  & age(count, ingress[0].arrival) >= 2
==>
var tag: id_t;
begin
  tag := ingress[0].tag;
  if ingress[0].arrival != bank_count then
    error "discard of a hit that the bank could still take";
  endif;
  dropped[tag] := dropped[tag] + 1;
  if FAULT = 3 then
    stuck := true;
    stuck_arrival := ingress[0].arrival;
  endif;
  for i: 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i + 1];
  endfor;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_used := ingress_used - 1;
end;

-- bank: take the hit at the head of the ingress queue
rule "bank stores a hit"
  ingress_used > 0
  & ingress[0].arrival = bank_count
  & prefetch_size() > 0
==>
var tag: id_t; slot: slot_t; found: boolean;
begin
  tag := ingress[0].tag;
  if !bank_open(tag) then
    error "hit for a crossing that is not open in the bank";
  endif;

  found := false;
  for s: slot_t do
    if prefetch[s] & !found then
      slot := s;
      found := true;
    endif;
  endfor;
  prefetch[slot] := false;

  -- prepend: the new entry links to the old head, the tail never changes
  if open_desc[tag].count = 0 then
    undefine link[slot];
  else
    link[slot] := open_desc[tag].head;
  endif;
  payload[slot] := ingress[0].sequence;
  if open_desc[tag].count = 0 then
    open_desc[tag].tail := slot;
  endif;
  open_desc[tag].head := slot;
  open_desc[tag].count := open_desc[tag].count + 1;

  for i: 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i + 1];
  endfor;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_used := ingress_used - 1;
end;

-- bank: advance its own count once no hit that arrived before the advance is waiting
rule "bank closes a crossing"
  bank_count != count
  & !close_channel.full
  & (FAULT = 2 | !head_waits())
==>
var closing: id_t;
begin
  closing := (bank_count + IDS - 1) % IDS;
  close_channel.full := true;
  close_channel.tag := closing;
  close_channel.desc := open_desc[closing];
  bank_count := (bank_count + 1) % IDS;
  undefine open_desc[closing];
  open_desc[bank_count].count := 0;
  open_desc[bank_count].head := 0;
  open_desc[bank_count].tail := 0;
end;

-- bank: allocation sources
rule "bank fills the prefetch set from the fresh counter"
  fresh < SLOTS & prefetch_size() < PREFETCH_MAX
==>
begin
  prefetch[fresh_slot()] := true;
  fresh := fresh + 1;
end;

rule "bank refills the prefetch set from the free list"
  fresh = SLOTS & free_length > 0 & prefetch_size() < PREFETCH_MAX
==>
begin
  prefetch[free_head] := true;
  if free_length > 1 then
    free_head := link[free_head];
  else
    undefine free_head;
  endif;
  free_length := free_length - 1;
end;

-- bank: expiry splice, one write
rule "bank splices a chain"
  splice_channel.full
==>
begin
  if splice_channel.desc.count = 0 then
    error "splice of an empty chain";
  endif;
  if chase_active & chase_tag = splice_channel.tag then
    error "splice of a chain that is being chased";
  endif;
  if free_length > 0 then
    link[splice_channel.desc.tail] := free_head;
  endif;
  free_head := splice_channel.desc.head;
  free_length := free_length + splice_channel.desc.count;
  ring_phase[splice_channel.tag] := IDLE;
  undefine ring_desc[splice_channel.tag];
  undefine splice_channel;
  splice_channel.full := false;
end;

-- bank: chase, one entry per step
rule "bank starts a chase"
  chase_channel.full & !chase_active
==>
begin
  if chase_channel.desc.count = 0 then
    error "chase of an empty chain";
  endif;
  if splice_waiting(chase_channel.tag) then
    error "chase of a chain that is being spliced";
  endif;
  chase_active := true;
  chase_tag := chase_channel.tag;
  chase_pointer := chase_channel.desc.head;
  chase_left := chase_channel.desc.count;
  undefine chase_channel;
  chase_channel.full := false;
end;

rule "bank reads a chained entry"
  chase_active & !word_channel.full
==>
begin
  word_channel.full := true;
  word_channel.sequence := payload[chase_pointer];
  word_channel.last := chase_left = 1;
  chase_left := chase_left - 1;
  if chase_left = 0 then
    chase_active := false;
    undefine chase_pointer;
    undefine chase_left;
    undefine chase_tag;
  else
    chase_pointer := link[chase_pointer];
  endif;
end;

-- ring: take a closed descriptor
rule "ring takes a close"
  close_channel.full
==>
begin
  if ring_phase[close_channel.tag] != OPEN then
    error "close of a crossing that the ring does not hold open";
  endif;
  if close_channel.desc.count + dropped[close_channel.tag] != sent[close_channel.tag] then
    error "closed chain does not hold every hit of its crossing";
  endif;
  if close_channel.desc.count = 0 then
    ring_phase[close_channel.tag] := IDLE;
  else
    ring_phase[close_channel.tag] := CLOSED;
    ring_desc[close_channel.tag] := close_channel.desc;
  endif;
  undefine close_channel;
  close_channel.full := false;
end;

-- sequencer: a trigger chases a closed crossing
ruleset tag: id_t do
  rule "sequencer chases a crossing"
    ring_phase[tag] = CLOSED
    & !chasing
    & !chase_channel.full
    & !splice_waiting(tag)
  ==>
  begin
    chase_channel.full := true;
    chase_channel.tag := tag;
    chase_channel.desc := ring_desc[tag];
    chasing := true;
    chasing_tag := tag;
    chasing_next := ring_desc[tag].count;
    chasing_last := HITS_MAX;
  end;
end;

-- expiry: splice a closed crossing that no chase holds, from its request to its last word
ruleset tag: id_t do
  rule "expiry splices a crossing"
    ring_phase[tag] = CLOSED
    & !splice_channel.full
    & !chase_waiting(tag)
  ==>
  begin
    splice_channel.full := true;
    splice_channel.tag := tag;
    splice_channel.desc := ring_desc[tag];
  end;
end;

-- sequencer: receive and check each chased word, newest first
rule "sequencer takes a word"
  word_channel.full
==>
begin
  if !chasing then
    error "word without a chase";
  endif;
  if chasing_next = 0 then
    error "more words than the chain holds";
  endif;
  if word_channel.sequence >= chasing_last then
    error "chased word out of order or wrong";
  endif;
  if word_channel.last != (chasing_next = 1) then
    error "last flag on the wrong word";
  endif;
  chasing_next := chasing_next - 1;
  chasing_last := word_channel.sequence;
  if chasing_next = 0 then
    chasing := false;
    undefine chasing_tag;
    undefine chasing_next;
    undefine chasing_last;
  endif;
  undefine word_channel;
  word_channel.full := false;
end;

startstate
begin
  undefine link;
  undefine payload;
  bank_count := 0;
  count := 0;
  undefine open_desc;
  open_desc[0].head := 0;
  open_desc[0].tail := 0;
  open_desc[0].count := 0;
  open_desc[IDS - 1] := open_desc[0];
  fresh := 0;
  undefine free_head;
  free_length := 0;
  for s: slot_t do prefetch[s] := false; endfor;
  chase_active := false;
  undefine chase_pointer;
  undefine chase_left;
  undefine chase_tag;
  undefine ingress;
  ingress_used := 0;
  for t: id_t do sent[t] := 0; dropped[t] := 0; ring_phase[t] := IDLE; endfor;
  stuck := false;
  undefine stuck_arrival;
  ring_phase[0] := OPEN;
  ring_phase[IDS - 1] := OPEN;
  undefine ring_desc;
  chasing := false;
  undefine chasing_tag;
  undefine chasing_next;
  undefine chasing_last;
  undefine close_channel; close_channel.full := false;
  undefine chase_channel; chase_channel.full := false;
  undefine splice_channel; splice_channel.full := false;
  undefine word_channel; word_channel.full := false;
end;

invariant "every slot has exactly one holder"
  forall s: slot_t do holders(s) = 1 endforall;

invariant "free and used slots add up to the total"
  (SLOTS - fresh) + prefetch_size() + free_length
  + open_desc[bank_count].count
  + open_desc[(bank_count + IDS - 1) % IDS].count
  + (close_channel.full ? close_channel.desc.count : 0)
  + (ring_phase[0] = CLOSED ? ring_desc[0].count : 0)
  + (ring_phase[1] = CLOSED ? ring_desc[1].count : 0)
  + (ring_phase[2] = CLOSED ? ring_desc[2].count : 0)
  + (ring_phase[3] = CLOSED ? ring_desc[3].count : 0)
  = SLOTS;
