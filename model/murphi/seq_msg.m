-- ============================================================================
-- seq_msg.m -- sequencer record updates as messages
-- ============================================================================

const
  NP:     2;
  ND:     3;
  NE:     2;
  SEQW:   2;
  QLEN:   2;
  MAXPKT: 3;
  MAXFB:  1;
  MAXREC: 1;

type
  path_t:  0..NP-1;
  dest_t:  0..ND-1;
  ent_t:   0..NE-1;
  seq_t:   0..SEQW-1;
  score_t: 0..1;
  pkt_n:   0..MAXPKT;
  fb_n:    0..MAXFB;
  rec_n:   0..MAXREC;
  qidx_t:  0..QLEN-1;
  qcnt_t:  0..QLEN;

  rec_t: record
    seq:   seq_t;
    score: score_t;
    elig:  boolean;
    last:  boolean;
  end;

  recs_t: array [path_t] of rec_t;

  estate_t: enum { E_INVALID, E_FILL, E_CLEAN, E_DIRTY };

  entry_t: record
    state: estate_t;
    tag:   dest_t;
    r:     recs_t;
  end;

  -- bank port commands and their answers, in port order
  kind_t: enum {
    FILL_RD, WB, RMW_RD, RMW_WR, REC_WR, REC_RD,
    FILL_DATA, RMW_DATA, REC_DATA
  };

  msg_t: record
    kind: kind_t;
    e:    ent_t;
    d:    dest_t;
    p:    path_t;
    r:    rec_t;
    rs:   recs_t;
  end;

  queue_t: record
    n: qcnt_t;
    m: array [qidx_t] of msg_t;
  end;

  ue_t: enum { UE_IDLE, UE_RMW, UE_REC_RD, UE_REC_DONE };

var
  bank: array [dest_t] of recs_t;
  ent:  array [ent_t] of entry_t;
  mru:  ent_t;

  -- packets accepted and not yet picked, in cut order
  pq:   array [0..MAXPKT-1] of ent_t;
  pqd:  array [0..MAXPKT-1] of dest_t;
  pn:   0..MAXPKT;

  cmdq: queue_t;
  rspq: queue_t;

  -- inputs
  cut_valid: boolean;
  cut_dest:  dest_t;
  fb_valid:  boolean;
  fb_dest:   dest_t;
  fb_path:   path_t;
  fb_score:  score_t;
  fb_elig:   boolean;
  rec_valid: boolean;
  rec_write: boolean;
  rec_dest:  dest_t;
  rec_path:  path_t;
  rec_val:   rec_t;

  -- feedback and record engine
  ue: ue_t;

  -- header side: the pick in flight to it
  pick_valid:  boolean;
  pick_ok:     boolean;
  pick_seq:    seq_t;
  pick_expect: seq_t;

  pkts: pkt_n;
  fbs:  fb_n;
  recs: rec_n;

  spec: array [dest_t] of recs_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure Push(var q: queue_t; m: msg_t);
begin
  assert q.n < QLEN "port queue overflow";
  q.m[q.n] := m;
  q.n := q.n + 1;
end;

procedure Pop(var q: queue_t);
begin
  for i := 0 to QLEN - 2 do
    if i + 1 < q.n then
      q.m[i] := q.m[i + 1];
    else
      undefine q.m[i];
    end;
  end;
  undefine q.m[QLEN - 1];
  q.n := q.n - 1;
end;

procedure PickOf(r: recs_t; var ok: boolean; var path: path_t);
var
  l:    path_t;
  seen: boolean;
  best: score_t;
  q:    path_t;
begin
  l := NP - 1;
  seen := false;
  for p: path_t do
    if r[p].last & !seen then
      l := p;
      seen := true;
    end;
  end;
  ok := false;
  undefine path;
  undefine best;
  for i := 1 to NP do
    q := (l + i) % NP;
    if r[q].elig then
      if !ok then
        ok := true;
        best := r[q].score;
        path := q;
      elsif r[q].score < best then
        best := r[q].score;
        path := q;
      end;
    end;
  end;
end;

function Cached(d: dest_t): boolean;
begin
  return exists e: ent_t do ent[e].state != E_INVALID & ent[e].tag = d end;
end;

function EntryOf(d: dest_t): ent_t;
var
  r: ent_t;
begin
  undefine r;
  for e: ent_t do
    if ent[e].state != E_INVALID & ent[e].tag = d then
      r := e;
    end;
  end;
  return r;
end;

function Pinned(e: ent_t): boolean;
begin
  return exists i: 0..MAXPKT-1 do i < pn & pq[i] = e end;
end;

function Loose(e: ent_t): boolean;
begin
  return (ent[e].state = E_INVALID | ent[e].state = E_CLEAN) & !Pinned(e);
end;

-- bank contents once every queued write has been done
function BankView(d: dest_t; p: path_t): rec_t;
var
  r: rec_t;
begin
  r := bank[d][p];
  for i: qidx_t do
    if i < cmdq.n then
      if cmdq.m[i].kind = WB & cmdq.m[i].d = d then
        r := cmdq.m[i].rs[p];
      elsif (cmdq.m[i].kind = RMW_WR | cmdq.m[i].kind = REC_WR)
            & cmdq.m[i].d = d & cmdq.m[i].p = p then
        r := cmdq.m[i].r;
      end;
    end;
  end;
  return r;
end;

function LiveMatches(d: dest_t; p: path_t): boolean;
var
  r: rec_t;
begin
  r := BankView(d, p);
  for e: ent_t do
    if (ent[e].state = E_CLEAN | ent[e].state = E_DIRTY) & ent[e].tag = d then
      r := ent[e].r[p];
    end;
  end;
  return r = spec[d][p];
end;

function CleanMatches(e: ent_t): boolean;
begin
  return forall p: path_t do ent[e].r[p] = BankView(ent[e].tag, p) end;
end;

procedure Touch(e: ent_t);
begin
  if ent[e].state = E_CLEAN then
    ent[e].state := E_DIRTY;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure SetRec(var r: rec_t; score: score_t; elig: boolean);
begin
  r.seq := 0;
  r.score := score;
  r.elig := elig;
  r.last := false;
end;

startstate "reset"
begin
  SetRec(bank[0][0], 0, true);
  SetRec(bank[0][1], 0, true);
  SetRec(bank[1][0], 1, true);
  SetRec(bank[1][1], 0, true);
  SetRec(bank[2][0], 0, false);
  SetRec(bank[2][1], 0, false);
  spec := bank;

  for e: ent_t do
    ent[e].state := E_INVALID;
    undefine ent[e].tag;
    undefine ent[e].r;
  end;
  mru := 0;
  undefine pq;
  undefine pqd;
  pn := 0;
  cmdq.n := 0;
  undefine cmdq.m;
  rspq.n := 0;
  undefine rspq.m;

  cut_valid := false;
  undefine cut_dest;
  fb_valid := false;
  undefine fb_dest;
  undefine fb_path;
  undefine fb_score;
  undefine fb_elig;
  rec_valid := false;
  undefine rec_write;
  undefine rec_dest;
  undefine rec_path;
  undefine rec_val;
  ue := UE_IDLE;
  pick_valid := false;
  undefine pick_ok;
  undefine pick_seq;
  undefine pick_expect;
  pkts := 0;
  fbs := 0;
  recs := 0;
end;

-- ----------------------------------------------------------------------------
-- Senders
-- ----------------------------------------------------------------------------

ruleset d: dest_t do
  rule "cut"
    !cut_valid & pkts < MAXPKT
  ==>
  begin
    cut_valid := true;
    cut_dest := d;
    pkts := pkts + 1;
  end;
end;

ruleset d: dest_t; p: path_t; s: score_t do
  rule "feedback word"
    !fb_valid & fbs < MAXFB
  ==>
  begin
    fb_valid := true;
    fb_dest := d;
    fb_path := p;
    fb_score := s;
    fb_elig := (s = 1);
    fbs := fbs + 1;
  end;
end;

ruleset d: dest_t; p: path_t; w: boolean do
  rule "record command"
    !rec_valid & recs < MAXREC
  ==>
  begin
    rec_valid := true;
    rec_write := w;
    rec_dest := d;
    rec_path := p;
    if w then
      rec_val.seq := SEQW - 1;
      rec_val.score := 0;
      rec_val.elig := true;
      rec_val.last := true;
    else
      undefine rec_val;
    end;
    recs := recs + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cache and pick
-- ----------------------------------------------------------------------------

rule "cut hit"
  cut_valid & !rec_valid & Cached(cut_dest) & pn < MAXPKT
==>
var
  e: ent_t;
begin
  e := EntryOf(cut_dest);
  pq[pn] := e;
  pqd[pn] := cut_dest;
  pn := pn + 1;
  mru := e;
  cut_valid := false;
  undefine cut_dest;
end;

-- a miss reads into a loose entry, never past an open read-modify-write
ruleset e: ent_t do
  rule "cut miss"
    cut_valid & !rec_valid & !Cached(cut_dest) & pn < MAXPKT & Loose(e)
    & (e = 1 - mru | !Loose(1 - mru))
    & ue != UE_RMW & cmdq.n < QLEN
  ==>
  var
    m: msg_t;
  begin
    ent[e].state := E_FILL;
    ent[e].tag := cut_dest;
    undefine ent[e].r;
    undefine m;
    m.kind := FILL_RD;
    m.e := e;
    m.d := cut_dest;
    Push(cmdq, m);
    pq[pn] := e;
    pqd[pn] := cut_dest;
    pn := pn + 1;
    mru := e;
    cut_valid := false;
    undefine cut_dest;
  end;
end;

ruleset e: ent_t do
  rule "write-back"
    ent[e].state = E_DIRTY & e != mru & cmdq.n < QLEN
  ==>
  var
    m: msg_t;
  begin
    undefine m;
    m.kind := WB;
    m.d := ent[e].tag;
    m.rs := ent[e].r;
    Push(cmdq, m);
    ent[e].state := E_CLEAN;
  end;
end;

rule "pick"
  pn > 0 & !pick_valid
  & (ent[pq[0]].state = E_CLEAN | ent[pq[0]].state = E_DIRTY)
==>
var
  e:    ent_t;
  d:    dest_t;
  ok:   boolean;
  path: path_t;
  sok:  boolean;
  sp:   path_t;
begin
  e := pq[0];
  d := pqd[0];
  if ent[e].tag != d then
    error "pick: the packet's entry holds another destination";
  end;
  PickOf(ent[e].r, ok, path);
  PickOf(spec[d], sok, sp);
  assert ok = sok "pick: eligibility differs from the reference";
  pick_valid := true;
  pick_ok := ok;
  if ok then
    assert path = sp "pick: path differs from the reference";
    pick_seq := ent[e].r[path].seq;
    pick_expect := spec[d][path].seq;
    for q: path_t do
      ent[e].r[q].last := (q = path);
      spec[d][q].last := (q = path);
    end;
    ent[e].r[path].seq := (ent[e].r[path].seq + 1) % SEQW;
    spec[d][path].seq := (spec[d][path].seq + 1) % SEQW;
    Touch(e);
  else
    undefine pick_seq;
    undefine pick_expect;
  end;
  for i := 0 to MAXPKT - 2 do
    if i + 1 < pn then
      pq[i] := pq[i + 1];
      pqd[i] := pqd[i + 1];
    else
      undefine pq[i];
      undefine pqd[i];
    end;
  end;
  undefine pq[MAXPKT - 1];
  undefine pqd[MAXPKT - 1];
  pn := pn - 1;
end;

rule "header taken"
  pick_valid
==>
begin
  if pick_ok then
    assert pick_seq = pick_expect "sequence number lost or given twice";
  end;
  pick_valid := false;
  undefine pick_ok;
  undefine pick_seq;
  undefine pick_expect;
end;

-- ----------------------------------------------------------------------------
-- Feedback words and record commands
-- ----------------------------------------------------------------------------

rule "feedback on a cached record"
  fb_valid & ue = UE_IDLE & Cached(fb_dest)
  & ent[EntryOf(fb_dest)].state != E_FILL
==>
var
  e: ent_t;
begin
  e := EntryOf(fb_dest);
  ent[e].r[fb_path].score := fb_score;
  ent[e].r[fb_path].elig := fb_elig;
  Touch(e);
  spec[fb_dest][fb_path].score := fb_score;
  spec[fb_dest][fb_path].elig := fb_elig;
  fb_valid := false;
  undefine fb_dest;
  undefine fb_path;
  undefine fb_score;
  undefine fb_elig;
end;

rule "feedback read"
  fb_valid & ue = UE_IDLE & !Cached(fb_dest) & cmdq.n < QLEN
==>
var
  m: msg_t;
begin
  undefine m;
  m.kind := RMW_RD;
  m.d := fb_dest;
  m.p := fb_path;
  Push(cmdq, m);
  ue := UE_RMW;
end;

rule "record command on a cached record"
  rec_valid & ue = UE_IDLE & !fb_valid & pn = 0 & !pick_valid
  & Cached(rec_dest)
==>
var
  e: ent_t;
begin
  e := EntryOf(rec_dest);
  assert ent[e].state != E_FILL "record command on a filling entry";
  if rec_write then
    ent[e].r[rec_path] := rec_val;
    Touch(e);
    spec[rec_dest][rec_path] := rec_val;
  else
    assert ent[e].r[rec_path] = spec[rec_dest][rec_path]
      "record read differs from the reference";
  end;
  ue := UE_REC_DONE;
end;

rule "record command to the banks"
  rec_valid & ue = UE_IDLE & !fb_valid & pn = 0 & !pick_valid
  & !Cached(rec_dest) & cmdq.n < QLEN
==>
var
  m: msg_t;
begin
  undefine m;
  m.d := rec_dest;
  m.p := rec_path;
  if rec_write then
    m.kind := REC_WR;
    m.r := rec_val;
    spec[rec_dest][rec_path] := rec_val;
    ue := UE_REC_DONE;
  else
    m.kind := REC_RD;
    m.r := spec[rec_dest][rec_path];
    ue := UE_REC_RD;
  end;
  Push(cmdq, m);
end;

rule "record done"
  ue = UE_REC_DONE
==>
begin
  assert rec_valid "record done without a command";
  rec_valid := false;
  undefine rec_write;
  undefine rec_dest;
  undefine rec_path;
  undefine rec_val;
  ue := UE_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Banks: one port, commands in order
-- ----------------------------------------------------------------------------

rule "bank port"
  cmdq.n > 0 & rspq.n < QLEN
==>
var
  m: msg_t;
  a: msg_t;
begin
  m := cmdq.m[0];
  Pop(cmdq);
  undefine a;
  switch m.kind
  case FILL_RD:
    a.kind := FILL_DATA;
    a.e := m.e;
    a.rs := bank[m.d];
    Push(rspq, a);
  case WB:
    bank[m.d] := m.rs;
  case RMW_RD:
    a.kind := RMW_DATA;
    a.d := m.d;
    a.p := m.p;
    a.r := bank[m.d][m.p];
    Push(rspq, a);
  case RMW_WR, REC_WR:
    bank[m.d][m.p] := m.r;
  case REC_RD:
    a.kind := REC_DATA;
    assert bank[m.d][m.p] = m.r "record read differs from the reference";
    a.r := bank[m.d][m.p];
    Push(rspq, a);
  else
    error "bank port: not a command";
  end;
end;

-- every answer must find the state that asked for it
rule "answer"
  rspq.n > 0 & (rspq.m[0].kind != RMW_DATA | cmdq.n < QLEN)
==>
var
  a: msg_t;
  m: msg_t;
begin
  a := rspq.m[0];
  Pop(rspq);
  switch a.kind
  case FILL_DATA:
    if ent[a.e].state != E_FILL then
      error "fill data for an entry that is not filling";
    end;
    ent[a.e].r := a.rs;
    ent[a.e].state := E_CLEAN;
  case RMW_DATA:
    if ue != UE_RMW | !fb_valid then
      error "feedback read data without a feedback word";
    end;
    if Cached(fb_dest) then
      error "feedback read data for a cached destination";
    end;
    undefine m;
    m.kind := RMW_WR;
    m.d := a.d;
    m.p := a.p;
    m.r := a.r;
    m.r.score := fb_score;
    m.r.elig := fb_elig;
    Push(cmdq, m);
    spec[fb_dest][fb_path].score := fb_score;
    spec[fb_dest][fb_path].elig := fb_elig;
    fb_valid := false;
    undefine fb_dest;
    undefine fb_path;
    undefine fb_score;
    undefine fb_elig;
    ue := UE_IDLE;
  case REC_DATA:
    if ue != UE_REC_RD then
      error "record read data without a record read";
    end;
    ue := UE_REC_DONE;
  else
    error "answer: not an answer";
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function Quiet(): boolean;
begin
  return !cut_valid & !fb_valid & !rec_valid & pn = 0 & !pick_valid
       & cmdq.n = 0 & rspq.n = 0 & ue = UE_IDLE;
end;

rule "idle"
  Quiet()
==>
begin
end;

invariant "one entry per destination"
  ent[0].state != E_INVALID & ent[1].state != E_INVALID
    -> ent[0].tag != ent[1].tag;

invariant "clean entry matches its banks"
  forall e: ent_t do
    ent[e].state = E_CLEAN -> CleanMatches(e)
  end;

invariant "every record holds the applied updates"
  forall d: dest_t do
    forall p: path_t do
      LiveMatches(d, p)
    end
  end;
