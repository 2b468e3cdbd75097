-- Load queue pipeline, one thread

const
  N : 3;
  P : 6;
  ALLOCS : 4;
  STORES : 2;
  SNOOPS : 2;
  FLUSHES : 1;
  DRAIN_EDGES : 40;
  BUG_PAIR_HEAD_ONLY : 0;
  BUG_MARK_LATE : 0;
  BUG_NO_GEN_CHECK : 0;
  BUG_MATCH_CLEARS_MARK : 0;

type
  index_t : 0..N-1;
  count_t : 0..N;
  pos_t : 0..P-1;
  gen_t : 0..3;
  addr_t : 0..1;
  age_t : 0..4;
  duty_t : 0..5;
  reread_t : enum { RR_IDLE, RR_DECIDE, RR_READ, RR_LOAD, RR_REQUEST, RR_WAIT };

  entry_t : record
    allocated : boolean;
    gen : gen_t;
    executed : boolean;
    marked : boolean;
    remarked : boolean;
    held : boolean;
    addr : addr_t;
    age : age_t;
  end;

  -- checker view of one entry: duties count edges since the search that
  -- created them, plus one, and saturate
  ghost_t : record
    own : boolean;
    wb_age : age_t;
    duty : duty_t;
    late_duty : duty_t;
    struck : duty_t;
    sent : boolean;
  end;

  recent_store_t : record
    valid : boolean;
    pos : pos_t;
  end;

var
  -- queue registers
  head : pos_t;
  tail : pos_t;
  gen : gen_t;
  entry : array [index_t] of entry_t;
  st_in_valid : boolean;
  st_in_pos : pos_t;
  st_in_addr : addr_t;
  st_bc_valid : boolean;
  st_bc_range : array [index_t] of boolean;
  st_bc_addr : addr_t;
  sn_in_valid : boolean;
  sn_in_addr : addr_t;
  sn_bc_valid : boolean;
  sn_bc_addr : addr_t;
  mark_late : array [index_t] of boolean;
  hit : array [index_t] of boolean;
  wb_in_valid : boolean;
  wb_in_index : index_t;
  wb_in_gen : gen_t;
  wb_in_addr : addr_t;
  wb_in_snooped : boolean;
  wb_in_stale : boolean;
  clear_valid : boolean;
  clear_index : index_t;
  clear_gen : gen_t;
  clear_mismatch : boolean;
  rt_ready : boolean;
  rr_state : reread_t;
  rr_index : index_t;
  rr_gen : gen_t;

  -- environment: load pipe, reorder buffer and L1. A load may present its
  -- writeback with snooped set once a snoop to its line has been accepted
  -- since its allocation, because it may have read its data before that.
  snoop_since_alloc : array [index_t] of boolean;
  stale_wb_valid : boolean;
  stale_wb_index : index_t;
  stale_wb_gen : gen_t;
  stale_wb_addr : addr_t;
  stale_rrs : boolean;
  rt_request : 0..2;
  owed_valid : boolean;
  owed_pos : pos_t;
  recent : array [0..2] of recent_store_t;
  allocs_left : 0..ALLOCS;
  stores_left : 0..STORES;
  snoops_left : 0..SNOOPS;
  flushes_left : 0..FLUSHES;

  ghost : array [index_t] of ghost_t;

  -- inputs that the environment may present at the next edge, kept in the
  -- state so that the rule guards stay cheap
  west_ok : array [0..10] of boolean;
  other_ok : array [0..24] of boolean;

  -- each edge is chosen in two steps, west side first, to keep the number
  -- of rule instances small
  choosing_other : boolean;
  chosen_west : 0..10;
  chosen_cl_ready : boolean;

-- Position arithmetic

-- Entries 0 and 2 load line 0 and entry 1 loads line 1, so a search can hit
-- one neighbour and miss the other.
function LineOf(i : index_t) : addr_t;
begin
  return i % 2;
end;

function Count() : count_t;
begin
  return (tail + P - head) % P;
end;

function Offset(i : index_t) : 0..N-1;
begin
  return (i + N - head % N) % N;
end;

function Distance(p : pos_t) : 0..P-1;
begin
  return (p + P - head) % P;
end;

function Live(i : index_t) : boolean;
begin
  return Offset(i) < Count();
end;

function At(k : 0..N-1) : index_t;
begin
  return (head + k) % N;
end;

function Older(i : index_t; j : index_t) : boolean;
begin
  return Offset(i) < Offset(j);
end;

-- Next rt ready from registered state, for the request that will be seen
-- after this edge. first is the distance of the new head from the old one.
function ReadyFor(first : count_t; wanted : 0..2) : boolean;
var k : 0..N+1;
begin
  if wanted = 0 then
    return true;
  endif;
  for n : 0..1 do
    if n < wanted then
      k := first + n;
      if k >= Count() then
        return false;
      endif;
      alias e : entry[At(k)] do
        if !e.executed | e.marked | e.held | e.age < 2 then
          return false;
        endif;
        if clear_valid & clear_index = At(k) then
          return false;
        endif;
        if rr_state != RR_IDLE & rr_index = At(k) then
          return false;
        endif;
      endalias;
    endif;
  endfor;
  return true;
end;

procedure Free(i : index_t);
begin
  entry[i].allocated := false;
  entry[i].executed := false;
  entry[i].marked := false;
  entry[i].remarked := false;
  entry[i].held := false;
  undefine entry[i].gen;
  undefine entry[i].addr;
  entry[i].age := 0;
  hit[i] := false;
  mark_late[i] := false;
  ghost[i].own := false;
  ghost[i].wb_age := 0;
  ghost[i].duty := 0;
  ghost[i].late_duty := 0;
  ghost[i].struck := 0;
  ghost[i].sent := false;
end;

procedure Age(var d : duty_t);
begin
  if d != 0 & d != 5 then
    d := d + 1;
  endif;
end;

procedure Retire(i : index_t);
begin
  if !entry[i].executed | !ghost[i].own then
    error "a load retires without its own writeback";
  endif;
  if ghost[i].wb_age < 4 then
    error "a load retires within four cycles of its writeback";
  endif;
  if ghost[i].duty = 5 | ghost[i].late_duty = 5 then
    error "a load hit by a snoop at or before R-4 retires";
  endif;
  if ghost[i].struck != 0 then
    error "a load hit by a store retires";
  endif;
  Free(i);
end;

-- One rising edge of clk. The events name what is transferred at it:
--   west: 0 none, 1..3 writeback of index, 4..6 writeback of index with
--         snooped set, 7 stale writeback, 8 re-read match, 9 re-read
--         mismatch, 10 stale re-read response
--   south and north: 0 none, 1..2 allocate one or two, 3..8 flush from
--         position, 9..10 present rt for one or two, 11..16 store at
--         position with line 0, 17..22 with line 1, 23..24 snoop of line
procedure Edge(west : 0..10; other : 0..24; cl_ready : boolean);
var
  retired : count_t;
  freed_from : 0..P;
  candidate_valid : boolean;
  candidate : index_t;
  oldest_marked : 0..N;
  flush_pos : pos_t;
  i : index_t;
  new_hit : array [index_t] of boolean;
  new_mark : array [index_t] of boolean;
  next_ready : boolean;
  visible : boolean;
  search_addr : addr_t;
begin
  -- age the checker duties
  for j : index_t do
    Age(ghost[j].duty);
    Age(ghost[j].late_duty);
    Age(ghost[j].struck);
    if ghost[j].own & ghost[j].wb_age != 4 then
      ghost[j].wb_age := ghost[j].wb_age + 1;
    endif;
    if ghost[j].duty = 3 & Offset(j) = 0 then
      -- the oldest load at the mark edge is left unmarked by rule
      ghost[j].duty := 0;
    endif;
    if ghost[j].late_duty = 3 & Offset(j) = 0 then
      ghost[j].late_duty := 0;
    endif;
  endfor;

  -- next rt ready from the registers before this edge, assuming two after a transfer
  if rt_request != 0 & rt_ready then
    next_ready := ReadyFor(rt_request, 2);
  elsif rt_request != 0 then
    next_ready := ReadyFor(0, rt_request);
  else
    next_ready := ReadyFor(0, 2);
  endif;

  -- re-read start from the registered marks of a waiting request
  oldest_marked := N;
  if rr_state = RR_IDLE & rt_request != 0 & !rt_ready then
    for n : 0..1 do
      if n < rt_request & n < Count() & oldest_marked = N then
        if entry[At(n)].executed & entry[At(n)].marked & !entry[At(n)].held
           & (n = 0 | BUG_PAIR_HEAD_ONLY = 0) then
          oldest_marked := At(n);
        endif;
      endif;
    endfor;
  endif;

  -- marks and store hits from the broadcast registers (E+2)
  for j : index_t do
    new_mark[j] := sn_bc_valid & entry[j].executed & entry[j].addr = sn_bc_addr & Offset(j) != 0;
    new_hit[j] := st_bc_valid & st_bc_range[j] & entry[j].executed & entry[j].addr = st_bc_addr;
  endfor;

  -- checker duties for the searches accepted at the previous edge, which see
  -- every writeback accepted up to that edge
  for j : index_t do
    visible := entry[j].executed & ghost[j].own;
    if wb_in_valid & !wb_in_stale then
      if wb_in_index = j & entry[j].allocated & !entry[j].executed & entry[j].gen = wb_in_gen then
        visible := true;
        search_addr := wb_in_addr;
      endif;
    endif;
    if visible & entry[j].executed then
      search_addr := entry[j].addr;
    endif;
    if visible & st_in_valid then
      if search_addr = st_in_addr & Distance(st_in_pos) <= Offset(j) & Live(j) then
        ghost[j].struck := 2;
      endif;
    endif;
    if visible & sn_in_valid then
      if search_addr = sn_in_addr then
        if rr_state != RR_IDLE & rr_index = j then
          ghost[j].late_duty := 2;
        elsif ghost[j].duty = 0 then
          ghost[j].duty := 2;
        endif;
      endif;
    endif;
    undefine search_addr;
  endfor;

  -- clear select from the hit registers and a re-read result (E+3)
  candidate_valid := false;
  for k : 0..N-1 do
    i := At(k);
    if !candidate_valid & hit[i] & entry[i].executed then
      candidate_valid := true;
      candidate := i;
    endif;
  endfor;

  -- retirement
  retired := 0;
  if rt_request != 0 & rt_ready then
    for n : 0..1 do
      if n < rt_request then
        Retire(At(n));
      endif;
    endfor;
    retired := rt_request;
    head := (head + retired) % P;
    rt_request := 0;
  endif;

  -- re-read result
  if west = 8 | west = 9 then
    if rr_state != RR_WAIT then
      error "re-read response without a request";
    endif;
    if west = 8 then
      if BUG_MATCH_CLEARS_MARK = 1 then
        entry[rr_index].marked := false;
      else
        entry[rr_index].marked := entry[rr_index].remarked;
      endif;
      ghost[rr_index].duty := ghost[rr_index].late_duty;
      ghost[rr_index].late_duty := 0;
    else
      entry[rr_index].held := true;
      if !candidate_valid | Older(rr_index, candidate) then
        candidate_valid := true;
        candidate := rr_index;
      endif;
    endif;
    entry[rr_index].remarked := false;
    rr_state := RR_IDLE;
    undefine rr_index;
    undefine rr_gen;
  endif;
  if west = 10 then
    -- an answer owed to a cancelled re-read, which the queue drops whatever its tag
    stale_rrs := false;
  endif;

  -- clear transfer, then load the clear register
  if clear_valid & cl_ready then
    if !entry[clear_index].allocated | entry[clear_index].gen != clear_gen then
      error "a clear names a freed load";
    endif;
    for j : index_t do
      if Older(j, clear_index) & ghost[j].struck = 5 & !ghost[j].sent & Live(j) then
        error "a clear does not name the oldest hit load";
      endif;
    endfor;
    ghost[clear_index].sent := true;
    owed_valid := true;
    owed_pos := (head + Offset(clear_index)) % P;
    clear_valid := false;
  endif;
  if candidate_valid then
    if !clear_valid | Older(candidate, clear_index) then
      clear_valid := true;
      clear_index := candidate;
      clear_gen := entry[candidate].gen;
    endif;
  endif;
  if !clear_valid then
    undefine clear_index;
    undefine clear_gen;
  endif;

  -- registers of the search pipeline
  for j : index_t do
    hit[j] := new_hit[j];
    if new_hit[j] then
      entry[j].held := true;
    endif;
    if BUG_MARK_LATE = 1 then
      if mark_late[j] then
        entry[j].marked := true;
        if rr_state != RR_IDLE & rr_index = j then
          entry[j].remarked := true;
        endif;
      endif;
      mark_late[j] := new_mark[j];
    elsif new_mark[j] then
      entry[j].marked := true;
      if rr_state != RR_IDLE & rr_index = j then
        entry[j].remarked := true;
      endif;
    endif;
  endfor;

  st_bc_valid := st_in_valid;
  if st_in_valid then
    st_bc_addr := st_in_addr;
    for j : index_t do
      st_bc_range[j] := Live(j) & Offset(j) >= Distance(st_in_pos);
    endfor;
  else
    undefine st_bc_addr;
    for j : index_t do
      st_bc_range[j] := false;
    endfor;
  endif;
  sn_bc_valid := sn_in_valid;
  if sn_in_valid then
    sn_bc_addr := sn_in_addr;
  else
    undefine sn_bc_addr;
  endif;

  -- writeback fields written (W+1), unless freed or reallocated since
  if wb_in_valid then
    if entry[wb_in_index].allocated & !entry[wb_in_index].executed
       & (entry[wb_in_index].gen = wb_in_gen | BUG_NO_GEN_CHECK = 1) then
      entry[wb_in_index].executed := true;
      entry[wb_in_index].addr := wb_in_addr;
      entry[wb_in_index].marked := wb_in_snooped;
      entry[wb_in_index].age := 0;
      ghost[wb_in_index].own := !wb_in_stale;
      ghost[wb_in_index].wb_age := 1;
      if wb_in_snooped then
        ghost[wb_in_index].duty := 5;
      endif;
    endif;
  endif;
  for j : index_t do
    if entry[j].executed & entry[j].age != 2 then
      entry[j].age := entry[j].age + 1;
    endif;
  endfor;

  -- re-read sequence: decide, read the bank, load the request register
  switch rr_state
    case RR_DECIDE:
      rr_state := RR_READ;
    case RR_READ:
      rr_state := RR_LOAD;
    case RR_LOAD:
      if !stale_rrs then
        rr_state := RR_REQUEST;
      endif;
    case RR_REQUEST:
      rr_state := RR_WAIT;
  endswitch;
  if oldest_marked != N then
      rr_state := RR_DECIDE;
      rr_index := oldest_marked;
      rr_gen := entry[oldest_marked].gen;
      entry[rr_index].remarked := false;
      ghost[rr_index].late_duty := 0;
  endif;

  -- input registers at this edge
  st_in_valid := other >= 11 & other <= 22;
  if st_in_valid then
    st_in_pos := (other - 11) % P;
    st_in_addr := (other - 11) / P;
  else
    undefine st_in_pos;
    undefine st_in_addr;
  endif;
  sn_in_valid := other >= 23;
  if sn_in_valid then
    sn_in_addr := other - 23;
  else
    undefine sn_in_addr;
  endif;

  -- writeback input register
  wb_in_valid := west >= 1 & west <= 7;
  if west >= 1 & west <= 6 then
    i := (west - 1) % N;
    wb_in_index := i;
    wb_in_gen := entry[i].gen;
    wb_in_addr := LineOf(i);
    wb_in_snooped := west >= 4;
    wb_in_stale := false;
  elsif west = 7 then
    wb_in_index := stale_wb_index;
    wb_in_gen := stale_wb_gen;
    wb_in_addr := stale_wb_addr;
    wb_in_snooped := false;
    wb_in_stale := true;
    stale_wb_valid := false;
    undefine stale_wb_index;
    undefine stale_wb_gen;
    undefine stale_wb_addr;
  else
    undefine wb_in_index;
    undefine wb_in_gen;
    undefine wb_in_addr;
    undefine wb_in_snooped;
    undefine wb_in_stale;
  endif;

  -- loads still waiting for their writeback may have read before this snoop
  for j : index_t do
    if sn_in_valid & entry[j].allocated & !entry[j].executed & LineOf(j) = sn_in_addr then
      if !(wb_in_valid & wb_in_index = j) then
        snoop_since_alloc[j] := true;
      endif;
    endif;
  endfor;

  -- flush, then allocation at the new tail
  if other >= 3 & other <= 8 then
    flush_pos := other - 3;
    if owed_valid & flush_pos = owed_pos then
      owed_valid := false;
      undefine owed_pos;
    else
      flushes_left := flushes_left - 1;
      -- a clear taken at this edge is answered by this older flush
      if owed_valid then
        if Distance(owed_pos) >= Distance(flush_pos) then
          owed_valid := false;
          undefine owed_pos;
        endif;
      endif;
    endif;
    for j : index_t do
      if Live(j) & Offset(j) >= Distance(flush_pos) then
        -- the load pipe may still hold the writeback of a freed load
        if !entry[j].executed & !stale_wb_valid & !(wb_in_valid & wb_in_index = j) then
          stale_wb_valid := true;
          stale_wb_index := j;
          stale_wb_gen := entry[j].gen;
          stale_wb_addr := LineOf(j);
        endif;
        if clear_valid & clear_index = j then
          clear_valid := false;
          undefine clear_index;
          undefine clear_gen;
        endif;
        if rr_state != RR_IDLE & rr_index = j then
          -- the L1 takes a request that is still shown, and answers every request that it took
          if rr_state = RR_REQUEST | rr_state = RR_WAIT then
            if stale_rrs then
              error "two answers owed to cancelled re-reads";
            endif;
            stale_rrs := true;
          endif;
          rr_state := RR_IDLE;
          undefine rr_index;
          undefine rr_gen;
        endif;
        if wb_in_valid & wb_in_index = j & !wb_in_stale then
          -- the writeback meets the flush of its entry and is dropped
          wb_in_stale := true;
        endif;
        Free(j);
      endif;
    endfor;
    tail := flush_pos;
    gen := (gen + 1) % 4;
    if rt_request != 0 & Distance(flush_pos) < rt_request then
      rt_request := 0;
    endif;
  endif;
  if other = 1 | other = 2 then
    for n : 1..2 do
      if n <= other then
        i := tail % N;
        entry[i].allocated := true;
        entry[i].gen := gen;
        snoop_since_alloc[i] := false;
        tail := (tail + 1) % P;
        allocs_left := allocs_left - 1;
      endif;
    endfor;
  endif;
  if other = 9 | other = 10 then
    rt_request := other - 8;
  endif;
  if st_in_valid then
    stores_left := stores_left - 1;
  endif;
  if sn_in_valid then
    snoops_left := snoops_left - 1;
  endif;

  -- reorder buffer's record of recent store checks
  recent[2] := recent[1];
  recent[1] := recent[0];
  recent[0].valid := st_in_valid;
  if st_in_valid then
    recent[0].pos := st_in_pos;
  else
    undefine recent[0].pos;
  endif;

  rt_ready := next_ready;
end;

-- Environment rules

-- The reorder buffer asks to retire only loads that are older than every
-- store checked in the last three edges.
function StoreGuard(wanted : 0..2) : boolean;
begin
  for k : 0..2 do
    if recent[k].valid then
      if Distance(recent[k].pos) < wanted then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function Finished() : boolean;
begin
  return allocs_left = 0 & Count() = 0 & !owed_valid & !stale_wb_valid & !stale_rrs;
end;

procedure UpdateAllowed();
var
  count : count_t;
  distance : 0..P-1;
  retiring : 0..2;
  waiting : boolean;
  flush_ok : boolean;
  store_ok : boolean;
begin
  count := Count();
  retiring := 0;
  if rt_request != 0 & rt_ready then
    retiring := rt_request;
  endif;

  -- load pipe and L1
  west_ok[0] := true;
  for k : index_t do
    waiting := entry[k].allocated & !entry[k].executed;
    if wb_in_valid then
      if wb_in_index = k & !wb_in_stale then
        waiting := false;
      endif;
    endif;
    west_ok[1 + k] := waiting;
    west_ok[4 + k] := waiting & snoop_since_alloc[k];
  endfor;
  west_ok[7] := stale_wb_valid;
  west_ok[8] := rr_state = RR_WAIT;
  west_ok[9] := rr_state = RR_WAIT;
  west_ok[10] := stale_rrs;

  -- rename, reorder buffer, store queue and snoops
  other_ok[0] := true;
  other_ok[1] := allocs_left >= 1 & count + 1 <= N;
  other_ok[2] := allocs_left >= 2 & count + 2 <= N;
  for p : pos_t do
    distance := (p + P - head) % P;
    if owed_valid then
      flush_ok := p = owed_pos;
    else
      flush_ok := flushes_left != 0;
    endif;
    other_ok[3 + p] := flush_ok & distance <= count & distance >= retiring;
    store_ok := stores_left != 0 & distance <= count & distance >= rt_request;
    other_ok[11 + p] := store_ok;
    other_ok[17 + p] := store_ok;
  endfor;
  other_ok[9] := rt_request = 0 & count >= 1 & !owed_valid & StoreGuard(1);
  other_ok[10] := rt_request = 0 & count >= 2 & !owed_valid & StoreGuard(2);
  other_ok[23] := snoops_left != 0;
  other_ok[24] := snoops_left != 0;
end;

function Drained() : boolean;
begin
  return Count() = 0 & !owed_valid & !stale_wb_valid & !stale_rrs & !clear_valid & rr_state = RR_IDLE;
end;

-- One edge of a reorder buffer, load pipe and L1 that only help the queue
-- to empty: no new loads or searches, every writeback and response given,
-- clears taken and flushed, and retirement asked for two loads when it can.
procedure HelpfulEdge();
var
  west : 0..10;
  other : 0..24;
begin
  west := 0;
  if west_ok[8] then
    west := 8;
  elsif west_ok[10] then
    west := 10;
  elsif west_ok[7] then
    west := 7;
  else
    for k : 1..3 do
      if west = 0 & west_ok[k] then
        west := k;
      endif;
    endfor;
  endif;

  other := 0;
  if owed_valid then
    if other_ok[owed_pos + 3] then
      other := owed_pos + 3;
    endif;
  elsif rt_request = 0 & other_ok[10] then
    other := 10;
  elsif rt_request = 0 & other_ok[9] then
    other := 9;
  endif;

  Edge(west, other, clear_valid & !owed_valid);
  UpdateAllowed();
end;

startstate
begin
  head := 0;
  tail := 0;
  gen := 0;
  for j : index_t do
    undefine entry[j];
    undefine ghost[j];
    Free(j);
    snoop_since_alloc[j] := false;
    st_bc_range[j] := false;
  endfor;
  st_in_valid := false;
  st_bc_valid := false;
  sn_in_valid := false;
  sn_bc_valid := false;
  wb_in_valid := false;
  clear_valid := false;
  rt_ready := true;
  rr_state := RR_IDLE;
  stale_wb_valid := false;
  stale_rrs := false;
  rt_request := 0;
  owed_valid := false;
  for k : 0..2 do
    recent[k].valid := false;
  endfor;
  allocs_left := ALLOCS;
  stores_left := STORES;
  snoops_left := SNOOPS;
  flushes_left := FLUSHES;
  choosing_other := false;
  undefine chosen_west;
  undefine chosen_cl_ready;
  UpdateAllowed();
end;

ruleset west : 0..10; cl_ready : boolean do
  rule "west side and clear ready"
    !choosing_other & west_ok[west] & (!cl_ready | clear_valid & !owed_valid)
  ==>
  begin
    chosen_west := west;
    chosen_cl_ready := cl_ready;
    choosing_other := true;
  end;
endruleset;

ruleset other : 0..24 do
  rule "edge"
    choosing_other & other_ok[other]
  ==>
  begin
    Edge(chosen_west, other, chosen_cl_ready);
    UpdateAllowed();
    choosing_other := false;
    undefine chosen_west;
    undefine chosen_cl_ready;
  end;
endruleset;

-- From a state with no search in the pipeline, a helpful environment must be
-- able to empty the queue, or the queue is stuck. Every other state reaches
-- such a state after three idle edges.
rule "drain"
  !choosing_other & !st_in_valid & !st_bc_valid & !sn_in_valid & !sn_bc_valid & !Drained()
==>
var edges : 0..DRAIN_EDGES;
begin
  edges := 0;
  while !Drained() & edges < DRAIN_EDGES do
    HelpfulEdge();
    edges := edges + 1;
  endwhile;
  if !Drained() then
    error "the queue does not empty";
  endif;
end;

rule "finished"
  !choosing_other & Finished()
==>
begin
end;
