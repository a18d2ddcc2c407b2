-- ============================================================================
-- kmtt_pipeline.m : one bank, cycle by cycle, one set
-- ============================================================================

const
  NPAGE          : 2;
  NLOOK          : 2;
  NENTRY         : 2;
  NSLOT          : 2;
  NSKID          : 2;
  W_AGE          : 3;
  FDONE_AGE      : 4;
  IOP_DONE_AGE   : 3;
  JOIN_BYPASS    : true;

type
  page_t   : 0..NPAGE-1;
  look_t   : 0..NLOOK-1;
  entry_t  : 0..NENTRY-1;
  stage_t  : 1..3;
  slot_t   : 0..NSLOT;
  frame_t  : enum { NOMAP, F0, F1 };
  lk_st_t  : enum { L_IDLE, L_SKID, L_PIPE, L_MQ, L_RSPQ };
  kind_t   : enum { P_NONE, P_LOOKUP, P_TOKEN };
  mq_st_t  : enum { FREE, SEND, WALK, FILLING, ANSWERED, DELIVERING };
  walk_st_t: enum { W_NONE, W_HELD, W_READ };
  fi_st_t  : enum { FI_EMPTY, FI_HELD, FI_OFFER };
  eng_st_t : enum { E_IDLE, E_FILL, E_INV };
  inv_st_t : enum { I_NONE, I_WAIT, I_VALID, I_OUT, I_DONE };
  iq_st_t  : enum { IQ_EMPTY, IQ_QUEUED, IQ_RUN, IQ_DRAIN_MQ, IQ_DRAIN_RQ };

  pipe_t   : record
               kind  : kind_t;
               look  : look_t;
               entry : entry_t;
               hit   : boolean;
               val   : frame_t;
             end;
  entry_rec_t : record
               st     : mq_st_t;
               look   : look_t;
               page   : page_t;
               leader : entry_t;
               poison : boolean;
               val    : frame_t;
             end;
  mq_t     : array [entry_t] of entry_rec_t;
  pipes_t  : array [stage_t] of pipe_t;

var
  -- environment: page table, requester, walker, invalidation source
  pt         : array [page_t] of frame_t;
  stale_ok   : array [page_t] of boolean;
  req_valid  : boolean;
  req_page   : page_t;
  inv_env    : inv_st_t;
  inv_lo     : page_t;
  inv_hi     : page_t;
  wk         : array [entry_t] of record
                 st   : walk_st_t;
                 page : page_t;
                 val  : frame_t;
               end;
  fill_valid : boolean;
  fill_tag   : entry_t;

  -- port input and output
  req_ready  : boolean;
  skid       : array [0..NSKID-1] of look_t;
  skid_n     : 0..NSKID;
  slots      : slot_t;
  lk         : array [look_t] of record
                 st        : lk_st_t;
                 page      : page_t;
                 must_join : boolean;
               end;
  pipe       : pipes_t;
  rq         : array [0..NSLOT-1] of record
                 look : look_t;
                 val  : frame_t;
               end;
  rq_n       : slot_t;

  -- set, miss queue, fill input, engine, invalidation queue
  cache      : array [page_t] of frame_t;
  mq         : mq_t;
  miss_valid : boolean;
  miss_tag   : entry_t;
  fi         : record
                 st   : fi_st_t;
                 tag  : entry_t;
                 page : page_t;
                 val  : frame_t;
               end;
  eng        : record
                 st   : eng_st_t;
                 age  : 1..W_AGE;
                 tag  : entry_t;
                 page : page_t;
                 val  : frame_t;
               end;
  fd         : record
                 pend : boolean;
                 age  : 1..FDONE_AGE;
                 tag  : entry_t;
                 val  : frame_t;
               end;
  iq         : record
                 st    : iq_st_t;
                 w_age : 1..IOP_DONE_AGE;
                 snap  : array [entry_t] of boolean;
                 left  : slot_t;
               end;

-- helpers

function covered(p : page_t) : boolean;
begin
  return inv_lo <= p & p <= inv_hi;
end;

function live_leader(m : mq_t; t : entry_t) : boolean;
begin
  return (m[t].st = SEND | m[t].st = WALK | m[t].st = FILLING) & m[t].leader = t;
end;

function member_of(m : mq_t; u : entry_t; t : entry_t) : boolean;
begin
  return (m[u].st = WALK | m[u].st = FILLING | m[u].st = SEND) & m[u].leader = t;
end;

function answered_count() : slot_t;
var n : 0..NENTRY;
begin
  n := 0;
  for t : entry_t do
    if mq[t].st = ANSWERED then
      n := n + 1;
    endif;
  endfor;
  if n > NSLOT then
    return NSLOT;
  endif;
  return n;
end;

function fill_offer() : boolean;
begin
  return fi.st = FI_OFFER & !mq[fi.tag].poison;
end;

function token_ready() : boolean;
begin
  return slots > 0 & exists t : entry_t do mq[t].st = ANSWERED endexists;
end;

function lookup_wants() : boolean;
begin
  return !token_ready() & skid_n > 0;
end;

function maint_read_wants() : boolean;
begin
  return eng.st = E_IDLE & (fill_offer() | iq.st = IQ_QUEUED);
end;

procedure clear_pipe(var s : pipe_t);
begin
  s.kind := P_NONE;
  undefine s.look;
  undefine s.entry;
  undefine s.hit;
  undefine s.val;
end;

procedure free_entry(t : entry_t);
begin
  mq[t].st := FREE;
  undefine mq[t].look;
  undefine mq[t].page;
  undefine mq[t].leader;
  mq[t].poison := false;
  undefine mq[t].val;
end;

procedure answer_group(m : mq_t; t : entry_t; v : frame_t);
begin
  for u : entry_t do
    if member_of(m, u, t) then
      mq[u].st := ANSWERED;
      mq[u].val := v;
      undefine mq[u].leader;
      mq[u].poison := false;
    endif;
  endfor;
end;

procedure rewalk_group(t : entry_t);
begin
  mq[t].st := SEND;
  mq[t].poison := false;
end;

procedure push_response(i : look_t; v : frame_t);
begin
  if rq_n >= NSLOT then
    error "response queue over-used";
  endif;
  rq[rq_n].look := i;
  rq[rq_n].val := v;
  rq_n := rq_n + 1;
  lk[i].st := L_RSPQ;
end;

-- start

ruleset m0 : boolean; m1 : boolean do
startstate "page table"
  pt[0] := (m0 ? F0 : NOMAP);
  pt[1] := (m1 ? F0 : NOMAP);
  for p : page_t do
    stale_ok[p] := false;
    cache[p] := NOMAP;
  endfor;
  req_valid := false;
  undefine req_page;
  inv_env := I_NONE;
  undefine inv_lo;
  undefine inv_hi;
  for t : entry_t do
    wk[t].st := W_NONE;
    undefine wk[t].page;
    undefine wk[t].val;
    free_entry(t);
  endfor;
  fill_valid := false;
  undefine fill_tag;
  req_ready := true;
  undefine skid;
  skid_n := 0;
  slots := NSLOT;
  for i : look_t do
    lk[i].st := L_IDLE;
    undefine lk[i].page;
    undefine lk[i].must_join;
  endfor;
  for s : stage_t do
    clear_pipe(pipe[s]);
  endfor;
  undefine rq;
  rq_n := 0;
  miss_valid := false;
  undefine miss_tag;
  fi.st := FI_EMPTY;
  undefine fi.tag;
  undefine fi.page;
  undefine fi.val;
  eng.st := E_IDLE;
  undefine eng.age;
  undefine eng.tag;
  undefine eng.page;
  undefine eng.val;
  fd.pend := false;
  undefine fd.age;
  undefine fd.tag;
  undefine fd.val;
  iq.st := IQ_EMPTY;
  undefine iq.w_age;
  undefine iq.snap;
  undefine iq.left;
endstartstate;
endruleset;

-- environment

ruleset p : page_t do
rule "lookup request"
  !req_valid & exists i : look_t do lk[i].st = L_IDLE endexists
==>
  req_valid := true;
  req_page := p;
endrule;
endruleset;

ruleset p : page_t; v : frame_t; wide : boolean do
rule "remap"
  inv_env = I_NONE & v != pt[p]
==>
  pt[p] := v;
  stale_ok[p] := true;
  inv_env := I_WAIT;
  inv_lo := (wide ? 0 : p);
  inv_hi := (wide ? NPAGE-1 : p);
endrule;
endruleset;

rule "invalidation request"
  inv_env = I_WAIT
==>
  inv_env := I_VALID;
endrule;

-- walker reads the page table after it takes the miss
ruleset t : entry_t do
rule "walk"
  wk[t].st = W_HELD
==>
  wk[t].st := W_READ;
  wk[t].val := pt[wk[t].page];
endrule;

rule "fill request"
  wk[t].st = W_READ & !fill_valid
==>
  fill_valid := true;
  fill_tag := t;
endrule;
endruleset;

-- clock edge

ruleset rsp_ready : boolean; miss_ready : boolean; maint_first : boolean; pick_inv : boolean do
rule "clock"
  (maint_first -> (maint_read_wants() & lookup_wants()))
  & (pick_inv -> (fill_offer() & iq.st = IQ_QUEUED))
==>
  var o_mq      : mq_t;
  var o_pipe    : pipes_t;
  var o_fi_st   : fi_st_t;
  var o_iq_st   : iq_st_t;
  var o_drained : boolean;
  var o_w_seen  : boolean;
  var o_rq_n    : slot_t;
  var o_ready   : boolean;
  var o_miss    : boolean;
  var tok       : boolean;
  var tok_e     : entry_t;
  var issue_lk  : boolean;
  var m_read    : boolean;
  var m_write   : boolean;
  var take_inv  : boolean;
  var popped    : boolean;
  var ans_fault : boolean;
  var ans_fdone : boolean;
  var bypass    : boolean;
  var found     : boolean;
  var lead      : entry_t;
  var e         : entry_t;
  var i         : look_t;
  var p         : page_t;
  var n         : 0..NSKID;
begin
  o_mq    := mq;
  o_pipe  := pipe;
  o_fi_st := fi.st;
  o_iq_st := iq.st;
  o_w_seen  := !isundefined(iq.w_age);
  o_drained := iq.st = IQ_DRAIN_MQ & forall t : entry_t do !iq.snap[t] endforall;
  o_rq_n  := rq_n;
  o_ready := req_ready;
  o_miss  := miss_valid;

  -- slot of the macro port
  tok := token_ready();
  if tok then
    for t : entry_t do
      if mq[t].st = ANSWERED & isundefined(tok_e) then
        tok_e := t;
      endif;
    endfor;
  endif;
  m_write  := eng.st != E_IDLE & eng.age = W_AGE;
  m_read   := !m_write & maint_read_wants() & (!lookup_wants() | maint_first);
  issue_lk := !m_write & !m_read & lookup_wants();
  take_inv := m_read & iq.st = IQ_QUEUED & (!fill_offer() | pick_inv);

  -- install write marks lookups that read before it
  if m_write & eng.st = E_FILL then
    for s : stage_t do
      if o_pipe[s].kind = P_LOOKUP then
        if lk[o_pipe[s].look].page = eng.page & !o_pipe[s].hit then
          lk[o_pipe[s].look].must_join := true;
        endif;
      endif;
    endfor;
  endif;

  -- group answers this cycle: fault fill decode and fdone
  ans_fault := false;
  if o_fi_st = FI_HELD then
    e := fi.tag;
    if !(o_mq[e].st = WALK & o_mq[e].leader = e & o_mq[e].page = fi.page) then
      error "fill for no outstanding walk";
    endif;
    ans_fault := !o_mq[e].poison & fi.val = NOMAP;
  endif;
  ans_fdone := false;
  if fd.pend then
    ans_fdone := fd.age = FDONE_AGE;
  endif;

  -- response leaves
  popped := false;
  if rsp_ready & rq_n > 0 then
    i := rq[0].look;
    if lk[i].st != L_RSPQ then
      error "response for a lookup that is not waiting";
    endif;
    p := lk[i].page;
    if rq[0].val != NOMAP & rq[0].val != pt[p] & !stale_ok[p] then
      error "response carries a translation removed by a completed invalidation";
    endif;
    lk[i].st := L_IDLE;
    undefine lk[i].page;
    undefine lk[i].must_join;
    for k : 0..NSLOT-1 do
      if k + 1 < rq_n then
        rq[k] := rq[k + 1];
      endif;
    endfor;
    rq_n := rq_n - 1;
    undefine rq[rq_n];
    slots := slots + 1;
    popped := true;
    if iq.st = IQ_DRAIN_RQ then
      if iq.left > 0 then
        iq.left := iq.left - 1;
      endif;
    endif;
  endif;

  -- group answers
  if ans_fault then
    answer_group(o_mq, fi.tag, NOMAP);
  endif;
  if ans_fdone then
    answer_group(o_mq, fd.tag, fd.val);
  endif;

  -- S4: hit, miss or answer token
  if o_pipe[3].kind = P_LOOKUP then
    i := o_pipe[3].look;
    if o_pipe[3].hit then
      push_response(i, o_pipe[3].val);
    else
      slots := slots + 1;
      p := lk[i].page;
      found := false;
      for t : entry_t do
        if live_leader(o_mq, t) & o_mq[t].page = p then
          found := true;
          lead := t;
        endif;
      endfor;
      undefine e;
      for t : entry_t do
        if o_mq[t].st = FREE & isundefined(e) then
          e := t;
        endif;
      endfor;
      if isundefined(e) then
        error "miss queue full";
      endif;
      mq[e].look := i;
      mq[e].page := p;
      mq[e].poison := false;
      bypass := false;
      if found & JOIN_BYPASS then
        if ans_fault then
          if fi.tag = lead then
            bypass := true;
            mq[e].st := ANSWERED;
            mq[e].val := NOMAP;
          endif;
        endif;
        if ans_fdone then
          if fd.tag = lead then
            bypass := true;
            mq[e].st := ANSWERED;
            mq[e].val := fd.val;
          endif;
        endif;
      endif;
      if found then
        if !bypass then
          mq[e].st := WALK;
          mq[e].leader := lead;
        endif;
      else
        if lk[i].must_join then
          error "page walked twice for one fill";
        endif;
        mq[e].st := SEND;
        mq[e].leader := e;
      endif;
      lk[i].st := L_MQ;
      lk[i].must_join := false;
    endif;
  elsif o_pipe[3].kind = P_TOKEN then
    e := o_pipe[3].entry;
    if mq[e].st != DELIVERING then
      error "answer token for an entry that is not delivering";
    endif;
    push_response(mq[e].look, mq[e].val);
    free_entry(e);
    if o_iq_st = IQ_DRAIN_MQ | o_iq_st = IQ_RUN then
      if !isundefined(iq.snap[e]) then
        iq.snap[e] := false;
      endif;
    endif;
  endif;

  -- fdone countdown
  if fd.pend then
    if fd.age = FDONE_AGE then
      fd.pend := false;
      undefine fd.age;
      undefine fd.tag;
      undefine fd.val;
    else
      fd.age := fd.age + 1;
    endif;
  endif;

  -- S1 to S3 shift
  pipe[3] := o_pipe[2];
  pipe[2] := o_pipe[1];
  clear_pipe(pipe[1]);

  -- S1: issue token or lookup
  if tok then
    mq[tok_e].st := DELIVERING;
    slots := slots - 1;
    pipe[1].kind := P_TOKEN;
    pipe[1].entry := tok_e;
  elsif issue_lk then
    i := skid[0];
    pipe[1].kind := P_LOOKUP;
    pipe[1].look := i;
    pipe[1].hit := cache[lk[i].page] != NOMAP;
    if cache[lk[i].page] != NOMAP then
      pipe[1].val := cache[lk[i].page];
    endif;
    lk[i].st := L_PIPE;
    for k : 0..NSKID-2 do
      if k + 1 < skid_n then
        skid[k] := skid[k + 1];
      endif;
    endfor;
    skid_n := skid_n - 1;
    undefine skid[skid_n];
  endif;

  -- engine write at W
  if m_write then
    if eng.st = E_FILL then
      cache[eng.page] := eng.val;
      fd.pend := true;
      fd.age := 1;
      fd.tag := eng.tag;
      fd.val := eng.val;
    else
      for q : page_t do
        if covered(q) then
          cache[q] := NOMAP;
        endif;
      endfor;
      iq.w_age := 1;
    endif;
    eng.st := E_IDLE;
    undefine eng.age;
    undefine eng.tag;
    undefine eng.page;
    undefine eng.val;
  elsif eng.st != E_IDLE then
    eng.age := eng.age + 1;
  endif;

  -- fill input: decode, withdraw, take
  if o_fi_st = FI_HELD then
    e := fi.tag;
    if o_mq[e].poison then
      rewalk_group(e);
      fi.st := FI_EMPTY;
    elsif fi.val = NOMAP then
      fi.st := FI_EMPTY;
    else
      fi.st := FI_OFFER;
    endif;
  elsif o_fi_st = FI_OFFER then
    if o_mq[fi.tag].poison then
      rewalk_group(fi.tag);
      fi.st := FI_EMPTY;
    elsif m_read & !take_inv then
      mq[fi.tag].st := FILLING;
      eng.st := E_FILL;
      eng.age := 1;
      eng.tag := fi.tag;
      eng.page := fi.page;
      eng.val := fi.val;
      fi.st := FI_EMPTY;
    endif;
  endif;
  if fi.st = FI_EMPTY then
    undefine fi.tag;
    undefine fi.page;
    undefine fi.val;
  endif;

  -- engine takes the invalidation: poison walks in flight
  if take_inv then
    for t : entry_t do
      if o_mq[t].st = WALK & o_mq[t].leader = t & covered(o_mq[t].page) then
        if mq[t].st = WALK | mq[t].st = SEND then
          mq[t].poison := true;
        endif;
      endif;
    endfor;
    eng.st := E_INV;
    eng.age := 1;
    iq.st := IQ_RUN;
  endif;

  -- fill transfer
  if fill_valid & o_fi_st = FI_EMPTY then
    e := fill_tag;
    fi.st := FI_HELD;
    fi.tag := e;
    fi.page := wk[e].page;
    fi.val := wk[e].val;
    wk[e].st := W_NONE;
    undefine wk[e].page;
    undefine wk[e].val;
    fill_valid := false;
    undefine fill_tag;
  endif;

  -- miss transfer
  if o_miss & miss_ready then
    e := miss_tag;
    if !(o_mq[e].st = SEND & o_mq[e].leader = e) then
      error "miss for an entry that is not a leader in SEND";
    endif;
    if wk[e].st != W_NONE then
      error "walker already holds this tag";
    endif;
    mq[e].st := WALK;
    wk[e].st := W_HELD;
    wk[e].page := mq[e].page;
  endif;
  miss_valid := false;
  undefine miss_tag;
  for t : entry_t do
    if mq[t].st = SEND & mq[t].leader = t & !miss_valid then
      miss_valid := true;
      miss_tag := t;
    endif;
  endfor;

  -- lookup transfer
  if req_valid & o_ready then
    undefine i;
    for j : look_t do
      if lk[j].st = L_IDLE & isundefined(i) then
        i := j;
      endif;
    endfor;
    if slots = 0 | skid_n = NSKID then
      error "lookup accepted without a response slot";
    endif;
    lk[i].st := L_SKID;
    lk[i].page := req_page;
    lk[i].must_join := false;
    skid[skid_n] := i;
    skid_n := skid_n + 1;
    slots := slots - 1;
    req_valid := false;
    undefine req_page;
  endif;

  -- invalidation queue
  if o_iq_st = IQ_RUN then
    if o_w_seen then
      if iq.w_age = IOP_DONE_AGE then
        for t : entry_t do
          iq.snap[t] := (o_mq[t].st = ANSWERED | o_mq[t].st = DELIVERING) & mq[t].st != FREE;
        endfor;
        undefine iq.w_age;
        iq.st := IQ_DRAIN_MQ;
      else
        iq.w_age := iq.w_age + 1;
      endif;
    endif;
  elsif o_iq_st = IQ_DRAIN_MQ then
    -- occupancy is read a cycle after the last snapped answer is written
    if o_drained then
      undefine iq.snap;
      iq.left := o_rq_n - (popped ? 1 : 0);
      iq.st := IQ_DRAIN_RQ;
    endif;
  elsif o_iq_st = IQ_DRAIN_RQ then
    if iq.left = 0 then
      if inv_env != I_OUT then
        error "inv_done without an outstanding invalidation";
      endif;
      for q : page_t do
        if covered(q) then
          stale_ok[q] := false;
        endif;
      endfor;
      inv_env := I_DONE;
      iq.st := IQ_EMPTY;
      undefine iq.left;
    endif;
  elsif o_iq_st = IQ_EMPTY & inv_env = I_VALID then
    inv_env := I_OUT;
    iq.st := IQ_QUEUED;
  endif;

  -- registered ready
  req_ready := slots > answered_count() & skid_n < NSKID;
endrule;
endruleset;

-- ownership

function holders(i : look_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for k : 0..NSKID-1 do
    if k < skid_n then
      if skid[k] = i then n := n + 1; endif;
    endif;
  endfor;
  for s : stage_t do
    if pipe[s].kind = P_LOOKUP then
      if pipe[s].look = i then n := n + 1; endif;
    endif;
  endfor;
  for t : entry_t do
    if mq[t].st != FREE then
      if mq[t].look = i then n := n + 1; endif;
    endif;
  endfor;
  for k : 0..NSLOT-1 do
    if k < rq_n then
      if rq[k].look = i then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "each lookup is held in exactly one place"
  forall i : look_t do
    holders(i) = (lk[i].st = L_IDLE ? 0 : 1)
  endforall;

invariant "response slots are conserved"
  slots + skid_n + rq_n
  + (pipe[1].kind != P_NONE ? 1 : 0)
  + (pipe[2].kind != P_NONE ? 1 : 0)
  + (pipe[3].kind != P_NONE ? 1 : 0) = NSLOT;

invariant "an entry delivers only with its token in flight"
  forall t : entry_t do
    mq[t].st = DELIVERING
    -> exists s : stage_t do pipe[s].kind = P_TOKEN & pipe[s].entry = t endexists
  endforall;

invariant "group member waits on a live leader of its page"
  forall t : entry_t do
    (mq[t].st = SEND | mq[t].st = WALK | mq[t].st = FILLING)
    -> (live_leader(mq, mq[t].leader) & mq[mq[t].leader].page = mq[t].page)
  endforall;

invariant "one walk outstanding per page"
  forall t : entry_t do forall u : entry_t do
    (t != u & live_leader(mq, t) & live_leader(mq, u)) -> mq[t].page != mq[u].page
  endforall endforall;

liveness "every lookup and invalidation is answered"
  forall i : look_t do lk[i].st = L_IDLE endforall
  & inv_env != I_OUT & inv_env != I_VALID;
