=================================================
r05: the first frozen outline, at 2.141:1
=================================================

Run
===

The core was sized from r04's routed instance area for 48% utilization:
336.474 x 157.14 um (6,231 sites, 582 rows). Placement now buffers scan_out
too. The whole sign-off was started on the routed layout.

Result
======

Every check that reported before the run was stopped passed: lock, placement,
size, structure, design, grid, crossings, lvs, equiv, electrical, parasitics,
slack, corners, rtl, bench, macros, coverage, routing, power, gatesim,
exceptions, clocks, constrained and sdc. Mutants, ir and drc had not reported.
Setup at the slow corner in func had +73.6 ps and hold at the fast corner
+4.4 ps. The routed layout used 48.20% of the core, with 4,523 SLVT cells
(6.5%).

The CI dry run on a clean clone then failed the floorplan check on the
globally placed layout: the core's 2.141:1 lies 7.05% from 2:1, over the 7%
that the plan allows. The run was stopped and the core moved to the next
grid point within it, 335.88 x 157.41 um (6,220 sites, 583 rows), 2.134:1.
