-- ============================================================================
-- mklu_bank_pipeline.m : bank pipeline and carry forwarding, cycle by cycle
-- ============================================================================
--
-- Left out: response credits (a stalled pop is a pop not taken), the reorder
-- window in probe mode (a probe may pop at any edge), the response queue,
-- and the 128-cycle table clear, which is one step here. The bank has two
-- buckets that share one carry RAM word, so the 32-bit write mask and the
-- bucket match of the forwarding are both exercised. The row tag is cut to
-- one bit and the entry sequence is left out: each probe picks its tag
-- freely, which is enough to tell two updates of one slot apart.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BUCKETS     : 2;
  WAYS        : 2;
  KEYS        : 4;
  THIRD_KEY   : 2;
  TAGS        : 2;
  LOAD_WINDOW : 2;
  IN_FLIGHT   : 3;

-- ============================================================================
-- Types
-- ============================================================================

type
  bucket_t  : 0..BUCKETS-1;
  way_t     : 0..WAYS-1;
  key_t     : 0..KEYS-1;
  tag_t     : 0..TAGS-1;
  mode_t    : enum { PROBE_MODE, LOAD_MODE };
  outcome_t : enum { INSERTED, DUPLICATE, REJECTED };

  record_t : record
    key_valid   : boolean;
    probe_valid : boolean;
    tag         : tag_t;
  end;

  word_t : array [way_t] of key_t;

  op_t : record
    load : boolean;
    key  : key_t;
    tag  : tag_t;
  end;

  -- word and rec as read at pop; hit and way from the compare (probes)
  stage_t : record
    valid : boolean;
    op    : op_t;
    word  : word_t;
    rec   : array [way_t] of record_t;
    hit   : boolean;
    way   : way_t;
  end;

  -- one carry write, and for a load insert the bucket word written with it
  write_t : record
    valid     : boolean;
    load      : boolean;
    bucket    : bucket_t;
    way       : way_t;
    rec       : record_t;
    word      : word_t;
    key_valid : array [way_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  mode          : mode_t;
  parity        : 0..1;

  bucket_ram    : array [bucket_t] of word_t;
  carry_ram     : array [way_t] of array [bucket_t] of record_t;

  load_count    : 0..LOAD_WINDOW;
  load_key      : array [0..LOAD_WINDOW-1] of key_t;
  load_granted  : boolean;

  read_stage    : stage_t;
  data_stage    : stage_t;
  compare_stage : stage_t;
  history       : array [0..IN_FLIGHT-1] of write_t;

  -- sequential model of the bank, updated as each operation completes
  golden_key    : array [bucket_t] of array [way_t] of key_t;
  golden_rec    : array [bucket_t] of array [way_t] of record_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Keys 0 to 2 hash to bucket 0 and key 3 to bucket 1.
function bucket_of(key : key_t) : bucket_t;
begin
  if key = KEYS - 1 then
    return 1;
  end;
  return 0;
end;

procedure zero_record(var rec : record_t);
begin
  rec.key_valid := false;
  rec.probe_valid := false;
  rec.tag := 0;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

function pipeline_empty() : boolean;
begin
  return !read_stage.valid & !data_stage.valid & !compare_stage.valid & load_count = 0;
end;

-- ============================================================================
-- Sequential model
-- ============================================================================

function golden_hit(key : key_t) : boolean;
begin
  for w : way_t do
    if golden_rec[bucket_of(key)][w].key_valid then
      if golden_key[bucket_of(key)][w] = key then
        return true;
      end;
    end;
  end;
  return false;
end;

function golden_way(key : key_t) : way_t;
begin
  for w : way_t do
    if golden_rec[bucket_of(key)][w].key_valid then
      if golden_key[bucket_of(key)][w] = key then
        return w;
      end;
    end;
  end;
  error "golden_way of a missing key";
end;

function load_outcome(word : word_t; valid0 : boolean; valid1 : boolean; key : key_t) : outcome_t;
begin
  if (valid0 & word[0] = key) | (valid1 & word[1] = key) then
    return DUPLICATE;
  end;
  if !valid0 | !valid1 then
    return INSERTED;
  end;
  return REJECTED;
end;

function golden_word(b : bucket_t) : word_t;
var word : word_t;
begin
  undefine word;
  for w : way_t do
    if golden_rec[b][w].key_valid then
      word[w] := golden_key[b][w];
    end;
  end;
  return word;
end;

-- ============================================================================
-- Update stage (E12, three edges after the pop)
-- ============================================================================

procedure update_probe(s : stage_t; var written : write_t);
var b : bucket_t;
var rec : record_t;
var matched : boolean;
begin
  b := bucket_of(s.op.key);
  if s.hit != golden_hit(s.op.key) then
    error "probe hit differs from the sequential model";
  end;
  if !s.hit then
    return;
  end;
  if s.way != golden_way(s.op.key) then
    error "probe way differs from the sequential model";
  end;

  -- forward from the three updates in flight, newest first
  rec := s.rec[s.way];
  matched := false;
  for h := 0 to IN_FLIGHT - 1 do
    if !matched & history[h].valid then
      if history[h].bucket = b & history[h].way = s.way then
        rec := history[h].rec;
        matched := true;
      end;
    end;
  end;
  if rec != golden_rec[b][s.way] then
    error "carry record differs from the sequential model";
  end;

  written.valid := true;
  written.load := false;
  written.bucket := b;
  written.way := s.way;
  written.rec.key_valid := true;
  written.rec.probe_valid := true;
  written.rec.tag := s.op.tag;
  golden_rec[b][s.way] := written.rec;
end;

procedure update_load(s : stage_t; var written : write_t);
var b : bucket_t;
var word : word_t;
var valid0 : boolean;
var valid1 : boolean;
var result : outcome_t;
var way : way_t;
begin
  b := bucket_of(s.op.key);
  word := s.word;
  valid0 := s.rec[0].key_valid;
  valid1 := s.rec[1].key_valid;

  -- only the load popped two edges before can still be in flight
  if history[1].valid then
    if history[1].load & history[1].bucket = b then
      word := history[1].word;
      valid0 := history[1].key_valid[0];
      valid1 := history[1].key_valid[1];
    end;
  end;

  result := load_outcome(word, valid0, valid1, s.op.key);
  if result != load_outcome(golden_word(b), golden_rec[b][0].key_valid, golden_rec[b][1].key_valid, s.op.key) then
    error "load outcome differs from the sequential model";
  end;
  if result != INSERTED then
    return;
  end;

  if valid0 then
    way := 1;
  else
    way := 0;
  end;
  word[way] := s.op.key;

  written.valid := true;
  written.load := true;
  written.bucket := b;
  written.way := way;
  zero_record(written.rec);
  written.rec.key_valid := true;
  written.word := word;
  written.key_valid[0] := valid0 | (way = 0);
  written.key_valid[1] := valid1 | (way = 1);

  golden_key[b][way] := s.op.key;
  golden_rec[b][way] := written.rec;
end;

-- ============================================================================
-- One edge of core_clk
-- ============================================================================

procedure clock(pop : boolean; op : op_t);
var written : write_t;
var fresh : stage_t;
var b : bucket_t;
var h : 0..IN_FLIGHT;
begin
  clear_write(written);
  if compare_stage.valid then
    if compare_stage.op.load then
      update_load(compare_stage, written);
    else
      update_probe(compare_stage, written);
    end;
  end;

  -- The RAMs read at this edge return the word from before this edge's
  -- write, as the 1R1W carry RAMs do for a read and write of one address.
  clear_stage(fresh);
  if pop then
    if mode = LOAD_MODE & parity = 1 then
      error "load popped on an odd edge";
    end;
    if written.valid & written.load then
      error "bucket RAM read and written at one edge";
    end;
    b := bucket_of(op.key);
    fresh.valid := true;
    fresh.op := op;
    fresh.word := bucket_ram[b];
    for w : way_t do
      fresh.rec[w] := carry_ram[w][b];
    end;
  end;

  if written.valid then
    carry_ram[written.way][written.bucket] := written.rec;
    if written.load then
      bucket_ram[written.bucket] := written.word;
    end;
  end;

  -- E11: compare both ways with their key-valid bits
  compare_stage := data_stage;
  if compare_stage.valid then
    if compare_stage.op.load then
      for w : way_t do
        undefine compare_stage.rec[w].probe_valid;
        undefine compare_stage.rec[w].tag;
      end;
    else
      compare_stage.hit := false;
      for w : way_t do
        if compare_stage.rec[w].key_valid & compare_stage.word[w] = compare_stage.op.key then
          compare_stage.hit := true;
          compare_stage.way := w;
        end;
      end;
      undefine compare_stage.word;
      for w : way_t do
        if !compare_stage.hit | compare_stage.way != w then
          undefine compare_stage.rec[w];
        end;
      end;
    end;
  end;

  -- E10: read data register
  data_stage := read_stage;
  read_stage := fresh;

  h := IN_FLIGHT - 1;
  while h > 0 do
    history[h] := history[h - 1];
    h := h - 1;
  end;
  history[0] := written;

  parity := 1 - parity;
end;

-- ============================================================================
-- Probe mode
-- ============================================================================

-- The third key of bucket 0 only fills the bucket for loads. As a probe it
-- would repeat what key 1 does.
ruleset key : key_t; tag : tag_t do
  rule "probe pops"
    mode = PROBE_MODE & key != THIRD_KEY
  ==>
  var op : op_t;
  begin
    op.load := false;
    op.key := key;
    op.tag := tag;
    clock(true, op);
  end;
end;

-- ============================================================================
-- Load mode
-- ============================================================================

-- The scheduler grants a bank at most one load every second edge, and the
-- bank pops loads from its window on even edges only. The grant is in the
-- window one edge after it is made, so a grant and a pop of it never share
-- an edge.
procedure load_edge(grant : boolean; key : key_t; pop : boolean);
var op : op_t;
var i : 0..LOAD_WINDOW;
begin
  undefine op;
  if pop then
    op.load := true;
    op.key := load_key[0];
    i := 0;
    while i + 1 < load_count do
      load_key[i] := load_key[i + 1];
      i := i + 1;
    end;
    undefine load_key[load_count - 1];
    load_count := load_count - 1;
  end;
  clock(pop, op);

  if grant then
    load_key[load_count] := key;
    load_count := load_count + 1;
  end;
  load_granted := grant;
end;

ruleset key : key_t; pop : boolean do
  rule "load grant"
    mode = LOAD_MODE & !load_granted & load_count < LOAD_WINDOW &
    (!pop | (parity = 0 & load_count > 0))
  ==>
  begin
    load_edge(true, key, pop);
  end;
end;

rule "load pops"
  mode = LOAD_MODE & parity = 0 & load_count > 0
==>
begin
  load_edge(false, 0, true);
end;

-- ============================================================================
-- Idle edges, mode change and table clear
-- ============================================================================

rule "edge without pop"
  true
==>
var op : op_t;
begin
  undefine op;
  clock(false, op);
  load_granted := false;
end;

rule "mode change"
  pipeline_empty()
==>
begin
  if mode = PROBE_MODE then
    mode := LOAD_MODE;
  else
    mode := PROBE_MODE;
  end;
end;

rule "table clear"
  pipeline_empty()
==>
begin
  for w : way_t do
    for b : bucket_t do
      zero_record(carry_ram[w][b]);
      zero_record(golden_rec[b][w]);
      undefine golden_key[b][w];
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- The bucket RAM is never cleared, so it starts with a stale copy of key 0
-- in every way.
startstate "after reset"
begin
  mode := LOAD_MODE;
  parity := 0;
  for b : bucket_t do
    for w : way_t do
      bucket_ram[b][w] := 0;
      zero_record(carry_ram[w][b]);
      zero_record(golden_rec[b][w]);
      undefine golden_key[b][w];
    end;
  end;
  load_count := 0;
  undefine load_key;
  load_granted := false;
  clear_stage(read_stage);
  clear_stage(data_stage);
  clear_stage(compare_stage);
  for h := 0 to IN_FLIGHT - 1 do
    clear_write(history[h]);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "carry RAMs hold the sequential records"
  forall b : bucket_t do
    forall w : way_t do
      carry_ram[w][b] = golden_rec[b][w]
    end
  end;

invariant "no loaded key lost from the bucket RAM"
  forall b : bucket_t do
    forall w : way_t do
      golden_rec[b][w].key_valid -> bucket_ram[b][w] = golden_key[b][w]
    end
  end;
