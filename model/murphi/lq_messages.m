-- Load queue message protocol

const
  SLOTS : 2;
  MAX_EVICTIONS : 1;
  BUG_SIBLING_AT_CHECK : 0;
  BUG_LATE_SNOOP : 0;
  BUG_SILENT_EVICTION : 0;
  BUG_NO_SNOOPED_MARK : 0;
  BUG_SNOOPED_SIBLING_ONLY : 0;
  BUG_KEEP_LATE_MESSAGES : 0;

type
  thread_t : 0..1;
  slot_t : 0..SLOTS-1;
  retire_t : 0..SLOTS;
  addr_t : 0..1;
  value_t : 0..6;
  gen_t : 0..3;
  program_t : 0..4;
  scenario_t : 0..4;
  cause_t : 0..1;
  kind_t : enum { OP_LOAD, OP_STORE, OP_NONE };
  load_state_t : enum { LD_WAIT, LD_READ, LD_DONE, LD_RETIRED };
  store_state_t : enum { ST_WAIT, ST_CHECKED, ST_RETIRED, ST_COMMITTED };
  reread_state_t : enum { RR_IDLE, RR_REQUEST, RR_RESPONSE };

  -- One program operation with its queue entry. A load keeps its value from the
  -- read on, and ok is the checker's flag that the value can still be ordered.
  operation_t : record
    kind : kind_t;
    addr : addr_t;
    load_state : load_state_t;
    store_state : store_state_t;
    value : value_t;
    snooped : boolean;
    gen : gen_t;
    marked : boolean;
    store_hit : boolean;
    ok : boolean;
  end;

  stale_t : record
    valid : boolean;
    gen : gen_t;
  end;

  thread_state_t : record
    op : array [slot_t] of operation_t;
    retire : retire_t;
    gen : gen_t;
    clear_valid : boolean;
    clear_slot : slot_t;
    clear_cause : cause_t;
    reread : reread_state_t;
    reread_slot : slot_t;
    reread_gen : gen_t;
    reread_data : value_t;
    stale_writeback : array [slot_t] of stale_t;
    withdrawn : boolean;
    stale_response : boolean;
  end;

var
  thread : array [thread_t] of thread_state_t;
  memory : array [addr_t] of value_t;
  present : array [addr_t] of boolean;
  remote_first : addr_t;
  remote_step : 0..2;
  remote_last : 0..2;
  evictions : 0..MAX_EVICTIONS;
  pending_valid : boolean;
  pending_addr : addr_t;
  pending_local : boolean;
  pending_thread : thread_t;

-- Programs and their operations

procedure SetOp(t : thread_t; s : slot_t; k : kind_t; a : addr_t);
begin
  undefine thread[t].op[s];
  thread[t].op[s].kind := k;
  if k != OP_NONE then
    thread[t].op[s].addr := a;
  endif;
  if k = OP_LOAD then
    thread[t].op[s].load_state := LD_WAIT;
    thread[t].op[s].gen := 0;
    thread[t].op[s].marked := false;
    thread[t].op[s].store_hit := false;
  endif;
  if k = OP_STORE then
    thread[t].op[s].store_state := ST_WAIT;
  endif;
end;

procedure LoadProgram(t : thread_t; p : program_t);
var stores : 0..2;
begin
  switch p
    case 0:
      SetOp(t, 0, OP_LOAD, 1); SetOp(t, 1, OP_LOAD, 0);
    case 1:
      SetOp(t, 0, OP_STORE, 0); SetOp(t, 1, OP_STORE, 1);
    case 2:
      SetOp(t, 0, OP_STORE, 0); SetOp(t, 1, OP_LOAD, 0);
    case 3:
      SetOp(t, 0, OP_STORE, 1); SetOp(t, 1, OP_LOAD, 0);
    case 4:
      SetOp(t, 0, OP_NONE, 0); SetOp(t, 1, OP_NONE, 0);
  endswitch;

  -- give every local store its own value (1 to 4), remote writes use 5 and 6
  stores := 0;
  for s : slot_t do
    if thread[t].op[s].kind = OP_STORE then
      thread[t].op[s].value := 1 + 2 * t + stores;
      stores := stores + 1;
    endif;
  endfor;

  -- a thread with fewer operations starts with its empty slots retired
  thread[t].retire := 0;
  for s : slot_t do
    if thread[t].op[s].kind = OP_NONE & thread[t].retire = s then
      thread[t].retire := s + 1;
    endif;
  endfor;
end;

function IsLoad(t : thread_t; s : slot_t) : boolean;
begin
  return thread[t].op[s].kind = OP_LOAD;
end;

function IsOldestLoad(t : thread_t; s : slot_t) : boolean;
begin
  for j : slot_t do
    if j < s & IsLoad(t, j) then
      if thread[t].op[j].load_state != LD_RETIRED then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Youngest older store of the thread to the line that is not yet in the L1.
-- Returns SLOTS when there is none. With executed_only, stores whose address
-- is not yet known are skipped, as the load pipe must skip them.
function OlderStore(t : thread_t; s : slot_t; executed_only : boolean) : retire_t;
var found : retire_t;
begin
  found := SLOTS;
  for j : slot_t do
    if j < s & thread[t].op[j].kind = OP_STORE then
      if thread[t].op[j].addr = thread[t].op[s].addr then
        if thread[t].op[j].store_state = ST_CHECKED | thread[t].op[j].store_state = ST_RETIRED then
          found := j;
        elsif thread[t].op[j].store_state = ST_WAIT & !executed_only then
          found := j;
        endif;
      endif;
    endif;
  endfor;
  return found;
end;

-- Value that total store order lets the load return now
function Visible(t : thread_t; s : slot_t) : value_t;
var j : retire_t;
begin
  j := OlderStore(t, s, false);
  if j = SLOTS then
    return memory[thread[t].op[s].addr];
  endif;
  return thread[t].op[j].value;
end;

-- Ordering checker

-- A load that is not the oldest must keep a value that total store order
-- still allows. The oldest load can take its place in the order now.
procedure UpdateOrder();
begin
  for t : thread_t do
    for s : slot_t do
      if IsLoad(t, s) then
        if thread[t].op[s].load_state = LD_READ | thread[t].op[s].load_state = LD_DONE then
          if IsOldestLoad(t, s) then
            if thread[t].op[s].value = Visible(t, s) then
              thread[t].op[s].ok := true;
            endif;
          elsif thread[t].op[s].value != Visible(t, s) then
            thread[t].op[s].ok := false;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Queue side

procedure RaiseClear(t : thread_t; s : slot_t; cause : cause_t);
begin
  if !thread[t].clear_valid | s < thread[t].clear_slot then
    thread[t].clear_valid := true;
    thread[t].clear_slot := s;
    thread[t].clear_cause := cause;
  endif;
end;

-- Snoop search (local = false) or local store write of thread from_thread.
-- The load pipe sets snooped on loads that have read but not written back.
procedure Search(a : addr_t; local : boolean; from_thread : thread_t);
begin
  for t : thread_t do
    for s : slot_t do
      if IsLoad(t, s) then
        if thread[t].op[s].addr = a then
          if thread[t].op[s].load_state = LD_DONE & (!local | t != from_thread) then
            if !IsOldestLoad(t, s) then
              thread[t].op[s].marked := true;
            endif;
          endif;
          if thread[t].op[s].load_state = LD_READ then
            if !local | t != from_thread | BUG_SNOOPED_SIBLING_ONLY = 0 then
              thread[t].op[s].snooped := true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Present a snoop on sn. The L1 presents it at the edge that changes the
-- data unless the late-snoop variant holds it back.
procedure PresentSnoop(a : addr_t; local : boolean; from_thread : thread_t);
begin
  if BUG_LATE_SNOOP = 1 then
    pending_valid := true;
    pending_addr := a;
    pending_local := local;
    pending_thread := from_thread;
  else
    Search(a, local, from_thread);
  endif;
end;

function NoPending() : boolean;
begin
  return BUG_LATE_SNOOP = 0 | !pending_valid;
end;

procedure Flush(t : thread_t; s : slot_t);
begin
  thread[t].gen := (thread[t].gen + 1) % 4;

  for j : slot_t do
    if j >= s & IsLoad(t, j) then
      -- keep the writeback in flight, so the queue must drop it by its tag
      if thread[t].op[j].load_state = LD_READ then
        thread[t].stale_writeback[j].valid := true;
        thread[t].stale_writeback[j].gen := thread[t].op[j].gen;
      endif;
      thread[t].op[j].load_state := LD_WAIT;
      thread[t].op[j].gen := thread[t].gen;
      thread[t].op[j].marked := false;
      thread[t].op[j].store_hit := false;
      undefine thread[t].op[j].value;
      undefine thread[t].op[j].snooped;
      undefine thread[t].op[j].ok;
    endif;
    if j >= s & thread[t].op[j].kind = OP_STORE then
      thread[t].op[j].store_state := ST_WAIT;
    endif;
  endfor;

  -- The load pipe must drop a late writeback before the 2-bit
  -- generation comes round to its tag again.
  for j : slot_t do
    if thread[t].stale_writeback[j].valid then
      if thread[t].stale_writeback[j].gen = thread[t].gen & BUG_KEEP_LATE_MESSAGES = 0 then
        thread[t].stale_writeback[j].valid := false;
        undefine thread[t].stale_writeback[j].gen;
      endif;
    endif;
  endfor;

  -- cancel a held clear and a re-read whose entry is freed
  if thread[t].clear_valid then
    if thread[t].clear_slot >= s then
      thread[t].clear_valid := false;
      undefine thread[t].clear_slot;
      undefine thread[t].clear_cause;
    endif;
  endif;
  -- The L1 answers every request that it took. A request not yet taken is
  -- withdrawn, and the L1 may still take it before it goes.
  if thread[t].reread != RR_IDLE then
    if thread[t].reread_slot >= s then
      if thread[t].reread = RR_RESPONSE then
        thread[t].stale_response := true;
      else
        thread[t].withdrawn := true;
      endif;
      thread[t].reread := RR_IDLE;
      undefine thread[t].reread_slot;
      undefine thread[t].reread_gen;
      undefine thread[t].reread_data;
    endif;
  endif;
end;

function AllRetired() : boolean;
begin
  for t : thread_t do
    if thread[t].retire != SLOTS then
      return false;
    endif;
  endfor;
  return true;
end;

function AllDone() : boolean;
begin
  if !AllRetired() | remote_step != remote_last | !NoPending() then
    return false;
  endif;
  for t : thread_t do
    for s : slot_t do
      if thread[t].op[s].kind = OP_STORE then
        if thread[t].op[s].store_state != ST_COMMITTED then
          return false;
        endif;
      endif;
    endfor;
    if thread[t].stale_response | thread[t].withdrawn then
      return false;
    endif;
    for s : slot_t do
      if thread[t].stale_writeback[s].valid then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Start state

-- Scenarios: message passing between the threads, message passing from a
-- remote core, a store followed by a load of its own line with a remote
-- write, store buffering in both threads, and message passing between the
-- threads with two remote writes on top.
ruleset scenario : scenario_t; first : addr_t do
  startstate "scenario"
  begin
    undefine thread;
    for t : thread_t do
      thread[t].gen := 0;
      thread[t].clear_valid := false;
      thread[t].reread := RR_IDLE;
      thread[t].withdrawn := false;
      thread[t].stale_response := false;
      for s : slot_t do
        thread[t].stale_writeback[s].valid := false;
      endfor;
    endfor;
    switch scenario
      case 0:
        LoadProgram(0, 0); LoadProgram(1, 1); remote_last := 0;
      case 1:
        LoadProgram(0, 0); LoadProgram(1, 4); remote_last := 2;
      case 2:
        LoadProgram(0, 2); LoadProgram(1, 4); remote_last := 1;
      case 3:
        LoadProgram(0, 3); LoadProgram(1, 2); remote_last := 0;
      case 4:
        LoadProgram(0, 0); LoadProgram(1, 1); remote_last := 2;
    endswitch;
    for a : addr_t do
      memory[a] := 0;
      present[a] := false;
    endfor;
    remote_first := 0;
    if scenario = 1 | scenario = 4 then
      remote_first := first;
    endif;
    remote_step := 0;
    evictions := 0;
    pending_valid := false;
    undefine pending_addr;
    undefine pending_local;
    undefine pending_thread;
  end;
endruleset;

-- Load pipe

ruleset t : thread_t; s : slot_t do
  rule "load reads"
    IsLoad(t, s) & thread[t].op[s].load_state = LD_WAIT
  ==>
  var j : retire_t;
  begin
    alias op : thread[t].op[s] do
      j := OlderStore(t, s, true);
      if j != SLOTS then
        op.value := thread[t].op[j].value;
      else
        present[op.addr] := true;
        op.value := memory[op.addr];
      endif;
      op.snooped := false;
      op.ok := op.value = Visible(t, s);
      op.load_state := LD_READ;
    endalias;
    UpdateOrder();
  end;

  -- The pipe searches the store queue as it presents the writeback, and
  -- replays the load when an executed older store to the line was missed.
  rule "load writes back"
    IsLoad(t, s) & thread[t].op[s].load_state = LD_READ
  ==>
  var j : retire_t;
  begin
    alias op : thread[t].op[s] do
      j := OlderStore(t, s, true);
      if j != SLOTS & thread[t].op[j].value != op.value then
        op.load_state := LD_WAIT;
        undefine op.value;
        undefine op.snooped;
        undefine op.ok;
      else
        op.load_state := LD_DONE;
        if BUG_NO_SNOOPED_MARK = 0 then
          op.marked := op.snooped;
        endif;
        undefine op.snooped;
      endif;
    endalias;
    UpdateOrder();
  end;

  rule "stale writeback arrives"
    thread[t].stale_writeback[s].valid
  ==>
  begin
    if thread[t].stale_writeback[s].gen = thread[t].op[s].gen then
      error "stale writeback carries the tag of a live load";
    endif;
    thread[t].stale_writeback[s].valid := false;
    undefine thread[t].stale_writeback[s].gen;
  end;
endruleset;

-- Store queue and store buffer

ruleset t : thread_t; s : slot_t do
  rule "store check"
    thread[t].op[s].kind = OP_STORE & thread[t].op[s].store_state = ST_WAIT
  ==>
  begin
    thread[t].op[s].store_state := ST_CHECKED;

    -- search younger executed loads of the own thread
    for j : slot_t do
      if j > s & IsLoad(t, j) then
        if thread[t].op[j].load_state = LD_DONE & thread[t].op[j].addr = thread[t].op[s].addr then
          thread[t].op[j].store_hit := true;
          RaiseClear(t, j, 0);
        endif;
      endif;
    endfor;

    -- the design before the fix of the sibling case marked the other thread here
    if BUG_SIBLING_AT_CHECK = 1 then
      for j : slot_t do
        if IsLoad(1 - t, j) then
          if thread[1 - t].op[j].load_state = LD_DONE & thread[1 - t].op[j].addr = thread[t].op[s].addr
             & !IsOldestLoad(1 - t, j) then
            thread[1 - t].op[j].marked := true;
          endif;
        endif;
      endfor;
    endif;
    UpdateOrder();
  end;

  rule "store writes the L1"
    thread[t].op[s].kind = OP_STORE & thread[t].op[s].store_state = ST_RETIRED
    & OlderStore(t, s, true) = SLOTS & NoPending()
  ==>
  begin
    present[thread[t].op[s].addr] := true;
    memory[thread[t].op[s].addr] := thread[t].op[s].value;
    thread[t].op[s].store_state := ST_COMMITTED;
    if BUG_SIBLING_AT_CHECK = 0 then
      PresentSnoop(thread[t].op[s].addr, true, t);
    endif;
    UpdateOrder();
  end;
endruleset;

-- Reorder buffer

ruleset t : thread_t do
  rule "retire store"
    thread[t].retire != SLOTS
    & thread[t].op[thread[t].retire].kind = OP_STORE
    & thread[t].op[thread[t].retire].store_state = ST_CHECKED
  ==>
  begin
    thread[t].op[thread[t].retire].store_state := ST_RETIRED;
    thread[t].retire := thread[t].retire + 1;
    while thread[t].retire != SLOTS & thread[t].op[thread[t].retire].kind = OP_NONE do
      thread[t].retire := thread[t].retire + 1;
    endwhile;
    UpdateOrder();
  end;

  rule "retire load"
    thread[t].retire != SLOTS
    & IsLoad(t, thread[t].retire)
    & thread[t].op[thread[t].retire].load_state = LD_DONE
    & !thread[t].op[thread[t].retire].marked
    & !thread[t].op[thread[t].retire].store_hit
    & !(thread[t].clear_valid & thread[t].clear_slot = thread[t].retire)
    & !(thread[t].reread != RR_IDLE & thread[t].reread_slot = thread[t].retire)
  ==>
  begin
    alias op : thread[t].op[thread[t].retire] do
      if !op.ok then
        error "a load retires with a value that total store order forbids";
      endif;
      op.load_state := LD_RETIRED;
      undefine op.ok;
    endalias;
    thread[t].retire := thread[t].retire + 1;
    while thread[t].retire != SLOTS & thread[t].op[thread[t].retire].kind = OP_NONE do
      thread[t].retire := thread[t].retire + 1;
    endwhile;
    UpdateOrder();
  end;

  rule "start re-read"
    thread[t].retire != SLOTS
    & IsLoad(t, thread[t].retire)
    & thread[t].op[thread[t].retire].load_state = LD_DONE
    & thread[t].op[thread[t].retire].marked
    & !thread[t].op[thread[t].retire].store_hit
    & !(thread[t].clear_valid & thread[t].clear_slot = thread[t].retire)
    & thread[t].reread = RR_IDLE
    & !thread[t].withdrawn
    & !thread[t].stale_response
  ==>
  begin
    thread[t].reread := RR_REQUEST;
    thread[t].reread_slot := thread[t].retire;
    thread[t].reread_gen := thread[t].op[thread[t].retire].gen;
  end;

  rule "take clear"
    thread[t].clear_valid
  ==>
  var s : slot_t;
  begin
    s := thread[t].clear_slot;
    if thread[t].op[s].load_state = LD_RETIRED then
      error "a clear names a retired load";
    endif;
    if thread[t].op[s].load_state != LD_DONE then
      error "a clear names a load that is not executed";
    endif;
    Flush(t, s);
    UpdateOrder();
  end;
endruleset;

-- L1 re-read port

ruleset t : thread_t do
  rule "L1 takes re-read request"
    thread[t].reread = RR_REQUEST
  ==>
  begin
    alias op : thread[t].op[thread[t].reread_slot] do
      present[op.addr] := true;
      thread[t].reread_data := memory[op.addr];
    endalias;
    thread[t].reread := RR_RESPONSE;
  end;

  rule "re-read response arrives"
    thread[t].reread = RR_RESPONSE
  ==>
  begin
    alias op : thread[t].op[thread[t].reread_slot] do
      if op.gen != thread[t].reread_gen then
        error "live re-read response with a stale tag";
      endif;
      if op.load_state != LD_DONE | !op.marked then
        error "re-read response for an entry that is not waiting for it";
      endif;
      if thread[t].reread_data = op.value then
        op.marked := false;
      else
        RaiseClear(t, thread[t].reread_slot, 1);
      endif;
    endalias;
    thread[t].reread := RR_IDLE;
    undefine thread[t].reread_slot;
    undefine thread[t].reread_gen;
    undefine thread[t].reread_data;
  end;

  rule "L1 takes a withdrawn re-read request"
    thread[t].withdrawn
  ==>
  begin
    thread[t].withdrawn := false;
    thread[t].stale_response := true;
  end;

  rule "withdrawn re-read request falls"
    thread[t].withdrawn
  ==>
  begin
    thread[t].withdrawn := false;
  end;

  -- The queue knows from the handshake that this answer is owed to a
  -- cancelled request, and drops it whatever its tag.
  rule "answer to a cancelled re-read arrives"
    thread[t].stale_response
  ==>
  begin
    thread[t].stale_response := false;
  end;
endruleset;

-- Remote writer, evictions and late snoops

rule "remote write"
  remote_step != remote_last & NoPending()
==>
var a : addr_t;
begin
  if remote_step = 0 then
    a := remote_first;
  else
    a := 1 - remote_first;
  endif;
  if present[a] then
    present[a] := false;
    PresentSnoop(a, false, 0);
  endif;
  memory[a] := 5 + a;
  remote_step := remote_step + 1;
  UpdateOrder();
end;

ruleset a : addr_t do
  rule "L1 evicts line"
    present[a] & evictions != MAX_EVICTIONS & NoPending()
  ==>
  begin
    present[a] := false;
    evictions := evictions + 1;
    if BUG_SILENT_EVICTION = 0 then
      PresentSnoop(a, false, 0);
    endif;
  end;
endruleset;

rule "late snoop accepted"
  BUG_LATE_SNOOP = 1 & pending_valid
==>
begin
  Search(pending_addr, pending_local, pending_thread);
  pending_valid := false;
  undefine pending_addr;
  undefine pending_local;
  undefine pending_thread;
  UpdateOrder();
end;

rule "finished"
  AllDone()
==>
begin
end;

liveness "every load retires" AllRetired();
