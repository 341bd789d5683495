-- Tag engine walker, tag caches and AXI queue, message level
--
-- Every pipeline op resolves in one step, as it does in S3. Each page has
-- two granules in separate bank rows, so every set on a block-backed page
-- allocates a fold. Left out: the level-1 table and walk cache (never
-- written by the engine), the pool limit and admission timing (pipeline
-- model), error responses to write-backs, disable, flush and resets.

const
  EntryCount: 2;
  RequestLimit: 3;

type
  Page: 0..1;
  Granule: 0..1;
  Tag: 0..2;
  RequestTag: 0..1;
  EntryIndex: 0..EntryCount-1;
  Count: 0..RequestLimit;
  Place: 0..RequestLimit-1;
  Operation: enum { Check, Set };
  Status: enum { StatusOk, StatusTableError };

  Request: record
    operation: Operation;
    granule: Granule;
    tag: RequestTag;
    sequence: Count;
  end;

  Summary: record
    block: boolean;
    tag: Tag;
  end;

  Block: array [Granule] of Tag;

  Work: enum { WorkMiss, WorkBlockMiss, WorkExpand, WorkFold };

  Step: enum {
    StepReplay,
    StepSummaryRead, StepSummaryWait, StepSummaryFill,
    StepOwn, StepEvict,
    StepBlockRead, StepBlockWait, StepBlockFill,
    StepBuild, StepBlockWriteWait, StepSummaryWriteWait, StepSummaryFlip,
    StepFoldCheck, StepFoldDrop, StepAbort
  };

  Entry: record
    live: boolean;
    page: Page;
    work: Work;
    step: Step;
    owner: boolean;
    failed: boolean;
    filled: boolean;
    summary: Summary;
    data: Block;
    count: Count;
    list: array [Place] of Request;
  end;

  CachedSummary: record
    valid: boolean;
    block: boolean;
    tag: Tag;
  end;

  Slot: record
    valid: boolean;
    page: Page;
    dirty: boolean;
    data: Block;
  end;

  ReadKind: enum { ReadSummary, ReadBlock };
  WriteKind: enum { WriteBlock, WriteSummary };

  -- One read (ID = entry) and one write (ID 40 + entry) per entry
  Read: record
    pending: boolean;
    kind: ReadKind;
    page: Page;
  end;

  Write: record
    pending: boolean;
    kind: WriteKind;
    page: Page;
    summary: Summary;
    data: Block;
  end;

  -- Write-back staging, one slot per page (ID 32 + slot)
  Staging: record
    pending: boolean;
    data: Block;
  end;

var
  dram_summary: array [Page] of Summary;
  dram_block: array [Page] of Block;
  block_written: array [Page] of boolean;

  summary_cache: array [Page] of CachedSummary;
  slot: Slot;
  entries: array [EntryIndex] of Entry;

  reads: array [EntryIndex] of Read;
  writes: array [EntryIndex] of Write;
  staging: array [Page] of Staging;

  -- Each entry's summary fill, held until its next replay or retirement; a fill
  -- waits while another entry holds one to the same summary set
  summary_held: array [EntryIndex] of boolean;
  -- Whether the two pages share a summary set (chosen at the start)
  shared_set: boolean;

  arrived: Count;
  arrivals: array [Page] of Count;
  answers: array [Page] of Count;
  reference: array [Page] of Block;

-- Lookups

function live_entry(p: Page): boolean;
begin
  return exists e: EntryIndex do entries[e].live & entries[e].page = p end;
end;

function free_entry(): boolean;
begin
  return exists e: EntryIndex do !entries[e].live end;
end;

function slot_holds(p: Page): boolean;
begin
  return slot.valid & slot.page = p;
end;

function slot_owned(): boolean;
begin
  return exists e: EntryIndex do entries[e].live & entries[e].owner end;
end;

function page_quiet(p: Page): boolean;
begin
  return !live_entry(p) & !staging[p].pending &
         forall e: EntryIndex do
           !(reads[e].pending & reads[e].page = p) & !(writes[e].pending & writes[e].page = p)
         end;
end;

function holds_summary(e: EntryIndex): boolean;
begin
  return summary_held[e];
end;

function same_set(p: Page; q: Page): boolean;
begin
  return p = q | shared_set;
end;

-- Another live entry holds a summary fill to the set of page p
function set_held_by_other(e: EntryIndex; p: Page): boolean;
begin
  return exists f: EntryIndex do
    f != e & entries[f].live & summary_held[f] & same_set(entries[f].page, p) end;
end;

-- Some live entry holds a summary fill to the set of page p
function set_held(p: Page): boolean;
begin
  return exists f: EntryIndex do
    entries[f].live & summary_held[f] & same_set(entries[f].page, p) end;
end;

function waiting(e: EntryIndex; p: Page; s: Step): boolean;
begin
  return entries[e].live & entries[e].page = p & entries[e].step = s;
end;

-- Cache and entry updates

procedure clear_slot();
begin
  slot.valid := false;
  undefine slot.page;
  undefine slot.dirty;
  undefine slot.data;
end;

procedure fill_slot(p: Page; data: Block; dirty: boolean);
begin
  slot.valid := true;
  slot.page := p;
  slot.dirty := dirty;
  slot.data := data;
end;

procedure answer(p: Page; r: Request; tag: Tag; status: Status);
begin
  assert r.sequence = answers[p] "answer out of arrival order";
  answers[p] := answers[p] + 1;
  if status = StatusOk then
    assert tag = reference[p][r.granule] "answer differs from the sequential reference";
    if r.operation = Set then
      reference[p][r.granule] := r.tag;
    end;
  end;
end;

procedure evict_summary(p: Page);
begin
  summary_cache[p].valid := false;
  undefine summary_cache[p].block;
  undefine summary_cache[p].tag;
end;

procedure release_summary(e: EntryIndex);
begin
  summary_held[e] := false;
end;

procedure retire(e: EntryIndex);
begin
  assert !entries[e].owner "entry retires while it owns the block slot";
  release_summary(e);
  undefine entries[e];
  entries[e].live := false;
end;

procedure allocate(p: Page; w: Work; r: Request; first: boolean);
var e: EntryIndex;
begin
  assert !live_entry(p) "second entry for one page";
  assert free_entry() "no free entry for an admitted request";
  e := 0;
  while entries[e].live do
    e := e + 1;
  end;

  undefine entries[e];
  entries[e].live := true;
  entries[e].page := p;
  entries[e].work := w;
  entries[e].owner := false;
  entries[e].failed := false;
  entries[e].filled := false;
  entries[e].count := 0;
  if first then
    entries[e].list[0] := r;
    entries[e].count := 1;
  end;

  if w = WorkMiss then
    entries[e].step := StepSummaryRead;
  elsif w = WorkExpand then
    entries[e].summary.block := false;
    entries[e].summary.tag := summary_cache[p].tag;
    entries[e].step := StepOwn;
  else
    entries[e].step := StepOwn;
  end;
end;

procedure pop(e: EntryIndex);
begin
  for i: Place do
    if i + 1 < entries[e].count then
      entries[e].list[i] := entries[e].list[i + 1];
    end;
  end;
  entries[e].count := entries[e].count - 1;
  undefine entries[e].list[entries[e].count];
end;

procedure finish(e: EntryIndex);
begin
  entries[e].step := StepReplay;
  if entries[e].count = 0 then
    retire(e);
  end;
end;

procedure write_granule(r: Request);
begin
  slot.data[r.granule] := r.tag;
  slot.dirty := true;
end;

-- Request resolved in S3
procedure resolve(p: Page; r: Request);
begin
  if live_entry(p) then
    for e: EntryIndex do
      if entries[e].live & entries[e].page = p then
        entries[e].list[entries[e].count] := r;
        entries[e].count := entries[e].count + 1;
      end;
    end;
  elsif !summary_cache[p].valid then
    allocate(p, WorkMiss, r, true);
  elsif !summary_cache[p].block then
    if r.operation = Check | r.tag = summary_cache[p].tag then
      answer(p, r, summary_cache[p].tag, StatusOk);
    else
      allocate(p, WorkExpand, r, true);
    end;
  elsif slot_holds(p) then
    answer(p, r, slot.data[r.granule], StatusOk);
    if r.operation = Set then
      write_granule(r);
      allocate(p, WorkFold, r, false);
    end;
  else
    allocate(p, WorkBlockMiss, r, true);
  end;
end;

-- Replay of the head request, resolved in S3
procedure replay(e: EntryIndex);
var p: Page; r: Request; held: boolean; filled: boolean;
begin
  p := entries[e].page;
  r := entries[e].list[0];

  filled := entries[e].filled;
  entries[e].filled := false;
  release_summary(e);

  -- The slot is held from the fill until the head replay resolves, so a
  -- page that shares the slot cannot evict the block before one request
  -- has used it. A replay that finds its summary entry evicted keeps the
  -- slot while it reads the summary byte again.
  held := entries[e].owner;
  entries[e].owner := false;

  if entries[e].failed then
    answer(p, r, 0, StatusTableError);
    pop(e);
  elsif !summary_cache[p].valid then
    assert !filled "replay after its own summary fill misses the summary";
    entries[e].owner := held;
    entries[e].work := WorkMiss;
    entries[e].step := StepSummaryRead;
  elsif !summary_cache[p].block then
    if r.operation = Check | r.tag = summary_cache[p].tag then
      answer(p, r, summary_cache[p].tag, StatusOk);
      pop(e);
    else
      entries[e].work := WorkExpand;
      entries[e].summary.block := false;
      entries[e].summary.tag := summary_cache[p].tag;
      entries[e].step := StepOwn;
    end;
  elsif slot_holds(p) then
    answer(p, r, slot.data[r.granule], StatusOk);
    pop(e);

    -- A replayed set that could fold turns its own entry into the fold,
    -- because a second entry on the page is not allowed.
    if r.operation = Set then
      write_granule(r);
      entries[e].work := WorkFold;
      entries[e].step := StepOwn;
    end;
  else
    entries[e].work := WorkBlockMiss;
    entries[e].step := StepOwn;
  end;

  if entries[e].step = StepReplay & entries[e].count = 0 then
    retire(e);
  end;
end;

-- Start states
--
-- Page 0 is uniform 0 over a stale block (tag 2, which no request writes).
-- Page 1 is block-backed {0, 1}. The summary set starts cold or warm, and
-- the slot empty or holding page 1, clean or with granule 0 set to 1.

ruleset warm: boolean; held: 0..2; shared: boolean do
  startstate "initial tables"
    dram_summary[0].block := false;
    dram_summary[0].tag := 0;
    dram_block[0][0] := 2;
    dram_block[0][1] := 2;
    block_written[0] := false;
    reference[0][0] := 0;
    reference[0][1] := 0;

    dram_summary[1].block := true;
    dram_summary[1].tag := 0;
    dram_block[1][0] := 0;
    dram_block[1][1] := 1;
    block_written[1] := true;
    reference[1] := dram_block[1];

    for p: Page do
      summary_cache[p].valid := warm;
      if warm then
        summary_cache[p].block := dram_summary[p].block;
        summary_cache[p].tag := dram_summary[p].tag;
      else
        undefine summary_cache[p].block;
        undefine summary_cache[p].tag;
      end;
      staging[p].pending := false;
      undefine staging[p].data;
      arrivals[p] := 0;
      answers[p] := 0;
    end;

    shared_set := shared;

    clear_slot();
    if held = 1 then
      fill_slot(1, dram_block[1], false);
    elsif held = 2 then
      fill_slot(1, dram_block[1], true);
      slot.data[0] := 1;
      reference[1][0] := 1;
    end;

    for e: EntryIndex do
      undefine entries[e];
      entries[e].live := false;
      summary_held[e] := false;
      undefine reads[e];
      reads[e].pending := false;
      undefine writes[e];
      writes[e].pending := false;
    end;
    arrived := 0;
  end;
end;

-- Requests, admitted only while an entry is free

ruleset p: Page; o: Operation; g: Granule; t: RequestTag do
  rule "request"
    arrived < RequestLimit & free_entry() & (o = Set | t = 0)
  ==>
  var r: Request;
  begin
    r.operation := o;
    r.granule := g;
    r.tag := t;
    r.sequence := arrivals[p];
    arrivals[p] := arrivals[p] + 1;
    arrived := arrived + 1;
    resolve(p, r);
  end;
end;

-- Summary replacement by pages outside the model
--
-- Their fills to a held set wait for the hold too, so no page of a held set
-- loses its summary entry while the hold lasts; a fill to another set cannot
-- evict it. This allows more than the walker does, whose fills to a held set
-- wait as well.

ruleset p: Page do
  rule "summary evicted"
    summary_cache[p].valid & !set_held(p)
  ==>
  begin
    evict_summary(p);
  end;
end;

-- Walker

ruleset e: EntryIndex do
  alias entry: entries[e] do

    rule "replay"
      entry.live & entry.step = StepReplay
    ==>
    begin
      replay(e);
    end;

    -- A read of a page waits while its block write-back is staged or unanswered
    rule "summary read issued"
      entry.live & entry.step = StepSummaryRead & !staging[entry.page].pending
    ==>
    begin
      assert !reads[e].pending "read ID still in use";
      reads[e].pending := true;
      reads[e].kind := ReadSummary;
      reads[e].page := entry.page;
      entry.step := StepSummaryWait;
    end;

    -- A fill rewrites one way of its set, which may be the other page's when
    -- the pages share the set (evict)
    ruleset evict: boolean do
    rule "fill summary"
      entry.live & entry.step = StepSummaryFill & !set_held_by_other(e, entry.page) &
      (!evict | (shared_set & summary_cache[1 - entry.page].valid))
    ==>
    begin
      if evict then
        evict_summary(1 - entry.page);
      end;
      summary_held[e] := true;
      entry.filled := true;
      summary_cache[entry.page].valid := true;
      summary_cache[entry.page].block := entry.summary.block;
      summary_cache[entry.page].tag := entry.summary.tag;
      undefine entry.summary;
      entry.step := StepReplay;
    end;
    end;

    rule "slot owned"
      entry.live & entry.step = StepOwn & !slot_owned()
    ==>
    begin
      entry.owner := true;
      if entry.work = WorkFold then
        entry.step := StepFoldCheck;
      elsif slot_holds(entry.page) then
        error "page already in the slot that its entry waits for";
      elsif slot.valid then
        entry.step := StepEvict;
      elsif entry.work = WorkExpand then
        entry.step := StepBuild;
      else
        entry.step := StepBlockRead;
      end;
    end;

    -- INVAL_SLOT of the victim, then its rows copied to staging
    rule "evict victim"
      entry.live & entry.step = StepEvict
    ==>
    var victim: Page;
    begin
      assert slot.valid "victim left the slot under its owner";
      victim := slot.page;
      assert victim != entry.page "entry evicts its own page";
      if slot.dirty then
        assert !staging[victim].pending "second write-back of one page";
        staging[victim].pending := true;
        staging[victim].data := slot.data;
      end;
      clear_slot();
      if entry.work = WorkExpand then
        entry.step := StepBuild;
      else
        entry.step := StepBlockRead;
      end;
    end;

    rule "block read issued"
      entry.live & entry.step = StepBlockRead & !staging[entry.page].pending
    ==>
    begin
      assert !reads[e].pending "read ID still in use";
      reads[e].pending := true;
      reads[e].kind := ReadBlock;
      reads[e].page := entry.page;
      entry.step := StepBlockWait;
    end;

    rule "fill rows"
      entry.live & entry.step = StepBlockFill
    ==>
    begin
      fill_slot(entry.page, entry.data, false);
      undefine entry.data;
      entry.step := StepReplay;
    end;

    -- BUILD_BLOCK, then the block write
    rule "build block"
      entry.live & entry.step = StepBuild
    ==>
    var data: Block;
    begin
      assert !staging[entry.page].pending "expand while the old block is staged";
      assert !writes[e].pending "write ID still in use";
      for g: Granule do
        data[g] := entry.summary.tag;
      end;
      fill_slot(entry.page, data, false);
      writes[e].pending := true;
      writes[e].kind := WriteBlock;
      writes[e].page := entry.page;
      writes[e].data := data;
      entry.step := StepBlockWriteWait;
    end;

    -- FILL_SUM after the byte is written, so it takes the summary hold too
    ruleset evict: boolean do
    rule "flip summary"
      entry.live & entry.step = StepSummaryFlip & !set_held_by_other(e, entry.page) &
      (!evict | (shared_set & summary_cache[1 - entry.page].valid))
    ==>
    begin
      if evict then
        evict_summary(1 - entry.page);
      end;
      summary_held[e] := true;
      entry.filled := true;
      summary_cache[entry.page].valid := true;
      summary_cache[entry.page].block := entry.summary.block;
      summary_cache[entry.page].tag := entry.summary.tag;
      undefine entry.summary;
      if entry.work = WorkExpand then
        entry.step := StepReplay;
      else
        entry.step := StepFoldDrop;
      end;
    end;
    end;

    -- FOLD_CHECK: the owned slot must still hold the page
    rule "fold check"
      entry.live & entry.step = StepFoldCheck
    ==>
    begin
      if slot_holds(entry.page) &
         forall g: Granule do slot.data[g] = slot.data[0] end then
        assert !writes[e].pending "write ID still in use";
        writes[e].pending := true;
        writes[e].kind := WriteSummary;
        writes[e].page := entry.page;
        writes[e].summary.block := false;
        writes[e].summary.tag := slot.data[0];
        entry.summary := writes[e].summary;
        entry.step := StepSummaryWriteWait;
      else
        entry.owner := false;
        finish(e);
      end;
    end;

    rule "fold drop"
      entry.live & entry.step = StepFoldDrop
    ==>
    begin
      assert slot_holds(entry.page) "fold drops a block it does not hold";
      clear_slot();
      entry.owner := false;
      finish(e);
    end;

    -- Expand failed: drop the built block and answer every merged request
    rule "abort expand"
      entry.live & entry.step = StepAbort
    ==>
    begin
      assert slot_holds(entry.page) "failed expand lost its block";
      clear_slot();
      entry.owner := false;
      entry.failed := true;
      undefine entry.summary;
      entry.step := StepReplay;
    end;
  end;
end;

-- AXI queue
--
-- Every transaction completes on its own, so reads pass writes and writes
-- of different IDs pass each other. A response that its entry does not
-- wait for is a protocol error.

ruleset e: EntryIndex; okay: boolean do
  rule "read answered"
    reads[e].pending
  ==>
  var kind: ReadKind; p: Page;
  begin
    kind := reads[e].kind;
    p := reads[e].page;
    undefine reads[e];
    reads[e].pending := false;

    if kind = ReadSummary then
      if !waiting(e, p, StepSummaryWait) then
        error "summary data that no entry waits for";
      end;
      if okay then
        entries[e].summary := dram_summary[p];
        entries[e].step := StepSummaryFill;
      else
        entries[e].failed := true;
        entries[e].step := StepReplay;
      end;
    else
      if !waiting(e, p, StepBlockWait) then
        error "block data that no entry waits for";
      end;
      if okay then
        entries[e].data := dram_block[p];
        entries[e].step := StepBlockFill;
      else
        entries[e].owner := false;
        entries[e].failed := true;
        entries[e].step := StepReplay;
      end;
    end;
  end;

  rule "write answered"
    writes[e].pending
  ==>
  var w: Write;
  begin
    w := writes[e];
    undefine writes[e];
    writes[e].pending := false;

    if w.kind = WriteBlock then
      if !waiting(e, w.page, StepBlockWriteWait) then
        error "block write response that no entry waits for";
      end;
      if okay then
        dram_block[w.page] := w.data;
        block_written[w.page] := true;

        -- The summary byte is written only after the block's OKAY
        writes[e].pending := true;
        writes[e].kind := WriteSummary;
        writes[e].page := w.page;
        writes[e].summary.block := true;
        writes[e].summary.tag := entries[e].summary.tag;
        entries[e].summary.block := true;
        entries[e].step := StepSummaryWriteWait;
      else
        entries[e].step := StepAbort;
      end;
    else
      if !waiting(e, w.page, StepSummaryWriteWait) then
        error "summary write response that no entry waits for";
      end;
      if okay then
        dram_summary[w.page] := w.summary;
        if !w.summary.block then
          block_written[w.page] := false;
        end;
        entries[e].step := StepSummaryFlip;
      elsif entries[e].work = WorkExpand then
        entries[e].step := StepAbort;
      else
        entries[e].owner := false;
        entries[e].failed := true;
        undefine entries[e].summary;
        finish(e);
      end;
    end;
  end;
end;

ruleset p: Page do
  rule "write-back answered"
    staging[p].pending
  ==>
  begin
    dram_block[p] := staging[p].data;
    block_written[p] := true;
    staging[p].pending := false;
    undefine staging[p].data;
  end;
end;

-- Ownership

invariant "one entry per page"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & entries[e1].live & entries[e2].live) -> entries[e1].page != entries[e2].page
  end end;

invariant "an owner reading its summary again keeps its block"
  forall e: EntryIndex do
    (entries[e].live & entries[e].owner &
     (entries[e].step = StepSummaryRead | entries[e].step = StepSummaryWait |
      entries[e].step = StepSummaryFill)) -> slot_holds(entries[e].page)
  end;

invariant "one owner per slot"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & entries[e1].live & entries[e2].live) -> !(entries[e1].owner & entries[e2].owner)
  end end;

invariant "summary hold kept only until the holder's replay"
  forall e: EntryIndex do
    summary_held[e] ->
      (entries[e].live & (entries[e].step = StepReplay | entries[e].step = StepFoldDrop))
  end;

invariant "at most one summary fill held in a set"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & summary_held[e1] & summary_held[e2]) ->
      !same_set(entries[e1].page, entries[e2].page)
  end end;

-- Data

invariant "summary byte only over a written block"
  forall p: Page do dram_summary[p].block -> block_written[p] end;

invariant "quiet page matches the reference"
  forall p: Page do
    page_quiet(p) ->
      ((slot_holds(p) -> slot.data = reference[p] & dram_summary[p].block) &
       (slot_holds(p) & !slot.dirty -> dram_block[p] = slot.data) &
       (!slot_holds(p) & dram_summary[p].block -> dram_block[p] = reference[p]) &
       (!slot_holds(p) & !dram_summary[p].block ->
          forall g: Granule do reference[p][g] = dram_summary[p].tag end) &
       (summary_cache[p].valid -> summary_cache[p].block = dram_summary[p].block &
                                  summary_cache[p].tag = dram_summary[p].tag))
  end;

-- Deadlock

liveness "every request answered and the walker idle"
  (forall p: Page do answers[p] = arrivals[p] & !staging[p].pending end) &
  (forall e: EntryIndex do !entries[e].live & !reads[e].pending & !writes[e].pending end);

-- Reach

cover "block read while the victim's write-back is queued"
  exists e: EntryIndex do reads[e].pending & reads[e].kind = ReadBlock &
    staging[1 - reads[e].page].pending end;

cover "expand with two joined"
  exists e: EntryIndex do entries[e].live & entries[e].work = WorkExpand &
    entries[e].step = StepSummaryFlip & entries[e].count = 3 end;

cover "fold with a set joined"
  exists e: EntryIndex do entries[e].live & entries[e].step = StepFoldDrop &
    entries[e].count = 2 end;

cover "fold writes with requests waiting"
  exists e: EntryIndex do entries[e].live & entries[e].work = WorkFold &
    entries[e].step = StepSummaryWriteWait & entries[e].count > 0 end;

cover "expand failed"
  exists e: EntryIndex do entries[e].live & entries[e].step = StepAbort end;

cover "summary read again by the slot's owner"
  exists e: EntryIndex do entries[e].live & entries[e].owner & entries[e].step = StepSummaryWait end;

cover "summary fill waits for the hold"
  exists e: EntryIndex do entries[e].live & entries[e].step = StepSummaryFill &
    set_held_by_other(e, entries[e].page) end;

cover "summary fills held in two sets at once"
  exists e1: EntryIndex do exists e2: EntryIndex do
    e1 != e2 & summary_held[e1] & summary_held[e2] end end;
