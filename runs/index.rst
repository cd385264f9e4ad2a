=======================
Gavia-FDU run table
=======================

.. sectnum::

Runs
====

Each layout run of the FDU is listed below with the stage it reached and its
figures. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in mode func,
with scan flip-flops, clock gates, 5% derates, 10% on the macros and 27 ps of
uncertainty, on ideal clocks and placement parasitics. Hold, DRC and the
routed area are not measured before routing, so those columns are empty.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 10 12 10 10 10

   * - Run
     - Stage reached
     - Tracker depth
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Hold (ps)
     - DRC
     - Cell area (um2)
   * - r01
     - detailed placement
     - 32
     - +71.5
     - 0
     - 0
     -
     -
     - 10,526
   * - r02
     - detailed placement
     - 16
     - +74.2
     - 0
     - 0
     -
     -
     - 9,703

Records
=======

- `r01_trial_netlist.rst`: first synthesis and placement, which set the
  tracker depth.
- `r02_depth16.rst`: synthesis and placement at tracker depth 16, the
  trial netlist's result.
