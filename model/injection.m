-- ============================================================================
-- injection.m  Top injection queue of one ring direction
-- ============================================================================

-- One rule firing is one fab_clk cycle. The queue is kept as one list of
-- lines in grant order, and each beat of a line records where it is.
--   SRAM_LINES  lines the SRAM pair holds in this model
--   SATURATE    1 gives a free ring slot every cycle and requesters that
--               always offer beats, and requires one beat out every cycle
--               once the first beat has left
--   BYPASS      0 bypasses only while the SRAM holds no beat, 1 bypasses
--               whenever the next beat in queue order is still in the
--               write buffer
--   HOLD        1 holds room for a requester whose line ended, so its next
--               beat 0 is taken in the following cycle without a request,
--               0 makes every line wait a cycle for its grant
const
  REQUESTERS : 3;
  MASKS      : 8;
  WB_LINES   : 2;
  SRAM_LINES : 2;
  HEAD_BEATS : 4;
  SATURATE   : 0;
  BYPASS     : 1;
  HOLD       : 1;
  LIST       : WB_LINES + SRAM_LINES + HEAD_BEATS / 2 + 1;

type
  req_t   : 0..REQUESTERS-1;
  bank_t  : 0..1;
  idx_t   : 0..LIST-1;
  len_t   : 0..LIST;
  head_t  : 0..HEAD_BEATS;

  -- Beat locations: not yet taken from the requester, write buffer, SRAM,
  -- head buffer, inserted into the ring
  loc_t   : enum { PENDING, WBUF, SRAM, HEADBUF, SENT };

  line_t : record
    req  : req_t;
    loc  : array [bank_t] of loc_t;
    addr : boolean;
  end;

var
  queue    : array [idx_t] of line_t;
  count    : len_t;
  rr_next  : req_t;
  started  : boolean;
  waited   : array [req_t] of boolean;
  held     : array [req_t] of boolean;

-- Queries over the line list
function wb_lines() : len_t;
var n : len_t;
begin
  n := 0;
  for i : idx_t do
    if i < count then
      if queue[i].loc[0] = PENDING | queue[i].loc[0] = WBUF |
         queue[i].loc[1] = PENDING | queue[i].loc[1] = WBUF then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function sram_lines() : len_t;
var n : len_t;
begin
  n := 0;
  for i : idx_t do
    if i < count then
      if queue[i].addr then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function sram_beats() : 0..2*LIST;
var n : 0..2*LIST;
begin
  n := 0;
  for i : idx_t do
    if i < count then
      for b : bank_t do
        if queue[i].loc[b] = SRAM then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function head_beats() : head_t;
var n : head_t;
begin
  n := 0;
  for i : idx_t do
    if i < count then
      for b : bank_t do
        if queue[i].loc[b] = HEADBUF then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function in_wb(r : req_t) : boolean;
begin
  for i : idx_t do
    if i < count then
      if queue[i].req = r & (queue[i].loc[0] = PENDING | queue[i].loc[1] = PENDING) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- One cycle. Bit r of mask says requester r presents its next beat this
-- cycle, and slot says a free ring slot reaches R2.
ruleset mask : 0..MASKS-1; slot : boolean do
rule "cycle"
  (SATURATE = 1 -> (mask = MASKS - 1 & slot))
==>
var offer     : array [req_t] of boolean;
    sent      : boolean;
    moved     : boolean;
    read_bank : bank_t;
    reading   : boolean;
    next_i    : idx_t;
    next_b    : bank_t;
    found     : boolean;
    bypass_i  : idx_t;
    bypass_b  : bank_t;
    bypassing : boolean;
    wrote     : boolean;
    sram_empty: boolean;
    granted   : boolean;
    r         : req_t;
    accepted  : 0..REQUESTERS;
    bits      : 0..MASKS-1;
    took      : array [req_t] of boolean;
    line_done : array [req_t] of boolean;
    holding   : boolean;
begin
  bits := mask;
  for k : req_t do
    offer[k] := bits % 2 = 1;
    bits := bits / 2;
  end;

  -- Insertion of the head beat into a free slot
  sent := false;
  if slot & count > 0 then
    for b : bank_t do
      if !sent & queue[0].loc[b] = HEADBUF then
        assert b = 0 | queue[0].loc[0] = SENT "beat 1 inserted before beat 0";
        queue[0].loc[b] := SENT;
        sent := true;
      end;
    end;
  end;
  if SATURATE = 1 & started then
    assert sent "no beat inserted although every slot is free";
  end;
  if sent then
    started := true;
  end;

  -- Retire a fully sent line
  if count > 0 then
    if queue[0].loc[1] = SENT then
      for i : idx_t do
        if i + 1 < count then
          queue[i] := queue[i + 1];
        end;
      end;
      count := count - 1;
      undefine queue[count];
    end;
  end;

  -- Next beat in queue order that is not yet in the head buffer
  found := false;
  for i : idx_t do
    if i < count then
      for b : bank_t do
        if !found & (queue[i].loc[b] = PENDING | queue[i].loc[b] = WBUF | queue[i].loc[b] = SRAM) then
          found := true;
          next_i := i;
          next_b := b;
        end;
      end;
    end;
  end;

  -- Head buffer fill, by SRAM read or by bypass while the SRAM is empty
  sram_empty := sram_beats() = 0;
  reading := false;
  bypassing := false;
  if found & head_beats() < HEAD_BEATS then
    if queue[next_i].loc[next_b] = SRAM then
      reading := true;
      read_bank := next_b;
      queue[next_i].loc[next_b] := HEADBUF;
      if queue[next_i].loc[0] != SRAM & queue[next_i].loc[1] != SRAM &
         queue[next_i].loc[0] != WBUF & queue[next_i].loc[1] != WBUF &
         queue[next_i].loc[0] != PENDING & queue[next_i].loc[1] != PENDING then
        queue[next_i].addr := false;
      end;
    elsif queue[next_i].loc[next_b] = WBUF & (sram_empty | BYPASS = 1) then
      bypassing := true;
      bypass_i := next_i;
      bypass_b := next_b;
      queue[next_i].loc[next_b] := HEADBUF;
    end;
  end;

  -- Write buffer to SRAM, oldest beat first, only in a bank not being read
  for b : bank_t do
    if !(reading & read_bank = b) then
      wrote := false;
      for i : idx_t do
        if !wrote & i < count then
          if queue[i].loc[b] = WBUF &
             (queue[i].addr | sram_lines() < SRAM_LINES) then
            queue[i].loc[b] := SRAM;
            queue[i].addr := true;
            wrote := true;
          end;
        end;
      end;
    end;
  end;

  -- Beats from the requesters into their write-buffer lines
  accepted := 0;
  for k : req_t do
    took[k] := false;
    line_done[k] := false;
  end;
  for i : idx_t do
    if i < count then
      r := queue[i].req;
      moved := false;
      for b : bank_t do
        if !moved & queue[i].loc[b] = PENDING & offer[r] then
          if b = 0 | queue[i].loc[0] != PENDING then
            queue[i].loc[b] := WBUF;
            moved := true;
            took[r] := true;
            line_done[r] := b = 1;
            accepted := accepted + 1;
          end;
        end;
      end;
    end;
  end;
  assert accepted <= 2 "more than two beats into the write buffer in one cycle";

  -- Grants of whole lines, taking beat 0 in the grant cycle: a requester
  -- with held room first, then round robin among those whose request was
  -- seen a cycle earlier
  granted := false;
  for k : req_t do
    if !granted & held[k] & offer[k] & !took[k] & !in_wb(k) then
      assert wb_lines() < WB_LINES & count < LIST "held room taken";
      queue[count].req := k;
      queue[count].loc[0] := WBUF;
      queue[count].loc[1] := PENDING;
      queue[count].addr := false;
      count := count + 1;
      accepted := accepted + 1;
      took[k] := true;
      rr_next := (k + 1) % REQUESTERS;
      granted := true;
    end;
  end;
  for k : 0..WB_LINES-1 do
    if wb_lines() < WB_LINES & count < LIST then
      granted := false;
      for step : 0..REQUESTERS-1 do
        r := (rr_next + step) % REQUESTERS;
        if !granted & waited[r] & offer[r] & !took[r] & !in_wb(r) & accepted < 2 then
          queue[count].req := r;
          queue[count].loc[0] := WBUF;
          queue[count].loc[1] := PENDING;
          queue[count].addr := false;
          count := count + 1;
          accepted := accepted + 1;
          took[r] := true;
          rr_next := (r + 1) % REQUESTERS;
          granted := true;
        end;
      end;
    end;
  end;

  -- Requests left waiting, and room held for the next cycle for one
  -- requester whose line ended while no other request waits
  for k : req_t do
    waited[k] := offer[k] & !took[k] & !in_wb(k);
  end;
  holding := false;
  for k : req_t do
    held[k] := false;
    if HOLD = 1 & !holding & line_done[k] & wb_lines() < WB_LINES & count < LIST then
      held[k] := true;
      holding := true;
      for j : req_t do
        if j != k & waited[j] then
          held[k] := false;
          holding := false;
        end;
      end;
    end;
  end;
end;
end;

startstate
begin
  undefine queue;
  count := 0;
  rr_next := 0;
  started := false;
  for k : req_t do
    waited[k] := false;
    held[k] := false;
  end;
end;

-- Properties
invariant "write buffer holds at most two lines"
  wb_lines() <= WB_LINES;

invariant "SRAM holds at most its lines"
  sram_lines() <= SRAM_LINES;

invariant "head buffer holds at most four beats"
  head_beats() <= HEAD_BEATS;

invariant "beat 1 never leaves ahead of beat 0"
  forall i : idx_t do
    i < count -> !(queue[i].loc[1] = SENT & queue[i].loc[0] != SENT)
  endforall;

invariant "lines leave in grant order"
  forall i : idx_t do
    forall j : idx_t do
      (i < j & j < count & (queue[j].loc[0] = SENT | queue[j].loc[1] = SENT)) ->
        (queue[i].loc[0] = SENT & queue[i].loc[1] = SENT)
    endforall
  endforall;

liveness "queue drains once the requesters stop"
  SATURATE = 1 | count = 0;
