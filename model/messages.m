-- ============================================================================
-- messages.m  Tag tracker message protocol of one port
-- ============================================================================

-- Model size and scheme
--   GENS is the range of gen[3:0]. MAX_AGE is the number of generation
--   advances a message may live through before it leaves the system, and 0
--   lets a message live for any number. A message that outlives GENS
--   advances comes back with the slice's own generation. HELD 1 holds the
--   waiting entries through rst_n and ends the drain window only when they
--   are settled. HELD 0 is the earlier rule, in which rst_n forgets them and
--   the window ends at an unknown time.
const
  LINES   : 2;
  ENTRIES : 2;
  GENS    : 4;
  MAX_AGE : 0;
  HELD    : 1;
  NET     : 6;

type
  line_t  : 0..LINES-1;
  beat_t  : 0..1;
  code_t  : 0..3;
  age_t   : 0..GENS-1;
  life_t  : 0..GENS;
  slot_t  : scalarset(NET);
  count_t : 0..LINES;

  kind_t  : enum { REQ, RESP, BEAT };
  phase_t : enum { RUN, IN_RESET, DRAIN };
  lstate_t: enum { L_FREE, L_WAIT, L_DELIVER };

  -- Message in flight. The generation is not stored: a message's generation
  -- is the slice's current one minus age, modulo GENS, so the gen compare
  -- passes exactly when age is 0. stale marks a message whose tag was
  -- granted before an advance, and life counts advances up to MAX_AGE.
  msg_t : record
    kind  : kind_t;
    line  : line_t;
    beat  : beat_t;
    code  : code_t;
    age   : age_t;
    stale : boolean;
    life  : life_t;
  end;

  entry_t : record
    state   : lstate_t;
    resp    : boolean;
    code    : code_t;
    written : array [beat_t] of boolean;
  end;

var
  phase        : phase_t;
  lines        : array [line_t] of entry_t;
  net          : array [slot_t] of msg_t;

  -- Delivery queue and the beat being read
  dq           : array [line_t] of line_t;
  dq_count     : count_t;
  dq_beat      : beat_t;

  -- Core view
  core_owned   : array [line_t] of boolean;
  core_beats   : array [line_t] of 0..2;

  -- Ghost: resets may still happen
  reset_on     : boolean;

-- Network and entry queries
function gen_match(age : age_t) : boolean;
begin
  return age = 0;
end;

-- Under the earlier rule a stale message that cannot live to the wrap is
-- dropped whatever it holds, so its fields are cleared to keep the state
-- space small. Held entries match stale messages by line, so they keep them.
function stale_blank(stale : boolean) : boolean;
begin
  return stale & HELD = 0 & MAX_AGE > 0 & MAX_AGE < GENS;
end;

-- A held entry has its response and every beat that its code promises
function settled(l : line_t) : boolean;
begin
  return lines[l].state != L_WAIT
       | (lines[l].resp & (lines[l].code = 0 | (lines[l].written[0] & lines[l].written[1])));
end;

function free_slots() : 0..NET;
var n : 0..NET;
begin
  n := 0;
  for s : slot_t do
    if isundefined(net[s].kind) then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_entries() : count_t;
var n : count_t;
begin
  n := 0;
  for l : line_t do
    if lines[l].state = L_WAIT then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send(kind : kind_t; line : line_t; beat : beat_t; code : code_t;
               age : age_t; stale : boolean; life : life_t);
var done : boolean;
begin
  done := false;
  for s : slot_t do
    if !done & isundefined(net[s].kind) then
      net[s].kind  := kind;
      net[s].age   := age;
      net[s].stale := stale;
      if MAX_AGE > 0 then
        net[s].life := life;
      end;
      if !stale_blank(stale) then
        net[s].line := line;
        net[s].beat := beat;
        net[s].code := code;
      end;
      done := true;
    end;
  end;
  assert done "network full";
end;

procedure clear_entry(l : line_t);
begin
  lines[l].state := L_FREE;
  lines[l].resp  := false;
  undefine lines[l].code;
  lines[l].written[0] := false;
  lines[l].written[1] := false;
end;

function expects_beats(code : code_t) : boolean;
begin
  return code != 0;
end;

function is_clean(code : code_t) : boolean;
begin
  return code >= 2;
end;

-- Entry completion, checked after every response or beat write
procedure settle(l : line_t);
begin
  if lines[l].state = L_WAIT & lines[l].resp then
    if !expects_beats(lines[l].code) then
      clear_entry(l);
      core_owned[l] := false;
      undefine core_beats[l];
    elsif lines[l].written[0] & lines[l].written[1] then
      if is_clean(lines[l].code) then
        -- entry released, line held for delivery
        lines[l].state := L_DELIVER;
        lines[l].resp  := false;
        undefine lines[l].code;
        dq[dq_count] := l;
        dq_count := dq_count + 1;
      else
        clear_entry(l);
        core_owned[l] := false;
        undefine core_beats[l];
      end;
    end;
  end;
end;

-- Tag grant
rule "grant"
  phase = RUN & waiting_entries() < ENTRIES & free_slots() >= 1 &
  exists l : line_t do lines[l].state = L_FREE endexists
==>
var g : line_t;
    found : boolean;
begin
  found := false;
  for l : line_t do
    if !found & lines[l].state = L_FREE then
      g := l;
      found := true;
    end;
  end;

  assert !core_owned[g] "line granted twice before its delivery completed";
  for s : slot_t do
    if !isundefined(net[s].kind) then
      if !net[s].stale then
        assert net[s].line != g "message of an earlier use of the line still in flight at grant";
      elsif HELD = 1 then
        assert net[s].line != g "message of a tag from before a reset still in flight at grant";
      end;
    end;
  end;

  lines[g].state := L_WAIT;
  core_owned[g] := true;
  core_beats[g] := 0;
  send(REQ, g, 0, 0, 0, false, 0);
end;

-- Fabric resolves a request into one response and the beats its code promises
ruleset s : slot_t; code : code_t do
rule "combined response"
  !isundefined(net[s].kind) & net[s].kind = REQ &
  free_slots() >= (expects_beats(code) ? 2 : 0)
==>
var l : line_t;
    m : msg_t;
begin
  m := net[s];
  if MAX_AGE = 0 then
    m.life := 0;
  end;
  net[s].kind := RESP;
  if stale_blank(m.stale) then
    if expects_beats(code) then
      send(BEAT, 0, 0, 0, m.age, m.stale, m.life);
      send(BEAT, 0, 0, 0, m.age, m.stale, m.life);
    end;
  else
    l := m.line;
    net[s].code := code;
    if expects_beats(code) then
      send(BEAT, l, 0, 0, m.age, m.stale, m.life);
      send(BEAT, l, 1, 0, m.age, m.stale, m.life);
    end;
  end;
end;
end;

-- Arrival of a response or beat, in any order and from either direction
ruleset s : slot_t do
rule "arrival"
  !isundefined(net[s].kind) & net[s].kind != REQ
==>
var m : msg_t;
    l : line_t;
begin
  m := net[s];
  undefine net[s];

  if phase = RUN & gen_match(m.age) then
    l := m.line;
    assert !m.stale "stale-generation message accepted after the generation wrapped";
    if m.kind = RESP then
      assert lines[l].state = L_WAIT & !lines[l].resp "unexpected combined response";
      lines[l].resp := true;
      lines[l].code := m.code;
      if !expects_beats(m.code) then
        assert !lines[l].written[0] & !lines[l].written[1] "beat written for a tag whose response supplied no line";
      end;
    else
      assert lines[l].state = L_WAIT & !lines[l].written[m.beat] "unexpected beat";
      if lines[l].resp then
        assert expects_beats(lines[l].code) "beat for a tag whose response supplied no line";
      end;
      lines[l].written[m.beat] := true;
    end;
    settle(l);
  elsif phase != RUN & HELD = 1 then
    -- held entries take their own messages by line, whatever the generation
    l := m.line;
    if lines[l].state = L_WAIT then
      assert m.stale | phase = IN_RESET "message of a current tag in the drain window";
      if m.kind = RESP then
        if !lines[l].resp then
          lines[l].resp := true;
          lines[l].code := m.code;
        end;
      elsif !lines[l].written[m.beat] & !(lines[l].resp & lines[l].code = 0) then
        lines[l].written[m.beat] := true;
      end;
    end;
  end;
end;
end;

-- Delivery to the core, beat 0 then beat 1, with core back-pressure
rule "core takes beat"
  phase = RUN & dq_count > 0
==>
var l : line_t;
begin
  l := dq[0];
  assert lines[l].state = L_DELIVER "delivery of a line not held";
  assert core_owned[l] "delivery of a line the core does not own";
  assert core_beats[l] = dq_beat "beat order";
  core_beats[l] := core_beats[l] + 1;
  if dq_beat = 0 then
    dq_beat := 1;
  else
    dq_beat := 0;
    core_owned[l] := false;
    undefine core_beats[l];
    clear_entry(l);
    for i : line_t do
      if i + 1 < dq_count then
        dq[i] := dq[i + 1];
      end;
    end;
    dq_count := dq_count - 1;
    undefine dq[dq_count];
  end;
end;

-- Reset of the stop (rst_n)
rule "rst_n asserted"
  reset_on & phase != IN_RESET
==>
begin
  phase := IN_RESET;
  for l : line_t do
    if HELD = 0 | lines[l].state != L_WAIT then
      clear_entry(l);
    end;
    core_owned[l] := false;
    undefine core_beats[l];
  end;
  undefine dq;
  dq_count := 0;
  dq_beat := 0;
end;

-- Generation advances as rst_n ends, every message in flight ages
rule "rst_n released"
  phase = IN_RESET
==>
begin
  phase := DRAIN;
  for s : slot_t do
    if !isundefined(net[s].kind) then
      if MAX_AGE > 0 & net[s].life >= MAX_AGE then
        undefine net[s];
      else
        net[s].age   := (net[s].age + 1) % GENS;
        net[s].stale := true;
        if MAX_AGE > 0 then
          net[s].life := net[s].life + 1;
        end;
        if stale_blank(net[s].stale) then
          undefine net[s].line;
          undefine net[s].beat;
          undefine net[s].code;
        end;
      end;
    end;
  end;
end;

-- The held entries are released when the window ends
rule "drain window ends"
  phase = DRAIN & (HELD = 0 | forall l : line_t do settled(l) endforall)
==>
begin
  phase := RUN;
  for l : line_t do
    if lines[l].state = L_WAIT then
      clear_entry(l);
    end;
  end;
end;

rule "no further resets"
  reset_on
==>
begin
  reset_on := false;
end;

startstate
begin
  phase := RUN;
  for l : line_t do
    clear_entry(l);
    core_owned[l] := false;
  end;
  undefine net;
  undefine dq;
  dq_count := 0;
  dq_beat := 0;
  reset_on := true;
end;

-- Properties
invariant "delivery queue holds only delivering lines"
  forall i : line_t do
    i < dq_count -> lines[dq[i]].state = L_DELIVER
  endforall;

invariant "a line in use outside reset and the window is owned by the core"
  forall l : line_t do
    (phase = RUN & lines[l].state != L_FREE) -> core_owned[l]
  endforall;

invariant "a delivering line has both beats"
  forall l : line_t do
    lines[l].state = L_DELIVER -> (lines[l].written[0] & lines[l].written[1])
  endforall;

liveness "every granted tag completes or is released without a reset"
  !reset_on & phase = RUN &
  forall l : line_t do lines[l].state = L_FREE endforall;
