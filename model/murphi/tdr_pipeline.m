-- Ingress, slot tracker and release pipeline of Bismite-TDR, one rule per clock edge

const
  SLOTS: 2;
  BLOCKS: 2;
  MASKS: 4;
  DEPTH: 1;
  LANE_STAGES: 3;
  ORDERS: SLOTS + LANE_STAGES + 4;
  DRAIN_CYCLES: 10 * SLOTS + 20;

  -- environment
  -- The cache may lose blocks, which only the timeout can recover from. It
  -- sends nothing for a slot on the edge that reallocates it, because such a
  -- block is checked against the new descriptor.
  LOSSY: false;
  BAD_BLOCKS: true;
  FILTER_STALLS: true;
  RETURN_ON_REUSE_EDGE: false;

  -- drain check from every state, off when a fault's shortest trace is wanted
  DRAIN_CHECK: true;

  -- design rules
  -- Each one can be turned off to reproduce the fault that it prevents.
  READY_MARGIN: 1;
  TIMEOUT_ON: true;
  CLOSE_AT_TIMEOUT: true;
  WAIT_FOR_INGRESS: true;
  WAIT_FOR_QUEUE: true;
  REPLAY_ON_STALL: true;
  FREE_AT_READ_REGISTER: true;

  -- A timed-out slot goes through the read like any other and its quad is
  -- zeroed after the read.
  ZERO_QUAD_READ: true;

type
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  bank_t: 0..BLOCKS-1;
  order_t: 0..ORDERS-1;
  half_t: 0..1;
  lane_t: 0..LANE_STAGES-1;
  pick_t: 0..SLOTS*BLOCKS;
  mask_code_t: 0..MASKS;
  lost_code_t: 0..(LOSSY ? MASKS-1 : 0);
  ready_code_t: (FILTER_STALLS ? 0 : 1)..1;
  timeout_code_t: 0..(TIMEOUT_ON ? 1 : 0);
  flags_t: array [block_t] of boolean;

  -- OWN belongs to the slot's current owner, STALE to an earlier owner of the
  -- slot, and JUNK is a block that the tag check has to drop.
  kind_t: enum {OWN, JUNK, STALE};
  data_t: enum {NOT_WRITTEN, OWNER_DATA, FOREIGN_DATA};
  due_t: enum {NOT_DUE, DUE, LOST};
  slot_state_t: enum {FREE, AWAITING, RELEASED};

  block_ref_t: record
    valid: boolean;
    slot: slot_t;
    block: block_t;
    kind: kind_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of block_ref_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    order: order_t;
    mask: flags_t;
    received: flags_t;
    arrived: flags_t;
  end;

  read_t: record
    valid: boolean;
    slot: slot_t;
    order: order_t;
    zero: boolean;
    mask: flags_t;
    good: boolean;
  end;

  desc_write_t: record
    valid: boolean;
    slot: slot_t;
  end;

  quad_t: record
    valid: boolean;
    order: order_t;
  end;

var
  -- tracker
  slots: array [slot_t] of slot_rec_t;
  alloc_slot: slot_t;
  outstanding: order_t;
  head: slot_t;
  oldest: slot_t;
  in_use: 0..SLOTS;
  desc_ready: boolean;
  desc_write: desc_write_t;

  -- ingress and write queues
  ret_ready: boolean;
  ingress: array [half_t] of block_ref_t;
  queue: array [bank_t] of queue_t;
  write_reg: array [bank_t] of block_ref_t;

  -- staging macros, contents as seen by the checks
  staged: array [bank_t] of array [slot_t] of data_t;
  desc_staged: array [slot_t] of data_t;

  -- release, read and output
  read_addr: read_t;
  macro_out: read_t;
  read_reg: quad_t;
  lanes: array [lane_t] of quad_t;
  out_reg: quad_t;
  skid: quad_t;
  stall: boolean;

  -- environment
  due: array [slot_t] of array [block_t] of due_t;

function bank_of(s: slot_t; b: block_t): bank_t;
begin
  return (b + s) % BLOCKS;
end;

function age(s: slot_t): slot_t;
begin
  return (s + SLOTS - head) % SLOTS;
end;

function bit(code: 0..MASKS-1; b: block_t): boolean;
begin
  -- Written out, because rumur does not treat a loop from 1 to 0 as empty.
  return (code / (b = 0 ? 1 : 2)) % 2 = 1;
end;

function complete(s: slot_t): boolean;
begin
  return forall b: block_t do !slots[s].mask[b] | slots[s].arrived[b] end;
end;

-- The tag check treats a released slot as open when the close rule is off.
function open(s: slot_t): boolean;
begin
  return slots[s].state = AWAITING
       | (!CLOSE_AT_TIMEOUT & slots[s].state = RELEASED);
end;

function pick_slot(p: pick_t): slot_t;
begin
  return p / BLOCKS;
end;

function pick_block(p: pick_t): block_t;
begin
  return p % BLOCKS;
end;

function ingress_blocks(k: bank_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for h: half_t do
    if ingress[h].valid & bank_of(ingress[h].slot, ingress[h].block) = k then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ret_ready rule, evaluated on the registers of this cycle
function ready_rule(): boolean;
begin
  for k: bank_t do
    if queue[k].count + ingress_blocks(k) + READY_MARGIN > DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- The tag check's pass: the slot is open, its mask has the block, the block
-- has not arrived, and half 0 of the beat does not carry it too.
function check_passes(h: half_t): boolean;
var
  s: slot_t;
  b: block_t;
begin
  if !ingress[h].valid then
    return false;
  end;
  s := ingress[h].slot;
  b := ingress[h].block;
  return open(s)
       & slots[s].mask[b]
       & !slots[s].received[b]
       & !(h = 1 & ingress[0].valid & ingress[0].slot = s & ingress[0].block = b);
end;

-- Only a block that passes the check will be stored, so a dropped block of the
-- head slot does not hold the timeout.
function head_block_in_flight(): boolean;
begin
  if WAIT_FOR_INGRESS then
    for h: half_t do
      if ingress[h].valid & ingress[h].slot = head & check_passes(h) then
        return true;
      end;
    end;
  end;
  if WAIT_FOR_QUEUE then
    for k: bank_t do
      for i := 0 to DEPTH-1 do
        if i < queue[k].count & queue[k].entry[i].slot = head then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function timeout_allowed(): boolean;
begin
  return TIMEOUT_ON
       & slots[head].state = AWAITING
       & !complete(head)
       & !head_block_in_flight();
end;

function head_stuck(): boolean;
begin
  return slots[head].state = AWAITING
       & exists b: block_t do due[head][b] = LOST & !slots[head].arrived[b] end;
end;

-- The read returns the owner's descriptor and the owner's copy of every block
-- in its mask.
function read_good(r: read_t): boolean;
begin
  if slots[r.slot].state = FREE then
    return false;
  end;
  if slots[r.slot].order != r.order then
    return false;
  end;
  if desc_staged[r.slot] != OWNER_DATA then
    return false;
  end;
  for b: block_t do
    if r.mask[b] & staged[bank_of(r.slot, b)][r.slot] != OWNER_DATA then
      return false;
    end;
  end;
  return true;
end;

procedure clear_ref(var r: block_ref_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.block;
  undefine r.kind;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_quad(var q: quad_t);
begin
  q.valid := false;
  undefine q.order;
end;

procedure free_slot(s: slot_t);
begin
  assert s = oldest "slots are freed out of order";
  slots[s].state := FREE;
  undefine slots[s].order;
  undefine slots[s].mask;
  undefine slots[s].received;
  undefine slots[s].arrived;
  for k: bank_t do
    staged[k][s] := NOT_WRITTEN;
  end;
  desc_staged[s] := NOT_WRITTEN;
  for b: block_t do
    if due[s][b] = LOST then
      due[s][b] := NOT_DUE;
    end;
  end;
  in_use := in_use - 1;
  oldest := (oldest + 1) % SLOTS;
end;

procedure mark_stale(var r: block_ref_t; s: slot_t);
begin
  if r.valid & r.slot = s & r.kind = OWN then
    r.kind := STALE;
  end;
end;

-- Orders count from the quad that the filter takes next, so they drop by one
-- on every transfer. A quad that is still held after its transfer would reach
-- order 0 twice.
procedure step_quad(var q: quad_t);
begin
  if q.valid then
    assert q.order > 0 "a quad left twice";
    q.order := q.order - 1;
  end;
end;

procedure step_read(var r: read_t);
begin
  if r.valid then
    assert r.order > 0 "a quad left twice";
    r.order := r.order - 1;
  end;
end;

procedure renumber();
begin
  outstanding := outstanding - 1;
  for s: slot_t do
    if slots[s].state != FREE then
      assert slots[s].order > 0 "a quad left twice";
      slots[s].order := slots[s].order - 1;
    end;
  end;
  step_read(read_addr);
  step_read(macro_out);
  step_quad(read_reg);
  for l: lane_t do
    step_quad(lanes[l]);
  end;
  step_quad(out_reg);
  step_quad(skid);
end;

startstate
begin
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].order;
    undefine slots[s].mask;
    undefine slots[s].received;
    undefine slots[s].arrived;
    desc_staged[s] := NOT_WRITTEN;
    for b: block_t do
      due[s][b] := NOT_DUE;
    end;
    for k: bank_t do
      staged[k][s] := NOT_WRITTEN;
    end;
  end;
  alloc_slot := 0;
  outstanding := 0;
  head := 0;
  oldest := 0;
  in_use := 0;
  desc_ready := true;
  desc_write.valid := false;
  undefine desc_write.slot;

  ret_ready := true;
  for h: half_t do
    clear_ref(ingress[h]);
  end;
  for k: bank_t do
    queue[k].count := 0;
    undefine queue[k].entry;
    clear_ref(write_reg[k]);
  end;

  clear_read(read_addr);
  clear_read(macro_out);
  clear_quad(read_reg);
  for l: lane_t do
    clear_quad(lanes[l]);
  end;
  clear_quad(out_reg);
  clear_quad(skid);
  stall := false;
end;

-- Inputs of the cycle that ends on an edge: the two halves of the return
-- beat, the descriptor's mask and the blocks that the cache will never return,
-- tex_ready, and whether the timeout counter of the head slot has run out.
function inputs_legal(pick0: pick_t; pick1: pick_t; mask_code: mask_code_t;
                      lost_code: lost_code_t; tex_ready: boolean;
                      timeout: boolean): boolean;
begin
  return (ret_ready | (pick0 = SLOTS*BLOCKS & pick1 = SLOTS*BLOCKS))
       & (FILTER_STALLS | tex_ready)
       & (BAD_BLOCKS
          | ((pick0 = SLOTS*BLOCKS | due[pick_slot(pick0)][pick_block(pick0)] = DUE)
             & (pick1 = SLOTS*BLOCKS | due[pick_slot(pick1)][pick_block(pick1)] = DUE)
             & (pick0 = SLOTS*BLOCKS | pick0 != pick1)))
       & (desc_ready | mask_code = MASKS)
       & (mask_code = MASKS -> lost_code = 0)
       & (lost_code = 0
          | forall b: block_t do bit(lost_code, b) -> bit(mask_code, b) end)
       & (pick0 = SLOTS*BLOCKS | due[pick_slot(pick0)][pick_block(pick0)] != LOST)
       & (pick1 = SLOTS*BLOCKS | due[pick_slot(pick1)][pick_block(pick1)] != LOST)
       & (RETURN_ON_REUSE_EDGE | mask_code = MASKS
          | ((pick0 = SLOTS*BLOCKS | pick_slot(pick0) != alloc_slot)
             & (pick1 = SLOTS*BLOCKS | pick_slot(pick1) != alloc_slot)))
       & (timeout -> (!stall & timeout_allowed()));
end;

-- one rising edge of clk
procedure clock_edge(pick0: pick_t; pick1: pick_t; mask_code: mask_code_t;
                     lost_code: lost_code_t; tex_ready: boolean; timeout: boolean);
var
  beat: array [half_t] of block_ref_t;
  pick: pick_t;
  accepted: array [half_t] of boolean;
  candidate: array [0..DEPTH+1] of block_ref_t;
  count: 0..DEPTH+2;
  best: 0..DEPTH+1;
  chosen: block_ref_t;
  rest: 0..DEPTH+2;
  next_ready: boolean;
  release: boolean;
  release_zero: boolean;
  read_valid: boolean;
  read_slot: slot_t;
  next_out: read_t;
  leaving: quad_t;
  freeing: boolean;
  freed: slot_t;
  transfer: boolean;
  s: slot_t;
  t: slot_t;
  b: block_t;
begin
  -- decisions on this cycle's registers
  next_ready := ready_rule();
  release := !stall & slots[head].state = AWAITING & (complete(head) | timeout);
  release_zero := release & !complete(head);
  transfer := out_reg.valid & tex_ready;
  read_valid := false;
  undefine read_slot;
  if !stall & read_addr.valid then
    read_valid := ZERO_QUAD_READ | !read_addr.zero;
    read_slot := read_addr.slot;
  elsif stall & REPLAY_ON_STALL & macro_out.valid then
    read_valid := ZERO_QUAD_READ | !macro_out.zero;
    read_slot := macro_out.slot;
  end;

  -- macro ports
  for k: bank_t do
    assert !(write_reg[k].valid & read_valid & write_reg[k].slot = read_slot)
      "read and write of one block address on one edge";
  end;
  assert !(desc_write.valid & read_valid & desc_write.slot = read_slot)
    "read and write of one descriptor address on one edge";

  clear_read(next_out);
  if !stall & read_addr.valid then
    next_out := read_addr;
    next_out.good := read_good(read_addr);
  elsif stall & macro_out.valid then
    next_out := macro_out;
    next_out.good := REPLAY_ON_STALL & read_good(macro_out);
  end;

  for k: bank_t do
    if write_reg[k].valid & slots[write_reg[k].slot].state != FREE then
      if write_reg[k].kind = OWN then
        staged[k][write_reg[k].slot] := OWNER_DATA;
      else
        staged[k][write_reg[k].slot] := FOREIGN_DATA;
      end;
    end;
  end;
  if desc_write.valid then
    desc_staged[desc_write.slot] := OWNER_DATA;
  end;

  -- return beat offered by the cache
  for h: half_t do
    clear_ref(beat[h]);
    pick := (h = 0) ? pick0 : pick1;
    if pick < SLOTS*BLOCKS then
      beat[h].valid := true;
      beat[h].slot := pick_slot(pick);
      beat[h].block := pick_block(pick);
      if due[beat[h].slot][beat[h].block] = DUE then
        beat[h].kind := OWN;
        due[beat[h].slot][beat[h].block] := NOT_DUE;
      else
        beat[h].kind := JUNK;
      end;
    end;
  end;

  -- tag check
  for h: half_t do
    accepted[h] := false;
    if ingress[h].valid then
      s := ingress[h].slot;
      b := ingress[h].block;
      accepted[h] := check_passes(h);
      assert !(ingress[h].kind = OWN & slots[s].state = AWAITING) | accepted[h]
        "the tag check dropped a block of an awaiting slot's owner";
      assert !(ingress[h].kind = JUNK & accepted[h])
        "the tag check passed a bad block";
      assert !(ingress[h].kind = STALE & accepted[h])
        "the tag check passed a block of a slot's earlier owner";
    end;
  end;
  for h: half_t do
    if accepted[h] then
      slots[ingress[h].slot].received[ingress[h].block] := true;
    end;
  end;

  -- write queues, oldest slot first
  for k: bank_t do
    count := 0;
    undefine candidate;
    for i := 0 to DEPTH-1 do
      if i < queue[k].count then
        candidate[count] := queue[k].entry[i];
        count := count + 1;
      end;
    end;
    for h: half_t do
      if accepted[h] & bank_of(ingress[h].slot, ingress[h].block) = k then
        candidate[count] := ingress[h];
        count := count + 1;
      end;
    end;

    clear_ref(write_reg[k]);
    if count > 0 then
      best := 0;
      for i := 1 to DEPTH+1 do
        if i < count & age(candidate[i].slot) < age(candidate[best].slot) then
          best := i;
        end;
      end;
      chosen := candidate[best];
      assert chosen.kind = OWN & slots[chosen.slot].state != FREE
        "an arrival bit was set for a block that its slot's owner did not get";
      slots[chosen.slot].arrived[chosen.block] := true;
      write_reg[k] := chosen;

      rest := 0;
      undefine queue[k].entry;
      for i := 0 to DEPTH+1 do
        if i < count & i != best then
          assert rest < DEPTH "write queue overflow";
          queue[k].entry[rest] := candidate[i];
          rest := rest + 1;
        end;
      end;
      queue[k].count := rest;
    end;
  end;

  -- release, read and lanes
  freeing := false;
  undefine freed;
  clear_quad(leaving);
  if !stall then
    if macro_out.valid then
      assert macro_out.zero | macro_out.good
        "a quad was decoded from data that is not its own";
      if FREE_AT_READ_REGISTER then
        freeing := true;
        freed := macro_out.slot;
      end;
    end;
    if read_addr.valid & !FREE_AT_READ_REGISTER then
      freeing := true;
      freed := read_addr.slot;
    end;

    leaving := lanes[LANE_STAGES-1];
    for l: lane_t do
      if l < LANE_STAGES-1 then
        lanes[LANE_STAGES-1-l] := lanes[LANE_STAGES-2-l];
      end;
    end;
    lanes[0] := read_reg;
    if macro_out.valid then
      read_reg.valid := true;
      read_reg.order := macro_out.order;
    else
      clear_quad(read_reg);
    end;
    macro_out := next_out;

    clear_read(read_addr);
    if release then
      read_addr.valid := true;
      read_addr.slot := head;
      read_addr.order := slots[head].order;
      read_addr.zero := release_zero;
      read_addr.mask := slots[head].mask;
      slots[head].state := RELEASED;
      head := (head + 1) % SLOTS;
    end;
  else
    macro_out := next_out;
  end;

  -- output register and skid entry
  if transfer then
    assert out_reg.order = 0 "a quad left out of order";
    out_reg := skid;
    clear_quad(skid);
  end;
  if leaving.valid then
    if !out_reg.valid then
      out_reg := leaving;
    else
      assert !skid.valid "skid entry overflow";
      skid := leaving;
    end;
  end;

  if freeing then
    free_slot(freed);
  end;

  -- descriptor
  desc_write.valid := false;
  undefine desc_write.slot;
  if mask_code < MASKS then
    t := alloc_slot;
    assert slots[t].state = FREE "a descriptor was accepted for a slot in use";
    slots[t].state := AWAITING;
    slots[t].order := outstanding;
    for c: block_t do
      slots[t].mask[c] := bit(mask_code, c);
      slots[t].received[c] := false;
      slots[t].arrived[c] := false;
      if !bit(mask_code, c) then
        due[t][c] := NOT_DUE;
      elsif bit(lost_code, c) then
        due[t][c] := LOST;
      else
        due[t][c] := DUE;
      end;
    end;
    alloc_slot := (alloc_slot + 1) % SLOTS;
    outstanding := outstanding + 1;
    in_use := in_use + 1;
    desc_write.valid := true;
    desc_write.slot := t;

    for h: half_t do
      mark_stale(beat[h], t);
    end;
    for k: bank_t do
      mark_stale(write_reg[k], t);
      for i := 0 to DEPTH-1 do
        if i < queue[k].count then
          mark_stale(queue[k].entry[i], t);
        end;
      end;
    end;
  end;

  -- registered inputs and ready outputs
  if ret_ready then
    ingress := beat;
  else
    for h: half_t do
      clear_ref(ingress[h]);
    end;
  end;
  ret_ready := next_ready;
  desc_ready := in_use < SLOTS;
  stall := !tex_ready;

  if transfer then
    renumber();
  end;
end;

-- Inputs that a constant turns off have one value only, which keeps the number
-- of rules down.
ruleset pick0: pick_t; pick1: pick_t; mask_code: mask_code_t; lost_code: lost_code_t;
        ready_code: ready_code_t; timeout_code: timeout_code_t do
  rule "clock edge"
    inputs_legal(pick0, pick1, mask_code, lost_code, ready_code = 1, timeout_code = 1)
  ==>
  begin
    clock_edge(pick0, pick1, mask_code, lost_code, ready_code = 1, timeout_code = 1);
  end;
end;

-- From every state the pipeline must empty once the cache returns every block
-- it still owes and the filter is ready. The rule leads to a state that the
-- clock edge rule reaches too.
rule "drain"
  DRAIN_CHECK & outstanding > 0
==>
var
  picks: array [half_t] of pick_t;
  n: half_t;
  cycles: 0..DRAIN_CYCLES;
begin
  cycles := 0;
  while outstanding > 0 & cycles < DRAIN_CYCLES do
    picks[0] := SLOTS*BLOCKS;
    picks[1] := SLOTS*BLOCKS;
    if ret_ready then
      n := 0;
      for a: slot_t do
        for b: block_t do
          if due[(head + a) % SLOTS][b] = DUE & picks[n] = SLOTS*BLOCKS then
            picks[n] := ((head + a) % SLOTS) * BLOCKS + b;
            if n = 0 then
              n := 1;
            end;
          end;
        end;
      end;
    end;
    clock_edge(picks[0], picks[1], MASKS, 0, true,
               !stall & timeout_allowed() & head_stuck());
    cycles := cycles + 1;
  end;
  assert outstanding = 0 "the pipeline does not drain";
end;
