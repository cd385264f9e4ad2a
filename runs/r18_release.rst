=====================================================================
r18: release 1.7, the resync answer, both clock grades laid out anew
=====================================================================

Run
===

Release 1.7 mends the undo of a newer owner change by an older one that a
core reset had lost (design review, findings R1 and R2) and lays out both
clock grades anew from its sources: the frozen RTL with the patches of
releases 1.2, 1.4, 1.6 and 1.7, on release 1.4's outlines, pins, macro
places, power grid and spare plan. ``make signoff`` (1.1 GHz, levels fdu
and fdu_reduced) and ``make grade-signoff`` (1.2 GHz, fdu_1200 and
fdu_1200_reduced) ran side by side on commit b95f53e, each in a clean clone
with an empty build folder, at seven cores a level. They synthesized the
sources, laid out all four outlines, signed off each level with
``--record`` and ran the project's own checks and the pin order check.
Commits after b95f53e change documents and the protocol model, none of the
run's inputs.

The checksums of the four routed DEFs are below (paths under build/). A
trial build of the same RTL in another folder earlier in the session, with
a bench patch that synthesis does not read, gave the same bytes.

.. code-block:: text

   d492b0a8982d08c504c548767ea53ffc9de0472c674f264fb7e4444e878f40a5  grade-1100/fdu/8_final.def
   3112627e1381de4d8a3dd539f735c118f69ea9f2243ce1648d08d820baa712d0  grade-1100/fdu_reduced/8_final.def
   f449b0c2c1328c6827bea4de7896513f1d56dba897757c1a122b674df1917ec0  grade-1200/fdu/8_final.def
   aa399386758747adeed62004753f505505ee2a6f8c99bc8365ed7326696b6b84  grade-1200/fdu_reduced/8_final.def

.. image:: r18_routing.png
   :alt: Routing of the 1.1 GHz grade's base outline, run r18

The picture shows the routed base outline of the 1.1 GHz grade (``make
image``); doc/layout.png shows the same layout's cell density, bank regions
and spare clusters.

Cause and change
================

After a core reset the unit took every received change at once. The far
end's changes sent before it saw the resync were therefore applied ahead of
the resends of older changes that the core reset had lost, and such a
resend was judged only by its flow's way, which a stale-hit rewrite or an
eviction may have emptied. With a link reset before the resync left, the
lost change's resend also released release 1.6's guards, because it did not
match the oldest one. On release 1.6's RTL the new bench cases fail in
every repetition, both forms and both far ends, for example::

   resync wait, case 1 (stale hit), repetition 1, far end resends all: c0 (owner 14
   epoch 231) acknowledged as applied at cycle ..., after c1 (owner 13 epoch 232) at
   cycle ...
   resync wait, case 2 (evicted way), repetition 1, far end leaves out acknowledged
   resends: ... of ... packets of the flow after c1 was applied got owner 14 (c0's owner)

The resync now carries a 16-bit number, and the far end answers each
resync with a resync answer (type 8'h04) that echoes it, ahead of every
change that it sends after it (integration rule 3). From a core reset
until the answer to its last resync, the backplane unit takes every
received message and discards it, returning its credit. Every change sent
before the far end saw the resync is then resent after the answer, in the
order first sent, so each flow's changes arrive in epoch order and no
guard is made from a change taken before the answer. A link reset that
ends during the wait queues the resync again with the next number, an
answer in the head register at a link reset is lost with it, and the count
is cleared only while both resets are asserted. The first version of the
change restarted the count at every link reset and let an answer end the
wait in the link reset's first cycle; the review (findings A1 and A2)
showed an undo with each, and both were changed before this run.

Checks of the change
====================

On commit b95f53e's sources, on this machine:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make eco-sim``
     - 12 of 12 bench runs pass, 28 s; the core_reset run holds cases 1
       and 2, both forms, both far ends, three repetitions each, and the
       directed tests
   * - ``make eco-sim-fails``
     - The new bench fails on release 1.6's RTL with all 17 lines of
       eco/release-1.7/fails.txt
   * - ``make eco-mutants``
     - 12 of 12 directed mutants of the change caught, each by the
       core_reset run
   * - ``make eco-mutants-fails``
     - A patch that changes only a comment is reported as surviving
   * - Four-state reset check
     - Passes on each of the four routed netlists with the resync numbered 1
       (section Sign-off)
   * - Message model
     - Release 1.7's rules pass for one flow (752,374 states) and two
       flows with one tracker entry (22,771,834 states); each of six rules
       taken out gives its counterexample (model results, section Release
       1.7 resync answer)

The workload run gives the same figures as release 1.6's: 950 verdicts per
1,000 cycles, a latency of 8 cycles over 2,760 timed packets and a longest
acknowledgement of 42 cycles. The bench's cycles grew from 441,389 to
734,653 over its twelve runs, 363,610 of them in the core_reset run.

Latency rule
============

The interface specification's latency rule no longer leaves out every
packet after an owner change received since the descriptor link was last
idle for 32 cycles. It leaves out a packet only while a change lies
between its transfer on bp_rx and its acknowledgement's transfer on bp_tx
at any time from 30 cycles before the packet is accepted until its verdict.
The workload figure of 8 cycles is taken over packets with no change in
flight from acceptance to verdict, a larger set than the rule's, so it
bounds the traffic that the README's latency row names. The 30-cycle
window was not measured in this project's bench; no run of the bench
holds the traffic of the rule with owner changes in flight around it.

Layout
======

Synthesis of release 1.7's sources gave 53,053 cells and 8,439.7 um2 at
909 ps and 53,147 cells and 8,452.6 um2 at 833 ps (release 1.6: 52,726 and
8,412.8, 52,860 and 8,436.6). The figures of the four routed layouts on
the flow's own extraction are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - Placed cells
     - 62,894
     - 65,396
     - 63,302
     - 65,272
   * - Cell area (um2)
     - 10,471.6
     - 10,563.2
     - 10,488.6
     - 10,576.1
   * - Utilization
     - 47.33%
     - 54.38%
     - 47.37%
     - 54.41%
   * - SLVT share
     - 4.1%
     - 3.2%
     - 8.3%
     - 9.3%
   * - Setup WNS at SS, flow (ps)
     - +37.7
     - +33.3
     - +27.5
     - +40.8
   * - Routing violations
     - 0
     - 0
     - 0
     - 0

Sign-off
========

``make signoff`` and ``make grade-signoff`` ended by themselves with exit
status 0 after 12,414 s and 12,304 s. Each level was signed off with
``--record``; the verdict lines were:

.. code-block:: text

   SIGNOFF PASS fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_1200_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's figures, from each level's report.json, are listed below
(slack in ps, mode func; the paths and rails that touch the SRAMs rest on
their typical-only views).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - Setup SS / TT / FF
     - +44.1 / +197.2 / +251.2
     - +38.9 / +189.6 / +251.6
     - +32.1 / +162.4 / +210.4
     - +43.1 / +159.8 / +206.4
   * - Hold SS / TT / FF
     - +26.8 / +15.8 / +9.4
     - +25.6 / +15.6 / +8.8
     - +22.6 / +12.5 / +6.6
     - +24.5 / +15.6 / +9.2
   * - Power at TT (mW)
     - 106.9
     - 107.0
     - 117.3
     - 117.6
   * - IR drop VDD / VSS
     - 0.85% / 0.75%
     - 0.82% / 0.75%
     - 0.89% / 0.83%
     - 0.90% / 0.88%
   * - Routing and DRC
     - 0 violations
     - 0 violations
     - 0 violations
     - 0 violations
   * - rtl points on random cycles
     - 9 of 40,830
     - 8 of 40,830
     - 8 of 40,830
     - 8 of 40,830

Coverage is 100% of lines and 99.76% of branches on every level, and the
mutants check catches 96.7% of all mutants and 95.0% of the control ones;
the two survivors are the two that the plan's section Mutants lists. The
gate-level runs and the mutants repeat the bench, whose core_reset run grew
to 363,610 cycles; in the landing checks' functional run on the same
sources (``make function``, clone of commit 25c23e6) that run took 3.8 s
under the sign-off's simulator, the longest of the twelve.

The project's own checks passed on all four layouts: floorplan, clocks over
every sink with the sign-off's parasitics and their fault runs, scan shift
through all 16 chains with the spare flip-flops tied low and its fault run,
the four-state reset check, the views with their fault run, the hold-buffer
report, the spare report and the spare flip-flops' fault run, and the pin
order of both grades with its fault run. Their figures:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - clk insertion / skew SS
     - 316.4 / 35.8
     - 292.3 / 31.1
     - 304.1 / 31.9
     - 286.8 / 34.8
   * - clk insertion / skew FF
     - 210.8 / 24.0
     - 197.3 / 24.5
     - 211.2 / 24.9
     - 189.7 / 23.3
   * - bp_clk insertion / skew SS
     - 221.5 / 4.1
     - 213.0 / 4.3
     - 226.0 / 6.0
     - 221.7 / 6.3
   * - Hold buffers
     - 2,339
     - 1,781
     - 2,130
     - 1,502
   * - Spare clusters, share, distance
     - 125, 1.96%, 18.7 um
     - 127, 1.98%, 19.1 um
     - 132, 2.06%, 18.2 um
     - 122, 1.91%, 18.1 um
   * - Spare flip-flops tied low
     - 153
     - 156
     - 160
     - 151

The 1.2 GHz base's spares take 2.06% of its other standard cells' area,
over the 1% to 2% that the implementation plan means them to take. The
spare plan adds clusters until every cell lies within the distance bound,
and on this layout it placed 132; the spare report prints the share and
does not check it. The release bars have not been run on these layouts.

The base of the 1.1 GHz grade has 125 spare clusters, as its spare report
gives (125 tie-low cells). This record gave 123 at first, the count that
the spare plan's log prints before the round that added two clusters.

Figures for the integration guide
=================================

The integration guide's figures of release 1.7 were read from this run's
build folders after it ended, without running any stage again:

* Port timing of both grades: ``python3 scripts/port_timing.py`` (the
  command of ``make port-timing``) on the four levels' views in
  build/grade-1100 and build/grade-1200.
* Clock arrivals: the mean over the registers and the earliest and latest
  sink that the clock check printed at SS and FF for each level.
* Scan chains: the scan shift check's chain list, the same on all four
  levels (chains 0 to 14 of 820 or 821 flip-flops, chain 15 of 665;
  chains 1, 4, 7, 10, 13 and 15 inverting).
* Spares by type: each level's spare report.
* Standard-cell leakage by Liberty: ``python3 scripts/leakage.py --def DEF
  --libs "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*"`` on
  each routed DEF, and SS in place of TT.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Standard-cell leakage (uW)
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - TT
     - 195.7
     - 193.6
     - 232.6
     - 245.6
   * - SS
     - 1,550.8
     - 1,548.3
     - 1,764.4
     - 1,845.1

Limits of the checks
====================

* The sweep of link resets around the answer puts the answer in the head
  register in the link reset's first clk cycle in 5 of its 90 trials at
  909 ps and 4 at 833 ps, all at one offset; the trial log does not say
  which trials reach that cycle, and a change of the crossing's timing
  could move them.
* When a link reset meets the answer, the bench decides whether the unit
  still waited from the unit's first message after the link reset. A far
  end that then sends nothing leaves the bench to end on its settle
  time-out, and a second link reset in that state is reported as a
  stimulus fault, not modelled.
* The bench is told by the test when the transmit FIFO is full, because the
  specification does not give its depth, and a second core reset a few
  cycles after the first message has left is not stimulated.
* On the new RTL the far end that leaves out acknowledged resends behaves
  as the one that resends all, because no discarded change is
  acknowledged; it differs only on release 1.6's RTL.
* The directed tests of the answer run once each; the two cases run three
  times each.
* On release 1.6's RTL the core_reset run stops at its 300-error limit
  before the new directed tests of the wait, so those are not in the fault
  list.
* The message model's two-flow runs hold one tracker entry, at most two
  resync numbers are in flight, both resets together are modelled only as
  the start state, and the 16-bit wrap is not modelled.
