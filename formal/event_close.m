-- Event announcements, results and closing rules of the merger
--
-- Two links each send, per event, at most one candidate and then an
-- end-of-event word. Frames can be lost to CRC errors or to a lock loss, and
-- engines return results in any order. Time is abstract: a deadline or a
-- skew allowance may expire whenever its timer has been started. An event
-- expects the links that are locked when it opens, and a link that has
-- already passed it is marked missing at once.

const
  LINKS : 2;
  EVENTS : 2;
  -- Variants that must fail: the deadline runs only from a returned
  -- result, and the skew allowance closes the event.
  DEADLINE_FROM_EOE : true;
  SKEW_ONLY_MARKS : true;
  -- Variant that must fail: a link whose last word was for the event itself
  -- counts as past it.
  PAST_ONLY_AHEAD : true;

type
  link_t : 0..LINKS-1;
  event_t : 0..EVENTS-1;
  pos_t : 0..2*EVENTS;
  cand_t : enum { ABSENT, PENDING, LOST, BUFFERED, RETURNED };
  ev_t : enum { UNOPENED, OPEN, CLOSED };

var
  -- sources
  cand : array [link_t] of array [event_t] of cand_t;
  pos : array [link_t] of pos_t;          -- next message: 2e candidate, 2e+1 end of event
  locked : array [link_t] of boolean;
  seen : array [link_t] of boolean;      -- a word of the link taken since its last lock loss
  newest : array [link_t] of event_t;    -- the event of the last such word, undefined without one

  -- merger
  state : array [event_t] of ev_t;
  announced : array [event_t] of array [link_t] of boolean;
  count : array [event_t] of array [link_t] of 0..1;
  returned : array [event_t] of array [link_t] of 0..1;
  missing : array [event_t] of array [link_t] of boolean;
  excluded : array [event_t] of array [link_t] of boolean;
  past : array [event_t] of array [link_t] of boolean;    -- marked missing at open as past the event
  timer_eoe : array [event_t] of boolean;
  timer_result : array [event_t] of boolean;
  alone : 0..2*LINKS*EVENTS;
  may_lose_lock : boolean;

procedure open_event(e : event_t);
begin
  if state[e] = UNOPENED then
    state[e] := OPEN;
    for l : link_t do
      past[e][l] := false;
      if seen[l] then
        past[e][l] := newest[l] > e | (!PAST_ONLY_AHEAD & newest[l] = e);
      endif;
      excluded[e][l] := !locked[l];
      missing[e][l] := locked[l] & past[e][l];
    endfor;
  endif;
end;

function may_close(e : event_t) : boolean;
begin
  for l : link_t do
    if !excluded[e][l] then
      if !announced[e][l] & !missing[e][l] then return false; endif;
      if announced[e][l] & returned[e][l] != count[e][l] then return false; endif;
    endif;
  endfor;
  return true;
end;

function outstanding(e : event_t) : boolean;
begin
  for l : link_t do
    if !excluded[e][l] & announced[e][l] & returned[e][l] != count[e][l] then return true; endif;
  endfor;
  return false;
end;

ruleset c00 : boolean; c01 : boolean; c10 : boolean; c11 : boolean; lossy : boolean do
startstate "streams"
begin
  cand[0][0] := c00 ? PENDING : ABSENT;
  cand[0][1] := c01 ? PENDING : ABSENT;
  cand[1][0] := c10 ? PENDING : ABSENT;
  cand[1][1] := c11 ? PENDING : ABSENT;
  for l : link_t do pos[l] := 0; locked[l] := true; seen[l] := false; undefine newest[l]; endfor;
  for e : event_t do
    state[e] := UNOPENED;
    timer_eoe[e] := false;
    timer_result[e] := false;
    for l : link_t do
      announced[e][l] := false; count[e][l] := 0; returned[e][l] := 0;
      missing[e][l] := false; excluded[e][l] := false; past[e][l] := false;
    endfor;
  endfor;
  alone := 0;
  may_lose_lock := lossy;
end;
endruleset;

-- a source sends its next message, which arrives or is lost
ruleset l : link_t; arrives : boolean do
rule "send"
  pos[l] < 2*EVENTS
==>
var e : event_t;
begin
  e := pos[l] / 2;
  if pos[l] % 2 = 0 then
    if cand[l][e] = PENDING then
      cand[l][e] := (arrives & locked[l]) ? BUFFERED : LOST;
    endif;
  else
    if arrives & locked[l] then
      seen[l] := true;
      newest[l] := e;
      if state[e] = CLOSED then
        alone := alone;
      else
        open_event(e);
        assert !past[e][l] "word from a link taken as past the event";
        assert !announced[e][l] "second end-of-event word from one link";
        announced[e][l] := true;
        missing[e][l] := false;
        count[e][l] := (cand[l][e] = ABSENT) ? 0 : 1;
        timer_eoe[e] := true;
      endif;
    endif;
  endif;
  pos[l] := pos[l] + 1;
end;
endruleset;

-- an engine or the timeout path returns a candidate
ruleset l : link_t; e : event_t do
rule "return"
  cand[l][e] = BUFFERED
==>
begin
  cand[l][e] := RETURNED;
  if state[e] = CLOSED then
    alone := alone + 1;
  else
    open_event(e);
    assert !announced[e][l] | returned[e][l] < count[e][l] "more results than announced";
    returned[e][l] := 1;
    timer_result[e] := true;
  endif;
end;
endruleset;

ruleset l : link_t do
rule "lock lost"
  may_lose_lock & locked[l]
==>
begin
  locked[l] := false;
  seen[l] := false;
  undefine newest[l];
  for e : event_t do
    if state[e] = OPEN then excluded[e][l] := true; endif;
  endfor;
end;

rule "relock"
  !locked[l]
==>
begin
  locked[l] := true;
end;
endruleset;

-- the skew allowance expires for a link that has not announced
ruleset l : link_t; e : event_t do
rule "skew allowance"
  state[e] = OPEN & timer_eoe[e] & !announced[e][l] & !missing[e][l] & !excluded[e][l]
==>
begin
  if SKEW_ONLY_MARKS then
    missing[e][l] := true;
  else
    assert !outstanding(e) "event closed by skew with announced candidates outstanding";
    state[e] := CLOSED;
  endif;
end;
endruleset;

ruleset e : event_t do
rule "deadline"
  state[e] = OPEN & (timer_result[e] | (DEADLINE_FROM_EOE & timer_eoe[e]))
==>
begin
  state[e] := CLOSED;
end;

rule "close"
  state[e] = OPEN & may_close(e)
==>
begin
  assert !outstanding(e) "event closed with announced candidates outstanding";
  state[e] := CLOSED;
end;
endruleset;

liveness "every announced event can close"
  forall e : event_t do state[e] != OPEN endforall;

-- every message sent, every result back and every event closed
rule "quiescent"
  (forall l : link_t do pos[l] = 2*EVENTS endforall) &
  (forall l : link_t do forall e : event_t do cand[l][e] != BUFFERED endforall endforall) &
  (forall e : event_t do state[e] != OPEN endforall)
==>
begin
end;
