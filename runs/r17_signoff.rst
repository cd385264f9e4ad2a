=============================================================
r17: sign-off of release 1.6, both clock grades
=============================================================

Run
===

Run r17 signs off release 1.6, whose layouts run r16 built (runs/r16_release.rst).
``make signoff`` (1.1 GHz, levels fdu and fdu_reduced) and ``make
grade-signoff`` (1.2 GHz, levels fdu_1200 and fdu_1200_reduced) ran side by
side on commit 7b412ff, each in its own clean clone with an empty build
folder. Commit 7b412ff differs from 3e401fd, release 1.6's flow commit, in
documents, the protocol model and a fault case's file name, none of the
run's inputs. Each make synthesized release 1.6's sources, laid out both
outlines, signed off both levels side by side with ``--record`` on seven
cores each, ran the project's own checks on each outline and checked the pin
order of both outlines against release 1.4's. Each layout stage ran on four
threads.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Make
     - Start (UTC)
     - Layouts routed
     - End, exit status
   * - ``make signoff``
     - 12:19:02
     - 12:21:55
     - 15:09:28 (10,226 s), 0
   * - ``make grade-signoff``
     - 12:19:02
     - 12:22:03
     - 15:10:56 (10,314 s), 0

The routed DEFs have the bytes of run r16's (paths under build/):

.. code-block:: text

   9c0f769ed5bf07efa82c16079436fa763b43b4180d6689e9a6d555410bfa01da  grade-1100/fdu/8_final.def
   a8d705779a4a58a85a066e62c50cfd4580be122e29ab8fe3af7343ca806c7c0c  grade-1100/fdu_reduced/8_final.def
   cb8608e7bc0dfddb73fe053c3e56488675c2e3c5b5ad9439d1b896ec81745f56  grade-1200/fdu/8_final.def
   44cb3ca762b83c2d39f5462da697411e56d92bf165d84c3b392401a8eec027c9  grade-1200/fdu_reduced/8_final.def

Verdicts
========

The last line of each level's sign-off log:

.. code-block:: text

   SIGNOFF PASS fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_1200_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``: it wrote 23
figures per level to runs/signoff.csv, which is committed as written
(fdu and fdu_reduced from the 1.1 GHz clone, fdu_1200 and fdu_1200_reduced
from the 1.2 GHz clone). The frozen check applies only to the reduced
outlines, whose routed netlists it compares with the base's scan-inserted
netlist (0 port and 0 logic changes, spare flip-flops excepted).

The base outline's checks at 1.1 GHz, with the seconds since the level's
start at which each ended (sign-off log, excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  crossings    6 of 6 items passed, 335 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  parasitics   3 of 3 items passed, 3341 s
   PASS  electrical   13 of 13 items passed, 3341 s
   PASS  slack        45 of 45 items passed, 3343 s
   PASS  corners      11 of 11 items passed, 3343 s
   PASS  macros       11 of 11 items passed, 3480 s
   PASS  exceptions   3 of 3 items passed, 5793 s
   PASS  constrained  19 of 19 items passed, 5793 s
   PASS  clocks       16 of 16 items passed, 5793 s
   PASS  sdc          21 of 21 items passed, 5794 s
   PASS  bench        16 of 16 items passed, 7685 s
   PASS  coverage     3 of 3 items passed, 7797 s
   PASS  rtl          7 of 7 items passed, 7824 s
   PASS  routing      6 of 6 items passed, 8213 s
   PASS  power        4 of 4 items passed, 8422 s
   PASS  ir           2 of 2 items passed, 8647 s
   PASS  gatesim      24 of 24 items passed, 8874 s
   PASS  drc          3 of 3 items passed, 9043 s
   PASS  mutants      2 of 2 items passed, 9144 s
   PASS  goals        6 of 6 items passed, 0 s

Most of the time went into the simulator's compiles of the bench, the
gate-level runs and the mutants, each a single large C++ file on one core:
four levels side by side held up to eight such compiles at once, up to
7 GB each for the gate-level benches, and used swap at the peak.

Figures
=======

From the sign-off's reports (report.json of each level). Slack in ps; the
paths that touch the SRAMs rest on their typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - fdu
     - fdu_reduced
     - fdu_1200
     - fdu_1200_reduced
   * - Setup WNS func SS / TT / FF
     - +36.6 / +191.0 / +252.9
     - +60.8 / +180.6 / +245.4
     - +28.6 / +156.9 / +208.8
     - +25.6 / +152.5 / +203.0
   * - Setup WNS shift SS
     - +5,233.1
     - +5,302.2
     - +5,351.7
     - +5,302.9
   * - Hold WNS SS / TT / FF (func = shift)
     - +17.7 / +14.2 / +8.7
     - +25.3 / +15.7 / +9.0
     - +25.9 / +14.8 / +8.9
     - +27.3 / +15.6 / +8.7
   * - Utilization, placed cells
     - 47.21%, 62,377
     - 54.28%, 64,841
     - 47.31%, 62,696
     - 54.41%, 65,034
   * - Wire length, vias
     - 636,004 um, 649,517
     - 684,106 um, 673,403
     - 633,781 um, 652,558
     - 691,306 um, 688,628
   * - Routing, DRC
     - 0 violations, 0 markers judged
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power TT on the workload, leakage
     - 106.9 mW, 1.46 mW
     - 107.3 mW, 1.47 mW
     - 117.4 mW, 1.47 mW
     - 117.6 mW, 1.49 mW
   * - IR drop VDD / VSS
     - 0.84% / 0.79%
     - 0.83% / 0.75%
     - 0.89% / 0.83%
     - 0.98% / 0.88%
   * - Lines, branches covered
     - 100%, 99.76%
     - 100%, 99.76%
     - 100%, 99.76%
     - 100%, 99.76%
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - rtl compare points on random cycles
     - 7 of 40,776
     - 7 of 40,776
     - 8 of 40,776
     - 8 of 40,776

The DRC deck ran on the sign-off's draw of windows, 109 of the die's 544 in
the base outlines and 96 of 480 in the reduced ones, and the markers of the
rules that stock blocks break too are not judged (73,784 in the 1.1 GHz
base). The two surviving mutants
are the two of the implementation plan, section Mutants: director table 1's
enable held on, and bank 0's set register's clock gate held open (the
control draw).

Own checks
==========

Each make ran the project's own checks after its levels' sign-off, on the
same layouts and with the sign-off's parasitics, and every one passed, with
each fault run failing as it must: floorplan, clocks over every sink at SS
and FF, scan shift through all 16 chains, the spare flip-flops' tie-off,
four-state reset, hold buffers, spare report, hand-off views and pin order.
Their figures equal run r16's (runs/r16_release.rst, section Own checks),
which ran on layouts with the same bytes: clk insertion / skew at SS 326.8 /
56.6, 301.3 / 34.1, 293.4 / 29.1 and 299.8 / 35.7 ps; hold buffers 1,936,
1,560, 2,192 and 1,774; spare shares 1.91, 1.90, 1.98 and 1.84% of cell
area.

Release bars
============

``make release`` and ``make grade-release`` started in the same clones, on
the same commit and with the figures that the sign-off had just recorded
(runs/signoff.csv as the sign-off wrote it in each clone, whose rows for
the clone's two levels are the committed ones), as soon as each make had
ended. They ended
with exit status 0 after 9,151 s (2 h 32 min) and 9,623 s (2 h 40 min). The last
line of each level's log:

.. code-block:: text

   SIGNOFF PASS fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_1200_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on every level (25 of 25 items within its bounds of
runs/signoff.csv), so the record was not renewed.
