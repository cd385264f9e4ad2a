====================================================
r10: release 1.0, both outlines from a clean clone
====================================================

Run
===

Commit 7039422, cloned fresh, with an empty build folder. ``make signoff``
synthesized the RTL, laid out the base to its global placement, and then
built each outline to the GDS and signed it off side by side: the whole
sign-off with ``--record`` on seven cores each, followed by the project's
own checks, the hand-off views and the hold buffer count. It ended with the
pin order of both outlines against doc/pin_order.txt. ``make release`` then
applied the release bars to both routed outlines. Layout stages ran on four
threads each and synthesis on one. runs/signoff.csv is the one that this run
recorded.

The flow changes since r06 and r07 are those of r08 and r09 and two more:
each scan chain takes the flip-flops of one clock gate in one run, and hold
is padded with delay cells where 40 ps of setup slack remains and with
buffers after that. The RTL is the frozen RTL of commit 5794ea4. The frozen
scan-inserted netlist, which the base's global placement writes and from
which the reduced outline is laid out, has a new chain order and this
SHA-256:

.. code-block:: text

   210b4db6f395c2f359bd761071f421eb26ed7de4cbf266f15f08c5a2106fcc9d  build/fdu/3_global_place.v

The base's routed DEF, the reduced outline's routed DEF and the frozen
netlist are equal by checksum to those that the same flow files built in
the working folder before the clone.

Wall time
=========

The wall times of the stages and runs are listed below, from the files'
times and the command's own log.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Base
     - Reduced
   * - Synthesis
     - 13 s
     -
   * - Floorplan
     - 5 s
     - 3 s
   * - Global placement
     - 49 s
     - 35 s
   * - Detailed placement
     - 34 s
     - 33 s
   * - Clock trees
     - 57 s
     - 66 s
   * - Global routing
     - 35 s
     - 41 s
   * - Detailed routing
     - 33 s
     - 35 s
   * - Fill and final reports
     - 12 s
     - 11 s
   * - GDS merge
     - 97 s
     - 107 s
   * - Whole sign-off, seven cores
     - 74 min 12 s
     - 69 min 22 s
   * - Own checks, views and hold buffer count
     - 8 min 36 s
     - 8 min 55 s
   * - ``make signoff`` in all
     - 88 min 26 s
     -
   * - ``make release``, both side by side
     - 69 min 54 s
     -

Verdicts
========

The verdicts of the whole sign-offs with ``--record``, then of the release
runs, whose record check compares each figure with the recorded one, are
below.

.. code-block:: text

   SIGNOFF PASS fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both routed layouts: floorplan, pins and
SLVT share, insertion and skew at both corners on the sign-off's
parasitics, scan shift through all 16 chains, the four-state reset check,
the views with their check (and its run on faulty views, which it must
reject), and the pin order of both outlines. The kit has no antenna rules,
and no level is hardened below ``fdu``.

Figures
=======

The sign-off's figures of both outlines are listed below, in ps unless
stated otherwise. Insertion and skew are the project's clock check on the
sign-off's parasitics, without derates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Base
     - Reduced
   * - Setup WNS, func SS / TT / FF
     - 0
     - +55.2 / +198.8 / +259.5
     - +57.2 / +208.0 / +264.8
   * - Setup WNS, shift SS / TT / FF
     - 0
     - +5,376.8 / +5,525.0 / +5,605.6
     - +5,359.5 / +5,534.5 / +5,636.9
   * - Hold WNS, func and shift, SS / TT / FF
     - 0
     - +27.0 / +15.2 / +9.2
     - +26.6 / +14.4 / +6.4
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - clk insertion / skew, SS
     - 350 / 80
     - 334.7 / 50.5
     - 287.4 / 30.5
   * - clk insertion / skew, FF
     - 350 / 80
     - 223.3 / 30.6
     - 194.3 / 22.2
   * - bp_clk insertion / skew, SS
     - 350 / 80
     - 225.1 / 8.1
     - 222.2 / 8.0
   * - bp_clk insertion / skew, FF
     - 350 / 80
     - 157.7 / 6.1
     - 155.7 / 5.3
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.81% / 0.75%
     - 0.82% / 0.75%
   * - Utilization
     - 48.0% / 55.0%
     - 46.92%
     - 53.89%
   * - Cells, cell area
     -
     - 62,326, 10,252 um2
     - 63,790, 10,334 um2
   * - SLVT share
     - 28%
     - 2.5%
     - 4.0%
   * - Die
     - 53,900 to 53,950 / 47,100 to 47,150 um2
     - 338.04 x 159.57 um, 53,941 um2
     - 295.38 x 159.57 um, 47,134 um2
   * - Global routing, tracks over derated capacity
     - no edge short
     - 85, none short
     - 181, none short
   * - Router violations, opens, shorts; DRC markers judged
     - 0
     - 0, 0, 0; 0
     - 0, 0, 0; 0
   * - Power (typical SRAM views, estimate)
     -
     - 107.0 mW
     - 107.0 mW

The picture of the base is the one in the README, and that of the reduced
outline is below.

.. image:: r10_layout.png
   :alt: Routed layout of the reduced outline, run r10

Hold buffers
============

The hold buffers by class, before (r06 and r07) and after, are listed below
(``make hold-buffers``, and the same script on the r06 and r07 DEFs). The
slack is the worst hold slack at the fast corner of the class's padded pins
with every hold buffer taken out, on wires estimated from the placement.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class: buffers (worst slack)
     - r06 base
     - r10 base
     - r07 reduced
     - r10 reduced
   * - fakeram_256x128 address, data, enables
     - 79 (-9.5)
     - 139 (-10.4)
     - 85 (-0.5)
     - 118 (-15.9)
   * - fakeram7_64x256 address, data, enables
     - 27 (-23.9)
     - 18 (-11.7)
     - 6 (-12.2)
     - 5 (-8.1)
   * - Shift paths
     - 7,955 (-25.5)
     - 594 (-24.6)
     - 6,792 (-27.2)
     - 555 (-13.9)
   * - Input ports
     - 1,057 (-37.9)
     - 478 (-39.1)
     - 987 (-37.6)
     - 111 (-36.0)
   * - Output ports
     - 0
     - 49 (+45.4)
     - 0
     - 0
   * - Other register paths
     - 4,412 (-37.9)
     - 3,131 (-40.3)
     - 2,852 (-37.5)
     - 2,061 (-36.0)
   * - All, and their area
     - 13,530, 1,084.8 um2
     - 4,409, 302.6 um2
     - 10,722, 857.0 um2
     - 2,850, 199.9 um2

The masks of both macro types take no hold buffer in any layout. The 49
buffers at output ports of the base pad pins whose hold slack before repair,
as this count estimates it, is 45 ps or more; the router's estimate during
repair gave them less, and the count does not show why.

Utilization bound
=================

The floorplan check now ends its band at the target itself. Run on the
routed layouts of r06 and r07 it fails, as below, and on those of r10 it
passes.

.. code-block:: text

   utilization      48.50 % (cells 11086, taps 207, macros 14348 um2)
   check failed: utilization 48.50 % lies outside 42.0 to 48.0 %
   floorplan: 1 checks failed

   utilization      55.43 % (cells 11047, taps 190, macros 14348 um2)
   check failed: utilization 55.43 % lies outside 49.0 to 55.0 %
   floorplan: 1 checks failed

Against r06 and r07
===================

The main figures before and after are listed below, in ps unless stated
otherwise, with the clock figures from the project's clock check on the
sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - r06 base
     - r10 base
     - r07 reduced
     - r10 reduced
   * - Hold buffers
     - 13,530
     - 4,409
     - 10,722
     - 2,850
   * - Cell area (um2)
     - 11,086
     - 10,252
     - 11,047
     - 10,334
   * - Utilization
     - 48.50%
     - 46.92%
     - 55.43%
     - 53.89%
   * - Setup, func SS / TT / FF
     - +38.8 / +190.0 / +252.7
     - +55.2 / +198.8 / +259.5
     - +56.8 / +177.7 / +238.3
     - +57.2 / +208.0 / +264.8
   * - Hold, SS / TT / FF
     - +14.9 / +9.7 / +2.1
     - +27.0 / +15.2 / +9.2
     - +19.9 / +11.0 / +6.9
     - +26.6 / +14.4 / +6.4
   * - clk insertion / skew, SS
     - 317.3 / 37.0
     - 334.7 / 50.5
     - 329.1 / 62.6
     - 287.4 / 30.5
   * - clk insertion / skew, FF
     - 211.0 / 27.8
     - 223.3 / 30.6
     - 219.3 / 37.5
     - 194.3 / 22.2
   * - IR drop, VDD / VSS
     - 0.92% / 0.75%
     - 0.81% / 0.75%
     - 0.82% / 1.13%
     - 0.82% / 0.75%

Every figure of the base is at least as good as r06's but those of its clock
trees: clk has 334.7 ps of insertion and 50.5 ps of skew at the slow corner
against 317.3 and 37.0 (223.3 and 30.6 at the fast corner against 211.0 and
27.8), and bp_clk 6.1 ps of skew at the fast corner against 4.1.
Five macros hang their clock buffers on the net that drives the leaves
clkbuf_leaf_65_clk and clkbuf_leaf_66_clk, the nearest ungated leaves to
banks 0 and 1 and to the director pair, 64 to 67 um from the director's clock
pins. The load makes those two leaves and their 22 registers the latest of
the tree, at 333 to 335 ps, and the five macros reach 337 to 348 ps, inside
the 80 ps window of the earliest register (284 ps). In the reduced outline
every figure is at least as good as r07's but hold at the fast corner,
+6.4 ps against +6.9 ps, on the write data of u_bank1.u_ram1.u_macro. Both
stay listed in the plan's open items.
