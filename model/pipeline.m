-- Omolon-L1I fetch, snoop, refill and fill pipelines, one rule firing per clock cycle

-- model/run.sh checks this size in two parts, three lines without the disable and two lines with it
const
  LINE_COUNT: 3;
  DISABLE_COUNT: 1;
  WAY_COUNT: 2;
  FQ_DEPTH: 2;
  MISS_COUNT: 2;
  SNOOP_CREDITS: 2;
  PENDING_DEPTH: 3;
  VERSION_MAX: 1;
  STORE_COUNT: 1;

  BUG_NO_R1_BYPASS: false;
  BUG_NO_BUFFER_JOIN: false;
  BUG_NO_VICTIM_CLEAR: false;
  BUG_JOIN_SQUASHED_MISS: false;
  BUG_FILL_NO_WAIT: false;
  BUG_FILL_IGNORES_LOOKUP: false;
  BUG_FILL_WAITS_PARKED: false;
  BUG_FILL_IGNORES_S2: false;
  BUG_SNOOP_READS_DURING_FILL_WRITE: false;
  BUG_ENABLE_UNSAMPLED: false;
  BUG_L2_STALE_DATA: false;
  BUG_CREDIT_AT_ARRIVAL: false;
  BUG_WAKE_BEFORE_PARK: false;
  BUG_YOUNGER_PASSES_WAITING: false;
  BUG_SNOOP_CLEARS_FIRST_WAY: false;

type
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT - 1;
  Half: 0..1;
  Version: 0..VERSION_MAX;
  MissId: 0..MISS_COUNT - 1;
  BeatChoice: 0..MISS_COUNT;
  FetchIndex: 0..FQ_DEPTH - 1;
  FetchCount: 0..FQ_DEPTH;
  CreditCount: 0..SNOOP_CREDITS;
  PendingIndex: 0..PENDING_DEPTH - 1;
  PendingCount: 0..PENDING_DEPTH;
  BeatCount: 0..2;
  FillCycle: 0..4;

  Block: record
    line: Line;
    version: Version;
  end;

  FetchState: enum {
    FETCH_LOOKUP,
    FETCH_RETRY,
    FETCH_F2,
    FETCH_WAIT,
    FETCH_COPY,
    FETCH_DONE,
    FETCH_RESPONSE
  };

  FetchEntry: record
    line: Line;
    half: Half;
    state: FetchState;
    miss: MissId;
    data: Block;
    retry: boolean;
  end;

  MissEntry: record
    busy: boolean;
    line: Line;
    critical: Half;
    squashed: boolean;
    sent: boolean;
    have: array [Half] of boolean;
    fill_ok: boolean;
  end;

  Beat: record
    valid: boolean;
    id: MissId;
    half: Half;
    version: Version;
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
  -- arrays and state flops
  valid: array [Way] of boolean;
  tag: array [Way] of Line;
  mirror: array [Way] of Line;
  data: array [Way] of array [Half] of Block;
  lru: Way;
  enable: boolean;

  -- fetch queue; FETCH_RESPONSE marks the response register
  fetch_queue: array [FetchIndex] of FetchEntry;
  fetch_count: FetchCount;

  -- miss-status entries, refill buffers, fill sequencer
  miss: array [MissId] of MissEntry;
  buffer: array [MissId] of array [Half] of Version;
  miss_out: record
    valid: boolean;
    id: MissId;
  end;
  r0: Beat;
  r1: Beat;
  fill: record
    waiting: boolean;
    cycle: FillCycle;
    id: MissId;
    victim: Way;
  end;

  -- F1 waits here after a rewind until a miss-status entry frees
  block: record
    valid: boolean;
    any: boolean;
    id: MissId;
  end;

  -- snoop pipeline
  snoop_queue: array [0..SNOOP_CREDITS - 1] of Line;
  snoop_count: CreditCount;
  s2: record
    valid: boolean;
    line: Line;
    hit: array [Way] of boolean;
  end;
  s3: boolean;
  credit_out: boolean;

  -- cluster, L2 and front end
  l2: array [MissId] of L2Request;
  memory: array [Line] of Version;
  acknowledged: array [Line] of Version;
  credits: CreditCount;
  pending: array [PendingIndex] of PendingSnoop;
  pending_count: PendingCount;
  expected: array [FetchIndex] of FetchAddress;
  expected_count: FetchCount;
  stores_left: 0..STORE_COUNT;
  disable_left: 0..DISABLE_COUNT;

  -- inputs of the cycle being evaluated, undefined between cycles
  input_fetch: record
    valid: boolean;
    line: Line;
    half: Half;
  end;
  input_snoop: record
    valid: boolean;
    line: Line;
  end;

function OldestInState(s: FetchState): FetchCount;
begin
  for i: FetchIndex do
    if i < fetch_count & fetch_queue[i].state = s then
      return i;
    endif;
  endfor;
  return FQ_DEPTH;
end;

function OldestToLookUp(): FetchCount;
begin
  for i: FetchIndex do
    if i < fetch_count & (fetch_queue[i].state = FETCH_LOOKUP | fetch_queue[i].state = FETCH_RETRY) then
      return i;
    endif;
  endfor;
  return FQ_DEPTH;
end;

function FillCandidate(): BeatChoice;
begin
  for m: MissId do
    if miss[m].busy & miss[m].have[0] & miss[m].have[1] & miss[m].fill_ok & !miss[m].squashed then
      return m;
    endif;
  endfor;
  return MISS_COUNT;
end;

function FetchReady(): boolean;
begin
  return fetch_count < FQ_DEPTH & !fill.waiting & fill.cycle = 0;
end;

function AllMissBusy(): boolean;
begin
  return forall k: MissId do miss[k].busy endforall;
end;

-- an invalid way's contents are never read, so they are dropped to keep the state count down
procedure Invalidate(w: Way);
begin
  valid[w] := false;
  undefine tag[w];
  undefine mirror[w];
  undefine data[w];
end;

procedure ClearMiss(m: MissId);
begin
  undefine miss[m];
  miss[m].busy := false;
end;

procedure ClearBeat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearFill();
begin
  undefine fill;
  fill.waiting := false;
  fill.cycle := 0;
end;

procedure ClearBlock();
begin
  undefine block;
  block.valid := false;
end;

procedure Squash(i: FetchIndex);
begin
  undefine fetch_queue[i].miss;
  undefine fetch_queue[i].data;
  fetch_queue[i].state := FETCH_DONE;
  fetch_queue[i].retry := true;
end;

procedure FinishFetch(i: FetchIndex; v: Version);
begin
  undefine fetch_queue[i].miss;
  fetch_queue[i].state := FETCH_DONE;
  fetch_queue[i].data.line := fetch_queue[i].line;
  fetch_queue[i].data.version := v;
  fetch_queue[i].retry := false;
end;

procedure Acknowledge(s: PendingSnoop);
begin
  if acknowledged[s.line] < s.version then
    acknowledged[s.line] := s.version;
  endif;
end;

procedure PopFetch();
begin
  for j: FetchIndex do
    if j + 1 < fetch_count then
      fetch_queue[j] := fetch_queue[j + 1];
    endif;
  endfor;
  undefine fetch_queue[fetch_count - 1];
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

-- front end sees the response register

procedure ReceiveResponse();
var
  e: FetchEntry;
begin
  e := fetch_queue[0];
  if expected_count = 0 then
    error "response with no request outstanding";
  endif;
  if expected[0].line != e.line | expected[0].half != e.half then
    error "response out of request order";
  endif;
  if !e.retry then
    if isundefined(e.data.line) then
      error "response carries a block that was never written";
    endif;
    if e.data.line != e.line then
      error "response carries another line's block";
    endif;
    if e.data.version < acknowledged[e.line] then
      error "stale block after the snoop acknowledge";
    endif;
  endif;
  PopExpected();
end;

-- F2: tag compare, miss-status compare, and a join that finds its half in the refill buffer or in R1

procedure LookupF2(i: FetchIndex; var rewind: boolean; var rewind_any: boolean; var rewind_id: MissId);
var
  l: Line;
  h: Half;
  done: boolean;
  hit: boolean;
  hit_block: Block;
begin
  l := fetch_queue[i].line;
  h := fetch_queue[i].half;
  rewind := false;

  -- every valid way misses while the cache is disabled
  hit := false;
  for w: Way do
    if enable & valid[w] & tag[w] = l then
      if isundefined(data[w][h].line) then
        error "hit on a way whose data was never written";
      endif;
      if hit & (data[w][h].line != hit_block.line | data[w][h].version != hit_block.version) then
        error "two hit ways hold different blocks";
      endif;
      hit := true;
      hit_block := data[w][h];
      lru := (w + 1) % WAY_COUNT;
    endif;
  endfor;

  -- a squashed request, or one squashed by S2 in this cycle, only moves the LRU bit
  if fetch_queue[i].retry | (s2.valid & s2.line = l) then
    Squash(i);
    return;
  endif;

  if hit then
    if hit_block.line != l then
      error "hit returns another line's block";
    endif;
    FinishFetch(i, hit_block.version);
    return;
  endif;

  -- join
  done := false;
  for m: MissId do
    if !done & miss[m].busy & miss[m].line = l
       & (!miss[m].squashed | BUG_JOIN_SQUASHED_MISS) then
      done := true;
      if (miss[m].have[h] & !BUG_NO_BUFFER_JOIN)
         | (r1.valid & r1.id = m & r1.half = h & !BUG_NO_R1_BYPASS) then
        fetch_queue[i].state := FETCH_COPY;
        fetch_queue[i].miss := m;
      else
        fetch_queue[i].state := FETCH_WAIT;
        fetch_queue[i].miss := m;
      endif;
    endif;
  endfor;

  -- a squashed entry for this line blocks a new one
  for m: MissId do
    if !done & miss[m].busy & miss[m].line = l then
      done := true;
      rewind := true;
      rewind_any := false;
      rewind_id := m;
    endif;
  endfor;

  -- allocate
  for m: MissId do
    if !done & !miss[m].busy then
      done := true;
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

  if !done then
    rewind := true;
    rewind_any := true;
  endif;

  if rewind then
    fetch_queue[i].state := FETCH_RETRY;
  endif;
end;

-- one clock cycle

procedure Clock(beat: BeatChoice; beat_version: Version);
var
  ready: boolean;
  leaving: boolean;
  fill_cycle: FillCycle;
  fill_waiting: boolean;
  fill_squashed: boolean;
  fill_snooped: boolean;
  candidate: BeatChoice;
  pointer: FetchCount;
  blocked_now: boolean;
  issue: boolean;
  f1: FetchCount;
  f2: FetchCount;
  rewind: boolean;
  rewind_any: boolean;
  rewind_id: MissId;
  freed: array [MissId] of boolean;
  s1_valid: boolean;
  s1_line: Line;
  s1_hit: array [Way] of boolean;
  s2_valid: boolean;
  s2_cleared: boolean;
  old_r1: Beat;
  squashed_before: boolean;
  victim_found: boolean;
  m: MissId;
  h: Half;
  sending: boolean;
begin
  ready := FetchReady();
  fill_cycle := fill.cycle;
  fill_waiting := fill.waiting;
  candidate := FillCandidate();
  f2 := OldestInState(FETCH_F2);
  s2_valid := s2.valid;
  old_r1 := r1;
  for k: MissId do
    freed[k] := false;
  endfor;
  if fill_waiting | fill_cycle != 0 then
    fill_squashed := miss[fill.id].squashed;
    fill_snooped := s2_valid & miss[fill.id].line = s2.line;
  endif;

  -- ports seen by the neighbours this cycle
  leaving := fetch_count > 0 & fetch_queue[0].state = FETCH_RESPONSE;
  if leaving then
    ReceiveResponse();
  endif;

  if s3 then
    if pending_count = 0 then
      error "acknowledge with no snoop outstanding";
    endif;
    Acknowledge(pending[0]);
    PopPending();
  endif;

  if credit_out then
    if credits = SNOOP_CREDITS then
      error "credit returned beyond the snoop credit count";
    endif;
    credits := credits + 1;
  endif;

  -- the L2 takes every miss in the cycle it is offered
  if miss_out.valid then
    m := miss_out.id;
    if l2[m].busy then
      error "miss id reused while the L2 still serves it";
    endif;
    l2[m].busy := true;
    l2[m].line := miss[m].line;
    l2[m].critical := miss[m].critical;
    undefine miss[m].critical;
    if BUG_L2_STALE_DATA then
      l2[m].floor := 0;
    else
      l2[m].floor := memory[miss[m].line];
    endif;
    l2[m].beats := 0;
    undefine miss_out;
    miss_out.valid := false;
  endif;

  -- a join of the last cycle copies its half from the refill buffer, which an R1 beat has written by now
  for i: FetchIndex do
    if i < fetch_count & fetch_queue[i].state = FETCH_COPY then
      m := fetch_queue[i].miss;
      h := fetch_queue[i].half;
      if isundefined(buffer[m][h]) then
        error "copy from a released refill buffer";
      endif;
      FinishFetch(i, buffer[m][h]);
    endif;
  endfor;

  -- F1 takes the oldest request not yet looked up, and waits with it after a rewind
  pointer := OldestToLookUp();
  if BUG_WAKE_BEFORE_PARK then
    blocked_now := block.valid;
  else
    blocked_now := block.valid & (block.any ? AllMissBusy() : miss[block.id].busy);
  endif;
  f1 := FQ_DEPTH;
  if fill_cycle = 0 & pointer < FQ_DEPTH then
    if !blocked_now then
      f1 := pointer;
    elsif BUG_YOUNGER_PASSES_WAITING & pointer + 1 < fetch_count
          & fetch_queue[pointer + 1].state = FETCH_LOOKUP then
      f1 := pointer + 1;
    endif;
  endif;
  issue := f1 < FQ_DEPTH;

  -- S1 reads the mirror unless fill cycle 4 writes it
  s1_valid := snoop_count > 0 & (fill_cycle != 4 | BUG_SNOOP_READS_DURING_FILL_WRITE);
  if s1_valid then
    s1_line := snoop_queue[0];
    for w: Way do
      s1_hit[w] := !isundefined(mirror[w]) & mirror[w] = s1_line;
    endfor;
  endif;

  -- F2, then F1, whose lookup a rewind drops
  rewind := false;
  if f2 < FQ_DEPTH then
    LookupF2(f2, rewind, rewind_any, rewind_id);
  endif;
  if issue & !rewind then
    fetch_queue[f1].state := FETCH_F2;
  endif;

  -- squashed and disabled entries with both beats in are freed without a fill
  for k: MissId do
    if miss[k].busy & miss[k].have[0] & miss[k].have[1] & (miss[k].squashed | !miss[k].fill_ok)
       & !(fill_cycle != 0 & fill.id = k) then
      ClearMiss(k);
      freed[k] := true;
    endif;
  endfor;

  -- fill cycles 1 to 3
  if fill_cycle = 1 then
    victim_found := false;
    for w: Way do
      if !victim_found & !valid[w] then
        victim_found := true;
        fill.victim := w;
      endif;
    endfor;
    if !victim_found then
      fill.victim := lru;
    endif;
    if !BUG_NO_VICTIM_CLEAR then
      valid[fill.victim] := false;
      undefine tag[fill.victim];
      undefine mirror[fill.victim];
      undefine data[fill.victim];
    endif;
    if enable | !BUG_ENABLE_UNSAMPLED then
      data[fill.victim][0].line := miss[fill.id].line;
      data[fill.victim][0].version := buffer[fill.id][0];
    endif;
    fill.cycle := 2;
  elsif fill_cycle = 2 then
    if enable | !BUG_ENABLE_UNSAMPLED then
      data[fill.victim][1].line := miss[fill.id].line;
      data[fill.victim][1].version := buffer[fill.id][1];
    endif;
    fill.cycle := 3;
  elsif fill_cycle = 3 then
    fill.cycle := 4;
  endif;

  -- the fill starts once no taken request is due for its first lookup
  if fill_waiting then
    if fill_squashed then
      ClearFill();
    elsif !fill_snooped & !ready
          & (BUG_FILL_IGNORES_LOOKUP | !issue)
          & (!BUG_FILL_WAITS_PARKED | pointer = FQ_DEPTH) then
      fill.waiting := false;
      fill.cycle := 1;
    endif;
  elsif fill_cycle = 0 & candidate != MISS_COUNT then
    fill.id := candidate;
    if BUG_FILL_NO_WAIT then
      fill.cycle := 1;
    else
      fill.waiting := true;
    endif;
  endif;

  -- R1 stores its beat, samples the enable with the last one, and wakes the requests that waited before this cycle
  if old_r1.valid then
    m := old_r1.id;
    h := old_r1.half;
    if !miss[m].busy then
      error "refill beat for an idle miss entry";
    endif;
    if miss[m].have[h] then
      error "refill beat for a half already received";
    endif;
    miss[m].have[h] := true;
    buffer[m][h] := old_r1.version;
    if miss[m].have[1 - h] then
      miss[m].fill_ok := enable | BUG_ENABLE_UNSAMPLED;
    endif;
    for i: FetchIndex do
      if i < fetch_count & i != f2 & fetch_queue[i].state = FETCH_WAIT then
        if fetch_queue[i].miss = m & fetch_queue[i].half = h then
          FinishFetch(i, old_r1.version);
        endif;
      endif;
    endfor;
  endif;
  r1 := r0;
  ClearBeat(r0);
  if beat != MISS_COUNT then
    m := beat;
    r0.valid := true;
    r0.id := m;
    if l2[m].beats = 0 then
      r0.half := l2[m].critical;
    else
      r0.half := 1 - l2[m].critical;
    endif;
    if l2[m].beats = 0 then
      l2[m].floor := beat_version;
    endif;
    r0.version := l2[m].floor;
    l2[m].beats := l2[m].beats + 1;
    if l2[m].beats = 2 then
      undefine l2[m];
      l2[m].busy := false;
    endif;
  endif;

  -- S2 compares the snoop with the mirror and with every tracked address
  if fill_cycle = 4 then
    squashed_before := miss[fill.id].squashed;
  endif;
  if s2_valid then
    s2_cleared := false;
    for w: Way do
      if s2.hit[w] & !(BUG_SNOOP_CLEARS_FIRST_WAY & s2_cleared) then
        if valid[w] then
          Invalidate(w);
        endif;
        s2_cleared := true;
      endif;
    endfor;
    for i: FetchIndex do
      if i < fetch_count & fetch_queue[i].line = s2.line & !(i = 0 & leaving) then
        if fetch_queue[i].state = FETCH_LOOKUP | fetch_queue[i].state = FETCH_RETRY
           | fetch_queue[i].state = FETCH_F2 then
          -- not yet looked up, or in F1: it still takes its lookup
          fetch_queue[i].retry := true;
        else
          Squash(i);
        endif;
      endif;
    endfor;
    for k: MissId do
      if miss[k].busy & miss[k].line = s2.line then
        miss[k].squashed := true;
      endif;
    endfor;
  endif;

  -- fill cycle 4; its valid set wins over a clear of the old line in the same cycle
  if fill_cycle = 4 then
    m := fill.id;
    if enable | !BUG_ENABLE_UNSAMPLED then
      tag[fill.victim] := miss[m].line;
      mirror[fill.victim] := miss[m].line;
    endif;
    if BUG_ENABLE_UNSAMPLED then
      if enable & !miss[m].squashed then
        valid[fill.victim] := true;
      endif;
    elsif BUG_FILL_IGNORES_S2 then
      if !squashed_before then
        valid[fill.victim] := true;
      endif;
    elsif !miss[m].squashed then
      valid[fill.victim] := true;
    endif;
    lru := (fill.victim + 1) % WAY_COUNT;
    ClearMiss(m);
    ClearFill();
    freed[m] := true;
  endif;

  -- S1, S3 and the credit
  s3 := s2_valid;
  undefine s2;
  s2.valid := false;
  credit_out := false;
  if s1_valid then
    for j: 0..SNOOP_CREDITS - 1 do
      if j + 1 < snoop_count then
        snoop_queue[j] := snoop_queue[j + 1];
      endif;
    endfor;
    undefine snoop_queue[snoop_count - 1];
    snoop_count := snoop_count - 1;
    s2.valid := true;
    s2.line := s1_line;
    s2.hit := s1_hit;
    credit_out := true;
  endif;

  -- a store becomes visible when its snoop is sent
  if input_snoop.valid then
    stores_left := stores_left - 1;
    memory[input_snoop.line] := memory[input_snoop.line] + 1;
    credits := credits - 1;
    pending[pending_count].line := input_snoop.line;
    pending[pending_count].version := memory[input_snoop.line];
    pending_count := pending_count + 1;
    if snoop_count = SNOOP_CREDITS then
      error "snoop arrived with the queue full";
    endif;
    snoop_queue[snoop_count] := input_snoop.line;
    snoop_count := snoop_count + 1;
    if BUG_CREDIT_AT_ARRIVAL then
      credit_out := true;
    endif;
  endif;

  -- F1 waits from a rewind until its miss-status entry is seen free, which also covers an entry freed in the rewind cycle
  if rewind then
    block.valid := true;
    block.any := rewind_any;
    if rewind_any then
      undefine block.id;
    else
      block.id := rewind_id;
    endif;
  elsif BUG_WAKE_BEFORE_PARK then
    if block.valid & (block.any ? exists k: MissId do freed[k] endexists : freed[block.id]) then
      ClearBlock();
    endif;
  elsif !blocked_now then
    ClearBlock();
  endif;

  -- response register and acceptance
  if leaving then
    PopFetch();
  endif;
  if fetch_count > 0 & fetch_queue[0].state = FETCH_DONE then
    fetch_queue[0].state := FETCH_RESPONSE;
  endif;
  if input_fetch.valid & ready then
    fetch_queue[fetch_count].line := input_fetch.line;
    fetch_queue[fetch_count].half := input_fetch.half;
    fetch_queue[fetch_count].state := FETCH_LOOKUP;
    fetch_queue[fetch_count].retry := false;
    fetch_count := fetch_count + 1;
    expected[expected_count].line := input_fetch.line;
    expected[expected_count].half := input_fetch.half;
    expected_count := expected_count + 1;
  endif;

  -- miss channel
  sending := false;
  for k: MissId do
    if !sending & miss[k].busy & !miss[k].sent then
      sending := true;
      miss[k].sent := true;
      miss_out.valid := true;
      miss_out.id := k;
    endif;
  endfor;

  -- a free entry's buffer keeps its line only for a copy still due
  for k: MissId do
    if !miss[k].busy
       & !exists i: FetchIndex do i < fetch_count & fetch_queue[i].state = FETCH_COPY & fetch_queue[i].miss = k endexists then
      undefine buffer[k];
    endif;
  endfor;

  undefine input_fetch;
  undefine input_snoop;
end;

procedure ResetCore();
begin
  for w: Way do
    valid[w] := false;
  endfor;
  undefine fetch_queue;
  fetch_count := 0;
  for k: MissId do
    ClearMiss(k);
  endfor;
  undefine buffer;
  undefine miss_out;
  miss_out.valid := false;
  ClearBeat(r0);
  ClearBeat(r1);
  ClearFill();
  ClearBlock();
  undefine snoop_queue;
  snoop_count := 0;
  undefine s2;
  s2.valid := false;
  s3 := false;
  credit_out := false;
end;

procedure ResetCluster();
begin
  for k: MissId do
    undefine l2[k];
    l2[k].busy := false;
  endfor;
  credits := SNOOP_CREDITS;
  undefine pending;
  pending_count := 0;
  undefine expected;
  expected_count := 0;
end;

-- the L2 reads the line once, at its first beat
function BeatAllowed(beat: BeatChoice; v: Version): boolean;
begin
  if beat = MISS_COUNT then
    return v = 0;
  endif;
  if l2[beat].busy & l2[beat].beats = 1 then
    return v = 0;
  endif;
  return l2[beat].busy & l2[beat].floor <= v & v <= memory[l2[beat].line];
end;

function SnoopAllowed(l: Line): boolean;
begin
  return stores_left > 0 & credits > 0 & pending_count < PENDING_DEPTH & memory[l] < VERSION_MAX;
end;

startstate "reset"
begin
  undefine tag;
  undefine mirror;
  undefine data;
  lru := 0;
  enable := true;
  ResetCore();
  ResetCluster();
  for l: Line do
    memory[l] := 0;
    acknowledged[l] := 0;
  endfor;
  stores_left := STORE_COUNT;
  disable_left := DISABLE_COUNT;
  undefine input_fetch;
  undefine input_snoop;
end;

-- cycles, by the inputs that the neighbours drive

ruleset beat: BeatChoice; v: Version do
  rule "cycle"
    BeatAllowed(beat, v)
  ==>
  begin
    input_fetch.valid := false;
    input_snoop.valid := false;
    Clock(beat, v);
  end;

  ruleset fl: Line; fh: Half do
    rule "cycle with fetch"
      BeatAllowed(beat, v) & FetchReady()
    ==>
    begin
      input_fetch.valid := true;
      input_fetch.line := fl;
      input_fetch.half := fh;
      input_snoop.valid := false;
      Clock(beat, v);
    end;
  endruleset;

  ruleset sl: Line do
    rule "cycle with snoop"
      BeatAllowed(beat, v) & SnoopAllowed(sl)
    ==>
    begin
      input_fetch.valid := false;
      input_snoop.valid := true;
      input_snoop.line := sl;
      Clock(beat, v);
    end;
  endruleset;

  ruleset fl: Line; fh: Half; sl: Line do
    rule "cycle with fetch and snoop"
      BeatAllowed(beat, v) & FetchReady() & SnoopAllowed(sl)
    ==>
    begin
      input_fetch.valid := true;
      input_fetch.line := fl;
      input_fetch.half := fh;
      input_snoop.valid := true;
      input_snoop.line := sl;
      Clock(beat, v);
    end;
  endruleset;
endruleset;

-- the cache enable is a configuration register and changes at a clock edge
rule "cache disable"
  enable & disable_left > 0
==>
begin
  enable := false;
  disable_left := disable_left - 1;
end;

rule "cache enable"
  !enable
==>
begin
  enable := true;
end;

-- properties

invariant "snoop credits conserved"
  credits + snoop_count + (credit_out ? 1 : 0) = SNOOP_CREDITS;

invariant "valid way holds its own line, not stale after the acknowledge"
  forall w: Way do
    valid[w] ->
      forall h: Half do
        !isundefined(data[w][h].line)
        & data[w][h].line = tag[w]
        & data[w][h].version >= acknowledged[tag[w]]
      endforall
  endforall;

invariant "mirror equals tag"
  forall w: Way do
    isundefined(tag[w]) | (!isundefined(mirror[w]) & tag[w] = mirror[w])
  endforall;

invariant "fill victim stays invalid until fill cycle 4"
  fill.cycle >= 2 -> !valid[fill.victim];

invariant "no join to a squashed miss entry"
  forall i: FetchIndex do
    (i < fetch_count & fetch_queue[i].state = FETCH_WAIT)
      -> (miss[fetch_queue[i].miss].busy & !miss[fetch_queue[i].miss].squashed)
  endforall;

invariant "no waiter for a half already in the buffer"
  forall i: FetchIndex do
    (i < fetch_count & fetch_queue[i].state = FETCH_WAIT)
      -> !miss[fetch_queue[i].miss].have[fetch_queue[i].half]
  endforall;

invariant "a due copy finds its half in the refill buffer"
  forall i: FetchIndex do
    (i < fetch_count & fetch_queue[i].state = FETCH_COPY)
      -> !isundefined(buffer[fetch_queue[i].miss][fetch_queue[i].half])
  endforall;

invariant "no fill while a first lookup is due"
  fill.cycle != 0
    -> (OldestToLookUp() = FQ_DEPTH | fetch_queue[OldestToLookUp()].state = FETCH_RETRY);

invariant "lookups keep request order"
  forall i: FetchIndex do
    forall j: FetchIndex do
      (i < j & j < fetch_count
       & (fetch_queue[i].state = FETCH_LOOKUP | fetch_queue[i].state = FETCH_RETRY))
        -> fetch_queue[j].state = FETCH_LOOKUP
    endforall
  endforall;

invariant "front end and queue agree"
  expected_count = fetch_count;
