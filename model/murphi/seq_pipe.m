-- ============================================================================
-- seq_pipe.m -- sequencer pipeline, cycle by cycle
-- ============================================================================

const
  NP:     2;
  ND:     3;
  NE:     2;
  SEQW:   2;
  MAXPKT: 3;
  MAXFB:  2;
  MAXREC: 1;
  MAXIDLE: 3;

type
  path_t:  0..NP-1;
  fpath_t: 0..NP;
  dest_t:  0..ND-1;
  ent_t:   0..NE-1;
  seq_t:   0..SEQW-1;
  score_t: 0..1;
  pkt_n:   0..MAXPKT;
  fb_n:    0..MAXFB;
  rec_n:   0..MAXREC;
  idle_n:  0..MAXIDLE;

  rec_t: record
    seq:   seq_t;
    score: score_t;
    elig:  boolean;
    last:  boolean;
  end;

  recs_t: array [path_t] of rec_t;

  entry_t: record
    valid:   boolean;
    dirty:   boolean;
    filling: boolean;
    tag:     dest_t;
    r:       recs_t;
  end;

  stage_t: record
    valid: boolean;
    dest:  dest_t;
    ent:   ent_t;
  end;

  -- chosen packet waiting for its sequence number
  pick_t: record
    valid:  boolean;
    dest:   dest_t;
    ent:    ent_t;
    ok:     boolean;
    path:   path_t;
    expect: seq_t;
    wake:   boolean;
  end;

  fb_t: record
    dest:  dest_t;
    path:  fpath_t;
    score: score_t;
    elig:  boolean;
  end;

  cmd_t: record
    write: boolean;
    dest:  dest_t;
    path:  path_t;
    r:     rec_t;
  end;

  state_t: record
    -- inputs held by the senders
    cut_valid: boolean;
    cut_dest:  dest_t;
    rec_valid: boolean;
    rec:       cmd_t;

    -- banks and their read data
    bank:     array [dest_t] of recs_t;
    rd_valid: array [path_t] of boolean;
    rd:       recs_t;

    -- cache
    ent: array [ent_t] of entry_t;
    mru: ent_t;

    -- pipeline
    s1: stage_t;
    s2: stage_t;
    s3: pick_t;

    -- feedback and record commands
    fb_held:  boolean;
    fb:       fb_t;
    rmw_wr:   boolean;
    rec_busy: boolean;
    rec_done: boolean;

    -- counts of environment events and of picks
    pkts:   pkt_n;
    fbs:    fb_n;
    recs:   rec_n;

    -- cycles with work pending and nothing done
    idle:   idle_n;
  end;

var
  st:   state_t;
  spec: array [dest_t] of recs_t;

-- ----------------------------------------------------------------------------
-- Reference pick
-- ----------------------------------------------------------------------------

procedure PickOf(r: recs_t; var ok: boolean; var path: path_t);
var
  l:     path_t;
  seen:  boolean;
  best:  score_t;
  q:     path_t;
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

function Pinned(s: state_t; e: ent_t): boolean;
begin
  return (s.s1.valid & s.s1.ent = e)
       | (s.s2.valid & s.s2.ent = e)
       | (s.s3.valid & s.s3.ent = e);
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure Clock(hdr_ready: boolean);
var
  cur:       state_t;
  nx:        state_t;
  s3_free:   boolean;
  s3_retire: boolean;
  s2_move:   boolean;
  s2_free:   boolean;
  s1_move:   boolean;
  s1_free:   boolean;
  hit:       boolean;
  hit_e:     ent_t;
  cand:      array [ent_t] of boolean;
  victim:    ent_t;
  can_alloc: boolean;
  ready:     boolean;
  fire:      boolean;
  fill:      boolean;
  filling:   boolean;
  fb_hit:    boolean;
  fb_e:      ent_t;
  fb_entry:  boolean;
  fb_rmw_rd: boolean;
  fb_rmw_wr: boolean;
  fb_drop:   boolean;
  rec_go:    boolean;
  rec_hit:   boolean;
  rec_e:     ent_t;
  rec_bank:  boolean;
  bank_busy: boolean;
  wb:        boolean;
  wb_e:      ent_t;
  modified:  array [ent_t] of boolean;
  ok:        boolean;
  path:      path_t;
  sok:       boolean;
  spath:     path_t;
  wake:      boolean;
  sq:        seq_t;
  d:         dest_t;
  p:         path_t;
  pending:   boolean;
  progress:  boolean;
  wake_hold: boolean;
  new_park:  boolean;
  wake_out:  boolean;
begin
  cur := st;
  nx := st;

  -- pipeline motion
  s3_retire := cur.s3.valid & hdr_ready;
  s3_free := !cur.s3.valid | hdr_ready;
  s2_move := cur.s2.valid & s3_free;
  s2_free := !cur.s2.valid | s2_move;
  s1_move := cur.s1.valid & s2_free;
  s1_free := !cur.s1.valid | s1_move;

  -- lookup and allocation
  hit := false;
  undefine hit_e;
  if cur.cut_valid then
    for e: ent_t do
      if cur.ent[e].valid & cur.ent[e].tag = cur.cut_dest then
        hit := true;
        hit_e := e;
      end;
    end;
  end;

  for e: ent_t do
    cand[e] := !Pinned(cur, e) & (!cur.ent[e].valid | !cur.ent[e].dirty);
  end;
  undefine victim;
  can_alloc := false;
  if cand[1 - cur.mru] then
    victim := 1 - cur.mru;
    can_alloc := true;
  elsif cand[cur.mru] then
    victim := cur.mru;
    can_alloc := true;
  end;

  ready := s1_free & !cur.rec_valid & (hit | (can_alloc & !cur.rmw_wr));
  fire := cur.cut_valid & ready;
  fill := fire & !hit;

  filling := false;
  for e: ent_t do
    if cur.ent[e].filling then
      filling := true;
    end;
  end;

  -- feedback
  fb_entry := false;
  fb_rmw_rd := false;
  fb_rmw_wr := false;
  fb_drop := false;
  fb_hit := false;
  undefine fb_e;
  if cur.fb_held then
    if cur.fb.path = NP then
      fb_drop := true;
    elsif cur.rmw_wr then
      fb_rmw_wr := true;
    else
      for e: ent_t do
        if cur.ent[e].valid & cur.ent[e].tag = cur.fb.dest then
          fb_hit := true;
          fb_e := e;
        end;
      end;
      if fb_hit then
        fb_entry := !cur.ent[fb_e].filling
                  & !(fill & victim = fb_e)
                  & !filling;
      else
        fb_rmw_rd := !fill;
      end;
    end;
  end;

  -- record commands, on an empty pipeline with feedback held off
  rec_go := cur.rec_valid & !cur.rec_done & !cur.rec_busy & !cur.fb_held
          & !cur.s1.valid & !cur.s2.valid & !cur.s3.valid;
  rec_hit := false;
  undefine rec_e;
  rec_bank := false;
  if rec_go then
    for e: ent_t do
      if cur.ent[e].valid & cur.ent[e].tag = cur.rec.dest then
        rec_hit := true;
        rec_e := e;
      end;
    end;
    rec_bank := !rec_hit;
  end;

  -- write-back in a free cycle
  bank_busy := cur.rmw_wr | fill | fb_rmw_rd | rec_go;
  wb := false;
  undefine wb_e;
  if !bank_busy then
    for e: ent_t do
      if cur.ent[e].valid & cur.ent[e].dirty & e != cur.mru then
        assert !cur.ent[e].filling "dirty entry filling";
        wb := true;
        wb_e := e;
      end;
    end;
  end;

  assert !(cur.rmw_wr & fill) "bank: fill during feedback write";
  assert !(fb_rmw_rd & rec_bank) "bank: feedback and record command";

  for e: ent_t do
    modified[e] := false;
  end;

  -- bank read data lives one cycle
  for q: path_t do
    nx.rd_valid[q] := false;
  end;
  undefine nx.rd;

  -- fill capture
  for e: ent_t do
    if cur.ent[e].filling then
      for q: path_t do
        assert cur.rd_valid[q] "fill capture without read data";
      end;
      nx.ent[e].r := cur.rd;
      nx.ent[e].filling := false;
    end;
  end;

  -- sequence number assignment
  if s3_retire then
    if cur.s3.ok then
      sq := cur.ent[cur.s3.ent].r[cur.s3.path].seq;
      assert sq = cur.s3.expect "sequence number lost or given twice";
      nx.ent[cur.s3.ent].r[cur.s3.path].seq := (sq + 1) % SEQW;
      modified[cur.s3.ent] := true;
    end;
    nx.s3.valid := false;
    undefine nx.s3.dest;
    undefine nx.s3.ent;
    undefine nx.s3.ok;
    undefine nx.s3.path;
    undefine nx.s3.expect;
    nx.s3.wake := false;
  end;

  -- pick, applied ahead of feedback and record commands at this edge
  new_park := false;
  if s2_move then
    PickOf(cur.ent[cur.s2.ent].r, ok, path);
    PickOf(spec[cur.s2.dest], sok, spath);
    assert ok = sok "pick: eligibility differs from the reference";
    if ok then
      assert path = spath "pick: path differs from the reference";
    end;

    nx.s3.valid := true;
    nx.s3.dest := cur.s2.dest;
    nx.s3.ent := cur.s2.ent;
    nx.s3.ok := ok;
    nx.s3.wake := false;
    new_park := !ok;
    if ok then
      nx.s3.path := path;
      nx.s3.expect := spec[cur.s2.dest][path].seq;
      for q: path_t do
        nx.ent[cur.s2.ent].r[q].last := (q = path);
        spec[cur.s2.dest][q].last := (q = path);
      end;
      spec[cur.s2.dest][path].seq := (spec[cur.s2.dest][path].seq + 1) % SEQW;
      modified[cur.s2.ent] := true;
    else
      undefine nx.s3.path;
      undefine nx.s3.expect;
    end;

    nx.s2.valid := false;
    undefine nx.s2.dest;
    undefine nx.s2.ent;
  end;

  if s1_move then
    nx.s2 := cur.s1;
    nx.s1.valid := false;
    undefine nx.s1.dest;
    undefine nx.s1.ent;
  end;

  -- cut
  if fire then
    nx.s1.valid := true;
    nx.s1.dest := cur.cut_dest;
    nx.cut_valid := false;
    undefine nx.cut_dest;
    if hit then
      nx.s1.ent := hit_e;
      nx.mru := hit_e;
    else
      nx.s1.ent := victim;
      nx.mru := victim;
      nx.ent[victim].valid := true;
      nx.ent[victim].dirty := false;
      nx.ent[victim].filling := true;
      nx.ent[victim].tag := cur.cut_dest;
      undefine nx.ent[victim].r;
      for q: path_t do
        nx.rd_valid[q] := true;
        nx.rd[q] := cur.bank[cur.cut_dest][q];
      end;
    end;
  end;

  -- feedback
  wake := false;
  if fb_drop then
    nx.fb_held := false;
    undefine nx.fb;
  end;
  if fb_entry then
    p := cur.fb.path;
    nx.ent[fb_e].r[p].score := cur.fb.score;
    nx.ent[fb_e].r[p].elig := cur.fb.elig;
    modified[fb_e] := true;
    spec[cur.fb.dest][p].score := cur.fb.score;
    spec[cur.fb.dest][p].elig := cur.fb.elig;
    wake := cur.fb.elig;
    nx.fb_held := false;
    undefine nx.fb;
  end;
  if fb_rmw_rd then
    p := cur.fb.path;
    nx.rd_valid[p] := true;
    nx.rd[p] := cur.bank[cur.fb.dest][p];
    nx.rmw_wr := true;
  end;
  if fb_rmw_wr then
    p := cur.fb.path;
    assert cur.rd_valid[p] "feedback write without read data";
    nx.bank[cur.fb.dest][p].seq := cur.rd[p].seq;
    nx.bank[cur.fb.dest][p].last := cur.rd[p].last;
    nx.bank[cur.fb.dest][p].score := cur.fb.score;
    nx.bank[cur.fb.dest][p].elig := cur.fb.elig;
    spec[cur.fb.dest][p].score := cur.fb.score;
    spec[cur.fb.dest][p].elig := cur.fb.elig;
    wake := cur.fb.elig;
    nx.rmw_wr := false;
    nx.fb_held := false;
    undefine nx.fb;
  end;

  -- record commands
  if cur.rec_busy then
    p := cur.rec.path;
    assert cur.rd_valid[p] "record read without read data";
    assert cur.rd[p] = spec[cur.rec.dest][p] "record read differs from the reference";
    nx.rec_busy := false;
    nx.rec_done := true;
  end;
  if rec_go then
    p := cur.rec.path;
    d := cur.rec.dest;
    if rec_hit then
      if cur.rec.write then
        nx.ent[rec_e].r[p] := cur.rec.r;
        modified[rec_e] := true;
      else
        assert cur.ent[rec_e].r[p] = spec[d][p] "record read differs from the reference";
      end;
      nx.rec_done := true;
    elsif cur.rec.write then
      nx.bank[d][p] := cur.rec.r;
      nx.rec_done := true;
    else
      nx.rd_valid[p] := true;
      nx.rd[p] := cur.bank[d][p];
      nx.rec_busy := true;
    end;
    if cur.rec.write then
      spec[d][p] := cur.rec.r;
      wake := wake | cur.rec.r.elig;
    end;
  end;
  if cur.rec_done then
    nx.rec_valid := false;
    nx.rec_done := false;
    undefine nx.rec;
  end;

  -- write-back
  if wb then
    nx.bank[cur.ent[wb_e].tag] := cur.ent[wb_e].r;
  end;
  for e: ent_t do
    if modified[e] then
      nx.ent[e].dirty := true;
    elsif wb & e = wb_e then
      nx.ent[e].dirty := false;
    end;
  end;

  -- a wake waits behind the pick that has not yet pulsed
  wake_hold := (cur.s3.valid & !s3_retire & !cur.s3.ok) | new_park;
  wake_out := false;
  if wake then
    if wake_hold then
      nx.s3.wake := true;
    else
      wake_out := true;
    end;
  end;
  assert !(wake_out & nx.s3.valid & !nx.s3.ok) "wake ahead of a park";

  -- no-progress watchdog, for deadlock and livelock
  pending := cur.cut_valid | cur.s1.valid | cur.s2.valid | cur.s3.valid
           | cur.fb_held | cur.rec_valid | cur.rmw_wr | cur.rec_busy
           | exists e: ent_t do
               cur.ent[e].valid & cur.ent[e].dirty & e != cur.mru
             end;
  progress := fire | s1_move | s2_move | s3_retire | filling
            | fb_drop | fb_entry | fb_rmw_rd | fb_rmw_wr
            | rec_go | cur.rec_busy | cur.rec_done | wb;
  if !pending | progress | !hdr_ready then
    nx.idle := 0;
  else
    assert cur.idle < MAXIDLE "no progress";
    nx.idle := cur.idle + 1;
  end;

  st := nx;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure SetRec(var r: rec_t; seq: seq_t; score: score_t; elig: boolean);
begin
  r.seq := seq;
  r.score := score;
  r.elig := elig;
  r.last := false;
end;

startstate "reset"
begin
  undefine st;
  st.cut_valid := false;
  st.rec_valid := false;
  st.fb_held := false;
  st.rmw_wr := false;
  st.rec_busy := false;
  st.rec_done := false;
  st.pkts := 0;
  st.fbs := 0;
  st.recs := 0;
  st.idle := 0;
  st.mru := 0;

  -- destination 0 ties, 1 prefers path 1, 2 has no eligible path
  SetRec(st.bank[0][0], 0, 0, true);
  SetRec(st.bank[0][1], 0, 0, true);
  SetRec(st.bank[1][0], 0, 1, true);
  SetRec(st.bank[1][1], 0, 0, true);
  SetRec(st.bank[2][0], 0, 0, false);
  SetRec(st.bank[2][1], 0, 0, false);

  for q: path_t do
    st.rd_valid[q] := false;
  end;
  for e: ent_t do
    st.ent[e].valid := false;
    st.ent[e].dirty := false;
    st.ent[e].filling := false;
  end;
  st.s1.valid := false;
  st.s2.valid := false;
  st.s3.valid := false;
  st.s3.wake := false;

  spec := st.bank;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

ruleset d: dest_t do
  rule "cut"
    !st.cut_valid & st.pkts < MAXPKT
  ==>
  begin
    st.cut_valid := true;
    st.cut_dest := d;
    st.pkts := st.pkts + 1;
  end;
end;

ruleset d: dest_t; p: fpath_t; s: score_t; el: boolean do
  rule "feedback"
    !st.fb_held & !st.rec_valid & st.fbs < MAXFB
    & (p < NP | (d = 0 & s = 0 & !el)) & (el = (s = 1))
  ==>
  begin
    st.fb_held := true;
    st.fb.dest := d;
    st.fb.path := p;
    st.fb.score := s;
    st.fb.elig := el;
    st.fbs := st.fbs + 1;
  end;
end;

ruleset d: dest_t; p: path_t; w: boolean do
  rule "record command"
    !st.rec_valid & st.recs < MAXREC
  ==>
  begin
    st.rec_valid := true;
    st.rec.write := w;
    st.rec.dest := d;
    st.rec.path := p;
    if w then
      st.rec.r.seq := SEQW - 1;
      st.rec.r.score := 0;
      st.rec.r.elig := true;
      st.rec.r.last := true;
    else
      undefine st.rec.r;
    end;
    st.recs := st.recs + 1;
  end;
end;

ruleset h: boolean do
  rule "clock"
    true
  ==>
  begin
    Clock(h);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function LiveMatches(d: dest_t; p: path_t): boolean;
var
  r: rec_t;
begin
  r := st.bank[d][p];
  for e: ent_t do
    if st.ent[e].valid & st.ent[e].tag = d & !st.ent[e].filling then
      r := st.ent[e].r[p];
      if st.s3.valid & st.s3.ent = e & st.s3.ok then
        if st.s3.path = p then
          r.seq := (r.seq + 1) % SEQW;
        end;
      end;
    end;
  end;
  return r = spec[d][p];
end;

invariant "one entry per destination"
  st.ent[0].valid & st.ent[1].valid -> st.ent[0].tag != st.ent[1].tag;

invariant "clean entry matches its banks"
  forall e: ent_t do
    (st.ent[e].valid & !st.ent[e].dirty & !st.ent[e].filling)
      -> st.ent[e].r = st.bank[st.ent[e].tag]
  end;

invariant "every record holds the applied updates"
  forall d: dest_t do
    forall p: path_t do
      LiveMatches(d, p)
    end
  end;
