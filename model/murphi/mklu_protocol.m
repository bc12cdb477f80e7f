-- ============================================================================
-- mklu_protocol.m : request, response and cancel ordering of the lookup path
-- ============================================================================
--
-- Left out: load mode, keys absent from the table (misses), empty rows and
-- empty beats, the offset stream, tlast, value staging and result packing.
-- A bank answers at its pop, because the bank pipeline model checks the
-- carry update. A grant writes the bank window at once and the response
-- port register is merged with the buffer write, because both crossbars
-- have one fixed latency for every port. Per-cycle limits (two grants per
-- bank, two responses per lane column) are left to the interleaving, which
-- covers every arbitration outcome.
--
-- Counters are kept relative so that equal situations are one state: bank
-- sequences count from the bank's window base, beat indices from the oldest
-- beat in the buffer, and row tags from the row being unpacked. Every stored
-- copy is shifted when its origin moves, and all wrap as the real counters
-- do, so buffer position = beat index modulo ROB_BEATS still holds.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LANES      : 2;
  BANKS      : 2;
  KEYS       : 2;
  LANE_DEPTH : 2;
  WINDOW     : 2;
  RESP_DEPTH : 1;
  ROB_BEATS  : 2;
  BEAT_MOD   : 4;
  TAG_MOD    : 4;

-- ============================================================================
-- Types
-- ============================================================================

type
  lane_t  : 0..LANES-1;
  bank_t  : 0..BANKS-1;
  key_t   : 0..KEYS-1;
  seq_t   : 0..LANES*LANE_DEPTH+WINDOW;
  beat_t  : 0..BEAT_MOD-1;
  tag_t   : 0..TAG_MOD-1;
  rob_t   : 0..ROB_BEATS-1;
  count_t : 0..ROB_BEATS;
  flat_t  : -1..ROB_BEATS*LANES-1;

  request_t : record
    key  : key_t;
    seq  : seq_t;
    tag  : tag_t;
    beat : beat_t;
    lane : lane_t;
  end;

  response_t : record
    slot        : key_t;
    beat        : beat_t;
    lane        : lane_t;
    cancel      : boolean;
    cancel_beat : beat_t;
    cancel_lane : lane_t;
  end;

  carry_t : record
    probe_valid : boolean;
    tag         : tag_t;
    beat        : beat_t;
    lane        : lane_t;
  end;

  lane_queue_t : record
    count : 0..LANE_DEPTH;
    entry : array [0..LANE_DEPTH-1] of request_t;
  end;

  window_slot_t : record
    valid : boolean;
    req   : request_t;
  end;

  -- window[0] is the slot at the bank's base
  bank_state_t : record
    next_seq    : seq_t;
    pops_unseen : 0..WINDOW;
    window      : array [0..WINDOW-1] of window_slot_t;
    credits     : 0..RESP_DEPTH;
    credits_due : 0..RESP_DEPTH;
    queue_count : 0..RESP_DEPTH;
    queue       : array [0..RESP_DEPTH-1] of response_t;
  end;

  -- key and superseded are model state, not buffer fields
  rob_entry_t : record
    responded  : boolean;
    cancelled  : boolean;
    slot       : key_t;
    row_end    : boolean;
    key        : key_t;
    superseded : boolean;
  end;

  rob_beat_t : array [lane_t] of rob_entry_t;

-- ============================================================================
-- State
-- ============================================================================

var
  key_bank   : array [key_t] of bank_t;
  lane_queue : array [lane_t] of lane_queue_t;
  bank       : array [bank_t] of bank_state_t;
  carry      : array [key_t] of carry_t;
  rob        : array [rob_t] of rob_beat_t;
  rob_count  : count_t;

-- ============================================================================
-- Buffer functions
-- ============================================================================

function row_end_at(f : flat_t) : boolean;
begin
  return rob[f / LANES][f % LANES].row_end;
end;

-- Latest earlier entry of the same row with the same key: the entry that
-- last wins removes when this key hits again while it is in the buffer.
function row_target(me : flat_t; key : key_t) : flat_t;
var f : flat_t;
begin
  f := me - 1;
  while f >= 0 do
    if row_end_at(f) then
      return -1;
    end;
    if rob[f / LANES][f % LANES].key = key then
      return f;
    end;
    f := f - 1;
  end;
  return -1;
end;

function beat_complete(age : rob_t) : boolean;
begin
  for l : lane_t do
    if !rob[age][l].responded then
      return false;
    end;
  end;
  return true;
end;

function buffer_complete() : boolean;
begin
  for age : rob_t do
    if age < rob_count & !beat_complete(age) then
      return false;
    end;
  end;
  return true;
end;

-- The open row of the oldest beat ends in the buffer, and every beat up to
-- its end has responded.
function row_closes() : boolean;
begin
  if rob[0][LANES-1].row_end then
    return true;
  end;
  for age : rob_t do
    if age > 0 & age < rob_count then
      if !beat_complete(age) then
        return false;
      end;
      for l : lane_t do
        if rob[age][l].row_end then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function unpopped(b : bank_t) : seq_t;
var n : seq_t;
begin
  n := 0;
  for l : lane_t do
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane_queue[l].count then
        if key_bank[lane_queue[l].entry[i].key] = b then
          n := n + 1;
        end;
      end;
    end;
  end;
  for w := 0 to WINDOW - 1 do
    if bank[b].window[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle() : boolean;
begin
  if rob_count != 0 then
    return false;
  end;
  for l : lane_t do
    if lane_queue[l].count != 0 then
      return false;
    end;
  end;
  for b : bank_t do
    if bank[b].queue_count != 0 | bank[b].pops_unseen != 0 | bank[b].credits_due != 0 then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Counter origins
-- ============================================================================

procedure older_beat(var beat : beat_t);
begin
  beat := (beat + BEAT_MOD - 1) % BEAT_MOD;
end;

procedure older_tag(var tag : tag_t);
begin
  tag := (tag + TAG_MOD - 1) % TAG_MOD;
end;

-- the oldest beat left the buffer
procedure shift_beats();
begin
  for l : lane_t do
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane_queue[l].count then
        older_beat(lane_queue[l].entry[i].beat);
      end;
    end;
  end;

  for b : bank_t do
    for w := 0 to WINDOW - 1 do
      if bank[b].window[w].valid then
        older_beat(bank[b].window[w].req.beat);
      end;
    end;
    for i := 0 to RESP_DEPTH - 1 do
      if i < bank[b].queue_count then
        older_beat(bank[b].queue[i].beat);
        if bank[b].queue[i].cancel then
          older_beat(bank[b].queue[i].cancel_beat);
        end;
      end;
    end;
  end;

  for k : key_t do
    if carry[k].probe_valid then
      older_beat(carry[k].beat);
    end;
  end;
end;

-- a row ended at unpack
procedure shift_tags();
begin
  for l : lane_t do
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane_queue[l].count then
        older_tag(lane_queue[l].entry[i].tag);
      end;
    end;
  end;

  for b : bank_t do
    for w := 0 to WINDOW - 1 do
      if bank[b].window[w].valid then
        older_tag(bank[b].window[w].req.tag);
      end;
    end;
  end;

  for k : key_t do
    if carry[k].probe_valid then
      older_tag(carry[k].tag);
    end;
  end;
end;

-- the bank popped its base slot
procedure shift_sequences(b : bank_t);
var w : 0..WINDOW;
begin
  for l : lane_t do
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane_queue[l].count then
        if key_bank[lane_queue[l].entry[i].key] = b then
          lane_queue[l].entry[i].seq := lane_queue[l].entry[i].seq - 1;
        end;
      end;
    end;
  end;

  w := 0;
  while w + 1 < WINDOW do
    bank[b].window[w] := bank[b].window[w + 1];
    if bank[b].window[w].valid then
      bank[b].window[w].req.seq := bank[b].window[w].req.seq - 1;
    end;
    w := w + 1;
  end;
  bank[b].window[WINDOW - 1].valid := false;
  undefine bank[b].window[WINDOW - 1].req;

  bank[b].next_seq := bank[b].next_seq - 1;
end;

-- ============================================================================
-- Unpack and scheduler push
-- ============================================================================

-- Sequence numbers are handed out in lane order within the beat, which is
-- next[b] plus the earlier lanes of the beat with bank b.
procedure take_entry(age : rob_t; l : lane_t; key : key_t; row_end : boolean);
var target : flat_t;
var b : bank_t;
begin
  rob[age][l].responded := false;
  rob[age][l].cancelled := false;
  undefine rob[age][l].slot;
  rob[age][l].row_end := row_end;
  rob[age][l].key := key;
  rob[age][l].superseded := false;

  target := row_target(age * LANES + l, key);
  if target >= 0 then
    rob[target / LANES][target % LANES].superseded := true;
  end;

  b := key_bank[key];
  alias q : lane_queue[l] do
    q.entry[q.count].key := key;
    q.entry[q.count].seq := bank[b].next_seq;
    q.entry[q.count].tag := 0;
    q.entry[q.count].beat := age;
    q.entry[q.count].lane := l;
    q.count := q.count + 1;
  end;
  bank[b].next_seq := bank[b].next_seq + 1;

  if row_end then
    shift_tags();
  end;
end;

ruleset key0 : key_t; key1 : key_t; end0 : boolean; end1 : boolean do
  rule "unpack beat"
    rob_count < ROB_BEATS & lane_queue[0].count < LANE_DEPTH & lane_queue[1].count < LANE_DEPTH
  ==>
  var age : rob_t;
  begin
    age := rob_count;
    rob_count := rob_count + 1;
    take_entry(age, 0, key0, end0);
    take_entry(age, 1, key1, end1);
  end;
end;

-- ============================================================================
-- Grants
-- ============================================================================

-- The scheduler counts a pop one step after the bank, so its base trails.
ruleset l : lane_t; offer : 0..1 do
  rule "grant offer"
    lane_queue[l].count > offer &
    lane_queue[l].entry[offer].seq + bank[key_bank[lane_queue[l].entry[offer].key]].pops_unseen < WINDOW
  ==>
  var b : bank_t;
  var w : seq_t;
  var i : 0..LANE_DEPTH;
  begin
    b := key_bank[lane_queue[l].entry[offer].key];
    w := lane_queue[l].entry[offer].seq;
    if bank[b].window[w].valid then
      error "request for an occupied window slot";
    end;
    bank[b].window[w].valid := true;
    bank[b].window[w].req := lane_queue[l].entry[offer];

    alias q : lane_queue[l] do
      i := offer;
      while i + 1 < LANE_DEPTH do
        q.entry[i] := q.entry[i + 1];
        i := i + 1;
      end;
      undefine q.entry[LANE_DEPTH - 1];
      q.count := q.count - 1;
    end;
  end;
end;

-- ============================================================================
-- Bank pop and carry
-- ============================================================================

ruleset b : bank_t do
  rule "bank pops window"
    bank[b].window[0].valid & bank[b].credits > 0
  ==>
  var r : request_t;
  var resp : response_t;
  begin
    r := bank[b].window[0].req;
    if r.seq != 0 then
      error "bank popped out of sequence";
    end;

    undefine resp;
    resp.slot := r.key;
    resp.beat := r.beat;
    resp.lane := r.lane;
    resp.cancel := false;
    alias c : carry[r.key] do
      if c.probe_valid then
        if c.tag = r.tag then
          resp.cancel := true;
          resp.cancel_beat := c.beat;
          resp.cancel_lane := c.lane;
        end;
      end;
      c.probe_valid := true;
      c.tag := r.tag;
      c.beat := r.beat;
      c.lane := r.lane;
    end;

    if bank[b].queue_count = RESP_DEPTH then
      error "response queue overflow";
    end;
    bank[b].queue[bank[b].queue_count] := resp;
    bank[b].queue_count := bank[b].queue_count + 1;
    bank[b].credits := bank[b].credits - 1;

    shift_sequences(b);
    if bank[b].pops_unseen = WINDOW then
      error "scheduler base behind by more than a window";
    end;
    bank[b].pops_unseen := bank[b].pops_unseen + 1;
  end;

  rule "scheduler counts pop"
    bank[b].pops_unseen > 0
  ==>
  begin
    bank[b].pops_unseen := bank[b].pops_unseen - 1;
  end;
end;

-- ============================================================================
-- Response crossbar and reorder buffer
-- ============================================================================

procedure deliver(r : response_t);
var target : flat_t;
var age : rob_t;
var distance : beat_t;
var applied : boolean;
begin
  if r.beat >= rob_count then
    error "response for a beat not in the buffer";
  end;

  alias e : rob[r.beat][r.lane] do
    if e.responded then
      error "second response for one entry";
    end;
    if e.key != r.slot then
      error "response written to another entry";
    end;
    e.responded := true;
    e.slot := r.slot;
  end;

  target := row_target(r.beat * LANES + r.lane, r.slot);
  if target >= 0 then
    if !rob[target / LANES][target % LANES].responded then
      error "cancel arrived before its target responded";
    end;
  end;

  -- allocated, exact beat index, older, responded, same slot
  applied := false;
  if r.cancel then
    age := r.cancel_beat % ROB_BEATS;
    distance := (r.beat + BEAT_MOD - r.cancel_beat) % BEAT_MOD;
    if age < rob_count & age = r.cancel_beat &
       ((distance > 0 & distance < ROB_BEATS) | (distance = 0 & r.cancel_lane < r.lane)) then
      alias t : rob[age][r.cancel_lane] do
        if t.responded then
          if t.slot = r.slot then
            t.cancelled := true;
            applied := true;
            if target != age * LANES + r.cancel_lane then
              error "cancel removed an entry that is not its target";
            end;
          end;
        end;
      end;
    end;
  end;
  if target >= 0 & !applied then
    error "cancel target left in the buffer";
  end;
end;

ruleset b : bank_t do
  rule "response leaves queue"
    bank[b].queue_count > 0
  ==>
  var i : 0..RESP_DEPTH;
  begin
    deliver(bank[b].queue[0]);
    i := 0;
    while i + 1 < RESP_DEPTH do
      bank[b].queue[i] := bank[b].queue[i + 1];
      i := i + 1;
    end;
    undefine bank[b].queue[RESP_DEPTH - 1];
    bank[b].queue_count := bank[b].queue_count - 1;
    bank[b].credits_due := bank[b].credits_due + 1;
  end;

  rule "credit returns"
    bank[b].credits_due > 0
  ==>
  begin
    bank[b].credits_due := bank[b].credits_due - 1;
    if bank[b].credits = RESP_DEPTH then
      error "credit overflow";
    end;
    bank[b].credits := bank[b].credits + 1;
  end;
end;

-- ============================================================================
-- Resolver
-- ============================================================================

-- A winner is an entry that no later entry of its row supersedes. A pair
-- emitted in part may still be superseded later, at the receiver.
procedure emit_oldest();
var age : count_t;
begin
  for l : lane_t do
    if rob[0][l].cancelled & !rob[0][l].superseded then
      error "winner lost";
    end;
    if !rob[0][l].cancelled & rob[0][l].superseded then
      error "winner duplicated";
    end;
  end;

  age := 0;
  while age + 1 < ROB_BEATS do
    rob[age] := rob[age + 1];
    age := age + 1;
  end;
  undefine rob[ROB_BEATS - 1];
  rob_count := rob_count - 1;
  shift_beats();
end;

rule "emit oldest beat"
  rob_count > 0 & beat_complete(0) & row_closes()
==>
begin
  emit_oldest();
end;

rule "emit oldest beat in part"
  rob_count = ROB_BEATS & buffer_complete() & !row_closes()
==>
begin
  emit_oldest();
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Each bank holds one of the keys.
startstate "empty"
begin
  for k : key_t do
    key_bank[k] := k % BANKS;
    carry[k].probe_valid := false;
    undefine carry[k].tag;
    undefine carry[k].beat;
    undefine carry[k].lane;
  end;

  for l : lane_t do
    lane_queue[l].count := 0;
    undefine lane_queue[l].entry;
  end;

  for b : bank_t do
    bank[b].next_seq := 0;
    bank[b].pops_unseen := 0;
    for w := 0 to WINDOW - 1 do
      bank[b].window[w].valid := false;
      undefine bank[b].window[w].req;
    end;
    bank[b].credits := RESP_DEPTH;
    bank[b].credits_due := 0;
    bank[b].queue_count := 0;
    undefine bank[b].queue;
  end;

  rob_count := 0;
  undefine rob;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no credit lost or gained"
  forall b : bank_t do
    bank[b].credits + bank[b].queue_count + bank[b].credits_due = RESP_DEPTH
  end;

invariant "every request keeps its bank sequence"
  forall b : bank_t do
    unpopped(b) = bank[b].next_seq
  end;

liveness "lookup path drains"
  idle();
