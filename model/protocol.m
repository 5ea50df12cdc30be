-- Omolon-L1I fetch, miss, refill and snoop messages

const
  LINE_COUNT: 2;
  FQ_DEPTH: 2;
  MISS_COUNT: 2;
  SNOOP_CREDITS: 2;
  ACK_DEPTH: 2;
  PENDING_DEPTH: 2;
  VERSION_MAX: 1;

  BUG_JOIN_SQUASHED_MISS: false;
  BUG_L2_STALE_DATA: false;
  BUG_SNOOP_MISSES_MISS_ENTRY: false;
  BUG_FREE_SQUASHED_MISS: false;
  BUG_CREDIT_BURST_AFTER_RESET: false;
  BUG_RESET_KEEPS_PENDING_SNOOPS: false;
  BUG_RESPONSE_ANY_ORDER: false;

type
  Line: scalarset(LINE_COUNT);
  Half: 0..1;
  Version: 0..VERSION_MAX;
  MissId: 0..MISS_COUNT - 1;
  FetchIndex: 0..FQ_DEPTH - 1;
  FetchCount: 0..FQ_DEPTH;
  CreditCount: 0..SNOOP_CREDITS;
  AckCount: 0..ACK_DEPTH;
  PendingIndex: 0..PENDING_DEPTH - 1;
  PendingCount: 0..PENDING_DEPTH;
  BeatCount: 0..2;

  FetchState: enum { FETCH_LOOKUP, FETCH_PARKED, FETCH_WAIT, FETCH_DONE };

  FetchEntry: record
    line: Line;
    half: Half;
    state: FetchState;
    miss: MissId;
    version: Version;
    retry: boolean;
  end;

  MissEntry: record
    busy: boolean;
    line: Line;
    critical: Half;
    squashed: boolean;
    sent: boolean;
    have: array [Half] of boolean;
    data: array [Half] of Version;
  end;

  MissMessage: record
    valid: boolean;
    id: MissId;
    line: Line;
    critical: Half;
  end;

  L2Request: record
    busy: boolean;
    line: Line;
    critical: Half;
    floor: Version;
    beats: BeatCount;
  end;

  FetchAddress: record
    line: Line;
    half: Half;
  end;

  PendingSnoop: record
    line: Line;
    version: Version;
  end;

var
  -- cache
  line_valid: array [Line] of boolean;
  line_data: array [Line] of array [Half] of Version;
  fetch_queue: array [FetchIndex] of FetchEntry;
  fetch_count: FetchCount;
  miss: array [MissId] of MissEntry;
  snoop_queue: array [0..SNOOP_CREDITS - 1] of Line;
  snoop_count: CreditCount;
  acks_owed: AckCount;
  credits_returning: CreditCount;

  -- channels and cluster
  miss_channel: MissMessage;
  l2: array [MissId] of L2Request;
  memory: array [Line] of Version;
  credits: CreditCount;
  pending: array [PendingIndex] of PendingSnoop;
  pending_count: PendingCount;
  acknowledged: array [Line] of Version;

  -- front end
  expected: array [FetchIndex] of FetchAddress;
  expected_count: FetchCount;

  -- one flush or reset per trace, so that neither can hide a deadlock
  disturb_left: 0..1;

procedure ClearFetchEntry(i: FetchIndex);
begin
  undefine fetch_queue[i];
end;

procedure ClearMiss(m: MissId);
begin
  undefine miss[m];
  miss[m].busy := false;
end;

procedure UnparkAll();
begin
  for i: FetchIndex do
    if i < fetch_count & fetch_queue[i].state = FETCH_PARKED then
      fetch_queue[i].state := FETCH_LOOKUP;
    endif;
  endfor;
end;

procedure Squash(i: FetchIndex);
begin
  undefine fetch_queue[i].miss;
  undefine fetch_queue[i].version;
  fetch_queue[i].state := FETCH_DONE;
  fetch_queue[i].retry := true;
end;

procedure FinishFetch(i: FetchIndex; v: Version);
begin
  undefine fetch_queue[i].miss;
  fetch_queue[i].state := FETCH_DONE;
  fetch_queue[i].version := v;
  fetch_queue[i].retry := false;
end;

procedure RemoveFetch(i: FetchIndex);
begin
  for j: FetchIndex do
    if j >= i & j + 1 < fetch_count then
      fetch_queue[j] := fetch_queue[j + 1];
    endif;
  endfor;
  ClearFetchEntry(fetch_count - 1);
  fetch_count := fetch_count - 1;
end;

procedure PopExpected();
begin
  for j: FetchIndex do
    if j + 1 < expected_count then
      expected[j] := expected[j + 1];
    endif;
  endfor;
  undefine expected[expected_count - 1];
  expected_count := expected_count - 1;
end;

procedure PopPending();
begin
  for j: PendingIndex do
    if j + 1 < pending_count then
      pending[j] := pending[j + 1];
    endif;
  endfor;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

procedure Acknowledge(s: PendingSnoop);
begin
  if acknowledged[s.line] < s.version then
    acknowledged[s.line] := s.version;
  endif;
end;

-- a parked request holds back every younger one
function OldestLookup(): FetchCount;
begin
  for i: FetchIndex do
    if i < fetch_count & (fetch_queue[i].state = FETCH_LOOKUP | fetch_queue[i].state = FETCH_PARKED) then
      return i;
    endif;
  endfor;
  return FQ_DEPTH;
end;

function Quiescent(): boolean;
begin
  return fetch_count = 0
       & expected_count = 0
       & (forall m: MissId do !miss[m].busy & !l2[m].busy endforall)
       & !miss_channel.valid
       & pending_count = 0
       & credits = SNOOP_CREDITS;
end;

procedure ResetCache();
begin
  for l: Line do
    line_valid[l] := false;
    undefine line_data[l];
  endfor;
  for i: FetchIndex do
    ClearFetchEntry(i);
  endfor;
  fetch_count := 0;
  for m: MissId do
    ClearMiss(m);
  endfor;
  undefine snoop_queue;
  snoop_count := 0;
  acks_owed := 0;
  credits_returning := 0;
end;

procedure ResetCluster();
begin
  undefine miss_channel;
  miss_channel.valid := false;
  for m: MissId do
    undefine l2[m];
    l2[m].busy := false;
  endfor;
  credits := SNOOP_CREDITS;
  undefine pending;
  pending_count := 0;
end;

procedure ResetFrontEnd();
begin
  undefine expected;
  expected_count := 0;
end;

startstate "reset"
begin
  ResetCache();
  ResetCluster();
  ResetFrontEnd();
  for l: Line do
    memory[l] := 0;
    acknowledged[l] := 0;
  endfor;
  disturb_left := 1;
end;

-- front end

ruleset l: Line; h: Half do
  rule "fetch request"
    fetch_count < FQ_DEPTH
  ==>
  begin
    fetch_queue[fetch_count].line := l;
    fetch_queue[fetch_count].half := h;
    fetch_queue[fetch_count].state := FETCH_LOOKUP;
    fetch_count := fetch_count + 1;
    expected[expected_count].line := l;
    expected[expected_count].half := h;
    expected_count := expected_count + 1;
  end;
endruleset;

rule "fetch flush"
  disturb_left > 0
==>
begin
  for i: FetchIndex do
    ClearFetchEntry(i);
  endfor;
  fetch_count := 0;
  ResetFrontEnd();
  disturb_left := 0;
end;

-- lookup

rule "lookup"
  OldestLookup() < FQ_DEPTH & fetch_queue[OldestLookup()].state = FETCH_LOOKUP
==>
var
  i: FetchIndex;
  l: Line;
  h: Half;
  found: boolean;
begin
  i := OldestLookup();
  l := fetch_queue[i].line;
  h := fetch_queue[i].half;

  if line_valid[l] then
    FinishFetch(i, line_data[l][h]);
    return;
  endif;

  -- join
  for m: MissId do
    if miss[m].busy & miss[m].line = l & (!miss[m].squashed | BUG_JOIN_SQUASHED_MISS) then
      if miss[m].have[h] then
        FinishFetch(i, miss[m].data[h]);
      else
        fetch_queue[i].state := FETCH_WAIT;
        fetch_queue[i].miss := m;
      endif;
      return;
    endif;
  endfor;

  -- a squashed entry for this line blocks a new one
  for m: MissId do
    if miss[m].busy & miss[m].line = l then
      fetch_queue[i].state := FETCH_PARKED;
      return;
    endif;
  endfor;

  -- allocate
  found := false;
  for m: MissId do
    if !found & !miss[m].busy then
      found := true;
      miss[m].busy := true;
      miss[m].line := l;
      miss[m].critical := h;
      miss[m].squashed := false;
      miss[m].sent := false;
      miss[m].have[0] := false;
      miss[m].have[1] := false;
      fetch_queue[i].state := FETCH_WAIT;
      fetch_queue[i].miss := m;
    endif;
  endfor;
  if !found then
    fetch_queue[i].state := FETCH_PARKED;
  endif;
end;

-- miss channel

ruleset m: MissId do
  rule "miss send"
    miss[m].busy & !miss[m].sent & !miss_channel.valid
  ==>
  begin
    miss_channel.valid := true;
    miss_channel.id := m;
    miss_channel.line := miss[m].line;
    miss_channel.critical := miss[m].critical;
    miss[m].sent := true;
  end;
endruleset;

rule "l2 accepts miss"
  miss_channel.valid
==>
var
  id: MissId;
begin
  id := miss_channel.id;
  if l2[id].busy then
    error "miss id reused while the L2 still serves it";
  endif;
  l2[id].busy := true;
  l2[id].line := miss_channel.line;
  l2[id].critical := miss_channel.critical;
  if BUG_L2_STALE_DATA then
    l2[id].floor := 0;
  else
    l2[id].floor := memory[miss_channel.line];
  endif;
  l2[id].beats := 0;
  undefine miss_channel;
  miss_channel.valid := false;
end;

-- refill beats, critical first

ruleset id: MissId; v: Version do
  rule "refill beat"
    l2[id].busy & l2[id].floor <= v & v <= memory[l2[id].line]
  ==>
  var
    h: Half;
  begin
    if l2[id].beats = 0 then
      h := l2[id].critical;
    else
      h := 1 - l2[id].critical;
    endif;
    l2[id].beats := l2[id].beats + 1;
    if l2[id].beats = 2 then
      undefine l2[id];
      l2[id].busy := false;
    endif;

    if !miss[id].busy then
      error "refill beat for an idle miss entry";
    endif;
    if miss[id].have[h] then
      error "refill beat for a half already received";
    endif;
    miss[id].have[h] := true;
    miss[id].data[h] := v;
    for i: FetchIndex do
      if i < fetch_count & fetch_queue[i].state = FETCH_WAIT then
        if fetch_queue[i].miss = id & fetch_queue[i].half = h then
          FinishFetch(i, v);
        endif;
      endif;
    endfor;
  end;
endruleset;

ruleset m: MissId do
  rule "fill"
    miss[m].busy & miss[m].have[0] & miss[m].have[1]
  ==>
  begin
    if !miss[m].squashed then
      line_valid[miss[m].line] := true;
      line_data[miss[m].line] := miss[m].data;
    endif;
    ClearMiss(m);
    UnparkAll();
  end;
endruleset;

-- responses, in request order

ruleset i: FetchIndex do
  rule "fetch response"
    i < fetch_count
    & fetch_queue[i].state = FETCH_DONE
    & (i = 0 | BUG_RESPONSE_ANY_ORDER)
  ==>
  begin
    if expected_count = 0 then
      error "response with no request outstanding";
    endif;
    if expected[0].line != fetch_queue[i].line | expected[0].half != fetch_queue[i].half then
      error "response out of request order";
    endif;
    if !fetch_queue[i].retry then
      if fetch_queue[i].version < acknowledged[fetch_queue[i].line] then
        error "stale block after the snoop acknowledge";
      endif;
    endif;
    PopExpected();
    RemoveFetch(i);
  end;
endruleset;

-- data-side writes and their snoops

ruleset l: Line do
  rule "store and snoop"
    credits > 0
    & pending_count < PENDING_DEPTH
    & memory[l] < VERSION_MAX
  ==>
  begin
    memory[l] := memory[l] + 1;
    credits := credits - 1;
    pending[pending_count].line := l;
    pending[pending_count].version := memory[l];
    pending_count := pending_count + 1;

    if snoop_count = SNOOP_CREDITS then
      error "snoop arrived with the queue full";
    endif;
    snoop_queue[snoop_count] := l;
    snoop_count := snoop_count + 1;
  end;
endruleset;

rule "snoop lookup"
  snoop_count > 0 & acks_owed < ACK_DEPTH
==>
var
  l: Line;
begin
  l := snoop_queue[0];
  for j: 0..SNOOP_CREDITS - 1 do
    if j + 1 < snoop_count then
      snoop_queue[j] := snoop_queue[j + 1];
    endif;
  endfor;
  undefine snoop_queue[snoop_count - 1];
  snoop_count := snoop_count - 1;
  credits_returning := credits_returning + 1;

  line_valid[l] := false;
  undefine line_data[l];
  for i: FetchIndex do
    if i < fetch_count & fetch_queue[i].line = l then
      Squash(i);
    endif;
  endfor;
  if !BUG_SNOOP_MISSES_MISS_ENTRY then
    for m: MissId do
      if miss[m].busy & miss[m].line = l then
        if BUG_FREE_SQUASHED_MISS then
          ClearMiss(m);
          UnparkAll();
        else
          miss[m].squashed := true;
        endif;
      endif;
    endfor;
  endif;
  acks_owed := acks_owed + 1;
end;

rule "snoop acknowledge"
  acks_owed > 0
==>
begin
  acks_owed := acks_owed - 1;
  if pending_count = 0 then
    error "acknowledge with no snoop outstanding";
  endif;
  Acknowledge(pending[0]);
  PopPending();
end;

rule "credit return"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  if credits = SNOOP_CREDITS then
    error "credit returned beyond the snoop credit count";
  endif;
  credits := credits + 1;
end;

-- core-domain reset

rule "core reset"
  disturb_left > 0
==>
begin
  ResetCache();
  if BUG_CREDIT_BURST_AFTER_RESET then
    credits_returning := SNOOP_CREDITS;
  endif;

  if !BUG_RESET_KEEPS_PENDING_SNOOPS then
    for j: PendingIndex do
      if j < pending_count then
        Acknowledge(pending[j]);
      endif;
    endfor;
    undefine pending;
    pending_count := 0;
  endif;
  undefine miss_channel;
  miss_channel.valid := false;
  for m: MissId do
    undefine l2[m];
    l2[m].busy := false;
  endfor;
  credits := SNOOP_CREDITS;

  ResetFrontEnd();
  disturb_left := 0;
end;

-- properties

invariant "snoop credits conserved"
  credits + credits_returning + snoop_count = SNOOP_CREDITS;

invariant "no stale line held after the acknowledge"
  forall l: Line do
    line_valid[l] -> (line_data[l][0] >= acknowledged[l] & line_data[l][1] >= acknowledged[l])
  endforall;

invariant "no join to a squashed miss entry"
  forall i: FetchIndex do
    (i < fetch_count & fetch_queue[i].state = FETCH_WAIT)
      -> (miss[fetch_queue[i].miss].busy & !miss[fetch_queue[i].miss].squashed)
  endforall;

invariant "front end and queue agree"
  expected_count = fetch_count;

liveness "all work drains"
  Quiescent();
