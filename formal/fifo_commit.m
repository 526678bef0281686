-- Commit FIFO across two clock domains, cycle by cycle, with resets
--
-- Each rule is one clock edge of one side. Both sides' synchronizers
-- sample the other side's Gray pointer; a bit that changed on the last edge
-- of its own side may resolve either way (the mask m picks how).

const
  DEPTH : 4;
  -- A committed pointer that crosses in one jump of several Gray steps.
  -- This still passes, because each side moves one word an edge and a
  -- mis-sampled value lasts one edge.
  JUMP_CROSSING : false;
  -- A reset asserted asynchronously during a commit; must fail.
  ASYNC_RESET : false;
  -- Extra words the writer may think free; anything above zero must fail.
  SLACK : 0;

type
  ptr_t  : 0..7;
  mask_t : 0..7;
  count_t : 0..8;
  slot_t : 0..DEPTH-1;
  state_t : enum { FREE, TENT, LIVE };

var
  mem : array [slot_t] of state_t;
  tag : array [slot_t] of ptr_t;      -- which word a slot holds

  -- write side
  wptr, wcommit, wcross : ptr_t;
  wgray_old : ptr_t;
  wgray_moved : boolean;
  ws1, ws2 : ptr_t;

  -- read side
  rptr, rcommit, rcross : ptr_t;
  rgray_old : ptr_t;
  rgray_moved : boolean;
  rs1, rs2 : ptr_t;

function gray(b : ptr_t) : ptr_t;
begin
  return b ^ (b >> 1);
end;

function bin(g : ptr_t) : ptr_t;
begin
  return g ^ (g >> 1) ^ (g >> 2);
end;

function dist(a : ptr_t; b : ptr_t) : count_t;
begin
  return (b + 8 - a) % 8;
end;

-- a changed bit is captured old or new, as the mask says
function sample(old : ptr_t; now : ptr_t; moved : boolean; m : mask_t) : ptr_t;
begin
  if moved then
    return old ^ ((old ^ now) & m);
  else
    return now;
  endif;
end;

procedure mark(a : ptr_t; b : ptr_t; s : state_t);
var n : count_t;
begin
  n := dist(a, b);
  for k : 0..DEPTH-1 do
    if k < n then
      mem[(a + k) % DEPTH] := s;
    endif;
  endfor;
end;

startstate "empty"
begin
  for i : slot_t do mem[i] := FREE; tag[i] := i; endfor;
  wptr := 0; wcommit := 0; wcross := 0; wgray_old := 0; wgray_moved := false;
  ws1 := 0; ws2 := 0;
  rptr := 0; rcommit := 0; rcross := 0; rgray_old := 0; rgray_moved := false;
  rs1 := 0; rs2 := 0;
end;

-- write clock edge: 0 idle, 1 write, 2 commit, 3 rollback, 4 reset
ruleset act : 0..4; m : mask_t do
rule "write edge"
  (m = 0 | rgray_moved) &
  (act != 1 | dist(bin(ws2), wptr) < DEPTH + SLACK)
==>
var next_gray : ptr_t;
begin
  -- synchronizer of the read side's committed pointer
  ws2 := ws1;
  ws1 := sample(rgray_old, gray(rcross), rgray_moved, m);
  rgray_moved := false;

  -- committed pointer toward the read side, one Gray step an edge
  if wcross != wcommit then
    wgray_old := gray(wcross);
    if JUMP_CROSSING then
      wcross := wcommit;
    else
      wcross := (wcross + 1) % 8;
    endif;
    wgray_moved := true;
  endif;

  switch act
  case 1:
    assert mem[wptr % DEPTH] != LIVE "write over a committed word";
    mem[wptr % DEPTH] := TENT;
    tag[wptr % DEPTH] := wptr;
    wptr := (wptr + 1) % 8;
  case 2:
    mark(wcommit, wptr, LIVE);
    wcommit := wptr;
  case 3:
    mark(wcommit, wptr, FREE);
    wptr := wcommit;
  case 4:
    if ASYNC_RESET then
      -- a commit caught by the reset edge loads some bits only
      wcommit := wcommit ^ ((wcommit ^ wptr) & m);
      wptr := wcommit;
    else
      mark(wcommit, wptr, FREE);
      wptr := wcommit;
    endif;
  endswitch;
end;
endruleset;

-- read clock edge: 0 idle, 1 read, 2 commit, 3 rollback, 4 reset
ruleset act : 0..4; m : mask_t do
rule "read edge"
  (m = 0 | wgray_moved) &
  (act != 1 | rptr != bin(rs2))
==>
begin
  rs2 := rs1;
  rs1 := sample(wgray_old, gray(wcross), wgray_moved, m);
  wgray_moved := false;

  if rcross != rcommit then
    rgray_old := gray(rcross);
    if JUMP_CROSSING then
      rcross := rcommit;
    else
      rcross := (rcross + 1) % 8;
    endif;
    rgray_moved := true;
  endif;

  switch act
  case 1:
    assert mem[rptr % DEPTH] = LIVE & tag[rptr % DEPTH] = rptr
      "read of a word that is not committed";
    rptr := (rptr + 1) % 8;
  case 2:
    mark(rcommit, rptr, FREE);
    rcommit := rptr;
  case 3, 4:
    rptr := rcommit;
  endswitch;
end;
endruleset;

invariant "writer within one FIFO of the reader"
  dist(rcommit, wptr) <= DEPTH;

invariant "reader never passes the writer's commit"
  dist(rcommit, rptr) <= dist(rcommit, wcommit);

liveness "committed words reach the reader"
  bin(rs2) = wcommit;

liveness "released words reach the writer"
  bin(ws2) = rcommit;
