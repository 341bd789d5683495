-- Tag engine request pipeline, R0 to S4, one clock edge per rule
--
-- Left out: AXI reordering and errors (message model), pseudo-LRU (one way
-- per page), the level-1 walk, sweep, disable and flush. One summary set and
-- one bank row (with tbtag in its image) give each write buffer one key, so
-- a buffer never holds two entries and the drain that goes ahead of walker
-- ops at two entries never runs. AXI responses come in order, at a time the
-- environment picks.

const
  EntryCount: 2;
  PlaceCount: 2;
  FifoDepth: 2;
  BankDepth: 2;
  RequestLimit: 3;

type
  Page: 0..1;
  Granule: 0..1;
  Tag: 0..2;
  RequestTag: 0..1;
  EntryIndex: 0..EntryCount-1;
  Place: 0..PlaceCount-1;
  PlaceCountRange: 0..PlaceCount;
  Count: 0..RequestLimit;
  FifoCount: 0..FifoDepth;
  Operation: enum { Check, Set };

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

  CachedSummary: record
    valid: boolean;
    block: boolean;
    tag: Tag;
  end;

  SummaryRow: array [Page] of CachedSummary;

  Block: array [Granule] of Tag;

  BankRow: record
    page: Page;
    data: Block;
  end;

  SummaryBuffer: record
    valid: boolean;
    image: SummaryRow;
    captured: boolean;
    merged: boolean;
  end;

  BankBuffer: record
    valid: boolean;
    image: BankRow;
    captured: boolean;
    merged: boolean;
  end;

  Kind: enum {
    KindNone, KindRequest, KindReplay, KindFillSummary, KindFillRow,
    KindInvalidate, KindCompactRead, KindFoldCheck, KindBuildBlock, KindDrain
  };

  Op: record
    kind: Kind;
    page: Page;
    request: Request;
    entry: EntryIndex;
    summary: Summary;
    data: Block;
    summary_row: SummaryRow;
    bank_row: BankRow;
    drained_summary: boolean;
    drained_bank: boolean;
  end;

  Stage: 0..3;

  Work: enum { WorkMiss, WorkBlockMiss, WorkExpand, WorkFold };

  Step: enum {
    StepReplay,
    StepSummaryRead, StepSummaryWait, StepSummaryFill,
    StepOwn, StepInvalidate, StepCompactRead,
    StepBlockRead, StepBlockWait, StepBlockFill,
    StepBuild, StepBlockWriteWait, StepSummaryWriteWait, StepSummaryFlip,
    StepFoldCheck, StepFoldDrop
  };

  Entry: record
    live: boolean;
    page: Page;
    work: Work;
    step: Step;
    owner: boolean;
    busy: boolean;
    summary: Summary;
    data: Block;
    victim: Page;
    count: PlaceCountRange;
    list: array [Place] of Place;
  end;

  PoolPlace: record
    valid: boolean;
    request: Request;
  end;

  Staging: record
    pending: boolean;
    data: Block;
  end;

var
  -- R0 to S3; S4 is the response FIFO
  stage: array [Stage] of Op;
  req_ready: boolean;
  fifo_count: FifoCount;

  summary_macro: SummaryRow;
  bank_macro: BankRow;
  summary_buffer: SummaryBuffer;
  bank_buffer: BankBuffer;
  slot_valid: boolean;
  slot_dirty: boolean;
  summary_depth: 1..2;

  entries: array [EntryIndex] of Entry;
  pool: array [Place] of PoolPlace;
  walker_op_valid: boolean;
  walker_op: Op;

  dram_summary: array [Page] of Summary;
  dram_block: array [Page] of Block;
  staging: array [Page] of Staging;

  arrived: Count;
  arrivals: array [Page] of Count;
  answers: array [Page] of Count;
  reference: array [Page] of Block;
  idle: boolean;

-- Counts for admission

function free_entries(): 0..EntryCount;
var n: 0..EntryCount;
begin
  n := 0;
  for e: EntryIndex do
    if !entries[e].live then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_places(): PlaceCountRange;
var n: PlaceCountRange;
begin
  n := 0;
  for i: Place do
    if !pool[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(k: Kind): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: Stage do
    if stage[s].kind = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffer_free(valid: boolean; depth: 1..2): 0..2;
begin
  if valid then
    return depth - 1;
  else
    return depth;
  end;
end;

-- An op may enter R0 only if every table it can fill in S3 has room for it
-- beyond the ops already in R0 to S3.
function admit(k: Kind): boolean;
var requests: 0..4; answering: 0..4; bank_writers: 0..4; summary_writers: 0..4;
begin
  requests := in_flight(KindRequest);
  answering := requests + in_flight(KindReplay);
  bank_writers := answering + in_flight(KindFillRow) + in_flight(KindBuildBlock);
  summary_writers := in_flight(KindFillSummary);
  if k = KindRequest then
    return free_entries() > requests & free_places() > requests &
           FifoDepth - fifo_count > answering & buffer_free(bank_buffer.valid, BankDepth) > bank_writers;
  elsif k = KindReplay then
    return FifoDepth - fifo_count > answering & buffer_free(bank_buffer.valid, BankDepth) > bank_writers;
  elsif k = KindFillRow | k = KindBuildBlock then
    return buffer_free(bank_buffer.valid, BankDepth) > bank_writers;
  elsif k = KindFillSummary then
    return buffer_free(summary_buffer.valid, summary_depth) > summary_writers;
  else
    return true;
  end;
end;

-- Lookups

function live_entry(p: Page): boolean;
begin
  return exists e: EntryIndex do entries[e].live & entries[e].page = p end;
end;

function entry_of(p: Page): EntryIndex;
begin
  for e: EntryIndex do
    if entries[e].live & entries[e].page = p then
      return e;
    end;
  end;
  error "no entry for the page";
end;

-- S3 forwarding: a buffered row image wins over the macro data read in S1
function summary_view(o: Op): SummaryRow;
begin
  if summary_buffer.valid then
    return summary_buffer.image;
  end;
  return o.summary_row;
end;

function bank_view(o: Op): BankRow;
begin
  if bank_buffer.valid then
    return bank_buffer.image;
  end;
  return o.bank_row;
end;

-- Table updates

procedure write_summary(image: SummaryRow);
begin
  if summary_buffer.valid then
    if summary_buffer.captured then
      summary_buffer.merged := true;
    end;
  else
    summary_buffer.valid := true;
    summary_buffer.captured := false;
    summary_buffer.merged := false;
  end;
  summary_buffer.image := image;
end;

procedure write_bank(image: BankRow);
begin
  if bank_buffer.valid then
    if bank_buffer.captured then
      bank_buffer.merged := true;
    end;
  else
    bank_buffer.valid := true;
    bank_buffer.captured := false;
    bank_buffer.merged := false;
  end;
  bank_buffer.image := image;
end;

procedure answer(p: Page; r: Request; tag: Tag);
begin
  assert fifo_count < FifoDepth "response FIFO overflow";
  fifo_count := fifo_count + 1;
  assert r.sequence = answers[p] "answer out of arrival order";
  answers[p] := answers[p] + 1;
  assert tag = reference[p][r.granule] "answer differs from the sequential reference";
  if r.operation = Set then
    reference[p][r.granule] := r.tag;
  end;
end;

procedure append(e: EntryIndex; r: Request);
var place: Place;
begin
  assert free_places() > 0 "merged-request pool overflow";
  place := 0;
  while pool[place].valid do
    place := place + 1;
  end;
  pool[place].valid := true;
  pool[place].request := r;
  entries[e].list[entries[e].count] := place;
  entries[e].count := entries[e].count + 1;
end;

procedure retire(e: EntryIndex);
begin
  assert !entries[e].owner "entry retires while it owns the block slot";
  assert entries[e].count = 0 "entry retires with merged requests";
  undefine entries[e];
  entries[e].live := false;
end;

procedure allocate(p: Page; w: Work; r: Request; first: boolean; uniform: Tag);
var e: EntryIndex;
begin
  assert !live_entry(p) "second entry for one page";
  assert free_entries() > 0 "no free entry in S3";
  e := 0;
  while entries[e].live do
    e := e + 1;
  end;

  undefine entries[e];
  entries[e].live := true;
  entries[e].page := p;
  entries[e].work := w;
  entries[e].owner := false;
  entries[e].busy := false;
  entries[e].count := 0;
  if first then
    append(e, r);
  end;

  if w = WorkMiss then
    entries[e].step := StepSummaryRead;
  else
    entries[e].step := StepOwn;
  end;
  if w = WorkExpand then
    entries[e].summary.block := false;
    entries[e].summary.tag := uniform;
  end;
end;

procedure pop(e: EntryIndex);
begin
  pool[entries[e].list[0]].valid := false;
  undefine pool[entries[e].list[0]].request;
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

-- S3 lookup of a request or replay: answers it, or gives the work it needs
procedure lookup(o: Op; var need: boolean; var work: Work; var fold: boolean; var uniform: Tag);
var p: Page; r: Request; image: SummaryRow; s: CachedSummary; row: BankRow;
begin
  p := o.page;
  r := o.request;
  image := summary_view(o);
  s := image[p];
  row := bank_view(o);
  need := true;
  fold := false;
  work := WorkMiss;
  uniform := 0;
  if !s.valid then
    work := WorkMiss;
  elsif !s.block then
    if r.operation = Check | r.tag = s.tag then
      answer(p, r, s.tag);
      need := false;
    else
      work := WorkExpand;
      uniform := s.tag;
    end;
  elsif slot_valid & row.page = p then
    answer(p, r, row.data[r.granule]);
    need := false;
    if r.operation = Set then
      row.data[r.granule] := r.tag;
      write_bank(row);
      slot_dirty := true;
      fold := forall g: Granule do row.data[g] = r.tag end;
    end;
  else
    work := WorkBlockMiss;
  end;
end;

procedure resolve(o: Op);
var e: EntryIndex; need: boolean; work: Work; fold: boolean; uniform: Tag; held: boolean;
    image: SummaryRow; row: BankRow;
begin
  if o.kind = KindRequest then
    if live_entry(o.page) then
      append(entry_of(o.page), o.request);
    else
      lookup(o, need, work, fold, uniform);
      if need then
        allocate(o.page, work, o.request, true, uniform);
      elsif fold then
        allocate(o.page, WorkFold, o.request, false, 0);
      end;
    end;

  elsif o.kind = KindReplay then
    e := o.entry;
    entries[e].busy := false;
    held := entries[e].owner;
    entries[e].owner := false;
    lookup(o, need, work, fold, uniform);
    if need then
      entries[e].work := work;
      if work = WorkMiss then
        -- an owner keeps the slot while it reads its summary byte again
        entries[e].owner := held;
        entries[e].step := StepSummaryRead;
      else
        entries[e].step := StepOwn;
      end;
      if work = WorkExpand then
        entries[e].summary.block := false;
        entries[e].summary.tag := uniform;
      end;
    else
      pop(e);
      if fold then
        entries[e].work := WorkFold;
        entries[e].step := StepOwn;
      elsif entries[e].count = 0 then
        retire(e);
      end;
    end;

  elsif o.kind = KindFillSummary then
    e := o.entry;
    entries[e].busy := false;
    image := summary_view(o);
    image[o.page].valid := true;
    image[o.page].block := o.summary.block;
    image[o.page].tag := o.summary.tag;
    write_summary(image);
    undefine entries[e].summary;
    if entries[e].work = WorkFold then
      entries[e].step := StepFoldDrop;
    else
      entries[e].step := StepReplay;
    end;

  elsif o.kind = KindFillRow | o.kind = KindBuildBlock then
    e := o.entry;
    entries[e].busy := false;
    row.page := o.page;
    row.data := o.data;
    write_bank(row);
    slot_valid := true;
    slot_dirty := false;
    if o.kind = KindFillRow then
      undefine entries[e].data;
      entries[e].step := StepReplay;
    else
      entries[e].step := StepBlockWriteWait;
    end;

  elsif o.kind = KindInvalidate then
    e := o.entry;
    entries[e].busy := false;
    row := bank_view(o);
    if entries[e].step = StepFoldDrop then
      assert slot_valid & row.page = o.page "fold drops a block it does not hold";
      slot_valid := false;
      entries[e].owner := false;
      finish(e);
    else
      assert !(slot_valid & row.page = o.page) "entry evicts its own page";
      if slot_valid & slot_dirty then
        entries[e].victim := row.page;
        entries[e].step := StepCompactRead;
      elsif entries[e].work = WorkExpand then
        entries[e].step := StepBuild;
      else
        entries[e].step := StepBlockRead;
      end;
      slot_valid := false;
    end;

  elsif o.kind = KindCompactRead then
    e := o.entry;
    entries[e].busy := false;
    assert !staging[entries[e].victim].pending "second write-back of one page";
    staging[entries[e].victim].pending := true;
    row := bank_view(o);
    staging[entries[e].victim].data := row.data;
    undefine entries[e].victim;
    if entries[e].work = WorkExpand then
      entries[e].step := StepBuild;
    else
      entries[e].step := StepBlockRead;
    end;

  elsif o.kind = KindFoldCheck then
    e := o.entry;
    entries[e].busy := false;
    row := bank_view(o);
    if slot_valid & row.page = o.page &
       forall g: Granule do row.data[g] = row.data[0] end then
      entries[e].summary.block := false;
      entries[e].summary.tag := row.data[0];
      entries[e].step := StepSummaryWriteWait;
    else
      entries[e].owner := false;
      finish(e);
    end;
  end;
end;

-- Walker op for an entry whose step needs the pipeline
function offer(e: EntryIndex): Op;
var o: Op;
begin
  undefine o;
  o.kind := KindNone;
  if entries[e].live & !entries[e].busy then
    o.page := entries[e].page;
    o.entry := e;
    switch entries[e].step
    case StepReplay:
      o.kind := KindReplay;
      o.request := pool[entries[e].list[0]].request;
    case StepSummaryFill, StepSummaryFlip:
      o.kind := KindFillSummary;
      o.summary := entries[e].summary;
    case StepInvalidate, StepFoldDrop:
      o.kind := KindInvalidate;
    case StepCompactRead:
      o.kind := KindCompactRead;
    case StepBlockFill:
      o.kind := KindFillRow;
      o.data := entries[e].data;
    case StepBuild:
      o.kind := KindBuildBlock;
      for g: Granule do
        o.data[g] := entries[e].summary.tag;
      end;
    case StepFoldCheck:
      o.kind := KindFoldCheck;
    end;
  end;
  if o.kind = KindNone then
    undefine o;
    o.kind := KindNone;
  end;
  return o;
end;

procedure clear_stage(s: Stage);
begin
  undefine stage[s];
  stage[s].kind := KindNone;
end;

-- Start states
--
-- Page 0 is uniform 0 over a stale block and page 1 is block-backed {0, 1}.
-- The summary set starts cold or warm, the slot empty or holding page 1.
-- A summary buffer of one entry fills up, so walker fills wait for a drain;
-- one of two entries lets two fills of the set merge back to back.

ruleset warm: boolean; held: boolean; depth: 1..2 do
  startstate "initial tables"
    summary_depth := depth;

    dram_summary[0].block := false;
    dram_summary[0].tag := 0;
    dram_block[0][0] := 2;
    dram_block[0][1] := 2;
    reference[0][0] := 0;
    reference[0][1] := 0;
    dram_summary[1].block := true;
    dram_summary[1].tag := 0;
    dram_block[1][0] := 0;
    dram_block[1][1] := 1;
    reference[1] := dram_block[1];

    for p: Page do
      summary_macro[p].valid := warm;
      if warm then
        summary_macro[p].block := dram_summary[p].block;
        summary_macro[p].tag := dram_summary[p].tag;
      else
        undefine summary_macro[p].block;
        undefine summary_macro[p].tag;
      end;
      undefine staging[p];
      staging[p].pending := false;
      arrivals[p] := 0;
      answers[p] := 0;
    end;

    slot_valid := held;
    slot_dirty := false;
    -- An empty slot leaves stale rows of page 0 in the macros
    if held then
      bank_macro.page := 1;
      bank_macro.data := dram_block[1];
    else
      bank_macro.page := 0;
      bank_macro.data := dram_block[0];
    end;

    undefine summary_buffer;
    summary_buffer.valid := false;
    undefine bank_buffer;
    bank_buffer.valid := false;

    for s: Stage do
      clear_stage(s);
    end;
    req_ready := true;
    fifo_count := 0;

    for e: EntryIndex do
      undefine entries[e];
      entries[e].live := false;
    end;
    for i: Place do
      undefine pool[i];
      pool[i].valid := false;
    end;
    walker_op_valid := false;
    undefine walker_op;
    walker_op.kind := KindNone;
    arrived := 0;
    idle := false;
  end;
end;

-- One clock edge
--
-- Port choice 0 is idle, and 1 to 12 offer a check or a set while req_ready
-- is high. The event is at most one AXI or write-back response, and pick is
-- the entry that the walker serves first when both have an op.

ruleset choice: 0..12; rsp_ready: boolean; event: 0..EntryCount + 2; pick: EntryIndex do
  rule "clock"
    (choice = 0 | (req_ready & arrived < RequestLimit)) &
    (!rsp_ready | fifo_count > 0) &
    (event = 0 |
     (event <= EntryCount & entries[event - 1].live &
      (entries[event - 1].step = StepSummaryWait | entries[event - 1].step = StepBlockWait |
       entries[event - 1].step = StepBlockWriteWait | entries[event - 1].step = StepSummaryWriteWait)) |
     (event > EntryCount & staging[event - EntryCount - 1].pending))
  ==>
  var incoming: Op; r0: Op; taken: boolean; e: EntryIndex; p: Page;
  begin
    -- S1 hint and S1 macro reads, from the tables before this edge
    incoming := stage[0];
    if incoming.kind = KindRequest | incoming.kind = KindReplay | incoming.kind = KindFillSummary then
      incoming.summary_row := summary_macro;
    end;
    if incoming.kind = KindRequest | incoming.kind = KindReplay | incoming.kind = KindInvalidate |
       incoming.kind = KindCompactRead | incoming.kind = KindFoldCheck then
      incoming.bank_row := bank_macro;
    end;

    -- Drain entering S1 writes every buffered image into its macro
    if incoming.kind = KindDrain then
      incoming.drained_summary := false;
      incoming.drained_bank := false;
      if summary_buffer.valid & !summary_buffer.captured then
        summary_macro := summary_buffer.image;
        summary_buffer.captured := true;
        summary_buffer.merged := false;
        incoming.drained_summary := true;
      end;
      if bank_buffer.valid & !bank_buffer.captured then
        bank_macro := bank_buffer.image;
        bank_buffer.captured := true;
        bank_buffer.merged := false;
        incoming.drained_bank := true;
      end;
    end;

    -- S3, then S4
    if stage[3].kind != KindNone & stage[3].kind != KindDrain then
      resolve(stage[3]);
    end;
    if rsp_ready then
      fifo_count := fifo_count - 1;
    end;

    -- A drain leaving S2 frees what it wrote, unless S3 merged into it since
    if stage[2].kind = KindDrain then
      if stage[2].drained_summary then
        if summary_buffer.merged then
          summary_buffer.captured := false;
          summary_buffer.merged := false;
        else
          undefine summary_buffer;
          summary_buffer.valid := false;
        end;
      end;
      if stage[2].drained_bank then
        if bank_buffer.merged then
          bank_buffer.captured := false;
          bank_buffer.merged := false;
        else
          undefine bank_buffer;
          bank_buffer.valid := false;
        end;
      end;
    end;

    -- Shift
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := incoming;
    clear_stage(0);

    -- R0: the port if it was promised the slot, else the first internal op admitted
    taken := false;
    if choice != 0 then
      undefine r0;
      r0.kind := KindRequest;
      p := (choice - 1) / 6;
      r0.page := p;
      r0.request.granule := ((choice - 1) / 3) % 2;
      if (choice - 1) % 3 = 0 then
        r0.request.operation := Check;
        r0.request.tag := 0;
      else
        r0.request.operation := Set;
        r0.request.tag := (choice - 1) % 3 - 1;
      end;
      r0.request.sequence := arrivals[p];
      arrivals[p] := arrivals[p] + 1;
      arrived := arrived + 1;
      stage[0] := r0;
    elsif walker_op_valid & admit(walker_op.kind) then
      stage[0] := walker_op;
      taken := true;
    elsif (summary_buffer.valid & !summary_buffer.captured) |
          (bank_buffer.valid & !bank_buffer.captured) then
      undefine r0;
      r0.kind := KindDrain;
      stage[0] := r0;
    end;

    -- Walker: AXI responses
    if event > 0 & event <= EntryCount then
      e := event - 1;
      p := entries[e].page;
      switch entries[e].step
      case StepSummaryWait:
        entries[e].summary := dram_summary[p];
        entries[e].step := StepSummaryFill;
      case StepBlockWait:
        entries[e].data := dram_block[p];
        entries[e].step := StepBlockFill;
      case StepBlockWriteWait:
        for g: Granule do
          dram_block[p][g] := entries[e].summary.tag;
        end;
        entries[e].summary.block := true;
        entries[e].step := StepSummaryWriteWait;
      case StepSummaryWriteWait:
        dram_summary[p] := entries[e].summary;
        entries[e].step := StepSummaryFlip;
      end;
    elsif event > EntryCount then
      p := event - EntryCount - 1;
      dram_block[p] := staging[p].data;
      undefine staging[p];
      staging[p].pending := false;
    end;

    -- Walker: reads held back by a staged write-back, and slot ownership
    for i: EntryIndex do
      if entries[i].live then
        if (entries[i].step = StepSummaryRead | entries[i].step = StepBlockRead) &
           !staging[entries[i].page].pending then
          if entries[i].step = StepSummaryRead then
            entries[i].step := StepSummaryWait;
          else
            entries[i].step := StepBlockWait;
          end;
        end;
      end;
    end;
    for i: EntryIndex do
      if entries[i].live & entries[i].step = StepOwn &
         !exists j: EntryIndex do entries[j].live & entries[j].owner end then
        entries[i].owner := true;
        if entries[i].work = WorkFold then
          entries[i].step := StepFoldCheck;
        else
          entries[i].step := StepInvalidate;
        end;
      end;
    end;

    -- Walker: offer the next op
    if taken then
      walker_op_valid := false;
      undefine walker_op;
      walker_op.kind := KindNone;
    end;
    if !walker_op_valid then
      for i: EntryIndex do
        if walker_op.kind = KindNone then
          walker_op := offer((pick + i) % EntryCount);
        end;
      end;
      if walker_op.kind != KindNone then
        walker_op_valid := true;
        entries[walker_op.entry].busy := true;
      end;
    end;

    -- req_ready for the next slot
    req_ready := !walker_op_valid & admit(KindRequest);
  end;
end;

-- Ownership

invariant "one entry per page"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & entries[e1].live & entries[e2].live) -> entries[e1].page != entries[e2].page
  end end;

invariant "one owner per slot"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & entries[e1].live & entries[e2].live) -> !(entries[e1].owner & entries[e2].owner)
  end end;

-- Data, once the engine is quiet

function quiet(): boolean;
begin
  return (forall e: EntryIndex do !entries[e].live end) &
         (forall s: Stage do stage[s].kind = KindNone | stage[s].kind = KindDrain end) &
         (forall p: Page do !staging[p].pending end);
end;

-- A quiet page: the cached copies agree with DRAM and both with the reference
function page_matches(p: Page): boolean;
var summary: SummaryRow; row: BankRow; held: boolean;
begin
  if summary_buffer.valid then
    summary := summary_buffer.image;
  else
    summary := summary_macro;
  end;
  if bank_buffer.valid then
    row := bank_buffer.image;
  else
    row := bank_macro;
  end;
  held := slot_valid & row.page = p;

  if summary[p].valid &
     (summary[p].block != dram_summary[p].block | summary[p].tag != dram_summary[p].tag) then
    return false;
  end;
  if held then
    return row.data = reference[p] & dram_summary[p].block &
           (slot_dirty | dram_block[p] = reference[p]);
  end;
  if dram_summary[p].block then
    return dram_block[p] = reference[p];
  end;
  return forall g: Granule do reference[p][g] = dram_summary[p].tag end;
end;

invariant "quiet engine matches the reference"
  quiet() -> forall p: Page do page_matches(p) end;

-- Deadlock
--
-- The verifier checks deadlock as stuttering. The idle bit keeps toggling
-- once the last request is answered, so only an engine that cannot move
-- with work left is reported.

function finished(): boolean;
begin
  return arrived = RequestLimit & quiet() & fifo_count = 0 & !walker_op_valid &
         forall p: Page do answers[p] = arrivals[p] end;
end;

rule "idle after the last answer"
  finished()
==>
begin
  idle := !idle;
end;

-- Reach

cover "set then check of one granule back to back"
  stage[3].kind = KindRequest & stage[3].request.operation = Set &
  stage[2].kind = KindRequest & stage[2].page = stage[3].page &
  stage[2].request.granule = stage[3].request.granule;

cover "drained image merged before it was freed"
  bank_buffer.valid & bank_buffer.captured & bank_buffer.merged;

cover "request joins while its entry replays the last place"
  exists e: EntryIndex do entries[e].live & entries[e].count = 2 &
    stage[3].kind = KindReplay & stage[3].entry = e end;

cover "response FIFO full with rsp_ready low"
  fifo_count = FifoDepth;

cover "fill held back by a full summary buffer while a drain goes"
  walker_op_valid & walker_op.kind = KindFillSummary & stage[0].kind = KindDrain;

cover "summary fill merges into a buffered fill"
  stage[3].kind = KindFillSummary & stage[2].kind = KindFillSummary;

cover "pool full"
  forall i: Place do pool[i].valid end;
