-- ============================================================================
-- pipeline.m  Slice receive path and tracker, cycle by cycle
-- ============================================================================

-- One rule firing is one fab_clk cycle. Beats are anonymous except the two
-- beats of one tracked line, whose tag, staging place and entry are followed
-- through the pipeline.
--   DEPTH    staging places per bank
--   HOLD     rx_hold for the next cycle when staged + input register +
--            extracting beats of either bank exceed HOLD
--   SKEW     bank imbalance of the beats accepted on one channel
--   NORMAL   1 limits arrivals to the workload rate and requires that
--            rx_hold never asserts
--   BURST    beats an arrival burst may hold in the normal case
const
  DEPTH  : 6;
  HOLD   : 4;
  SKEW   : 2;
  NORMAL : 0;
  BURST  : 4;
  READY  : 2;
  UNPAIR : 2 * SKEW + 2 * DEPTH + 4;

type
  bank_t  : 0..1;
  chan_t  : 0..1;
  fill_t  : 0..DEPTH;
  pos_t   : 0..DEPTH-1;
  skew_t  : -SKEW..SKEW;
  unpair_t: -UNPAIR..UNPAIR;
  ready_t : 0..READY;
  credit_t: 0..2 * BURST;

  -- Offered beat per channel: none, anonymous bank 0 or 1, tracked beat 0 or 1
  offer_t : 0..4;

  where_t : enum { ON_RING, IN_REG, STAGED, WRITTEN, DELIVERED };

  inreg_t : record
    valid   : boolean;
    bank    : bank_t;
    tracked : boolean;
  end;

var
  rx_hold  : boolean;
  inreg    : array [chan_t] of inreg_t;
  staged   : array [bank_t] of fill_t;
  skew     : array [chan_t] of skew_t;

  -- Written beats not yet paired into a complete anonymous line
  unpaired : unpair_t;
  ready    : ready_t;

  -- Delivery read state
  mid_line : boolean;
  mid_tracked : boolean;

  -- Tracked line
  where    : array [bank_t] of where_t;
  place    : array [bank_t] of pos_t;
  resp     : boolean;
  written  : array [bank_t] of boolean;
  queued   : boolean;
  ahead    : ready_t;

  credit   : credit_t;

function beat_bank(o : offer_t) : bank_t;
begin
  return (o = 2 | o = 4) ? 1 : 0;
end;

function offer_ok(c : chan_t; o : offer_t) : boolean;
begin
  if o = 0 then
    return true;
  end;
  if o >= 3 & where[beat_bank(o)] != ON_RING then
    return false;
  end;
  if beat_bank(o) = 0 then
    return skew[c] < SKEW;
  else
    return skew[c] > -SKEW;
  end;
end;

function in_flight(b : bank_t; o0 : offer_t; o1 : offer_t) : 0..DEPTH+4;
var n : 0..DEPTH+4;
begin
  n := staged[b];
  for c : chan_t do
    if inreg[c].valid then
      if inreg[c].bank = b then
        n := n + 1;
      end;
    end;
  end;
  if o0 != 0 & beat_bank(o0) = b then
    n := n + 1;
  end;
  if o1 != 0 & beat_bank(o1) = b then
    n := n + 1;
  end;
  return n;
end;

-- One cycle
ruleset o0 : offer_t; o1 : offer_t; rd : boolean; cresp : boolean do
rule "cycle"
  (rx_hold -> (o0 = 0 & o1 = 0)) &
  offer_ok(0, o0) & offer_ok(1, o1) &
  !(o0 >= 3 & o0 = o1) &
  (NORMAL = 1 -> credit >= 2 * ((o0 != 0 ? 1 : 0) + (o1 != 0 ? 1 : 0))) &
  (cresp -> !resp)
==>
var hold_next : boolean;
    read_bank : bank_t;
    reading   : boolean;
    o         : offer_t;
    b         : bank_t;
begin
  -- rx_hold for the next cycle
  hold_next := false;
  for k : bank_t do
    if in_flight(k, o0, o1) > HOLD then
      hold_next := true;
    end;
  end;

  -- Delivery read, ahead of staged writes
  reading := false;
  if rd then
    if mid_line then
      reading := true;
      read_bank := 1;
      if mid_tracked then
        assert where[1] = WRITTEN "tracked beat 1 read before it was written";
        where[1] := DELIVERED;
      end;
      mid_line := false;
      mid_tracked := false;
    elsif queued & ahead = 0 then
      reading := true;
      read_bank := 0;
      assert where[0] = WRITTEN "tracked beat 0 read before it was written";
      where[0] := DELIVERED;
      queued := false;
      mid_line := true;
      mid_tracked := true;
    elsif ready > 0 then
      reading := true;
      read_bank := 0;
      ready := ready - 1;
      if queued then
        ahead := ahead - 1;
      end;
      mid_line := true;
    end;
  end;

  -- Staged writes, oldest first, in every bank not being read
  for k : bank_t do
    if staged[k] > 0 & !(reading & read_bank = k) then
      if where[k] = STAGED & place[k] = 0 then
        where[k] := WRITTEN;
        undefine place[k];
        written[k] := true;
      else
        if where[k] = STAGED then
          place[k] := place[k] - 1;
        end;
        if k = 0 then
          if unpaired < 0 & ready < READY then
            ready := ready + 1;
          end;
          unpaired := unpaired + 1;
        else
          if unpaired > 0 & ready < READY then
            ready := ready + 1;
          end;
          unpaired := unpaired - 1;
        end;
      end;
      staged[k] := staged[k] - 1;
    end;
  end;

  -- Combined response and tracker update in the same cycle
  if cresp then
    resp := true;
  end;
  if resp & written[0] & written[1] & where[0] = WRITTEN & where[1] = WRITTEN & !queued then
    queued := true;
    ahead := ready;
  end;

  -- Input registers into staging, outer channel first
  for c : chan_t do
    if inreg[c].valid then
      b := inreg[c].bank;
      assert staged[b] < DEPTH "staging overflow, beat lost";
      if inreg[c].tracked then
        where[b] := STAGED;
        place[b] := staged[b];
      end;
      staged[b] := staged[b] + 1;
    end;
  end;

  -- Extraction into the input registers
  for c : chan_t do
    o := (c = 0) ? o0 : o1;
    if o = 0 then
      inreg[c].valid := false;
      undefine inreg[c].bank;
      undefine inreg[c].tracked;
    else
      b := beat_bank(o);
      inreg[c].valid := true;
      inreg[c].bank := b;
      inreg[c].tracked := o >= 3;
      if o >= 3 then
        where[b] := IN_REG;
      end;
      skew[c] := skew[c] + ((b = 0) ? 1 : -1);
    end;
  end;

  rx_hold := hold_next;

  -- Workload rate of half a beat per cycle
  if NORMAL = 1 then
    credit := credit - 2 * ((o0 != 0 ? 1 : 0) + (o1 != 0 ? 1 : 0));
    if credit < 2 * BURST then
      credit := credit + 1;
    end;
  end;
end;
end;

startstate
begin
  rx_hold := false;
  for c : chan_t do
    inreg[c].valid := false;
    skew[c] := 0;
  end;
  for k : bank_t do
    staged[k] := 0;
    where[k] := ON_RING;
    written[k] := false;
  end;
  unpaired := 0;
  ready := 0;
  mid_line := false;
  mid_tracked := false;
  resp := false;
  queued := false;
  if NORMAL = 1 then
    credit := 2 * BURST;
  end;
end;

-- Properties
invariant "no needless rx_hold in the normal case"
  NORMAL = 1 -> !rx_hold;

invariant "tracked line queued only when complete"
  queued -> (resp & where[0] = WRITTEN & where[1] = WRITTEN);

liveness "staging drains and rx_hold falls"
  staged[0] = 0 & staged[1] = 0 & !rx_hold & !inreg[0].valid & !inreg[1].valid;

liveness "tracked line is delivered"
  where[1] = DELIVERED;
