Protocol model results
======================

The ordering of owner changes against packets and the read-modify-write of
the cache were model-checked before their RTL was written. Two Murphi models
cover them. The pipeline model (murphi/pipeline.m) follows stages P3 to P7
cycle by cycle, with the tracker, the write queue and the verdict queue. The
message model (murphi/messages.m) follows owner changes, acknowledgements,
credits and both resets between the unit and the far end. ``make model``
builds every run with the model checker and runs it, outside CI. Each run of
the specified rules ends without error, except the runs of release 1.6 that
show findings R1 and R2 of the design review (section `Release 1.6 guards`_),
which release 1.7 mends (section `Release 1.7 resync answer`_), and each run
with one rule taken out finds a counterexample. The counterexamples
of the first message and pipeline runs become test cases in section
`Test cases`_.

Pipeline model
--------------

The model holds the P2 register (the input of the P3 match), the P3 and P4
registers with their match vectors, the registered stall, issue with its
priority and waiting rule, the bank read issued at P4 with its data at P5, the
P6 correction and decision, the write queue with its drain rule, the verdict
queue, and the tracker with its counts, states and acknowledgement order. One
step is one clk cycle. In every cycle the inputs take any value: a descriptor
of one of two flows or none, an owner change of one of two flows or none,
verdict_ready, and whether the tx FIFO takes an acknowledgement.

The sizes of the model are listed below against those of the design.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Design
     - Model
   * - Tracker entries
     - TRACKER_DEPTH (16 to 48)
     - 2
   * - Write queue
     - 8
     - 2
   * - Verdict queue
     - 8
     - 2
   * - Waiting rule of issue
     - 16 cycles
     - 2 cycles
   * - Epoch values
     - 256, newer by 1 to 127
     - 3, newer by 1
   * - Cache
     - 1,024 sets of four ways in four banks
     - one set of two ways in one bank
   * - Flows
     - any
     - 2

The one set of two ways stands for the macro row that two ways share, so the
partner entry of every read-modify-write is the other flow's entry. The model
checks the following properties.

- Order: every packet's verdict shows exactly the changes of its flow that
  were taken from the receiver before the packet passed P3.
- No lost write: the row as later reads see it (the newest queued write, else
  the macro) equals the row left by every decided operation in turn.
- One install per flow: no row holds two valid ways of one flow.
- Neither the write queue nor the verdict queue is pushed while full.
- No deadlock: from any state, with the inputs stopped and both ready
  signals high, the unit empties. The model checker reports a deadlock when
  such a cycle leaves a unit that is not empty unchanged.

A separate run of the specified rules that stepped every reachable state
through 32 idle cycles, and required the unit to be empty after them, passed
in 755 s on 1,328,444 states. It is not part of ``make model`` because of its
time.

Message model
-------------

The model holds the far end with the epochs and unacknowledged changes of a
flow, the receive link with its credits and a two-entry receiver, the tracker,
one packet between P3 and the verdict queue, the transmit FIFO with its
credits, the core reset with its clear sequence and the discard of received
changes, the resync, and the link reset at both ends with a separate release
of each end and its credit return. Steps are single events in any order, and
both resets can come at any time and any number of times.

The far end behaves as follows in the model. It sends each change once,
oldest first, and keeps at most two unacknowledged changes per flow. An
acknowledgement settles its change and every older change of the flow. After
a link reset, and after a resync, it resends every change that it has not
seen acknowledged. A far end that is built otherwise is not covered.

The sizes of the model are listed below against those of the design.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Design
     - Model
   * - Receiver and transmit FIFO
     - 8 entries each
     - 2 entries each
   * - Credits held by each end
     - 0 to 8
     - 0 to 2
   * - Tracker entries
     - TRACKER_DEPTH
     - 2
   * - Unacknowledged changes per flow at the far end
     - set by the far end
     - 2
   * - Epoch values
     - 256, newer by 1 to 127
     - 8, newer by 1 to 3
   * - Flows
     - any
     - 1
   * - Packets between P3 and the verdict queue
     - up to 4
     - 1

The model checks the following properties.

- The far end's credits, added to the entries that the receiver holds, never
  exceed the receiver's depth, and no credit pulse raises either end's count
  beyond the depth of the receiver that it serves.
- The receiver is never written while full.
- Every acknowledgement names a change that the far end has sent.
- No change is applied with applied = 1 after a newer change of its flow was
  applied and acknowledged, unless a core reset came between the two.
- An acknowledged change stays in the cache, at its epoch or a newer one,
  until the next core reset.
- A packet that passes P3 after a change was taken sees that change or a
  newer one.
- No deadlock: from any state, with no new changes, packets or resets, every
  change sent is acknowledged and both ends return to their full credit.

Runs and results
----------------

The runs of ``make model`` are listed below. The first two of each model
keep every rule and must end without error. Each other run takes out the
rule named, or checks a property that the specified behaviour does not
provide, and must end with the error listed.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Run
     - Rule taken out or setting
     - Result
   * - pipeline
     - none
     - no error
   * - pipeline_drain_after_p5
     - drain rule 1 with forwarding from the queue only
     - no error
   * - pipeline_no_drained_forward
     - no forwarding of the write that reached the bank during P5
     - lost write
   * - pipeline_no_issue_reservation
     - reservation leaves out the operation issuing in the stall cycle
     - verdict queue overflow
   * - pipeline_change_reservation_only
     - only changes reserve a write-queue slot
     - write queue overflow
   * - pipeline_match_in_apply_cycle
     - P3 match ignores the change applied in the same cycle
     - deadlock
   * - pipeline_vector_behind_stall
     - match vectors held with the stalled stage
     - deadlock
   * - pipeline_entry_test
     - hold tested as match bit and entry unapplied (case 1)
     - deadlock
   * - pipeline_pop_counts_later
     - descriptor passing P3 in the pop cycle counted as later
     - order violated
   * - pipeline_hold_from_current
     - stall hold computed for the lookup now at P4
     - order violated
   * - messages
     - none
     - no error
   * - messages_resync_after_link_reset
     - resync rule 2 with the moved-flow check
     - no error
   * - messages_moved_flow_lost
     - moved-flow check with the specified resync
     - moved flow lost
   * - messages_resync_lost
     - resync rule 1 with the moved-flow check
     - moved flow lost
   * - messages_no_epoch_compare
     - every change overwrites
     - acknowledged change lost
   * - messages_epoch_on_unmoved
     - epochs also compared with unmoved entries (case 2)
     - order violated
   * - messages_core_reset_credits
     - core reset zeroes the tx credit count
     - deadlock
   * - messages_core_reset_restart
     - core reset empties the receiver and restarts its credits
     - credits exceed the depth
   * - messages_early_credit_return
     - each end returns credits as soon as it leaves link reset
     - deadlock
   * - messages_no_resync
     - no resync after a core reset
     - deadlock
   * - messages_resync_at_reset
     - resync queued when the core reset asserts
     - deadlock

The size and time of each run are listed below. Runs that must end without
error search on four threads, and the others on one, so that they find the
same counterexample every time. Times leave out the generation and
compilation of the verifier, which take about 32 s for a run of the pipeline
model and 7 s for one of the message model. All of ``make model`` takes
about 15 minutes with two jobs. The runs of resent changes are listed in
sections `Release 1.6 guards`_, `Release 1.7 resync answer`_ and `Rejected
rules for resent changes`_.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 10 10

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Threads
   * - pipeline
     - 2,656,887
     - 50,480,850
     - 112
     - 4
   * - pipeline_drain_after_p5
     - 2,595,585
     - 49,316,112
     - 90
     - 4
   * - pipeline_no_drained_forward
     - 11,069
     - 104,755
     - 0
     - 1
   * - pipeline_no_issue_reservation
     - 82,120
     - 922,758
     - 7
     - 1
   * - pipeline_change_reservation_only
     - 59,979
     - 508,109
     - 4
     - 1
   * - pipeline_match_in_apply_cycle
     - 28,215
     - 285,227
     - 2
     - 1
   * - pipeline_vector_behind_stall
     - 38,868
     - 373,035
     - 3
     - 1
   * - pipeline_entry_test
     - 98,124
     - 1,098,432
     - 9
     - 1
   * - pipeline_pop_counts_later
     - 9,532
     - 89,251
     - 1
     - 1
   * - pipeline_hold_from_current
     - 27,727
     - 281,874
     - 3
     - 1
   * - messages
     - 2,353,634
     - 10,544,352
     - 6
     - 4
   * - messages_resync_after_link_reset
     - 3,994,960
     - 18,023,334
     - 11
     - 4
   * - messages_moved_flow_lost
     - 3,404
     - 10,561
     - 0
     - 1
   * - messages_resync_lost
     - 10,426
     - 35,569
     - 1
     - 1
   * - messages_no_epoch_compare
     - 6,956
     - 23,018
     - 0
     - 1
   * - messages_epoch_on_unmoved
     - 60,434
     - 223,122
     - 1
     - 1
   * - messages_core_reset_credits
     - 209
     - 465
     - 0
     - 1
   * - messages_core_reset_restart
     - 3
     - 2
     - 0
     - 1
   * - messages_early_credit_return
     - 755
     - 1,989
     - 0
     - 1
   * - messages_no_resync
     - 337
     - 878
     - 0
     - 1
   * - messages_resync_at_reset
     - 1,568
     - 4,625
     - 0
     - 1

Findings
--------

The pipeline needs the following rules, each of which a run above shows to be
necessary. Rules 1, 4, 5 and 6 are not stated in the specification yet.

1. Forwarding. With the specified drain rule, a queued write can go to its
   bank in the cycle in which an operation that has already read the bank is
   at P5. That write is then in neither the operation's read data nor the
   queue when the operation decides at P6. The P6 correction must therefore
   take, newest first, the queued writes to the row (including the one that
   goes to the bank in that same cycle), then the write that went to the bank
   while the operation was at P5, then the set register. One register per
   bank, holding the row address and data of the last write for one cycle,
   is enough. Writes that go to the bank earlier are in the read data,
   because no write goes to a bank in a cycle in which it is read. The
   alternative drain rule, under which a queued write also waits while an
   operation that read its bank is at P5, needs forwarding from the queue
   only (run pipeline_drain_after_p5) but takes away drain cycles.
2. Reservation. The registered stall for the next cycle is set when the
   occupancy of a queue, plus the operations at P5 and P6 that use it, plus
   the operation issuing in this cycle, plus one, exceeds its depth. Every
   lookup counts for the write queue, because a miss installs.
3. A descriptor that passes P3 in the cycle in which a change is taken counts
   as earlier. The change's count includes it and its match vector does not
   include the change.
4. The match of a descriptor passing P3 leaves out an entry whose change is
   applied in that same cycle. Otherwise the bit is set after its clear and
   holds the packet until the entry's next change, which counts the packet
   and waits for it.
5. The match-vector bits in the P3 and P4 registers take their clear in every
   cycle, stalled or not. They must not sit behind the stall's clock gate, or
   a packet held at P4 never sees its change applied.
6. The hold term of the registered stall is computed for the lookup that P4
   will hold in the next cycle, which is the P3 register when P4 moves, and
   with the clear of the current cycle applied.
7. Case 1: a bit of the match vector is cleared when its entry's change is
   applied, and is not derived from the entry's state.

The message protocol needs the following rules, each shown by a run above.

1. The epoch compare drops an older change. Resends after a link reset or a
   resync bring older changes after newer ones.
2. Case 2: epochs are compared only with moved entries. After a core reset, a
   packet installs an unmoved entry with epoch 0, while the far end's epochs
   of the flow go on from where they were.
3. A core reset leaves the tx credit count alone, and discards received
   changes by popping them, which returns their credits.
4. Case 6: each end returns its credits only after the other end has left
   link reset. A credit pulse that reaches an end in link reset is lost.
5. Case 5: the resync is queued when the clear sequence ends. A resync sent
   earlier lets the far end resend into the discard window, and the
   resent changes are lost.

The models also showed the following behaviour of the protocol as
specified.

- A core reset loses every acknowledged change, and the resync asks only for
  unacknowledged ones (run messages_moved_flow_lost). A flow moved before
  the reset therefore falls back to the director's owner.
- After a core reset, a copy of an older change that was in flight can be
  applied with applied = 1 after the far end saw a newer change of the flow
  acknowledged. In the shortest case a change C2 is taken and acknowledged
  after a first core reset, the far end resends the older C1 on the resync,
  and a second core reset clears C2 before C1 arrives.
- A link reset that empties the transmit FIFO also loses a resync queued in
  it, so the far end does not learn of the core reset (run
  messages_resync_lost). For unacknowledged changes the link reset's own
  resend covers this.
- With 4 epoch values the model reported an acknowledgement that seemed newer
  than any change sent, because a stale acknowledgement of epoch 1 arrived
  after the far end had moved on to epoch 4, which reads as 0. With 8 values
  no such alias exists. The far end must keep every copy of a flow's changes
  still in flight, stale ones included, within 127 epochs of its newest.

Decisions for the specification
-------------------------------

The models fix the following points, which the specification must record.

1. Issue. A lookup issues in exactly the cycles in which the stall register
   is 0 and P4 holds a lookup. A change issues in a cycle in which no lookup
   issues, when it is the oldest pending change, it is ready and the write
   queue's occupancy plus the operations at P5 and P6 plus one does not
   exceed the depth.
2. The reservation counts do not subtract the pops and drains of the current
   cycle, which keeps verdict_ready off the stall path at the cost of one
   slot.
3. The 16-cycle count is one counter for the oldest ready change. It counts
   the cycles in which that change is ready and does not issue and restarts
   when a change issues. The stall for a forced issue is set one cycle ahead,
   and only when the oldest pending change is ready.
4. The tracker frees entries in the order in which their changes were taken,
   because changes are applied and acknowledged in that order. The tx FIFO
   takes an acknowledgement no earlier than the cycle after its change is
   applied.
5. Received changes still in the receiver when the clear sequence ends are
   taken into the tracker as usual.
6. Whether the far end must restore acknowledged changes after a core reset.
   If it must, it resends the newest change of every flow that it moved when
   it receives a resync, and the unit also queues a resync after every link
   reset, so that a resync lost in the transmit FIFO is sent again. The run
   messages_resync_after_link_reset checks this combination, and without the
   second resync (run messages_resync_lost) a moved flow is lost. If it need
   not, the integration notes state that a core reset returns every moved
   flow to the director's owner.
7. The integration notes state the far end's duties that the model assumes:
   resend every unacknowledged change after a link reset and after a resync,
   and keep every copy of a flow's changes in flight within 127 epochs of its
   newest.

Test cases
----------

Each counterexample gives one test case for the testbench, listed below with
the rule of the specification that prevents it. Cycle k is the cycle that
ends with the edge accepting the first descriptor of the case. That
descriptor is in P1 in cycle k + 2 and in P2 in cycle k + 3, passes P3 at the
end of cycle k + 3, and issues in cycle k + 5 when nothing stalls.
The change's arrival cannot be placed on an exact core cycle from the ports,
so each case that needs a change taken in a given cycle repeats the stimulus
with the change sent at every offset over a window of 16 core cycles around
that cycle. Flow F is a flow with no entry in the cache, whose director slot
names card D, and change C moves F to card X with epoch E (with E newer than
0). Unless stated otherwise verdict_ready is 1 and tx credits are available.

TC-1, write drained during P5 (pipeline_no_drained_forward)
   Flows G and H are new flows whose signatures select the same set. No
   descriptors are offered. Changes for G and H are taken so that the change
   for G issues in cycle t and the change for H in cycle t + 2. The change for
   G installs G in way 0 and queues its write at t + 2. No operation reads the
   bank in cycle t + 3, so that write goes to the bank while the change for H
   is at P5, after H's read. The change for H must install H in way 1 and
   keep G in way 0. Both changes are acknowledged with applied = 1, and cache
   reads of the set show G and H with their owners and epochs. The sender
   repeats the two changes with 0 to 3 idle bp_clk cycles between them. A
   second form of the case accepts descriptors of F at k and k + 1, with C
   taken in cycle k + 3. The second packet holds for C, C's write goes to the
   bank while that packet is at P5, and its verdict must show owner X and
   epoch E. Prevented by finding 1 of the pipeline (forwarding of the write
   that went to the bank during P5).

TC-2, verdict queue full (pipeline_no_issue_reservation)
   verdict_ready is 0 from cycle k. A descriptor is offered on every cycle
   until desc_ready falls, and for 20 cycles more. verdict_ready then rises.
   Exactly one verdict comes for every accepted descriptor, in order, and none
   is lost or repeated. The case is repeated with verdict_ready 1 in one
   cycle of every three. Prevented by the reservation rule of section 12,
   which counts the operation issuing in the stall cycle.

TC-3, write queue full (pipeline_change_reservation_only)
   Sixteen changes for flows in bank 0 are sent back to back, while new
   flows of bank 0 are offered on every cycle, so that bank 0 is read in
   almost every cycle. Every change is acknowledged with applied = 1, and
   cache reads of every changed and every installed flow show their entries.
   Prevented by the reservation of a write-queue slot for every lookup.

TC-4, match in the apply cycle (pipeline_match_in_apply_cycle)
   C is sent, and descriptors of F are offered on every cycle from the change's
   transfer for 40 cycles, so that one of them passes P3 in the cycle in which
   C is applied. Every descriptor gets its verdict within 10 cycles of its
   acceptance plus the wait for C, every verdict after C's acknowledgement
   shows owner X, and the unit does not hang. Prevented by finding 4 of the
   pipeline.

TC-5, held packet and the stall's clock gate (pipeline_vector_behind_stall)
   One descriptor of F is accepted at k, and C is sent so that it is taken in
   cycle k + 2, while the descriptor is in P1. The descriptor matches C,
   holds at P4 with the stall set, and C is applied while it holds. The
   verdict arrives with owner X and epoch E. Prevented by finding 5 of the
   pipeline.

TC-6, reused tracker entry (pipeline_entry_test)
   Changes C1 and C2 for F are taken back to back into an empty tracker, so
   that they use the first two entries. A descriptor of F passes P3 while both
   are pending and holds at P4. verdict_ready is 0, so that the verdict queue
   stays full and the packet stays at P4 after both changes are applied. C1's
   acknowledgement leaves and frees its entry, and a third change C3 for F is
   then taken into that entry, counting the waiting packet as earlier.
   verdict_ready then rises. The packet's verdict shows C2, and C3 is applied
   and acknowledged after it. Prevented by case 1.

TC-7, pop in the cycle a descriptor passes P3 (pipeline_pop_counts_later)
   One descriptor of F is accepted at k, and C is sent so that it is taken in
   cycle k + 3. The verdict is a miss with owner D, because the descriptor
   counts as earlier than C. A second descriptor of F after C's
   acknowledgement sees owner X. Prevented by the counting rule of section 7.

TC-8, hold for the next lookup at P4 (pipeline_hold_from_current)
   Descriptors of F are accepted at k and k + 1, and C is sent so that it is
   taken in cycle k + 3. The second descriptor matches C and enters P4 as the
   first issues. Its verdict shows owner X and epoch E. Prevented by finding 6
   of the pipeline.

TC-9, resent older change (messages_no_epoch_compare)
   Changes C1 (epoch 1) and C2 (epoch 2) for F are sent back to back. rst_n
   is asserted after C1 has been taken and before C2 arrives, and C2 is sent
   so that it reaches the receiver in the last cycles of the clear sequence
   and is taken after it. C2 is applied and acknowledged after the resync, and
   the far-end model resends C1, which it has not seen acknowledged. C1 is
   acknowledged with applied = 0, and every packet of F after C2's
   application shows epoch 2. A second form of the case withholds
   bp_tx_credit until both changes are applied and then gives a link reset,
   which loses both acknowledgements, and the far-end model resends C1 and
   C2. Prevented by the drop rule of section 7.

TC-10, change onto an unmoved entry (messages_epoch_on_unmoved)
   After a core reset, a packet of F installs an unmoved entry with epoch 0.
   A change for F with epoch 200 is then sent. It is acknowledged with
   applied = 1, and the next packet of F shows epoch 200 and owner X. Prevented
   by case 2.

TC-11, core reset with credits held (messages_core_reset_credits)
   With the link idle and all 8 transmit credits held by the unit, rst_n alone
   is asserted. After the clear sequence the resync leaves on bp_tx, and a
   change sent after it is acknowledged. Prevented by section 9 (a core reset
   leaves the link state alone).

TC-12, core reset with a full receiver (messages_core_reset_restart)
   The far-end model holds all 8 receive credits and the receiver is empty.
   rst_n alone is asserted and released. The unit returns no credit pulse,
   and the far-end model's credit count never exceeds 8. The case is repeated
   with the receiver full, where exactly 8 pulses return. Prevented by
   section 9 (discard by popping) and R1.

TC-13, link reset released apart (messages_early_credit_return)
   A link reset is given with the unit's bp_rst_n released 16 bp_clk cycles
   before the far end's. Both ends receive 8 credits after their release, and
   changes and acknowledgements then flow. Prevented by section 2 (the
   32-cycle wait against the 16-cycle skew) and case 6.

TC-14, change during the clear (messages_no_resync)
   rst_n is asserted, and C is sent while the clear sequence runs, so that it
   is discarded. The resync leaves on bp_tx after the clear, the far-end
   model resends C, and C is applied and acknowledged. Prevented by case 5.

TC-15, resync timing (messages_resync_at_reset)
   As TC-14, with the check that the resync leaves only after the clear
   sequence has ended and desc_ready has risen. A resent change that arrives
   after the resync is applied. Prevented by section 7 (the resync is queued
   when the clear sequence ends).

Bench runs of the cases
-----------------------

Every case above is a directed phase of a bench run and prints its name
when it has run. The runs that hold them are listed below. All pass in the
bench run of the testbench commit that added them, in Verilator and in the
four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Cases
   * - test=changes
     - TC-1, TC-4, TC-5, TC-6, TC-7 and TC-8
   * - test=one_bank
     - TC-2 and TC-3
   * - test=core_reset
     - TC-9 (first form), TC-10, TC-11, TC-12, TC-14 and TC-15
   * - test=link_reset
     - TC-9 (second form) and TC-13

Four cases differ from the text above. TC-6 sends 14 other changes between
the second and third change, since the design has 16 tracker entries where
the model has two, and the third change must reach the first one's entry.
The second form of TC-9 first spends the unit's 8 transmit credits with
other changes, because withholding bp_tx_credit alone does not keep the
acknowledgements in the unit. The first form of TC-9 keeps the first change
unready behind a stopped verdict link, so that the core reset surely loses
it. TC-7 sweeps 32 offsets instead of 16, because it also locates the cycle
in which the change is taken, on which the other sweeps centre.

Release 1.6 guards
------------------

Release 1.6 keeps in the tracker every applied change whose acknowledgement
the far end may not have seen (implementation plan, section Resent owner
changes, and interface specification, section Link reset). The message model
holds these rules with resend_rule 6. An entry is pending until its change is
applied, then waits for the transmit FIFO to take its acknowledgement, and is
freed at any later step once the acknowledgement has been transferred and
every entry ahead of it has been freed. A link reset drops the pending
entries, which releases a packet that waits for them, and makes a guard of
every other entry not yet freed.

While guards remain, the change at the head of the receiver is compared with
the oldest guard once the acknowledgement pointer has reached that guard. A
change with the guard's flow and epoch is popped into the guard's entry. It
writes nothing to the cache, and the entry acknowledges it with applied 0 in
its turn. Any other change releases the guard, which sends no
acknowledgement and is freed in order, and the change is then compared with
the next guard. Once no guard remains, a change is taken into a free entry.
A second link reset makes guards of every entry not yet freed, in entry
order. A core reset clears the tracker and the cache and queues the resync,
as for the earlier rules.

The far end keeps rule 3 of the integration guide (section Clocks, resets
and system rules) with far_order 2. It logs its changes in the order in
which it first sent them, and after a link reset or a resync it resends the
changes that it has not seen acknowledged in that order over all flows,
ahead of every new change. An acknowledgement is seen when it is
transferred. Far end A settles each change by its own acknowledgement and
chooses the resends when the link reset or the resync comes. Far end B also
leaves out a queued resend once its acknowledgement arrives. The cache loses
a moved entry at any time, to a stale hit that rewrites it with moved 0 and
epoch 0 or to an eviction (cache_rule 3).

Besides the properties of section `Message model`_, the runs check that no
change is written over a newer change of its flow written since the last
core reset. A guard whose acknowledgement was transferred before the link
reset, while its entry had not yet been freed, is one that the far end has
seen, and it stays until the far end's next change releases it. The drain
check therefore counts a tracker that holds guards alone as idle. Otherwise
the model checker reports such a guard as a deadlock after one change, its
acknowledgement and a link reset.

The sizes of the release 1.6 runs are listed below against those of the
design.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Design
     - Model
   * - Tracker entries
     - TRACKER_DEPTH (16 to 48)
     - 2
   * - Receiver and transmit FIFO
     - 8 entries each
     - 2 entries each, 1 with two flows
   * - Credits held by each end
     - 0 to 8
     - 0 to 2, 0 to 1 with two flows
   * - Unacknowledged changes per flow at the far end
     - set by the far end
     - 2
   * - Epoch values
     - 256, newer by 1 to 127
     - 8, newer by 1 to 3
   * - Flows
     - any
     - 1 or 2
   * - Packets between P3 and the verdict queue
     - up to 4
     - 1
   * - Acknowledgement transfer to the free of its entry
     - 4 bp_clk cycles or more
     - any number of steps
   * - Comparison with the oldest guard
     - two clk cycles
     - one step

The runs are listed below with their result lines. Each sets cache_rule 3,
resend_rule 6 and undo_check 1. Far end A is far_rule 1 and far end B is
far_rule 2, and the runs with two flows set FLOWS to 2 and RX_DEPTH, TX_DEPTH
and FAR_DEPTH to 1. Runs that must end without error search on four threads
and the others on one. Times leave out the generation and compilation of the
verifier.

.. list-table::
   :header-rows: 1
   :widths: 30 28 22 12 8

   * - Run
     - Far end and settings
     - Result
     - States
     - Time (s)
   * - messages_release16_a
     - A, far_order 2, core_resets 0
     - No error found.
     - 133,000
     - 1
   * - messages_release16_b
     - B, far_order 2, core_resets 0
     - No error found.
     - 133,000
     - 0
   * - messages_release16_two_flows_a
     - A, far_order 2, core_resets 0, two flows
     - No error found.
     - 39,062,028
     - 141
   * - messages_release16_two_flows_b
     - B, far_order 2, core_resets 0, two flows
     - No error found.
     - 39,062,028
     - 148
   * - messages_release16_core_reset_a
     - A, far_order 2
     - change written over a newer one of its flow
     - 9,301
     - 0
   * - messages_release16_core_reset_b
     - B, far_order 2
     - change written over a newer one of its flow
     - 9,251
     - 0
   * - messages_release16_match_released
     - A, far_order 2, core_resets 0, removed_guard_rule 1 (a match releases
       the guard)
     - change written over a newer one of its flow
     - 8,076
     - 0
   * - messages_release16_freed_at_fifo
     - A, far_order 2, core_resets 0, removed_guard_rule 2 (entry freed when
       the transmit FIFO takes its acknowledgement)
     - change written over a newer one of its flow
     - 4,587
     - 0
   * - messages_release16_new_change_first
     - A, far_order 0, core_resets 0, two flows
     - change written over a newer one of its flow
     - 269,863
     - 3

The runs with two flows take about 2.1 GB each. Without core resets, far
ends A and B reach the same states, because no acknowledgement of a guard is
sent after a link reset, and an acknowledgement therefore never meets a
queued resend.

With core resets the rules fail as findings R1 and R2 of the design review
(section Release 1.6 review) state. Both runs find the shortest form of R1, a
core reset alone, with the same steps for A and B.

1. The far end sends C1 (epoch 1) and C2 (epoch 2) of flow F.
2. C1 is taken into the tracker, and C2 stays in the receiver.
3. A core reset clears C1 with the tracker. The clear ends before C2 is
   discarded, so C2 is taken, applied with applied 1 and written to the
   cache.
4. F is evicted.
5. The resync is queued and transferred, ahead of C2's acknowledgement. The
   far end has seen neither change acknowledged and queues C1 and C2 again.
6. C1 is resent. No guard exists after the core reset and F has no way, so
   C1 is taken, applied with applied 1 and installed over C2.

C2's resend follows and moves F back, after a spell on C1's owner. The
earlier rules give the same trace (run messages_resync_undoes), so release
1.6 leaves this case as it was. The other forms of R1 and R2 are longer,
and the runs of section `Release 1.7 resync answer`_ search for them on
their own.

Each run with a rule taken out fails on a cache that has lost F.

* messages_release16_match_released. C1 and C2 of F are applied, F is
  evicted, and a link reset makes guards of both entries. The resend of C1
  releases the guard of C1 instead of taking its entry, releases the guard
  of C2 as a miss, and is then taken and installed over C2.
* messages_release16_freed_at_fifo. C1 and C2 are applied, and their entries
  are freed as the transmit FIFO takes their acknowledgements. F is evicted,
  and the link reset empties the FIFO. No guard remains, and the resend of C1
  installs over C2.
* messages_release16_new_change_first. The far end orders its resends only
  within a flow, which releases up to 1.5 allowed. C1 and C2 of flow F are
  guards after a link reset, and F is evicted. The far end sends a change of
  flow G before the resends of F. That change releases both guards and is
  taken, and the resend of C1 is then taken as an ordinary change and
  installs over C2. Rule 3 asks for every resend ahead of any other change,
  of any flow, which prevents this.

The release 1.6 runs leave out the owner and tag that a matched entry takes
from the resend, status register 5, the stop of received changes while
guards remain and the transmit FIFO is full (finding R7 of the design
review), and the 200-cycle acknowledgement bound. A far end that resends
out of its first-sent order within a flow (finding R3) is not modelled.

Release 1.7 resync answer
-------------------------

Release 1.7 keeps the guards of release 1.6 and adds the resync answer
(interface specification, section Resync). The message model holds these
rules with resend_rule 7. Each resync carries a number, and each resync
queued has the number after that of the one before. The count is cleared
only while both resets are asserted together, as at power-up, and a core
reset alone or a link reset alone keeps it. From a core reset until the
answer to its last resync arrives, the unit waits. It pops every received
change and discards it, which returns its credit, and takes no change into
the tracker, so it sends no acknowledgement and makes no guard. An answer
ends the wait when its number equals that of the last resync and that
resync has been queued. Every other answer is discarded. A link reset
during the wait, once the clear has ended, queues a resync again with the
next number, and a link reset outside the wait queues none. An answer in
the head register is lost with a link reset. The model takes an answer
from the receiver in one step, so a link reset finds it either taken or in
the receiver, which it empties. Link resets make and release guards as in
release 1.6.

The far end keeps rule 3 of the integration guide (section Clocks, resets
and system rules) with far_order 2, as for release 1.6. It answers every
resync that it receives, whatever its number, in the order received, and
sends no change while an answer is still to be sent. At a link reset it
drops every answer not yet sent. A resync sent to a far end in link reset
is lost, so none received before its link reset ends is answered. On a
resync it queues the resends of every change that it has not seen
acknowledged, so they leave after the answer. Before it receives the
resync it sends new changes as usual.

The model has no event in which both resets are asserted together, and
its start state stands for the power-up clear. The unit and the far end
only compare resync numbers for equality, so the model counts them from the
oldest number still in flight. Once no resync, owed answer or received
answer carries a number below k, every number in flight and the count are
lowered by k - 1, which changes no behaviour. The number of the next resync
is bounded by RESYNCS. A core reset, or a link reset that queues a resync
again, comes only while that number is at most RESYNCS and fewer than
RESYNCS resyncs and owed answers are in flight, so the number never wraps.
Every run sets RESYNCS to 2. A link reset with the far end of rule 3 leaves
no number in flight, so the count of the model returns to 0 there, as it
would after both resets. The sizes that differ from those of the release
1.6 runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Design
     - Model
   * - Resync numbers
     - 16 bits, modulo 65,536, cleared by both resets together
     - 1 and 2, counted from the oldest number in flight
   * - Resync numbers in flight
     - any
     - 2
   * - Tracker entries with two flows
     - TRACKER_DEPTH (16 to 48)
     - 1

The runs are listed below with their result lines. Each sets cache_rule 3,
far_order 2 and undo_check 1. The runs of release 1.6 set resend_rule 6, and
those of release 1.7 set resend_rule 7. The runs with two flows set FLOWS to
2, RX_DEPTH, TX_DEPTH, FAR_DEPTH and ENTRIES to 1. With two tracker entries
they exceed the 300 s limit, even with RESYNCS 1 (88,087,050 states and no
error found in 338 s for far end A).
Runs that must end without error search on four threads and the others on
one.

.. list-table::
   :header-rows: 1
   :widths: 30 28 22 12 8

   * - Run
     - Far end and settings
     - Result
     - States
     - Time (s)
   * - messages_release16_left_out
     - B, release 1.6, undo_case 1
     - change written over a newer one of its flow
     - 21,593
     - 0
   * - messages_release16_resync_cut
     - A, release 1.6, undo_case 2
     - change written over a newer one of its flow
     - 26,902
     - 1
   * - messages_release17_a
     - A, case_marks 1
     - No error found.
     - 752,374
     - 2
   * - messages_release17_b
     - B, case_marks 1
     - No error found.
     - 752,374
     - 2
   * - messages_release17_two_flows_a
     - A, two flows
     - No error found.
     - 22,771,834
     - 73
   * - messages_release17_two_flows_b
     - B, two flows
     - No error found.
     - 22,771,834
     - 75
   * - messages_release17_answers_kept
     - A, far_keeps_answers 1 (owed answers kept over a link reset)
     - No error found.
     - 525,172
     - 1
   * - messages_release17_link_restart_dropped
     - A, removed_count_rule 2 (count restarted by a link reset)
     - No error found.
     - 216,720
     - 1
   * - messages_release17_no_wait
     - B, removed_wait_rule 1 (no wait, changes discarded during the clear
       only)
     - change written over a newer one of its flow
     - 17,582
     - 0
   * - messages_release17_any_answer
     - A, removed_wait_rule 2 (any answer ends the wait once the last resync
       is queued)
     - change written over a newer one of its flow
     - 49,122
     - 0
   * - messages_release17_answer_unqueued
     - A, removed_wait_rule 3 (an answer with the last number ends the wait
       before the resync is queued)
     - change written over a newer one of its flow
     - 56,937
     - 1
   * - messages_release17_no_resync_again
     - A, removed_wait_rule 4 (no resync after a link reset during the wait)
     - deadlock
     - 2,362
     - 0
   * - messages_release17_core_restart
     - A, removed_count_rule 1 (count restarted by a core reset)
     - change written over a newer one of its flow
     - 53,919
     - 0
   * - messages_release17_link_restart
     - A, removed_count_rule 2 and far_keeps_answers 1
     - change written over a newer one of its flow
     - 98,835
     - 1


The two release 1.6 runs narrow the check to one form of a change lost by a
core reset each (undo_case), so that the search does not stop at the
shortest form of section `Release 1.6 guards`_. Both fail.

1. Core reset alone, with a resend left out (messages_release16_left_out).
   C1 and C2 of flow F are sent, and C1 is taken and lost by a core reset.
   C2 was sent before the far end saw the resync. It is taken after the clear
   and applied, and F is evicted. The resync leaves ahead of C2's
   acknowledgement, and the far end queues C1 and C2. C1 is resent and
   taken, C2's acknowledgement then arrives, and far end B leaves out the
   resend of C2. C1 is installed over C2.
2. Link reset before the resync leaves (messages_release16_resync_cut). C1
   is lost as above, and C2 is taken after the clear and applied. F is
   evicted, and a link reset comes while the resync is still due, which
   makes a guard of C2. The resend of C1 releases that guard as a miss, is
   taken and is installed over C2.

With release 1.7, C2 arrives during the wait in both forms and is discarded,
so the far end resends it after the answer and behind C1. The runs of
release 1.7 keep every behaviour of the two forms and find no error. The
one-flow runs also keep marks of both forms, and two cover properties fail
the run unless every release 1.7 run with marks reaches them: a change
discarded during the wait after the clear has ended, and a wait that ended
after a link reset came before the resync had left. Both are reached. The
marks take about 3.5 times the states (216,720 without them), and the runs
with two flows leave them out.

Far ends A and B reach the same states with release 1.7. No acknowledgement
arrives while the far end holds a queued resend of its change, because
every change taken after a core reset was sent after the far end received
the last resync, and a link reset loses every acknowledgement still in the
unit. Far end B therefore never leaves out a resend.

Each run with a rule taken out fails as follows, which shows that the rule
is needed.

* messages_release17_no_wait. Without the wait the trace of R1 comes back.
  C2 is taken after the clear and installed, F is evicted, and the resend of
  C1 after the answer is installed over C2.
* messages_release17_any_answer. A first core reset loses nothing, and its
  resync 1 is answered. C1 of F is sent behind the answer. A second core
  reset queues resync 2, and answer 1 then ends the wait. C1 and C2 are
  taken and applied, F is evicted, and resync 2 makes the far end resend C1
  and C2. The resend of C1 is installed over C2. The number compare is
  needed.
* messages_release17_answer_unqueued. As above, but answer 1 arrives after
  the second clear and before resync 2 is queued, while the count still
  holds 1. The wait must not end before the last resync has been queued.
* messages_release17_no_resync_again. A core reset queues resync 1, and a
  link reset empties the transmit FIFO. No resync follows, so no answer
  comes and the unit waits for good.
* messages_release17_core_restart. A first core reset queues resync 1,
  which is answered, and C1 of F is sent behind the answer. A second core
  reset comes before answer 1 is taken and restarts the count, so the
  resync that follows has number 1 as well, and the stale answer 1 ends the
  wait. C1 and C2 are taken and applied, F is evicted, and the second resync
  makes the far end resend C1, which is installed over C2. The count must
  run on over a core reset.
* messages_release17_link_restart. A core reset queues resync 1, which
  reaches the far end, and a link reset follows. The far end keeps the
  answer that it owes, and the restarted count gives the resync queued
  again number 1 as well. The kept answer leaves ahead of the resend of C1
  and ends the wait. C1 and C2 are taken and applied, F is evicted, and the
  second resync makes the far end resend C1 after its answer, which is
  installed over C2.

Each of the two defences against a stale answer after a link reset suffices
alone. With the count of the design, an answer that the far end keeps over
its link reset carries an older number than the resync queued again, and
is discarded (messages_release17_answers_kept). With a far end that drops
its owed answers, a count restarted at every link reset reaches the same
216,720 states as the count of the design, because such a link reset leaves
no number in flight (messages_release17_link_restart_dropped).

The release 1.7 runs leave out the 16-bit wrap of the resync number, more
than two numbers in flight, the clear of the count when both resets are
asserted together after power-up, the count of unknown messages in status
register 6 (the model has no unknown types), and the 200-cycle
acknowledgement bound. A core reset therefore never comes while a resync or
an answer of each of two numbers is still in flight. The far end takes each
resync as it is transferred, and a far end that sends a change ahead of an
answer, or answers no resync, is not modelled. A far end that keeps its
owed answers over a link reset is modelled only in the two runs that set
far_keeps_answers. With two flows the tracker has one entry, so at most one
guard exists at a time.

Rejected rules for resent changes
---------------------------------

Before release 1.6 the model was run with the earlier rules and five other
defences against resent changes, with far ends A and B and the check on
writes over newer changes. Each defence was rejected on the counterexample
listed. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 18 12

   * - Run
     - Rule and settings
     - Result
     - States
   * - messages_own_acks_a
     - resend_rule 0, A
     - No error found.
     - 3,234,930
   * - messages_own_acks_b
     - resend_rule 0, B
     - No error found.
     - 2,598,338
   * - messages_resend_undoes
     - resend_rule 0, B, stale rewrite, core_resets 0
     - change written over a newer one
     - 5,290
   * - messages_resend_undoes_evicted
     - resend_rule 0, B, eviction, core_resets 0
     - change written over a newer one
     - 5,595
   * - messages_resync_undoes
     - resend_rule 0, B, eviction
     - change written over a newer one
     - 9,264
   * - messages_acks_dropped_a
     - resend_rule 1, A, stale rewrite
     - No error found.
     - 4,716,258
   * - messages_acks_dropped_b
     - resend_rule 1, B, stale rewrite
     - No error found.
     - 3,791,922
   * - messages_acks_dropped_evicted
     - resend_rule 1, B, eviction, core_resets 0
     - change written over a newer one
     - 3,303
   * - messages_guards_in_tracker
     - resend_rule 2, A, cache_rule 3, core_resets 0
     - deadlock
     - 4,138
   * - messages_guard_table_link_a
     - resend_rule 3, A, cache_rule 3, core_resets 0
     - No error found.
     - 105,298
   * - messages_guard_table_link_b
     - resend_rule 3, B, cache_rule 3, core_resets 0
     - No error found.
     - 105,298
   * - messages_guard_table_resync
     - resend_rule 3, B, eviction
     - change written over a newer one
     - 8,919
   * - messages_guard_table_stale
     - resend_rule 3, A
     - deadlock
     - 26,907
   * - messages_guard_table_a
     - resend_rule 4, A, cache_rule 3
     - No error found.
     - 188,706
   * - messages_guard_table_b
     - resend_rule 4, B, cache_rule 3
     - No error found.
     - 188,706
   * - messages_guard_table_new_ahead
     - resend_rule 4, A, far_order 1, UNACKED 3, GUARDS 3, EPOCHS 16
     - No error found.
     - 3,089,778
   * - messages_guard_table_reordered
     - resend_rule 4, A, far_order 1, stale rewrite
     - change written over a newer one
     - 7,030
   * - messages_guard_table_two_flows
     - resend_rule 4, A, eviction, core_resets 0, two flows, ENTRIES 1,
       GUARDS 4
     - No error found.
     - 7,258,112
   * - messages_guard_table_overflow
     - resend_rule 4, A, core_resets 0, two flows, GUARDS 3
     - guard table overflow
     - 93,437
   * - messages_guard_limit
     - resend_rule 5, A, cache_rule 3
     - No error found.
     - 93,074
   * - messages_guard_limit_two_flows
     - resend_rule 5, A, core_resets 0, two flows
     - deadlock
     - 32,128

The rules and their counterexamples are as follows.

* resend_rule 0, the epoch compare with moved entries only, as up to release
  1.5. C1 and C2 of F are applied, and a stale hit rewrites F with moved 0,
  or F is evicted. A link reset loses C1's acknowledgement in the transmit
  FIFO, the far end resends C1, and C1 is applied over C2. A core reset gives
  the same result (R1).
* resend_rule 1. A link reset drops the acknowledgement of every tracker
  entry, and a stale rewrite keeps the epoch for the compare. This holds
  against stale hits, but an eviction takes the epoch with the way, and the
  resend of C1 installs over C2.
* resend_rule 2, guards in tracker entries, each freed by the drop of its
  resend. With both entries guards, the resends find no free entry, and the
  unit stops.
* resend_rule 3, guards moved to a table of GUARDS entries once applied.
  This holds against link resets alone. A core reset gives the case of R1
  (run messages_guard_table_resync), and a guard whose acknowledgement the
  far end has seen is never freed, which keeps the unit from idle (run
  messages_guard_table_stale).
* resend_rule 4, as 3 with received changes discarded until the resync has
  left. It holds with one flow and core resets only because the model's far
  end acts on the resync as it is transferred, so no change sent before the
  far end saw the resync can arrive after it. With a far end that sends a
  new change ahead of its resends (far_order 1), C1 is lost by a core reset,
  C2 leaves ahead of the resend of C1 and is applied, a stale hit rewrites
  F, and C1 is applied over C2. With two flows the guards of successive link
  resets overflow a table of 3 entries, so the table would have to hold
  every change that the far end can leave unacknowledged over all flows.
* resend_rule 5, as 4 with a change taken only while the guards and the
  tracker entries fit the table, or when it equals a guard. With two flows
  the table fills with guards of one flow. The change of the other flow at
  the head of the receiver can then be neither taken nor dropped, and the
  resends behind it never arrive.

Left out
--------

The pipeline model leaves out ages and evictions (a consistent set of two
flows in two ways never evicts), other banks and sets, the director and its
membership (stale hits), configuration descriptors, P0 to P2, resets,
changes that are dropped as not newer (in this model every change is newer),
and the 200-cycle acknowledgement bound of section 7, which is a matter of
timing. The receiver and the transmit FIFO are free inputs.

The message model has one flow, because two flows give more than 80 million
states within 5 minutes. The order of changes of different flows in the
tracker is covered by the pipeline model. The runs of resent changes add
stale rewrites and evictions, and two flows at smaller depths. The model
reduces the pipeline to one packet between P3 and the verdict queue, applies
credit pulses at once, lets the far end take each message as it arrives, and
leaves out unknown message types and the 16-cycle rule. The first runs also
leave out evictions. It reports a deadlock only when
no action at all remains possible, so a cycle of actions that never finishes
would not be found.
