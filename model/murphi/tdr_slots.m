-- Slot protocol of Bismite-TDR as messages between its agents

const
  SLOTS: 2;
  BLOCKS: 2;
  MASKS: 4;
  ORDERS: SLOTS + 2;

  -- design rules
  -- Each one can be turned off to reproduce the fault that it prevents.
  TIMEOUT_ON: true;
  SAME_BEAT_CHECK: true;

  -- environment
  LOSSY: true;

type
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  order_t: 0..ORDERS-1;
  half_t: 0..1;
  pick_t: 0..SLOTS*BLOCKS;
  mask_code_t: 0..MASKS-1;
  flags_t: array [block_t] of boolean;

  -- OWN belongs to the slot's current owner, STALE to an earlier owner of the
  -- slot, and JUNK is a block that the tag check has to drop.
  kind_t: enum {OWN, JUNK, STALE};
  data_t: enum {NOT_WRITTEN, OWNER_DATA, FOREIGN_DATA};
  due_t: enum {NOT_DUE, DUE, LOST};
  slot_state_t: enum {FREE, AWAITING};

  block_ref_t: record
    valid: boolean;
    slot: slot_t;
    block: block_t;
    kind: kind_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    order: order_t;
    mask: flags_t;
    received: flags_t;
  end;

  quad_t: record
    valid: boolean;
    order: order_t;
    zero: boolean;
    good: boolean;
  end;

  desc_msg_t: record
    valid: boolean;
    mask: flags_t;
  end;

var
  -- texture address unit
  credits: 0..SLOTS;
  desc_msg: desc_msg_t;

  -- cache
  due: array [slot_t] of array [block_t] of due_t;
  beat: array [half_t] of block_ref_t;

  -- block
  slots: array [slot_t] of slot_rec_t;
  staged: array [slot_t] of array [block_t] of data_t;
  alloc_slot: slot_t;
  head: slot_t;
  outstanding: order_t;

  -- filter
  quad: quad_t;

function bit(code: 0..MASKS-1; b: block_t): boolean;
begin
  -- Written out, because rumur does not treat a loop from 1 to 0 as empty.
  return (code / (b = 0 ? 1 : 2)) % 2 = 1;
end;

function complete(s: slot_t): boolean;
begin
  return forall b: block_t do !slots[s].mask[b] | slots[s].received[b] end;
end;

procedure clear_ref(var r: block_ref_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.block;
  undefine r.kind;
end;

startstate
begin
  credits := SLOTS;
  desc_msg.valid := false;
  undefine desc_msg.mask;
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].order;
    undefine slots[s].mask;
    undefine slots[s].received;
    for b: block_t do
      due[s][b] := NOT_DUE;
      staged[s][b] := NOT_WRITTEN;
    end;
  end;
  for h: half_t do
    clear_ref(beat[h]);
  end;
  alloc_slot := 0;
  head := 0;
  outstanding := 0;
  undefine quad;
  quad.valid := false;
end;

-- texture address unit sends a descriptor against a free-slot credit
ruleset mask_code: mask_code_t do
  rule "descriptor sent"
    credits > 0 & !desc_msg.valid
  ==>
  begin
    credits := credits - 1;
    desc_msg.valid := true;
    for b: block_t do
      desc_msg.mask[b] := bit(mask_code, b);
    end;
  end;
end;

-- The block takes the descriptor into the next slot, and the cache learns the
-- blocks that it owes. A block sent earlier for that slot number must already
-- have been accepted, because the block can't tell it apart from the new
-- owner's.
rule "descriptor accepted"
  desc_msg.valid
  & !exists h: half_t do beat[h].valid & beat[h].slot = alloc_slot end
==>
var
  s: slot_t;
begin
  s := alloc_slot;
  assert slots[s].state = FREE "descriptor for a slot in use";
  slots[s].state := AWAITING;
  slots[s].order := outstanding;
  slots[s].mask := desc_msg.mask;
  for b: block_t do
    slots[s].received[b] := false;
    staged[s][b] := NOT_WRITTEN;
    due[s][b] := desc_msg.mask[b] ? DUE : NOT_DUE;
  end;
  outstanding := outstanding + 1;
  alloc_slot := (alloc_slot + 1) % SLOTS;
  desc_msg.valid := false;
  undefine desc_msg.mask;
end;

-- cache sends a beat; a half that the cache doesn't owe is a bad block
ruleset pick0: pick_t; pick1: pick_t do
  rule "beat sent"
    !beat[0].valid & !beat[1].valid
    & (pick0 < SLOTS*BLOCKS | pick1 < SLOTS*BLOCKS)
    & (pick0 = SLOTS*BLOCKS | due[pick0 / BLOCKS][pick0 % BLOCKS] != LOST)
    & (pick1 = SLOTS*BLOCKS | due[pick1 / BLOCKS][pick1 % BLOCKS] != LOST)
  ==>
  var
    pick: pick_t;
  begin
    for h: half_t do
      pick := (h = 0) ? pick0 : pick1;
      if pick < SLOTS*BLOCKS then
        beat[h].valid := true;
        beat[h].slot := pick / BLOCKS;
        beat[h].block := pick % BLOCKS;
        if due[pick / BLOCKS][pick % BLOCKS] = DUE then
          beat[h].kind := OWN;
          due[pick / BLOCKS][pick % BLOCKS] := NOT_DUE;
        else
          beat[h].kind := JUNK;
        end;
      end;
    end;
  end;
end;

ruleset s: slot_t; b: block_t do
  rule "block lost by the cache"
    LOSSY & due[s][b] = DUE
  ==>
  begin
    due[s][b] := LOST;
  end;
end;

-- Both halves are checked against the slot state from before the beat.
rule "beat accepted"
  beat[0].valid | beat[1].valid
==>
var
  accepted: array [half_t] of boolean;
  s: slot_t;
  b: block_t;
begin
  for h: half_t do
    accepted[h] := false;
    if beat[h].valid then
      s := beat[h].slot;
      b := beat[h].block;
      if slots[s].state = AWAITING then
        if slots[s].mask[b] & !slots[s].received[b] then
          accepted[h] := !(SAME_BEAT_CHECK & h = 1 & beat[0].valid
                           & beat[0].slot = s & beat[0].block = b);
        end;
      end;
      assert !(beat[h].kind = OWN & slots[s].state = AWAITING) | accepted[h]
        "a block of an awaiting slot's owner was dropped";
      assert !(beat[h].kind = JUNK & accepted[h])
        "a bad block was stored";
      assert !(beat[h].kind = STALE & accepted[h])
        "a block of a slot's earlier owner was stored";
    end;
  end;
  for h: half_t do
    if accepted[h] then
      s := beat[h].slot;
      b := beat[h].block;
      slots[s].received[b] := true;
      staged[s][b] := (beat[h].kind = OWN) ? OWNER_DATA : FOREIGN_DATA;
    end;
    clear_ref(beat[h]);
  end;
end;

-- In-order release of the head slot, complete or timed out. Its data goes
-- with the quad and the slot's credit returns to the texture address unit.
ruleset timeout: boolean do
  rule "head released"
    slots[head].state = AWAITING & !quad.valid
    & (complete(head) | (timeout & TIMEOUT_ON))
  ==>
  begin
    quad.valid := true;
    quad.order := slots[head].order;
    quad.zero := !complete(head);
    quad.good := forall b: block_t do
                   !slots[head].mask[b] | staged[head][b] = OWNER_DATA
                 end;
    slots[head].state := FREE;
    undefine slots[head].order;
    undefine slots[head].mask;
    undefine slots[head].received;
    for b: block_t do
      staged[head][b] := NOT_WRITTEN;
      if due[head][b] = LOST then
        due[head][b] := NOT_DUE;
      end;
    end;
    head := (head + 1) % SLOTS;
    credits := credits + 1;
  end;
end;

-- Orders count from the quad that the filter takes next.
rule "quad taken"
  quad.valid
==>
begin
  assert quad.order = 0 "a quad left out of order";
  assert quad.zero | quad.good "a quad carries a block that is not its own";
  outstanding := outstanding - 1;
  for s: slot_t do
    if slots[s].state = AWAITING then
      assert slots[s].order > 0 "a quad left twice";
      slots[s].order := slots[s].order - 1;
    end;
  end;
  undefine quad;
  quad.valid := false;
end;

liveness "every accepted descriptor leaves as a quad" outstanding = 0;
