=======================
Gavia-FDU release notes
=======================

.. sectnum::

Gavia-FDU is released as two outlines of one flat block, the base and the
reduced outline without the east strip, both signed off from one commit by
one layout run. Releases 1.0 and 1.1 were laid out from the RTL frozen at
commit 5794ea4. Release 1.2 changes the logic as a functional ECO on release
1.1's routed layouts, release 1.3 adds spare cells to release 1.2's, and
release 1.4 changes the logic in metal alone through release 1.3's spares.
Release 1.5 is the 1.2 GHz grade, laid out anew from release 1.4's sources,
and releases 1.6 and 1.7 lay out both clock grades anew from their own
sources.
Each figure below gives the run that measured it, and the run records give
the figures in full.

Release 1.6
===========

Release 1.6 lays out both clock grades anew from its own sources, the
frozen RTL with the patches of releases 1.2, 1.4 and 1.6, on release 1.4's
outlines, pins, macro places, power grid and spare plan. Its change is in
the tracker: an applied owner change whose acknowledgement a link reset may
have lost is kept as a guard, and its resend is dropped without reading its
set, so that no resent change undoes a newer applied change of its flow
(interface specification, section Link reset; implementation plan, section
Resent owner changes). The levels are fdu and fdu_reduced at 909 ps and
fdu_1200 and fdu_1200_reduced at 833 ps, configured in signoff/. The ECO
stages of releases 1.2 to 1.4 are no longer part of the build; their
scripts and patches stay in eco/, flow/ and scripts/ and run at commit
84bcd0c.

Closed:

* The resend of an applied change is dropped whatever the flow's way holds:
  cases 1 and 2 of the bench's link_reset run (stale hit and eviction, far
  ends that resend all or leave out acknowledged resends, four repetitions
  each) fail on release 1.4's RTL and pass on release 1.6's, with directed
  tests of changes lost unissued, guards across two link resets, a guard
  released at the boundary and a full tracker with credits withheld, and
  nine directed mutants of the change all caught (run r16).
* The message model holds the far ends of integration rule 3 and stale
  rewrites and evictions; it finds the undo on the earlier rules, rejects
  five candidate mends, and passes release 1.6's rules for one and two
  flows without core resets (model results, section Release 1.6 guards).
* The design review of the change (findings R1 to R9) was made before the
  layout, and R3 to R9 are fixed in the design or the documents.
* Both grades' four layouts were built from an empty build folder by make
  signoff and make grade-signoff on commit 3e401fd, with the same bytes as
  an earlier build of the same inputs; utilization stays under 48% and 55%
  (47.21% and 54.28% at 1.1 GHz, 47.31% and 54.41% at 1.2 GHz).
* All four levels are signed off. In run r17, make signoff and make
  grade-signoff on commit 7b412ff, each in a clean clone with an empty build
  folder, built the same four layouts again (same DEF bytes as r16) and
  ended with SIGNOFF PASS fdu, fdu_reduced, fdu_1200 and fdu_1200_reduced
  with ``--record``, the project's own checks and the pin order check all
  passed, and exit status 0 (runs/r17_signoff.rst). runs/signoff.csv holds
  the figures that they recorded.
* The release bars passed on all four levels: ``make release`` and ``make
  grade-release`` ran in the same clones on commit 7b412ff with the
  recorded figures and ended with exit status 0 after 9,151 s and 9,623 s,
  each level SIGNOFF PASS with the record check passed (run r17).
* The interface specification names at the ports the traffic for which the
  10-cycle latency holds, states the rebuild bound for any membership with
  shadow reads included, and settles the points of resync, clear window,
  unknown messages, head register, configuration latency and shadow reads;
  the plan states the clock tree's non-default rule and clock-gate cells as
  built.

Open:

* New flows offered in every cycle take up to 14 cycles from descriptor to
  verdict, against the 10 cycles of the statement of work (bench, one_bank
  run, run r16). The write queue holds the pipeline when cache writes follow
  each other too closely, and the interface specification now names the
  traffic for which 10 cycles holds. The miss stands in signoff/pending
  under the key latency-target, whose check ``make latency-target`` fails.
* A change lost by a core reset can come back after a newer change of its
  flow has been applied and acknowledged, and undo it, after a core reset
  alone or when a link reset follows it (design review, findings R1 and R2;
  message model run messages_release16_core_reset_a). Release 1.7 closes
  it with the resync answer.
* Integration rule 3 now asks the far end to resend in the order in which
  it first sent its changes and before any other change, which releases up
  to 1.5 did not ask (design review, finding R3). The far end's owner must
  accept it.
* The open items of earlier releases that concern the sources and views
  stand: typical-only SRAM views, no ATPG, the rtl compare points taken on
  random cycles, and the director index's macro-input hold pad (design
  review, finding U3).

Release 1.5
===========

Release 1.5 is the unit for the chip's 1.2 GHz grade, at a clk period of
833 ps: release 1.4's function, pins, outlines, macro places, power grid
and spare plan, synthesized and laid out anew from release 1.4's sources
(implementation plan, section Speed grade at 1.2 GHz; integration guide,
section Speed grade at 1.2 GHz). Its levels are fdu_1200 and
fdu_1200_reduced, configured in signoff/fdu_1200.toml and
signoff/fdu_1200_reduced.toml with the grade's constraints
constraints/fdu_1200_func.sdc. Release 1.4 and its 1.1 GHz configurations,
constraints and make targets were unchanged.

Closed:

* Both levels passed their whole sign-off with ``--record`` (SIGNOFF PASS)
  and the project's own checks, from ``make grade-signoff`` on commit
  385afae in an empty build folder, which ended by itself with exit status
  0 after 2 h 18 min (run r15). ``make grade-release`` then passed the release bars of both levels on the same commit (2 h 3 min).
* The grade closed in its first layout run with the plan's second means
  alone, synthesis at 833 ps, and the flow's own repair: the 65 (base) and
  70 (reduced) ends under the 20 ps margin at global placement fell to 0
  and 2 on the final layouts, with SLVT at 6.7% of the cells (run record
  r15, section Trials and path groups).
* The pins are release 1.4's, placed from its pin order file, and the pin
  order check passes on both outlines; utilization stays under 48% and 55%
  with spares and hold cells.
* The design review of the grade (findings U1 to U8, with G1 to G4) was
  made before the sign-off run; U1, U2, U5, U6 and U8 are fixed.
* The leakage report no longer halves each cell's leakage (r13 and r14
  recorded half the figure).

Open:

* The director index into the director macros' address pins carries a
  macro-input hold pad on its last stretch. It is the worst setup path of
  both outlines (+25.4 and +22.2 ps at sign-off), and the reduced
  outline's stands at +16.0 ps on the flow's extraction, under its 20 ps
  margin (design review, finding U3).
* The per-group report groups ends by endpoint, so a group that is known
  only by its start (the input ports) is counted in its end's unit
  (finding U7), and ``make signoff`` and signoff-outline, which the
  1.1 GHz grade shares, must not be given to ``make -n`` (finding U6).
* The open items of releases 1.4, 1.3 and 1.1 that concern the sources and
  views stand: typical-only SRAM views, no ATPG, 8 rtl compare points on
  random cycles and two equivalent surviving mutants.

Release 1.4
===========

Release 1.4 adds the stub-disable bit: opcode 3 writes it from operand bit
8 with the local card, status register 0 bit 21 reads it, and while it is
1 a packet whose director slot names another card installs no forwarder
stub (interface specification; integration guide, section Stub disable of
release 1.4). It is made in metal alone on release 1.3's layouts, through
seven spare cells of each outline (implementation plan, section
Metal-only ECO).

Closed:

* No cell was added, removed, moved or resized, fill included; the frozen
  check found no change of base layers, placement, ports, pins, pin order
  or outline, and only the new register as an added clock sink (run r14).
* Only the touched nets were routed: 23 (base) and 24 (reduced) nets
  changed, all of them the change's, on M2 to M5 and V1 to V4 (8 masks),
  and M6 to M9 and V5 to V8 are unchanged. A wire check fails the stage if
  any other net's wiring moves.
* The ECO stage has a metal-only mode: a query finds the change's nets and
  the nearest free spares on each start, nets above M5 that only lose pins
  are cut back, and every other net is held while the touched nets route.
* The new register is in chain 4 (813 flip-flops), on the clock leaf of the
  local card, with its reset as logic on D; both layouts are proved equal
  to the resynthesized release 1.4 sources.
* ``make signoff`` ran from an empty build folder, rebuilding release 1.3,
  1.2 and 1.1 from their commits, and ended by itself with exit status 0
  (SIGNOFF PASS on both outlines with ``--record``).
* ``make release`` applied the release bars to both outlines on commit
  d194db8 and ended with exit status 0 (SIGNOFF PASS, the record check
  among the 30 passed checks of each, run record r14).

Open:

* The reduced outline's decision path through the spares has lost slack
  (the decision group's worst setup went from +113.9 to +75.6 ps on the
  flow's extraction), since its spares stand 25 to 27 um from the
  register; it is far from the block's worst path.
* Setup and hold WNS lost up to 0.6 ps on port paths, since the sign-off's
  port reference registers changed with the new clock sink, and 0.03 ps
  on the reduced outline's worst register path from new neighbouring wires
  (run record r14, section Timing against release 1.3).
* After the change the reduced outline's free OAI22 lies up to 21.7 um
  from a cell, over the plan's 20 um for the spares as placed.
* The open items of release 1.3 and 1.1 stand (section Release 1.3 and Release 1.1): the reduced
  outline's worst path at +26.6 ps under the ECO margin, its hold of
  +8.4 ps at FF, typical-only SRAM views, no ATPG, 8 rtl compare points on
  random cycles and two equivalent surviving mutants.

Release 1.3
===========

Release 1.3 is commit 5ba70f0 as run r13 built it. It adds 117 spare-cell
clusters to the base outline and 121 to the reduced one (implementation
plan, section Spare cells; integration guide, section Spare cells). No cell
of release 1.2 moved, was removed or resized, and the clock trees, scan
chains, ports, pins and outline are release 1.2's.

Closed:

* Every placed standard cell has a spare of each type within 20 um, and
  the spares take 1.86% and 1.91% of the standard-cell area (run r13).
* The ECO stage names no change. Each ECO folder holds its start commit and
  make commands, its change script and its own report groups.
* ``make signoff`` runs to its end by itself and ends its log with its exit
  status. In run r12 a stop of the command runner had ended the top-level
  make while the outlines' jobs ran on (run record r13, section Causes and
  fixes).

Open:

* The reduced outline's worst setup path, u_bank0.set_entry[242] to
  verdict_data[53], is at +26.6 ps at SS (r12 +27.8 ps) and stands under
  the ECO stage's 20 ps margin on the flow's extraction. The router
  rerouted its last net beside a tie net.
* The reduced outline's hold at FF is +7.9 ps (r12 +9.2 ps) on every clk
  input path, since the sign-off's port reference register changed.
  Setup in the base lost 0.3 ps at SS (run record r13, section Timing
  against release 1.2).
* The router rerouted 134 (base) and 149 (reduced) nets of release 1.2
  beside the spares' tie nets, on top of the 21 and 52 of r12, and no
  check holds the wires of untouched nets.
* The ECO stage has no metal-only mode for the next functional ECO, and no
  fix has been timed through a spare. Fixes to wide datapaths (the
  tracker's signature compare, the director index) may not fit in metal
  alone (design review, section Release 1.3 review).
* verdict_valid's clock-to-output in the timing views is still 12.8 ps
  (base) and 14.0 ps (reduced) later at SS than in release 1.1 (r12).
* The open items of release 1.1 stand (release notes, section Release 1.1):
  the views' reference register, typical-only SRAM views, no ATPG, 8 rtl
  compare points on random cycles and two equivalent surviving mutants.

Release 1.2
===========

Release 1.2 is commit 5c600f6 as run r12 built it. It adds the stale bit
[59] and the moved bit [53] to packet verdicts (interface specification,
sections Packet lookup and Verdict) as a functional ECO on release 1.1's
routed layouts. The RTL and bench folders keep the frozen design, and the
RTL and bench changes stand as patches in the release's ECO folder
(eco/release-1.2). ``make signoff`` builds release 1.2's layouts by the ECO
path. Release 1.1 is rebuilt from its commit and held to its recorded
SHA-256, the logic ECO adds its cells, and the ECO stage places and routes
them.

In run r12 the whole sign-off of each outline, with the sign-off
configurations of release 1.2, ended SIGNOFF PASS. The frozen check kept
ports, clock tree, placement, pins, pin order and outline against release
1.1 with no change, and every own check of the project passed. ``make
release`` then applied the release bars to both outlines. The run record of
r12 lists the cells added and the checksums of the start and of both routed
DEFs.

A full rebuild from the changed RTL differs from the ECO path. Resynthesis
of the changed sources in run r12 gives a netlist that is equal to the
frozen one at all but 16 compare points, yet of another structure
throughout (52,177 cells against the frozen netlist's 52,229). Every stage
after it would therefore place, buffer, clock and route the design anew,
and the sign-off's frozen check against release 1.1 could not hold. The ECO
path keeps every start cell where it stands and adds 70 cells to the base
and 77 to the reduced outline (run r12).

The items below were closed in release 1.2.

* Packet verdicts carry the stale and moved bits. The bench compares both
  in every run, and its directed cases cover hits with moved 0 and 1, stale
  hits with the slot valid and invalid, misses, and packets across a
  membership write and a table swap.
* ``make eco`` and ``make eco VARIANT=reduced`` run the ECO stage on the
  previous release's routed layout, and the stage can be reused with
  another ECO folder. It moves, removes and resizes no start cell, routes
  only the nets that the ECO touched, and repairs only the touched paths
  that lost slack under their margins.
* The ECO'd netlists are proved equal to the resynthesized changed RTL
  (base) and to release 1.2's frozen netlist (reduced), and both to the
  changed RTL. Nine directed mutants of the new lines are caught by the
  bench runs.

The items below were open at release 1.2. None of them is a miss of a
limit.

* The ECO's paths are the worst setup paths of both outlines, +59.2 ps in
  the base and +27.8 ps in the reduced outline at the slow corner in run
  r12, against +79.6 and +69.8 ps in release 1.1 (run r11). The reduced
  verdict_data[53] path stands under the ECO stage's 20 ps margin on the
  flow's extraction, and the stage may resize no start cell to mend it.
* verdict_valid's clock-to-output in the timing views of run r12 is 12.8 ps
  (base) and 14.0 ps (reduced) later at the slow corner than in release 1.1
  (run r11), since bit 59's bypass leg loads its register.
* In run r12 the router rerouted 21 (base) and 52 (reduced) nets beyond
  those that the ECO touched, and no check holds the wires of untouched
  nets.
* In run r12 the top-level make process ended after both outlines' sign-off
  and own checks, and the pin order of both outlines was checked by hand on
  the same layouts.
* The open items of release 1.1 (section Release 1.1) stand, but for the
  reduced outline's hold at the fast corner, now +9.2 ps (run r12).

Release 1.1
===========

Release 1.1 is commit b4b7510 as run r11 built it. ``make signoff`` built
both outlines to their GDS, the whole sign-off of each ended SIGNOFF PASS,
and every own check of the project passed, the pin order of both outlines
among them. ``make release`` then applied the release bars to both, and each
run ended SIGNOFF PASS with nothing open. The hand-off views of both
outlines come from this run. The run record of r11 gives the checksums of
the frozen netlist and of both routed DEFs. Release 1.1 stays buildable from
its commit, from which ``make eco`` rebuilds it as the start of the release
1.2 ECO.

The items below were closed in release 1.1.

* The clock check judges insertion delay and skew over every sink of a
  domain, the SRAM clock pins with the flip-flops, at both corners, and
  prints each macro's arrival beside the registers' window. In release 1.0
  the macros were the latest clk sinks of the base, at 347.5 ps at the slow
  corner with 63.3 ps of skew over all sinks (run r10's layout under the new
  check).
* The clk tree is balanced for the macro pins. Every clk sink of the base
  arrives by 305.8 ps at the slow corner with 28.0 ps of skew, and every
  macro within 15 ps of the registers' mean in both outlines (run r11).
* Hold repair pads only the ends that miss their margin, and a hold ECO on
  the routed database pads what the extracted wires leave under it. The 49
  output-port hold buffers of release 1.0, which the repair put on outputs
  that met the margin narrowly, are gone. The hold cells fell from 4,409
  (run r10) to 2,560 (run r11) in the base and from 2,850 to 2,033 in the
  reduced outline.
* Macro inputs get their hold delay on the short branch of the path, so the
  long paths to a macro keep their slack. Setup at the slow corner rose
  from +55.2 ps (run r10) to +79.6 ps (run r11) in the base and from +57.2
  to +69.8 ps in the reduced outline.

The items below were open at release 1.1. None of them is a miss of a
limit.

* In the reduced outline the registers' clk skew rose from 30.5 ps (run
  r10) to 36.2 ps (run r11) at the slow corner and from 22.2 to 29.0 ps at
  the fast one, while the skew over all sinks fell from 49.2 to 36.2 ps.
* Hold at the fast corner is +9.1 ps in the base (run r11), against +9.2 ps
  in release 1.0 (run r10). General repair still pads addr_in[0] of each
  director macro at the pin, where no short branch had the setup slack.
* The views choose their ports' reference register before the parasitics
  are read, 3.5 ps from the sign-off's choice at the fast corner (run r10's
  base).
* Two mutants survive in run r11, and their difference reaches no output.
* The rtl check of run r11 rests 8 of 40,434 compare points on random
  cycles.
* The timing views leave out the clock-crossing bounds and are tighter than
  the block, and every SRAM figure rests on typical-only views.
* No ATPG was run. The scan shift simulation proves every chain, not the
  fault coverage.

Release 1.0
===========

Release 1.0 is commit 7039422 as run r10 built it, and it stays buildable
from that commit. From a clean clone with an empty build folder ``make
signoff`` rebuilt both outlines to their GDS. The whole sign-off of each
ended SIGNOFF PASS, and every own check of the project passed, the pin order
of both outlines among them. ``make release`` then applied the release bars
to both, and each run ended SIGNOFF PASS with nothing open, its record check
among the passed checks. The hand-off views of both outlines come from this
run, and the integration guide lists them with the block's insertion
delays, port timing, IR share and hold margin.

The flow of release 1.0 takes the hold repair of runs r08 and r09, done
once after global routing with delay cells, and removes the bank regions
before the clock trees are built. Two changes were added in run r10. Each
scan chain takes the flip-flops of one clock gate, and hold is padded with
delay cells where 40 ps of setup slack remains and with buffers after that.
The RTL is the frozen RTL of commit 5794ea4, and the frozen scan-inserted
netlist differs from that of the first sign-offs (runs r06 and r07) in its
scan connections alone.

The items below were closed since the first sign-offs of runs r06 and r07.

* The die-area goals of both outlines are locked.
* Utilization stays under both targets, and the floorplan check's bound
  lies at the target itself.
* The hold buffers are counted by class and were cut from 13,530 (run r06)
  to 4,409 (run r10) in the base and from 10,722 (run r07) to 2,850 (run
  r10) in the reduced outline.
* The reduced outline's clk skew at the slow corner fell from 62.6 ps (run
  r07) to 30.5 ps (run r10).
* Both outlines share their stage scripts.

The items below were open at release 1.0. None of them is a miss of a
limit.

* The base's clock trees are a little slower than those of run r06. In run
  r10, clk has 334.7 ps of insertion and 50.5 ps of skew at the slow corner
  against 317.3 and 37.0 ps in run r06, because five macros hang their clock
  buffers on one net above two leaves. The reduced outline's fast-corner
  hold is +6.4 ps in run r10 against +6.9 ps in run r07.
* Two mutants survive in run r10, and their difference reaches no output.
* The rtl check of run r10 rests 8 of 40,434 compare points on random
  cycles.
* The timing views leave out the clock-crossing bounds and are tighter than
  the block, and every SRAM figure rests on typical-only views.
* No ATPG was run. The scan shift simulation proves every chain, not the
  fault coverage.
