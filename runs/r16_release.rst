===================================================================
r16: release 1.6, resend guards, both clock grades laid out anew
===================================================================

Run
===

Release 1.6 mends the undo of a newer owner change by an older one resent
after a link reset (implementation plan, section Resent owner changes) and
lays out both clock grades anew from its sources: the frozen RTL with the
patches of releases 1.2, 1.4 and 1.6, on release 1.4's outlines, pins,
macro places, power grid and spare plan. ``make signoff`` (1.1 GHz, levels
fdu and fdu_reduced) and ``make grade-signoff`` (1.2 GHz, fdu_1200 and
fdu_1200_reduced) ran side by side on commit 3e401fd in a clean clone with
an empty build folder, each signing off its two outlines side by side with
``--record`` on four cores each, followed by the project's own checks and
the pin order check. Commits after 3e401fd change documents, the protocol
model and a fault case's file name, none of the run's inputs. This run's
sign-off runs did not end (section Sign-off). Run r17 built the same four
layouts again, with the same bytes, and signed them off: SIGNOFF PASS on all
four levels (runs/r17_signoff.rst).

The checksums of the four routed DEFs are below (paths under build/). A
build of the same inputs in another folder earlier in the session gave the
same bytes.

.. code-block:: text

   9c0f769ed5bf07efa82c16079436fa763b43b4180d6689e9a6d555410bfa01da  grade-1100/fdu/8_final.def
   a8d705779a4a58a85a066e62c50cfd4580be122e29ab8fe3af7343ca806c7c0c  grade-1100/fdu_reduced/8_final.def
   cb8608e7bc0dfddb73fe053c3e56488675c2e3c5b5ad9439d1b896ec81745f56  grade-1200/fdu/8_final.def
   44cb3ca762b83c2d39f5462da697411e56d92bf165d84c3b392401a8eec027c9  grade-1200/fdu_reduced/8_final.def

.. image:: r16_routing.png
   :alt: Routing of the 1.1 GHz grade's base outline, run r16

The picture shows the routed base outline of the 1.1 GHz grade (``make
image``); doc/layout.png shows the same layout's cell density, bank regions
and spare clusters.

Cause and change
================

An owner change resent after a link reset was judged only by the epoch of
its flow's way. A stale hit rewrites that way with moved 0 and epoch 0, and
an install can evict it. An acknowledgement still waiting in a tracker entry
left after the link reset, so a far end that leaves out a resend whose
acknowledgement has arrived resent an older change without the newer one,
and the older change was applied again. The bench's new cases (link_reset
run) failed on release 1.4's RTL in all 16 repetitions, both cases (stale
hit, eviction) and both far-end behaviours, for example::

   BENCH FAIL cycle 37020: resent changes, case 1 (stale hit), repetition 1, far end leaves
   out acknowledged resends: resend of c0 (owner 25 epoch 143) acknowledged with applied 1,
   expected applied 0; 4 of 4 packets of the flow after the resends got owner 25 (c0's
   owner), expected the director's card 31

The tracker now keeps every applied change whose acknowledgement may not
have reached the far end as a guard, and drops its resend without reading
its set. An entry is freed only once the transmit FIFO has sent its
acknowledgement, at least 4 bp_clk cycles after the transfer (eight
register stages behind the read count's synchronizer). A link reset drops
the entries not yet issued and makes guards of the others, whose
acknowledgements are never sent. After the reset the acknowledgement
pointer stops at the oldest guard and the head change is compared with it:
a match is taken into the guard's entry as a dropped resend (applied 0, its
own tag, status register 5), and a miss releases the guard. This needs the
far end to resend in the order first sent and before any other change
(integration rule 3). The review of the plan (design review, findings R1 to
R9) was made before the layout; four candidate mends were rejected by the
message model (model results, section Rejected rules for resent changes),
and the chosen rules pass it for one and two flows without core resets.
Changes lost by a core reset can still come back after newer ones (R1, R2),
which the model shows too (run messages_release16_core_reset_a).

On release 1.6's RTL the bench passes all 12 runs (eco-sim) with the new
directed tests: the two cases, changes lost unissued, guards across two
link resets, a guard released at the boundary (a credit granted 0 to 10
bp_clk cycles before the link reset), and a full tracker with credits
withheld. The nine directed mutants of the change are all caught, by the
link_reset run and one of them also by the changes run.

Latency of new flows
====================

The one_bank run now measures new flows at random sets, one offered in
every cycle, and the same stream offered at random at 541 per 1,000 cycles.
The figures are the same on release 1.4's and 1.6's RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stream, 4,000 packets
     - Worst latency
     - Over 10 cycles
   * - A new flow in every cycle
     - 14
     - 690
   * - New flows at 541 per 1,000 cycles
     - 10
     - 0

The write queue (8 slots, one row written a cycle when the bank is not read)
holds the pipeline when cache writes follow each other too closely. A cycle
model of the front of the pipeline and the write queue, validated against
the RTL packet by packet on 9 runs, gave the rule that the interface
specification now states: with at most one cache write among any three
consecutive descriptors since the link was idle for 32 cycles, and no owner
change, the latency stays within 10 cycles (exhaustive searches of 1.6 to 74
million states, and random runs for coalescing across banks). Those
streams (one bank W R R worst 10, W R 11 and 12, W W R R R R 11) ran on a
scratch copy of the bench, not in the project's bench. The miss stands in
signoff/pending under latency-target.

Layout
======

Synthesis of release 1.6's sources gave 52,726 cells and 8,412.8 um2 at
909 ps and 52,860 cells and 8,436.6 um2 at 833 ps. The tracker grew from
478.3 to 540.5 um2 at 833 ps (release 1.4's sources in the same flow, built
earlier in the session). The figures of the four routed layouts on the
flow's own extraction are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - Placed cells
     - 62,377
     - 64,841
     - 62,696
     - 65,034
   * - Cell area (um2)
     - 10,403.7
     - 10,516.9
     - 10,461.0
     - 10,577.1
   * - Utilization
     - 47.21%
     - 54.28%
     - 47.31%
     - 54.41%
   * - SLVT share
     - 5.2%
     - 5.6%
     - 5.8%
     - 7.8%
   * - Setup WNS at SS, flow (ps)
     - +30.6
     - +55.3
     - +19.1
     - +17.5

The sign-off's timer, on the sign-off's extraction and with its derates,
gave the slacks below in mode func (ps, from the timing reports of the
running sign-off, whose slack check passed on all four levels).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Slack
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - Setup SS / TT / FF
     - +36.6 / +191.0 / +252.9
     - +60.8 / +180.6 / +245.4
     - +28.6 / +156.9 / +208.8
     - +25.6 / +152.5 / +203.0
   * - Hold SS / TT / FF
     - +17.7 / +14.2 / +8.7
     - +25.3 / +15.7 / +9.0
     - +25.9 / +14.8 / +8.9
     - +27.3 / +15.6 / +8.7

Against release 1.4 at 909 ps (run r14: +58.9 and +26.6 ps at SS) the base
lost 22.3 ps and the reduced outline gained 34.2 ps, and against release 1.5
(run r15: +25.4 and +22.2 ps) the 1.2 GHz base gained 3.2 ps. The worst
paths on the flow's extraction run from the director index into a director
macro's address pin (design review, finding U3) in three of the four
layouts (+30.6, +19.1 and +17.5 ps), and through the rebuild engine's
candidate registers in the reduced 1.1 GHz outline (+55.3 ps). The 1.2 GHz
outlines stand under the flow's 20 ps margin on the flow's extraction,
and at +28.6 and +25.6 ps on the sign-off's.

Sign-off
========

``make signoff`` and ``make grade-signoff`` ran the four levels side by side
with four cores each. When this record was written, after 3 h 40 min, they
had passed the checks below and no check had failed. The gate-level
simulations of the synthesized and final netlists were still compiling,
single-threaded, behind the bench and mutant builds, so the runs could not
end before the session did, and the project's own checks after them and the
figures' record did not run. Run r17 gave each level seven cores, as runs
r14 and r15 did, and ended.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Checks passed
   * - fdu
     - lock, design, size, structure, crossings, equiv, placement, grid,
       macros, lvs, parasitics, electrical, slack, corners
   * - fdu_reduced
     - lock, design, size, structure, frozen, equiv, rtl, crossings,
       placement, grid, routing, lvs, parasitics, electrical, slack,
       corners, clocks, sdc, constrained, exceptions, power, ir
   * - fdu_1200
     - lock, design, size, structure, crossings, equiv, placement, grid,
       lvs, parasitics, electrical, slack, corners
   * - fdu_1200_reduced
     - lock, design, size, structure, frozen, equiv, crossings, placement,
       grid, lvs, parasitics, electrical, slack, corners

The sign-off's functional checks on the same sources (``make function`` in
the CI run on commit 154e50a) passed bench (16 of 16 items), coverage (100%
of lines, 99.8% of branches) and mutants (96.7% of the 30 and 95.0% of the
control mutants caught).

Own checks
==========

The project's own checks ran on the four layouts of a second build folder
of the same inputs (``make check-floorplan``, ``check-clocks`` with the
running sign-off's parasitics, ``scan-shift``, ``xcheck``, ``hold-buffers``,
``check-spares`` and ``check-pin-order``), whose routed DEFs have the same
bytes as the sign-off's. Every one passed. Their figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - clk insertion / skew SS (ps)
     - 326.8 / 56.6
     - 301.3 / 34.1
     - 293.4 / 29.1
     - 299.8 / 35.7
   * - clk insertion / skew FF (ps)
     - 217.2 / 33.0
     - 203.3 / 26.7
     - 202.0 / 23.6
     - 199.8 / 23.5
   * - bp_clk insertion / skew SS (ps)
     - 218.7 / 3.4
     - 214.7 / 6.5
     - 223.2 / 3.4
     - 228.7 / 6.8
   * - Hold buffers
     - 1,936
     - 1,560
     - 2,192
     - 1,774
   * - Spare clusters, share, largest distance
     - 120, 1.91%, 18.6 um
     - 121, 1.90%, 17.8 um
     - 126, 1.98%, 18.4 um
     - 118, 1.84%, 18.4 um

The clk insertion of the 1.1 GHz base reaches 326.8 ps at the slow corner at
a director macro's clock pin, 23 ps under the 350 ps limit. All 16 chains
shift, with 149 or 150 spare flip-flops outside them tied low, and no
control output is unknown after reset. The pin order of both outlines of
both grades equals release 1.4's file.

Unchecked
=========

The whole sign-off of release 1.6, its record and the release bars were not
completed in this run (run r17 completed the sign-off and its record), and the own checks ran in the second build folder,
not after the sign-off in the same make signoff. The hand-off views were
built and checked in another build folder of the same inputs, whose routed
DEFs have the same bytes, and gave the port timing of the integration
guide.
