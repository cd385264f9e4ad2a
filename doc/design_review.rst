=========================================
Gavia-FDU design review
=========================================

.. sectnum::

Plan review
===========

The plan was reviewed against the statement of work before any design work,
by reviewers who had no part in it. Each finding below was shown with a
concrete failing case and is fixed in the plan and the interface
specification. Bench runs are named by their plusargs. The serious findings
come first.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - A reset of either domain flushed both FIFOs and restarted the
       credits. After a core reset the receiver granted 8 fresh credits to a
       far end that still held 8, so up to 16 messages could reach an
       8-entry FIFO and be lost. After a link reset alone the unit's own
       transmit credit count stayed at 0.
     - serious
     - A core reset leaves the link running and empties the receiver by
       popping, which returns each credit. The link reset is asserted at
       both ends together, and the bench resets its far-end model with it.
     - test=core_reset, test=link_reset
   * - R2
     - Writes enter the queue at P6, two cycles after issue. Ten changes in
       a row to bank 0 filled the queue while reads kept the bank busy, and
       the ninth write was dropped after being acknowledged as applied.
     - serious
     - Issue reserves a write-queue slot for each operation that may write,
       counting the operations in flight and one more for the registered
       stall.
     - test=one_bank, the write-queue overflow assertion, the pipeline model
   * - R3
     - The stall register closed the clock gates of P0 to P4 during reset,
       so stalled stages missed their synchronous reset and old descriptors
       came out as the first verdicts after it.
     - serious
     - Clock-gate enables are forced on while their domain is in reset, and
       desc_ready has its own term from reset and clear.
     - test=core_reset
   * - R4
     - Until the first rebuild after reset the director table is invalid. A
       new flow that missed in that time installed a stub to the invalid
       slot's card field and stayed misdirected after the swap.
     - serious
     - A miss on an invalid slot gives a no-owner verdict and installs
       nothing.
     - test=no_director
   * - R5
     - With a descriptor in every cycle no issue slot was idle, so ready
       changes never issued. Acknowledgement slots reserved at the pop and
       limited by the 8-entry transmit FIFO held the tracker to 8 of its 32
       entries.
     - serious
     - A ready change issues after at most 16 cycles of waiting. Each
       acknowledgement waits in its own tracker entry, and entries that wait
       only for the transmit FIFO hold no lookup.
     - test=workload, test=changes
   * - R6
     - With one new flow in eight, each set takes an install about every
       15,000 cycles, so a flow moved by an owner change was evicted within
       about 60,000 cycles and fell back to the director's owner.
     - serious
     - Entries written by a change carry a moved bit. The victim is an
       invalid way if there is one, else the oldest unmoved way, else the
       oldest way. A status counter counts evictions of moved entries.
     - test=moved
   * - R7
     - Bank channels of 15 um left 11 um of row between the 2 um halos.
       Rows that narrow get no taps, so every channel row was untapped.
     - serious
     - Channels are 18 um wide and neighbouring banks abut back to back.
     - The floorplan check, the early sign-off (``signoff run --early``)
   * - R8
     - A skip of 0 kept a card probing one taken slot, and an offset of 2,039
       or more claimed a slot that no lookup reads, so the rebuild never
       ended or left a stale live slot.
     - serious
     - Such offset and skip writes are refused with an error reply.
     - test=rebuild
   * - R9
     - desc_ready and bp_rx_credit came straight from registers, so a
       transfer completed on the edge at which reset took effect and the
       descriptor was lost.
     - minor
     - Both are gated by the synchronized reset after their registers.
     - test=core_reset, test=link_reset
   * - R10
     - A held bp_rst_n kept desc_ready low, so retraining the link stopped
       every lookup.
     - minor
     - desc_ready follows only the core reset and the clear.
     - test=link_reset
   * - R11
     - A rebuild wrote only the slots it claimed, so an empty membership
       swapped in a table left from two rebuilds before.
     - minor
     - The rebuild first writes all 64 shadow rows invalid.
     - test=rebuild
   * - R12
     - Seeds are used at P2, but a seed write took effect at P4, so the two
       descriptors behind it were hashed with the old seed.
     - minor
     - Configuration is serializing, and later descriptors wait at the input
       until it has taken effect.
     - test=config
   * - R13
     - A packet that matched two pending changes of its flow was released
       when the first was applied and missed the second.
     - minor
     - The packet waits until every entry of its match vector is applied.
     - test=changes, the pipeline model
   * - R14
     - The scan ports had delays only in shift mode, so scan_out left
       unconstrained endpoints in functional mode.
     - minor
     - Every port is constrained in every mode.
     - The early sign-off, the flow's check for unconstrained endpoints
   * - R15
     - The unit table summed to 56,000 cells, so the sizing rule always
       chose depth 16, and two units were counted short.
     - minor
     - The director hash is a keyed 32 to 16 bit Toeplitz hash of the
       signature, and the table is restated at 52,500 cells.
     - The first synthesis, with cells per unit recorded and the tracker
       depth set from the count
   * - R16
     - Pins spread evenly along the north and south edges fell in the strip
       that the outline reduction removes.
     - minor
     - Every north and south pin lies at least 10 um west of the reduced
       east edge.
     - The floorplan check
   * - R17
     - A 2:1 base outline cut by 12.7% gives a 1.75:1 reduced outline.
     - minor
     - The base is about 2.14:1 and the reduced outline about 1.87:1.
     - The floorplan check
   * - R18
     - The platform's cache macro model ORs the write data into the row, and
       the director macro has no model.
     - minor
     - The project's own overwriting models serve both macros in RTL and
       netlist runs.
     - Every bench run, and the gate-level runs

Second review
=============

A second review of the revised plan worked six further cases through it.
Each case below held for the plan as written and is settled in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - Case
     - Failing case
     - Held
     - Fix in the specification
     - Covering run
   * - 1
     - A packet waits on two tracker entries. The first is applied, freed
       and taken by a new change, which counts the waiting packet as earlier.
       If the packet's bit follows the entry's state, the packet waits for
       the new change and the change waits for the packet.
     - yes
     - A bit of the match vector is cleared for good when its entry's change
       is applied, so a later change in that entry never holds the packet.
     - test=changes
   * - 2
     - The plan drops a change that is not newer than the cached epoch, but
       gives no scope or wrap for epochs. An entry installed by a miss has
       epoch 0, so a valid change could be dropped against it, and after 256
       changes a newer epoch looked older.
     - yes
     - Epochs are counted per flow by the far end and compared modulo 256,
       newer meaning a difference of 1 to 127, and only with entries whose
       moved bit is 1.
     - test=changes
   * - 3
     - After a card leaves the membership, cached entries that name it keep
       hitting and send its flows to a card that is no longer a member.
     - yes
     - A hit whose owner is not in the active membership is handled as a
       miss, and its way is the victim.
     - test=stale
   * - 4
     - The internal reset asserted asynchronously, so the forced clock-gate
       enables and the gated desc_ready changed between clock edges while
       registers without reset kept running.
     - yes
     - Two plain stages follow the synchronizer, so every internal reset
       asserts and releases on a clock edge of its domain.
     - test=core_reset, the structure check
   * - 5
     - A core reset loses the changes held in the tracker and their
       acknowledgements, and the far end never learns of them. Changes that
       arrived during the clear would be applied to a cache being cleared.
     - yes
     - The receiver discards its entries until the clear ends, and one
       resync message then asks the far end to resend every change not
       acknowledged.
     - test=core_reset
   * - 6
     - After a link reset each receiver returned its credits at once, so an
       end that left reset later lost the credits sent to it and its link
       stayed without credits.
     - yes
     - Each receiver waits 32 bp_clk cycles after its release before
       returning its 8 credits, and the two ends release within 16 cycles of
       each other.
     - test=link_reset

Status
======

The status of each covering run is listed below. All twelve bench runs
(test=workload, test=rebuild, test=core_reset, test=link_reset,
test=one_bank, test=no_director, test=changes, test=moved, test=config,
test=stale, test=random +seed=1 and test=random +seed=2) pass in the bench,
RTL run, with the project's macro models and with the assertions of the RTL
checked in every run, and they now hold the fifteen test cases of the
protocol models. The whole sign-off has run on the routed layouts r03 and
r05, and the runs records give its results. The runs of the two protocol
models are reported in Protocol model results and are not judged here.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Status
   * - R1
     - test=core_reset and test=link_reset pass
   * - R2
     - test=one_bank passes, and the write-queue overflow assertion holds in
       every bench run
   * - R3
     - test=core_reset passes
   * - R4
     - test=no_director passes
   * - R5
     - test=workload and test=changes pass. The longest acknowledgement in
       test=workload takes 42 cycles against the bound of 200 (bench, RTL
       run)
   * - R6
     - test=moved passes
   * - R7
     - The floorplan check passes, and the sign-off's placement group, which
       judges the taps, passes on the routed layouts r03 and r05
   * - R8
     - test=rebuild passes
   * - R9
     - test=core_reset and test=link_reset pass
   * - R10
     - test=link_reset passes
   * - R11
     - test=rebuild passes
   * - R12
     - test=config passes
   * - R13
     - test=changes passes
   * - R14
     - The sign-off's constrained, sdc and exceptions checks pass on the
       routed layouts r03 and r05. The flow's check for unconstrained
       endpoints passes after every stage
   * - R15
     - The first synthesis has run. It gave 56,477 cells at tracker depth 32,
       above the restated 52,500, and the depth is set to 16. The cells per
       unit are recorded in the implementation plan, section Units
   * - R16
     - The floorplan check passes
   * - R17
     - The floorplan check passes, with aspect ratios of 2.141 and 1.869 for
       the frozen outline
   * - R18
     - Every bench run passes with the project's macro models. The gate-level
       runs are the sign-off's gatesim check of r05
   * - Case 1
     - test=changes passes, with model test case TC-6
   * - Case 2
     - test=changes and test=core_reset pass, with model test cases TC-9 and
       TC-10
   * - Case 3
     - test=stale passes
   * - Case 4
     - test=core_reset passes, and the sign-off's structure and crossings
       checks pass on the routed layouts r03 and r05. The test-mode bypass of
       the reset synchronizer is built from kit cells, because synthesis had
       folded it into a gate through which the raw reset reached registers
       with test_mode at 0
   * - Case 5
     - test=core_reset passes, with model test cases TC-11, TC-12, TC-14 and
       TC-15
   * - Case 6
     - test=link_reset passes, with model test case TC-13

Release 1.0 review
==================

A review of release 1.0's records and reports (run r10) found the five points
below. Each is fixed in the flow or in the project's own checks, and run r11
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Finding
     - Failing case
     - Fix
     - Covering check or run
   * - F1
     - The clock check held only the flip-flops to the 350 ps insertion
       limit and the 80 ps skew window, and each SRAM clock pin only to its
       offset from the clk mean. On r10's base the director's macros were
       the latest sinks, at 347.5 ps at the slow corner, 3 ps under the
       limit, while the documents gave 334.7 ps.
     - The check takes insertion and skew over every sink of a domain,
       flip-flops and SRAM clock pins alike, at both corners on the
       sign-off's parasitics, and prints each macro's arrival beside the
       registers' window. Clock gates are tree nodes, not sinks.
     - check-clocks in make signoff, and check-clocks-fails with the macro
       fault case (a director macro's clock pin behind twelve buffers)
   * - F2
     - Five macros hung their clock buffers on one BUFx4 net of 157 um above
       two leaves, which made them and those leaves the latest sinks of the
       base's clk tree (347.5 ps and 63.3 ps over all sinks at the slow
       corner, against 317.3 and 37.0 ps over the registers of r06).
     - A stand-in register takes each macro's clock pin while the tree is
       built, so the tree is balanced for the macro pins, and each macro
       then gets a BUFx12f from the input of its stand-in's leaf buffer.
     - check-clocks on r11's routed layouts
   * - F3
     - The hold-buffer count gave the base's 49 output-port hold buffers
       +45 ps or more at the fast corner before repair.
     - The router's hold repair padded ends that met the 10 ps margin
       narrowly. On the routed estimate the verdict_data outputs had +10.9
       to +15.4 ps. Hold repair now pads only the ends that miss the margin,
       and a hold ECO after detailed routing pads what the extracted wires
       leave under it.
     - The hold-buffer count of r11 (no output-port buffer), and the
       sign-off's hold checks at all three corners
   * - F4
     - The worst setup path of r10's base, from u_hash.p3_dir_hash[0] to
       u_director.u_table0.u_macro addr_in[2], ended in three hold buffers
       at the macro pin, which the long path shared with a short path from
       the rebuild queue.
     - Macro inputs get their hold delay on the short branch, ahead of the
       cell input nearest the macro whose setup slack pays for it, in both
       hold stages.
     - Sign-off setup at SS in r11, and the class SRAM short branches of
       the hold-buffer count
   * - F5
     - Signal routing in the README's picture hid the banks, the channels
       and the cell regions.
     - scripts/floorplan_image.py draws the routed layout's macros, bank
       regions, cell density and pins, and make image writes it beside the
       routing picture.
     - The README's picture of r11, and the routing picture in the r11
       record

Release 1.2 review
==================

The specification change of release 1.2 and its ECO plan were reviewed
before any RTL change was written. The findings below are numbered E1 to
E13. Each is settled in the specification or the
plan, and its covering test or run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Fix
     - Covering test or run
   * - E1
     - Changing rtl/ and tb/ at HEAD would change what make rebuilds, the
       frozen netlist and the start of the ECO, against the statement of
       work's rule for ECOs.
     - The RTL and bench changes are patches in eco/release-1.2, applied to
       a copy under build/release-1.2. rtl/ and tb/ keep the frozen design.
     - make eco-sim and make eco-sim-fails in CI; the frozen netlist's
       SHA-256 unchanged
   * - E2
     - A membership write does not change M, so a case "in the first cycle
       after a membership write" tests nothing new. The stale bit must use
       the mask that came with the packet's director slot.
     - Bit 59 is formed from the existing stale node, whose mask is the
       slot's. The specification says which M is used and when it changes.
     - test=stale: packets in every cycle from the membership write across
       the table swap
   * - E3
     - A cache read can hit a way at P6, so the new bits could reach a reply
       if they were formed outside the packet branch.
     - Both bits are formed inside the packet branch of the reply
       multiplexer; bit 53 of a reply stays data.
     - test=config: reads of planted ways with owners inside and outside M
   * - E4
     - In the frozen netlist the slots of bit 59 are tied low and its bypass
       leg is gone, so the ECO touches 16 register inputs and the
       verdict_ready cone.
     - The plan lists the 16 points; the ECO adds a bypass leg for bit 59.
     - Equivalence of the resynthesized copy with the frozen netlist (16
       points differ) and of the ECO'd netlist with the patched RTL (equal)
   * - E5
     - The new bits sit near the P6 paths to the verdict queue.
     - Taps come from existing nets, far taps get a buffer beside their
       driver, and the moved flag joins the reply leg next to the queue.
       The ECO's paths are now the worst setup paths, at +59.2 ps (base) and
       +27.8 ps (reduced).
     - Run r12: the ECO stage's report of the verdict path's ends before and
       after, and the sign-off's slack check of both outlines
   * - E6
     - Only register names survive synthesis, so nets cannot be found by
       their RTL names.
     - The ECO script finds every tap from a register by name and stops on
       any object it cannot find.
     - make eco-logic on the frozen netlist and on both routed layouts of
       release 1.1
   * - E7
     - A stale hit does not prove a membership change: owner changes or
       cache writes to cards outside M, and any entry before the first table
       after a core reset, are stale too.
     - The specification says so.
     - test=stale, test=no_director
   * - E8
     - The verdict table did not say that bit 53 of a reply is data, nor
       which releases carry the new bits.
     - Rows for bits 59 and 53, and the sentence on replies and releases.
     - The interface specification, section Verdict
   * - E9
     - A core reset in mid-traffic.
     - No new state; the first packets after a reset give 0 in both bits.
     - test=no_director (after the start-up and a mid-run core reset)
   * - E10
     - Scan and chain order.
     - No new flip-flop and no change to SI, SE or clock pins.
     - Run r12: scan shift through all 16 chains and the four-state reset
       check on both ECO'd netlists, and the frozen check's clock tree
   * - E11
     - The start databases and the reference netlist were not named.
     - Release records carry the SHA-256 of both routed DEFs from r11 on,
       and the ECO's start is checked against them; the reduced reference is
       the frozen netlist with the logic ECO.
     - Run r12: signoff/release-1.2 with [frozen] against release 1.1's
       routed layouts, 0 changes in both outlines
   * - E12
     - Random mutants seldom reach a few new lines.
     - Nine directed mutants of the new lines stand as patches in
       tests/cases/release-1.2-mutants.
     - make eco-mutants in CI: every bench run set catches all nine, and a
       comment-only patch is reported as surviving (make eco-mutants-fails)
   * - E13
     - The rtl check rests 8 compare points on random cycles.
     - None of the 16 changed points may be among them.
     - Run r12: the same 8 points (u_hash.p2_partial bits) in both outlines,
       none of the 16

Release 1.3 review
==================

The plan's section Spare cells was reviewed before any spare was placed.
The review worked the cases below through the plan on release 1.2's routed
layouts, with the clusters' places estimated from cell centres. Its
findings are numbered S1 to S11. The plan was changed where the fix column
says so, and the covering check or run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Fix
     - Covering check or run
   * - S1
     - Release 1.2's configurations allow 120 added cells, and the spares
       add about 1,500 to 1,800.
     - Release 1.3 has configurations of its own, with moved, removed and
       resized at 0 and added cells bounded by the plan's 2% of
       standard-cell area (1,794).
     - Run r13: the goals check of both outlines
   * - S2
     - A cluster laid in a row from its point reaches up to 5.4 um from
       it, more than the 4 um allowance, so the cover alone does not bound
       the distance to each type.
     - Clusters are centred on their points in two rows; the stage bounds
       each cell's distance by the cluster's middle plus its measured
       spread after legalization and adds a cluster where the bound exceeds
       20 um; the spare report measures each type from the placed cells.
     - Run r13: make check-spares on both outlines
   * - S3
     - Two clusters a unit leave a unit's cells up to 75 um (verdict queue),
       88 um (tracker) and 126 um (configuration) from the unit's own
       clusters; only the cover gives the spread.
     - Units get one larger cluster for each 750 cells; every cell is served
       by the cover in any case.
     - Run r13: the spare report's largest distances
   * - S4
     - A fix to a verdict bit repeats over seven slots and the output
       register; a term in the tracker compare needs 16 XORs; the director
       index is a subtractor feeding late macro address pins.
     - Control clusters carry a second flip-flop, XOR and buffer. The plan
       states that wide datapath fixes need spares of many clusters and may
       not be possible in metal alone.
     - The plan, section Spare cells; not covered by a run
   * - S5
     - A NAND2x1 with 20 um of M2 takes about 42 ps at SS, too slow for the
       reduced verdict_data[53] path (+11.7 ps on the flow's extraction);
       one BUFx4 a cluster cannot serve three uses.
     - The plan names the distance as a bound, not a delay; a hold delay of
       two buffers takes the next cluster's; no tap buffer in a metal-only
       ECO.
     - Run r14: the stub-disable change timed through seven spares in
       each outline (section Metal-only ECO of the plan)
   * - S6
     - Channels were thought dense; measured, base bank channels are 9.4 to
       10.7% used and the director channel 16.6%, so the risk is tracks,
       not sites.
     - The plan gives the channels' use; clusters stand in every channel.
     - Run r13: the spare report's regions and the routing check
   * - S7
     - A spare flip-flop later joined to a clock leaf adds a sink, which the
       frozen clock-tree check refuses, and outside the chains it is an
       unscanned register.
     - The plan and the integration guide say what a later ECO must list
       and repeat.
     - Run r13: scan shift of 16 chains and the clock check on both
       outlines, with the spares present
   * - S8
     - Spares have constant or open outputs, and equivalence meets about
       150 registers without a counterpart.
     - To be listed only if a check flags them.
     - Run r13: structure and equiv pass on both outlines with no entry;
       frozen lists the spare flip-flops as clock-tree exceptions
   * - S9
     - The ECO stage is not metal-only: it replaces fill, may add tap
       buffers and lets repair add cells.
     - The plan states what a metal-only mode must do; release 1.4 builds
       it (no cell added, moved or resized, fill untouched, only touched
       nets routed).
     - Run r14: the frozen check with base_layers on both outlines
   * - S10
     - Utilization rises by about 0.4 points in each outline.
     - None needed.
     - Run r13: the floorplan check's utilization of both outlines
   * - S11
     - XOR2xp5 is the smallest XOR2; not every register is SDFHx1; 12,499
       cells carry no unit name.
     - XOR2x2 is kept for its drive; the plan gives the register mix and
       says that buffers are not counted in a unit.
     - The plan, section Spare cells

Release 1.4 review
==================

The stub-disable change and its metal-only ECO plan were reviewed before any
layout, on release 1.3's rebuilt routed layouts, with the query's mapping
and timing on placement estimates. The review worked the cases of the
change through the specification, the RTL patch and the mapped gates, and
evaluated the mapped gates' functions on both start netlists. Its findings
are numbered T1 to T18, and the fix and the covering check or run of each
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Fix
     - Covering check or run
   * - T1
     - Five touched nets had wires on M6 and M7 (the valid bit's nets and
       two scan-enable nets in the base, a scan-enable net and a chain link
       in the reduced outline); routing them whole would change those
       masks.
     - The query refuses a join that adds a pin to a net above M5, takes
       the scan enable and chain link from nets below M6, gates the valid
       bit behind its write-side inverter so that the valid nets gain no
       pin, and cuts back the branch of a net above M5 that only loses
       pins.
     - Run r14: the wire check and the frozen layers M6 to M9 and V5 to V8
       on both outlines
   * - T2
     - Bench and mutants arrived during the review; the release's test list
       names no link-reset mutant.
     - Mutant stub_kept_by_core_reset clears the bit on the link reset
       instead of the core reset.
     - make eco-mutants (14 caught) and eco-sim-fails in CI
   * - T3
     - Only the worst path through each spare was reported; the touched
       nets carry other paths.
     - The stage times every end, start against change, by group, on
       extracted wires.
     - Run r14: 7_eco_timing.txt and the sign-off's slack checks
   * - T4
     - Reply bit 21 stood at +79.1 ps on estimates, at the top of the reply
       leg like release 1.2's bit 53 fix.
     - None in the mapping; timed on extraction.
     - Run r14: the reply bit 21 group and the path report
   * - T5
     - The estimate of +14.3 ps at the register's scan input was the
       functional hold, and shift hold was not estimated.
     - The plan says which constraints each figure has; shift hold is the
       sign-off's.
     - Run r14: the sign-off's hold check in shift mode
   * - T6
     - The register keeps its spare name, and nothing maps it to the RTL's
       register; the reduced outline is compared with resynthesized sources
       for the first time.
     - No rename (the frozen check would count it removed and added); the
       equivalence pairs registers freely.
     - The project's equivalence run on both patched netlists (equivalent,
       registers free) and run r14's equiv and rtl checks
   * - T7
     - The status inverter drives a net with no load after the move.
     - Left as it is unless a check flags it.
     - Run r14: structure passes on both outlines
   * - T8
     - Make did not yet run the metal-only stage.
     - The 7_eco rule runs the query, patch, cut-back, hold, route, splice,
       wire check and read-back when eco.mk sets ECO_MODE to metal.
     - Run r14: make signoff from an empty build folder
   * - T9
     - The reduced outline touches 22 nets, not 21, and no check ties the
       rerouted nets to the touched list.
     - The wire check compares the changed nets with the touched list (23
       and 24 nets in the final mapping).
     - Run r14: 7_eco_wires.txt; check-wires-fails in CI
   * - T10
     - Chain 4 grows to 813 flip-flops, at the limit of the balance check,
       and turns inverting.
     - Accepted; the integration guide's Test section gives the new length
       and inversion.
     - Run r14: scan shift on both outlines
   * - T11
     - The base register stands 10.1 um from its leaf buffer, and the whole
       leaf is rerouted.
     - Accepted.
     - Run r14: the clock check over every sink at both corners
   * - T12
     - A pin whose ends match no write-side name counts as verdict side; a
       chain link could sit on a synchronizer.
     - The walk classes pins by the registers that they reach and stops on
       a gate that feeds both sides; the chain link is a plain register on
       a clock leaf of clk.
     - Run r14: crossings passes on both outlines
   * - T13
     - Section Lookup against install on one set assumed that the first
       packet installs.
     - The section now covers the bit at 1 with a remote slot.
     - Interface specification; the config run's remote-miss steps
   * - T14
     - Step 4 read as a step after step 3 had installed, and merged two
       cases.
     - Step 3 now defers to step 4, which separates plain misses from stale
       ways.
     - Interface specification; the config run's stale-hit steps
   * - T15
     - The bit changes later packets' verdicts of a remote flow, though not
       the decided one's.
     - The specification says so, rebuilds included.
     - Interface specification
   * - T16
     - Operand bit 8 of opcode 3 was ignored up to release 1.3.
     - The specification, the release notes and the integration guide say
       so.
     - Interface specification, section Configuration operations
   * - T17
     - The link reset's effect on the bit stood only under the core reset.
     - Sections Link reset and Link reset alone in mid-traffic say it.
     - Interface specification; the core reset run's link reset steps
   * - T18
     - The plan quoted the valid bit's slack as the baseline of the new
       decision path, which starts at the card compare.
     - The plan gives the stage's figures for the whole path.
     - Run r14: the path report

Speed grade review
==================

The 1.2 GHz grade was reviewed by a reviewer with no part in its plan,
before the grade's sign-off run. The review read the plan's section Speed
grade at 1.2 GHz with the sections that it cites, the architecture plan,
section Speed grade at 1.2 GHz, and its review findings G1 to G4, and then
the grade's make targets, constraints, sign-off configurations and flow
scripts. The cases were worked on the trial layouts of both outlines,
synthesized at 833 ps and taken to the routed and filled layout, with their
per-group reports and with the flow's own timer on the trials' extraction.
The sign-off's timing of the base is that of the present trial, and that of
the reduced outline comes from an earlier trial whose pins were not yet
fixed to release 1.4's. A sign-off run of both earlier trials was stopped
after its first checks (lock to grid, and equiv in the reduced outline), and
its results are used where they bear on a case. The findings are numbered
U1 to U8, and the rows of G1 to G4 give the fix and covering run as
implemented. A fix marked open is not in the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Fix
     - Covering check or run
   * - U1
     - The sign-off's power check requires the workload to run clk at the
       period that the constraints sign off. The workload takes its period
       from the grade's design description, which the source copy takes
       unchanged from the project's (clk at 0.909 ns), so it runs clk at
       909 ps against the 833 ps of mode func, and the check's clk period
       item fails. The stopped sign-off's clock probe states 0.909 ns for
       clk. The standard cells' power, and their share of the IR drop,
       would also be taken at 909 ps.
     - The grade's copy of the design description gives clk a period and
       a target of 0.833 ns and names the grade's constraints (options of
       the design copy, set by the grade's source step), so that the
       grade's bench, gate-level and workload runs all apply 833 ps. The
       1.1 GHz description keeps 0.909 ns.
     - Run r15: power (the clk period item), ir and goals on both outlines
   * - U2
     - The reduced outline's frozen check keeps the logic of the grade's
       frozen netlist, which holds no spares, while the spare stage adds
       127 clusters to the reduced layout. In the stopped sign-off of the
       earlier reduced trial the frozen check failed its logic item with
       155 changes, beginning with the added spare flip-flops
       spare_c000_sdfh_0 to spare_c002_sdfh_0. The present reduced trial
       holds 155 spare flip-flops. Release 1.3 listed them as exceptions,
       and the grade's configuration does not.
     - The frozen section of the reduced grade lists spare_c*_sdfh_* as
       exceptions, with the reason that the grade's spare stage adds them
       to the routed layout with every input tied low.
     - Run r15: frozen on the reduced outline
   * - U3
     - The worst setup path of both trials runs from the director index
       into a director macro's address pin, and a macro-input hold pad
       stands on its common last stretch. In the base, macro_hold11063
       (HB2xp67, 43.7 ps at SS) feeds addr_in[4] of u_director.u_table1,
       which keeps +23.2 ps on the flow's extraction and +25.4 ps in the
       sign-off's timing. In the reduced outline macro_hold15214 (50.7 ps)
       leaves addr_in[2] of u_table0 at +16.0 ps, under the 20 ps margin.
       The padding takes the first pin back from the macro whose setup
       slack covers 40 ps and twice the remaining need, but the need is
       met at FF, where the cell gives 17.8 and 21.3 ps, about 2.4 times
       less than at SS. The hold paths through the pads come from
       p3_dir_hash[14] and [12] through one AO32 gate and keep +31.4 and
       +32.7 ps at FF, so a pad is needed, but on that gate's input from
       the hash register.
     - Open. The padding prices a candidate pin at the delay cell's delay
       at the slow corner plus the 40 ps reserve, so that the pad lands on
       the short branch's own pin, and the hold-buffer report gives the
       setup slack through every macro-input pad. The SLVT swaps of the
       plan's first means also reach the director index, of whose 17 logic
       cells 9 are still LVT on the base's worst path.
     - make group-slack (u_director macro inputs over 20 ps on both
       outlines), Run r15: slack, Run r15: hold-buffer report
   * - U4
     - The integration guide describes the 1.1 GHz grade alone. It gives a
       909 ps clock, release 1.3's port timing, chain 4 of 813 flip-flops
       with the stub-disable spare, macro powers of 6.0 and 4.0 mW and the
       constraint file fdu_func.sdc. The grade's chains are stitched anew
       (811 or 812 flip-flops in chains 0 to 14 and 665 in chain 15, with
       orders and inversions of their own), and its views carry
       fdu_1200_func.sdc and timing libraries named fdu_SS and fdu_FF as in
       the 1.1 GHz grade. The port budgets of the grade, which the covering
       run of G3 names, are given nowhere.
     - Open. A section of the integration guide gives the grade's clock,
       its port timing from the grade's views (make port-timing
       GRADE=1200), its chains, its macro powers for IR and the names of
       its views.
     - Run r15: views check on both outlines, and the port timing table
       written from those views
   * - U5
     - Every make of the base with GRADE=1200 that reaches a layout file
       runs the synthesis stamp, whose recipe deletes the grade's source
       folder and copies it again. In make grade-signoff the ten checks
       that follow the base's sign-off each do so, as the base job's log
       of the trial shows, while the reduced outline's sign-off may still
       read its RTL, bench and design description from that folder.
     - The copy is made only when the frozen RTL, the bench, a patch or
       the design copy changed, under a content stamp of its own, so no
       check after the synthesis rewrites it.
     - Run r15: rtl, equiv and goals of the reduced outline, run beside the
       base's checks
   * - U6
     - The trial's logs of make grade-signoff echo the silenced stamp
       commands, which make does only in a dry run (make -n), and yet both
       sign-off commands ran their first checks until they were killed. In
       signoff-outline the sign-off command shares one recipe line with
       $(MAKE), and make runs such a line even in a dry run, on whatever
       layout the build folder holds.
     - The sub-makes of make grade-signoff go through a variable of their
       own, so that make -n prints its recipe and starts nothing. Open for
       signoff-outline and make signoff, which the 1.1 GHz grade shares and
       which keep their recipes: neither may be given to make -n.
     - A dry run of make grade-signoff ahead of run r15, which must print
       the sign-off commands without starting them
   * - U7
     - make group-slack groups the ends by the unit of the end pin, so the
       plan's groups that span units or share one are not counted apart.
       The stall's fan-out ends lie in u_input, u_hash, the write queue and
       the banks' macro inputs, and the verdict output registers fall in
       one group with the P6 slots of u_verdict_queue. The record cannot
       then give the count by the plan's groups that G2 asks for.
     - Open. The report reads a group file, as the ECO stage does, with the
       plan's groups by start and end, the stall with its gate and chip
       enables among them.
     - make group-slack at global placement and on the final layout of both
       outlines
   * - U8
     - The grade's sources are the frozen RTL with the patches that the
       current release's make include lists, not a list of the grade's
       own. When the default release moves to one with a patch of its own,
       the grade's synthesis stamp changes and its next build takes that
       function, while its configuration and documents still name release
       1.4.
     - The grade names its patches (releases 1.2 and 1.4) in a variable
       of its own and passes them to the source copy.
     - Run r15: rtl, with the patches applied named in the record
   * - G1
     - Release 1.4 left 444 um2 (base) and 397 um2 (reduced) under the 48%
       and 55% ceilings, so 4% more cell area from resynthesis or sizing
       puts the reduced outline over its ceiling.
     - The floorplan check fails a layout whose cells, taps and macros take
       over 48% (base) or 55% (reduced) of the core, spares and hold cells
       included. The trials end at 47.14% and 54.25% with 121 and 127
       spare clusters (195.7 and 204.6 um2), which leaves 453 and 344 um2.
     - make ci-grade (floorplan check at global placement), Run r15:
       floorplan check on both routed outlines
   * - G2
     - The gap was counted to 0 ps of sign-off slack and not to the flow's
       20 ps margin, behind which about 15 ps of extraction difference
       stands, and more groups than the worst path fall under that margin.
     - make group-slack counts the ends under 20 ps by group on a stage's
       layout, with estimated, global-routed or extracted wires. In the
       trials the count fell from 65 (base) and 70 (reduced) ends at global
       placement to 0 and 2 on the final layouts, the two being the
       director index of U3. The groups are units (U7).
     - make group-slack on both outlines at global placement and on the
       final layout, with the counts in the record of run r15
   * - G3
     - Cutting desc_* and verdict_* to 330 ps and 376 ps lets both blocks
       pass while the chip path misses by up to 30 ps.
     - The grade's constraints and locked limits keep 360 ps (desc_*) and
       410 ps (verdict_*), and the bp_* ports keep 640 and 700 ps at
       1280 ps. On the flow's extraction the tightest port paths are
       desc_key[193] into u_input at +37.4 ps in the base, with four hold
       delay cells of 320 ps at SS on it (+43.3 ps in the sign-off's
       timing), and verdict_ready at +48.4 ps (base) and +59.8 ps
       (reduced). The integration guide's part is open (U4).
     - Run r15: slack, Run r15: electrical, and the section of U4
   * - G4
     - The macro stages lose more than the period. The compare after the
       read has 448 ps against its 500 ps design and the macro input path
       715 ps against 785 ps, with hold pads that fit the short branch
       less often.
     - The compare and hit select are designed to 425 ps, and the bank
       groups keep +73.1 ps (base) and +63.3 ps (reduced) on the final
       trial layouts. SLVT is chosen by the repair steps anywhere rather
       than cone by cone, and takes 6.7% of the cells in both trials. No
       pipeline stage was needed. The macro input path remains open with
       U3.
     - make group-slack (bank and macro-input groups), Run r15: slack, Run
       r15: hold-buffer report

The cases below were worked without a failing case, or could not be
checked in full before the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Result on the trials
     - Covering check or run
   * - Hold at FF after SLVT swaps and sizing
     - No step after the last hold repair swaps or sizes a cell, and the
       spare stage moved and resized none. The sign-off's timing of the
       base gives +8.4 ps at FF (into u_hash.p2_meta[59]), +15.1 ps at TT
       and +25.2 ps at SS in both modes, and at least +13.8 ps at the macro
       inputs at FF. The earlier reduced trial gives +9.0 ps at FF and
       +13.7 ps at the macro inputs. The present reduced trial was not
       timed by the sign-off.
     - Run r15: slack (hold in func and shift at SS, TT and FF), Run r15:
       hold-buffer report
   * - Stall fan-out
     - On the flow's extraction the registered stall reaches the P0 to P4
       clock-gate enables with +148.1 ps (base) and +138.4 ps (reduced),
       and the cache macros' chip enables with at least +100.0 and
       +107.8 ps. The gates' clock pins lead the stall register by about
       174 ps with derates, near the plan's 178 ps. The stall register's
       own input keeps +103.1 and +75.9 ps.
     - Run r15: slack, make group-slack
   * - Read-set crossing in the reduced outline
     - Repair closed the crossing without the placement region of the
       plan's fourth means, which is not implemented. At global placement
       41 bank ends and 16 verdict-queue ends stood under 20 ps (worst
       -83.2 ps at verdict_data[15]). On the final layout u_verdict_queue
       keeps +59.8 ps, u_decide +111.9 ps and the banks at least +63.3 ps
       on the flow's extraction. The present reduced trial was not timed
       by the sign-off.
     - make group-slack, Run r15: slack
   * - Insertion delay and skew
     - The sign-off's timing of the base places the clk registers between
       266.9 and 306.0 ps at SS and between 181.6 and 203.9 ps at FF,
       midway between early and late, and on the flow's extraction the
       macros' clock pins arrive by 318.2 ps at SS with the late derate
       (284.7 ps in the reduced outline). The project's clock check, which
       needs the sign-off's parasitics, was not run.
     - Run r15: clock check at SS and FF, Run r15: clocks
   * - Equivalence
     - The stopped sign-off of the earlier reduced trial passed equiv
       (6 of 6 items) against the grade's frozen scan-inserted netlist, and
       failed frozen as in U2. The base's equiv and both rtl checks were
       not reached, and the trial folders hold no equivalence run of the
       grade's placed netlist.
     - make ci-grade, Run r15: equiv, Run r15: rtl, Run r15: frozen
   * - Scan shift
     - The grade's own stitching gave 811 or 812 flip-flops in chains 0 to
       14 and 665 in chain 15. The floorplan check of an earlier base trial
       found every chain and 144 spare flip-flops outside the chains, tied
       low. The shift and reset simulations were not run on the trials.
     - Run r15: scan shift, Run r15: four-state reset check, Run r15: spare
       report
   * - IR drop and power
     - The grid check passed in both stopped sign-offs. The power and IR
       checks were not reached, so the plan's estimate of 0.89% to 0.90%
       with the macros at 6.6 and 4.4 mW is unchecked. The workload's
       period is U1.
     - Run r15: power, Run r15: ir

Release 1.6 review
==================

The release 1.6 change, the guards that the tracker keeps for applied changes
at a link reset, was reviewed by a reviewer with no part in it, before its
layout. The review read the plan's section Resent owner changes and section
Backplane, the interface specification's sections on owner changes, resets,
status registers and the outcomes where requests meet, and the integration
guide's system rules, and read the RTL of the tracker and the backplane to
confirm cases. No simulation was run for the review. The findings are
numbered R1 to R9. A fix marked open is not in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Fix
     - Covering check or run
   * - R1
     - Both resets together. A change g1 of flow F is lost with the tracker,
       its resend comes during the clear and is discarded, and newer changes
       (g2 of F, then four changes to F's set that evict F) are taken after
       the clear, applied and acknowledged once the resync has left. The
       far end then resends g1 for the resync, leaving out g2 whose
       acknowledgement has arrived. No guard exists after a core reset, F
       is absent, and g1 installs its older owner. The same holds for a core
       reset alone.
     - Fixed in release 1.7. The far end answers each resync, and the unit
       discards every received message from a core reset until the answer,
       so g1's resend comes before every later change of F (section
       Release 1.7 review).
     - Bench, core_reset run, case 1 (stale hit and eviction)
   * - R2
     - A core reset loses g1 of F. Before the resync leaves, g2 of F and four
       changes that evict F are applied, and their acknowledgements wait
       behind the resync. A link reset then loses the resync and makes
       guards of the five. The far end resends g1 first. It does not match
       the oldest guard g2, which is released as seen, and the others are
       released the same way. g1 then installs its older owner, and g2's
       resend restores F after a spell on g1's owner.
     - Fixed in release 1.7, with R1. No change is taken and no guard made
       before the answer, so every change older than the oldest guard has
       been seen acknowledged, and the far end's resends after the link
       reset are discarded until it answers the resync sent again.
     - Bench, core_reset run, case 2 (stale hit and eviction)
   * - R3
     - The rule that the far end resends in the order in which it first sent
       and before any other change is needed: with g1 and g2 of F both
       guards and F evicted, a far end that resends g2 first releases g1's
       guard, and g1's resend then undoes g2. Release 1.5's rule 3 did not
       ask for this order.
     - The integration guide states the order in rule 3 and records it as
       an interface change from release 1.5 for the far end's owner to
       accept, and the release notes list it.
     - Bench, link_reset run (the far end resends in first-sent order)
   * - R4
     - Section Link reset still said that tracker entries are kept and
       applied and their acknowledgements leave after the link reset, which
       outcomes 2 and 3 contradict.
     - The sentence states that entries are dropped or kept as guards.
     - Documents only
   * - R5
     - Section Link reset alone in mid-traffic said that the far end's first
       message after the link reset is taken and applied like any other, but
       a resend of a guard is dropped without reading its set.
     - The section says that it is first compared with the oldest guard.
     - Documents only
   * - R6
     - With four delay stages an entry could be freed 3.26 bp_clk cycles
       after its acknowledgement was transferred at 909 ps, and 2.9 at
       833 ps, not the plan's 4, and the specification's two clauses on the
       outcomes near the port edge overlapped.
     - Eight stages, so an entry is freed at least 10 clk periods after the
       read, 6.1 bp_clk cycles after the transfer at 909 ps and 5.5 at
       833 ps. Rule 2 asks the ends to assert the link reset in the same
       bp_clk cycle, and the outcomes are stated once.
     - Bench, link_reset run (released guard, credit granted 0 to 10 bp_clk
       cycles before the link reset)
   * - R7
     - With credits withheld while guards remain, the acknowledgement of a
       matched resend waits at the acknowledgement pointer, which is also
       the compare point, so changes stop although entries are free.
     - The specification states that while guards remain changes stop once
       the transmit FIFO is full. Lookups never stop.
     - Bench, changes and link_reset runs (full tracker with credits
       withheld)
   * - R8
     - A packet held by a change that a link reset drops before its issue
       is released and sees the old owner, which sections Owner change
       against packets of its flow, Two changes to one flow and Order of
       operations did not allow.
     - Each section states the drop.
     - Bench, link_reset run (changes lost unissued)
   * - R9
     - The plan gave the entry state as 48 flip-flops, which holds at 16
       entries only, and said that the far end resends every guarded change.
     - Three flip-flops per entry, and every guarded change whose
       acknowledgement the far end has not seen.
     - Documents only

Release 1.7 review
==================

The release 1.7 change, the resync answer and the wait for it after a core
reset, was reviewed by a reviewer with no part in it, before its layout. The
review read the interface specification's sections on owner changes,
resets and the outcomes where requests meet, the integration guide's system
rules, and the RTL of the backplane unit and the tracker, and ran directed
simulations of the backplane unit alone and the four-state reset check on
the RTL. The findings are numbered A1 to A7, and each was fixed before the
layout run unless it is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Fix
     - Covering check or run
   * - A1
     - The synchronized link reset asserts in the clk cycle in which the
       matching answer sits in the head register. The answer ended the wait
       while the link reset queued the resync again, so the unit took
       changes that the far end sent before it saw that resync, and a change
       lost by the core reset could again come after a newer one of its
       flow. Shown in a simulation of the backplane unit.
     - The answer ends the wait only while the link is out of reset, so an
       answer in the head register at a link reset is lost with it. The
       specification says so.
     - Bench, core_reset run, link resets swept around the answer (90
       trials, 5 of them in the critical cycle); mutant
       answer_at_link_reset caught
   * - A2
     - The resync number restarted at 1 at every link reset, so a far end
       that answered a resync taken in its own reset window gave an answer 1
       that ended the wait of the resync sent again after the link reset.
     - The count is cleared only while both resets are asserted, and a
       resync sent again after a link reset takes the next number. Rule 3
       has the far end drop every answer not yet transferred at its link
       reset and answer every resync whatever its number.
     - Bench, core_reset run (numbers checked on every resync); mutants
       number_restarted_by_link_reset and number_restarted_by_core_reset
       caught
   * - A3
     - The four-state reset check expected a resync with no field set and
       failed on the new RTL.
     - It expects number 1, the first resync after both resets.
     - Four-state reset check on the trial layouts' netlist
   * - A4
     - No power-up rule said that both resets are asserted, and the
       resync number is cleared only by the two together.
     - Integration rule 1 asks for both resets together at power-up.
     - Documents only
   * - A5
     - What the far end must do was incomplete: which resyncs it answers,
       its answers at a link reset, changes still in its transmit path, and
       a resync that comes while it resends. The unit gives no sign that it
       waits.
     - Rule 3 states each point. No status of the wait was added: release
       1.7 adds no register, and the integration guide states that a far
       end that does not answer leaves the unit discarding every change.
     - Documents only; the missing status is open
   * - A6
     - Sentences in the sections Resync, Core reset, Link reset alone in
       mid-traffic, Order of operations, the integration guide's section on
       the change and the plan's section Backplane no longer held.
     - Rewritten.
     - Documents only
   * - A7
     - The next resync number is formed by an adder in the transmit FIFO's
       write path; a comment said sent for queued; the answer flag loads
       from the receive FIFO's storage during reset.
     - The adder is kept, since its path has slack at both periods; the
       comment is corrected. The answer flag is read only with the head
       register valid, which a reset clears.
     - Sign-off timing of the release's layouts
