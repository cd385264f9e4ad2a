-- ----------------------------------------------------------------------------
-- pipeline.m  Cycle model of stages P3 to P7
-- ----------------------------------------------------------------------------

const
  ENTRIES       : 2;
  WRITE_DEPTH   : 2;
  VERDICT_DEPTH : 2;
  WAIT_LIMIT    : 2;
  EPOCHS        : ENTRIES + 1;
  WAYS          : 2;
  IN_FLIGHT     : 4;

  -- WAIT_LIMIT stands for the 16 cycles of the issue rule, and EPOCHS for the
  -- 256 epoch values, compared by the same half-range rule. One set of two
  -- ways stands for the row that two ways of one macro share.

  -- Rule under test
  -- 0 all rules kept
  -- 1 no forwarding of the write that reached the bank during P5
  -- 2 reservation omits the operation issuing in the stall cycle
  -- 3 only changes reserve a write-queue slot
  -- 4 P3 match ignores a change applied in the same cycle
  -- 5 match vectors held with the stalled stage
  -- 6 match vector replaced by an unapplied-entry test
  -- 7 descriptor passing P3 with a pop counts as later
  -- 8 hold taken from the lookup now at P4, not the next one
  removed_rule  : 0;

  -- Drain rule
  -- 0 a queued write goes to its bank when the bank is not read
  -- 1 as 0, and no operation that read the bank is at P5
  drain_rule    : 0;

type
  flow_t  : scalarset(2);
  entry_t : 0..ENTRIES - 1;
  way_t   : 0..WAYS - 1;
  epoch_t : 0..EPOCHS - 1;
  count_t : 0..IN_FLIGHT;

  way_r : record
    valid : boolean;
    flow  : flow_t;
    moved : boolean;
    epoch : epoch_t;
  end;
  row_t : array [way_t] of way_r;

  vector_t : array [entry_t] of boolean;

  -- What a lookup of the flow returns
  view_r : record
    present : boolean;
    moved   : boolean;
    epoch   : epoch_t;
  end;

  descriptor_r : record
    valid  : boolean;
    flow   : flow_t;
    vector : vector_t;
    expect : view_r;
  end;

  kind_t : enum { lookup, change };

  operation_r : record
    valid  : boolean;
    kind   : kind_t;
    flow   : flow_t;
    entry  : entry_t;
    epoch  : epoch_t;
    expect : view_r;
    set    : row_t;
  end;

  state_t : enum { free, pending, issued, applied };

  tracker_r : record
    state  : state_t;
    flow   : flow_t;
    epoch  : epoch_t;
    ahead  : count_t;
    rank   : entry_t;
  end;

  write_r : record
    valid : boolean;
    row   : row_t;
  end;

  input_r : record
    descriptor_valid : boolean;
    descriptor_flow  : flow_t;
    change_valid     : boolean;
    change_flow      : flow_t;
    verdict_ready    : boolean;
    tx_ready         : boolean;
  end;

  unit_r : record
    p2            : descriptor_r;
    p3            : descriptor_r;
    p4            : descriptor_r;
    p5            : operation_r;
    p6            : operation_r;
    stall         : boolean;
    waited        : 0..WAIT_LIMIT;
    tracker       : array [entry_t] of tracker_r;
    write_queue   : array [0..WRITE_DEPTH - 1] of row_t;
    write_count   : 0..WRITE_DEPTH;
    drained       : write_r;
    macro         : row_t;
    verdict_count : 0..VERDICT_DEPTH;

    -- Reference state, the view that each flow's next packet must get and
    -- the set as every decided operation left it
    flow_view     : array [flow_t] of view_r;
    logical       : row_t;
  end;

var
  unit     : unit_r;
  draining : boolean;

-- ----------------------------------------------------------------------------
-- Set decisions
-- ----------------------------------------------------------------------------

function newer(epoch : epoch_t; cached : epoch_t) : boolean;
var
  distance : 0..EPOCHS - 1;
begin
  distance := (epoch + EPOCHS - cached) % EPOCHS;
  return distance >= 1 & distance <= (EPOCHS - 1) / 2;
end;

function find_way(row : row_t; flow : flow_t) : 0..WAYS;
begin
  for w : way_t do
    if row[w].valid & row[w].flow = flow then
      return w;
    end;
  end;
  return WAYS;
end;

-- Ages are left out, as a consistent set of two flows in two ways never
-- evicts
function victim(row : row_t) : way_t;
begin
  for w : way_t do
    if !row[w].valid then
      return w;
    end;
  end;
  for w : way_t do
    if !row[w].moved then
      return w;
    end;
  end;
  return 0;
end;

procedure install(var row : row_t; flow : flow_t; moved : boolean; epoch : epoch_t);
var
  w : way_t;
begin
  w := victim(row);
  row[w].valid := true;
  row[w].flow := flow;
  row[w].moved := moved;
  row[w].epoch := epoch;
end;

procedure decide(var row : row_t; var operation : operation_r;
                 var seen : view_r; var write : boolean);
var
  w : 0..WAYS;
begin
  w := find_way(row, operation.flow);
  undefine seen;
  write := false;
  if operation.kind = lookup then
    if w < WAYS then
      seen.present := true;
      seen.moved := row[w].moved;
      seen.epoch := row[w].epoch;
    else
      seen.present := false;
      install(row, operation.flow, false, 0);
      write := true;
    end;
  else
    if w < WAYS then
      if !row[w].moved | newer(operation.epoch, row[w].epoch) then
        row[w].moved := true;
        row[w].epoch := operation.epoch;
        write := true;
      end;
    else
      install(row, operation.flow, true, operation.epoch);
      write := true;
    end;
  end;
end;

function same_view(a : view_r; b : view_r) : boolean;
begin
  if a.present != b.present then
    return false;
  end;
  return !a.present | (a.moved = b.moved & a.epoch = b.epoch);
end;

function duplicated(var row : row_t) : boolean;
begin
  return exists v : way_t do exists w : way_t do
    v < w & row[v].valid & row[w].valid & row[v].flow = row[w].flow
  end end;
end;

-- ----------------------------------------------------------------------------
-- Counting and tracker helpers
-- ----------------------------------------------------------------------------

function counted(var operation : operation_r; kind : kind_t) : 0..1;
begin
  if operation.valid & operation.kind = kind then
    return 1;
  end;
  return 0;
end;

function writers(var operation : operation_r) : 0..1;
begin
  if removed_rule = 3 then
    return counted(operation, change);
  end;
  if operation.valid then
    return 1;
  end;
  return 0;
end;

function descriptors(var descriptor : descriptor_r) : 0..1;
begin
  if descriptor.valid then
    return 1;
  end;
  return 0;
end;

function unapplied(var entry : tracker_r) : boolean;
begin
  return entry.state = pending | entry.state = issued;
end;

function oldest_pending(var u : unit_r) : 0..ENTRIES;
var
  found : 0..ENTRIES;
begin
  found := ENTRIES;
  for e : entry_t do
    if u.tracker[e].state = pending then
      if found = ENTRIES then
        found := e;
      elsif u.tracker[e].rank < u.tracker[found].rank then
        found := e;
      end;
    end;
  end;
  return found;
end;

procedure clear_vector(var descriptor : descriptor_r; applied_valid : boolean;
                       applied_entry : entry_t);
begin
  if descriptor.valid & applied_valid & removed_rule != 6 then
    descriptor.vector[applied_entry] := false;
  end;
end;

function holds(var descriptor : descriptor_r; var u : unit_r) : boolean;
begin
  if !descriptor.valid then
    return false;
  end;
  if removed_rule = 6 then
    return exists e : entry_t do
      descriptor.vector[e] & unapplied(u.tracker[e])
    end;
  end;
  return exists e : entry_t do descriptor.vector[e] end;
end;

-- ----------------------------------------------------------------------------
-- One clk cycle
-- ----------------------------------------------------------------------------

procedure cycle(var u : unit_r; input : input_r);
var
  lookup_issue  : boolean;
  change_issue  : boolean;
  candidate     : 0..ENTRIES;
  next_p5       : operation_r;
  next_p3       : descriptor_r;
  verdict_load  : 0..VERDICT_DEPTH + 4;
  write_load    : 0..WRITE_DEPTH + 4;
  corrected     : row_t;
  seen          : view_r;
  expected_seen : view_r;
  write         : boolean;
  logical_write : boolean;
  push_row      : row_t;
  push_write    : boolean;
  push_verdict  : boolean;
  applied_valid : boolean;
  applied_entry : entry_t;
  may_drain     : boolean;
  passing       : boolean;
  free_entry    : 0..ENTRIES;
  acknowledged  : boolean;
  occupied      : 0..ENTRIES;
  forced        : boolean;
  old_p4        : descriptor_r;
  hold          : boolean;
begin

  -- P4 issue, lookups first
  lookup_issue := !u.stall & u.p4.valid;
  candidate := oldest_pending(u);
  change_issue := false;
  if !lookup_issue & candidate < ENTRIES then
    if u.tracker[candidate].ahead = 0 &
       u.write_count + writers(u.p5) + writers(u.p6) + 1 <= WRITE_DEPTH then
      change_issue := true;
    end;
  end;

  undefine next_p5;
  next_p5.valid := false;
  if lookup_issue then
    next_p5.valid := true;
    next_p5.kind := lookup;
    next_p5.flow := u.p4.flow;
    next_p5.expect := u.p4.expect;
    next_p5.set := u.macro;
  elsif change_issue then
    next_p5.valid := true;
    next_p5.kind := change;
    next_p5.flow := u.tracker[candidate].flow;
    next_p5.entry := candidate;
    next_p5.epoch := u.tracker[candidate].epoch;
    next_p5.set := u.macro;
  end;

  -- Reservations for the lookup at P4 in the next cycle
  verdict_load := u.verdict_count + counted(u.p6, lookup) + counted(u.p5, lookup) +
                  counted(next_p5, lookup) + 1;
  write_load := u.write_count + writers(u.p6) + writers(u.p5) + writers(next_p5) + 1;
  if removed_rule = 2 then
    verdict_load := verdict_load - counted(next_p5, lookup);
    write_load := write_load - writers(next_p5);
  end;
  if removed_rule = 3 then
    write_load := 0;
  end;

  -- P6 correction and decision
  push_write := false;
  push_verdict := false;
  applied_valid := false;
  undefine applied_entry;
  undefine push_row;
  if u.p6.valid then
    corrected := u.p6.set;
    if u.drained.valid & removed_rule != 1 then
      corrected := u.drained.row;
    end;
    for i := 0 to WRITE_DEPTH - 1 do
      if i < u.write_count then
        corrected := u.write_queue[i];
      end;
    end;

    decide(corrected, u.p6, seen, write);
    decide(u.logical, u.p6, expected_seen, logical_write);

    if write then
      assert u.write_count < WRITE_DEPTH "write queue overflow";
      push_write := true;
      push_row := corrected;
    end;

    if u.p6.kind = lookup then
      assert u.verdict_count < VERDICT_DEPTH "verdict queue overflow";
      assert same_view(seen, u.p6.expect) "packet out of order with owner changes";
      push_verdict := true;
    else
      applied_valid := true;
      applied_entry := u.p6.entry;
    end;
  end;

  -- Write queue drain and push
  may_drain := !(lookup_issue | change_issue);
  if drain_rule = 1 & u.p5.valid then
    may_drain := false;
  end;
  undefine u.drained;
  u.drained.valid := false;
  if u.write_count > 0 & may_drain then
    u.macro := u.write_queue[0];
    if u.p5.valid then
      u.drained.valid := true;
      u.drained.row := u.write_queue[0];
    end;
    for i := 0 to WRITE_DEPTH - 2 do
      u.write_queue[i] := u.write_queue[i + 1];
    end;
    undefine u.write_queue[WRITE_DEPTH - 1];
    u.write_count := u.write_count - 1;
  end;
  if push_write then
    u.write_queue[u.write_count] := push_row;
    u.write_count := u.write_count + 1;
  end;

  -- Verdict queue
  if u.verdict_count > 0 & input.verdict_ready then
    u.verdict_count := u.verdict_count - 1;
  end;
  if push_verdict then
    u.verdict_count := u.verdict_count + 1;
  end;

  -- Tracker issue, waiting and counts
  if change_issue then
    u.tracker[candidate].state := issued;
    undefine u.tracker[candidate].ahead;
    u.waited := 0;
  elsif candidate < ENTRIES then
    if u.tracker[candidate].ahead = 0 & u.waited < WAIT_LIMIT then
      u.waited := u.waited + 1;
    end;
  end;
  for e : entry_t do
    if u.tracker[e].state = pending then
      if u.tracker[e].ahead > 0 & push_verdict then
        u.tracker[e].ahead := u.tracker[e].ahead - 1;
      end;
    end;
  end;

  -- P3 match
  passing := !u.stall & u.p2.valid;
  undefine next_p3;
  next_p3.valid := false;
  if passing then
    next_p3.valid := true;
    next_p3.flow := u.p2.flow;
    for e : entry_t do
      next_p3.vector[e] := unapplied(u.tracker[e]) &
                           u.tracker[e].flow = u.p2.flow &
                           (removed_rule = 4 | !applied_valid | applied_entry != e);
    end;
    next_p3.expect := u.flow_view[u.p2.flow];
    if !u.flow_view[u.p2.flow].present then
      u.flow_view[u.p2.flow].present := true;
      u.flow_view[u.p2.flow].moved := false;
      u.flow_view[u.p2.flow].epoch := 0;
    end;
  end;

  -- P2, P3 and P4 registers
  if removed_rule != 5 | !u.stall then
    clear_vector(u.p3, applied_valid, applied_entry);
    clear_vector(u.p4, applied_valid, applied_entry);
  end;
  old_p4 := u.p4;
  if !u.stall then
    u.p4 := u.p3;
    u.p3 := next_p3;
    undefine u.p2;
    u.p2.valid := false;
    if input.descriptor_valid then
      u.p2.valid := true;
      u.p2.flow := input.descriptor_flow;
    end;
  end;
  u.p6 := u.p5;
  u.p5 := next_p5;

  -- Acknowledgement taken by the tx FIFO, oldest entry first
  free_entry := ENTRIES;
  for e : entry_t do
    if u.tracker[e].state = free & free_entry = ENTRIES then
      free_entry := e;
    end;
  end;
  acknowledged := false;
  if input.tx_ready then
    for e : entry_t do
      if !acknowledged & u.tracker[e].state = applied & u.tracker[e].rank = 0 then
        acknowledged := true;
        undefine u.tracker[e];
        u.tracker[e].state := free;
        for o : entry_t do
          if u.tracker[o].state != free then
            u.tracker[o].rank := u.tracker[o].rank - 1;
          end;
        end;
      end;
    end;
  end;

  if applied_valid then
    u.tracker[applied_entry].state := applied;
  end;

  -- rx pop into a free entry
  if input.change_valid & free_entry < ENTRIES then
    occupied := 0;
    for e : entry_t do
      if u.tracker[e].state != free then
        occupied := occupied + 1;
      end;
    end;
    u.tracker[free_entry].state := pending;
    u.tracker[free_entry].flow := input.change_flow;
    if u.flow_view[input.change_flow].present & u.flow_view[input.change_flow].moved then
      u.tracker[free_entry].epoch := (u.flow_view[input.change_flow].epoch + 1) % EPOCHS;
    else
      u.tracker[free_entry].epoch := 1;
    end;
    u.tracker[free_entry].ahead := descriptors(u.p3) + descriptors(u.p4) +
                                   counted(u.p5, lookup) + counted(u.p6, lookup);
    if removed_rule = 7 & passing then
      u.tracker[free_entry].ahead := u.tracker[free_entry].ahead - 1;
    end;
    u.tracker[free_entry].rank := occupied;
    u.flow_view[input.change_flow].present := true;
    u.flow_view[input.change_flow].moved := true;
    u.flow_view[input.change_flow].epoch := u.tracker[free_entry].epoch;
  end;

  -- Stall register
  candidate := oldest_pending(u);
  forced := false;
  if candidate < ENTRIES then
    forced := u.tracker[candidate].ahead = 0 &
              (u.waited >= WAIT_LIMIT |
               forall e : entry_t do unapplied(u.tracker[e]) end);
  end;
  if removed_rule = 8 then
    hold := holds(old_p4, u);
  else
    hold := holds(u.p4, u);
  end;
  u.stall := u.p4.valid &
             (hold | verdict_load > VERDICT_DEPTH |
              write_load > WRITE_DEPTH | forced);
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

function idle(var u : unit_r) : boolean;
begin
  return !u.p2.valid & !u.p3.valid & !u.p4.valid & !u.p5.valid & !u.p6.valid &
         u.verdict_count = 0 & u.write_count = 0 &
         forall e : entry_t do u.tracker[e].state = free end;
end;

-- From any state the inputs may stop, with both ready signals then held
-- high. A deadlock is a state that such a cycle leaves unchanged, which the
-- model checker reports.
rule "inputs stop"
  !draining & !idle(unit)
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & !idle(unit)
==>
var
  input : input_r;
begin
  undefine input;
  input.descriptor_valid := false;
  input.change_valid := false;
  input.verdict_ready := true;
  input.tx_ready := true;
  cycle(unit, input);
end;

rule "inputs resume"
  draining & idle(unit)
==>
begin
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Inputs of each cycle
-- ----------------------------------------------------------------------------

ruleset verdict_ready : boolean; tx_ready : boolean do

  rule "idle cycle"
    !draining
  ==>
  var
    input : input_r;
  begin
    undefine input;
    input.descriptor_valid := false;
    input.change_valid := false;
    input.verdict_ready := verdict_ready;
    input.tx_ready := tx_ready;
    cycle(unit, input);
  end;

  ruleset f : flow_t do
    rule "descriptor"
      !draining
    ==>
    var
      input : input_r;
    begin
      undefine input;
      input.descriptor_valid := true;
      input.descriptor_flow := f;
      input.change_valid := false;
      input.verdict_ready := verdict_ready;
      input.tx_ready := tx_ready;
      cycle(unit, input);
    end;

    rule "owner change"
      !draining
    ==>
    var
      input : input_r;
    begin
      undefine input;
      input.descriptor_valid := false;
      input.change_valid := true;
      input.change_flow := f;
      input.verdict_ready := verdict_ready;
      input.tx_ready := tx_ready;
      cycle(unit, input);
    end;
  end;

  ruleset f : flow_t; g : flow_t do
    rule "descriptor and owner change"
      !draining
    ==>
    var
      input : input_r;
    begin
      input.descriptor_valid := true;
      input.descriptor_flow := f;
      input.change_valid := true;
      input.change_flow := g;
      input.verdict_ready := verdict_ready;
      input.tx_ready := tx_ready;
      cycle(unit, input);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine unit;
  unit.p2.valid := false;
  unit.p3.valid := false;
  unit.p4.valid := false;
  unit.p5.valid := false;
  unit.p6.valid := false;
  unit.stall := false;
  unit.waited := 0;
  for e : entry_t do
    unit.tracker[e].state := free;
  end;
  unit.write_count := 0;
  unit.drained.valid := false;
  for w : way_t do
    unit.macro[w].valid := false;
  end;
  unit.verdict_count := 0;
  for f : flow_t do
    unit.flow_view[f].present := false;
  end;
  unit.logical := unit.macro;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one entry per flow"
  unit.write_count > 0 ? !duplicated(unit.write_queue[unit.write_count - 1])
                       : !duplicated(unit.macro);

-- Later reads see the newest queued write, else the macro
invariant "no lost write"
  unit.write_count > 0 ? unit.write_queue[unit.write_count - 1] = unit.logical
                       : unit.macro = unit.logical;
