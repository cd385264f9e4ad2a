-- ----------------------------------------------------------------------------
-- messages.m  Owner changes, acknowledgements, credits and resets
-- ----------------------------------------------------------------------------

const
  FLOWS       : 1;
  RX_DEPTH    : 2;
  TX_DEPTH    : 2;
  FAR_DEPTH   : 2;
  ENTRIES     : 2;
  UNACKED     : 2;
  EPOCHS      : 8;

  -- RX_DEPTH and FAR_DEPTH stand for the 8-entry receivers at the two ends,
  -- UNACKED for the far end's window of unacknowledged changes per flow and
  -- EPOCHS for the 256 epoch values, compared by the same half-range rule.

  -- Rule under test
  -- 0 all rules kept
  -- 1 every change overwrites, epochs not compared
  -- 2 epochs also compared with unmoved entries
  -- 3 core reset zeroes the tx credit count
  -- 4 core reset empties the rx FIFO and restarts its credits
  -- 5 each end returns credits as soon as it leaves link reset
  -- 6 no resync after a core reset
  -- 7 resync queued when the core reset asserts
  removed_rule : 0;

  -- Resync
  -- 0 after a core reset, the far end resends unacknowledged changes
  -- 1 as 0, and the far end resends the newest change of every moved flow
  -- 2 as 1, and the unit also sends a resync after a link reset
  resync_rule  : 0;

  -- Check that a drained link leaves every moved flow at its newest change
  moved_check  : 0;

type
  flow_t  : scalarset(FLOWS);
  epoch_t : 0..EPOCHS - 1;
  entry_t : 0..ENTRIES - 1;
  age_t   : 0..UNACKED - 1;

  -- Cache entry of a flow, and what a lookup of the flow returns
  view_r : record
    present : boolean;
    moved   : boolean;
    epoch   : epoch_t;
  end;

  change_r : record
    flow  : flow_t;
    epoch : epoch_t;
  end;

  -- Far end's record of a flow, by age from its newest change
  far_flow_r : record
    moved   : boolean;
    newest  : epoch_t;
    unacked : array [age_t] of boolean;
    queued  : array [age_t] of boolean;
    checked : boolean;
  end;

  state_t : enum { pending, applied };

  tracker_r : record
    change  : change_r;
    state   : state_t;
    result  : boolean;
    ahead   : boolean;
    blocks  : boolean;
  end;

  kind_t : enum { acknowledgement, resync };

  message_r : record
    kind        : kind_t;
    change      : change_r;
    applied     : boolean;
    since_reset : boolean;
  end;

  packet_r : record
    valid  : boolean;
    flow   : flow_t;
    expect : view_r;
  end;

  core_t : enum { running, clearing };
  link_t : enum { in_reset, released, linked };

var
  -- Far end
  far           : array [flow_t] of far_flow_r;
  far_credits   : 0..RX_DEPTH;
  far_link      : link_t;

  -- Link
  rx_fifo       : array [0..RX_DEPTH - 1] of change_r;
  rx_count      : 0..RX_DEPTH;
  tx_fifo       : array [0..TX_DEPTH - 1] of message_r;
  tx_count      : 0..TX_DEPTH;
  tx_credits    : 0..FAR_DEPTH;
  unit_link     : link_t;

  -- Core
  core          : core_t;
  tracker       : array [entry_t] of tracker_r;
  tracker_count : 0..ENTRIES;
  packet        : packet_r;
  cache         : array [flow_t] of view_r;
  resync_due    : boolean;

  -- Reference state, what the next packet of a flow must see and the
  -- newest change acknowledged since the last core reset
  flow_view     : array [flow_t] of view_r;
  confirmed     : array [flow_t] of view_r;

  draining      : boolean;

-- ----------------------------------------------------------------------------
-- Epochs and changes
-- ----------------------------------------------------------------------------

function newer(epoch : epoch_t; cached : epoch_t) : boolean;
var
  distance : 0..EPOCHS - 1;
begin
  distance := (epoch + EPOCHS - cached) % EPOCHS;
  return distance >= 1 & distance <= (EPOCHS - 1) / 2;
end;

-- Change application and its applied bit
procedure apply_change(var entry : view_r; change : change_r; variant : 0..7;
                       var result : boolean);
begin
  result := true;
  if entry.present & variant != 1 then
    if (entry.moved | variant = 2) & !newer(change.epoch, entry.epoch) then
      result := false;
    end;
  end;
  if result then
    entry.present := true;
    entry.moved := true;
    entry.epoch := change.epoch;
  end;
end;

function same_view(a : view_r; b : view_r) : boolean;
begin
  if a.present != b.present then
    return false;
  end;
  return !a.present | (a.moved = b.moved & a.epoch = b.epoch);
end;

function link_up() : boolean;
begin
  return unit_link = linked & far_link = linked;
end;

-- ----------------------------------------------------------------------------
-- Far end
-- ----------------------------------------------------------------------------

-- An acknowledgement also settles every older change of its flow
procedure far_settle(flow : flow_t; age : age_t);
begin
  for a : age_t do
    if a >= age then
      far[flow].unacked[a] := false;
      far[flow].queued[a] := false;
    end;
  end;
end;

procedure far_receive(message : message_r);
var
  age      : 0..EPOCHS - 1;
  settled  : 0..UNACKED;
begin
  if message.kind = resync then
    for f : flow_t do
      if resync_rule >= 1 & far[f].moved then
        far[f].unacked[0] := true;
      end;
      far[f].queued := far[f].unacked;
    end;
  else
    alias flow : message.change.flow do
      assert !newer(message.change.epoch, far[flow].newest)
        "acknowledgement of a change never sent";
      age := (far[flow].newest + EPOCHS - message.change.epoch) % EPOCHS;

      -- Youngest age not waiting
      settled := UNACKED;
      for a : age_t do
        if settled = UNACKED & !far[flow].unacked[a] then
          settled := a;
        end;
      end;
      -- Acknowledged changes may be lost in a core reset, so the order
      -- check covers changes applied since the last one
      assert !message.applied | !far[flow].checked | settled = UNACKED |
             age <= settled
        "older change applied after a newer one";

      if age < UNACKED then
        far_settle(flow, age);
        if message.since_reset then
          far[flow].checked := true;
        end;
      end;
    end;
  end;
end;

ruleset f : flow_t do
  rule "far end sends a new change"
    !draining & !far[f].unacked[UNACKED - 1]
  ==>
  begin
    far[f].moved := true;
    far[f].newest := (far[f].newest + 1) % EPOCHS;
    for a := UNACKED - 1 to 1 by -1 do
      far[f].unacked[a] := far[f].unacked[a - 1];
      far[f].queued[a] := far[f].queued[a - 1];
    end;
    far[f].unacked[0] := true;
    far[f].queued[0] := true;
  end;

  -- Oldest queued change of the flow first
  rule "far end transmits a change"
    far_link != in_reset & far_credits > 0 &
    exists a : age_t do far[f].queued[a] end
  ==>
  var
    oldest : age_t;
  begin
    for a : age_t do
      if far[f].queued[a] then
        oldest := a;
      end;
    end;
    far[f].queued[oldest] := false;
    far_credits := far_credits - 1;
    assert rx_count < RX_DEPTH "rx FIFO overflow";
    rx_fifo[rx_count].flow := f;
    rx_fifo[rx_count].epoch := (far[f].newest + EPOCHS - oldest) % EPOCHS;
    rx_count := rx_count + 1;
  end;
end;

-- A credit pulse that reaches an end in link reset is lost
procedure return_rx_credit();
begin
  if far_link != in_reset then
    assert far_credits < RX_DEPTH "rx credits exceed the FIFO depth";
    far_credits := far_credits + 1;
  end;
end;

procedure return_tx_credit();
begin
  if unit_link != in_reset then
    assert tx_credits < FAR_DEPTH "tx credits exceed the FIFO depth";
    tx_credits := tx_credits + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Unit receiver and tracker
-- ----------------------------------------------------------------------------

procedure rx_pop();
begin
  for i := 0 to RX_DEPTH - 2 do
    rx_fifo[i] := rx_fifo[i + 1];
  end;
  undefine rx_fifo[RX_DEPTH - 1];
  rx_count := rx_count - 1;
  return_rx_credit();
end;

rule "change taken into the tracker"
  core = running & rx_count > 0 & tracker_count < ENTRIES
==>
var
  result : boolean;
begin
  alias entry : tracker[tracker_count] do
    entry.change := rx_fifo[0];
    entry.state := pending;
    entry.ahead := packet.valid;
    entry.blocks := false;
  end;
  apply_change(flow_view[rx_fifo[0].flow], rx_fifo[0], 0, result);
  tracker_count := tracker_count + 1;
  rx_pop();
end;

rule "change discarded during the clear"
  core = clearing & rx_count > 0
==>
begin
  rx_pop();
end;

function oldest_pending() : 0..ENTRIES;
begin
  for e : entry_t do
    if e < tracker_count then
      if tracker[e].state = pending then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

-- Oldest pending change, once no counted packet is ahead of it
rule "change applied"
  oldest_pending() < ENTRIES & !tracker[oldest_pending()].ahead
==>
begin
  alias entry : tracker[oldest_pending()] do
    apply_change(cache[entry.change.flow], entry.change, removed_rule, entry.result);
    entry.blocks := false;
    entry.state := applied;
  end;
end;

rule "acknowledgement queued"
  tracker_count > 0 & tracker[0].state = applied & !resync_due &
  unit_link != in_reset & tx_count < TX_DEPTH
==>
begin
  alias message : tx_fifo[tx_count] do
    message.kind := acknowledgement;
    message.change := tracker[0].change;
    message.applied := tracker[0].result;
    message.since_reset := true;
  end;
  tx_count := tx_count + 1;

  alias flow : tracker[0].change.flow do
    if !confirmed[flow].present | newer(tracker[0].change.epoch, confirmed[flow].epoch) then
      confirmed[flow].present := true;
      confirmed[flow].moved := true;
      confirmed[flow].epoch := tracker[0].change.epoch;
    end;
  end;

  for e := 0 to ENTRIES - 2 do
    tracker[e] := tracker[e + 1];
  end;
  undefine tracker[ENTRIES - 1];
  tracker_count := tracker_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Unit packets
-- ----------------------------------------------------------------------------

ruleset f : flow_t do
  rule "packet passes P3"
    !draining & core = running & !packet.valid
  ==>
  begin
    packet.valid := true;
    packet.flow := f;
    packet.expect := flow_view[f];
    for e : entry_t do
      if e < tracker_count then
        if tracker[e].state = pending & tracker[e].change.flow = f then
          tracker[e].blocks := true;
        end;
      end;
    end;
    if !flow_view[f].present then
      flow_view[f].present := true;
      flow_view[f].moved := false;
      flow_view[f].epoch := 0;
    end;
  end;
end;

rule "packet decided"
  packet.valid &
  !exists e : entry_t do e < tracker_count & tracker[e].blocks end
==>
begin
  assert same_view(cache[packet.flow], packet.expect)
    "packet out of order with owner changes";
  if !cache[packet.flow].present then
    cache[packet.flow].present := true;
    cache[packet.flow].moved := false;
    cache[packet.flow].epoch := 0;
  end;
  undefine packet;
  packet.valid := false;
  for e : entry_t do
    if e < tracker_count then
      tracker[e].ahead := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Unit transmitter
-- ----------------------------------------------------------------------------

rule "resync queued"
  resync_due & unit_link != in_reset & tx_count < TX_DEPTH
==>
begin
  tx_fifo[tx_count].kind := resync;
  undefine tx_fifo[tx_count].change;
  undefine tx_fifo[tx_count].applied;
  undefine tx_fifo[tx_count].since_reset;
  tx_count := tx_count + 1;
  resync_due := false;
end;

rule "unit transmits a message"
  unit_link != in_reset & tx_count > 0 & tx_credits > 0
==>
var
  message : message_r;
begin
  message := tx_fifo[0];
  for i := 0 to TX_DEPTH - 2 do
    tx_fifo[i] := tx_fifo[i + 1];
  end;
  undefine tx_fifo[TX_DEPTH - 1];
  tx_count := tx_count - 1;
  tx_credits := tx_credits - 1;

  -- The far end frees its receiver entry at once
  if far_link != in_reset then
    far_receive(message);
    return_tx_credit();
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "core reset"
  !draining
==>
begin
  core := clearing;
  undefine tracker;
  tracker_count := 0;
  undefine packet;
  packet.valid := false;
  for f : flow_t do
    undefine cache[f];
    cache[f].present := false;
    undefine flow_view[f];
    flow_view[f].present := false;
    undefine confirmed[f];
    confirmed[f].present := false;
    far[f].checked := false;
  end;
  for i := 0 to TX_DEPTH - 1 do
    if i < tx_count & tx_fifo[i].kind = acknowledgement then
      tx_fifo[i].since_reset := false;
    end;
  end;
  resync_due := removed_rule = 7;
  if removed_rule = 3 then
    tx_credits := 0;
  end;
  if removed_rule = 4 then
    undefine rx_fifo;
    rx_count := 0;
    for i := 1 to RX_DEPTH do
      return_rx_credit();
    end;
  end;
end;

rule "clear sequence ends"
  core = clearing
==>
begin
  core := running;
  if removed_rule != 6 & removed_rule != 7 then
    resync_due := true;
  end;
end;

-- Both ends enter link reset together, and the far end then resends every
-- change that it has not seen acknowledged
rule "link reset"
  !draining & link_up()
==>
begin
  unit_link := in_reset;
  far_link := in_reset;
  undefine rx_fifo;
  rx_count := 0;
  far_credits := 0;
  undefine tx_fifo;
  tx_count := 0;
  tx_credits := 0;
  for f : flow_t do
    far[f].queued := far[f].unacked;
  end;
end;

rule "unit leaves link reset"
  unit_link = in_reset
==>
begin
  unit_link := released;
end;

rule "far end leaves link reset"
  far_link = in_reset
==>
begin
  far_link := released;
end;

-- The 32-cycle wait against the 16-cycle release skew puts the credit
-- return after the other end's release
rule "unit returns rx credits"
  unit_link = released & (far_link != in_reset | removed_rule = 5)
==>
begin
  unit_link := linked;
  for i := 1 to RX_DEPTH do
    return_rx_credit();
  end;
  if resync_rule = 2 then
    resync_due := true;
  end;
end;

rule "far end returns tx credits"
  far_link = released & (unit_link != in_reset | removed_rule = 5)
==>
begin
  far_link := linked;
  for i := 1 to FAR_DEPTH do
    return_tx_credit();
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

function idle() : boolean;
begin
  return core = running & link_up() & !resync_due & !packet.valid &
         rx_count = 0 & tx_count = 0 & tracker_count = 0 &
         far_credits = RX_DEPTH & tx_credits = FAR_DEPTH &
         forall f : flow_t do forall a : age_t do !far[f].unacked[a] end end;
end;

-- From any state the inputs may stop. A state from which nothing can then
-- move, short of idle, is a deadlock, which the model checker reports.
rule "inputs stop"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "inputs resume"
  draining & idle()
==>
begin
  assert moved_check = 0 |
         forall f : flow_t do
           !far[f].moved |
           (cache[f].present & cache[f].moved & cache[f].epoch = far[f].newest)
         end
    "moved flow lost";
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for f : flow_t do
    far[f].moved := false;
    far[f].checked := false;
    far[f].newest := 0;
    for a : age_t do
      far[f].unacked[a] := false;
      far[f].queued[a] := false;
    end;
  end;
  far_credits := RX_DEPTH;
  far_link := linked;
  undefine rx_fifo;
  rx_count := 0;
  undefine tx_fifo;
  tx_count := 0;
  tx_credits := FAR_DEPTH;
  unit_link := linked;
  core := running;
  undefine tracker;
  tracker_count := 0;
  undefine packet;
  packet.valid := false;
  for f : flow_t do
    undefine cache[f];
    cache[f].present := false;
    undefine flow_view[f];
    flow_view[f].present := false;
    undefine confirmed[f];
    confirmed[f].present := false;
  end;
  resync_due := false;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "rx credits within the FIFO depth"
  far_credits + rx_count <= RX_DEPTH;

invariant "acknowledged change kept until a core reset"
  forall f : flow_t do
    !confirmed[f].present |
    (cache[f].present & cache[f].moved & !newer(confirmed[f].epoch, cache[f].epoch))
  end;
