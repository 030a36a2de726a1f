-- smmu_write message model: writes, walks, invalidations, syncs and B responses

const
  WRITES: 3;
  MESSAGES: 2;
  TRACKER: 2;
  AW_QUEUE: 2;
  BUFFER: 2;
  SYNC_ENTRIES: 2;
  PIPE: 2;

  -- VMID 0 maps both pages through one 2 MB block (stream 0, slot 0).
  -- VMIDs 1 and 2 use 4 KB pages and share slot 1 through stream 1.
  BLOCK_VMID: 0;

type
  WriteIndex: 0..WRITES-1;
  WriteCount: 0..WRITES;
  MessageIndex: 0..MESSAGES-1;
  MessageCount: 0..MESSAGES;
  Vmid: 0..2;
  Page: 0..1;
  Slot: 0..1;
  Stream: 0..1;
  AxiId: 0..1;
  Version: 0..1;
  PipeCount: 0..PIPE;
  PipeIndex: 0..PIPE-1;
  OpIndex: 0..2;

  WriteState: enum { W_NONE, W_QUEUED, W_PIPE, W_ALLOC, W_RETIRED };
  DataState: enum { D_OWED, D_BUFFERED, D_USED };
  Write: record
    state: WriteState;
    stream: Stream;
    page: Page;
    id: AxiId;
    data: DataState;
    vmid: Vmid;
    slot: Slot;
    source: Vmid;
    version: Version;
    fault: boolean;
    egress_b: boolean;
    done: boolean;
  end;

  MessageKind: enum { INV_VMID, INV_ADDR, INV_ALL, SYNC };
  MessageState: enum { M_NONE, M_PORT, M_PIPE, M_TABLE, M_DONE };
  Message: record
    state: MessageState;
    kind: MessageKind;
    vmid: Vmid;
    page: Page;
    slot: Slot;
    snapshot: WriteCount;
    mark: WriteCount;
  end;

  OpKind: enum { OP_WRITE, OP_MESSAGE, OP_CONTEXT_INV };
  Op: record
    kind: OpKind;
    index: OpIndex;
  end;

  HeadStep: enum { H_START, H_CONTEXT, H_TABLE, H_LEAF, H_T3 };
  ReadState: enum { RD_IDLE, RD_REQUEST, RD_SERVED };
  ReadKind: enum { RK_CONTEXT, RK_TABLE, RK_LEAF };

  Context: record
    valid: boolean;
    vmid: Vmid;
    slot: Slot;
  end;

  TlbEntry: record
    valid: boolean;
    source: Vmid;
    version: Version;
  end;

  WalkEntry: record
    valid: boolean;
    source: Vmid;
    block: boolean;
    version: Version;
  end;

  SlotEntry: record
    valid: boolean;
    vmid: Vmid;
  end;

  StreamOne: enum { S1_VMID1, S1_OFF, S1_VMID2 };
  ContextInvState: enum { CI_NONE, CI_WAIT, CI_PIPE, CI_DONE };
  RemapPhase: enum { P_NONE, P_STALE, P_INVALIDATED, P_SYNCING, P_DEAD };
  ReusePhase: enum { U_NONE, U_DISABLED, U_CONTEXT_CLEAN, U_SYNCING, U_SYNCED, U_MOVED };

var
  -- device side and block
  writes: array[WriteIndex] of Write;
  writes_sent: WriteCount;
  messages: array[MessageIndex] of Message;
  messages_sent: MessageCount;
  allocated: WriteCount;
  pipe: array[PipeIndex] of Op;
  pipe_count: PipeCount;
  head_step: HeadStep;
  head_table: Vmid;
  head_table_block: boolean;
  read_state: ReadState;
  read_kind: ReadKind;
  read_vmid: Vmid;
  read_valid: boolean;
  read_block: boolean;
  read_version: Version;
  contexts: array[Stream] of Context;
  tlb: array[Vmid] of array[Page] of TlbEntry;
  walk_cache: array[Slot] of WalkEntry;
  slot_table: array[Slot] of SlotEntry;
  block_flag: array[Slot] of boolean;
  lost_slot_flag: boolean;
  issue_count: array[Slot] of WriteCount;
  completion_count: array[Slot] of WriteCount;
  write_turn: boolean;
  write_hold: boolean;
  hold_index: WriteIndex;
  message_passes: 0..MESSAGES;
  write_passes: 0..WRITES;
  context_inv: ContextInvState;

  -- software and memory
  page_version: array[Vmid] of array[Page] of Version;
  stream_one: StreamOne;
  remap_phase: RemapPhase;
  remap_vmid: Vmid;
  remap_page: Page;
  remap_tag: MessageIndex;
  reuse_phase: ReusePhase;
  reuse_tag: MessageIndex;
  bready_stuck: boolean;

-- helpers

function leaf_page(vmid: Vmid; page: Page): Page;
begin
  if vmid = BLOCK_VMID then
    return 0;
  end;
  return page;
end;

function stale(vmid: Vmid; page: Page; source: Vmid; version: Version): boolean;
begin
  return remap_phase != P_NONE
       & source = remap_vmid
       & vmid = remap_vmid
       & leaf_page(vmid, page) = remap_page
       & version = 0;
end;

function allocated_live(): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for k: WriteIndex do
    if writes[k].state = W_ALLOC then
      count := count + 1;
    end;
  end;
  return count;
end;

function live(k: WriteIndex): boolean;
begin
  return writes[k].state != W_NONE & writes[k].state != W_RETIRED;
end;

-- oldest write whose W beat has not arrived, WRITES if none
function next_owed(): WriteCount;
begin
  for k: WriteIndex do
    if live(k) then
      if writes[k].data = D_OWED then
        return k;
      end;
    end;
  end;
  return WRITES;
end;

function buffered(): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for k: WriteIndex do
    if live(k) then
      if writes[k].data = D_BUFFERED then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- oldest write whose beat is still in the buffer or owed
function next_command(): WriteCount;
begin
  for k: WriteIndex do
    if live(k) then
      if writes[k].data != D_USED then
        return k;
      end;
    end;
  end;
  return WRITES;
end;

function oldest_allocated(): WriteCount;
begin
  for k: WriteIndex do
    if writes[k].state = W_ALLOC then
      return k;
    end;
  end;
  return WRITES;
end;

function reservations(): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for k: WriteIndex do
    if writes[k].state = W_PIPE then
      count := count + 1;
    end;
  end;
  return count;
end;

function reservation_free(): boolean;
begin
  return allocated_live() + reservations() < TRACKER;
end;

function oldest_queued_exists(): boolean;
begin
  return exists k: WriteIndex do writes[k].state = W_QUEUED end;
end;

function queued_count(): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for k: WriteIndex do
    if writes[k].state = W_QUEUED then
      count := count + 1;
    end;
  end;
  return count;
end;

function sync_entries_used(): 0..MESSAGES;
var count: 0..MESSAGES;
begin
  count := 0;
  for m: MessageIndex do
    if messages[m].state = M_TABLE
     | (messages[m].state = M_PIPE & messages[m].kind = SYNC) then
      count := count + 1;
    end;
  end;
  return count;
end;

function port_index_valid(): boolean;
begin
  return exists m: MessageIndex do messages[m].state = M_PORT end;
end;

function port_offered(): boolean;
begin
  for m: MessageIndex do
    if messages[m].state = M_PORT then
      return messages[m].kind != SYNC | sync_entries_used() < SYNC_ENTRIES;
    end;
  end;
  return false;
end;

function write_waiting(): boolean;
begin
  return oldest_queued_exists() & reservation_free();
end;

function message_waiting(): boolean;
begin
  return port_offered() | context_inv = CI_WAIT;
end;

function slot_of(vmid: Vmid): 0..2;
begin
  for s: Slot do
    if slot_table[s].valid then
      if slot_table[s].vmid = vmid then
        return s;
      end;
    end;
  end;
  return 2;
end;

function outstanding(slot: Slot): boolean;
begin
  return exists k: WriteIndex do
    writes[k].state = W_ALLOC & !writes[k].fault & writes[k].slot = slot & !writes[k].egress_b
  end;
end;

procedure clear_write(k: WriteIndex);
begin
  undefine writes[k];
  writes[k].state := W_RETIRED;
end;

procedure clear_tlb_entry(v: Vmid; p: Page);
begin
  undefine tlb[v][p];
  tlb[v][p].valid := false;
end;

procedure clear_walk_cache();
begin
  for s: Slot do
    undefine walk_cache[s];
    walk_cache[s].valid := false;
  end;
end;

procedure pop_pipe();
begin
  for i: PipeIndex do
    if i < PIPE - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[PIPE - 1];
  pipe_count := pipe_count - 1;
  head_step := H_START;
  undefine head_table;
  undefine head_table_block;
end;

procedure push_pipe(kind: OpKind; index: OpIndex);
begin
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].index := index;
  pipe_count := pipe_count + 1;
end;

procedure issue_read(kind: ReadKind);
begin
  assert read_state = RD_IDLE "second read issued on the read master";
  read_state := RD_REQUEST;
  read_kind := kind;
end;

-- Software side of an acknowledge. Each acknowledge must match a sync that software sent.
procedure acknowledge(m: MessageIndex);
begin
  assert messages[m].state = M_PIPE | messages[m].state = M_TABLE "acknowledge without a waiting sync";
  assert messages[m].kind = SYNC "acknowledge of an invalidation";

  for k: WriteIndex do
    if writes[k].state = W_ALLOC then
      if !writes[k].fault & writes[k].vmid = messages[m].vmid & k < messages[m].mark then
        assert writes[k].egress_b "sync acknowledged before an older write of its VMID completed";
      end;
    end;
  end;

  if remap_phase = P_SYNCING & remap_tag = m then
    remap_phase := P_DEAD;
    for k: WriteIndex do
      if writes[k].state = W_ALLOC then
        if !writes[k].fault & !writes[k].egress_b then
          assert !stale(writes[k].vmid, writes[k].page, writes[k].source, writes[k].version)
            "write with a removed translation still in flight at the acknowledge";
        end;
      end;
    end;
  end;

  if reuse_phase = U_SYNCING & reuse_tag = m then
    reuse_phase := U_SYNCED;
  end;

  undefine messages[m];
  messages[m].state := M_DONE;
end;

-- Only the difference of the two counts matters while no sync of the slot waits,
-- so keep them relative to limit the states.
procedure normalize_counts();
begin
  for s: Slot do
    if !(exists m: MessageIndex do messages[m].state = M_TABLE & messages[m].slot = s end) then
      issue_count[s] := issue_count[s] - completion_count[s];
      completion_count[s] := 0;
    end;
  end;
end;

-- A completion of slot s may satisfy waiting syncs of that slot.
procedure test_syncs(s: Slot);
begin
  for m: MessageIndex do
    if messages[m].state = M_TABLE then
      if messages[m].slot = s & completion_count[s] >= messages[m].snapshot then
        acknowledge(m);
      end;
    end;
  end;
end;


-- T3 of a message
procedure message_t3(m: MessageIndex);
var v: Vmid;
var s: 0..2;
begin
  if messages[m].kind != INV_ALL then
    v := messages[m].vmid;
  end;
  switch messages[m].kind
  case INV_VMID:
    for p: Page do
      clear_tlb_entry(v, p);
    end;
    clear_walk_cache();
  case INV_ADDR:
    s := slot_of(v);
    if lost_slot_flag | (s != 2 & block_flag[s]) then
      -- sweep, matching each entry at its own level
      for p: Page do
        if tlb[v][p].valid then
          if leaf_page(tlb[v][p].source, p) = leaf_page(tlb[v][p].source, messages[m].page) then
            clear_tlb_entry(v, p);
          end;
        end;
      end;
    else
      clear_tlb_entry(v, messages[m].page);
    end;
    clear_walk_cache();
  case INV_ALL:
    for u: Vmid do
      for p: Page do
        clear_tlb_entry(u, p);
      end;
    end;
    for t: Slot do
      block_flag[t] := false;
    end;
    lost_slot_flag := false;
    clear_walk_cache();
  case SYNC:
    messages[m].mark := allocated;
    s := slot_of(v);
    if s = 2 then
      acknowledge(m);
    elsif !outstanding(s) then
      acknowledge(m);
    else
      messages[m].state := M_TABLE;
      messages[m].slot := s;
      messages[m].snapshot := issue_count[s];
      test_syncs(s);
    end;
  end;

  if messages[m].state = M_PIPE then
    undefine messages[m];
    messages[m].state := M_DONE;
  end;
end;

-- Translation result of the head write: fault, or fill the TLB and go to T3
procedure head_translated(k: WriteIndex; valid: boolean; source: Vmid; block: boolean; version: Version);
begin
  if valid then
    writes[k].source := source;
    writes[k].version := version;
    writes[k].fault := false;
    tlb[writes[k].vmid][writes[k].page].valid := true;
    tlb[writes[k].vmid][writes[k].page].source := source;
    tlb[writes[k].vmid][writes[k].page].version := version;
    if block then
      block_flag[writes[k].slot] := true;
    end;
    if !isundefined(head_table) then
      walk_cache[writes[k].slot].valid := true;
      walk_cache[writes[k].slot].source := head_table;
      walk_cache[writes[k].slot].block := head_table_block;
      if head_table_block then
        walk_cache[writes[k].slot].version := version;
      else
        undefine walk_cache[writes[k].slot].version;
      end;
    end;
  else
    writes[k].fault := true;
  end;
  head_step := H_T3;
end;

startstate "reset"
begin
  for k: WriteIndex do
    undefine writes[k];
    writes[k].state := W_NONE;
  end;
  writes_sent := 0;
  for m: MessageIndex do
    undefine messages[m];
    messages[m].state := M_NONE;
  end;
  messages_sent := 0;
  allocated := 0;
  undefine pipe;
  pipe_count := 0;
  head_step := H_START;
  undefine head_table;
  undefine head_table_block;
  read_state := RD_IDLE;
  undefine read_kind;
  undefine read_vmid;
  undefine read_valid;
  undefine read_block;
  undefine read_version;
  for s: Stream do
    undefine contexts[s];
    contexts[s].valid := false;
  end;
  for v: Vmid do
    for p: Page do
      undefine tlb[v][p];
      tlb[v][p].valid := false;
      page_version[v][p] := 0;
    end;
  end;
  clear_walk_cache();
  for s: Slot do
    undefine slot_table[s];
    slot_table[s].valid := false;
    block_flag[s] := false;
    issue_count[s] := 0;
    completion_count[s] := 0;
  end;
  lost_slot_flag := false;
  write_turn := false;
  write_hold := false;
  undefine hold_index;
  message_passes := 0;
  write_passes := 0;
  context_inv := CI_NONE;
  stream_one := S1_VMID1;
  remap_phase := P_NONE;
  undefine remap_vmid;
  undefine remap_page;
  undefine remap_tag;
  reuse_phase := U_NONE;
  undefine reuse_tag;
  bready_stuck := false;
end;

-- device: AW and W

-- The device uses the page number as the AXI ID, so writes of one stream can complete
-- out of order and a faulted write can share an ID with a translated one.
ruleset s: Stream; p: Page do
  rule "ingress AW"
    writes_sent < WRITES & queued_count() < AW_QUEUE
  ==>
  begin
    writes[writes_sent].state := W_QUEUED;
    writes[writes_sent].stream := s;
    writes[writes_sent].page := p;
    writes[writes_sent].id := p;
    writes[writes_sent].data := D_OWED;
    writes_sent := writes_sent + 1;
  end;
end;

rule "ingress W"
  next_owed() != WRITES & buffered() < BUFFER
==>
begin
  writes[next_owed()].data := D_BUFFERED;
end;

-- software: messages, remap and slot reuse

ruleset kind: MessageKind; v: Vmid; p: Page do
  rule "message port"
    messages_sent < MESSAGES & !port_index_valid()
    & (kind = INV_ADDR | p = 0)
    & (kind != INV_ALL | v = 0)
    & v != 2
  ==>
  begin
    messages[messages_sent].state := M_PORT;
    messages[messages_sent].kind := kind;
    if kind != INV_ALL then
      messages[messages_sent].vmid := v;
    end;
    if kind = INV_ADDR then
      messages[messages_sent].page := p;
    end;

    if remap_phase = P_STALE then
      if kind = INV_ALL
       | (kind = INV_VMID & v = remap_vmid)
       | (kind = INV_ADDR & v = remap_vmid & leaf_page(v, p) = remap_page) then
        remap_phase := P_INVALIDATED;
      end;
    elsif remap_phase = P_INVALIDATED then
      if kind = SYNC & v = remap_vmid then
        remap_phase := P_SYNCING;
        remap_tag := messages_sent;
      end;
    end;

    if reuse_phase = U_CONTEXT_CLEAN & kind = SYNC & v = 1 then
      reuse_phase := U_SYNCING;
      reuse_tag := messages_sent;
    end;

    messages_sent := messages_sent + 1;
  end;
end;

ruleset v: Vmid do
  rule "remap"
    remap_phase = P_NONE & reuse_phase = U_NONE & messages_sent = 0 & v != 2
  ==>
  var p: Page;
  begin
    p := 0;
    page_version[v][p] := 1;
    remap_phase := P_STALE;
    remap_vmid := v;
    remap_page := p;
  end;
end;

-- Slot 1 goes from VMID 1 to VMID 2: disable stream 1 and invalidate its context,
-- sync VMID 1, then give stream 1 the new VMID on the same slot.
rule "disable stream 1"
  reuse_phase = U_NONE & remap_phase = P_NONE & messages_sent = 0
==>
begin
  stream_one := S1_OFF;
  context_inv := CI_WAIT;
  reuse_phase := U_DISABLED;
end;

rule "stream 1 to VMID 2"
  reuse_phase = U_SYNCED
==>
begin
  stream_one := S1_VMID2;
  reuse_phase := U_MOVED;
end;

rule "ingress B stalls for good"
  !bready_stuck
==>
begin
  bready_stuck := true;
end;

-- T0 arbitration

rule "write enters T0"
  write_waiting() & pipe_count < PIPE
  & (!message_waiting() | (write_turn & !write_hold))
==>
var k: WriteIndex;
begin
  for j: WriteIndex do
    if writes[j].state = W_QUEUED then
      k := j;
    end;
  end;
  for j: WriteIndex do
    if writes[j].state = W_QUEUED & j < k then
      k := j;
    end;
  end;

  if message_waiting() then
    write_passes := write_passes + 1;
  end;
  message_passes := 0;
  if write_turn then
    write_hold := true;
    hold_index := k;
    write_turn := false;
  end;

  writes[k].state := W_PIPE;
  push_pipe(OP_WRITE, k);
end;

rule "message enters T0"
  port_offered() & pipe_count < PIPE & !write_hold & !(write_turn & write_waiting())
==>
begin
  for m: MessageIndex do
    if messages[m].state = M_PORT then
      messages[m].state := M_PIPE;
      push_pipe(OP_MESSAGE, m);
    end;
  end;
  if write_waiting() then
    message_passes := message_passes + 1;
  end;
  write_passes := 0;
  write_turn := true;
end;

rule "context invalidation enters T0"
  context_inv = CI_WAIT & pipe_count < PIPE & !write_hold & !(write_turn & write_waiting())
==>
begin
  context_inv := CI_PIPE;
  push_pipe(OP_CONTEXT_INV, 0);
  if write_waiting() then
    message_passes := message_passes + 1;
  end;
  write_passes := 0;
  write_turn := true;
end;

-- head of the pipeline

rule "head write looks up"
  pipe_count > 0 & pipe[0].kind = OP_WRITE & head_step = H_START
==>
var k: WriteIndex;
var v: Vmid;
var s: Slot;
begin
  k := pipe[0].index;
  if !contexts[writes[k].stream].valid then
    issue_read(RK_CONTEXT);
    head_step := H_CONTEXT;
  else
    v := contexts[writes[k].stream].vmid;
    s := contexts[writes[k].stream].slot;
    writes[k].vmid := v;
    writes[k].slot := s;
    if tlb[v][writes[k].page].valid then
      undefine head_table;
      undefine head_table_block;
      head_translated(k, true, tlb[v][writes[k].page].source, false, tlb[v][writes[k].page].version);
    elsif walk_cache[s].valid then
      undefine head_table;
      undefine head_table_block;
      if walk_cache[s].block then
        head_translated(k, true, walk_cache[s].source, true, walk_cache[s].version);
      else
        issue_read(RK_LEAF);
        read_vmid := walk_cache[s].source;
        head_step := H_LEAF;
      end;
    else
      issue_read(RK_TABLE);
      read_vmid := v;
      head_step := H_TABLE;
    end;
  end;
end;

-- memory answers a read with what it holds when it serves it
rule "memory serves a read"
  read_state = RD_REQUEST
==>
var k: WriteIndex;
begin
  assert pipe_count > 0 & pipe[0].kind = OP_WRITE "read with no write at the head";
  k := pipe[0].index;
  switch read_kind
  case RK_CONTEXT:
    if writes[k].stream = 0 then
      read_valid := true;
      read_vmid := 0;
    else
      switch stream_one
      case S1_VMID1:
        read_valid := true;
        read_vmid := 1;
      case S1_OFF:
        read_valid := false;
        undefine read_vmid;
      case S1_VMID2:
        read_valid := true;
        read_vmid := 2;
      end;
    end;
  case RK_TABLE:
    read_block := read_vmid = BLOCK_VMID;
    read_valid := true;
    if read_block then
      read_version := page_version[read_vmid][0];
    end;
  case RK_LEAF:
    read_valid := true;
    read_version := page_version[read_vmid][writes[k].page];
  end;
  read_state := RD_SERVED;
end;

rule "read data returns"
  read_state = RD_SERVED
==>
var k: WriteIndex;
var s: Slot;
var leaf_next: boolean;
var table: Vmid;
begin
  leaf_next := false;
  assert pipe_count > 0 & pipe[0].kind = OP_WRITE "read data with no walk waiting";
  k := pipe[0].index;
  switch read_kind
  case RK_CONTEXT:
    assert head_step = H_CONTEXT "context data not expected";
    if read_valid then
      if writes[k].stream = 0 then
        s := 0;
      else
        s := 1;
      end;
      contexts[writes[k].stream].valid := true;
      contexts[writes[k].stream].vmid := read_vmid;
      contexts[writes[k].stream].slot := s;
      if slot_table[s].valid then
        if slot_table[s].vmid != read_vmid then
          if block_flag[s] then
            lost_slot_flag := true;
            block_flag[s] := false;
          end;
          clear_walk_cache();
        end;
      end;
      slot_table[s].valid := true;
      slot_table[s].vmid := read_vmid;
      head_step := H_START;
    else
      -- stream disabled: no context is cached
      writes[k].fault := true;
      undefine writes[k].vmid;
      undefine writes[k].slot;
      head_step := H_T3;
    end;
  case RK_TABLE:
    assert head_step = H_TABLE "table descriptor not expected";
    head_table := read_vmid;
    head_table_block := read_block;
    table := read_vmid;
    if read_block then
      head_translated(k, read_valid, read_vmid, true, read_version);
    else
      leaf_next := true;
    end;
  case RK_LEAF:
    assert head_step = H_LEAF "leaf descriptor not expected";
    head_translated(k, read_valid, read_vmid, false, read_version);
  end;
  read_state := RD_IDLE;
  undefine read_kind;
  undefine read_vmid;
  undefine read_valid;
  undefine read_block;
  undefine read_version;
  if leaf_next then
    issue_read(RK_LEAF);
    read_vmid := table;
    head_step := H_LEAF;
  end;
end;

rule "head write reaches T3"
  pipe_count > 0 & pipe[0].kind = OP_WRITE & head_step = H_T3
==>
var k: WriteIndex;
begin
  k := pipe[0].index;
  assert k = allocated "allocation out of arrival order";
  assert allocated_live() < TRACKER "no tracker entry at T3";

  if !writes[k].fault then
    assert writes[k].source = writes[k].vmid "write translated with another VM's tables";
    assert !(remap_phase = P_DEAD & stale(writes[k].vmid, writes[k].page, writes[k].source, writes[k].version))
      "write used a translation removed by an acknowledged sync";
    if writes[k].stream = 1 & reuse_phase != U_NONE & reuse_phase != U_DISABLED then
      assert writes[k].vmid = 2 "write used a context that was invalidated";
    end;
    issue_count[writes[k].slot] := issue_count[writes[k].slot] + 1;
  else
    undefine writes[k].source;
    undefine writes[k].version;
  end;

  writes[k].state := W_ALLOC;
  writes[k].egress_b := false;
  writes[k].done := false;
  allocated := allocated + 1;
  if write_hold then
    if hold_index = k then
      write_hold := false;
      undefine hold_index;
    end;
  end;
  pop_pipe();
end;

rule "head message reaches T3"
  pipe_count > 0 & pipe[0].kind = OP_MESSAGE
==>
var m: MessageIndex;
begin
  m := pipe[0].index;
  pop_pipe();
  message_t3(m);
  normalize_counts();
end;

rule "head context invalidation reaches T3"
  pipe_count > 0 & pipe[0].kind = OP_CONTEXT_INV
==>
begin
  undefine contexts[1];
  contexts[1].valid := false;
  context_inv := CI_DONE;
  pop_pipe();
  if reuse_phase = U_DISABLED then
    reuse_phase := U_CONTEXT_CLEAN;
  end;
end;

-- data buffer: oldest command against the oldest buffered beat

rule "buffer sends or drops a beat"
  next_command() != WRITES
  & writes[next_command()].state = W_ALLOC & writes[next_command()].data = D_BUFFERED
==>
var k: WriteIndex;
begin
  k := next_command();
  writes[k].data := D_USED;
  if writes[k].fault then
    writes[k].done := true;
  end;
end;

-- egress: the AW queue is a FIFO loaded at T3 in allocation order, so the model sends
-- each AW at T3 and the interconnect answers once the write's beat has left

-- The interconnect answers in order within an ID, in any order across IDs.
ruleset k: WriteIndex do
  rule "egress B"
    writes[k].state = W_ALLOC
    & !writes[k].fault & writes[k].data = D_USED & !writes[k].egress_b
    & !(exists j: WriteIndex do
          j < k & writes[j].state = W_ALLOC & writes[j].id = writes[k].id & !writes[j].fault
          & !writes[j].egress_b
        end)
  ==>
  var t: 0..WRITES;
  var s: Slot;
  begin
    -- block side: oldest entry of that ID still waiting for its B
    t := WRITES;
    for j: WriteIndex do
      if t = WRITES & writes[j].state = W_ALLOC then
        if writes[j].id = writes[k].id & !writes[j].fault & !writes[j].egress_b then
          t := j;
        end;
      end;
    end;
    assert t = k "egress B matched to the wrong tracker entry";

    writes[k].egress_b := true;
    writes[k].done := true;
    s := writes[k].slot;
    completion_count[s] := completion_count[s] + 1;
    for m: MessageIndex do
      if messages[m].state = M_TABLE then
        if messages[m].slot = s & k >= messages[m].mark then
          messages[m].snapshot := messages[m].snapshot + 1;
        end;
      end;
    end;
    test_syncs(s);
    normalize_counts();
  end;
end;

-- ingress B in allocation order
rule "ingress B"
  !bready_stuck & oldest_allocated() != WRITES & writes[oldest_allocated()].done
==>
var k: WriteIndex;
begin
  k := oldest_allocated();
  assert writes[k].data != D_OWED "ingress B before WLAST";
  clear_write(k);
end;

-- Every rule but this one moves the model forward, so each path ends here or in a state
-- with no rule enabled, which the checker reports as a deadlock. This is how the model
-- checks that every sync is acknowledged, and every write retires unless ingress B is
-- held off for good.
rule "quiescent"
  pipe_count = 0 & read_state = RD_IDLE
  & forall m: MessageIndex do messages[m].state = M_NONE | messages[m].state = M_DONE end
  & (bready_stuck | forall k: WriteIndex do writes[k].state = W_NONE | writes[k].state = W_RETIRED end)
==>
begin
end;

-- properties

invariant "a message waiting for T0 is passed by at most one write"
  write_passes <= 1;

invariant "a write waiting for T0 is passed by at most one message"
  message_passes <= 1;

invariant "sync table within its entries"
  sync_entries_used() <= SYNC_ENTRIES;

invariant "no cached copy of a translation removed by an acknowledged sync"
  remap_phase = P_DEAD
  ->
  (forall p: Page do
     tlb[remap_vmid][p].valid
     -> !stale(remap_vmid, p, tlb[remap_vmid][p].source, tlb[remap_vmid][p].version)
   end
   & forall s: Slot do
     walk_cache[s].valid
     -> !(walk_cache[s].block & walk_cache[s].source = remap_vmid & walk_cache[s].version = 0)
   end);
