=======================
Gavia-FDU run table
=======================

.. sectnum::

Runs
====

Each layout run of the FDU is listed below with the stage it reached and its
figures. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in mode func
and hold at the fast corner, with scan flip-flops, clock gates, 5% derates,
10% on the macros and 27 ps of setup and 8 ps of hold uncertainty. For r01
and r02 it is on ideal clocks and placement parasitics, and from r03 on it is
the sign-off's, on extracted wires. Overflow is that of global routing, and
DRC that of the sign-off's router check and rule deck. Global routing of
every run from r03 on left 85 to 317 tracks (r15 135 and 173, r16 151 to 205, r18 139 to 191) over the 25% derated capacity,
all on edges with free tracks, so no edge was short of tracks, and detailed
routing ended with no violation. r08 and r09 were timed by the sign-off's
timing checks alone, r10 is release 1.0, r11 release 1.1, r12 release
1.2, the functional ECO on r11's routed layouts, and r13 release 1.3, the
spare cells on r12's, r14 release 1.4, the metal-only ECO on r13's, and
r15 release 1.5, the 1.2 GHz grade laid out anew and timed at 833 ps, and
r16 release 1.6, both grades laid out anew from its sources, r17 the
sign-off of r16's layouts, built again with the same bytes, and r18
release 1.7, both grades laid out anew and signed off. For
r12 to r14 the overflow column is the ECO stage's incremental global
routing, whose log reports no overflow.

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
   * - r03
     - GDS, sign-off
     - 16
     - +35.2
     - 0
     - 0
     - -1.3
     - 0
     - 10,918
   * - r04
     - GDS, sign-off stopped
     - 16
     - +37.5 (flow)
     - 0
     - 0
     - met
     - not run
     - 10,823
   * - r05
     - GDS, sign-off stopped
     - 16
     - +73.6
     - 0
     - 0
     - +4.4
     - not run
     - 10,933
   * - r06
     - GDS, sign-off PASS
     - 16
     - +38.8
     - 0
     - 0
     - +2.1
     - 0 (router)
     - 11,086
   * - r08
     - GDS, timing only
     - 16
     - +35.0
     - 0
     - 0
     - -0.1
     - not run
     - 10,433
   * - r09
     - GDS, timing only
     - 16
     - +34.4
     - 0
     - 0
     - +1.3
     - not run
     - 10,680
   * - r10
     - GDS, sign-off PASS
     - 16
     - +55.2
     - 0
     - 0
     - +9.2
     - 0
     - 10,252
   * - r11
     - GDS, sign-off PASS
     - 16
     - +79.6
     - 0
     - 0
     - +9.1
     - 0
     - 10,181
   * - r12
     - ECO, GDS, sign-off PASS
     - 16
     - +59.2
     - 0
     - 0
     - +9.0
     - 0
     - 10,188
   * - r13
     - ECO, GDS, sign-off PASS
     - 16
     - +58.9
     - 0
     - 0
     - +9.0
     - 0
     - 10,378
   * - r14
     - metal ECO, GDS, sign-off PASS
     - 16
     - +58.9
     - 0
     - 0
     - +9.2
     - 0
     - 10,378
   * - r15
     - GDS, sign-off PASS at 833 ps
     - 16
     - +25.4
     - 0
     - 135
     - +8.4
     - 0
     - 10,371
   * - r16
     - GDS, sign-off PASS in r17, 909 ps
     - 16
     - +36.6
     - 0
     - 151
     - +8.7
     - 0
     - 10,404
   * - r16
     - GDS, sign-off PASS in r17, 833 ps
     - 16
     - +28.6
     - 0
     - 205
     - +8.9
     - 0
     - 10,461
   * - r18
     - GDS, sign-off PASS, 909 ps
     - 16
     - +44.1
     - 0
     - 171
     - +9.4
     - 0
     - 10,472
   * - r18
     - GDS, sign-off PASS, 833 ps
     - 16
     - +32.1
     - 0
     - 191
     - +6.6
     - 0
     - 10,489

The reduced outline's runs are listed below with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 10 12 10 10 10

   * - Run
     - Stage reached
     - Outline
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Hold (ps)
     - DRC
     - Cell area (um2)
   * - r07
     - GDS, sign-off PASS
     - reduced
     - +56.8
     - 0
     - 0
     - +6.9
     - 0 (router)
     - 11,047
   * - r08
     - GDS, timing only
     - reduced
     - +20.9
     - 0
     - 0
     - +1.1
     - not run
     - 10,539
   * - r09
     - GDS, timing only
     - reduced
     - +33.0
     - 0
     - 0
     - +2.8
     - not run
     - 10,761
   * - r10
     - GDS, sign-off PASS
     - reduced
     - +57.2
     - 0
     - 0
     - +6.4
     - 0
     - 10,334
   * - r11
     - GDS, sign-off PASS
     - reduced
     - +69.8
     - 0
     - 0
     - +8.1
     - 0
     - 10,248
   * - r12
     - ECO, GDS, sign-off PASS
     - reduced
     - +27.8
     - 0
     - 0
     - +9.2
     - 0
     - 10,256
   * - r13
     - ECO, GDS, sign-off PASS
     - reduced
     - +26.6
     - 0
     - 0
     - +7.9
     - 0
     - 10,452
   * - r14
     - metal ECO, GDS, sign-off PASS
     - reduced
     - +26.6
     - 0
     - 0
     - +8.4
     - 0
     - 10,452
   * - r15
     - GDS, sign-off PASS at 833 ps
     - reduced
     - +22.2
     - 0
     - 173
     - +9.0
     - 0
     - 10,504
   * - r16
     - GDS, sign-off PASS in r17, 909 ps
     - reduced
     - +60.8
     - 0
     - 177
     - +9.0
     - 0
     - 10,517
   * - r16
     - GDS, sign-off PASS in r17, 833 ps
     - reduced
     - +25.6
     - 0
     - 170
     - +8.7
     - 0
     - 10,577
   * - r18
     - GDS, sign-off PASS, 909 ps
     - reduced
     - +38.9
     - 0
     - 139
     - +8.8
     - 0
     - 10,563
   * - r18
     - GDS, sign-off PASS, 833 ps
     - reduced
     - +43.1
     - 0
     - 176
     - +9.2
     - 0
     - 10,576

Records
=======

- `r01_trial_netlist.rst`: first synthesis and placement, which set the
  tracker depth.
- `r02_depth16.rst`: synthesis and placement at tracker depth 16, the
  trial netlist's result.
- `r03_first_pass.rst`: the first routed layout and its sign-off, with the
  clock tree and hold findings.
- `r04_port_buffers.rst`: the fixes of r03's misses, whose routed area set
  the frozen outline.
- `r05_frozen_outline.rst`: the first frozen outline, stopped for its aspect
  ratio.
- `r06_frozen_outline.rst`: the frozen outline and its whole sign-off,
  SIGNOFF PASS with the record of its figures.
- `r07_reduced_outline.rst`: the reduced outline from the frozen netlist,
  its clock tree fixes and its whole sign-off.
- `r08_hold_margin.rst`: hold repaired once after global routing at 5 ps of
  margin, with delay cells, and the bank regions removed before the trees.
- `r09_hold_classes.rst`: the margin restored, hold buffers by class, and
  the shift paths between chain neighbours by clock gate.
- `r10_release.rst`: release 1.0, both outlines rebuilt from a clean clone
  with chains stitched by clock gate, their whole sign-offs and the release
  runs.
- `r11_release.rst`: release 1.1, the clock check over every sink, the clk
  tree balanced for the macro pins, hold repaired only where it misses and
  again after detailed routing, and macro inputs padded on short branches.
- `r12_release.rst`: release 1.2, the stale and moved verdict bits as a
  logic ECO and the ECO stage on release 1.1's routed layouts, with their
  whole sign-offs, the frozen check against the start and the release runs.
- `r13_release.rst`: release 1.3, spare-cell clusters added by the ECO
  stage on release 1.2's routed layouts, the spare report, the end of make
  signoff, and the whole sign-offs and release runs.
- `r14_release.rst`: release 1.4, the stub-disable bit as a metal-only ECO
  through release 1.3's spares, the query, cut-back and held routing, make
  signoff from an empty build folder, and the whole sign-offs.
- `r15_grade.rst`: release 1.5, the 1.2 GHz grade of both outlines laid out
  anew from release 1.4's sources at 833 ps, the trials and path groups at
  global placement, make grade-signoff from an empty build folder, the
  whole sign-offs and the release runs; pictures r15_routing.png and
  r15_floorplan.png.
- `r16_release.rst`: release 1.6, the guards for applied owner changes at a
  link reset, both clock grades laid out anew from release 1.6's sources,
  the latency of new flows offered back to back, and the first sign-off
  runs, which did not end; picture r16_routing.png.
- `r17_signoff.rst`: the sign-off of release 1.6's four layouts, make
  signoff and make grade-signoff from empty build folders, SIGNOFF PASS on
  all four levels with the figures recorded, and the release bars passed.
- `r18_release.rst`: release 1.7, the resync answer and the wait for it
  after a core reset, both clock grades laid out anew from its sources and
  signed off from empty build folders, SIGNOFF PASS on all four levels with
  the figures recorded; picture r18_routing.png.
