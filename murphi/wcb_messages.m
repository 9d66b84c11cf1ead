-- WCB message model

const
  NWAY: 2;
  NPAGE: 2;
  NSEC: 2;
  NOPS: 4;
  SBCAP: 2;
  RQCAP: 2;
  NGEN: 4;
  QCAP: 4;
  OUTCAP: 3;
  RESETS: 1;

type
  way_t: 0..NWAY-1;
  page_t: scalarset(NPAGE);
  sec_t: 0..NSEC-1;
  ver_t: 0..NOPS;
  opid_t: 1..NOPS;
  gen_t: 0..NGEN-1;
  sbidx_t: 0..SBCAP;
  qidx_t: 0..QCAP;
  rqidx_t: 0..RQCAP;
  outidx_t: 0..OUTCAP;

  lstate_t: enum { L_FREE, L_VALID, L_FILLING, L_STREAMING };
  okind_t: enum { O_STORE, O_PARTIAL, O_READ };
  rkind_t: enum { R_NONE, R_FILL, R_READ, R_WRITE, R_RESET };
  ekind_t: enum { E_LINE, E_READ, E_WRITE, E_FLUSH };
  eside_t: enum { X_SEND_RESET, X_WAIT_DONE, X_OPEN };

  line_r: record
    state: lstate_t;
    page: page_t;
    dirty: array[sec_t] of boolean;
    present: array[sec_t] of boolean;
    data: array[sec_t] of ver_t;
    gen: gen_t;
    newer: boolean;
    next: sec_t;
    done: boolean;
  end;

  write_r: record
    kind: okind_t;
    page: page_t;
    sec: sec_t;
    id: opid_t;
  end;

  read_r: record
    id: opid_t;
    page: page_t;
    sec: sec_t;
    dirty: boolean;
    line: way_t;
    minv: ver_t;
    maxv: ver_t;
  end;

  req_r: record
    kind: rkind_t;
    page: page_t;
    sec: sec_t;
    line: way_t;
    gen: gen_t;
    missing: array[sec_t] of boolean;
    rd: read_r;
    id: opid_t;
  end;

  beat_r: record
    kind: ekind_t;
    page: page_t;
    sec: sec_t;
    ver: ver_t;
    id: opid_t;
  end;

  fill_r: record
    done: boolean;
    line: way_t;
    gen: gen_t;
    sec: sec_t;
    ver: ver_t;
  end;

var
  -- link and host
  nextop: 1..NOPS+1;
  credits: sbidx_t;
  rcredits: rqidx_t;
  pending: boolean;
  pend: read_r;
  resets: 0..RESETS;

  -- reference
  refmem: array[page_t] of array[sec_t] of ver_t;
  completed: array[page_t] of array[sec_t] of ver_t;

  -- store buffer
  sb: array[0..SBCAP-1] of write_r;
  sbn: sbidx_t;
  flushing: boolean;

  -- line state
  line: array[way_t] of line_r;
  lru: way_t;
  evicting: boolean;
  victim: way_t;
  gen: gen_t;
  fillreq: boolean;

  -- read holds and fetches
  hold: array[way_t] of array[sec_t] of 0..NOPS;
  fetchq: array[0..RQCAP-1] of read_r;
  fetchn: rqidx_t;

  -- request sources and output register
  readq: array[0..RQCAP-1] of read_r;
  readn: rqidx_t;
  wthq: array[0..QCAP-1] of write_r;
  wthn: qidx_t;
  req: req_r;

  -- evict_* output register and its queue, head first
  outq: array[0..OUTCAP-1] of beat_r;
  outn: outidx_t;

  -- east side
  eside: eside_t;
  flash: array[page_t] of array[sec_t] of ver_t;
  owed: array[opid_t] of boolean;
  owedr: array[opid_t] of read_r;
  fillq: array[0..QCAP-1] of fill_r;
  filln: qidx_t;
  east_reset: boolean;

-- Queue helpers

procedure PopSb();
begin
  for i := 0 to SBCAP-2 do
    sb[i] := sb[i+1];
  end;
  undefine sb[SBCAP-1];
  sbn := sbn - 1;
end;

procedure PopReadq();
begin
  for i := 0 to RQCAP-2 do
    readq[i] := readq[i+1];
  end;
  undefine readq[RQCAP-1];
  readn := readn - 1;
end;

procedure PopFetchq();
begin
  for i := 0 to RQCAP-2 do
    fetchq[i] := fetchq[i+1];
  end;
  undefine fetchq[RQCAP-1];
  fetchn := fetchn - 1;
end;

procedure PopWthq();
begin
  for i := 0 to QCAP-2 do
    wthq[i] := wthq[i+1];
  end;
  undefine wthq[QCAP-1];
  wthn := wthn - 1;
end;

procedure PopOutq();
begin
  for i := 0 to OUTCAP-2 do
    outq[i] := outq[i+1];
  end;
  undefine outq[OUTCAP-1];
  outn := outn - 1;
end;

procedure PopFillq();
begin
  for i := 0 to QCAP-2 do
    fillq[i] := fillq[i+1];
  end;
  undefine fillq[QCAP-1];
  filln := filln - 1;
end;

-- Only READ data keeps its operation, which the east side matches to its READ.
procedure PushBeat(k: ekind_t; p: page_t; s: sec_t; v: ver_t);
begin
  assert outn < OUTCAP "evict_* queue overflow";
  outq[outn].kind := k;
  outq[outn].page := p;
  outq[outn].sec := s;
  outq[outn].ver := v;
  undefine outq[outn].id;
  outn := outn + 1;
end;

procedure ClearLine(w: way_t);
begin
  line[w].state := L_FREE;
  undefine line[w].page;
  undefine line[w].dirty;
  undefine line[w].present;
  undefine line[w].data;
  undefine line[w].gen;
  undefine line[w].next;
  line[w].newer := false;
  line[w].done := false;
end;

-- Lookups

function Holds(w: way_t; p: page_t): boolean;
begin
  return line[w].state != L_FREE & line[w].page = p;
end;

function Current(p: page_t; var w: way_t): boolean;
begin
  for i: way_t do
    if Holds(i, p) & line[i].state != L_STREAMING then
      w := i;
      return true;
    end;
  end;
  return false;
end;

function Streaming(p: page_t; var w: way_t): boolean;
begin
  for i: way_t do
    if Holds(i, p) & line[i].state = L_STREAMING then
      w := i;
      return true;
    end;
  end;
  return false;
end;

function FreeWay(var w: way_t): boolean;
begin
  for i: way_t do
    if line[i].state = L_FREE then
      w := i;
      return true;
    end;
  end;
  return false;
end;

function Missing(w: way_t): boolean;
begin
  for s: sec_t do
    if !line[w].present[s] then
      return true;
    end;
  end;
  return false;
end;

-- beats of the line's FILL still owed: the FILL in req_*, or its beats queued
function FillOwed(w: way_t): boolean;
begin
  return (req.kind = R_FILL & req.line = w)
         | exists i: 0..QCAP-1 do
             i < filln & !fillq[i].done & fillq[i].line = w & fillq[i].gen = line[w].gen
           end;
end;

function HeldLine(w: way_t): boolean;
begin
  for s: sec_t do
    if hold[w][s] > 0 then
      return true;
    end;
  end;
  return false;
end;

-- A beat of this kind and page still waits at evict_*.
function Waits(k: ekind_t; p: page_t): boolean;
begin
  return exists i: 0..OUTCAP-1 do
           i < outn & outq[i].kind = k & outq[i].page = p
         end;
end;

function FwWaits(p: page_t): boolean;
begin
  return Waits(E_FLUSH, p) | Waits(E_WRITE, p);
end;

-- No eviction starts while a partial write waits for its FLUSH, because the
-- FILL's missing mask would not include the sector that the write clears.
-- The fully dirty flag is a cycle old, so a line whose last store has just
-- completed it can still start FILLING (late). It then sends no FILL.
procedure StartEviction(w: way_t; late: boolean);
begin
  assert !flushing "eviction during a partial write's FLUSH";
  evicting := true;
  victim := w;
  if Missing(w) | late then
    line[w].state := L_FILLING;
    gen := (gen + 1) % NGEN;
    line[w].gen := gen;
    fillreq := true;
  else
    line[w].state := L_STREAMING;
    line[w].next := 0;
  end;
end;

-- Host and link

ruleset p: page_t; s: sec_t; k: okind_t do
  rule "link write slot"
    nextop <= NOPS & !pending & k != O_READ & credits > 0
  ==>
  begin
    assert sbn < SBCAP "store buffer overflow";
    sb[sbn].kind := k;
    sb[sbn].page := p;
    sb[sbn].sec := s;
    sb[sbn].id := nextop;
    sbn := sbn + 1;
    credits := credits - 1;
    refmem[p][s] := nextop;
    nextop := nextop + 1;
  end;

  -- The read looks up the WCB at decode, before its flit's CRC verdict.
  rule "link read slot"
    nextop <= NOPS & !pending & k = O_READ & rcredits > 0
  ==>
  var w: way_t;
  begin
    pend.id := nextop;
    pend.page := p;
    pend.sec := s;
    pend.minv := completed[p][s];
    pend.maxv := refmem[p][s];
    pend.dirty := false;
    undefine pend.line;
    if Current(p, w) then
      if line[w].dirty[s] then
        pend.dirty := true;
        pend.line := w;
      end;
    end;
    if !pend.dirty & Streaming(p, w) then
      if line[w].dirty[s] then
        pend.dirty := true;
        pend.line := w;
      end;
    end;
    if pend.dirty then
      hold[pend.line][s] := hold[pend.line][s] + 1;
    end;
    pending := true;
  end;
end;

rule "verdict good"
  pending
==>
begin
  assert readn < RQCAP "request queue overflow";
  readq[readn] := pend;
  readn := readn + 1;
  rcredits := rcredits - 1;
  nextop := nextop + 1;
  pending := false;
  undefine pend;
end;

-- A bad verdict drops the read and its hold, and the replay decodes it again.
rule "verdict bad"
  pending
==>
begin
  if pend.dirty then
    hold[pend.line][pend.sec] := hold[pend.line][pend.sec] - 1;
  end;
  pending := false;
  undefine pend;
end;

-- Merge pipeline, one write at a time

rule "merge store"
  sbn > 0 & sb[0].kind = O_STORE
==>
var p: page_t; s: sec_t; w: way_t; hit: boolean; v: way_t;
begin
  p := sb[0].page;
  s := sb[0].sec;
  hit := Current(p, w);
  if !hit then
    if FreeWay(w) then
      line[w].state := L_VALID;
      line[w].page := p;
      line[w].newer := Streaming(p, v);
      for i: sec_t do
        line[w].dirty[i] := false;
        line[w].present[i] := false;
        line[w].data[i] := 0;
      end;
      hit := true;
    elsif !evicting & !flushing then
      -- Choose the least recently used way that is neither filling nor streaming.
      if line[lru].state = L_VALID then
        StartEviction(lru, false);
      elsif line[1 - lru].state = L_VALID then
        StartEviction(1 - lru, false);
      end;
    end;
  end;
  if hit & hold[w][s] = 0 then
    line[w].dirty[s] := true;
    line[w].present[s] := true;
    line[w].data[s] := sb[0].id;
    lru := 1 - w;
    completed[p][s] := sb[0].id;
    credits := credits + 1;
    PopSb();
  end;
end;

-- A dirty sector stays dirty until its FLUSH beats are accepted, and the write
-- waits at M1 until then, so that a READ on req_* cannot pass the FLUSH.
-- The write also stays at M1 until its FLUSH or WRITE beat has been read
-- into evict_*, so the merge and that bank read are one step here.
rule "merge partial"
  sbn > 0 & sb[0].kind = O_PARTIAL & eside = X_OPEN & outn < OUTCAP & wthn < QCAP
==>
var p: page_t; s: sec_t; w: way_t; v: way_t; busy: boolean;
begin
  p := sb[0].page;
  s := sb[0].sec;
  busy := Streaming(p, v) | flushing;
  if Current(p, w) then
    if line[w].state = L_FILLING then
      busy := true;
    end;
  end;
  -- A read hold stops partial writes too, or a later fill could change the
  -- held sector's bank data before its fetch.
  if Current(p, w) then
    if hold[w][s] > 0 then
      busy := true;
    end;
  end;
  if !busy then
    if Current(p, w) then
      if line[w].dirty[s] then
        PushBeat(E_FLUSH, p, s, line[w].data[s]);
        flushing := true;
        busy := true;
      elsif line[w].present[s] then
        line[w].present[s] := false;
      end;
    end;
  end;
  if !busy then
    PushBeat(E_WRITE, p, s, sb[0].id);
    wthq[wthn] := sb[0];
    wthn := wthn + 1;
    PopSb();
  end;
end;

rule "flush accepted"
  flushing & !FwWaits(sb[0].page)
==>
var w: way_t;
begin
  if Current(sb[0].page, w) then
    line[w].dirty[sb[0].sec] := false;
    line[w].present[sb[0].sec] := false;
  end;
  flushing := false;
end;

-- Eviction engine

-- Only these triggers can start a line late, and the model lets them do so on
-- any complete line. A start on a store miss comes at least three cycles
-- after the previous store passed M1, when the flag has caught up.
ruleset w: way_t; late: boolean do
  rule "eviction by idle, age or flush"
    !evicting & !flushing & line[w].state = L_VALID & (late -> !Missing(w))
  ==>
  begin
    StartEviction(w, late);
  end;
end;

ruleset w: way_t do

  rule "line stream bank read"
    eside = X_OPEN & line[w].state = L_STREAMING & !line[w].done & outn < OUTCAP
  ==>
  begin
    PushBeat(E_LINE, line[w].page, line[w].next, line[w].data[line[w].next]);
    if line[w].next = NSEC-1 then
      line[w].done := true;
      undefine line[w].next;
    else
      line[w].next := line[w].next + 1;
    end;
  end;

  -- The line is free after its last beat is accepted and no read holds it.
  rule "streamed line freed"
    line[w].state = L_STREAMING & line[w].done & !HeldLine(w)
    & !Waits(E_LINE, line[w].page)
  ==>
  begin
    for i: way_t do
      if i != w & Holds(i, line[w].page) then
        line[i].newer := false;
      end;
    end;
    ClearLine(w);
    evicting := false;
    undefine victim;
  end;
end;

-- Request arbiter

function FillReady(): boolean;
begin
  if !fillreq | !Missing(victim) then
    return false;
  end;
  return !FwWaits(line[victim].page);
end;

-- Any waiting class may be loaded next. The arbiter's turns only bound the
-- waits, which the model does not measure, and every order that they allow
-- is one of these.
rule "req load FILL"
  req.kind = R_NONE & eside = X_OPEN & FillReady()
==>
begin
  assert !FillOwed(victim) "FILL sent while beats of an earlier FILL with its line and generation are owed";
  req.kind := R_FILL;
  req.line := victim;
  req.gen := line[victim].gen;
  req.page := line[victim].page;
  for s: sec_t do
    req.missing[s] := !line[victim].present[s];
  end;
  fillreq := false;
end;

rule "req load READ"
  req.kind = R_NONE & eside = X_OPEN & readn > 0
==>
begin
  req.kind := R_READ;
  req.rd := readq[0];
  PopReadq();
end;

rule "req load WRITE"
  req.kind = R_NONE & eside = X_OPEN & wthn > 0
==>
begin
  req.kind := R_WRITE;
  req.page := wthq[0].page;
  req.sec := wthq[0].sec;
  req.id := wthq[0].id;
  PopWthq();
end;

rule "req load reset"
  req.kind = R_NONE & eside = X_SEND_RESET
==>
begin
  req.kind := R_RESET;
end;

-- Eviction bank reads

-- READ fetches, partial writes at M1 and the line stream each read the banks
-- into evict_*. Any of the three kinds may take the next read, which covers
-- every order of the bank arbiter's turns, and the beats leave in the order
-- read.

-- Read fetch reads the held sector once its READ was accepted east. The read's
-- request credit returns only now, so that the credits bound the holds.
rule "read fetch"
  fetchn > 0 & eside = X_OPEN & outn < OUTCAP
==>
var r: read_r;
begin
  r := fetchq[0];
  PushBeat(E_READ, r.page, r.sec, line[r.line].data[r.sec]);
  outq[outn - 1].id := r.id;
  assert hold[r.line][r.sec] > 0 "fetch without its hold";
  hold[r.line][r.sec] := hold[r.line][r.sec] - 1;
  rcredits := rcredits + 1;
  PopFetchq();
end;

-- Fill receiver

rule "fill beat"
  filln > 0
==>
var f: fill_r; w: way_t;
begin
  f := fillq[0];
  PopFillq();
  if f.done then
    -- A RESET_DONE owed for a RESET sent before the last core reset is dropped
    -- unless the new RESET was accepted, when the east side has already
    -- dropped everything older.
    if eside = X_WAIT_DONE then
      eside := X_OPEN;
    end;
  elsif eside = X_OPEN then
    w := f.line;
    if line[w].state = L_FILLING & line[w].gen = f.gen then
      assert !line[w].present[f.sec] | line[w].dirty[f.sec] "fill beat for a sector not missing";
      if !line[w].dirty[f.sec] then
        line[w].data[f.sec] := f.ver;
        line[w].present[f.sec] := true;
      end;
      if !Missing(w) & !FillOwed(w) then
        line[w].state := L_STREAMING;
        line[w].next := 0;
      end;
    end;
  end;
end;

-- A store that fills the last missing sector ends the fill too, and a FILL
-- that has not yet left is not sent. A FILL that has left is answered in full
-- first.
ruleset w: way_t do
  rule "fill completed by stores"
    line[w].state = L_FILLING & !Missing(w) & !FillOwed(w)
  ==>
  begin
    fillreq := false;
    line[w].state := L_STREAMING;
    line[w].next := 0;
  end;
end;

-- East side

-- A read answered from flash may see any later write, because a LINE beat on
-- evict_* can pass its READ on req_*. Only data from a held sector is bounded
-- by the read's place on the link.
procedure CheckRead(r: read_r; v: ver_t);
begin
  assert v >= r.minv "read returned data older than a completed store";
  if r.dirty then
    assert v <= r.maxv "read returned data of a later store";
  end;
end;

procedure Apply(p: page_t; s: sec_t; v: ver_t);
begin
  assert v >= flash[p][s] "flash written with older data";
  flash[p][s] := v;
end;

rule "east accepts req"
  req.kind != R_NONE
==>
begin
  assert !east_reset | req.kind = R_RESET "message before RESET";
  switch req.kind
  case R_RESET:
    east_reset := false;
    for i: opid_t do
      owed[i] := false;
      undefine owedr[i];
    end;
    assert filln < QCAP "fill channel overflow";
    fillq[filln].done := true;
    filln := filln + 1;
    eside := X_WAIT_DONE;
  case R_FILL:
    assert exists s: sec_t do req.missing[s] end "FILL with an empty missing mask";
    for s: sec_t do
      if req.missing[s] then
        assert filln < QCAP "fill channel overflow";
        fillq[filln].done := false;
        fillq[filln].line := req.line;
        fillq[filln].gen := req.gen;
        fillq[filln].sec := s;
        fillq[filln].ver := flash[req.page][s];
        filln := filln + 1;
      end;
    end;
  case R_READ:
    if req.rd.dirty then
      owed[req.rd.id] := true;
      owedr[req.rd.id] := req.rd;
      assert fetchn < RQCAP "fetch queue overflow";
      fetchq[fetchn] := req.rd;
      fetchn := fetchn + 1;
    else
      CheckRead(req.rd, flash[req.rd.page][req.rd.sec]);
      rcredits := rcredits + 1;
    end;
  case R_WRITE:
  end;
  undefine req;
  req.kind := R_NONE;
end;

rule "east accepts evict"
  outn > 0
==>
var ev: beat_r;
begin
  ev := outq[0];
  PopOutq();
  assert !east_reset "beat before RESET";
  switch ev.kind
  case E_LINE:
    Apply(ev.page, ev.sec, ev.ver);
  case E_FLUSH:
    Apply(ev.page, ev.sec, ev.ver);
  case E_WRITE:
    Apply(ev.page, ev.sec, ev.ver);
    credits := credits + 1;
  case E_READ:
    assert owed[ev.id] "READ data without its READ message";
    CheckRead(owedr[ev.id], ev.ver);
    owed[ev.id] := false;
    undefine owedr[ev.id];
  end;
end;

-- Core reset in mid-traffic

procedure ResetBlock();
begin
  undefine sb;
  sbn := 0;
  flushing := false;
  for w: way_t do
    ClearLine(w);
    for s: sec_t do
      hold[w][s] := 0;
    end;
  end;
  lru := 0;
  evicting := false;
  undefine victim;
  gen := 0;
  fillreq := false;
  undefine fetchq;
  fetchn := 0;
  undefine readq;
  readn := 0;
  undefine wthq;
  wthn := 0;
  undefine outq;
  outn := 0;
  undefine req;
  req.kind := R_NONE;
  eside := X_SEND_RESET;
  pending := false;
  undefine pend;
  credits := SBCAP;
  rcredits := RQCAP;
end;

-- Completed stores still in the WCB are lost with it, so the reference
-- restarts from the flash contents.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  east_reset := true;
  for p: page_t do
    for s: sec_t do
      refmem[p][s] := flash[p][s];
      completed[p][s] := flash[p][s];
    end;
  end;
  ResetBlock();
end;

-- End of a run

function Quiet(): boolean;
begin
  for w: way_t do
    if line[w].state != L_FREE then
      return false;
    end;
  end;
  return nextop > NOPS & !pending & sbn = 0 & readn = 0 & wthn = 0 & fetchn = 0
    & outn = 0 & filln = 0 & req.kind = R_NONE
    & eside = X_OPEN & !fillreq;
end;

procedure Start();
begin
  nextop := 1;
  resets := 0;
  for p: page_t do
    for s: sec_t do
      refmem[p][s] := 0;
      completed[p][s] := 0;
      flash[p][s] := 0;
    end;
  end;
  for i: opid_t do
    owed[i] := false;
  end;
  undefine owedr;
  undefine fillq;
  filln := 0;
  east_reset := true;
  ResetBlock();
end;

-- A drained run must leave flash equal to the reference. It then returns to
-- the start state, so that only a stuck run is reported as a deadlock.
rule "run complete"
  Quiet()
==>
begin
  for p: page_t do
    for s: sec_t do
      assert flash[p][s] = refmem[p][s] "final flash contents differ from the reference";
    end;
  end;
  assert credits = SBCAP & rcredits = RQCAP "credits not all returned";
  Start();
end;

startstate "after core reset"
begin
  Start();
end;

-- Ownership

invariant "one current copy of a page"
  forall p: page_t do
    forall a: way_t do
      forall b: way_t do
        (a != b & Holds(a, p) & Holds(b, p))
        -> (line[a].state = L_STREAMING | line[b].state = L_STREAMING)
           & !(line[a].state = L_STREAMING & line[b].state = L_STREAMING)
      end
    end
  end;

invariant "one eviction at a time"
  forall a: way_t do
    (line[a].state = L_FILLING | line[a].state = L_STREAMING) -> (evicting & victim = a)
  end;

invariant "a hold stays on an allocated line"
  forall a: way_t do
    forall s: sec_t do
      hold[a][s] > 0 -> line[a].state != L_FREE
    end
  end;
