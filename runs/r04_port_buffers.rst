=====================================================
r04: port buffers, repair margins and SLVT clock gates
=====================================================

Run
===

The fixes that r03's sign-off called for went into the flow: a buffer on
every port in placement, 10% of each slew limit kept in hand by the repair
at global route with scan enable free, a hold margin of 10 ps there, and
SLVT clock gates in place of the RVT ones before the tree. The core stayed
at 333.126 x 155.79 um. The whole sign-off was started on the routed layout
and stopped once its timing, electrical, layout-independent and deck checks
up to the corners had reported, so that the next run could start. Its
bench, coverage, mutant, gate-level, power, drop and DRC results were not
read.

Result
======

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, lvs, equiv,
         crossings, parasitics, slack, corners
   FAIL  electrical   port_buffers: 4 ports meet logic with no buffer or pad
                      between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Hold now passes at every corner and the slew misses are gone. buffer_ports
had left out the scan_out ports, which scan_en at 0 makes constant, so
placement now runs it with scan enable and test mode free.

The routed layout holds 68,540 cells of 10,822.6 um2 with 205.3 um2 of taps
and 14,348 um2 of macros, 48.90% of the core, over the 48% target. Its
instance area set the core of the frozen outline (implementation plan,
section RTL freeze). The flow's own extraction gave +37.5 ps of setup slack
at the slow corner, on the director address inputs.
