-- ============================================================================
-- kmtt_messages.m : lookup, miss, fill and invalidation message model
-- ============================================================================

const
  WALKER_CANCELS : true;
  NPAGE          : 2;
  NLOOK          : 2;
  NTAG           : 2;
  NWALK          : 2;

type
  page_t      : 0..NPAGE-1;
  look_t      : 0..NLOOK-1;
  tag_t       : 0..NTAG-1;
  walk_t      : 0..NWALK-1;
  frame_t     : enum { NOMAP, F0, F1 };
  env_look_t  : enum { E_IDLE, E_REQ, E_OUT };
  blk_look_t  : enum { B_NONE, B_PIPE, B_MQ, B_RSP };
  entry_t     : enum { M_FREE, M_SEND, M_WALK, M_ANSWERED };
  walk_st_t   : enum { W_NONE, W_HELD, W_READ };
  env_inv_t   : enum { I_NONE, I_REQ, I_OUT, I_DONE };
  blk_inv_t   : enum { BI_NONE, BI_QUEUED, BI_DRAIN };

var
  -- environment: page table, requesters, walker
  pt          : array [page_t] of frame_t;
  stale_ok    : array [page_t] of boolean;
  env_look    : array [look_t] of record
                  st   : env_look_t;
                  page : page_t;
                end;
  env_inv     : env_inv_t;
  inv_lo      : page_t;
  inv_hi      : page_t;
  resets_left : 0..1;
  in_reset    : boolean;
  epoch       : boolean;
  walker      : array [walk_t] of record
                  st    : walk_st_t;
                  tag   : tag_t;
                  page  : page_t;
                  val   : frame_t;
                  epoch : boolean;
                end;

  -- block
  cache       : array [page_t] of frame_t;
  blk_look    : array [look_t] of record
                  st    : blk_look_t;
                  page  : page_t;
                  val   : frame_t;
                  entry : tag_t;
                  drain : boolean;
                end;
  mq          : array [tag_t] of record
                  st     : entry_t;
                  look   : look_t;
                  page   : page_t;
                  leader : tag_t;
                  poison : boolean;
                  val    : frame_t;
                  epoch  : boolean;
                end;
  blk_inv     : blk_inv_t;

-- helpers

function covered(p : page_t) : boolean;
begin
  return inv_lo <= p & p <= inv_hi;
end;

function is_leader(t : tag_t) : boolean;
begin
  return (mq[t].st = M_SEND | mq[t].st = M_WALK) & mq[t].leader = t;
end;

procedure clear_look(i : look_t);
begin
  blk_look[i].st := B_NONE;
  undefine blk_look[i].page;
  undefine blk_look[i].val;
  undefine blk_look[i].entry;
  blk_look[i].drain := false;
end;

procedure clear_entry(t : tag_t);
begin
  mq[t].st := M_FREE;
  undefine mq[t].look;
  undefine mq[t].page;
  undefine mq[t].leader;
  mq[t].poison := false;
  undefine mq[t].val;
  undefine mq[t].epoch;
end;

procedure clear_walk(w : walk_t);
begin
  walker[w].st := W_NONE;
  undefine walker[w].tag;
  undefine walker[w].page;
  undefine walker[w].val;
  undefine walker[w].epoch;
end;

-- responses after inv_done carry no removed translation
procedure check_response(p : page_t; v : frame_t);
begin
  if v != NOMAP & v != pt[p] & !stale_ok[p] then
    error "response carries a translation removed by a completed invalidation";
  endif;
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
  for i : look_t do
    env_look[i].st := E_IDLE;
    undefine env_look[i].page;
    clear_look(i);
  endfor;
  for t : tag_t do
    clear_entry(t);
  endfor;
  for w : walk_t do
    clear_walk(w);
  endfor;
  env_inv := I_NONE;
  undefine inv_lo;
  undefine inv_hi;
  blk_inv := BI_NONE;
  resets_left := 1;
  in_reset := false;
  epoch := false;
endstartstate;
endruleset;

-- requester

ruleset i : look_t; p : page_t do
rule "lookup request"
  env_look[i].st = E_IDLE
==>
  env_look[i].st := E_REQ;
  env_look[i].page := p;
endrule;
endruleset;

ruleset i : look_t do
rule "lookup accept"
  env_look[i].st = E_REQ & !in_reset
==>
  if blk_look[i].st != B_NONE then
    error "lookup accepted while the block still holds it";
  endif;
  env_look[i].st := E_OUT;
  blk_look[i].st := B_PIPE;
  blk_look[i].page := env_look[i].page;
endrule;
endruleset;

-- block: set read, hit or miss into the miss queue

ruleset i : look_t; t : tag_t do
rule "lookup read"
  blk_look[i].st = B_PIPE & mq[t].st = M_FREE
  & (cache[blk_look[i].page] != NOMAP | forall u : tag_t do u < t -> mq[u].st != M_FREE endforall)
==>
  var p : page_t;
  var l : tag_t;
  var found : boolean;
begin
  p := blk_look[i].page;
  if cache[p] != NOMAP then
    blk_look[i].st := B_RSP;
    blk_look[i].val := cache[p];
  else
    found := false;
    for u : tag_t do
      if is_leader(u) & mq[u].page = p then
        found := true;
        l := u;
      endif;
    endfor;
    mq[t].look := i;
    mq[t].page := p;
    if found then
      mq[t].st := M_WALK;
      mq[t].leader := l;
    else
      mq[t].st := M_SEND;
      mq[t].leader := t;
    endif;
    blk_look[i].st := B_MQ;
    blk_look[i].entry := t;
  endif;
endrule;
endruleset;

-- miss: leader to the walker

ruleset t : tag_t; w : walk_t do
rule "miss"
  mq[t].st = M_SEND & mq[t].leader = t & !in_reset
  & walker[w].st = W_NONE
  & (forall u : tag_t do u < t -> !(mq[u].st = M_SEND & mq[u].leader = u) endforall)
==>
  mq[t].st := M_WALK;
  mq[t].epoch := epoch;
  walker[w].st := W_HELD;
  walker[w].tag := t;
  walker[w].page := mq[t].page;
  walker[w].epoch := epoch;
endrule;
endruleset;

-- walker reads the page table after it takes the miss

ruleset w : walk_t do
rule "walk"
  walker[w].st = W_HELD
==>
  walker[w].st := W_READ;
  walker[w].val := pt[walker[w].page];
endrule;
endruleset;

-- fill: translation or fault

ruleset w : walk_t do
rule "fill"
  walker[w].st = W_READ & !in_reset
==>
  var t : tag_t;
  var p : page_t;
  var v : frame_t;
begin
  t := walker[w].tag;
  p := walker[w].page;
  v := walker[w].val;
  if mq[t].st = M_WALK & mq[t].leader = t & mq[t].page = p then
    if mq[t].epoch != walker[w].epoch then
      error "fill of a walk sent before the core reset answers a later miss";
    endif;
    if mq[t].poison then
      mq[t].st := M_SEND;
      mq[t].poison := false;
      undefine mq[t].epoch;
    else
      if v != NOMAP then
        cache[p] := v;
      endif;
      for u : tag_t do
        if mq[u].st = M_WALK & mq[u].leader = t then
          mq[u].st := M_ANSWERED;
          mq[u].val := v;
          undefine mq[u].leader;
          undefine mq[u].epoch;
          mq[u].poison := false;
        endif;
      endfor;
    endif;
  endif;
  clear_walk(w);
endrule;
endruleset;

-- answer into the response path

ruleset i : look_t do
rule "answer"
  blk_look[i].st = B_MQ & mq[blk_look[i].entry].st = M_ANSWERED
==>
  blk_look[i].st := B_RSP;
  blk_look[i].val := mq[blk_look[i].entry].val;
  clear_entry(blk_look[i].entry);
  undefine blk_look[i].entry;
endrule;
endruleset;

-- response

ruleset i : look_t do
rule "response"
  blk_look[i].st = B_RSP & !in_reset
==>
  if env_look[i].st != E_OUT then
    error "response for a lookup that is not outstanding";
  endif;
  check_response(blk_look[i].page, blk_look[i].val);
  env_look[i].st := E_IDLE;
  undefine env_look[i].page;
  clear_look(i);
endrule;
endruleset;

-- page table change, then the invalidation

ruleset p : page_t; v : frame_t; wide : boolean do
rule "remap"
  env_inv = I_NONE & v != pt[p]
==>
  pt[p] := v;
  stale_ok[p] := true;
  env_inv := I_REQ;
  if wide then
    inv_lo := 0;
    inv_hi := NPAGE-1;
  else
    inv_lo := p;
    inv_hi := p;
  endif;
endrule;
endruleset;

rule "invalidation accept"
  env_inv = I_REQ & blk_inv = BI_NONE & !in_reset
==>
  env_inv := I_OUT;
  blk_inv := BI_QUEUED;
endrule;

-- start: poison walks, cut the set, mark answers to drain
rule "invalidation start"
  blk_inv = BI_QUEUED
==>
  for t : tag_t do
    if mq[t].st = M_WALK & mq[t].leader = t & covered(mq[t].page) then
      mq[t].poison := true;
    endif;
  endfor;
  for p : page_t do
    if covered(p) then
      cache[p] := NOMAP;
    endif;
  endfor;
  for i : look_t do
    if blk_look[i].st = B_RSP then
      blk_look[i].drain := true;
    endif;
    if blk_look[i].st = B_MQ then
      if mq[blk_look[i].entry].st = M_ANSWERED then
        blk_look[i].drain := true;
      endif;
    endif;
  endfor;
  blk_inv := BI_DRAIN;
endrule;

rule "inv_done"
  blk_inv = BI_DRAIN & !in_reset
  & forall i : look_t do !blk_look[i].drain endforall
==>
  if env_inv != I_OUT then
    error "inv_done without an outstanding invalidation";
  endif;
  for p : page_t do
    if covered(p) then
      stale_ok[p] := false;
    endif;
  endfor;
  env_inv := I_DONE;
  blk_inv := BI_NONE;
endrule;

-- core reset

rule "rst_n assert"
  resets_left = 1 & !in_reset
==>
  resets_left := 0;
  in_reset := true;
  epoch := !epoch;
  for p : page_t do
    cache[p] := NOMAP;
  endfor;
  for i : look_t do
    clear_look(i);
    if env_look[i].st = E_OUT then
      env_look[i].st := E_IDLE;
      undefine env_look[i].page;
    endif;
  endfor;
  for t : tag_t do
    clear_entry(t);
  endfor;
  if env_inv = I_OUT then
    env_inv := I_REQ;
  endif;
  blk_inv := BI_NONE;
  if WALKER_CANCELS then
    for w : walk_t do
      clear_walk(w);
    endfor;
  endif;
endrule;

rule "rst_n release"
  in_reset
==>
  in_reset := false;
endrule;

-- properties

invariant "group member waits on a live leader of its page"
  forall t : tag_t do
    (mq[t].st = M_WALK | mq[t].st = M_SEND)
    -> (is_leader(mq[t].leader) & mq[mq[t].leader].page = mq[t].page)
  endforall;

invariant "one miss outstanding per page"
  forall t : tag_t do forall u : tag_t do
    (t != u & is_leader(t) & is_leader(u)) -> mq[t].page != mq[u].page
  endforall endforall;

liveness "every lookup and invalidation is answered"
  forall i : look_t do env_look[i].st != E_OUT endforall
  & env_inv != I_OUT;
