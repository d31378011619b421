-- Reorder pipeline cycle by cycle: pick, R, A, M, W, the slot and park write-back, the counter stages and the release port

const
  NPW: 2;           -- pseudowires, one per channel
  NSL: 1;           -- slots per pseudowire
  NTK: 2;           -- tickets, wrapping
  QCAP: 4;          -- release queue of a channel
  ROOM: 4;          -- rel_ready is high while the queue has this much room
  NCFG: 1;          -- configuration writes in a run
  WAIT: 22;         -- longest wait allowed before progress
  NARR: 3;          -- arrivals in a run
  CFGGAP: 1;        -- one write per run, so no spacing is needed
  OTHERS: false;    -- releases of pseudowires outside the model
  OUTCH: 0;         -- the channel that takes them

type
  pw_t: 0..NPW-1;
  slot_t: 0..NPW*NSL-1;
  tk_t: 0..NTK-1;
  kind_t: enum {CFG, ARR, HEAD};
  ver_t: 0..3;
  pwstate_t: record
    h: tk_t;            -- ticket at the head
    cnt: 0..NSL;
    blocked: boolean;   -- head full, channel had no room
    park_v: boolean;
  end;
  op_t: record
    v: boolean;
    pw: pw_t;
    kind: kind_t;
    tk: tk_t;           -- arrival ticket
    en: boolean;        -- configuration written by a write
    st: pwstate_t;      -- read in R
    cfgver: ver_t;      -- read in R
    cfgen: boolean;
    addr: slot_t;       -- computed in A
    data: tk_t;         -- slot read in A
    pdata: tk_t;        -- park read in A
  end;
  cev_t: record
    v: boolean;
    pw: pw_t;
  end;

var
  -- tables
  state: array[pw_t] of pwstate_t;
  desc: array[slot_t] of tk_t;
  park: array[pw_t] of tk_t;
  cfgen: array[pw_t] of boolean;
  cfgver: array[pw_t] of ver_t;
  armed: array[pw_t] of boolean;

  -- flags
  work: array[pw_t] of boolean;
  pend: array[pw_t] of boolean;
  due: array[pw_t] of boolean;
  arr_last: array[pw_t] of boolean;

  -- pipeline
  sR: op_t;
  sA: op_t;
  sM: op_t;
  sW: op_t;
  c1: cev_t;
  c2: cev_t;
  c3: cev_t;
  fw_v: boolean;
  fw_pw: pw_t;
  fw_work: boolean;
  fw_pend: boolean;
  dtw_v: boolean;
  dtw_pw: pw_t;
  dtw_armed: boolean;
  wb_v: boolean;        -- slot write, lands one cycle after W
  wb_slot: slot_t;
  wb_data: tk_t;
  pb_v: boolean;        -- park write, lands one cycle after W
  pb_pw: pw_t;
  pb_data: tk_t;
  hit_v: boolean;       -- registered scan compare
  hit_pw: pw_t;
  scan: pw_t;
  rr: pw_t;
  avail_q: array[pw_t] of boolean;
  pick_q: pw_t;
  pick_v: boolean;
  chk_q: pw_t;          -- checked stage between the search and the issue
  chk_v: boolean;
  chain_q: boolean;
  chain_pw: pw_t;
  turn_arr: boolean;
  room_q: array[pw_t] of boolean;
  room_w: array[pw_t] of boolean;
  rel_v: boolean;
  rel_ch: pw_t;

  -- ports and environment
  arr_v: boolean;
  arr_pw: pw_t;
  arr_left: 0..NARR;
  next_tk: array[pw_t] of tk_t;
  cfg_v: boolean;
  cfg_pw: pw_t;
  cfg_en: boolean;
  cfg_left: 0..NCFG;
  cfg_quiet: 0..CFGGAP;
  queue: array[pw_t] of 0..QCAP;
  expired: array[pw_t] of boolean;

  -- ghosts
  wait_arr: 0..WAIT;
  wait_cfg: 0..WAIT;
  wait_pw: array[pw_t] of 0..WAIT;

function slot_of(p: pw_t; t: tk_t): slot_t;
begin
  return p * NSL + t % NSL;
end;

function busy(p: pw_t): boolean;
begin
  return (sR.v & sR.pw = p) | (sA.v & sA.pw = p) | (sM.v & sM.pw = p);
end;

function head_req(p: pw_t): boolean;
begin
  return work[p] | due[p] | (pend[p] & room_q[p]);
end;

procedure clear_op(var o: op_t);
begin
  o.v := false;
  undefine o.pw; undefine o.kind; undefine o.tk; undefine o.en;
  undefine o.st; undefine o.cfgver; undefine o.cfgen;
  undefine o.addr; undefine o.data; undefine o.pdata;
end;

startstate
begin
  for p: pw_t do
    state[p].h := 0;
    state[p].cnt := 0;
    state[p].blocked := false;
    state[p].park_v := false;
    park[p] := 0;
    cfgen[p] := true;
    cfgver[p] := 0;
    armed[p] := false;
    work[p] := false;
    pend[p] := false;
    due[p] := false;
    arr_last[p] := false;
    room_q[p] := true;
    room_w[p] := true;
    next_tk[p] := 0;
    queue[p] := 0;
    expired[p] := false;
    wait_pw[p] := 0;
  endfor;
  for s: slot_t do desc[s] := 0; endfor;
  clear_op(sR); clear_op(sA); clear_op(sM); clear_op(sW);
  c1.v := false; undefine c1.pw;
  c2.v := false; undefine c2.pw;
  c3.v := false; undefine c3.pw;
  dtw_v := false; undefine dtw_pw; undefine dtw_armed;
  fw_v := false; undefine fw_pw; undefine fw_work; undefine fw_pend;
  wb_v := false; undefine wb_slot; undefine wb_data;
  pb_v := false; undefine pb_pw; undefine pb_data;
  hit_v := false; undefine hit_pw;
  scan := 0;
  rr := 0;
  for p: pw_t do avail_q[p] := false; endfor;
  pick_v := false;
  undefine pick_q;
  chk_v := false;
  undefine chk_q;
  chain_q := false;
  undefine chain_pw;
  arr_left := NARR;
  turn_arr := true;
  rel_v := false;
  undefine rel_ch;
  arr_v := false;
  undefine arr_pw;
  cfg_v := false;
  undefine cfg_pw;
  undefine cfg_en;
  cfg_left := NCFG;
  cfg_quiet := 0;
  wait_arr := 0;
  wait_cfg := 0;
end;

-- One rule is one clock cycle. The environment chooses a new arrival, a
-- configuration write, a drain per channel, a timer expiry, and with OTHERS
-- set a release from a pseudowire outside the model. Such a release can use
-- only a W cycle that no modelled operation holds, and it obeys the same room
-- rule.
ruleset na: 0..NPW; nc: 0..NPW; d0: boolean; d1: boolean; ex: 0..NPW; chain: boolean;
        other: 0..NPW do
rule "cycle"
  (na = NPW | (!arr_v & arr_left > 0)) & (nc = NPW | (!cfg_v & cfg_left > 0 & cfg_quiet = 0))
  & (!chain | (sM.v & sM.kind != CFG))
  & (ex = NPW | (armed[ex] & !expired[ex]))
  & (other = NPW | (OTHERS & other = OUTCH & !sW.v & room_w[other]))
==>
var
  rel_ready: array[pw_t] of boolean;
  nR: op_t; nA: op_t; nM: op_t;
  st: pwstate_t;
  pick: pw_t; have_cand: boolean; have_pick: boolean; p: pw_t;
  chain_ok: boolean; head_ok: boolean; head_pw: pw_t; keep: boolean;
  avail_next: array[pw_t] of boolean;
  issue_arr: boolean; issue_cfg: boolean; issue_head: boolean;
  rel_now: boolean; rel_to: pw_t; age_now: boolean; store: boolean;
  nwork: boolean; npend: boolean; narm: boolean;
  nwb_v: boolean; nwb_slot: slot_t; nwb_data: tk_t;
  npb_v: boolean; npb_pw: pw_t; npb_data: tk_t;
  cev: cev_t;
  progress: array[pw_t] of boolean;
  nfw_v: boolean; nfw_pw: pw_t; nfw_work: boolean; nfw_pend: boolean;
begin
  -- environment inputs of this cycle
  if na != NPW then
    arr_v := true;
    arr_pw := na;
    arr_left := arr_left - 1;
  endif;
  if nc != NPW then
    cfg_v := true;
    cfg_pw := nc;
    cfg_en := !cfgen[nc];
    cfg_left := cfg_left - 1;
    cfg_quiet := CFGGAP;
  endif;
  if cfg_quiet > 0 then cfg_quiet := cfg_quiet - 1; endif;
  if ex != NPW then
    expired[ex] := true;
  endif;
  for c: pw_t do
    rel_ready[c] := QCAP - queue[c] >= ROOM;
    progress[c] := false;
  endfor;

  -- candidates leave out R and A, a round-robin pick one cycle later, checked a cycle before the issue
  for q: pw_t do
    avail_next[q] := head_req(q) & !(sR.v & sR.pw = q) & !(sA.v & sA.pw = q);
  endfor;
  have_cand := false;
  undefine pick;
  for k: 0..NPW-1 do
    p := (rr + k) % NPW;
    if !have_cand & avail_q[p] & !(pick_v & pick_q = p) & !(chk_v & chk_q = p) then
      have_cand := true;
      pick := p;
    endif;
  endfor;

  -- issue
  -- the RTL registers this busy test a cycle ahead and checks it against the direct one
  have_pick := chk_v & !busy(chk_q);
  -- a booked pseudowire is never busy, so the RTL takes the booking without a compare
  if chain_q then
    assert !busy(chain_pw) "booked pseudowire busy at its issue";
  endif;
  chain_ok := chain_q;
  head_ok := chain_ok | have_pick;
  undefine head_pw;
  if chain_ok then head_pw := chain_pw; elsif have_pick then head_pw := chk_q; endif;
  issue_cfg := cfg_v & !busy(cfg_pw);
  -- an arrival yields to its own pseudowire's head work after each arrival
  issue_arr := !issue_cfg & arr_v & !busy(arr_pw) & (turn_arr | !head_ok)
             & !(arr_last[arr_pw] & (head_req(arr_pw) | (chain_q & chain_pw = arr_pw)));
  issue_head := !issue_cfg & !issue_arr & head_ok;
  keep := have_pick & !(issue_head & !chain_ok);
  clear_op(nR);
  if issue_cfg then
    nR.v := true; nR.pw := cfg_pw; nR.kind := CFG; nR.en := cfg_en;
  elsif issue_arr then
    nR.v := true; nR.pw := arr_pw; nR.kind := ARR; nR.tk := next_tk[arr_pw];
  elsif issue_head then
    nR.v := true; nR.pw := head_pw; nR.kind := HEAD;
  endif;

  -- R: state and configuration without a clock
  nA := sR;
  if sR.v then
    nA.st := state[sR.pw];
    nA.cfgver := cfgver[sR.pw];
    nA.cfgen := cfgen[sR.pw];
  endif;

  -- A: slot and park addresses latched
  nM := sA;
  if sA.v then
    nM.pdata := park[sA.pw];
  endif;
  if sA.v & sA.kind != CFG then
    if sA.kind = ARR then
      nM.addr := slot_of(sA.pw, (sA.st.h + sA.st.cnt) % NTK);
    else
      nM.addr := slot_of(sA.pw, sA.st.h);
    endif;
    nM.data := desc[nM.addr];
  endif;

  -- the write-back of the last W lands at the end of this cycle and never meets a read
  if wb_v then
    if nM.v & nM.kind != CFG then
      assert nM.addr != wb_slot "slot read and written in one cycle";
    endif;
    desc[wb_slot] := wb_data;
  endif;
  if pb_v then
    if nM.v then
      assert nM.pw != pb_pw "park read and written in one cycle";
    endif;
    park[pb_pw] := pb_data;
  endif;

  -- W: no table entry that an operation read has changed since it was read
  nwb_v := false; undefine nwb_slot; undefine nwb_data;
  npb_v := false; undefine npb_pw; undefine npb_data;
  cev.v := false; undefine cev.pw;
  rel_now := false;
  undefine rel_to;
  nfw_v := false; undefine nfw_pw; undefine nfw_work; undefine nfw_pend;
  if sW.v then
    p := sW.pw;
    assert sW.st.h = state[p].h & sW.st.cnt = state[p].cnt
         & sW.st.blocked = state[p].blocked & sW.st.park_v = state[p].park_v
         "state changed between R and W";
    assert sW.cfgver = cfgver[p] & sW.cfgen = cfgen[p] "configuration changed between R and W";
    assert sW.st.park_v -> sW.pdata = park[p] "park changed between A and W";
    if sW.kind != CFG & sW.st.cnt > 0 & sW.kind = HEAD then
      assert sW.data = desc[sW.addr] "slot changed between A and W";
    endif;
    st := sW.st;
    if sW.kind = CFG then
      cfgen[p] := sW.en;
      cfgver[p] := (cfgver[p] + 1) % 4;
    elsif sW.kind = ARR then
      store := sW.cfgen & st.cnt < NSL;
      if store then
        assert sW.addr = slot_of(p, (st.h + st.cnt) % NTK) "arrival slot address";
        nwb_v := true; nwb_slot := sW.addr; nwb_data := (st.h + st.cnt) % NTK;
        st.cnt := st.cnt + 1;
      elsif sW.cfgen & !st.park_v then
        npb_v := true; npb_pw := p; npb_data := (st.h + NSL) % NTK;
        st.park_v := true;
      endif;
      cev.v := true; cev.pw := p;
    else
      age_now := false;
      if st.cnt > 0 then
        rel_now := room_w[p];
        rel_to := p;
        age_now := !rel_now & expired[p];
        if rel_now | age_now then
          assert sW.data = st.h "head slot holds another ticket";
          st.h := (st.h + 1) % NTK;
          st.cnt := st.cnt - 1;
          st.blocked := false;
          expired[p] := false;
          progress[p] := true;
          if st.park_v then
            -- the parked ticket moves into the slot just freed
            nwb_v := true; nwb_slot := slot_of(p, (st.h + st.cnt) % NTK); nwb_data := sW.pdata;
            st.cnt := st.cnt + 1;
            st.park_v := false;
          endif;
        else
          st.blocked := true;
        endif;
      endif;
      if rel_now then
        cev.v := true; cev.pw := p;
      endif;
    endif;
    state[p] := st;
    nwork := st.cnt > 0 & !st.blocked;
    npend := st.blocked;
    narm := st.blocked;
    -- flags are written one cycle later
    nfw_v := true; nfw_pw := p; nfw_work := nwork; nfw_pend := npend;
    if !narm then expired[p] := false; endif;
  endif;
  if other != NPW then
    rel_now := true;
    rel_to := other;
  endif;

  wb_v := nwb_v;
  if nwb_v then wb_slot := nwb_slot; wb_data := nwb_data; else undefine wb_slot; undefine wb_data; endif;
  pb_v := npb_v;
  if npb_v then pb_pw := npb_pw; pb_data := npb_data; else undefine pb_pw; undefine pb_data; endif;

  -- release port and queues
  for c: pw_t do
    if rel_v & rel_ch = c then
      assert queue[c] < QCAP "release into a full queue";
      queue[c] := queue[c] + 1;
    endif;
  endfor;
  if d0 & queue[0] > 0 then queue[0] := queue[0] - 1; endif;
  if d1 & queue[1] > 0 then queue[1] := queue[1] - 1; endif;
  rel_v := rel_now;
  if rel_now then rel_ch := rel_to; else undefine rel_ch; endif;

  -- Counters: address latched, data registered, add and write. The read in
  -- c1 and the write in c3 are two cycles apart, so an increment is lost
  -- exactly when another one of the same counter is in c2 or c3 at its read.
  -- That is checked directly instead of carrying counter values.
  if c1.v & c3.v then
    assert c1.pw != c3.pw "counter read and written in one cycle";
  endif;
  if c1.v & c2.v then
    assert c1.pw != c2.pw "counter read before an earlier increment is written";
  endif;
  c3 := c2;
  c2 := c1;
  c1.v := cev.v;
  if cev.v then
    c1.pw := cev.pw;
  else
    undefine c1.pw;
  endif;

  -- delayed flag write
  if fw_v then
    work[fw_pw] := fw_work;
    pend[fw_pw] := fw_pend;
  endif;
  fw_v := nfw_v;
  if nfw_v then
    fw_pw := nfw_pw; fw_work := nfw_work; fw_pend := nfw_pend;
  else
    undefine fw_pw; undefine fw_work; undefine fw_pend;
  endif;

  -- deadline table and scanner
  if dtw_v then armed[dtw_pw] := dtw_armed; endif;
  if sW.v then
    dtw_v := true; dtw_pw := sW.pw; dtw_armed := state[sW.pw].blocked;
  else
    dtw_v := false; undefine dtw_pw; undefine dtw_armed;
  endif;

  -- an operation marks its pseudowire as it passes R
  if sR.v & sR.kind = HEAD then
    due[sR.pw] := false;
    arr_last[sR.pw] := false;
  endif;
  if sR.v & sR.kind = ARR then
    arr_last[sR.pw] := true;
  endif;

  -- issue side effects
  if pick_v then
    rr := (pick_q + 1) % NPW;
  endif;
  if !keep then
    chk_v := pick_v;
    if pick_v then chk_q := pick_q; else undefine chk_q; endif;
  endif;
  if !keep | !pick_v then
    pick_v := have_cand;
    if have_cand then pick_q := pick; else undefine pick_q; endif;
  endif;
  for q: pw_t do avail_q[q] := avail_next[q]; endfor;

  -- an operation in M may book its pseudowire's next head operation
  chain_q := chain;
  if chain then chain_pw := sM.pw; else undefine chain_pw; endif;
  if issue_arr then
    next_tk[arr_pw] := (next_tk[arr_pw] + 1) % NTK;
    arr_v := false;
    undefine arr_pw;
  endif;
  if issue_cfg then
    cfg_v := false;
    undefine cfg_pw;
    undefine cfg_en;
  endif;
  if issue_arr | issue_head then
    turn_arr := !issue_arr;
  endif;
  -- W sees rel_ready two cycles late
  for c: pw_t do
    room_w[c] := room_q[c];
    room_q[c] := rel_ready[c];
  endfor;

  -- Once no release can still reach a channel's queue before it empties, only
  -- whether the queue is empty matters, so its count is kept at one to save states.
  for c: pw_t do
    if queue[c] > 1 & !room_q[c] & !room_w[c] & !(rel_now & rel_to = c) then
      queue[c] := 1;
    endif;
  endfor;

  -- the registered scan compare sets due after R has cleared it, so a set wins
  if hit_v then due[hit_pw] := true; endif;
  hit_v := armed[scan] & expired[scan];
  if hit_v then hit_pw := scan; else undefine hit_pw; endif;
  scan := (scan + 1) % NPW;

  -- stages move on
  sW := sM;
  sM := nM;
  sA := nA;
  sR := nR;

  -- progress: nothing waits without bound
  if arr_v then
    assert wait_arr < WAIT "arrival waits without bound";
    wait_arr := wait_arr + 1;
  else
    wait_arr := 0;
  endif;
  if cfg_v then
    assert wait_cfg < WAIT "configuration write waits without bound";
    wait_cfg := wait_cfg + 1;
  else
    wait_cfg := 0;
  endif;
  for q: pw_t do
    if progress[q] | state[q].cnt = 0 | !(room_q[q] | expired[q]) then
      wait_pw[q] := 0;
    else
      assert wait_pw[q] < WAIT "head waits without bound";
      wait_pw[q] := wait_pw[q] + 1;
    endif;
  endfor;
end;
end;

invariant "one operation per pseudowire in R, A and M"
  (sR.v & sA.v -> sR.pw != sA.pw) & (sR.v & sM.v -> sR.pw != sM.pw)
  & (sA.v & sM.v -> sA.pw != sM.pw);
