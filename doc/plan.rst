=========================================
Gavia-FDU implementation plan
=========================================

.. sectnum::

Design
======

The flow owner and director unit (FDU) sits in each packet pipeline of a
clustered-firewall line card. It takes parsed descriptors from the parser on
its west edge, decides which card of the cluster owns each flow, and hands a
128-bit verdict to the session engine on its east edge. Owner-change messages
arrive over the backplane on its north edge, and their acknowledgements leave
there. Clocks, resets and scan enter on the south edge. The block is
implemented flat in ASAP7 as one sign-off level named ``fdu`` with top module
``fdu``, at 1.1 GHz, with about 50,000 standard cells planned and 10 SRAM
macros. Its ports, formats and behaviour are specified in the interface
specification, and this document gives the implementation that meets it.

A descriptor passes the input stage, which puts the key in canonical order,
and the hash unit, which forms the 32-bit signature and the 16-bit director
hash. The issue stage then sends one operation per cycle into the memories.
A packet reads one bank of the flow owner cache and the active director
table in the same cycle. The decision logic compares the four ways, corrects
the set by writes still in flight, decides the verdict, and pushes any
install into the write queue. Verdicts leave in order through the verdict
queue. Owner changes cross from the backplane clock through an asynchronous
FIFO into the tracker, which holds each change until the earlier packets of
its flow have their verdicts and then issues it as a change operation
through the same path. Configuration descriptors use the same path and are
serializing.

Pipeline
========

One descriptor can be accepted in every cycle. The stages of the core
pipeline are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Input register behind a two-entry skid buffer, descriptor kind decode
   * - P1
     - Canonical endpoint order (144-bit compare and swap)
   * - P2
     - Toeplitz partial sums, eight per signature bit
   * - P3
     - Final XOR, signature, director hash, tracker match
   * - P4
     - Issue: arbitration, macro inputs (captured by the macros' own input
       registers), director index
   * - P5
     - Macro read, four-way compare in each bank channel, director entry
       select
   * - P6
     - Bank select, correction by queued and in-flight writes, decision,
       victim choice, verdict build, write-queue push
   * - P7
     - Verdict queue, registered outputs

The latency from acceptance to verdict_valid is 7 cycles without contention,
against the limit of 10. A global registered stall holds P0 to P4 through
their clock-gate enables, and nothing after issue ever stalls. Issue
therefore reserves a verdict-queue slot for every operation that returns a
verdict and a write-queue slot for every operation that may write. The
reservations count every operation between P4 and the queues, plus one for
the registered stall. The write queue and the verdict queue have 8 entries
each. A queued write goes to its bank in any cycle in which that bank is not
being read.

After a stall the skid buffer keeps one descriptor for as long as a
descriptor arrives in every cycle, so the latency of those descriptors is 8
cycles until the first cycle without an arrival. The latency figures of the
workload run are listed below (bench, RTL run).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Latency
     - Timed packets
   * - 7 cycles
     - 1,320
   * - 8 cycles
     - 1,440

A write-queue hold adds its cycles like any other stall. A run of new flows
in consecutive cycles can hold the pipeline long enough to exceed 10 cycles,
so the interface specification leaves write-queue holds out of the latency
bound.

Micro-architecture
==================

Front end
---------

The top gives the input unit desc_valid AND desc_ready, so the unit takes
only transfers and nothing during a reset or the clear, while its own
registered ready may still be high. An empty P0 takes an arriving descriptor
during a stall too, and only the move to P1 waits for the stall to end. The
input unit holds four 384-bit ranks (two skid entries, P0 and P1).

Once a configuration descriptor has moved from P0 to P1, P0 passes nothing
further until config_done. config_done only clears a register, so the
descriptor behind a configuration leaves P0 one cycle after the pulse. Seed
writes take effect no later than the config_done cycle, so that descriptor is
hashed with the new seeds.

Core
----

A packet held at P4 by its match vector waits until each change in it has
been applied, which for this hold means that the change operation has issued
at P4. The held packet issues in the next cycle at the earliest and sees the
change through the P6 correction. A change issues only when the write queue
has room counting the operations at P5 and P6.

A counter counts the cycles that the oldest ready change waits. When it
reaches 15 without an issue, the stall frees the next slot for the change. A
forced slot never holds a configuration descriptor in P3, because a
configuration there blocks changes anyway.

A configuration operation issues only in a cycle in which nothing else
issues and P5, P6 and the write queue are empty. Cache reads and writes act
at its P6. Changes are blocked from the cycle in which it reaches the P3
register until its reply. config_done pulses when the reply enters the
verdict queue, which for opcodes 1, 2 and 7 waits for the director's
completion.

The write queue drains one write per cycle. The next write is staged one
cycle ahead in a register, so the macros take row and data straight from
flip-flops and only the write enables wait for the cycle's read. Writes to
one row coalesce in one slot. The reserved bits [63:56] of every entry are
forced to 0 after the bank correction, so neither the set registers, the
write-queue slots nor the staged write hold them.

A stale way rewritten by a miss keeps its age, leaves the install counter
alone and is not a moved eviction. The tracker takes the P6 result a cycle
late, so an acknowledgement leaves one cycle after its change's decision. The
status counters also count a cycle late and carry byte by byte. A status read
comes at least four cycles after the last operation before it, so neither
delay shows at the ports.

The pipeline model found seven rules that the pipeline needs, each shown by
a counterexample when the rule is taken out (the protocol model results,
section Pipeline model). The design follows them as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - How the design meets it
   * - The P6 correction sees every write queued, including the one going to
       the bank while the operation is at P5
     - The issuing operation records at P4 which queue slots hold its row.
       A slot stays valid until the cycle in which it drains, and no write
       drains to a bank in the cycle it is read, so the row is replaced at
       P5 from the slot or is already in the macro
   * - Issue reserves queue space for the operations at P5 and P6, the one
       issuing and the registered stall, counting every lookup as a writer
     - The stall is set from those counts
   * - A descriptor passing P3 in a pop cycle counts as earlier
     - The tracker records the count after that cycle's descriptor
   * - The P3 match leaves out an entry applied in the same cycle
     - Bits of entries applied in that cycle are cleared on the way into P4
   * - Match-vector bits are cleared in every cycle, stalled or not
     - The vector registers are outside the stall's clock gate
   * - The stall is computed for the lookup that P4 holds in the next cycle
     - The hold term looks at the P3 register when P4 moves
   * - A vector bit clears when its entry is applied, not from the entry's
       later state
     - The applied pulse clears the bit for good (case 1 of the second
       review)

Director
--------

The rebuild engine examines two candidates of one card per cycle in a
three-register pipeline. The first register holds the pair whose occupancy
rows are read, the second the pair being decided, and the third the claimed
slot's row with its new word. Claims pass through a 4-entry queue of shadow
row read-modify-writes, each a read cycle followed by a write cycle. After a
core reset the director writes both tables invalid within the first 64
cycles of the clear.

The director index is formed at P4 as dh * 2039 = (dh << 11) - (dh << 3) -
dh, of which bits [26:16] are the slot. The active membership is registered
alongside the entry read, so that each lookup's entry and members come from
the table addressed at its P4, and the select bit may change at any edge.

Director configuration writes (opcodes 1 and 2) complete one cycle after they
take effect. A director read (opcode 7) takes three cycles, or four when a
shadow row write of the rebuild is due. A refused parameter write starts
nothing, and an accepted one restarts the rebuild even for a card that is not
a member. The busy bit of status register 0 is 1 from the cycle after the
starting write until the swap. Status register 7 is a 32-bit count from the
cycle in which that write takes effect to the edge at which the select bit
changes, and it includes the cycles by which shadow reads held the engine's
row writes. Slots 2039 to 2047 read 0. A shadow read during a rebuild may
return the slot's old value, invalid, or its final value.

The rebuild times of the rebuild run are listed below (bench, RTL run).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Membership
     - Candidates
     - Cycles
   * - 32 cards, equal parameters
     - 64,752
     - 34,484
   * - 32 cards, random parameters
     - 13,158
     - 9,405
   * - 31 cards, restarted by a parameter write
     - 12,736
     - 9,200
   * - No cards
     - 0
     - 67

Backplane
---------

The receive FIFO stores 69 bits of each message (type, tag, epoch, owner and
signature) and hands them to a head register in the clk domain, where the
type is decoded. A credit returns when its entry leaves the FIFO storage for
the head register, before the tracker takes the change. Only bits [127:120]
decide the type, and the reserved bits of an owner change are not checked.
The received bits [119:80], [63:48] and [39:37] are never read. Of the sent
message, bits [127:121], [119:80], [63:49] and [39:37] are constant, bit 121
being 1 for both types sent (8'h02 and 8'h03). The sign-off configuration
lists these bits for the structure check.

The receiver counts 32 bp_clk cycles from its synchronized release, then
returns its 8 credits on consecutive cycles. bp_tx_credit is registered at
the port, so each credit counts one cycle later. The write side of the
receive FIFO has no overflow guard, because the link rule forbids a message
without a credit. Unknown messages discarded during a core reset and its
clear are not counted in status register 6, and those taken during the
wait for the answer are.

A resync flag is set by the core reset and queues the resync once the
discard ends and the link reset is released. A link reset after the resync
has been queued and before it leaves loses it, because the transmit FIFO is
emptied, so a link reset during the wait for the answer sets the flag
again. The resync carries a 16-bit number in its tag field, cleared in
every clk cycle in which both synchronized resets are low and advanced when
a resync is queued. A wait flag, set by the core reset, discards every
received message until the head register holds an answer whose number
equals the last resync's, with the flag clear and the link out of reset.
The transmit FIFO refuses acknowledgements while the core reset is
asserted. A change can be applied and its acknowledgement lost by a link
reset. The tracker keeps such a change as a guard, and drops its resend
(section Resent owner changes).

Resent owner changes
--------------------

A link reset empties the transmit FIFO, so acknowledgements of applied
changes are lost, and the far end resends those changes. The epoch compare
with the flow's way cannot judge such a resend, because by the time it
arrives a stale hit may have rewritten the way with moved 0 and epoch 0, or
an install may have evicted it, and a resent older change applied again
would undo a newer one. The tracker therefore holds every applied change
whose acknowledgement the far end may not have seen, so no resend is judged
by the cache. The rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Rule
   * - Acknowledgement
     - The entry stays taken after the transmit FIFO takes its
       acknowledgement, and is freed once the FIFO holds fewer unread
       messages than there are such entries. The FIFO's read pointer reaches
       the core domain through its synchronizer and eight more register
       stages, at least 10 clk periods after the read, so an entry is freed
       no sooner than 4 bp_clk cycles after its acknowledgement was
       transferred, at 909 and at 833 ps. Both ends assert the link reset in
       the same cycle (integration rule 2), so a freed entry's
       acknowledgement has reached the far end.
   * - Link reset
     - Entries not yet issued are dropped, with the packets that wait for
       them released, and every other entry not yet freed becomes a guard.
       No acknowledgement of a guard is sent, so the far end resends every
       guarded change whose acknowledgement it has not seen, whether or not
       it leaves out a resend whose acknowledgement has arrived.
   * - Received change while guards remain
     - The acknowledgement pointer stops at the oldest guard, and the head
       change is compared with it (signature and epoch), which takes two
       clk cycles. A match drops the change as a resend. The guard's entry takes its owner and
       tag, is marked done with applied = 0 and is acknowledged in its turn,
       and status register 5 counts it. A miss releases the guard, which the
       far end has then seen acknowledged, and the next guard is compared.
   * - No guard
     - A change is taken into a free entry as before.

Guards can be released in order only because the far end resends in the order
in which it first sent its changes and before any new change (integration
rule 3). A guard left by an acknowledgement that left in the last cycles
before a link reset, which the far end has seen, is released by the first
resend or change that does not match it. A second link reset makes guards of
every entry not yet freed again, guards already released aside, and since a
matched resend stays in its guard's entry, the entries keep the far end's
order. Every received change either matches the oldest guard or releases one,
so the tracker cannot fill with guards and stop.

The guards rest on every change older than the oldest guard having been
seen acknowledged by the far end. The wait for the resync answer keeps this
after a core reset, because every change sent before the answer is resent
after it in the order first sent (interface specification, section
Resync).

The change costs three flip-flops of entry state per tracker entry (held,
guard and skipped, 48 at 16 entries), two counts, a 40-bit compare at the
acknowledgement multiplexer and an eight-stage delay of the transmit read
count. Release 1.7 adds a 16-bit resync number, its compare with the head
register's tag field, and the wait flag. Synthesis of release 1.7's sources
at 833 ps gave 8,452.6 um2 of cells against 8,436.6 um2 for release 1.6's,
0.2% more, and 8,439.7 against 8,412.8 um2 at 909 ps (run r18). Synthesis of
release 1.6's sources at 833 ps gave 8,436.6 um2 of cells against 8,352.0
um2 for release 1.4's, 1.0% more (run r16).

Units
=====

Cells by unit
-------------

The units are listed below with their planned cells and the cells of the
first synthesis, at tracker depth 32. Hold buffers at the macro inputs, about
1,600 inputs with up to five buffers each, come on top after placement.

.. list-table::
   :header-rows: 1
   :widths: 11 24 37 14 14

   * - Unit
     - Modules
     - Function
     - Planned
     - First synthesis
   * - Input
     - fdu_input
     - Skid buffer, canonical endpoint order, descriptor kind
     - 2,500
     - 4,817
   * - Hash
     - fdu_hash, fdu_hash_seeds
     - Keyed Toeplitz 320 to 32 bits (signature), keyed Toeplitz 32 to 16
       bits (director hash), seed registers
     - 22,000
     - 19,813
   * - Cache
     - fdu_cache_bank (four), fdu_write_queue
     - Four bank channels with set registers and compare, write queue,
       forwarding
     - 6,000
     - 6,706
   * - Director
     - fdu_director, fdu_rebuild, fdu_rebuild_occupancy
     - Active and shadow read, rebuild engine with a 2,048-bit occupancy
       register and two read ports
     - 11,000
     - 9,216
   * - Ordering
     - fdu_tracker
     - Tracker, change operations, acknowledgements
     - 5,000
     - 4,337
   * - Backplane
     - fdu_backplane, fdu_async_fifo
     - Two asynchronous FIFOs of 8 entries, credits, message codec
     - 3,500
     - 3,175
   * - Control
     - fdu_issue, fdu_decide, fdu_verdict_queue, fdu_config, fdu_status,
       fdu_clear, fdu_reset_sync, top level
     - Issue, decision, verdict queue, configuration, status, reset clear,
       reset synchronizers
     - 2,500
     - 8,413
   * - Total
     -
     -
     - 52,500
     - 56,477

The input unit is above its plan because of its four 384-bit ranks. The
control unit is above its plan because of the verdict queue and the logic
that synthesis merged into the top level. The modules of the cache,
ordering and control units at the first synthesis are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Module
     - Cells at the first synthesis
   * - fdu_tracker, depth 32
     - 4,337
   * - Logic merged into the top level
     - 4,562
   * - fdu_write_queue
     - 2,510
   * - fdu_verdict_queue
     - 2,311
   * - fdu_cache_bank, banks 0 to 3
     - 1,046, 1,050, 1,054, 1,046
   * - fdu_status
     - 524
   * - fdu_decide
     - 427
   * - fdu_config
     - 290
   * - fdu_issue
     - 233
   * - fdu_clear
     - 45
   * - fdu_reset_sync, three instances
     - 7 each

Tracker depth
-------------

The tracker depth TRACKER_DEPTH is the sizing parameter of the design. It
may take any value from 16 to 48, and the tracker is the only unit whose size
it sets. The first synthesis at depth 32 gave 56,477 cells, above the 50,000
that the plan aims for, so the depth is set to 16, which comes nearest
50,000. The depth also bounds how many owner changes can be outstanding
before lookups stall. The totals are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Synthesis
     - Cells
   * - First synthesis, depth 32
     - 56,477
   * - Second synthesis, depth 16
     - 52,212

Memories
========

The unit holds 10 macros, listed below. Both macro types are abstract views
with a typical corner only, so every timing and power figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Memory
     - Macro
     - Count
     - Mapping
   * - Flow owner cache
     - fakeram_256x128
     - 8
     - Bank b = set[1:0] is two macros. Macro 0 holds ways 0 and 1, macro 1
       ways 2 and 3, row = set[9:2], even way in bits [63:0]
   * - Director table
     - fakeram7_64x256
     - 2
     - One active and one shadow table, slot s in row s[10:5] at bits
       [8*s[4:0]+7 : 8*s[4:0]]

The macros have no write mask, so every cache write is a read-modify-write of
a 128-bit row. The partner entry comes from the operation's own P5 read,
corrected by forwarding from every later write to that row. A lookup reads
one bank, and queued writes use the banks in cycles in which they are not
read. Every lookup reads the active director table at P5 in parallel with
the cache. The rebuild engine writes the shadow table by read-modify-write
of its rows, two macro cycles each.

Both macro types are simulated in RTL and netlist runs with the project's
own models, which overwrite a row on a write. The platform's cache model ORs
the write data into the row, and the director macro has no model in the
platform.

Clocks, resets and modes
========================

Clocks
------

The two clocks are listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Functional
     - Shift
     - Domain
   * - clk
     - 909 ps
     - 10 ns
     - Descriptor and verdict links, core pipeline, tracker, director,
       core side of both FIFOs
   * - bp_clk
     - 1280 ps
     - 10 ns
     - Backplane links, receive FIFO write side, transmit FIFO read side,
       credit logic

Each FIFO crosses with Gray-coded pointers through two-stage synchronizers
(fdu_sync_bit). The crossings are bounded by maximum-delay constraints that
ignore clock latency, 909 ps in func and 10 ns in shift, with the hold check
removed.

Resets
------

Each domain has an active-low reset port, and each reset reaches its domains
through fdu_reset_sync. That synchronizer asserts its first two stages
asynchronously and adds two plain stages, so the internal reset both asserts
and releases on a clock edge. Functional flip-flops use the synchronized
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. The three instances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Instance
     - Port
     - Clock
     - Resets
   * - u_core_reset
     - rst_n
     - clk
     - Core pipeline, tracker, queues, configuration, status, seeds,
       director, core clear
   * - u_link_reset_bp
     - bp_rst_n
     - bp_clk
     - Backplane side of both FIFOs, transmit credit count, credit return
   * - u_link_reset_core
     - bp_rst_n
     - clk
     - Core side of both FIFOs, unknown-message counter

The test-mode bypass of each synchronizer is built from two kit cells
instantiated by name, an INVx1 and an AO22x1 of the RVT library, so that
test_mode cuts the port's path in a gate of its own. Synthesis had folded the
bypass multiplexer into a gate with a redundant term, and in the netlist of
the first synthesis the raw reset reached about 4,200 registers structurally
with test_mode at 0.

Every clock-gate enable is forced on while its domain is in reset, so that
stalled stages still take their reset. The 16 clock gates of the FIFO
entries are the exception. Their entries hold no reset state, and forcing
them on would overwrite a word that the other side may still read as the
link reset arrives. desc_ready is the registered ready ANDed with the core
reset and the clear, and bp_rx_credit is its register ANDed with the link
reset, so that no transfer completes on the edge at which a reset takes
effect. The reset and clear behaviour at the ports is given in the interface
specification, section Resets and the clear sequence.

Clock trees
-----------

Each clock gets one tree, built after detailed placement at the slow corner,
with the fast corner loaded for hold repair. The clk tree has about 12,200
register sinks and 10 SRAM sinks and the bp_clk tree about 670. Both roots are
the clock pins on the south edge, west of the bank row, so the trunk of each
tree runs north from there into the floor. The plan of the trees is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - Buffers
     - SLVT BUFx4, BUFx8, BUFx12f and BUFx16f, with a BUFx24 at the root.
       The LVT set gave 372 to 392 ps of insertion at the slow corner, over
       the 350 ps limit, and the SLVT buffers, about 1,000 cells, keep the
       SLVT share far under its limit.
   * - Wires
     - Estimated on M5 and routed on M4 to M7. The tree builder gives its
       non-default rule (default width, double spacing) to 24 of the 1,190
       clock nets of the 1.2 GHz grade's base layout in run r15, the port
       nets and upper levels of both trees with a few leaf and gated nets,
       and every other clock net is routed at default spacing
   * - Skew aim
     - 50 ps inside each tree, which leaves 30 ps of the 80 ps limit to
       routing and the derates
   * - Clock gates
     - Nodes of the tree, not sinks. The registers behind a gate are sinks,
       and their branch is balanced against the ungated registers. The
       gate's clock pin arrives ahead of its own delay and of the branch
       behind it, so the gate is left out of insertion and skew, and its
       enable is judged by the sign-off's gating check.
   * - Bank channels
     - The bank regions are removed before the tree is built. Legalization
       keeps every cell outside a bank's group out of its region, and with
       the regions in place it left tree buffers of channel registers at
       the channel's end, up to 84 um from the registers that the tree was
       balanced for. Without them the reduced outline's clk skew fell from
       62.6 to 38.4 ps at the slow corner (run r08).
   * - Macros
     - While the tree is built, each SRAM clock pin is replaced by a
       stand-in register 1 um outside the macro beside the pin, so the tree
       reaches every macro pin and is balanced for it. Afterwards each
       macro gets a BUFx12f beside its pin, driven from the input of the
       leaf buffer that clocked its stand-in, and the stand-in goes. Up to
       r10 each macro was hung on the net above the nearest ungated leaf.
       The director's pins lie on the core's north edge, 64 to 67 um from
       any such leaf, and five macro buffers then loaded one BUFx4 net of
       157 um, which made the macros the latest sinks of the base (347.5 ps
       at the slow corner).
   * - Limits
     - Insertion delay at most 350 ps and skew at most 80 ps in each domain,
       at the slow and the fast corner. Insertion is the latest clock arrival
       over the domain's sinks, flip-flops and SRAM clock pins alike, and
       skew the spread of arrivals over the same sinks, both without
       derates. The project's clock check judges both on the sign-off's
       parasitics and prints each macro's arrival beside the registers'
       window.

The tree is followed by setup repair at both corners. Hold is repaired after
global routing, on the router's estimate, with 10 ps of margin at the
registers and 15 ps at the macro inputs, and only at ends that miss their
margin. Scan enable is left free during hold repair, so that the shift paths
between neighbours in a chain are padded too. The macro inputs are padded
first, each on the short branch of its worst hold path, ahead of the cell
input nearest the macro whose setup slack pays for twice the delay still
needed and 40 ps more. The long paths that share the last stretch to the
macro's pin then keep their slack. The delay cells HB1xp67 to HB4xp67,
barred elsewhere, pad next where 40 ps of setup slack remains, and buffers
pad the rest down to 20 ps of setup slack. After detailed routing, a hold
ECO on the routed database pads the ends that the extracted wires leave
under the same margins. Only the added cells move, and only their nets are
routed.

Modes
-----

The sign-off modes are listed below. Every port is constrained in every
mode.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - Functional operation at the full clock rates
   * - shift
     - 1
     - 1
     - Scan shift, both clocks at 10 ns

Test
====

Full scan uses 16 chains, balanced within each clock domain and never mixing
clk and bp_clk. The chains are stitched by location after the first global
placement, each domain's chains as strips from west to east. Within a strip
the flip-flops of each clock gate, and those of the ungated clock, form one
run in a serpentine of 5 um bands, so that chain neighbours share a branch of
the tree. Neighbours behind different gates held 5,898 of the shift paths
with under 10 ps of hold slack before repair in run r09, and neighbours
behind one gate 84 of 4,613. A synchronizer's first stage travels with its
second, so no chain ends on it.
The first stages of the reset synchronizers keep their asynchronous
flip-flops and stay out of the chains. scan_out is tied to 0 in the RTL, and
scan insertion connects the chains to the ports.

The split of the chains follows the flip-flop counts and is listed below,
with the counts of the placement run of the trial netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 14
     - clk
     - 887 or 888
   * - 15
     - bp_clk
     - 665

Clock gates are ICGx1_ASAP7_75t_R cells behind fdu_clock_gate, and clock
tree synthesis swaps each of them to ICGx1_ASAP7_75t_SL. Their test enable
is tied to scan_en. In test mode the macros' chip enables are held
off and the reset synchronizers pass the reset ports straight through.

Floorplan
=========

Area and utilization
--------------------

Utilization is the area of all standard cells, taps and macros, fill and
decap excluded, over the core area, measured on the final routed database.
Its target is 48%, so the core area is the final instance area divided by
0.48. The macro areas are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 35

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.00
     - 8
     - 11,235.8
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 2
     - 3,112.2
   * - Total
     -
     - 10
     - 14,348.0

Taps at the kit's 25 um spacing, in 586 rows of the trial outline, take
207.5 um2 in the placement run of the trial netlist, under 1% of the core
area. They are counted in the utilization.

Outline
-------

The core is a rectangle of about 2.14:1, so that after the east cut the
reduced outline is about 1.87:1 and both lie within 7% of 2:1. The core area
is derived from the cell area of a synthesis, with the scan flip-flops swapped
in and an allowance of 11.5% for the growth to the routed layout. Of that
allowance placement uses 4.4%, and the rest is kept for the clock tree, the
hold buffers at the macro inputs and repair. The derivation from the
synthesis at each depth is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Trial, depth 32
     - Depth 16
   * - Cells as synthesized
     - 9,015
     - 8,330
   * - With the scan flip-flops swapped in
     - 10,010
     - 9,266
   * - With the allowance of 11.5%
     - 11,160
     - 10,332
   * - Taps and macros
     - 14,556
     - 14,556
   * - Core at 48% utilization
     - 53,575
     - 51,850

At 2.14:1 the depth-16 area is 333.1 x 155.7 um, which the site and row grid
make a core of 333.126 x 155.79 um (6,169 sites, 577 rows), with a die margin
of 1.08 um. The trial netlist at depth 32 was placed on a core of 338.472 x
158.22 um (6,268 sites, 586 rows). The figures of both outlines are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Trial, depth 32
     - Depth 16
   * - Core
     - 338.472 x 158.22 um, 2.139:1
     - 333.126 x 155.79 um, 2.138:1
   * - Reduced core at 55%
     - 295.49 x 158.22 um, 1.868:1
     - 290.82 x 155.79 um, 1.867:1
   * - East cut
     - 42.99 um
     - 42.31 um
   * - Rows east of the bank row
     - 70.71 um
     - 65.37 um
   * - Rows east of the bank row after the cut
     - 27.73 um
     - 23.06 um
   * - Last place for a north or south pin
     - 285.49 um east of the west core edge
     - 280.82 um east of the west core edge

The cut keeps the height and scales the width by 48/55, which removes 12.7%
of it. The bank row and the east keep-out set a lower bound of 62 + 205.76 +
62 = 329.8 um on the core width.

Macro placement
---------------

Macros stay in orientation R0 or MY, so their M4 pins on the long edge face a
logic channel. Each bank is a facing pair (MY macro, channel, R0 macro). The
compare, set, address and write-data registers of the bank and the hold
buffers of its macro inputs sit in its channel. A placement region over the
14 um of rows in each channel holds the cells of that bank's module
(u_bank0 to u_bank3) through placement, and legalization keeps other cells
out of it. The regions are removed before the clock trees are built. The placement figures
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Bank channel width
     - 18 um, which leaves 14 um of row between the 2 um row halos
   * - Bank pair width
     - 16.72 + 18 + 16.72 = 51.44 um
   * - Bank row
     - Four pairs abutting back to back, 205.76 um wide and 84 um high
   * - Bank row position
     - Flush with the south core edge, from 62 um east of the west core edge
       to 267.76 um
   * - Director pair width
     - 33.25 + 18 + 33.25 = 84.5 um, 46.8 um high
   * - Director pair position
     - Above banks 0 and 1, from 62 um to 146.5 um east of the west core
       edge, one 48 nm track below the north core edge
   * - Band between bank row and director pair
     - 27.37 um high in the trial outline
   * - East keep-out
     - No macro within 62 um of the east core edge

Abutting the banks back to back leaves no sliver of rows between them, and
the 14 um channel rows are wide enough for taps. The input and hash region
fills the west end and the band above it. The tracker and issue logic lie in
the band between the bank row and the director pair, with the rebuild engine
beside the director pair. The backplane FIFOs sit under their north pins east
of the director pair, and the decision logic and verdict queue lie in the
east. The read set, 256 bits, travels from the four bank channels to the
decision logic in the band north of the bank row, which is the densest
crossing of the floor.

Legalization moves repair buffers out of the bank channels, so the worst
paths are repaired once more on the legal placement.

Pins
----

The pins of each edge are listed below. West and east pins lie on M4, and
north and south pins on M5. Both layers have a 48 nm track pitch, so every
edge has ample tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - desc_valid, desc_ready, desc_key, desc_meta
     - 386
     - Whole edge, about 0.4 um per pin
   * - East
     - verdict_valid, verdict_ready, verdict_data
     - 130
     - Move with the edge at the cut, in the same order
   * - North
     - bp_rx_valid, bp_rx_data, bp_rx_credit, bp_tx_valid, bp_tx_data,
       bp_tx_credit
     - 260
     - From 2 um east of the director pair to 10 um west of the reduced
       east edge, above the FIFOs
   * - South
     - clk, bp_clk, rst_n, bp_rst_n, scan_en, test_mode, scan_in,
       scan_out
     - 38
     - All west of the bank row, from 2 um to 60 um east of the west core
       edge

Every north and south pin lies at least 10 um west of the reduced outline's
east edge, so that it keeps its coordinates at the cut.

Layers
------

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins and
the rails. M8 and M9 carry power only, and the block's power pins are on M9.

Placed design
-------------

The figures of the placement run of the trial netlist are listed below. The
timing is that of the slow corner in func, with ideal clocks and placement
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Placement run of the trial netlist
   * - Cells
     - 61,012, 10,526.5 um2
   * - Utilization
     - 46.84%
   * - Setup WNS
     - +71.5 ps
   * - Setup TNS
     - 0 ps
   * - SLVT cells
     - 2.6%
   * - Global route
     - No overflow, 12.5% of tracks used

Outline reduction
=================

After the base closes, an east strip is cut so that utilization rises from 48%
to 55% with the base's instance area. The core keeps its height and loses
12.7% of its width on the site grid, 790 of 6,220 sites, which leaves 293.22
um (5,430 sites) and 1.863:1. The die is then 295.38 x 159.57 um.

The scan-inserted netlist is frozen. It is the base's netlist after global
placement, whose scan chains were stitched by location in the base outline,
and the reduced layout starts from it, not from synthesis. Placement, clock
tree, routing, sizing and buffering may change, but repair rebuilds no cone
of logic and swaps no pins. The macros keep their places, which all lie
inside the reduced core with 25.46 um of rows east of the bank row. West,
north and south pins keep their coordinates, and east pins move 42.66 um
west with the edge, in the same order, as copied from the base's placed
layout. The floorplan check compares every pin with the base's.

The reduced layout is the variant ``reduced`` of the flow, built under its
own folder, and it has a sign-off configuration of its own with the same
limits and modes. Its frozen table holds the ports and logic of the frozen
netlist, and its equivalence check proves the routed netlist equal to the
frozen netlist.

RTL freeze
==========

The RTL is frozen at commit 5794ea4, the last commit that changed rtl/ or
models/. Any later change to either needs its reason from a report, a review
finding or a failing test, and is recorded in the run that shows it.

The frozen scan-inserted netlist is written by the base's global placement
stage, as build/fdu/3_global_place.v: the synthesized netlist with its
flip-flops swapped for scan flip-flops at the floorplan and its chains
stitched after the first global placement. The reduced outline is laid out
from this file, and its equivalence check compares the reduced layout with
it. Run r10 changed the order of the chains (section Test), so the netlist
differs from that of r06 and r07 in its scan connections alone. The netlist
of release 1.0 (run r10) has the SHA-256 below, and a rebuild from the same
commit gives the same file.

.. code-block:: text

   210b4db6f395c2f359bd761071f421eb26ed7de4cbf266f15f08c5a2106fcc9d  build/fdu/3_global_place.v

The outline is set at the freeze from the routed layout of run r04, whose
instance area is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Standard cells, with clock tree, repair and hold buffers
     - 10,823
   * - Taps
     - 205
   * - Macros
     - 14,348
   * - Instances
     - 25,376
   * - Core at 48% utilization
     - 52,867

At 2.14:1 that area is 336.4 x 157.2 um. The site and row grid make a core
of 335.88 x 157.41 um (6,220 sites, 583 rows), 2.134:1. The nearest grid
point, 336.474 x 157.14 um, is 2.141:1, which lies 7.05% from 2:1 and failed
the floorplan check. With the 1.08 um margin the die is 338.04 x 159.57 um,
or 53,941 um2. The reduced core at 55% is 293.22 x 157.41 um (5,430 sites),
1.863:1, after an east cut of 42.66 um. The routed layout of r04 took 16.8%
over the scan-inserted synthesis area, where the trial outline allowed
11.5%, and most of the difference was hold buffers. With chains stitched by
clock gate and hold repaired once after global routing, release 1.0 (run
r10) uses 46.92% of the base core and 53.89% of the reduced one, with 4,409
and 2,850 hold buffers.

Release 1.2 adds the stale and moved bits to packet verdicts (interface
specification, sections Packet lookup and Verdict), so that the session
engine can tell a flow whose owner was replaced from one that an owner
change moved. The change is made as an ECO, so rtl/ and tb/ keep the frozen
design and make still builds release 1.1's layouts from them. The RTL change
and the bench change stand as patches in eco/release-1.2, which make applies
to a copy of the sources under build/release-1.2/source. The RTL change
forms bit 59 from the existing stale node, whose members mask is the one
that came with the packet's director slot, and bit 53 from the corrected hit
entry's moved bit, both inside the packet branch of the reply multiplexer,
so replies keep bit 53 as data. It adds no flip-flop, port or connection of
scan, reset or clock.

Resynthesized, the patched copy differs from the frozen netlist at exactly 16
compare points, the D inputs of bits 59 and 53 in the verdict queue's seven
slots and its output register. The logic ECO (eco/release-1.2/logic_eco.tcl)
finds its taps from registers by name, since the nodes stale, hit_any and
hit_member keep no name through synthesis. The moved flag joins the reply
leg of bit 53 next to the queue, on each net of that leg's buffer tree that
feeds logic, because the hit is late there already. verdict_ready is taken
after its port buffer. The script adds 42 cells to the base layout and 43 to
the reduced one, whose bit 53 tree has one more branch, and moves or removes
none. On the frozen netlist it gives release 1.2's frozen netlist, from
which the reduced outline's equivalence is proved.

The ECO stage (flow/eco.tcl, ``make eco``) starts from the previous
release's routed layout. scripts/eco_start.sh rebuilds that release from
its commit in a folder of its own, with the make commands that the ECO's
folder names (eco/release-1.2/eco.mk), and holds its routed DEF to the
SHA-256 that the release recorded (eco/release-1.2/start.sha256). The stage
then proceeds as follows.

1. The fill comes out, and the logic ECO runs.
2. Each new cell is placed at the middle of the pins that its nets reach
   and legalized with every start cell locked.
3. A start net that new cells tap more than 15 um from its driver gets a
   BUFx4 of its own beside the driver for them, so that the start's paths
   on that net see one more input pin and not the new wire.
4. Only the nets whose pins changed lose their wires and are routed again.
5. The ends of every path through a touched net are timed on the extracted
   wires. An end is repaired only where the ECO took slack from it and left
   it under 20 ps of setup or 10 ps of hold, with every start cell and every
   net outside those paths held as it is, so that the clock tree stays.
6. The fill goes back where no new cell stands, and the finish stage of the
   full flow writes the layout, netlist and parasitics.

A later ECO reuses the stage with its own folder under eco/, holding its
patches, its change script, the start commit and make commands (eco.mk),
the start's checksums and the groups of ends that the stage's timing report
lists for it (report_groups.tcl). The stage itself names no change.

Spare cells
===========

Release 1.3 adds spare cells to the base layers of both outlines, so that a
fault found after the base masks are made can be mended in the metal layers
alone. They are added as an ECO on release 1.2's routed layouts by the ECO
stage, so every signed-off cell keeps its place and its clock. The next
functional ECO may use only these spares, and is signed off with the frozen
check keeping the base layers (the same cells in the same places, fill
included).

Mix
---

The spares stand in clusters. Every cluster holds the cells listed below,
all of the low-threshold flavour that the logic uses, so a later change of
a few gates and a flip-flop finds all it needs in one cluster.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Why
   * - INVx2
     - 2
     - Polarity: the spare flip-flop and the kit's scan flip-flops have only
       QN, and an inverted select or enable is the commonest fix.
   * - BUFx4
     - 1
     - Drives a new load across the block, or serves as a hold delay, since
       no delay cell can be added. Two in series take the next cluster's.
   * - NAND2x1, NOR2x1
     - 2 each
     - Any function of two inputs, a gated enable and an added qualifier;
       x1 drives a local net of a few loads within about 20 um.
   * - AOI22x1, OAI22x1
     - 1 each
     - A two-way select (a mux with one inverter) or an added term in an
       AND-OR, which two NANDs and a NOR would take otherwise.
   * - XOR2x2
     - 1
     - Compares and parity (the ordering tracker's compare, the director
       index); XOR2x2 is the smaller of the kit's two XOR2 cells.
   * - SDFHx1
     - 1
     - A scan flip-flop of the kind that 12,670 of the base's 12,844
       registers are (SDFH of drive 1), for a fix that needs one more
       pipeline or state bit.
   * - TIELOx1, TIEHIx1
     - 1 each
     - The cluster's own constants: TIELO holds every spare input, TIEHI
       stands with no load as the 1 that a later change needs, for example
       on the second input of a NAND used as an inverter.

A cluster is 13 cells and 5.454 um of row (1.473 um2). Clusters over the
control logic carry a second BUFx4, XOR2x2 and SDFHx1 (16 cells, 7.776 um
of row, 2.100 um2), since fixes there most often need a state bit, a
compare or a buffered enable. The spares serve control fixes of a few
gates. A fix to a wide datapath, such as one more term in the tracker's 16
signature compares or a change to the director index's subtractor, needs a
spare of a type in each of many clusters, and the index feeds the director
macros' address pins with little hold margin, so such a fix may not be
possible in metal alone.

Inputs, outputs, clock, reset and scan
--------------------------------------

Every input of a cluster's spares, the flip-flop's CLK, D, SI and SE among
them, is on one net from the cluster's TIELO. Outputs are left
unconnected. The spare flip-flop is therefore outside the clock trees and
outside the scan chains: it is no sink of either tree, its shift enable is
held at 0, and scan shift, the clock check and the four-state reset check
see the chains and trees of release 1.2 unchanged. SDFH has no reset pin,
like every register of the design, whose resets are synchronous.

Cells are named spare_cNNN_TYPE or spare_cNNN_TYPE_K (cluster NNN, K the
copy) and their tie nets spare_cNNN_lo, so that a query of spare_* finds
them all, and the cluster of a spare is in its name.

Using a spare in a metal-only ECO
---------------------------------

- Gate: take the input pins that the change uses off the cluster's tie net
  (their wire pieces go with them), join them and the output to the
  change's nets, and leave unused inputs on TIELO, or move them to TIEHI
  where the function needs a 1 (a NAND2 or AOI22 as an inverter or AND).
- Flip-flop: join CLK to a leaf net of the clock tree of the register's
  domain and gate, the nearest leaf buffer's output; D to the new logic,
  and take the output from QN through a spare inverter where it must not
  be inverted. SE and SI stay on TIELO, so the flip-flop stays out of the
  chains; a change that must be scanned takes SI from a chain's neighbour
  and SE from scan_en, and then changes that chain's length and its shift
  patterns. A reset is added as logic on D from the domain's synchronized
  reset, with a spare NAND or NOR.
- The new wires and the clock leaf's extra load are timed on extracted
  wires; a hold miss is mended with one or two spare BUFx4 in series, never
  with a new cell.
- A spare given back is tied again: its inputs return to its cluster's
  TIELO and its output is cut.

Count and spread
----------------

Every placed standard cell (taps, fill and decap aside) has a spare of each
type within 20 um, measured between cell centres as the Manhattan distance,
which is a lower bound of the wire that a fix would take. The clusters are
placed in two passes.

1. By the data flow: the control logic gets the larger clusters at the
   centres of its own cells (k-means), one for each 750 cells of the unit
   and at least two: decision (u_decide), verdict queue (u_verdict_queue),
   configuration (u_config), ordering tracker (u_tracker), director
   (u_director, whose index path it holds) and write queue
   (u_write_queue). Buffers of the clock tree and of repair carry no unit
   name and are not counted here.
2. Cover: while some standard cell lies further than 17 um from the nearest
   cluster's middle, a cluster is added at the cell that lies furthest from
   any. This puts clusters in every standard-cell region, the four bank
   channels and the director channel included, since the cells there lie
   far from any other cluster. The channels are about 10% used in the base
   (16.6% in the director channel), so they have room for clusters.

A cluster's cells are put in two rows centred on its point and legalized
into free sites with every start cell locked. The legalized clusters are
then measured where they stand: the distance from a cell to a cluster's
middle plus the cluster's own spread about its middle bounds the distance
to each of its types, and where that bound exceeds 20 um a cluster is added
at the cell and the new clusters are legalized in turn. The spares are meant to take 1% to 2%
of the standard-cell area; the count and area of each outline stand in the
record of run r13, and both outlines stay within the floorplan check's
utilization windows (base at most 48%, reduced at most 55%).

Stage and checks
----------------

The spares are the change of the ECO stage's folder eco/release-1.3: the
fill comes out, the clusters are placed, only their tie nets are routed,
and fill goes back where no spare stands. No start cell moves, is removed
or resized, and no start net gains or loses a pin, so no path of release
1.2 is touched; the stage's repair of touched paths has no end to judge.
The spares' share of leakage and their effect on IR drop are read from the
sign-off's power and IR drop checks.

A later metal-only ECO needs more than the stage has now. The stage takes
out and replaces fill, may add tap buffers and lets repair add cells, all of
which a frozen check of the base layers refuses. That ECO needs a mode that
adds no instance, leaves fill alone, binds each new gate to a named spare,
moves its inputs off the cluster's tie net and routes only the touched
nets. A spare flip-flop on a clock leaf adds a sink to the tree, so its
frozen check must list it as an exception, the clock check counts it among
the sinks, and the shift run is repeated if it joins a chain. A spare
flip-flop that stays out of the chains is an unscanned register, and the
equivalence checks then need it mapped to the RTL register that it
implements. scripts/spare_report.py counts the spares by
type and region and fails where a type's largest distance exceeds 20 um.

Metal-only ECO
==============

Release 1.4 adds the stub-disable bit (interface specification, sections
Configuration operations, Status registers and Packet lookup) to release
1.3's routed layouts through the spares alone. Every cell of release 1.3,
fill and taps included, keeps its master, place and orientation, and only
metal and via shapes below M6 change. The RTL and bench changes stand as
patches in eco/release-1.4 on top of release 1.2's, and the layouts are
compared with the resynthesized sources that the two patches give.

Logic change
------------

In the RTL the bit is one more register beside the local card, written by
opcode 3 from operand bit 8 and cleared by the core reset, and the lookup
branch of the decision writes only when the bit is 0 or the director slot
names the local card. Synthesis merged the decision into the write queue's
and the verdict's logic, so the change is mapped onto the routed netlist by
its structure, and the mapping is found again by query on each outline's
start (eco/release-1.4/spare_map.py).

- Register. Each local card bit's next state is an OAI22 of (write or
  reset) with its own QN and (hold or reset) with the operand's QN. A spare
  SDFH with a spare OAI22 wired the same way, with operand bit 8, is the
  stub-disable register, with the core reset as logic on D.
- Decision. The director slot's valid bit reaches the write, install,
  counter and moved-eviction logic through two pins that feed nothing else:
  an AND4 input and an inverter whose output goes to the install logic. Its
  other pins feed only the verdict. The query walks the valid bit's fan-out
  by the registers that each pin reaches, and stops if a gate feeds both
  sides. A spare NOR2 forms (stub disable AND NOT local) from the register's
  QN and the existing AND of the five card-bit matches. A second NOR2 of
  that term and the write-side inverter's output gives the gated valid bit,
  which the AND4 input takes. A spare inverter gives its inverse to the
  install logic in place of the write-side inverter's output. The valid
  bit's own nets run up to M6 and gain no pin this way.
- Status. Reply bit 21 holds a sum of the status and cache-read terms of
  the bit, which one inverter takes to the reply leg. Two spare NOR2s add
  the term (status register 0 selected) AND (stub disable), and the
  second drives the reply leg in place of the inverter, whose output is
  then unloaded.

The query takes the nearest free spare of each type to the cells that its
nets join. The spares found on the rebuilt starts of release 1.3 are listed
below (cluster in the name).

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Function
     - Base
     - Reduced
     - Joins
   * - Stub-disable register (SDFHx1)
     - spare_c002_sdfh_0
     - spare_c002_sdfh_1
     - CLK leaf, D, SE, SI, QN
   * - Its next state (OAI22x1)
     - spare_c002_oai22_0
     - spare_c086_oai22_0
     - write or reset, QN, hold or reset, operand bit 8 QN
   * - Stub and remote (NOR2x1)
     - spare_c025_nor2_0
     - spare_c096_nor2_1
     - QN, local
   * - Valid, gated (NOR2x1)
     - spare_c000_nor2_0
     - spare_c027_nor2_1
     - write-side inverter's output, stub and remote; drives the AND4 input
   * - Its inverse (INVx2)
     - spare_c000_inv_1
     - spare_c027_inv_1
     - drives the install logic
   * - Select and bit (NOR2x1)
     - spare_c002_nor2_0
     - spare_c026_nor2_1
     - not status register 0, QN
   * - Reply bit 21 (NOR2x1)
     - spare_c086_nor2_0
     - spare_c026_nor2_0
     - status sum, select and bit; drives the reply leg

Clock, reset and scan
---------------------

The local card register has no clock gate of its own, so the new register
takes the clock leaf of the local card bit nearest to it
(clknet_leaf_102_clk in the base, clknet_leaf_66_clk in the reduced
outline): one more sink on an existing leaf net, with no tree cell added
or changed. Its reset is the synchronized core reset, inside the OAI22's
select nets as for the local card. It joins the chain in front of the
nearest scan flip-flop on the same leaf whose scan input net stays below
M6 (u_director.lk_members[25] in the base, u_decide.p6_signature[1] in the
reduced outline), so that shift sees no skew between the two. Its scan
enable is the nearest scan-enable net that stays below M6, since the
enable's buffer nets mostly run up to M7. Chain 4 grows from 812 to 813
flip-flops in both outlines and turns from true to inverting.

Routing
-------

A net that gains a pin is routed whole, so the query refuses a join that
adds a pin to a net with wires above M5. A net above M5 that only loses
pins keeps its wiring, and scripts/def_prune.py cuts back the branch that
led to the lost pin as far as the first junction, stopping at wires on M3
and up, which stay as a stub: cutting an M3 wire back left a new line end
beside another net's wire, where the router found a corner-spacing fault.
In the base this is the valid bit's net net2138, which loses the AND4 input
(four pieces cut). The stage writes the patched layout as DEF, turns every
other net's wires into fixed special wires in a scratch session read from
that DEF, routes the touched nets there on M2 to M5, and splices their new
wires into the patched DEF (scripts/def_hold.py, flow/eco_route.tcl,
scripts/def_splice.py). The spliced DEF is read back as the stage's
database, extracted and timed, and scripts/def_wires.py fails if any net
outside the touched list has other wiring than at the start. The touched
nets are 23 in the base and 24 in the reduced outline: the seven new nets,
the nets that gain or lose a pin (the clock leaf, a scan-enable net and the
chain link among them) and the spares' tie nets.

Timing
------

The stage's report on the flow's extraction (7_eco_paths.txt) gives the
worst paths through the spares, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Base SS setup
     - Base FF hold
     - Reduced SS setup
     - Reduced FF hold
   * - Decision: card compare through the two NOR2s and the inverter to
       the install counter and the write queue's slot clock gates
     - +193.6
     - +94.9
     - +75.6
     - +144.5
   * - Reply bit 21 through the two NOR2s to verdict_data[21]
     - +99.3
     - +159.5
     - +88.3
     - +132.1
   * - Next state of the register (D)
     - +248.4
     - +28.8
     - +216.1
     - +62.0
   * - Chain link into the register (SI), functional constraints
     -
     -
     -
     - +19.7

The reduced decision path loses most, since its spares stand 25 to 27 um
from the register; its group's worst setup slack went from +113.9 to
+75.6 ps on the flow's extraction, still well above the block's worst path.
A hold miss on the new register's inputs would be mended only with spare
BUFx4 in series. The sign-off's figures stand in the record of run r14.

Checks
------

The frozen check keeps base_layers, placement, ports, pins, pin_order,
outline and clock_tree against release 1.3's routed DEFs, lists M6 to M9
and V5 to V8 under layers, and excepts only the new register in the clock
tree; cells added, removed, moved and resized are held to 0 by goals.
Equivalence with the resynthesized sources of release 1.4 is the
sign-off's. The project's own checks (floorplan, clock at every sink,
scan shift, four-state reset, pin order, spare report) run on both
outlines, the spare report telling used spares from free ones.

Timing budgets
==============

Conditions
----------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. The timing conditions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Value
   * - clk period
     - 909 ps
   * - bp_clk period
     - 1280 ps
   * - Uncertainty
     - 27 ps setup, 8 ps hold, every mode
   * - Derates
     - 5% early and late on cells and nets, 10% on the typical-only macros
   * - Insertion delay
     - At most 350 ps in each domain
   * - Skew
     - At most 80 ps in each domain
   * - SLVT cells
     - At most 28% of cells, LVT unrestricted
   * - Port drive and load
     - BUFx4_ASAP7_75t_L, 5 fF, minimum external delay 0 ps

Derived budgets
---------------

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not enter them. The budget of each path is
(period - external delay - uncertainty - setup) / 1.05, with a setup
allowance of 15 ps at a register and none at an output port. The derived
budgets are listed below, rounded down to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Path
     - Period
     - External
     - Budget inside the block
   * - Register to register, clk
     - 909
     - 0
     - 825 ps
   * - desc_valid, desc_key, desc_meta to P0
     - 909
     - 360
     - 480 ps
   * - desc_ready register to port
     - 909
     - 360
     - 495 ps
   * - verdict_ready port to register
     - 909
     - 410
     - 435 ps
   * - verdict_valid, verdict_data register to port
     - 909
     - 410
     - 445 ps
   * - Register to register, bp_clk
     - 1280
     - 0
     - 1,175 ps
   * - bp_rx_valid, bp_rx_data, bp_tx_credit to register
     - 1280
     - 640
     - 565 ps
   * - bp_tx_valid, bp_tx_data, bp_rx_credit register to port
     - 1280
     - 700
     - 525 ps

Every port path therefore starts or ends at a register at its edge, with at
most an AND gate (desc_ready, bp_rx_credit) or a short enable (verdict_ready
at the verdict queue head) between.

Test and reset ports
--------------------

The constraints of the scan, test and reset ports and of the crossings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports or paths
     - func
     - shift
   * - scan_in, scan_out
     - 300 ps external delay against the chain's clock (clk for chains 0 to
       14, bp_clk for chain 15)
     - 2 ns
   * - scan_en, test_mode
     - Held at 0, 300 ps external delay against clk
     - Held at 1, 2 ns
   * - rst_n, bp_rst_n
     - 0 ps input delay, bounded to 909 ps by a maximum delay that ignores
       clock latency, no hold check
     - 2 ns, timed as inputs
   * - Other ports
     - The budgets above
     - 2 ns
   * - clk to bp_clk and back
     - 909 ps maximum delay, no hold check
     - 10 ns maximum delay, no hold check

Macro paths
-----------

The macro paths are listed below. The cache macro's typical view gives a
clock-to-data of 218 ps and a setup and hold of 50 ps, and the 10% derate
for a typical-only view raises them to 240 ps and 55 ps. These are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - P4 issue logic to macro inputs
     - (909 - 27 - 55) / 1.05 = 785 ps
   * - P5 macro output to bank compare register
     - (909 - 27 - 15 - 240 - 80) / 1.05 = 520 ps, with 80 ps allowed for
       skew between the macro clock pins and the channel registers. The
       compare is designed to 500 ps
   * - Hold at a macro input
     - 55 ps + 8 ps uncertainty, met by up to five hold buffers in the
       channel

Speed grade at 1.2 GHz
======================

The chip's faster grade runs clk at 1.2 GHz, with a period of 833 ps
(1/1.2 GHz rounded down). The unit keeps release 1.4's function, which is
the frozen RTL with the patches of releases 1.2 and 1.4, and its pins, both
outlines, macros and their places, the 16 scan chains by domain and the
spare-cell plan. Release 1.4's sources are synthesized and laid out again at
833 ps, and the reduced layout starts from the grade's own frozen netlist of
the base (section Outline reduction). The sign-off levels are fdu_1200 and
fdu_1200_reduced.

Grade conditions
----------------

The conditions of both grades are listed below. Uncertainty (27 ps setup,
8 ps hold), derates, the 100 MHz scan shift, insertion (350 ps), skew
(80 ps), SLVT (28%), utilization (48% base, 55% reduced) and static IR drop
(3% per rail) are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - 1.1 GHz
     - 1.2 GHz
   * - clk period
     - 909 ps
     - 833 ps
   * - bp_clk period
     - 1280 ps
     - 1280 ps
   * - External delay, desc_*, verdict_*, bp_* in and out, scan ports in func
     - 360, 410, 640, 700, 300 ps
     - 360, 410, 640, 700, 300 ps
   * - Maximum delay of resets and crossings
     - 909 ps
     - 833 ps
   * - Macro power for IR, cache and director
     - 6.0 and 4.0 mW
     - 6.6 and 4.4 mW

The external delays are kept, not scaled, because the neighbours'
clock-to-output, the port buffers, the wires and the skew between blocks do
not shrink with the period.

Budgets at 833 ps
-----------------

The budgets are derived as in section Timing budgets, Derived budgets, as
(period - external delay - uncertainty - setup) / 1.05 with a setup
allowance of 15 ps at a register and none at an output port, rounded down to
5 ps. The budget at 909 ps is given in parentheses.

1. The budget of a register-to-register path in clk is
   (833 - 27 - 15) / 1.05 = 750 ps (825 ps).
2. The budget of desc_valid, desc_key and desc_meta to P0 is
   (833 - 360 - 27 - 15) / 1.05 = 410 ps (480 ps), and that of desc_ready
   is (833 - 360 - 27) / 1.05 = 420 ps (495 ps).
3. The budget of verdict_ready is (833 - 410 - 27 - 15) / 1.05 = 360 ps
   (435 ps), and that of verdict_valid and verdict_data is
   (833 - 410 - 27) / 1.05 = 375 ps (445 ps).
4. The scan ports of chains 0 to 14 in func have (833 - 300 - 27 - 15) /
   1.05 = 465 ps (540 ps) from scan_in and (833 - 300 - 27) / 1.05 = 480 ps
   (550 ps) to scan_out.
5. bp_clk paths, chain 15 included, keep their budgets of 1,175 ps register
   to register, 565 ps from the bp_* inputs and 525 ps to the bp_* outputs.
6. The path from the P4 issue logic to the macro inputs, the director index
   among them, has (833 - 27 - 55) / 1.05 = 715 ps (785 ps). The hold
   buffers for 55 ps + 8 ps of hold stand on each input's short branch
   (section Clock trees), so the long path keeps this budget.
7. The path from a P5 macro output to the bank compare and hit select has
   (833 - 27 - 15 - 240 - 80) / 1.05 = 448 ps (520 ps), with the 240 ps
   read access and the 80 ps skew allowance of section Timing budgets,
   Macro paths. The compare is designed to 425 ps.
8. The tracker match, from the P2 partial sums through the final XOR and
   the 16 signature compares to the match vector, and the path into the
   registered stall are register-to-register paths of 750 ps (825 ps).
9. The stall fan-out to the macros' chip enables has the 715 ps of item 6.
   At the clock-gate enables of P0 to P4 the gate's clock pin leads the
   stall register by 178 ps and the gate needs 44 ps of setup (P1 gate of
   the base, run r14, SS), so the budget is (833 - 27 - 44 - 178) / 1.05 =
   555 ps (625 ps).

Release 1.4 at 833 ps
---------------------

At 833 ps every clk path of release 1.4 loses the 76 ps of the period cut,
and so do the port paths, whose external delays are fixed, and the reset and
crossing bounds. bp_clk paths keep their slack, and hold does not depend on
the period. The figures are the worst setup slack of each group at SS in
func, in ps, from release 1.4's routed netlists timed again on the
parasitics and constraints of its sign-off (run r14), whose worst paths they
match (+58.9 ps base, +26.6 ps reduced).

The flow closes every end to a margin of 20 ps on its own extraction, which
reads about 15 ps below the sign-off's on these paths (11 to 17 ps in the
base and 9 to 28 ps in the reduced outline on the change's paths of section
Metal-only ECO, Timing, against run r14). A group thus needs at least 35 ps
of sign-off slack at 833 ps, and its shortfall is given in parentheses. The
groups are listed below as slack at 909 ps / at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Group or path
     - Base
     - Reduced
   * - Verdict output registers (verdict_data at P7)
     - +58.9 / -17.1 (52.1)
     - +26.6 / -49.4 (84.4)
   * - Verdict queue slots (P6 ends)
     - +99.8 / +23.8 (11.2)
     - +83.7 / +7.7 (27.3)
   * - Write queue slot gates, count and slots (P6 ends)
     - +96.0 / +20.0 (15.0)
     - +70.1 / -5.9 (40.9)
   * - Decision (u_decide)
     - +165.1 / +89.1
     - +103.9 / +27.9 (7.1)
   * - Director index into the macro address pins
     - +87.5 / +11.5 (23.5)
     - +74.2 / -1.8 (36.8)
   * - Tracker match (match vector)
     - +161.5 / +85.5
     - +131.8 / +55.8
   * - Tracker, other ends (change_ready)
     - +96.6 / +20.6 (14.4)
     - +77.8 / +1.8 (33.2)
   * - Stall register and its fan-out
     - +130.3 / +54.3
     - +110.0 / +34.0 (1.0)
   * - Bank compare and hit select after the read
     - +231.2 / +155.2
     - +204.0 / +128.0
   * - Bank set correction from the write queue
     - +112.1 / +36.1
     - +107.0 / +31.0 (4.0)
   * - Rebuild engine
     - +81.0 / +5.0 (30.0)
     - +69.6 / -6.4 (41.4)
   * - 32-bit status counters (status registers 6 and 7)
     - +79.6 / +3.6 (31.4)
     - +81.7 / +5.7 (29.3)
   * - desc_valid, desc_key, desc_meta to P0
     - +137.7 / +61.7
     - +104.6 / +28.6 (6.4)
   * - desc_ready
     - +171.0 / +95.0
     - +159.1 / +83.1
   * - verdict_ready
     - +110.7 / +34.7 (0.3)
     - +87.4 / +11.4 (23.6)
   * - verdict_valid, verdict_data
     - +284.0 / +208.0
     - +201.7 / +125.7
   * - rst_n, bp_rst_n and the crossings, bound of one period
     - +228.5 / +152.5
     - +321.7 / +245.7

Every other clk group, the hash and the cache macro inputs among them, keeps
at least 35 ps at 833 ps. Of the 24,883 clk ends of the base, 1 falls below
0 ps at 833 ps, 13 below 20 ps and 41 below the flow's margin, and of the
25,139 of the reduced outline 8, 32 and 54. scan_in of chains 0 to 14 keeps
+135.1 ps (base) and +114.9 ps (reduced) in func, and the bp_* ports keep
+330.5 ps and +367.3 ps. scan_out and the test ports have no path timed in
func.

Means of closure
----------------

The groups are closed by the means below, in this order. The gains are
estimates on release 1.4's worst paths.

1. SLVT cells on the critical cones, within the 28% share (release 1.4
   uses 3.1% base and 6.6% reduced, as in run r13), first the compare, set
   and hit-select cones of the bank channels and then the director index.
   A swap keeps the footprint and moves no cell. An SLVT cell is 15% to 19%
   faster than its LVT twin at SS (NAND2x1, INVx2, AO32x1, XOR2x2 at 20 ps
   of slew). The base's worst verdict path holds 516 ps of LVT cell delay
   and its director index 493 ps, so swaps recover about 75 ps on each.
   The reduced outline's worst verdict, write-queue and rebuild paths are
   already SLVT in 17 of 22, 25 of 26 and 22 of 24 cells, so swaps recover
   at most 41, 15 and 17 ps there.
2. Resynthesis of release 1.4's sources at 833 ps, where its area fits the
   ceiling. The trial synthesis at 833 ps gave 52,637 cells with 12,844
   registers, against 52,128 cells at 909 ps, and met 833 ps with 1 ps to
   spare on synthesis' own estimate of the layout.
3. Sizing, within the room that the resynthesis leaves.
4. Placement of the read-set crossing. The 256-bit read set runs from the
   four bank channels to the decision logic through the band north of the
   bank row (section Macro placement), and the worst verdict path spends
   73 ps in wires in the reduced outline against 42 ps in the base. Where
   the trial shows this crossing short, a placement region can hold the
   decision logic over that band.

The first decision point is the trial synthesis taken to global placement on
both outlines, with the ends under the 20 ps margin counted by path group
(make group-slack) in the grade's run record. The grade goes on to the clock
tree and routing if the means above reach every group under the margin. A
pipeline stage is the fallback, which the latency limit of 10 cycles allows
since the bench measures 8 (section Pipeline). It changes the architecture
and needs a review of its own.

SLVT share and leakage
----------------------

The SLVT share is aimed at 10% of the cells in each outline, and the plan
takes up to 20% before the pipeline stage is weighed instead. The leakage is
estimated as follows, from each cell's leakage without a state in the kit's
Liberty files.

1. An SLVT cell leaks about ten times its LVT twin at TT and six times at
   SS. At TT and SS NAND2x1 leaks 8,539 and 46,289 pW against 853 and
   7,241 pW, INVx2 10,207 and 61,398 pW against 1,006 and 9,664 pW, and
   DFFHQNx1 22,540 and 137,394 pW against 2,223 and 21,519 pW. Over release
   1.4's LVT logic cells the ratio is 10.1 at TT and 6.4 at SS.
2. Summed over release 1.4's routed cells, the standard cells leak 190.4 uW
   at TT and 1,520.5 uW at SS in the base, and 218.1 and 1,683.7 uW in the
   reduced outline, so SS leaks 8.0 and 7.7 times TT. The run record of
   release 1.3 gives half these figures, because its script averages each
   cell's VSS entries, which are 0, with the VDD ones.
3. Each LVT logic cell swapped adds the mean difference, 15.5 nW at TT and
   87.9 nW at SS in the base (15.2 and 86.2 nW reduced). The base has 62,326
   cells with 1,935 SLVT, the reduced outline 64,738 with 4,256.

The estimated standard-cell leakage on release 1.4's cell counts is listed
below, in uW.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - SLVT share
     - Base, TT / SS
     - Reduced, TT / SS
   * - Release 1.4
     - 190.4 / 1,520.5
     - 218.1 / 1,683.7
   * - 10%
     - 256.8 / 1,898.2
     - 251.8 / 1,875.0
   * - 20%
     - 353.2 / 2,445.9
     - 350.1 / 2,433.3

At 10% the base gains an estimated 67 uW at TT, under 5% of the block's
1.449 mW of leakage with the macros (run r14).

Area at 833 ps
--------------

The room for the grade's cells is derived as follows.

1. Release 1.4's standard cells, spares and hold cells take 10,377.6 um2
   (base) and 10,452.3 um2 (reduced), at 47.16% and 54.14% utilization (run
   r14). The cores leave 52,870.9 x 0.84% = 444 um2 under 48% and
   46,155.8 x 0.86% = 397 um2 under 55%, which caps the cells at about
   10,820 um2 and 10,850 um2.
2. Release 1.4's synthesis at 909 ps gave 22,367.6 um2 with the macros'
   14,348.0 um2, or 8,019.5 um2 of cells. The trial at 833 ps gave
   22,414.0 um2, or 8,065.9 um2, which is 46.4 um2 (0.6%) more.
3. From synthesis to the routed layout release 1.4 grew by
   10,377.6 / 8,019.5 = 1.294 (base) and 10,452.3 / 8,019.5 = 1.303
   (reduced). At that growth the trial adds an estimated 60 um2 in each
   outline and leaves about 384 um2 (base) and 336 um2 (reduced) for sizing.

An SLVT cell has the area of its LVT twin (NAND2x1 0.087 um2 in both), so
swaps spend none of this room, which is why they come first.

Power at 1.2 GHz
----------------

Release 1.4 draws 106.9 mW at TT on the workload in both outlines, of which
1.449 mW (base) and 1.473 mW (reduced) is leakage (run r14). The dynamic
part scales with the clock, to (106.945 - 1.449) x 909 / 833 = 115.1 mW in
the base and (106.857 - 1.473) x 909 / 833 = 115.0 mW in the reduced
outline. With the leakage at 10% SLVT the grade draws an estimated 116.6 mW
and 116.5 mW, slightly high since the bp_clk domain keeps its rate. The
sign-off's own figure comes from a workload run at 833 ps.

For the IR analysis each cache macro is taken at 6.6 mW and each director
macro at 4.4 mW, the 1.1 GHz figures scaled by 1.1, so the macros draw
8 x 6.6 + 2 x 4.4 = 61.6 mW, or 88 mA at 0.7 V. Scaled by 1.1, release
1.4's drop of 0.81% (VDD) and 0.75% (VSS) in the base and 0.82% and 0.76% in
the reduced outline (run r14) becomes an estimated 0.89%, 0.83%, 0.90% and
0.84%, inside the design figure of 1.5% and the limit of 3% (section Power
grid and IR drop).

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 straps that also land on the macros' M4 pins,
and straps on M6 to M9. M8 and M9 carry power only, and the block's power pins
are on M9. The rails and straps are listed below. The M5 straps keep 0.6 um
clear of the macros' pin ends, so that each crossing over a macro gets a
whole via.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the rows
   * - M5
     - 0.12
     - 5.4
     - Straps, macro pins
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.544
     - 10.8
     - Straps
   * - M8, M9
     - 1.6
     - 21.6
     - Straps, power pins on M9

The sign-off's static analysis of release 1.0 (run r10), with every M9
power pin fed, gives 0.81% on VDD and 0.75% on VSS in the base and 0.82% and
0.75% in the reduced outline, inside the design figure of 1.5% below.

The static IR drop is at most 3% of the supply on each rail, which is 21 mV
at the typical 0.7 V at which the drop is analysed. The drop of the block is
measured from its M9 pins, and the chip-level grid from the bumps to those
pins adds its own. The block's grid is therefore designed to half the limit,
1.5% (10.5 mV) per rail, which leaves the other 1.5% to the chip grid above
the block's M9 pins. The
sign-off holds the block to the full 3%. The power figures for the analysis
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Load
     - Each
     - Count
     - Total
   * - Cache macro
     - 6 mW
     - 8
     - 48 mW
   * - Director macro
     - 4 mW
     - 2
     - 8 mW
   * - Standard cells
     -
     -
     - From the workload run's activity

The macro power alone is 56 mW, or 80 mA at 0.7 V, drawn mostly along the
south bank row, so the M5 straps over the bank row land on every cache
macro's pins.

Verification plan
=================

Testbench
---------

The self-checking testbench is written from the interface specification with
a reference model of its own, by an author other than the RTL's. It drives
the descriptor link, the verdict link and a model of the far end of both
backplane links, and checks every verdict and every backplane message. Its
runs, named by their plusargs, are listed below. They take 40 s together at
most in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - test=workload
     - Sustained traffic. A phase of hits in every cycle, then a descriptor
       in every cycle with one in eight of a new flow and owner changes on the
       backplane, and a phase with bp_tx_credit withheld. Checks every
       acknowledgement against its bound and gives the activity for power
   * - test=rebuild
     - Membership of 32, then 31, then no cards, refused offsets and skips,
       32 cards with equal permutations, lookups and shadow reads during a
       rebuild
   * - test=core_reset
     - Core reset alone in mid-traffic with the receive FIFO full, the
       pipeline full and verdict_ready low, reset asserted in a transfer
       cycle, the first access after the clear, the resync; from release
       1.7 its answer, the wait for it and changes lost by a core reset
       against newer ones of their flow
   * - test=link_reset
     - Link reset alone in mid-traffic with descriptors flowing, credit
       start-up and skew between the ends, the first access after it
   * - test=one_bank
     - Changes and installs all on bank 0 at full input load
   * - test=no_director
     - Traffic between a core reset and the first table swap
   * - test=changes
     - Two changes to one flow back to back with packets between, reuse of a
       tracker entry by a later change, epochs across the wrap, a full
       tracker
   * - test=moved
     - A moved flow kept through four installs into its set, status
       register 3 read back
   * - test=config
     - Every opcode and error code, a seed write followed by back-to-back
       packets of a new flow, configuration between packets
   * - test=stale
     - Hits on entries whose owner has left the membership
   * - test=random +seed=1
     - Random mix of packets, changes, configuration and resets
   * - test=random +seed=2
     - The same with another seed

The far-end model counts credits against the receiver depth in every cycle.
The write queue, the verdict queue and the tracker carry assertions of their
own, against overflow among others, which every bench run checks.

Figures
-------

The bench prints the figures below as FIGURE lines, and the sign-off limits
hold them as goals. The last column gives the values of the bench, RTL run.

.. list-table::
   :header-rows: 1
   :widths: 24 11 37 14 14

   * - FIGURE line
     - Run
     - Meaning
     - Bound
     - Bench, RTL run
   * - peak_lookups_per_kcycle
     - workload
     - Verdicts per 1,000 cycles while a hit is offered in every cycle and
       verdict_ready is high
     - at least 1,000
     - 1,000
   * - lookups_per_kcycle
     - workload
     - Verdicts per 1,000 cycles while a descriptor is offered in every
       cycle, one in eight of a new flow, with owner changes on the backplane
     - at least 541 (595 Mpps)
     - 950
   * - latency_cycles
     - workload
     - Largest acceptance-to-verdict count of packets that met no
       contention
     - at most 10
     - 8
   * - rebuild_cycles
     - rebuild
     - Longest rebuild with 32 members, equal permutations included
     - at most 40,000
     - 34,484

Rebuild bound
-------------

The rebuild bound is derived as follows. Every accepted offset and skip
makes a member's sequence of candidates cover all 2,039 slots, so a member's
position advances at most 2,039 times, and 32 cards need at most 65,248
candidates. A membership of n cards needs at most n x 2,039 candidates, so
fewer members finish sooner. Equal permutations for every card take 64,752. The engine
examines two candidates of one card per cycle, so a claim that takes k
candidates takes k/2 cycles rounded up, and the 2,039 claims take at most
(65,248 + 2,039) / 2 = 33,644 cycles. The shadow invalidation takes 64
cycles, and the row writes of two macro cycles each overlap the probing, so
the worst case stays below 38,000 cycles against the limit of 40,000. The
rebuild run measures 34,484 cycles for 32 cards with equal parameters
(bench, RTL run).

Mutants
-------

The mutation check of the sign-off draws 30 mutants over all modules and 20
in control logic. Its survivors and the answer to each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Survivor
     - Answer
   * - Tracker entry 0 never holds a packet
     - Caught since the bench checks the first change after each reset and
       the reuse of its entry
   * - A ready change always takes the issue slot at once
     - Caught since the bench checks the 16-cycle wait of a change behind
       packets
   * - The install counter's companion value (C + 1) starts wrong after a
       core reset
     - It matters only for the second of two installs in consecutive
       cycles. The bench now plants ages around the increment and installs
       back to back (test=core_reset)
   * - The receiver's head register refills one cycle late after a pop
     - The specification promised no intake rate. The unit takes changes at
       the full link rate, and test=changes now requires 64 changes to leave
       the far end within 70 bp_clk cycles, which an intake of one change per
       two clk cycles cannot meet (78 cycles at least)
   * - The set register's clock gate of bank 0 always enabled
     - No output can differ. The register loads zeros in every cycle
       without a read, as it does anyway in the cycle after a read and in
       reset, so its value is the same in every cycle. The proof of the
       check did not finish within its time and it stays a survivor
   * - The chip enable of director table 1 always on
     - No output can differ. Every write to the table comes with its
       enable, and each read's data is used only in the cycle after that
       read, when the enable was on anyway. The proof of the check did not
       finish within its time and it stays a survivor

Other checks
------------

The other checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Content
   * - Protocol models
     - Two Murphi models, one of the owner-change and acknowledgement
       messages and one of the pipeline from P3 to P7 with the tracker and
       the write queue. They check ownership, data, order and deadlock and
       run outside CI. They were written in parallel with the RTL, and the
       tracker and write queue RTL was committed before their results, which
       were then held against it (section Core)
   * - Gate-level runs
     - Every bench run on the synthesized and the final netlist, with the
       project's macro models
   * - Scan shift
     - A shift simulation through every chain
   * - Four-state run
     - A short simulation in which no control output is unknown after reset
   * - CI
     - The sign-off groups lock, design and bench, the flow through global
       placement with its check for unconstrained endpoints, constraints that
       match nothing, illegal macros and unconnected supplies, the early
       sign-off on the placed design, the floorplan check, and equivalence of
       the placed netlist with the RTL
   * - Floorplan check
     - Utilization, keep-outs, pin sides and the 10 um pin rule, macro
       orientation, row taps, chains, routing layers and the aspect ratio
       of both outlines

Open items
==========

Release 1.7 is signed off: in run r18 the whole sign-off of both outlines
of both clock grades, laid out anew from release 1.7's sources, ended
SIGNOFF PASS on all four levels, and the project's own checks on all four
passed. The items below are still open; the README lists those of the
current release.

* The 1.2 GHz base's spares take 2.06% of its other standard cells' area,
  over the 1% to 2% meant in section Spare cells (run r18).
* Two surviving mutants, whose difference reaches no output (section
  Mutants). The check's proof did not finish on them.
* The rtl check rests 8 or 9 of 40,830 compare points on random cycles
  (run r18).
* The timing views leave out the clock-crossing bounds, and their SRAM arcs
  rest on typical-only views.
* The views are written from a session that reads the constraints before the
  parasitics, so their ports' reference register is chosen on pin
  capacitances alone. On r10's base at the fast corner that register's
  arrival was 3.5 ps later than the one chosen on the extracted wires.
