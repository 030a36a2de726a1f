-- smmu_sync counter pipeline, one rule firing per core clock cycle

const
  WRITES: 4;
  SYNCS: 2;
  ENTRIES: 2;
  BOUND: 6;
  AGE_LIMIT: 9;
  LATE: AGE_LIMIT + 2;

type
  WriteIndex: 0..WRITES-1;
  WriteCount: 0..WRITES;
  SyncIndex: 0..SYNCS-1;
  SyncCount: 0..SYNCS;
  Slot: 0..1;
  Age: 0..AGE_LIMIT;
  Latency: 0..LATE;

  -- W_B: B seen at the port, W_COUNTED: its completion count written
  WriteState: enum { W_NONE, W_OUT, W_B, W_COUNTED };
  Write: record
    state: WriteState;
    slot: Slot;
    outstanding: boolean;
    age: Age;
  end;

  SyncState: enum { S_NONE, S_READ, S_WAIT, S_DUE, S_DONE };
  Sync: record
    state: SyncState;
    slot: Slot;
    mark: WriteCount;
    snapshot: WriteCount;
    covered: array[WriteIndex] of boolean;
    contended: boolean;
    age: Age;
  end;

  -- one register-file read: its row, and whether a write hit the same row that cycle
  Read: record
    valid: boolean;
    row: Slot;
    collide: boolean;
  end;

  Written: record
    valid: boolean;
    row: Slot;
    value: WriteCount;
  end;

  -- index is the write for a completion and the sync for a snapshot
  Stage: record
    valid: boolean;
    slot: Slot;
    index: WriteIndex;
  end;

  T3Op: enum { T3_NONE, T3_ISSUE, T3_SYNC };

var
  writes: array[WriteIndex] of Write;
  allocated: WriteCount;
  syncs: array[SyncIndex] of Sync;
  syncs_sent: SyncCount;

  cnt0: array[Slot] of WriteCount;
  cnt1: array[Slot] of WriteCount;
  cnt0_read: Read;
  cnt1_read: Read;
  cnt0_last: Written;
  cnt1_last: Written;

  issue_b: Stage;
  sync_b: Stage;
  b_flop: Stage;
  cmpl_a: Stage;
  cmpl_b: Stage;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_read(var read: Read);
begin
  undefine read;
  read.valid := false;
end;

function entries_used(): SyncCount;
var count: SyncCount;
begin
  count := 0;
  for m: SyncIndex do
    if syncs[m].state = S_READ | syncs[m].state = S_WAIT | syncs[m].state = S_DUE then
      count := count + 1;
    end;
  end;
  return count;
end;

function outstanding(s: Slot): boolean;
begin
  return exists w: WriteIndex do
    writes[w].state != W_NONE & writes[w].slot = s & writes[w].outstanding
  end;
end;

-- a counted write's age only matters while a waiting sync covers it
function watched(w: WriteIndex): boolean;
begin
  return exists m: SyncIndex do
    (syncs[m].state = S_WAIT | syncs[m].state = S_DUE | syncs[m].state = S_READ) & syncs[m].covered[w]
  end;
end;

-- Cycles from the later of the sync's T3 and its last covered B at the port to
-- inv_ack_valid, if the acknowledge leaves this cycle. The compare cycle loads the
-- acknowledge register, so an entry that became due there leaves in the next cycle
-- unless an older one is due. LATE while a covered B is missing.
function latency(m: SyncIndex): Latency;
var least: Age;
begin
  least := syncs[m].age;
  for w: WriteIndex do
    if syncs[m].covered[w] then
      if writes[w].state = W_OUT then
        return LATE;
      end;
      if writes[w].age < least then
        least := writes[w].age;
      end;
    end;
  end;
  return least + 1;
end;

procedure check_not_early(m: SyncIndex);
begin
  for w: WriteIndex do
    if syncs[m].covered[w] then
      assert writes[w].state != W_OUT "sync acknowledged before a covered B arrived";
    end;
  end;
end;

startstate "reset"
begin
  for w: WriteIndex do
    undefine writes[w];
    writes[w].state := W_NONE;
  end;
  allocated := 0;
  for m: SyncIndex do
    undefine syncs[m];
    syncs[m].state := S_NONE;
  end;
  syncs_sent := 0;
  for s: Slot do
    cnt0[s] := 0;
    cnt1[s] := 0;
  end;
  clear_read(cnt0_read);
  clear_read(cnt1_read);
  undefine cnt0_last;
  cnt0_last.valid := false;
  undefine cnt1_last;
  cnt1_last.valid := false;
  clear_stage(issue_b);
  clear_stage(sync_b);
  clear_stage(b_flop);
  clear_stage(cmpl_a);
  clear_stage(cmpl_b);
end;

-- Inputs of one cycle: what T3 delivers, and which write's B is at the port.
-- b = WRITES means no B this cycle.
ruleset op: T3Op; s: Slot; b: WriteCount do
  rule "cycle"
    (op != T3_NONE | s = 0)
    & (op != T3_ISSUE | allocated < WRITES)
    & (op != T3_SYNC | (syncs_sent < SYNCS & entries_used() < ENTRIES))
    & (b = WRITES | writes[b].state = W_OUT)
  ==>
  var value: WriteCount;
  var count: WriteCount;
  var write0: Written;
  var write1: Written;
  var acked: 0..SYNCS;
  var inserted: 0..SYNCS;
  begin
    undefine write0;
    write0.valid := false;
    undefine write1;
    write1.valid := false;
    inserted := SYNCS;

    -- ack port: the oldest due entry is acknowledged this cycle
    acked := SYNCS;
    for m: SyncIndex do
      if acked = SYNCS & syncs[m].state = S_DUE then
        acked := m;
      end;
    end;
    if acked != SYNCS then
      check_not_early(acked);
      if !syncs[acked].contended then
        assert latency(acked) <= BOUND "uncontended sync acknowledged late";
      end;
      for m: SyncIndex do
        if m != acked & syncs[m].state = S_DUE then
          syncs[m].contended := true;
        end;
      end;
      undefine syncs[acked];
      syncs[acked].state := S_DONE;
    end;

    -- completion stage B: add, write CNT1, bump younger snapshots, compare
    if cmpl_b.valid then
      assert cnt1_read.valid & cnt1_read.row = cmpl_b.slot "completion without its read";
      if cnt1_last.valid & cnt1_last.row = cmpl_b.slot then
        value := cnt1_last.value;
      else
        assert !cnt1_read.collide "completion count read undefined";
        value := cnt1[cmpl_b.slot];
      end;
      count := value + 1;
      writes[cmpl_b.index].state := W_COUNTED;
      write1.valid := true;
      write1.row := cmpl_b.slot;
      write1.value := count;
      for m: SyncIndex do
        if syncs[m].state = S_WAIT & syncs[m].slot = cmpl_b.slot then
          if cmpl_b.index >= syncs[m].mark then
            syncs[m].snapshot := syncs[m].snapshot + 1;
          end;
          if count >= syncs[m].snapshot then
            syncs[m].state := S_DUE;
          end;
        end;
      end;
    end;

    -- issue stage B: add and write CNT0
    if issue_b.valid then
      assert cnt0_read.valid & cnt0_read.row = issue_b.slot "issue without its read";
      if cnt0_last.valid & cnt0_last.row = issue_b.slot then
        value := cnt0_last.value;
      else
        assert !cnt0_read.collide "issue count read undefined";
        value := cnt0[issue_b.slot];
      end;
      write0.valid := true;
      write0.row := issue_b.slot;
      write0.value := value + 1;
    end;

    -- sync stage B: take the snapshot and insert, testing against this cycle's completion
    if sync_b.valid then
      assert cnt0_read.valid & cnt0_read.row = sync_b.slot "snapshot without its read";
      if cnt0_last.valid & cnt0_last.row = sync_b.slot then
        value := cnt0_last.value;
      else
        assert !cnt0_read.collide "issue count read undefined at the snapshot";
        value := cnt0[sync_b.slot];
      end;
      inserted := sync_b.index;
      syncs[inserted].snapshot := value;
      syncs[inserted].state := S_WAIT;
      if write1.valid & write1.row = sync_b.slot then
        if cmpl_b.index >= syncs[inserted].mark then
          syncs[inserted].snapshot := syncs[inserted].snapshot + 1;
        end;
        if write1.value >= syncs[inserted].snapshot then
          syncs[inserted].state := S_DUE;
        end;
      end;
    end;

    -- register-file writes land at the end of the cycle
    if write0.valid then
      cnt0[write0.row] := write0.value;
    end;
    if write1.valid then
      cnt1[write1.row] := write1.value;
    end;
    cnt0_last := write0;
    cnt1_last := write1;

    -- completion stage A: read CNT1, then move to stage B
    cmpl_b := cmpl_a;
    if cmpl_a.valid then
      cnt1_read.valid := true;
      cnt1_read.row := cmpl_a.slot;
      cnt1_read.collide := write1.valid & write1.row = cmpl_a.slot;
    else
      clear_read(cnt1_read);
    end;

    -- tracker: the B flop finds its entry, which stops being outstanding
    cmpl_a := b_flop;
    if b_flop.valid then
      writes[b_flop.index].outstanding := false;
    end;

    -- B at the port
    if b != WRITES then
      writes[b].state := W_B;
      writes[b].age := 0;
      b_flop.valid := true;
      b_flop.slot := writes[b].slot;
      b_flop.index := b;
    else
      clear_stage(b_flop);
    end;

    -- T3: an issue or a sync reads CNT0
    clear_stage(issue_b);
    clear_stage(sync_b);
    clear_read(cnt0_read);
    switch op
    case T3_ISSUE:
      writes[allocated].state := W_OUT;
      writes[allocated].slot := s;
      writes[allocated].outstanding := true;
      allocated := allocated + 1;
      issue_b.valid := true;
      issue_b.slot := s;
      cnt0_read.valid := true;
      cnt0_read.row := s;
      cnt0_read.collide := write0.valid & write0.row = s;
    case T3_SYNC:
      syncs[syncs_sent].slot := s;
      syncs[syncs_sent].mark := allocated;
      syncs[syncs_sent].contended := false;
      syncs[syncs_sent].age := 0;
      for w: WriteIndex do
        syncs[syncs_sent].covered[w] := w < allocated & writes[w].slot = s
                                        & (writes[w].state = W_OUT | writes[w].state = W_B);
      end;
      if outstanding(s) then
        syncs[syncs_sent].state := S_READ;
        sync_b.valid := true;
        sync_b.slot := s;
        sync_b.index := syncs_sent;
        cnt0_read.valid := true;
        cnt0_read.row := s;
        cnt0_read.collide := write0.valid & write0.row = s;
      else
        syncs[syncs_sent].state := S_DUE;
      end;
      syncs_sent := syncs_sent + 1;
    else
    end;

    -- ages of waiting syncs and of watched Bs
    for m: SyncIndex do
      if syncs[m].state = S_READ | syncs[m].state = S_WAIT | syncs[m].state = S_DUE then
        if syncs[m].age < AGE_LIMIT & !(op = T3_SYNC & m = syncs_sent - 1) then
          syncs[m].age := syncs[m].age + 1;
        end;
      end;
    end;
    for w: WriteIndex do
      if writes[w].state = W_COUNTED & !watched(w) then
        undefine writes[w].age;
      elsif writes[w].state = W_B | writes[w].state = W_COUNTED then
        if writes[w].age < AGE_LIMIT & !(b = w) then
          writes[w].age := writes[w].age + 1;
        end;
      end;
    end;
  end;
end;

-- Acknowledges due in one cycle leave one a cycle, so a sync can wait one cycle for
-- each other entry.
invariant "every waiting sync is acknowledged in time"
  forall m: SyncIndex do
    (syncs[m].state = S_WAIT | syncs[m].state = S_DUE) -> (latency(m) = LATE | latency(m) <= BOUND + ENTRIES - 1)
  end;
