====================================================
r07: the reduced outline, 293.22 x 157.41 um
====================================================

Run
===

The frozen scan-inserted netlist, the base's netlist after global placement
with its chains stitched, in the outline without the east strip: core
293.22 x 157.41 um (5,430 sites, 1.863:1), die 295.38 x 159.57 um. Macros
keep their places, pins are copied from the base, the east ones 42.66 um
west. The flow ran from the floorplan to the GDS (``make final
VARIANT=reduced``), then ``signoff run`` whole on its own configuration and
the project's own checks.

Layout
======

.. code-block:: text

   core           293.220 x 157.410 um, 46156 um2
   cells          72399, 11046.6 um2
   taps           189.7 um2
   macros         14348.0 um2
   utilization    55.43 %
   threshold SL   5894 cells, 8.1 %

Utilization is 55.43%, since the strip was sized for 55% at the base's
instance area of the RTL freeze and the routed cells grew by 2.1% since then,
most of it in hold buffers. The floorplan check takes the same 0.5 point
tolerance over the target as for the base, and passes. All 814 pins match
the base's: west, north and south at the same coordinates, east 42.66 um
west in the same order.

Global routing left 317 tracks over the derated capacity on 315 gcell edges,
none short of tracks. The tightest spot, at (101.5, 128.8) um in the channel
between the two director macros, reached 106% of what detailed routing can
fill, and 0.3% of the die was over 100%. Detailed routing ended with no
violation.

.. image:: r07_layout.png
   :alt: Routed layout of run r07

What was changed on the way
===========================

The first routed layout of this outline had a clk skew of 84 ps at the slow
corner on the flow's extraction, over the 80 ps limit. The latest sinks were
bank 2's set registers at 351 ps.

.. code-block:: text

   1060.3 ^ u_bank2.u_set_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
   1111.8 ^ u_bank2.u_set_gate.u_icg/GCLK    slew 113.7 ps, 10.4 fF
   1117.3 ^ clkbuf_0_u_bank2__0227_/A (BUFx24_ASAP7_75t_SL)

The clock gate sat 26 um above the south edge, low in bank 2's channel and
inside the bank's region, and the first buffer of its tree 61 um north of
it, at the channel's end, so the X1 gate drove the whole wire. Moving that
buffer to its gate, first without joining the bank's group, left it where
it was, since legalization keeps every cell outside the group out of the
region. Moving it into the group took the skew to 46 ps. Moving every gate's
first buffer over 10 um away also moved bank 3's 22 um branch in the base,
which the tree builder had balanced, and raised the base's routed skew from
36 to 55 ps, so that rule moved only buffers over 30 um away.

The first whole sign-off then failed the frozen check with 2,682 logic
changes: setup repair had rebuilt cones of logic (1,186 cells named remap).
Each stage of this outline now reads the design with the setting that keeps
its logic, so repair only sizes and buffers. The frozen table had first
started from the base's routed DEF, whose own repairs then counted as
changes too, so it starts from the frozen netlist, and the pin order is
held by the floorplan check's comparison with the base's pins.

The second whole sign-off failed only its clock slew check, at the typical
corner.

.. code-block:: text

   FAIL  clocks  14 of 16 items passed
         fail slew/func/TT: 71.444 ps (at most 60), u_bank1.set_entry[218]$_SDFF_PP0_/CLK; 127 of 12844 pins over
   SIGNOFF FAIL fdu_reduced (not signed off): 28 passed; failed: clocks

In this outline the placer put the set registers of banks 0 to 3 inside
their channels, where the base had put them north of the bank row. Every
tree buffer of those registers stood at the channel's north end for the
same reason as bank 2's, and bank 1's leaves drove their registers over up
to 84 um. The rule for the gate's first buffer gave way to a general one:
a tree buffer whose loads all belong to one bank and lie on average inside
its region, while it lies outside, joins the bank's group at its loads'
centre, leaves first. It moved 47 buffers in this outline and none in the
base, whose layout stays that of r06.

The clock figures below are the project's clock check at the slow corner on
the flow's extraction, and the worst register clock slew at the typical
corner, measured with the flow's extraction as well.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - clk insertion (ps)
     - clk skew (ps)
     - Remapped cells
     - Clock slew TT (ps)
   * - First route
     - 334.4
     - 84.0
     - 1,186
     - not measured
   * - Gate buffer moved, outside the group
     - 339.3
     - 88.2
     - 1,186
     - not measured
   * - Gate buffers over 30 um moved into the group
     - 297.3
     - 45.6
     - 1,186
     - not measured
   * - Logic kept
     - 317.7
     - 56.2
     - 0
     - 71.4 (sign-off)
   * - Channel buffers in their bank's group (this run)
     - 324.5
     - 62.9
     - 0
     - 40.9

Sign-off
========

The third whole run, on this layout with ``--record``, passed. The worst
slack of each mode and corner is listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +56.8
     - +177.7
     - +238.3
     - +19.9
     - +6.9
   * - shift
     - +5,137
     - +5,347
     - +5,460
     - +19.9
     - +6.9

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, frozen, equiv,
         crossings, lvs, coverage, bench, electrical, parasitics, slack,
         corners, rtl, macros, routing, gatesim, power, ir, drc, mutants,
         clocks, sdc, exceptions, constrained, goals
   N/A   record  20 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=47134 core_area_um2=46156 cell_area_um2=11047
            power_mw=108.33 setup_slack_ns=0.056773 hold_slack_ns=0.006868
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The frozen check compared the routed netlist with the frozen netlist and
found only sizes and buffers changed (16,893 cells added, 566 removed and
5,169 resized), and the equivalence check proved the routed netlist equal
to the frozen netlist. The static drop was 5.71 mV on VDD (0.82%) and 7.92
mV on VSS (1.13%), and the sign-off's worst register clock slew 28.5 ps.
The rule deck found no marker beyond the stock blocks', and the router check
no violation.

The project's own checks on this layout pass: floorplan, pins against the
base and SLVT share, scan shift through all 16 chains, the four-state reset
check, the hand-off views with their check, and the pin order. The clock
check on the sign-off's parasitics reads as below.

.. code-block:: text

   bp_clk slow     insertion 223.6 ps, earliest 214.4 ps, skew   9.1 ps, 667 sinks
   clk    slow     insertion 329.1 ps, earliest 266.6 ps, skew  62.6 ps, 12177 sinks
   bp_clk fast     insertion 153.7 ps, earliest 148.8 ps, skew   4.8 ps, 667 sinks
   clk    fast     insertion 219.3 ps, earliest 181.8 ps, skew  37.5 ps, 12177 sinks

What to watch
=============

1. clk insertion is 329 ps at the slow corner, 21 ps inside the 350 ps
   limit, and its skew 63 ps, 17 ps inside 80 ps. The bank channels' tree
   buffers were moved after the tree was balanced, and a tree built with
   them in the channels from the start would balance better.
2. Utilization is 55.43%, 0.43 points over the 55% target, from the hold
   buffers that the base carries too.
