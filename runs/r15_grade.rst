==============================================================
r15: release 1.5, the 1.2 GHz grade of both outlines
==============================================================

Run
===

Release 1.5 is the 1.2 GHz grade of the unit (implementation plan, section
Speed grade at 1.2 GHz): release 1.4's sources, the frozen RTL with the
patches of releases 1.2 and 1.4, synthesized at 833 ps and laid out anew
on release 1.4's outlines, pins, macro places, power grid and spare plan,
under the grade's own constraints. ``make grade-signoff`` on commit 385afae
started from an empty build folder in a clean clone. It synthesized the
sources, laid out the base to its global placement and then both outlines
to the GDS side by side, signed off both levels (fdu_1200 and
fdu_1200_reduced) with ``--record`` on seven cores each, each followed by
the project's own checks, and checked the pin order of both against
release 1.4's. Each layout stage ran on four threads. It ended by itself
with exit status 0 after 8,265 s (2 h 18 min), and ``make grade-release`` then ran the grade's
release bars on the same commit and clone (section Verdicts).

The checksums of both routed DEFs are below (paths under build/grade-1200).
Trial t2 of the same flow (commit 33e078e, whose layout inputs 385afae
keeps), in another build folder, and the first start of make grade-signoff
gave the same bytes.

.. code-block:: text

   0ffc1687f015d6ff1ddb9d0cfb3d98f1c1fc9f1c83457b701441ab47fecf1106  fdu/8_final.def
   9bff71e90b1b5f61cef26f6e814d9c0ebc2f94e190d565f67c149f254359fda6  fdu_reduced/8_final.def

.. image:: r15_routing.png
   :alt: Routing of the 1.2 GHz grade's base outline, run r15

The picture shows the routed base outline of the grade (``make image
GRADE=1200``, scripts/layout_image.tcl); r15_floorplan.png beside it shows
the same layout's cell density, bank regions and 121 spare clusters
(scripts/floorplan_image.py).

Flow
====

The grade runs the flow's own stages with three additions, each only with
GRADE=1200. The sources are copied and patched once under a content stamp,
and their design description gives clk 833 ps and the grade's constraints.
The floorplan places every pin at its coordinate in the pin order file of
release 1.4 (flow/fixed_pins.tcl), since the pin placer put the grade's
pins elsewhere in trial t1 (775 of the 814 rows of the pin order file
differed). After hold repair the
layout is extracted and release 1.3's spare plan (eco/release-1.3/spares.tcl)
is placed and its tie nets routed by the ECO stage, as release 1.3 placed
it. Placed right after detailed placement instead, in the first attempt,
the clusters spread up to 35 um while the legalizer found room in the
packed bank channels, and the distance bound stayed at 47 um, so that
attempt was dropped.

The stage times of the base, from the empty folder, were 1 s for the
source copy, 10 s synthesis, 1 s floorplan, 30 s global placement, 23 s
placement, 40 s clock trees, 20 s global routing and repair, 17 s detailed
routing, 11 s hold repair, 24 s extraction and spares, 4 s fill and 58 s
for the GDS, beside release 1.4's release bars on the same machine. Both
outlines were done 4 min 58 s after the start.

Trials and path groups
======================

The first decision point of the plan was the synthesis at 833 ps taken to
global placement on both outlines. Synthesis gave 52,637 cells with 12,844
registers and an area of 22,414.0 um2 with the macros (8,065.9 um2 of
cells, 0.6% over release 1.4's synthesis at 909 ps), and met 833 ps by its
own estimate with 1 ps to spare. The ends under the flow's 20 ps margin at
SS are listed below by the plan's path groups (``make group-slack``), at
global placement with ideal clocks and estimated wires, and on the final
layout with its extracted wires, for run r15. Groups with no end under the
margin at either point are left out.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Group
     - Base, placed
     - Base, final
     - Reduced, placed
     - Reduced, final
   * - Bank compare and hit select
     - 37 (-94.8)
     - 0 (+73.1)
     - 41 (-63.9)
     - 0 (+63.3)
   * - Tracker match
     - 14 (-17.6)
     - 0 (+134.1)
     - 2 (+18.6)
     - 0 (+105.3)
   * - Hash (P2 to P3)
     - 7 (-22.6)
     - 0 (+68.8)
     - 0 (+30.8)
     - 0 (+58.4)
   * - Write queue (P6)
     - 4 (+0.1)
     - 0 (+70.5)
     - 5 (+5.5)
     - 0 (+61.6)
   * - Verdict output registers
     - 1 (-15.0)
     - 0 (+85.1)
     - 9 (-83.2)
     - 0 (+81.6)
   * - Verdict queue slots (P6)
     - 0 (+76.3)
     - 0 (+53.3)
     - 7 (-27.1)
     - 0 (+59.8)
   * - Stall register
     - 1 (-54.3)
     - 0 (+103.1)
     - 1 (-27.6)
     - 0 (+75.9)
   * - Stall fan-out, chip enables
     - 0 (+65.8)
     - 0 (+79.3)
     - 4 (+18.0)
     - 0 (+93.0)
   * - Input (P0, P1)
     - 1 (+3.3)
     - 0 (+42.3)
     - 0 (+71.4)
     - 0 (+76.7)
   * - Decision
     - 0 (+26.9)
     - 0 (+152.7)
     - 1 (+0.8)
     - 0 (+111.9)
   * - Director index to macro
     - 0 (+39.2)
     - 0 (+23.2)
     - 0 (+66.5)
     - 2 (+16.0)
   * - Every end
     - 65
     - 0
     - 70
     - 2

The figure in parentheses is the group's worst slack in ps. At global
placement the misses are the long cones that the repair of the next stage
was planned for: the bank set correction after the read, the tracker's
match vector, the P2 to P3 hash sums, the stall and the verdict output
registers of the reduced outline, whose read set crosses from the bank
channels. Repair at placement, the clock trees and repair after global
routing closed all of them without a change of the means: synthesis at
833 ps and the repair's own sizing and SLVT swaps sufficed, the SLVT share
ended at 6.7% in both outlines, and no placement region and no pipeline
stage were needed.

Two ends of the reduced outline stay under the margin on the final layout,
the director index into u_director.u_table0's address pins (+16.0 ps on
the flow's extraction, +22.2 ps in the sign-off's timing). Hold repair
put a delay cell (macro_hold15214, HB2xp67, 50.7 ps at SS) on the
index's last stretch before the test multiplexer of the macro pin, where
it delays the setup path as well, since the padding chose the pin by a
setup reserve that it reads at FF (design review, finding U3). The base
has the same pad on u_table1's addr_in[4] (43.7 ps, +23.2 ps). The flow
has not been changed for it in this release.

Trial t1, before the pins were fixed, placed the pins by the placer and
routed to +21.5 ps (base) and +24.3 ps (reduced) on the flow's extraction;
its sign-off's timing gave +26.3 ps and +27.9 ps of setup and +8.5 ps and
+9.0 ps of hold at FF. With release 1.4's pins (trial t2, the same layout
as r15) the figures moved by a few ps, as listed in section Timing.

Timing
======

The sign-off's worst slack of each mode and corner is listed below in ps,
against release 1.4 (run r14) at 909 ps. Every end met its check, so the
total negative slack is 0 in every mode and corner of both outlines.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Base r14
     - Base r15
     - Reduced r14
     - Reduced r15
   * - Setup, func, SS
     - +58.94
     - +25.39
     - +26.61
     - +22.16
   * - Setup, func, TT
     - +214.75
     - +149.94
     - +198.91
     - +157.78
   * - Setup, func, FF
     - +271.05
     - +200.15
     - +258.22
     - +207.95
   * - Setup, shift, SS / TT / FF
     - +5,311 / +5,484 / +5,579
     - +5,380 / +5,534 / +5,618
     - +5,376 / +5,551 / +5,649
     - +5,383 / +5,540 / +5,626
   * - Hold, func and shift, SS
     - +24.30
     - +25.24
     - +26.74
     - +27.20
   * - Hold, func and shift, TT
     - +15.44
     - +15.09
     - +15.81
     - +16.27
   * - Hold, func and shift, FF
     - +9.16
     - +8.44
     - +8.41
     - +9.02

The worst setup path at SS of both outlines is the director index into a
director macro's address pin (u_hash.p3_dir_hash[8] to
u_director.u_table1.u_macro/addr_in[4] in the base, to
u_table0.u_macro/addr_in[2] in the reduced outline), with the macro-input
hold pad on its last stretch (section Trials and path groups). At TT and
FF the worst setup path is verdict_ready into u_verdict_queue.stored[2].
The worst hold paths at FF are u_input.p1_meta[59] to u_hash.p2_meta[59]
(base) and a scan-in link of the rebuild engine (reduced). On the flow's
extraction the final layouts stood at +23.2 ps and +16.0 ps, so the
sign-off read 2.2 ps (base) and 6.2 ps (reduced) more than the flow on the
worst path, not the 15 ps that the plan assumed from release 1.4.

Results
=======

The main figures of both outlines are listed below against run r14. The
standard-cell leakage by Liberty is the sum of each routed cell's stateless
leakage entry (scripts/leakage.py, corrected in this release: r13 and r14
recorded half the figure, and the r14 figures below are the corrected
script's on r14's routed DEFs).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - r14 base
     - r15 base
     - r14 reduced
     - r15 reduced
   * - Synthesized cells (sign-off's reference netlist)
     - 52,118
     - 52,272
     - 52,118
     - 56,160 (frozen, scan stitched)
   * - Placed standard cells, spares included
     - 62,326
     - 61,880
     - 64,738
     - 64,631
   * - Standard-cell area (um2), utilization
     - 10,377.6, 47.16%
     - 10,370.7, 47.14%
     - 10,452.3, 54.14%
     - 10,503.8, 54.25%
   * - SLVT share of cells
     - 3.1%
     - 6.7%
     - 6.6%
     - 6.7%
   * - Hold buffers (count, um2)
     - 2,560, 199.0
     - 2,109, 164.9
     - 2,034, 148.7
     - 1,928, 149.3
   * - Spares (clusters, cells, share of area, largest distance)
     - 117, 1,605, 1.86%, 18.5 um
     - 121, 1,657, 1.92%, 18.9 um
     - 121, 1,660, 1.91%, 18.3 um
     - 127, 1,735, 1.99%, 18.6 um
   * - Power at TT on the workload (mW)
     - 106.945
     - 116.902
     - 106.857
     - 116.935
   * - Leakage at TT, macros included, sign-off (mW)
     - 1.449
     - 1.477
     - 1.473
     - 1.476
   * - Standard-cell leakage at TT / SS by Liberty (uW)
     - 190.4 / 1,520.5
     - 222.6 / 1,702.6
     - 218.1 / 1,683.7
     - 220.4 / 1,699.0
   * - IR drop VDD / VSS
     - 0.81% / 0.75%
     - 0.89% / 0.83%
     - 0.82% / 0.76%
     - 0.98% / 0.88%
   * - clk insertion / skew, SS and FF, every sink (clock check)
     - 305.9 / 28.0, 209.5 / 21.5
     - 311.9 / 38.1, 207.7 / 21.8
     - 288.4 / 36.0, 198.7 / 29.1
     - 272.9 / 28.3, 182.4 / 21.1
   * - bp_clk insertion / skew, SS and FF, every sink (clock check)
     - 233.2 / 4.8, 166.0 / 4.9
     - 219.7 / 7.4, 154.6 / 5.0
     - 218.2 / 7.1, 152.4 / 4.6
     - 218.1 / 5.6, 152.0 / 3.5
   * - Wire length (um), vias
     - 632,963
     - 633,599, 636,312
     - 684,122
     - 682,035, 664,578
   * - Routing, DRC, LVS
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass

Power rose 9.3% with the clock (the plan estimated 116.6 mW), and the IR
drop by 0.08 to 0.16 points of the 3% limit, its worst VDD point moving to
the clock buffer of the director macros (clock_macro_buffer_2). The SLVT
share doubled in the base and took 32 uW of the standard cells' leakage at
TT (182 uW at SS). The r14 spare figures are those of release 1.3's layouts (run
record r13), which release 1.4 kept, and its hold-buffer counts are from
r14's hold-buffer report.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS fdu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_1200_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base has no [frozen] section: its netlist is the grade's own, and its
pins are held by the pin order check against release 1.4's. The reduced
outline's frozen check kept the ports and the logic of the grade's frozen
netlist, with the spare flip-flops as exceptions. The tail of the log of
``make grade-signoff`` is below.

.. code-block:: text

   wrote build/grade-1200/fdu/pin_order.txt: 814 pins
   ! diff build/grade-1200/fdu/pin_order_fault.txt build/grade-1200/fdu/pin_order.txt
   653,654c653,654
   <   east       0  verdict_data[98]     M4      337.998   295.338    86.028
   <   east       1  verdict_data[97]     M4      337.998   295.338    86.124
   make[1]: Leaving directory '/work/grade16'
   make grade-signoff: exit status 0

``make grade-release`` then ran the grade's release bars on both outlines
in the same clone and on the same commit 385afae, with the figures that
``--record`` had written, and ended by itself with exit status 0 after
7,399 s (2 h 3 min). Its verdicts are below.

.. code-block:: text

   SIGNOFF PASS fdu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_1200_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both layouts: the floorplan check with
utilization, pins and SLVT share (149 and 155 spare flip-flops outside the
chains, tied low); insertion and skew over all 12,188 clk and 667 bp_clk
sinks at SS and FF, and the fault runs; scan shift through all 16 chains
and its fault runs; the four-state reset check; the views and their fault
run; the hold-buffer report; the spare report; the spare flip-flop fault
runs; and the pin order of both outlines against release 1.4's file, with
its fault run.

The first start of ``make grade-signoff`` (commit 33e078e) was stopped
after its first checks, since the reduced outline's frozen check failed on
the spare flip-flops and the design description still gave clk at 909 ps,
which the power check fails (design review, findings U1 and U2). Both were
fixed in the configuration and the source step, with no change of layout.

Not checked
===========

- The macro-input hold pad on the director index (design review, finding
  U3) is left in both layouts; the reduced outline's path stands under the
  flow's 20 ps margin on its own extraction (+16.0 ps) and at +22.2 ps in
  the sign-off.
- The SLVT cells were chosen by the repair steps, not cone by cone as the
  plan's first means said; no cone-by-cone swap was tried.
- The plan's placement region for the read-set crossing and a pipeline
  stage were not needed and were not tried.
- The SRAM figures rest on typical-only views, no ATPG was run, and 8
  registers' next states are compared with the RTL on random cycles only,
  as in release 1.4.
- Power and IR drop at SS or FF were not analysed; the leakage at SS is
  the Liberty sum only.
