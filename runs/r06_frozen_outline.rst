====================================================
r06: the frozen outline, 335.88 x 157.41 um
====================================================

Run
===

The frozen RTL (commit 5794ea4) on the core of the RTL freeze, 335.88 x
157.41 um, through the whole flow to the GDS, then ``signoff run`` whole and
the project's own checks on the routed layout.

Layout
======

.. code-block:: text

   core           335.880 x 157.410 um, 52871 um2
   cells          71657, 11086.2 um2
   taps           206.8 um2
   macros         14348.0 um2
   utilization    48.50 %
   threshold SL   2800 cells, 3.9 %

Utilization came out 0.5 points over the 48% target, because this placement
took more hold buffers (11,086 um2 of cells against r04's 10,823 um2). The
floorplan check's tolerance ends at 48.5%, and it passes.

The project's clock check, on the flow's own extraction of this layout, reads
as follows. Every figure is within 350 ps of insertion and 80 ps of skew.

.. code-block:: text

   bp_clk slow     insertion 226.0 ps, earliest 213.6 ps, skew  12.4 ps, 667 sinks
   clk    slow     insertion 310.9 ps, earliest 275.1 ps, skew  35.8 ps, 12177 sinks
   bp_clk fast     insertion 156.3 ps, earliest 150.8 ps, skew   5.4 ps, 667 sinks
   clk    fast     insertion 202.1 ps, earliest 179.8 ps, skew  22.2 ps, 12177 sinks

Global routing left 213 tracks over the derated capacity on 212 gcell
edges, all with free tracks. The tightest spot, at (180, 71) um in the band
between the bank row and the director pair where the read sets cross to the
decision logic, reached 103% of what detailed routing can fill, and no part
of the die was over 100%. Detailed routing ended with no violation. The
picture of this layout is the one in the README.

Sign-off
========

The worst slack of each mode and corner, from the sign-off's timing reports,
is listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +38.8
     - +252.7
     - +14.9
     - +2.1
   * - shift
     - +5345
     - +5620
     - +14.9
     - +2.1

The first whole run's verdict is below. Every check passed but record,
which needs runs/signoff.csv, the record of the main figures.

.. code-block:: text

   FAIL  record  runs/signoff.csv has no row for fdu: run once with --record
   SIGNOFF FAIL fdu (not signed off): 28 passed; failed: record

A second whole run of the same layout with ``--record`` wrote
runs/signoff.csv and ended as below. Its figures equal the first run's.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, lvs,
         equiv, electrical, parasitics, slack, corners, rtl, power, ir,
         coverage, bench, macros, exceptions, clocks, constrained, routing,
         sdc, gatesim, drc, mutants, goals
   N/A   record  20 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=53941 core_area_um2=52871 cell_area_um2=11086
            power_mw=108.52 setup_slack_ns=0.038806 hold_slack_ns=0.002134
   SIGNOFF PASS fdu: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

The project's clock check on the sign-off's own parasitics of this run
(``make check-clocks`` with SPEF_DIR at its parasitics folder) passed at
both corners.

.. code-block:: text

   bp_clk slow     insertion 229.6 ps, earliest 219.7 ps, skew   9.9 ps, 667 sinks
   clk    slow     insertion 317.3 ps, earliest 280.3 ps, skew  37.0 ps, 12177 sinks
   bp_clk fast     insertion 159.7 ps, earliest 155.7 ps, skew   4.1 ps, 667 sinks
   clk    fast     insertion 211.0 ps, earliest 183.2 ps, skew  27.8 ps, 12177 sinks

The static drop, fed over the 16 M9 pin shapes of each rail, was 6.46 mV on
VDD (0.92%) and 5.27 mV on VSS.

The project's other checks on the routed layout (``make signoff`` after the
sign-off) pass: floorplan, pins and SLVT share, scan shift through all 16
chains, the four-state reset check, and the hand-off views with their check.
The scan shift check first failed on the routed netlist, with every chain
open at its end: it found a scan_out port only behind an assign statement,
and the routed netlist drives each scan_out straight from its output
buffer. With that fixed it passes on the placed and the routed netlists,
and its faulty case still fails as it must.

What to fix first
=================

1. Done: the whole run with ``--record``, and runs/signoff.csv committed.
2. Hold buffers: about 10,000, two per endpoint, most on input ports against
   the mean clock arrival, on shift paths and on SRAM data inputs. They
   hold utilization at the edge of its tolerance.
3. The outline reduction, whose east strip leaves 25.5 um of rows east of
   the bank row.
