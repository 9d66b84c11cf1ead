-- WCB merge pipeline model, one rule per core clock cycle

const
  NWAY: 2;
  NSEC: 3;
  NSTORES: 3;
  NREADS: 2;
  SBCAP: 2;
  FIFOCAP: 2;
  NGEN: 2;
  WAIT: 2;

type
  way_t: 0..NWAY-1;
  sec_t: 0..NSEC-1;
  half_t: 0..1;
  ver_t: 0..NSTORES;
  gen_t: 0..NGEN-1;
  lstate_t: enum { L_FREE, L_VALID, L_FILLING, L_STREAMING };
  bkind_t: enum { B_LINE, B_READ };
  accept_t: enum { A_NONE, A_READ, A_FILL };

  line_r: record
    state: lstate_t;
    dirty: array[sec_t] of boolean;
    present: array[sec_t] of boolean;
    gen: gen_t;
    newer: boolean;
    wait: 0..WAIT;
    next_sec: sec_t;
    next_half: half_t;
    issued: boolean;
    done: boolean;
  end;

  -- a store in the pipeline; line and alloc are set once it passes M1
  stage_r: record
    valid: boolean;
    sec: sec_t;
    id: ver_t;
    line: way_t;
    alloc: boolean;
    newer: boolean;
  end;

  store_r: record
    sec: sec_t;
    id: ver_t;
  end;

  fill_r: record
    valid: boolean;
    line: way_t;
    gen: gen_t;
    sec: sec_t;
    half: half_t;
    ver: ver_t;
  end;

  read_r: record
    dirty: boolean;
    line: way_t;
    sec: sec_t;
    expect: ver_t;
    fresh: boolean;
    half: half_t;
    first: ver_t;
  end;

  beat_r: record
    kind: bkind_t;
    sec: sec_t;
    half: half_t;
    ver: ver_t;
    expect: ver_t;
    line: way_t;
  end;

var
  -- store buffer and host
  sb: array[0..SBCAP-1] of store_r;
  sbn: 0..SBCAP;
  nextid: 1..NSTORES+1;
  reads: 0..NREADS;

  -- pipeline registers
  m0: boolean;
  m1: stage_r;
  m2: stage_r;
  m3: stage_r;
  m4: stage_r;

  -- line state and banks
  line: array[way_t] of line_r;
  bank: array[way_t] of array[sec_t] of array[half_t] of ver_t;
  full_dirty: array[way_t] of boolean;
  evicting: boolean;
  victim: way_t;
  gen: gen_t;
  fillreq: boolean;
  fillmask: array[sec_t] of boolean;

  -- fill receiver and the east side's owed beats
  fill_head: fill_r;
  spare: fill_r;
  fill_ready: boolean;
  ready_low: 0..4;
  blocked_before: boolean;
  owed: array[0..4*NSEC-1] of fill_r;
  owedn: 0..4*NSEC;

  -- reads: waiting for req_* acceptance, then fetching
  hold: array[way_t] of array[sec_t] of 0..NREADS;
  rq: read_r;
  rqv: boolean;
  fetch: read_r;
  fetchv: boolean;

  -- eviction output FIFO, head is the output register, and the kind read last
  fifo: array[0..FIFOCAP-1] of beat_r;
  fifon: 0..FIFOCAP;
  last_turn: bkind_t;
  passed_waiting: boolean;

  -- reference
  lastm1: array[way_t] of array[sec_t] of ver_t;
  ref: array[sec_t] of ver_t;
  flash: array[sec_t] of array[half_t] of ver_t;

function Current(var w: way_t): boolean;
begin
  for i: way_t do
    if line[i].state = L_VALID | line[i].state = L_FILLING then
      w := i;
      return true;
    end;
  end;
  return false;
end;

function StreamingWay(var w: way_t): boolean;
begin
  for i: way_t do
    if line[i].state = L_STREAMING then
      w := i;
      return true;
    end;
  end;
  return false;
end;

function Complete(l: line_r): boolean;
begin
  for s: sec_t do
    if !l.present[s] then
      return false;
    end;
  end;
  return true;
end;

function FullyDirty(l: line_r): boolean;
begin
  for s: sec_t do
    if !l.dirty[s] then
      return false;
    end;
  end;
  return true;
end;

-- the held beat belongs to the FILLING line
function HeadMatches(): boolean;
begin
  return fill_head.valid & line[fill_head.line].state = L_FILLING & line[fill_head.line].gen = fill_head.gen;
end;

-- beats of the line's FILL still owed: queued east, or in the fill receiver
function FillOwed(w: way_t): boolean;
begin
  return (fill_head.valid & fill_head.line = w & fill_head.gen = line[w].gen)
         | (spare.valid & spare.line = w & spare.gen = line[w].gen)
         | exists i: 0..4*NSEC-1 do i < owedn & owed[i].line = w & owed[i].gen = line[w].gen end;
end;

function Held(w: way_t): boolean;
begin
  for s: sec_t do
    if hold[w][s] > 0 then
      return true;
    end;
  end;
  return false;
end;

procedure ClearLine(var l: line_r);
begin
  l.state := L_FREE;
  undefine l.dirty;
  undefine l.present;
  undefine l.gen;
  undefine l.next_sec;
  undefine l.next_half;
  l.newer := false;
  l.wait := 0;
  l.issued := false;
  l.done := false;
end;

-- A waiting kind takes the next turn, so it never waits behind two bank
-- reads of the other kind.
procedure TakeTurn(k: bkind_t; other_waits: boolean);
begin
  assert !(other_waits & passed_waiting & last_turn = k) "bank read waited behind two beats of the other kind";
  passed_waiting := other_waits;
  last_turn := k;
end;

procedure ClearStage(var s: stage_r);
begin
  undefine s;
  s.valid := false;
end;

-- One core cycle. The parameters are the inputs of the cycle: a store entering
-- the store buffer, a read's lookup, the east side offering a fill beat,
-- evict_ready, a READ or the FILL accepted on req_*, a bad CRC verdict for a
-- waiting read, and an idle, age or flush eviction trigger. Either waiting
-- message may be accepted first, which covers every order of the request
-- arbiter's turns.
ruleset st: 0..NSEC; rd: 0..NSEC; fv: boolean; er: boolean; acc: accept_t;
        bad: boolean; trig: boolean do
rule "clock"
  (st > 0 -> (nextid <= NSTORES & sbn < SBCAP))
  & (rd > 0 -> (reads < NREADS & !rqv & !fetchv))
  & (fv -> (owedn > 0 & fill_ready))
  & (er -> fifon > 0)
  & (acc = A_READ -> (rqv & !rq.fresh))
  & (acc = A_FILL -> fillreq)
  & (bad -> (rqv & !rq.fresh & acc != A_READ))
  & (trig -> !evicting)
==>
var
  nline: array[way_t] of line_r;
  nbank: array[way_t] of array[sec_t] of array[half_t] of ver_t;
  busy: array[sec_t] of boolean;
  w: way_t;
  v: way_t;
  hit: boolean;
  s: sec_t;
  nfifo: array[0..FIFOCAP-1] of beat_r;
  nfifon: 0..FIFOCAP;
  stream_valid: boolean;
  front_read: boolean;
  front_line: boolean;
  b: beat_r;
  f: fill_r;
  pass: boolean;
  arriving: boolean;
  aline: way_t;
  mline: way_t;
  alloc: boolean;
  newer: boolean;
  last_accepted: boolean;
  head_free: boolean;
  blocked: boolean;
begin
  -- check the spare entry against fill_ready and the held beat
  assert !(spare.valid & (fill_ready | !fill_head.valid)) "spare entry full with fill_ready high or no held beat";

  nline := line;
  nbank := bank;
  for i: sec_t do
    busy[i] := false;
  end;

  -- A hold arriving in this cycle keeps its line from being freed or
  -- allocated, because its lookup saw the line in the previous cycle.
  arriving := rqv & rq.fresh & rq.dirty;
  if arriving then
    aline := rq.line;
  end;

  -- M1: compare, choose hit or free way, check holds. A store yields to a
  -- held fill beat that has found its bank taken by store writes in this
  -- cycle and the last.
  blocked := HeadMatches() & ((m3.valid & m3.sec = fill_head.sec) | (m4.valid & m4.sec = fill_head.sec));
  pass := false;
  if m1.valid & !(blocked & blocked_before & m1.sec = fill_head.sec) then
    hit := Current(w);
    alloc := false;
    newer := false;
    if !hit then
      for i: way_t do
        if line[i].state = L_FREE & !Held(i) & !(arriving & aline = i) & !hit then
          w := i;
          hit := true;
          alloc := true;
          newer := StreamingWay(v);
        end;
      end;
    end;
    if hit & hold[w][m1.sec] = 0 then
      pass := true;
      mline := w;
      lastm1[w][m1.sec] := m1.id;
    end;
  end;

  -- Store writes at M3 and M4, from the register that M2 and M3 load, always
  -- win their bank.
  assert !(m3.valid & m4.valid) "M3 and M4 in one cycle";
  if m3.valid then
    nbank[m3.line][m3.sec][0] := m3.id;
    busy[m3.sec] := true;
  end;
  if m4.valid then
    nbank[m4.line][m4.sec][1] := m4.id;
    busy[m4.sec] := true;
  end;

  -- Write the held beat on a free bank, dirty checked in the cycle of the
  -- write. A beat of no FILLING line is dropped at once.
  head_free := !fill_head.valid;
  if HeadMatches() then
    f := fill_head;
    if !busy[f.sec] then
      busy[f.sec] := true;
      if !line[f.line].dirty[f.sec] then
        nbank[f.line][f.sec][f.half] := f.ver;
      end;
      if f.half = 1 then
        nline[f.line].present[f.sec] := true;
      end;
      head_free := true;
    end;
  elsif fill_head.valid then
    head_free := true;
  end;

  -- Evict output: the head beat leaves when evict_ready is high.
  nfifo := fifo;
  nfifon := fifon;
  last_accepted := false;
  if er then
    b := fifo[0];
    if b.kind = B_LINE then
      assert b.ver >= flash[b.sec][b.half] "flash written with older data";
      flash[b.sec][b.half] := b.ver;
      if b.sec = NSEC-1 & b.half = 1 then
        last_accepted := true;
      end;
    else
      assert b.ver = b.expect "read data differs from the stores before its lookup";
    end;
    for i := 0 to FIFOCAP-2 do
      nfifo[i] := nfifo[i+1];
    end;
    undefine nfifo[FIFOCAP-1];
    nfifon := nfifon - 1;
  end;

  -- Choose the kind in front, the first with a beat waiting after the kind
  -- read last. Without FLUSH and WRITE beats the two kinds alternate.
  stream_valid := false;
  if StreamingWay(w) then
    stream_valid := line[w].wait = 0 & !line[w].issued;
  end;
  front_read := fetchv & (last_turn = B_LINE | !stream_valid);
  front_line := stream_valid & !front_read;

  -- Read one bank for evict_*. Only the kind in front may read, and it keeps
  -- its place while its bank is busy.
  if fifon < FIFOCAP & front_read then
    if !busy[fetch.sec] then
      TakeTurn(B_READ, stream_valid);
      busy[fetch.sec] := true;
      nfifo[nfifon].kind := B_READ;
      nfifo[nfifon].sec := fetch.sec;
      nfifo[nfifon].half := fetch.half;
      nfifo[nfifon].ver := bank[fetch.line][fetch.sec][fetch.half];
      nfifo[nfifon].expect := fetch.expect;
      nfifo[nfifon].line := fetch.line;
      nfifon := nfifon + 1;
      if fetch.half = 0 then
        fetch.first := bank[fetch.line][fetch.sec][0];
        fetch.half := 1;
      else
        assert fetch.first = bank[fetch.line][fetch.sec][1] "read returned halves of two stores";
        hold[fetch.line][fetch.sec] := hold[fetch.line][fetch.sec] - 1;
        undefine fetch;
        fetchv := false;
      end;
    end;
  elsif fifon < FIFOCAP & front_line then
    s := line[w].next_sec;
    if !busy[s] then
      TakeTurn(B_LINE, fetchv);
      busy[s] := true;
      nfifo[nfifon].kind := B_LINE;
      nfifo[nfifon].sec := s;
      nfifo[nfifon].half := line[w].next_half;
      nfifo[nfifon].ver := bank[w][s][line[w].next_half];
      undefine nfifo[nfifon].expect;
      nfifo[nfifon].line := w;
      nfifon := nfifon + 1;
      if line[w].next_half = 1 then
        if s = NSEC-1 then
          nline[w].issued := true;
        else
          nline[w].next_sec := s + 1;
        end;
      end;
      nline[w].next_half := 1 - line[w].next_half;
    end;
  end;
  fifo := nfifo;
  fifon := nfifon;

  -- Read lookup: the newer copy if dirty there, else the streaming copy. The
  -- hold arrives in the next cycle, when it reaches the hold table.
  if rd > 0 then
    s := rd - 1;
    reads := reads + 1;
    rq.dirty := false;
    rq.sec := s;
    rq.fresh := true;
    rq.half := 0;
    undefine rq.first;
    undefine rq.line;
    undefine rq.expect;
    if Current(w) then
      if line[w].dirty[s] then
        rq.dirty := true;
        rq.line := w;
      end;
    end;
    if !rq.dirty & StreamingWay(w) then
      if line[w].dirty[s] then
        rq.dirty := true;
        rq.line := w;
      end;
    end;
    if rq.dirty then
      rq.expect := lastm1[rq.line][s];
    end;
    rqv := true;
  elsif rqv & rq.fresh then
    if rq.dirty then
      -- A store that passes M1 now still counts, unless it allocated the
      -- held line again after its free.
      if !(pass & alloc & mline = rq.line) then
        rq.expect := lastm1[rq.line][rq.sec];
      end;
      hold[rq.line][rq.sec] := hold[rq.line][rq.sec] + 1;
    end;
    rq.fresh := false;
  end;

  -- Stream wait, and the line's end once its last beat is accepted and no
  -- read holds it
  if StreamingWay(w) then
    if line[w].wait > 0 then
      nline[w].wait := line[w].wait - 1;
    end;
    if last_accepted then
      nline[w].done := true;
    end;
    if line[w].done & !Held(w) & !(arriving & aline = w) then
      for i: way_t do
        if i != w then
          nline[i].newer := false;
        end;
      end;
      ClearLine(nline[w]);
      evicting := false;
      undefine victim;
    end;
  end;

  -- M2: apply the state update of the store that passed M1 last cycle.
  if m2.valid then
    if m2.alloc then
      nline[m2.line].state := L_VALID;
      nline[m2.line].newer := m2.newer;
      for i: sec_t do
        nline[m2.line].dirty[i] := false;
        nline[m2.line].present[i] := false;
      end;
    end;
    nline[m2.line].dirty[m2.sec] := true;
    nline[m2.line].present[m2.sec] := true;
  end;

  -- req_*: a READ accepted, or dropped by a bad verdict, or the FILL accepted
  if acc = A_READ then
    if rq.dirty then
      fetch := rq;
      fetchv := true;
    end;
    undefine rq;
    rqv := false;
  elsif acc = A_FILL then
    assert exists i: sec_t do fillmask[i] end "FILL with an empty missing mask";
    assert !FillOwed(victim) "FILL sent while beats of an earlier FILL with its line and generation are owed";
    fillreq := false;
    for i: sec_t do
      if fillmask[i] then
        for h: half_t do
          assert owedn < 4*NSEC "fill channel overflow";
          owed[owedn].valid := true;
          owed[owedn].line := victim;
          owed[owedn].gen := line[victim].gen;
          owed[owedn].sec := i;
          owed[owedn].half := h;
          owed[owedn].ver := flash[i][h];
          owedn := owedn + 1;
        end;
      end;
    end;
    undefine fillmask;
  end;
  if bad then
    if rq.dirty then
      hold[rq.line][rq.sec] := hold[rq.line][rq.sec] - 1;
    end;
    undefine rq;
    rqv := false;
  end;

  -- fill_*: the east side offers its next beat while fill_ready is high.
  if fv then
    f := owed[0];
    for i := 0 to 4*NSEC-2 do
      owed[i] := owed[i+1];
    end;
    undefine owed[4*NSEC-1];
    owedn := owedn - 1;
  end;

  -- Load the held beat from the spare entry first, else from the port. A beat
  -- that arrives while the held one waits goes to the spare entry.
  if head_free then
    if spare.valid then
      fill_head := spare;
      undefine spare;
      spare.valid := false;
    elsif fv then
      fill_head := f;
    else
      undefine fill_head;
      fill_head.valid := false;
    end;
  elsif fv then
    spare := f;
  end;
  fill_ready := !spare.valid;
  blocked_before := blocked;

  -- count the cycles of back-pressure on fill_*
  if fill_ready then
    ready_low := 0;
  else
    assert ready_low < 4 "fill_ready low for more than four cycles";
    ready_low := ready_low + 1;
  end;

  -- Eviction engine
  -- A FILLING line streams once every sector is present and its FILL has left
  -- and been answered in full.
  if evicting then
    if line[victim].state = L_FILLING & !fillreq & Complete(line[victim]) & !FillOwed(victim) then
      nline[victim].state := L_STREAMING;
      nline[victim].wait := WAIT;
      nline[victim].next_sec := 0;
      nline[victim].next_half := 0;
      nline[victim].issued := false;
    end;
  elsif trig & Current(w) then
    if line[w].state = L_VALID then
      evicting := true;
      victim := w;
      if full_dirty[w] then
        assert FullyDirty(line[w]) "line started without FILLING lacks a sector";
        nline[w].state := L_STREAMING;
        nline[w].wait := WAIT;
        nline[w].next_sec := 0;
        nline[w].next_half := 0;
        nline[w].issued := false;
      else
        nline[w].state := L_FILLING;
        gen := (gen + 1) % NGEN;
        nline[w].gen := gen;

        -- The request arbiter takes the FILL in the next cycle, with the
        -- missing mask of that cycle. A line that a store completed in the
        -- cycle before, which the flag missed, or completes in M2 now sends
        -- no FILL and streams.
        if !Complete(nline[w]) then
          fillreq := true;
          for i: sec_t do
            fillmask[i] := !nline[w].present[i];
          end;
        end;
      end;
    end;
  end;

  -- M0 and the store buffer
  if st > 0 then
    sb[sbn].sec := st - 1;
    sb[sbn].id := nextid;
    ref[st - 1] := nextid;
    nextid := nextid + 1;
    sbn := sbn + 1;
  end;

  m4 := m3;
  m3 := m2;
  if pass then
    m2 := m1;
    m2.line := mline;
    m2.alloc := alloc;
    m2.newer := newer;
    ClearStage(m1);
    for i := 0 to SBCAP-2 do
      sb[i] := sb[i+1];
    end;
    undefine sb[SBCAP-1];
    sbn := sbn - 1;
  else
    ClearStage(m2);
  end;
  if m0 then
    m1.valid := true;
    m1.sec := sb[0].sec;
    m1.id := sb[0].id;
    m0 := false;
  elsif !m1.valid & sbn > 0 then
    m0 := true;
  end;

  -- Register the fully dirty flags of the lines that can start.
  for i: way_t do
    full_dirty[i] := line[i].state = L_VALID & FullyDirty(line[i]);
  end;

  line := nline;
  bank := nbank;
end;
end;

-- End of a run

function Quiet(): boolean;
begin
  for i: way_t do
    if line[i].state != L_FREE then
      return false;
    end;
  end;
  return nextid > NSTORES & sbn = 0 & !m0 & !m1.valid & !m2.valid & !m3.valid & !m4.valid
    & !evicting & owedn = 0 & !fill_head.valid & !spare.valid & fifon = 0 & !rqv & !fetchv
    & !fillreq;
end;

procedure Start();
begin
  undefine sb;
  sbn := 0;
  nextid := 1;
  reads := 0;
  m0 := false;
  ClearStage(m1);
  ClearStage(m2);
  ClearStage(m3);
  ClearStage(m4);
  for i: way_t do
    ClearLine(line[i]);
    full_dirty[i] := false;
    for s: sec_t do
      hold[i][s] := 0;
      lastm1[i][s] := 0;
      for h: half_t do
        bank[i][s][h] := 0;
      end;
    end;
  end;
  evicting := false;
  undefine victim;
  gen := 0;
  fillreq := false;
  undefine fillmask;
  undefine fill_head;
  fill_head.valid := false;
  undefine spare;
  spare.valid := false;
  fill_ready := false;
  ready_low := 0;
  blocked_before := false;
  undefine owed;
  owedn := 0;
  undefine rq;
  rqv := false;
  undefine fetch;
  fetchv := false;
  undefine fifo;
  fifon := 0;
  last_turn := B_LINE;
  passed_waiting := false;
  for s: sec_t do
    ref[s] := 0;
    for h: half_t do
      flash[s][h] := 0;
    end;
  end;
end;

-- A drained run must leave flash equal to the reference. It then returns to
-- the start state, so that only a stuck run is reported as a deadlock.
rule "run complete"
  Quiet()
==>
begin
  for s: sec_t do
    for h: half_t do
      assert flash[s][h] = ref[s] "final flash contents differ from the reference";
    end;
  end;
  Start();
end;

startstate "reset"
begin
  Start();
end;

invariant "one eviction at a time"
  forall a: way_t do
    (line[a].state = L_FILLING | line[a].state = L_STREAMING) -> (evicting & victim = a)
  end;
