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

  -- Far end
  -- 0 an acknowledgement also settles every older change of its flow
  -- 1 each change is settled by its own acknowledgement, and the resends
  --   are chosen when the link reset or the resync comes
  -- 2 as 1, and a queued resend is left out once its acknowledgement
  --   arrives
  far_rule     : 0;

  -- Order of the far end's resends
  -- 0 oldest first within a flow, ahead of the flow's new changes
  -- 1 as 0, but a new change may leave ahead of the resends of its flow
  -- 2 in the order first sent over all flows, ahead of every new change
  far_order    : 0;

  -- Moved cache entry lost at any time
  -- 0 never
  -- 1 by a stale hit, which rewrites it with moved 0 and epoch 0
  -- 2 by an eviction
  -- 3 by either
  cache_rule   : 0;

  -- Defence against resent changes
  -- 0 epoch compare with moved entries only
  -- 1 as 0, a link reset drops the acknowledgement of every tracker entry,
  --   and a stale rewrite keeps the epoch for the compare
  -- 2 an entry is freed once its acknowledgement has been transferred, a
  --   link reset turns every entry into a guard that sends none, and a
  --   change not newer than a guard of its flow is dropped and frees the
  --   guard of its epoch
  -- 3 as 2, with applied guards kept in a table of GUARDS entries
  -- 4 as 3, and received changes are discarded until the resync leaves
  -- 5 as 4, and a change is taken only while the guards and the tracker
  --   entries fit the table, or when it equals a guard
  -- 6 release 1.6: an entry is freed once its acknowledgement has been
  --   transferred, a link reset drops the entries not issued and makes
  --   guards of the others, and while guards remain the head change is
  --   compared with the oldest one, a match taking the guard's entry and a
  --   miss releasing the guard
  -- 7 release 1.7: as 6, and from a core reset until the answer to its last
  --   resync the unit discards every received message
  resend_rule  : 0;
  GUARDS       : 2;

  -- Resync numbers 1 to RESYNCS. With resend_rule 7 a core reset, or a link
  -- reset that queues a resync again, comes only while the next number stays
  -- within them, so the number never wraps. Numbers are counted from the
  -- oldest one still in flight, see renumber().
  RESYNCS      : 2;

  -- Release 1.6 rule under test, with resend_rule 6
  -- 0 all rules kept
  -- 1 a match releases the oldest guard as a miss does
  -- 2 an entry is freed once the transmit FIFO takes its acknowledgement
  removed_guard_rule : 0;

  -- Release 1.7 rule under test, with resend_rule 7
  -- 0 all rules kept
  -- 1 no wait after a core reset, received changes discarded until the
  --   clear ends only
  -- 2 any answer ends the wait once the last resync has been queued
  -- 3 an answer with the last resync's number ends the wait, queued or not
  -- 4 no resync queued again when a link reset ends during the wait
  removed_wait_rule : 0;

  -- Resync count under test, with resend_rule 7
  -- 0 kept over a core reset alone and over a link reset alone
  -- 1 restarted at 1 by every core reset
  -- 2 restarted at 1 by every link reset
  removed_count_rule : 0;

  -- Answers that the far end still owes at its link reset are dropped (0),
  -- or kept and sent once the link is up again (1)
  far_keeps_answers : 0;

  -- Core resets come at any time (1) or never (0)
  core_resets  : 1;

  -- Check that no change is written over a newer one of its flow applied
  -- since the last core reset
  undo_check   : 0;

  -- Write over a newer change counted by the check
  -- 0 every one
  -- 1 only with no link reset since the core reset, over a change whose
  --   resend the far end left out
  -- 2 only after a link reset that came before the resync of the core reset
  --   left, and a guard released since
  undo_case    : 0;

  -- Marks kept for the covers of release 1.7 (1). They take about 3.5 times
  -- the states.
  case_marks   : 0;

type
  flow_t  : scalarset(FLOWS);
  epoch_t : 0..EPOCHS - 1;
  entry_t : 0..ENTRIES - 1;
  age_t   : 0..UNACKED - 1;
  guard_t : 0..GUARDS - 1;
  log_t   : 0..FLOWS * UNACKED - 1;

  -- Cache entry of a flow, and what a lookup of the flow returns. Kept
  -- marks an unmoved entry whose epoch still takes part in the compare.
  view_r : record
    present : boolean;
    moved   : boolean;
    kept    : boolean;
    epoch   : epoch_t;
  end;

  change_r : record
    flow  : flow_t;
    epoch : epoch_t;
  end;

  -- Far end's record of a flow, by age from its newest change. Fresh marks
  -- a change not yet sent, and seen one acknowledged since the last core
  -- reset.
  far_flow_r : record
    moved   : boolean;
    newest  : epoch_t;
    unacked : array [age_t] of boolean;
    queued  : array [age_t] of boolean;
    fresh   : array [age_t] of boolean;
    seen    : array [age_t] of boolean;
    checked : boolean;
  end;

  state_t : enum { pending, applied, sending, transferred, skipped };

  -- Stands is cleared once the cache entry no longer holds the change
  tracker_r : record
    change  : change_r;
    state   : state_t;
    result  : boolean;
    stands  : boolean;
    guard   : boolean;
    ahead   : boolean;
    blocks  : boolean;
  end;

  kind_t : enum { acknowledgement, resync };
  number_t : 0..RESYNCS;

  message_r : record
    kind        : kind_t;
    change      : change_r;
    applied     : boolean;
    since_reset : boolean;
    number      : number_t;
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

  -- Changes sent and not yet settled, in the order first sent, with
  -- far_order 2
  far_log       : array [log_t] of change_r;
  far_log_count : 0..FLOWS * UNACKED;

  -- Numbers of the resyncs still to be answered, oldest first
  far_owed       : array [0..RESYNCS - 1] of number_t;
  far_owed_count : 0..RESYNCS;

  -- Link. An entry of the receiver holds a resync answer when its number is
  -- not 0.
  rx_fifo       : array [0..RX_DEPTH - 1] of change_r;
  rx_answer     : array [0..RX_DEPTH - 1] of number_t;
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
  resync_count  : number_t;
  waiting       : boolean;
  guards        : array [guard_t] of change_r;
  guard_count   : 0..GUARDS;

  -- Reference state, what the next packet of a flow must see, the newest
  -- change acknowledged and the newest change written since the last core
  -- reset
  flow_view     : array [flow_t] of view_r;
  confirmed     : array [flow_t] of view_r;
  written       : array [flow_t] of view_r;

  -- Marks since the last core reset: resends left out by the far end, a
  -- link reset, a link reset before the resync left, a guard released and
  -- a change discarded after the clear
  left_out      : array [flow_t] of view_r;
  relinked      : boolean;
  resync_cut    : boolean;
  guard_off     : boolean;
  late_discard  : boolean;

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
    if (entry.moved | entry.kept | variant = 2) &
       !newer(change.epoch, entry.epoch) then
      result := false;
    end;
  end;
  if result then
    entry.present := true;
    entry.moved := true;
    entry.kept := false;
    entry.epoch := change.epoch;
  end;
end;

function holds(entry : view_r; epoch : epoch_t) : boolean;
begin
  return entry.present & (entry.moved | entry.kept) & !newer(epoch, entry.epoch);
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

-- Release 1.6 guards, kept by release 1.7
function release16() : boolean;
begin
  return resend_rule = 6 | resend_rule = 7;
end;

function undo_marks() : boolean;
begin
  return undo_case != 0;
end;

function cover_marks() : boolean;
begin
  return resend_rule = 7 & case_marks = 1 & removed_wait_rule = 0;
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

function far_age(change : change_r) : epoch_t;
begin
  return (far[change.flow].newest + EPOCHS - change.epoch) % EPOCHS;
end;

-- Settled changes leave the log
procedure far_tidy();
var
  kept : 0..FLOWS * UNACKED;
  age  : epoch_t;
begin
  kept := 0;
  for i : log_t do
    if i < far_log_count then
      age := far_age(far_log[i]);
      assert age < UNACKED "logged change outside the window";
      if far[far_log[i].flow].unacked[age] | far[far_log[i].flow].queued[age] then
        far_log[kept] := far_log[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : log_t do
    if i >= kept then
      undefine far_log[i];
    end;
  end;
  far_log_count := kept;
end;

-- With far_order 2 the oldest queued resend leaves first, and a new change
-- waits until no resend is queued. Within a flow the first queued resend is
-- also the oldest queued change.
function far_turn(flow : flow_t) : boolean;
begin
  if far_order != 2 then
    return true;
  end;
  for i : log_t do
    if i < far_log_count then
      if far[far_log[i].flow].queued[far_age(far_log[i])] then
        return far_log[i].flow = flow;
      end;
    end;
  end;
  return true;
end;

procedure far_receive(message : message_r);
var
  age      : 0..EPOCHS - 1;
  settled  : 0..UNACKED;
begin
  if message.kind = resync then
    if resend_rule = 7 then
      assert far_owed_count < RESYNCS "far end owes too many answers";
      far_owed[far_owed_count] := message.number;
      far_owed_count := far_owed_count + 1;
    end;
    for f : flow_t do
      if resync_rule >= 1 & far[f].moved then
        far[f].unacked[0] := true;
      end;
      far[f].queued := far[f].unacked;
    end;
    far_tidy();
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
      -- check covers changes applied since the last one. Seen marks them
      -- when each change is settled alone.
      assert !message.applied |
             (far_rule = 0 &
              (!far[flow].checked | settled = UNACKED | age <= settled)) |
             (far_rule != 0 &
              !exists a : age_t do a < age & far[flow].seen[a] end)
        "older change applied after a newer one";

      if age < UNACKED then
        if far_rule = 0 then
          far_settle(flow, age);
        else
          far[flow].unacked[age] := false;
          if far_rule = 2 then
            if undo_marks() & far[flow].queued[age] then
              left_out[flow].present := true;
              left_out[flow].epoch := message.change.epoch;
            end;
            far[flow].queued[age] := false;
          end;
          if message.since_reset then
            far[flow].seen[age] := true;
          end;
        end;
        if message.since_reset then
          far[flow].checked := true;
        end;
      end;
    end;
    far_tidy();
  end;
end;

procedure far_transmit(flow : flow_t; age : age_t);
begin
  if far_order = 2 & far[flow].fresh[age] then
    far_log[far_log_count].flow := flow;
    far_log[far_log_count].epoch := (far[flow].newest + EPOCHS - age) % EPOCHS;
    far_log_count := far_log_count + 1;
  end;
  far[flow].queued[age] := false;
  far[flow].fresh[age] := false;
  far_credits := far_credits - 1;
  assert rx_count < RX_DEPTH "rx FIFO overflow";
  rx_fifo[rx_count].flow := flow;
  rx_fifo[rx_count].epoch := (far[flow].newest + EPOCHS - age) % EPOCHS;
  rx_answer[rx_count] := 0;
  rx_count := rx_count + 1;
  far_tidy();
end;

ruleset f : flow_t do
  -- A resend still queued keeps its place in the window
  rule "far end sends a new change"
    !draining & !far[f].unacked[UNACKED - 1] & !far[f].queued[UNACKED - 1]
  ==>
  begin
    far[f].moved := true;
    far[f].newest := (far[f].newest + 1) % EPOCHS;
    for a := UNACKED - 1 to 1 by -1 do
      far[f].unacked[a] := far[f].unacked[a - 1];
      far[f].queued[a] := far[f].queued[a - 1];
      far[f].fresh[a] := far[f].fresh[a - 1];
      far[f].seen[a] := far[f].seen[a - 1];
    end;
    far[f].unacked[0] := true;
    far[f].queued[0] := true;
    far[f].fresh[0] := far_order != 0;
    far[f].seen[0] := false;
  end;

  -- Oldest queued change of the flow first
  rule "far end transmits a change"
    far_link != in_reset & far_credits > 0 & far_owed_count = 0 &
    exists a : age_t do far[f].queued[a] end & far_turn(f)
  ==>
  var
    oldest : age_t;
  begin
    for a : age_t do
      if far[f].queued[a] then
        oldest := a;
      end;
    end;
    far_transmit(f, oldest);
  end;

  rule "far end transmits a new change ahead of a resend"
    far_order = 1 & far_link != in_reset & far_credits > 0 &
    far_owed_count = 0 &
    exists a : age_t do far[f].queued[a] & far[f].fresh[a] end &
    exists a : age_t do far[f].queued[a] & !far[f].fresh[a] end
  ==>
  var
    oldest : age_t;
  begin
    for a : age_t do
      if far[f].queued[a] & far[f].fresh[a] then
        oldest := a;
      end;
    end;
    far_transmit(f, oldest);
  end;
end;

-- Answers leave in the order of their resyncs, ahead of every change
rule "far end answers a resync"
  far_link != in_reset & far_credits > 0 & far_owed_count > 0
==>
begin
  far_credits := far_credits - 1;
  assert rx_count < RX_DEPTH "rx FIFO overflow";
  rx_answer[rx_count] := far_owed[0];
  rx_count := rx_count + 1;
  for i : 0..RESYNCS - 1 do
    if i + 1 < far_owed_count then
      far_owed[i] := far_owed[i + 1];
    end;
  end;
  undefine far_owed[RESYNCS - 1];
  far_owed_count := far_owed_count - 1;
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

procedure free_entry(index : entry_t);
begin
  for e : entry_t do
    if e >= index & e < ENTRIES - 1 then
      tracker[e] := tracker[e + 1];
    end;
  end;
  undefine tracker[ENTRIES - 1];
  tracker_count := tracker_count - 1;
end;

procedure add_guard(change : change_r);
begin
  assert guard_count < GUARDS "guard table overflow";
  guards[guard_count] := change;
  guard_count := guard_count + 1;
end;

-- Guards of the table and of tracker entries older than the one given
function guard_drops(change : change_r; before : 0..ENTRIES) : boolean;
begin
  if resend_rule < 2 | release16() then
    return false;
  end;
  for g : guard_t do
    if g < guard_count then
      if guards[g].flow = change.flow &
         !newer(change.epoch, guards[g].epoch) then
        return true;
      end;
    end;
  end;
  for e : entry_t do
    if e < before then
      if tracker[e].guard & tracker[e].change.flow = change.flow &
         !newer(change.epoch, tracker[e].change.epoch) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_guard(change : change_r; before : 0..ENTRIES);
var
  found : boolean;
begin
  found := false;
  for g := GUARDS - 1 to 0 by -1 do
    if !found & g < guard_count then
      if guards[g].flow = change.flow & guards[g].epoch = change.epoch then
        for h : guard_t do
          if h >= g & h < GUARDS - 1 then
            guards[h] := guards[h + 1];
          end;
        end;
        undefine guards[GUARDS - 1];
        guard_count := guard_count - 1;
        found := true;
      end;
    end;
  end;
  for e : entry_t do
    if !found & e < before then
      if tracker[e].guard & tracker[e].change.flow = change.flow &
         tracker[e].change.epoch = change.epoch then
        free_entry(e);
        found := true;
      end;
    end;
  end;
end;

-- Reference view of a flow rebuilt from its cache entry and the changes
-- still to be applied
procedure refresh_view(flow : flow_t);
var
  result : boolean;
begin
  flow_view[flow] := cache[flow];
  for e : entry_t do
    if e < tracker_count then
      if tracker[e].state = pending & tracker[e].change.flow = flow &
         !guard_drops(tracker[e].change, e) then
        apply_change(flow_view[flow], tracker[e].change, 0, result);
      end;
    end;
  end;
end;

procedure rx_pop();
begin
  for i : 0..RX_DEPTH - 1 do
    if i < RX_DEPTH - 1 then
      rx_fifo[i] := rx_fifo[i + 1];
      if i + 1 < rx_count then
        rx_answer[i] := rx_answer[i + 1];
      else
        undefine rx_answer[i];
      end;
    end;
  end;
  undefine rx_fifo[RX_DEPTH - 1];
  undefine rx_answer[RX_DEPTH - 1];
  rx_count := rx_count - 1;
  return_rx_credit();
end;

-- With resend_rule 4 and 5 every change received before the resync has left
-- is discarded. A link reset that loses the queued resync ends the wait
-- too, because the far end then resends in any case. With resend_rule 7 the
-- wait lasts until the answer to the last resync.
function discarding() : boolean;
begin
  return core = clearing | waiting |
         ((resend_rule = 4 | resend_rule = 5) &
          (resync_due | exists i : 0..TX_DEPTH - 1 do
                          i < tx_count & tx_fifo[i].kind = resync
                        end));
end;

function guarded(change : change_r) : boolean;
begin
  return exists g : guard_t do
    g < guard_count & guards[g].flow = change.flow &
    guards[g].epoch = change.epoch
  end;
end;

-- Resync numbers are only compared for equality, so lowering every number
-- in flight and the count by the same amount changes no behaviour. The
-- oldest number in flight becomes 1, or the count 0 when none is left.
procedure renumber();
var
  low : 0..RESYNCS + 1;
begin
  low := resync_count + 1;
  for i : 0..TX_DEPTH - 1 do
    if i < tx_count then
      if tx_fifo[i].kind = resync then
        if tx_fifo[i].number < low then
          low := tx_fifo[i].number;
        end;
      end;
    end;
  end;
  for i : 0..RESYNCS - 1 do
    if i < far_owed_count then
      if far_owed[i] < low then
        low := far_owed[i];
      end;
    end;
  end;
  for i : 0..RX_DEPTH - 1 do
    if i < rx_count then
      if rx_answer[i] != 0 & rx_answer[i] < low then
        low := rx_answer[i];
      end;
    end;
  end;

  if low > 1 then
    resync_count := resync_count - (low - 1);
    for i : 0..TX_DEPTH - 1 do
      if i < tx_count then
        if tx_fifo[i].kind = resync then
          tx_fifo[i].number := tx_fifo[i].number - (low - 1);
        end;
      end;
    end;
    for i : 0..RESYNCS - 1 do
      if i < far_owed_count then
        far_owed[i] := far_owed[i] - (low - 1);
      end;
    end;
    for i : 0..RX_DEPTH - 1 do
      if i < rx_count then
        if rx_answer[i] != 0 then
          rx_answer[i] := rx_answer[i] - (low - 1);
        end;
      end;
    end;
  end;
end;

-- Room for one more resync: its number stays within RESYNCS, and so does the
-- number of resyncs and owed answers in flight
function resync_room() : boolean;
var
  flight : 0..RESYNCS + TX_DEPTH;
begin
  flight := far_owed_count;
  for i : 0..TX_DEPTH - 1 do
    if i < tx_count then
      if tx_fifo[i].kind = resync then
        flight := flight + 1;
      end;
    end;
  end;
  return resync_count < RESYNCS & flight < RESYNCS;
end;

-- A link reset during the wait, once the clear has ended, queues a resync
-- again unless one is still to be queued
function link_reset_queues() : boolean;
begin
  return resend_rule = 7 & waiting & core = running & !resync_due &
         removed_wait_rule != 4;
end;

-- Oldest guard in the tracker, or ENTRIES
function oldest_guard() : 0..ENTRIES;
begin
  for e : entry_t do
    if e < tracker_count then
      if tracker[e].guard then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

rule "change taken into the tracker"
  !discarding() & rx_count > 0 & rx_answer[0] = 0 & tracker_count < ENTRIES &
  (resend_rule != 5 | guard_count + tracker_count < GUARDS | guarded(rx_fifo[0])) &
  (!release16() | oldest_guard() = ENTRIES)
==>
var
  result : boolean;
begin
  alias entry : tracker[tracker_count] do
    entry.change := rx_fifo[0];
    entry.state := pending;
    entry.guard := false;
    entry.ahead := packet.valid;
    entry.blocks := false;
  end;
  if !guard_drops(rx_fifo[0], tracker_count) then
    apply_change(flow_view[rx_fifo[0].flow], rx_fifo[0], 0, result);
  end;
  tracker_count := tracker_count + 1;
  rx_pop();
end;

-- The acknowledgement pointer stops at the oldest guard, and the head change
-- is compared with it there
function at_guard() : boolean;
var
  index : 0..ENTRIES;
begin
  index := oldest_guard();
  return release16() & !discarding() & rx_count > 0 & rx_answer[0] = 0 &
         index < ENTRIES &
         forall e : entry_t do
           e >= index | tracker[e].state = sending |
           tracker[e].state = transferred | tracker[e].state = skipped
         end;
end;

function resends_guard() : boolean;
begin
  alias guard : tracker[oldest_guard()].change do
    return rx_fifo[0].flow = guard.flow & rx_fifo[0].epoch = guard.epoch;
  end;
end;

-- Nothing is written, and the entry acknowledges the resend in its turn
rule "resend taken into its guard"
  at_guard() & resends_guard() & removed_guard_rule != 1
==>
var
  index : entry_t;
begin
  index := oldest_guard();
  alias entry : tracker[index] do
    entry.guard := false;
    entry.state := applied;
    entry.result := false;
    entry.stands := holds(cache[entry.change.flow], entry.change.epoch);
  end;
  rx_pop();
end;

-- The far end has seen the guard's acknowledgement
rule "oldest guard released"
  at_guard() & (!resends_guard() | removed_guard_rule = 1)
==>
var
  index : entry_t;
begin
  index := oldest_guard();
  tracker[index].guard := false;
  tracker[index].state := skipped;
  if undo_marks() then
    guard_off := true;
  end;
end;

rule "change discarded"
  discarding() & rx_count > 0 & rx_answer[0] = 0
==>
begin
  if cover_marks() & core = running then
    late_discard := true;
  end;
  rx_pop();
end;

-- The answer to the last resync, once that resync has been queued
function answer_ends_wait(number : number_t) : boolean;
begin
  if !waiting | core = clearing then
    return false;
  end;
  switch removed_wait_rule
  case 2:
    return !resync_due;
  case 3:
    return number = resync_count;
  else
    return !resync_due & number = resync_count;
  end;
end;

-- Every other answer is discarded
rule "resync answer taken"
  rx_count > 0 & rx_answer[0] != 0
==>
begin
  if answer_ends_wait(rx_answer[0]) then
    waiting := false;
  end;
  rx_pop();
  renumber();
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

function counted(flow : flow_t) : boolean;
begin
  switch undo_case
  case 1:
    return !relinked & left_out[flow].present &
           left_out[flow].epoch = written[flow].epoch;
  case 2:
    return resync_cut & guard_off;
  else
    return true;
  end;
end;

-- Oldest pending change, once no counted packet is ahead of it
rule "change applied"
  oldest_pending() < ENTRIES & !tracker[oldest_pending()].ahead
==>
var
  index   : entry_t;
  change  : change_r;
  dropped : boolean;
begin
  index := oldest_pending();
  change := tracker[index].change;
  dropped := guard_drops(change, index);
  alias entry : tracker[index] do
    if dropped then
      entry.result := false;
    else
      apply_change(cache[change.flow], change, removed_rule, entry.result);
    end;
    entry.stands := !dropped | holds(cache[change.flow], change.epoch);
    entry.blocks := false;
    entry.state := applied;
  end;

  -- Write order
  if undo_check = 1 & tracker[index].result then
    assert !written[change.flow].present |
           !newer(written[change.flow].epoch, change.epoch) |
           !counted(change.flow)
      "change written over a newer one of its flow";
    written[change.flow].present := true;
    written[change.flow].epoch := change.epoch;
  end;

  -- Guards
  if dropped then
    free_guard(change, index);
  end;
  if resend_rule != 2 & tracker[index].guard then
    if resend_rule >= 3 then
      add_guard(change);
    end;
    free_entry(index);
  end;
end;

-- Oldest entry whose acknowledgement is still to be queued
function next_ack() : 0..ENTRIES;
begin
  for e : entry_t do
    if e < tracker_count then
      if !tracker[e].guard &
         (tracker[e].state = pending | tracker[e].state = applied) then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

-- With resend_rule 2 and above the entry stays until its acknowledgement has
-- been transferred
function held_to_transfer() : boolean;
begin
  return resend_rule >= 2 & !(release16() & removed_guard_rule = 2);
end;

rule "acknowledgement queued"
  next_ack() < ENTRIES & tracker[next_ack()].state = applied & !resync_due &
  unit_link != in_reset & tx_count < TX_DEPTH
==>
var
  index : entry_t;
begin
  index := next_ack();
  alias message : tx_fifo[tx_count] do
    message.kind := acknowledgement;
    message.change := tracker[index].change;
    message.applied := tracker[index].result;
    message.since_reset := true;
  end;
  tx_count := tx_count + 1;

  alias entry : tracker[index] do
    alias flow : entry.change.flow do
      if entry.stands &
         (!confirmed[flow].present |
          newer(entry.change.epoch, confirmed[flow].epoch)) then
        confirmed[flow].present := true;
        confirmed[flow].moved := true;
        confirmed[flow].epoch := entry.change.epoch;
      end;
    end;
  end;

  if held_to_transfer() then
    tracker[index].state := sending;
  else
    free_entry(index);
  end;
end;

-- The transmit read count reaches the core domain some cycles after the
-- transfer. A released guard waits for the entries ahead of it.
rule "tracker entry freed"
  release16() & tracker_count > 0 &
  (tracker[0].state = transferred | tracker[0].state = skipped)
==>
begin
  free_entry(0);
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
      flow_view[f].kept := false;
      flow_view[f].epoch := 0;
    end;
  end;
end;

procedure packet_retired();
begin
  undefine packet;
  packet.valid := false;
  for e : entry_t do
    if e < tracker_count then
      tracker[e].ahead := false;
    end;
  end;
end;

-- The cache entry no longer holds the changes applied to it, unless its
-- epoch is kept
procedure entry_lost(flow : flow_t);
begin
  if !cache[flow].present | !cache[flow].kept then
    for e : entry_t do
      if e < tracker_count then
        if tracker[e].state != pending & tracker[e].change.flow = flow then
          tracker[e].stands := false;
        end;
      end;
    end;
    undefine confirmed[flow];
    confirmed[flow].present := false;
  end;
  refresh_view(flow);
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
    cache[packet.flow].kept := false;
    cache[packet.flow].epoch := 0;
  end;
  packet_retired();
end;

-- The owner of the way has left the membership
rule "packet decided on a stale way"
  (cache_rule = 1 | cache_rule = 3) & packet.valid &
  cache[packet.flow].present & cache[packet.flow].moved &
  !exists e : entry_t do e < tracker_count & tracker[e].blocks end
==>
var
  flow : flow_t;
begin
  assert same_view(cache[packet.flow], packet.expect)
    "packet out of order with owner changes";
  flow := packet.flow;
  cache[flow].moved := false;
  if resend_rule = 1 then
    cache[flow].kept := true;
  else
    cache[flow].epoch := 0;
  end;
  packet_retired();
  entry_lost(flow);
end;

-- Install of another flow in the set. A packet of the flow itself in
-- flight would see the miss, so the eviction waits for its decision.
ruleset f : flow_t do
  rule "flow evicted"
    !draining & (cache_rule = 2 | cache_rule = 3) &
    cache[f].present & (cache[f].moved | cache[f].kept) &
    !(packet.valid & packet.flow = f)
  ==>
  begin
    undefine cache[f];
    cache[f].present := false;
    entry_lost(f);
  end;
end;

-- ----------------------------------------------------------------------------
-- Unit transmitter
-- ----------------------------------------------------------------------------

rule "resync queued"
  resync_due & unit_link != in_reset & tx_count < TX_DEPTH
==>
begin
  if resend_rule = 7 then
    assert resync_count < RESYNCS "resync number beyond the model's bound";
    resync_count := resync_count + 1;
  end;
  tx_fifo[tx_count].kind := resync;
  undefine tx_fifo[tx_count].change;
  undefine tx_fifo[tx_count].applied;
  undefine tx_fifo[tx_count].since_reset;
  tx_fifo[tx_count].number := resync_count;
  tx_count := tx_count + 1;
  resync_due := false;
end;

rule "unit transmits a message"
  unit_link != in_reset & tx_count > 0 & tx_credits > 0
==>
var
  message : message_r;
  sent    : 0..ENTRIES;
begin
  message := tx_fifo[0];
  for i : 0..TX_DEPTH - 1 do
    if i < TX_DEPTH - 1 then
      tx_fifo[i] := tx_fifo[i + 1];
    end;
  end;
  undefine tx_fifo[TX_DEPTH - 1];
  tx_count := tx_count - 1;
  tx_credits := tx_credits - 1;

  -- Entry of the acknowledgement freed
  if held_to_transfer() & message.kind = acknowledgement & message.since_reset then
    sent := ENTRIES;
    for e : entry_t do
      if sent = ENTRIES & e < tracker_count then
        if tracker[e].state = sending then
          sent := e;
        end;
      end;
    end;
    assert sent < ENTRIES "acknowledgement sent without its entry";
    if release16() then
      tracker[sent].state := transferred;
    else
      free_entry(sent);
    end;
  end;

  -- Changes received ahead of the resync
  if (resend_rule = 4 | resend_rule = 5) & message.kind = resync then
    while rx_count > 0 do
      rx_pop();
    end;
  end;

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
  !draining & core_resets = 1 & (resend_rule != 7 | resync_room())
==>
begin
  core := clearing;
  waiting := resend_rule = 7 & removed_wait_rule != 1;
  if resend_rule = 7 & removed_count_rule = 1 then
    resync_count := 0;
  end;
  if undo_marks() then
    for f : flow_t do
      undefine left_out[f];
      left_out[f].present := false;
    end;
    relinked := false;
    guard_off := false;
  end;
  resync_cut := false;
  late_discard := false;
  undefine tracker;
  tracker_count := 0;
  undefine guards;
  guard_count := 0;
  undefine packet;
  packet.valid := false;
  for f : flow_t do
    undefine cache[f];
    cache[f].present := false;
    undefine flow_view[f];
    flow_view[f].present := false;
    undefine confirmed[f];
    confirmed[f].present := false;
    undefine written[f];
    written[f].present := false;
    far[f].checked := false;
    for a : age_t do
      far[f].seen[a] := false;
    end;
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
    undefine rx_answer;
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

-- Tracker entries turn into guards at a link reset. Those already applied
-- have nothing left to do with resend_rule 1, and go to the table with
-- resend_rule 3 and above. With resend_rule 5 a pending resend of a guard's
-- change is dropped, so that the table keeps room for the others.
procedure make_guards();
begin
  for e := ENTRIES - 1 to 0 by -1 do
    if e < tracker_count then
      if resend_rule = 5 & tracker[e].state = pending &
         guarded(tracker[e].change) then
        free_entry(e);
      elsif tracker[e].state = pending | resend_rule = 2 then
        tracker[e].guard := true;
        if tracker[e].state = sending then
          tracker[e].state := applied;
        end;
      else
        if resend_rule >= 3 then
          add_guard(tracker[e].change);
        end;
        free_entry(e);
      end;
    end;
  end;
end;

-- Release 1.6 drops the entries not issued, and every other entry becomes a
-- guard. Packets held by a dropped change go on and see the cache as it is.
procedure keep_guards();
var
  unblocked : boolean;
begin
  unblocked := false;
  for e := ENTRIES - 1 to 0 by -1 do
    if e < tracker_count then
      if tracker[e].state = pending then
        unblocked := unblocked | tracker[e].blocks;
        free_entry(e);
      else
        tracker[e].guard := true;
        tracker[e].state := applied;
      end;
    end;
  end;

  for f : flow_t do
    flow_view[f] := cache[f];
  end;
  if packet.valid then
    if unblocked then
      packet.expect := cache[packet.flow];
    end;
    if !cache[packet.flow].present then
      flow_view[packet.flow].present := true;
      flow_view[packet.flow].moved := false;
      flow_view[packet.flow].kept := false;
      flow_view[packet.flow].epoch := 0;
    end;
  end;
end;

-- Both ends enter link reset together, and the far end then resends every
-- change that it has not seen acknowledged
rule "link reset"
  !draining & link_up() & (!link_reset_queues() | resync_room())
==>
var
  queues : boolean;
begin
  queues := link_reset_queues();
  if undo_marks() | cover_marks() then
    resync_cut := resync_cut | core = clearing | resync_due |
                  exists i : 0..TX_DEPTH - 1 do
                    i < tx_count & tx_fifo[i].kind = resync
                  end;
  end;
  if undo_marks() then
    relinked := true;
  end;

  unit_link := in_reset;
  far_link := in_reset;
  undefine rx_fifo;
  undefine rx_answer;
  rx_count := 0;
  far_credits := 0;
  undefine tx_fifo;
  tx_count := 0;
  tx_credits := 0;
  for f : flow_t do
    far[f].queued := far[f].unacked;
  end;
  far_tidy();

  if release16() then
    keep_guards();
  elsif resend_rule >= 1 then
    make_guards();
  end;

  -- The resync queued again stands for every resync lost with the link
  if resend_rule = 7 then
    if far_keeps_answers = 0 then
      undefine far_owed;
      far_owed_count := 0;
    end;
    if removed_count_rule = 2 then
      resync_count := 0;
    end;
    if queues then
      resync_due := true;
    end;
    renumber();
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

-- A guard left once the far end has nothing to resend is never freed, so
-- it keeps the unit from idle. Release 1.6 releases such a guard with the
-- next change, and a tracker of guards alone is idle.
function idle() : boolean;
begin
  return core = running & link_up() & !resync_due & !waiting & !packet.valid &
         rx_count = 0 & tx_count = 0 & guard_count = 0 &
         (tracker_count = 0 |
          (release16() &
           forall e : entry_t do e >= tracker_count | tracker[e].guard end)) &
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
      far[f].fresh[a] := false;
      far[f].seen[a] := false;
    end;
  end;
  far_credits := RX_DEPTH;
  far_link := linked;
  undefine far_owed;
  far_owed_count := 0;
  undefine rx_fifo;
  undefine rx_answer;
  rx_count := 0;
  undefine tx_fifo;
  tx_count := 0;
  tx_credits := FAR_DEPTH;
  unit_link := linked;
  core := running;
  undefine tracker;
  tracker_count := 0;
  undefine guards;
  guard_count := 0;
  undefine far_log;
  far_log_count := 0;
  undefine packet;
  packet.valid := false;
  for f : flow_t do
    undefine cache[f];
    cache[f].present := false;
    undefine flow_view[f];
    flow_view[f].present := false;
    undefine confirmed[f];
    confirmed[f].present := false;
    undefine written[f];
    written[f].present := false;
  end;
  resync_due := false;
  resync_count := 0;
  waiting := false;
  for f : flow_t do
    undefine left_out[f];
    left_out[f].present := false;
  end;
  relinked := false;
  resync_cut := false;
  guard_off := false;
  late_discard := false;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "rx credits within the FIFO depth"
  far_credits + rx_count <= RX_DEPTH;

-- An entry lost to a stale hit or an eviction takes its acknowledged
-- changes with it
invariant "acknowledged change kept until a core reset"
  forall f : flow_t do
    !confirmed[f].present | holds(cache[f], confirmed[f].epoch)
  end;

-- Release 1.7 runs must reach both forms of a change lost by a core reset:
-- a change that the far end sent before it saw the resync arrives after the
-- clear, and a link reset comes before the resync has left
cover "change discarded after the clear"
  !cover_marks() | late_discard;

cover "wait ended after a link reset cut the resync"
  !cover_marks() | (resync_cut & !waiting);
