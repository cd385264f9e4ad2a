=======================================
r01: first synthesis and placement
=======================================

Run
===

The first full synthesis of the unit ran at the slow corner with scan-ready
flip-flops, clock gating and registers kept under their RTL names, followed
by the floorplan, global placement with scan stitching, repair and detailed
placement. The tracker depth was 32, as planned.

Result
======

Synthesis gave 56,477 cells against the planned 50,000. The units that
exceed the plan's figures are the input unit (4,817 cells against 2,500,
from its four 384-bit register ranks) and the core's queues. The tracker
took 4,337 cells, about 135 per entry.

Placement met timing on the core outline of the time (338.472 by
158.22 um). The worst paths ran through the rebuild engine's card fetch and
the bank compare, all with positive slack.

.. code-block:: text

   core           338.472 x 158.220 um, 53553 um2
   utilization    46.84 %
   setup wns      71.5 ps
   setup tns      0.0 ps

Decision
========

The tracker depth is the sizing parameter, from 16 to 48. Depth 16 comes
nearest to 50,000 cells and was set for the next run (r02). No other
function was changed to reach the size.

The sign-off crossing check, run on this netlist, failed with about 4,200
items under the core reset: synthesis had folded the reset synchronizer's
test-mode bypass into a gate with a redundant term, so the raw reset reached
registers structurally with test_mode at 0. The bypass is now built from an
inverter and an AO22 instantiated by name.
