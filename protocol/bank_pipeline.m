-- one hit-store bank, cycle by cycle
-- four slots in two halves of two words, crossing numbers modulo 3, an open
-- window of one crossing holding at most two hits, prefetch set of two,
-- output FIFO of two. the same model with ages 0 and 1 (AGES 2, IDS 4) or
-- with three hits in the open window runs past five minutes

const
  SLOTS: 4;
  WORDS: 2;
  IDS: 3;
  AGES: 1;
  PREFETCH: 2;
  OUT_DEPTH: 2;
  OPEN_HITS: 2;

type
  slot_t: 0..SLOTS-1;
  half_t: 0..1;
  word_t: 0..WORDS-1;
  number_t: 0..SLOTS;
  id_t: 0..IDS-1;
  age_t: 0..AGES-1;
  port_t: 0..1;
  sequence_t: 0..SLOTS-1;
  out_t: 0..OUT_DEPTH-1;
  phase_t: enum { IDLE, OPEN, CLOSED };
  kind_t: enum { CHASE, REFILL };

  descriptor_t: record
    head: slot_t;
    tail: slot_t;
    count: number_t;
  end;

  entry_t: record
    link: slot_t;
    port: port_t;
    sequence: sequence_t;
  end;

  hit_t: record
    valid: boolean;
    tag: id_t;
    arrival: id_t;
    sequence: sequence_t;
  end;

  hit_record_t: record
    valid: boolean;
    port: port_t;
    sequence: sequence_t;
    age: age_t;
  end;

  word_out_t: record
    port: port_t;
    sequence: sequence_t;
    last: boolean;
  end;

var
  -- SRAM halves and the address each one read at the last edge
  memory: array [half_t] of array [word_t] of entry_t;
  read_word: array [half_t] of word_t;
  read_done: array [half_t] of boolean;

  -- ingress FIFO heads and the crossing count
  count: id_t;
  fifo: array [port_t] of hit_t;
  sent: array [id_t] of array [port_t] of number_t;

  -- bank: descriptors and close
  bank_count: id_t;
  desc: array [age_t] of descriptor_t;
  close_valid: boolean;
  close_tag: id_t;
  close_desc: descriptor_t;

  -- bank: intake pipeline
  round_robin: port_t;
  s1: hit_record_t;
  behind: hit_record_t;
  s2: record valid: boolean; age: age_t; slot: slot_t; end;
  last_half: half_t;

  -- bank: allocation
  fresh: number_t;
  prefetch: array [slot_t] of boolean;
  free_head: slot_t;
  free_length: number_t;
  free_slots: number_t;
  refill_inflight: boolean;
  refill_slot: slot_t;

  -- bank: the link that the next read may follow
  follow_valid: boolean;
  follow_kind: kind_t;
  follow_half: half_t;

  -- bank: splice
  splice_pending: boolean;
  splice_desc: descriptor_t;

  -- bank: chase
  chase_left: number_t;
  chase_address: slot_t;
  pending_valid: boolean;
  pending_desc: descriptor_t;
  land_valid: boolean;
  land_half: half_t;
  land_last: boolean;
  out_used: 0..OUT_DEPTH;
  out_word: array [out_t] of word_out_t;

  -- ring, sequencer and expiry
  ring_phase: array [id_t] of phase_t;
  ring_desc: array [id_t] of descriptor_t;
  chased: array [id_t] of boolean;
  chase_offer: boolean;
  chase_offer_tag: id_t;
  splice_offer: boolean;
  splice_offer_tag: id_t;
  splicing: boolean;
  splicing_tag: id_t;
  expect_used: 0..2;
  expect_tag: array [0..1] of id_t;
  expect_next: array [port_t] of number_t;

function half_of(s: slot_t): half_t;
begin
  return s / WORDS;
end;

function word_of(s: slot_t): word_t;
begin
  return s % WORDS;
end;

function age(now: id_t; tag: id_t): id_t;
begin
  return (now + IDS - tag) % IDS;
end;

-- the prefetch set is kept as a set of slots; the RTL's entry order only
-- changes which of two candidates in one half is taken
function prefetch_count(): number_t;
var n: number_t;
begin
  n := 0;
  for s: slot_t do
    if prefetch[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function candidate(h: half_t): boolean;
begin
  return exists s: slot_t do prefetch[s] & half_of(s) = h endexists;
end;

function candidate_slot(h: half_t): slot_t;
var found: boolean; slot: slot_t;
begin
  found := false;
  slot := 0;
  for s: slot_t do
    if !found & prefetch[s] & half_of(s) = h then
      found := true;
      slot := s;
    endif;
  endfor;
  return slot;
end;

function open_hits(): number_t;
var n: 0..IDS*2*SLOTS;
begin
  n := 0;
  for t: id_t do
    if ring_phase[t] = OPEN then n := n + sent[t][0] + sent[t][1]; endif;
  endfor;
  if n > SLOTS then return SLOTS; endif;
  return n;
end;

function chase_waiting(tag: id_t): boolean;
begin
  return (chase_offer & chase_offer_tag = tag)
       | (expect_used > 0 & expect_tag[0] = tag)
       | (expect_used > 1 & expect_tag[1] = tag);
end;

-- slot ownership: every slot is fresh, in the prefetch set, in flight from
-- the free list, on the free list, in stage 2 or in exactly one chain
type holders_t: array [slot_t] of 0..8;

procedure hold_chain(var held: holders_t; head: slot_t; length: number_t);
var p: slot_t;
begin
  p := head;
  for i: 1..SLOTS do
    if i <= length then
      if held[p] < 8 then held[p] := held[p] + 1; endif;
      if i < length then p := memory[half_of(p)][word_of(p)].link; endif;
    endif;
  endfor;
end;

function ownership_ok(): boolean;
var held: holders_t;
begin
  for s: slot_t do
    held[s] := 0;
    if prefetch[s] then held[s] := 1; endif;
  endfor;
  for f: 0..SLOTS-1 do
    if f >= fresh then
      held[(f % 2) * WORDS + f / 2] := held[(f % 2) * WORDS + f / 2] + 1;
    endif;
  endfor;

  -- a refill read has taken its slot off the list; the rest hangs from its link
  if refill_inflight then
    held[refill_slot] := held[refill_slot] + 1;
    if free_length > 0 then
      hold_chain(held, memory[half_of(refill_slot)][word_of(refill_slot)].link, free_length);
    endif;
  elsif free_length > 0 then
    hold_chain(held, free_head, free_length);
  endif;

  if s2.valid then held[s2.slot] := held[s2.slot] + 1; endif;
  for a: age_t do
    if desc[a].count > 0 then hold_chain(held, desc[a].head, desc[a].count); endif;
  endfor;
  if close_valid & close_desc.count > 0 then
    hold_chain(held, close_desc.head, close_desc.count);
  endif;
  for t: id_t do
    if ring_phase[t] = CLOSED then hold_chain(held, ring_desc[t].head, ring_desc[t].count); endif;
  endfor;
  if splice_pending then hold_chain(held, splice_desc.head, splice_desc.count); endif;

  return forall s: slot_t do held[s] = 1 endforall;
end;

-- ingress: port p takes a hit of age 0 or 1
function offer_ok(p: port_t; choice: 0..2): boolean;
begin
  if choice = 0 then return true; endif;
  return !fifo[p].valid & ring_phase[(count + IDS - (choice - 1)) % IDS] = OPEN;
end;

procedure offer(p: port_t; choice: 0..2);
var tag: id_t;
begin
  if choice > 0 then
    tag := (count + IDS - (choice - 1)) % IDS;
    fifo[p].valid := true;
    fifo[p].tag := tag;
    fifo[p].arrival := count;
    fifo[p].sequence := sent[tag][p];
    sent[tag][p] := sent[tag][p] + 1;
  endif;
end;

-- strobe: the count leads the bank by one crossing at most
function strobe_ok(): boolean;
begin
  return bank_count = count & ring_phase[(count + 1) % IDS] = IDLE;
end;

procedure strobe();
begin
  count := (count + 1) % IDS;
  ring_phase[count] := OPEN;
  sent[count][0] := 0;
  sent[count][1] := 0;
  chased[count] := false;
end;

-- sequencer: offer a chase of a closed crossing, each crossing once
function chase_ok(tag: id_t): boolean;
begin
  return ring_phase[tag] = CLOSED
         & !chased[tag]
         & !chase_offer
         & expect_used < 2
         & !(splicing & splicing_tag = tag)
         & !(splice_offer & splice_offer_tag = tag);
end;

procedure offer_chase(tag: id_t);
begin
  chase_offer := true;
  chase_offer_tag := tag;
  chased[tag] := true;
end;

-- expiry: offer a splice of a closed crossing that no chase holds
function splice_ok(tag: id_t): boolean;
begin
  return ring_phase[tag] = CLOSED
         & !splice_offer
         & !(splicing & splicing_tag = tag)
         & !chase_waiting(tag);
end;

procedure offer_splice(tag: id_t);
begin
  splice_offer := true;
  splice_offer_tag := tag;
end;

-- one clock edge of the bank
procedure edge(close_ready: boolean);
  var
    rdata: array [half_t] of entry_t;
    chase_go: boolean;
    chase_follow: boolean;
    chase_half: half_t;
    chase_slot: slot_t;
    want_refill: boolean;
    refill_follow: boolean;
    refill_register: boolean;
    refill_any: boolean;
    refill_target: slot_t;
    refill_go: boolean;
    splice_ready_now: boolean;
    splice_go: boolean;
    splice_half: half_t;
    chase_on: array [half_t] of boolean;
    blocked: array [half_t] of boolean;
    avail: array [half_t] of boolean;
    preferred: half_t;
    hit_go: boolean;
    hit_half: half_t;
    hit_slot: slot_t;
    hit_link: slot_t;
    accesses: array [half_t] of 0..4;
    abort: boolean;
    word: entry_t;
    land_link: slot_t;
    refill_link: slot_t;
    refill_landing: boolean;
    out_push: boolean;
    fill_go: boolean;
    eligible: array [port_t] of boolean;
    pop: boolean;
    pop_port: port_t;
    refill_clear: boolean;
    refill_first: boolean;
    incoming: hit_record_t;
    shift_go: boolean;
    left_next: number_t;
    chase_accept: boolean;
    splice_accept: boolean;
    p: slot_t;
    new_entry: entry_t;
    closed_tag: id_t;
  begin
    -- read data of the last edge
    for h: half_t do
      if read_done[h] then
        rdata[h] := memory[h][read_word[h]];
      else
        undefine rdata[h];
      endif;
    endfor;

    -- chase landing; the model stores no parity, so no word fails
    abort := false;
    out_push := false;
    if land_valid then
      word := rdata[land_half];
      if !land_last then land_link := word.link; endif;
      out_push := true;
    endif;

    -- refill landing
    refill_landing := refill_inflight;
    if refill_landing & free_length > 0 then
      refill_link := rdata[half_of(refill_slot)].link;
    endif;

    -- chase read
    chase_go := chase_left > 0 & out_used + (land_valid ? 1 : 0) + 1 <= OUT_DEPTH;
    chase_follow := false;
    chase_slot := 0;
    if chase_go & follow_valid then
      chase_follow := follow_kind = CHASE;
    endif;
    if chase_go then
      if chase_follow then chase_slot := rdata[follow_half].link; else chase_slot := chase_address; endif;
    endif;
    chase_half := half_of(chase_slot);

    -- refill read
    want_refill := fresh = SLOTS & free_length > 0 & !splice_pending
                   & prefetch_count() + (refill_inflight ? 1 : 0) + 1 <= PREFETCH;
    refill_follow := false;
    if want_refill & refill_inflight & follow_valid then
      refill_follow := follow_kind = REFILL;
    endif;
    refill_register := want_refill & !refill_inflight;
    refill_any := refill_follow | refill_register;
    refill_target := 0;
    if refill_follow then
      refill_target := rdata[follow_half].link;
    elsif refill_register then
      refill_target := free_head;
    endif;

    -- splice write waits for a refill in flight to land
    splice_ready_now := splice_pending & !refill_inflight;

    -- heads of the bank's count
    for p: port_t do
      eligible[p] := fifo[p].valid & fifo[p].arrival = bank_count;
    endfor;

    -- half arbitration: chase read, splice write, then the refill read ahead
    -- of the hit write, except during a chase with no head of the bank's count
    refill_first := !chase_go | eligible[0] | eligible[1];
    for h: half_t do
      chase_on[h] := chase_go & chase_half = h;
    endfor;
    splice_half := 0;
    if splice_pending then splice_half := half_of(splice_desc.tail); endif;
    splice_go := splice_ready_now & !chase_on[splice_half];
    refill_clear := refill_any & !chase_on[half_of(refill_target)];
    for h: half_t do
      blocked[h] := chase_on[h] | (splice_go & splice_half = h)
                    | (refill_first & refill_clear & half_of(refill_target) = h);
      avail[h] := s1.valid & candidate(h) & !blocked[h];
    endfor;
    if refill_any then
      preferred := 1 - half_of(refill_target);
    else
      preferred := 1 - last_half;
    endif;
    hit_go := avail[0] | avail[1];
    hit_half := 0;
    if hit_go then
      if avail[preferred] then hit_half := preferred; else hit_half := 1 - preferred; endif;
    endif;
    refill_go := refill_clear;
    if refill_clear & hit_go then
      if hit_half = half_of(refill_target) then refill_go := false; endif;
    endif;
    if splice_go & refill_go then error "splice and refill in one cycle"; endif;

    -- one access per half
    for h: half_t do
      accesses[h] := 0;
      if chase_on[h] then accesses[h] := accesses[h] + 1; endif;
      if splice_go & splice_half = h then accesses[h] := accesses[h] + 1; endif;
      if hit_go & hit_half = h then accesses[h] := accesses[h] + 1; endif;
      if refill_go & half_of(refill_target) = h then accesses[h] := accesses[h] + 1; endif;
      if accesses[h] > 1 then error "two accesses to one half in a cycle"; endif;
    endfor;

    -- the free-list head changes at most once per cycle
    if refill_landing & splice_go then
      error "refill landing and splice change the free-list head in one cycle";
    endif;

    -- hit write: prepend, the link forwarded from stage 2
    if hit_go then
      hit_slot := candidate_slot(hit_half);
      if s2.valid & s2.age = s1.age then
        hit_link := s2.slot;
      elsif desc[s1.age].count > 0 then
        hit_link := desc[s1.age].head;
      else
        undefine hit_link;
      endif;
    endif;

    -- intake: a head is taken when its arrival is the bank's count
    pop := (eligible[0] | eligible[1]) & !behind.valid;
    pop_port := 0;
    if pop then
      if eligible[round_robin] then pop_port := round_robin; else pop_port := 1 - round_robin; endif;
    endif;

    -- the bank's count advances when no earlier hit can still come
    shift_go := bank_count != count
                & !eligible[0] & !eligible[1]
                & !s1.valid & !behind.valid & !s2.valid
                & (!close_valid | close_ready);

    -- output FIFO
    fill_go := fresh < SLOTS & prefetch_count() < PREFETCH;
    chase_accept := chase_offer & !pending_valid;
    splice_accept := splice_offer & !splice_pending;

    --------------------------------------------------------------- edge

    -- SRAM
    for h: half_t do
      read_done[h] := false;
      undefine read_word[h];
    endfor;
    if chase_go then
      read_done[chase_half] := true;
      read_word[chase_half] := word_of(chase_slot);
    endif;
    if refill_go then
      read_done[half_of(refill_target)] := true;
      read_word[half_of(refill_target)] := word_of(refill_target);
    endif;
    if splice_go then
      p := splice_desc.head;
      for i: 1..SLOTS do
        if i <= splice_desc.count then
          undefine memory[half_of(p)][word_of(p)].port;
          undefine memory[half_of(p)][word_of(p)].sequence;
          if i < splice_desc.count then p := memory[half_of(p)][word_of(p)].link; endif;
        endif;
      endfor;
      if free_length > 0 then
        memory[splice_half][word_of(splice_desc.tail)].link := free_head;
      else
        undefine memory[splice_half][word_of(splice_desc.tail)].link;
      endif;
    endif;
    if hit_go then
      if isundefined(hit_link) then
        undefine new_entry.link;
      else
        new_entry.link := hit_link;
      endif;
      new_entry.port := s1.port;
      new_entry.sequence := s1.sequence;
      memory[hit_half][word_of(hit_slot)] := new_entry;
    endif;

    -- output FIFO, drained by the sequencer between edges
    if out_push then
      if out_used = OUT_DEPTH then error "output FIFO overflow"; endif;
      out_word[out_used].port := word.port;
      out_word[out_used].sequence := word.sequence;
      out_word[out_used].last := land_last;
      out_used := out_used + 1;
    endif;

    -- chase state
    left_next := chase_left;
    if chase_go then left_next := chase_left - 1; endif;
    if abort then left_next := 0; endif;
    follow_valid := false;
    undefine follow_kind;
    undefine follow_half;
    if chase_go & left_next > 0 then
      follow_valid := true;
      follow_kind := CHASE;
      follow_half := chase_half;
    elsif refill_go then
      follow_valid := true;
      follow_kind := REFILL;
      follow_half := half_of(refill_target);
    endif;
    -- the start address only matters while the chase does not follow a link
    if chase_go then undefine chase_address; endif;
    if land_valid & !land_last & !chase_go then
      chase_address := land_link;
    endif;
    land_valid := chase_go & !abort;
    if land_valid then
      land_half := chase_half;
      land_last := chase_left = 1;
    else
      undefine land_half;
      undefine land_last;
    endif;
    chase_left := left_next;
    if chase_left = 0 then undefine chase_address; endif;
    if chase_left = 0 & pending_valid then
      chase_left := pending_desc.count;
      chase_address := pending_desc.head;
      pending_valid := false;
      undefine pending_desc;
    endif;
    if chase_accept then
      if chase_left = 0 then
        chase_left := ring_desc[chase_offer_tag].count;
        chase_address := ring_desc[chase_offer_tag].head;
      else
        pending_valid := true;
        pending_desc := ring_desc[chase_offer_tag];
      endif;
      expect_tag[expect_used] := chase_offer_tag;
      if expect_used = 0 then
        expect_next[0] := sent[chase_offer_tag][0];
        expect_next[1] := sent[chase_offer_tag][1];
      endif;
      expect_used := expect_used + 1;
      chase_offer := false;
      undefine chase_offer_tag;
    endif;

    -- allocation
    if hit_go then
      prefetch[hit_slot] := false;
      last_half := hit_half;
    endif;
    if fill_go then
      prefetch[(fresh % 2) * WORDS + fresh / 2] := true;
      fresh := fresh + 1;
    endif;
    if refill_landing then
      prefetch[refill_slot] := true;
      -- a slot off the free list holds nothing that is read again
      undefine memory[half_of(refill_slot)][word_of(refill_slot)];
    endif;
    if prefetch_count() > PREFETCH then error "prefetch set overflow"; endif;

    -- free list: one change of the head per cycle
    if refill_landing then
      if free_length > 0 then
        free_head := refill_link;
      else
        undefine free_head;
      endif;
    endif;
    if refill_go then
      free_length := free_length - 1;
      refill_slot := refill_target;
    else
      undefine refill_slot;
    endif;
    refill_inflight := refill_go;
    if splice_go then
      free_head := splice_desc.head;
      free_length := free_length + splice_desc.count;
      free_slots := free_slots + splice_desc.count;
      splice_pending := false;
      undefine splice_desc;
      splicing := false;
      undefine splicing_tag;
    endif;
    if splice_accept then
      splice_pending := true;
      splice_desc := ring_desc[splice_offer_tag];
      ring_phase[splice_offer_tag] := IDLE;
      undefine ring_desc[splice_offer_tag];
      sent[splice_offer_tag][0] := 0;
      sent[splice_offer_tag][1] := 0;
      chased[splice_offer_tag] := false;
      splicing := true;
      splicing_tag := splice_offer_tag;
      splice_offer := false;
      undefine splice_offer_tag;
    endif;

    -- stage 2: descriptor update; like the RTL, a shift at the same edge
    -- would win and the update would be lost
    if s2.valid & !shift_go then
      if desc[s2.age].count = 0 then desc[s2.age].tail := s2.slot; endif;
      desc[s2.age].head := s2.slot;
      desc[s2.age].count := desc[s2.age].count + 1;
    endif;
    if s2.valid then
      free_slots := free_slots - 1;
    endif;
    s2.valid := hit_go;
    if hit_go then
      s2.age := s1.age;
      s2.slot := hit_slot;
    else
      undefine s2.age;
      undefine s2.slot;
    endif;

    -- stage 1 and the hit waiting behind it
    if hit_go then
      s1 := behind;
      undefine behind;
      behind.valid := false;
      if !s1.valid then undefine s1; s1.valid := false; endif;
    endif;
    if pop then
      incoming.valid := true;
      incoming.port := pop_port;
      incoming.sequence := fifo[pop_port].sequence;
      incoming.age := age(bank_count, fifo[pop_port].tag);
      if shift_go then error "pop and shift at one edge"; endif;
      if s1.valid then behind := incoming; else s1 := incoming; endif;
      undefine fifo[pop_port];
      fifo[pop_port].valid := false;
      round_robin := 1 - pop_port;
    endif;

    -- close and shift
    if close_valid & close_ready then
      ring_phase[close_tag] := close_desc.count > 0 ? CLOSED : IDLE;
      if close_desc.count != sent[close_tag][0] + sent[close_tag][1] then
        error "closed chain does not hold every hit of its crossing";
      endif;
      if close_desc.count > 0 then ring_desc[close_tag] := close_desc; endif;
      close_valid := false;
      undefine close_tag;
      undefine close_desc;
    endif;
    if shift_go then
      closed_tag := (bank_count + IDS - (AGES - 1)) % IDS;
      close_valid := true;
      close_tag := closed_tag;
      close_desc := desc[AGES - 1];
      for a: age_t do
        if a > 0 then desc[AGES - a] := desc[AGES - 1 - a]; endif;
      endfor;
      desc[0].count := 0;
      undefine desc[0].head;
      undefine desc[0].tail;
      bank_count := (bank_count + 1) % IDS;
    endif;

  end;


-- sequencer: check each word, newest first for each port
procedure take_word();
var w: word_out_t;
begin
  -- the word is taken by the next clock with hit_ready; checked here first
  w := out_word[0];
  if expect_next[w.port] = 0 then error "more words of a port than it sent"; endif;
  if w.sequence != expect_next[w.port] - 1 then error "chased word out of order"; endif;
  expect_next[w.port] := expect_next[w.port] - 1;
  if w.last != (expect_next[0] + expect_next[1] = 0) then error "last flag on the wrong word"; endif;
  for i: 0..OUT_DEPTH-2 do out_word[i] := out_word[i + 1]; endfor;
  undefine out_word[OUT_DEPTH-1];
  out_used := out_used - 1;
  if w.last then
    if expect_used > 1 then
      expect_tag[0] := expect_tag[1];
    endif;
    undefine expect_tag[1];
    expect_used := expect_used - 1;
    if expect_used > 0 then
      expect_next[0] := sent[expect_tag[0]][0];
      expect_next[1] := sent[expect_tag[0]][1];
    else
      undefine expect_tag[0];
      undefine expect_next;
    endif;
  endif;
end;

-- one cycle: at most one action of the ingress, strobe, sequencer or expiry,
-- the sequencer's hit_ready, then the edge
--   action 0: none, 1 to 4: port (action - 1) / 2 offers a hit of age
--   (action - 1) % 2, 5: strobe, then a chase of each crossing, then a
--   splice of each crossing
function action_ok(action: 0..5+2*IDS): boolean;
begin
  if action = 0 then return true;
  elsif action <= 4 then
    return (action - 1) % 2 < AGES & open_hits() < OPEN_HITS
           & offer_ok((action - 1) / 2, (action - 1) % 2 + 1);
  elsif action = 5 then
    return strobe_ok();
  elsif action <= 5 + IDS then
    return chase_ok(action - 6);
  else
    return splice_ok(action - 6 - IDS);
  endif;
end;

ruleset action: 0..5+2*IDS; take: boolean; close_ready: boolean do
  rule "cycle"
    (!take | (out_used > 0 & expect_used > 0))
    & (close_ready | close_valid)
    & action_ok(action)
  ==>
  begin
    if take then take_word(); endif;
    if action = 0 then
    elsif action <= 4 then
      offer((action - 1) / 2, (action - 1) % 2 + 1);
    elsif action = 5 then
      strobe();
    elsif action <= 5 + IDS then
      offer_chase(action - 6);
    else
      offer_splice(action - 6 - IDS);
    endif;
    edge(close_ready);
  end;
end;

startstate
begin
  undefine memory;
  undefine read_word;
  read_done[0] := false;
  read_done[1] := false;
  count := 0;
  undefine fifo;
  fifo[0].valid := false;
  fifo[1].valid := false;
  for t: id_t do
    sent[t][0] := 0;
    sent[t][1] := 0;
    ring_phase[t] := IDLE;
    chased[t] := false;
  endfor;
  for a: age_t do ring_phase[(IDS - a) % IDS] := OPEN; endfor;
  bank_count := 0;
  undefine desc;
  for a: age_t do desc[a].count := 0; endfor;
  close_valid := false;
  undefine close_tag;
  undefine close_desc;
  round_robin := 0;
  undefine s1;
  s1.valid := false;
  undefine behind;
  behind.valid := false;
  undefine s2;
  s2.valid := false;
  last_half := 1;
  fresh := 0;
  for s: slot_t do prefetch[s] := false; endfor;
  undefine free_head;
  free_length := 0;
  free_slots := SLOTS;
  refill_inflight := false;
  undefine refill_slot;
  follow_valid := false;
  undefine follow_kind;
  undefine follow_half;
  splice_pending := false;
  undefine splice_desc;
  chase_left := 0;
  undefine chase_address;
  pending_valid := false;
  undefine pending_desc;
  land_valid := false;
  undefine land_half;
  undefine land_last;
  out_used := 0;
  undefine out_word;
  undefine ring_desc;
  chase_offer := false;
  undefine chase_offer_tag;
  splice_offer := false;
  undefine splice_offer_tag;
  splicing := false;
  undefine splicing_tag;
  expect_used := 0;
  undefine expect_tag;
  undefine expect_next;
end;

invariant "every slot has exactly one holder"
  ownership_ok();

invariant "a hit waits behind stage 1 only"
  behind.valid -> s1.valid;

invariant "free_slots counts the slots in no chain"
  free_slots = (SLOTS - fresh) + prefetch_count() + (refill_inflight ? 1 : 0)
               + free_length + (s2.valid ? 1 : 0);
