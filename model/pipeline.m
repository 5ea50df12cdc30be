-- Omolon-L1I fetch, snoop, refill and fill pipelines, one rule firing per clock cycle

const
  LINE_COUNT: 3;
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
  BUG_FILL_WAITS_PARKED: false;
  BUG_FILL_IGNORES_S2: false;
  BUG_SNOOP_READS_DURING_FILL_WRITE: false;
  BUG_ENABLE_UNSAMPLED: false;
  BUG_L2_STALE_DATA: false;
  BUG_CREDIT_AT_ARRIVAL: false;
  BUG_WAKE_BEFORE_PARK: false;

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
    FETCH_F2,
    FETCH_PARKED,
    FETCH_RETRY,
    FETCH_WAIT,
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
    data: array [Half] of Version;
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
  miss_out: record
    valid: boolean;
    id: MissId;
  end;
  r0: Beat;
  r1: Beat;
  fill: record
    cycle: FillCycle;
    id: MissId;
    victim: Way;
    enable: boolean;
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
  disable_left: 0..1;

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
    if miss[m].busy & miss[m].have[0] & miss[m].have[1] & !miss[m].squashed
       & !(fill.cycle != 0 & fill.id = m) then
      return m;
    endif;
  endfor;
  return MISS_COUNT;
end;

function FetchReady(): boolean;
begin
  return fetch_count < FQ_DEPTH & fill.cycle = 0 & FillCandidate() = MISS_COUNT;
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
  fill.cycle := 0;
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

-- F2: tag compare, miss-status compare, refill buffer and R1 bypass

procedure LookupF2(i: FetchIndex);
var
  l: Line;
  h: Half;
  done: boolean;
begin
  l := fetch_queue[i].line;
  h := fetch_queue[i].half;
  done := false;

  for w: Way do
    if !done & valid[w] & tag[w] = l then
      done := true;
      if isundefined(data[w][h].line) then
        error "hit on a way whose data was never written";
      endif;
      if data[w][h].line != l then
        error "hit returns another line's block";
      endif;
      FinishFetch(i, data[w][h].version);
      lru := (w + 1) % WAY_COUNT;
    endif;
  endfor;

  -- join
  for m: MissId do
    if !done & miss[m].busy & miss[m].line = l
       & (!miss[m].squashed | BUG_JOIN_SQUASHED_MISS) then
      done := true;
      if miss[m].have[h] & !BUG_NO_BUFFER_JOIN then
        FinishFetch(i, miss[m].data[h]);
      elsif r1.valid & r1.id = m & r1.half = h & !BUG_NO_R1_BYPASS then
        FinishFetch(i, r1.version);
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
      fetch_queue[i].state := FETCH_PARKED;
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
    fetch_queue[i].state := FETCH_PARKED;
  endif;
end;

-- one clock cycle

procedure Clock(beat: BeatChoice; beat_version: Version);
var
  ready: boolean;
  leaving: boolean;
  fill_cycle: FillCycle;
  fill_start: boolean;
  candidate: BeatChoice;
  f1: FetchCount;
  f2: FetchCount;
  freed: boolean;
  s1_valid: boolean;
  s1_line: Line;
  s1_hit: array [Way] of boolean;
  s2_valid: boolean;
  old_r1: Beat;
  squashed_before: boolean;
  victim_found: boolean;
  m: MissId;
  h: Half;
  sending: boolean;
  parked_before: array [FetchIndex] of boolean;
begin
  ready := FetchReady();
  fill_cycle := fill.cycle;
  candidate := FillCandidate();
  f2 := OldestInState(FETCH_F2);
  freed := false;
  old_r1 := r1;
  for i: FetchIndex do
    parked_before[i] := i < fetch_count & fetch_queue[i].state = FETCH_PARKED;
  endfor;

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
    if BUG_L2_STALE_DATA then
      l2[m].floor := 0;
    else
      l2[m].floor := memory[miss[m].line];
    endif;
    l2[m].beats := 0;
    undefine miss_out;
    miss_out.valid := false;
  endif;

  -- who owns the memory ports
  fill_start := fill_cycle = 0
              & candidate != MISS_COUNT
              & (BUG_FILL_NO_WAIT | OldestInState(FETCH_LOOKUP) = FQ_DEPTH)
              & (!BUG_FILL_WAITS_PARKED | OldestToLookUp() = FQ_DEPTH & OldestInState(FETCH_PARKED) = FQ_DEPTH);
  if fill_cycle = 0 & !fill_start then
    f1 := OldestToLookUp();
  else
    f1 := FQ_DEPTH;
  endif;

  -- S1 reads the mirror unless fill cycle 4 writes it
  s1_valid := snoop_count > 0 & (fill_cycle != 4 | BUG_SNOOP_READS_DURING_FILL_WRITE);
  if s1_valid then
    s1_line := snoop_queue[0];
    for w: Way do
      s1_hit[w] := !isundefined(mirror[w]) & mirror[w] = s1_line;
    endfor;
  endif;

  -- F2 and F1
  if f2 < FQ_DEPTH then
    LookupF2(f2);
  endif;
  if f1 < FQ_DEPTH then
    fetch_queue[f1].state := FETCH_F2;
  endif;

  -- squashed entries with both beats in are released without a fill
  for k: MissId do
    if miss[k].busy & miss[k].squashed & miss[k].have[0] & miss[k].have[1]
       & !(fill_cycle != 0 & fill.id = k) then
      ClearMiss(k);
      freed := true;
    endif;
  endfor;

  -- fill cycles 1 to 3
  if fill_start then
    m := candidate;
    if enable | BUG_ENABLE_UNSAMPLED then
      fill.id := m;
      fill.enable := enable;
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
      endif;
      if fill.enable then
        data[fill.victim][0].line := miss[m].line;
        data[fill.victim][0].version := miss[m].data[0];
      endif;
      fill.cycle := 2;
    else
      -- cache disabled: the waiters already took their blocks from the buffer
      ClearMiss(m);
      freed := true;
    endif;
  elsif fill_cycle = 2 then
    if (BUG_ENABLE_UNSAMPLED & enable) | (!BUG_ENABLE_UNSAMPLED & fill.enable) then
      data[fill.victim][1].line := miss[fill.id].line;
      data[fill.victim][1].version := miss[fill.id].data[1];
    endif;
    fill.cycle := 3;
  elsif fill_cycle = 3 then
    fill.cycle := 4;
  endif;

  -- R1 stores its beat and wakes the entries that waited before this cycle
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
    miss[m].data[h] := old_r1.version;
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
  s2_valid := s2.valid;
  if fill_cycle = 4 then
    squashed_before := miss[fill.id].squashed;
  endif;
  if s2_valid then
    for w: Way do
      if s2.hit[w] then
        valid[w] := false;
      endif;
    endfor;
    for i: FetchIndex do
      if i < fetch_count & fetch_queue[i].line = s2.line then
        if !(i = 0 & leaving) then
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
    if fill.enable | BUG_ENABLE_UNSAMPLED then
      tag[fill.victim] := miss[m].line;
      mirror[fill.victim] := miss[m].line;
    endif;
    if BUG_ENABLE_UNSAMPLED then
      if enable & !miss[m].squashed then
        valid[fill.victim] := true;
      endif;
    elsif BUG_FILL_IGNORES_S2 then
      if fill.enable & !squashed_before then
        valid[fill.victim] := true;
      endif;
    elsif fill.enable & !miss[m].squashed then
      valid[fill.victim] := true;
    endif;
    lru := (fill.victim + 1) % WAY_COUNT;
    ClearMiss(m);
    ClearFill();
    freed := true;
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

  -- a freed miss-status entry lets parked lookups try again, including one parked by F2 in this cycle
  if freed then
    for i: FetchIndex do
      if i < fetch_count & fetch_queue[i].state = FETCH_PARKED & (parked_before[i] | !BUG_WAKE_BEFORE_PARK) then
        fetch_queue[i].state := FETCH_RETRY;
      endif;
    endfor;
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
  undefine miss_out;
  miss_out.valid := false;
  ClearBeat(r0);
  ClearBeat(r1);
  ClearFill();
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
  disable_left := 1;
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

-- the cache enable is a configuration register and changes at a clock edge; one disable per trace
rule "cache disable"
  enable & disable_left > 0
==>
begin
  enable := false;
  disable_left := 0;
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

invariant "no line valid in two ways"
  forall w: Way do
    forall x: Way do
      (w != x & valid[w] & valid[x]) -> tag[w] != tag[x]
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

invariant "a fill never delays an accepted request"
  fill.cycle != 0 -> OldestInState(FETCH_LOOKUP) = FQ_DEPTH;

invariant "front end and queue agree"
  expected_count = fetch_count;
