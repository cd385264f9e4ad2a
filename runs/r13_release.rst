====================================================
r13: release 1.3, spare cells by the ECO stage
====================================================

Run
===

Release 1.3 adds spare-cell clusters to the base layers of both outlines
(implementation plan, section Spare cells) as an ECO on release 1.2's routed
layouts. ``make signoff`` on commit 5ba70f0 took release 1.2 from its
commit 5c600f6 under build/release-1.3/start, whose own make builds release
1.1 from commit b4b7510 in turn, checked both routed DEFs against their
SHA-256, took the ECO stage's layouts, and signed off both outlines side by
side with
``--record`` on seven cores each, each followed by the project's own checks,
and then checked the pin order of both. It ended by itself with exit status
0. The figures that it recorded equal those of the first run on the same
layouts, which commit 5ba70f0 holds in runs/signoff.csv, so ``make
release`` ran on the same commit and applied the release bars to both
outlines.

The start had been built in the same build folder earlier in the session,
first with the start's make commands typed by hand and then by
scripts/eco_start.sh, and the ECO stage's layouts by ``make eco`` on the
same inputs (stage scripts, start and configuration of commit 5ba70f0), so
the stamps of ``make signoff`` took them again rather than building them
anew. A clean build folder was not used for this run. Building the start
from nothing (release 1.1 from its commit, then release 1.2's ECO) took
about 12 minutes for the base and 14 for both outlines, on four threads
each, by the file times of that build.

The start was checked against the SHA-256 of release 1.2's routed DEFs,
recorded in r12, and matched for both outlines. The reduced outline is
compared with release 1.2's frozen netlist, which the start's own make built
again and which has the SHA-256 that r12 recorded.

.. code-block:: text

   e0f46ea48b0ae51ceaad29112dbd3f5d898e91906ef0a1fe2f2b8441519241f8  start/source/build/release-1.2/fdu/8_final.def
   06e823a3f09360b405b1af2fb2d665f58a8042422ec5478b0ee7a4c1fc43f26e  start/source/build/release-1.2/fdu_reduced/8_final.def
   d3ea2647c111fb1870e3ea446cf3ccef2e1e490f9afc0c3d069695b73d95be6f  start/source/build/release-1.2/logic/eco.v
   9b65630069abb597b89ff1651d6c8fbff0cfaf1d25a55e1821108b948954414d  fdu/8_final.def
   8b6b8162c61236e11826757ca290bf19591d0f4036896888cc7bf5693889b82b  fdu_reduced/8_final.def

The paths are under build/release-1.3.

Spares
======

The ECO stage (flow/eco.tcl with eco/release-1.3/spares.tcl) took out the
fill, seeded clusters over the control units, covered the rest of the
standard cells, placed and legalized every cluster with all start cells
locked, measured the legalized clusters, routed the tie nets and put the
fill back where no spare stands. Its figures are below, from the stage's
log.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base
     - Reduced
   * - Standard cells served
     - 60,721
     - 63,078
   * - Clusters seeded over the control units
     - 28
     - 29
   * - Clusters after the cover (17 um from a cluster's middle)
     - 117
     - 120
   * - Clusters added after legalization (bound over 20 um)
     - 0 (largest bound 19.9 um)
     - 1 (bound 20.5 um, then 19.5 um)
   * - Clusters and spare cells
     - 117, 1,605
     - 121, 1,660
   * - Spare area, share of the other standard cells
     - 189.8 um2, 1.86%
     - 196.4 um2, 1.91%
   * - Largest spread of a cluster's cells about its middle
     - 4.3 um
     - 4.0 um
   * - Nets routed by the stage (tie nets)
     - 117
     - 121
   * - Fill cells taken out, put back where they stood
     - 131,120, 129,517
     - 111,953, 110,346
   * - Start cells moved, resized, removed (stage's count)
     - 0, 0, 0
     - 0, 0, 0
   * - Stage run time, four threads, both outlines side by side
     - 19 s
     - 20 s

The spares by type and the largest distance from any standard cell to the
nearest spare of each type are below, from the spare report
(``make check-spares ECO=1``, scripts/spare_report.py), which passed on both
outlines against the plan's 20 um. Distances are Manhattan, between cell
centres. The control clusters carry the second buffer, XOR and flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Type
     - Base count
     - Base largest (um)
     - Reduced count
     - Reduced largest (um)
   * - INVx2
     - 234
     - 18.0
     - 242
     - 18.1
   * - BUFx4
     - 145
     - 17.7
     - 150
     - 17.3
   * - NAND2x1
     - 234
     - 17.4
     - 242
     - 16.7
   * - NOR2x1
     - 234
     - 17.3
     - 242
     - 16.8
   * - AOI22x1
     - 117
     - 17.8
     - 121
     - 18.3
   * - OAI22x1
     - 117
     - 18.5
     - 121
     - 18.1
   * - XOR2x2
     - 145
     - 18.2
     - 150
     - 17.1
   * - SDFHx1
     - 145
     - 18.4
     - 150
     - 17.4
   * - TIELOx1
     - 117
     - 18.0
     - 121
     - 17.8
   * - TIEHIx1
     - 117
     - 18.2
     - 121
     - 17.9

The spares by region of the floorplan are below, from the same report.
Every region holds clusters, the four bank channels and the director
channel among them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Region
     - Base spares
     - Base flip-flops
     - Reduced spares
     - Reduced flip-flops
   * - West
     - 417
     - 32
     - 429
     - 33
   * - Band above the banks
     - 293
     - 28
     - 339
     - 36
   * - North, beside the directors
     - 299
     - 33
     - 310
     - 33
   * - East
     - 320
     - 30
     - 154
     - 15
   * - Bank channels 0, 1, 2, 3
     - 78, 52, 52, 52
     - 6, 4, 4, 4
     - 104, 87, 104, 78
     - 8, 6, 8, 6
   * - Director channel
     - 42
     - 4
     - 55
     - 5

The README's picture shows the base outline's clusters as black squares
over the cell density; ``make image ECO=1 VARIANT=reduced`` draws the
reduced one.

Causes and fixes
================

make signoff in r12. The log of r12's ``make signoff`` was not kept, and the
command runner of the session that ran it was interrupted while the
outlines' sign-offs ran, which stopped the top-level make. The recipe
started the base outline's job in the background and the reduced outline's
in the foreground, both in make's own process group. On SIGTERM make passes
the signal only to the recipe's shell, which ends, and the two jobs, which
get no signal, run on to the end as orphans, so the sign-offs and own checks
finished and the pin order after them never ran. A trial with the same
recipe and two 12-second stand-in jobs showed it: with SIGTERM sent to make
after 3 s, make ended at once with status 143, both stand-ins finished 9 s
later, and the step after them never ran.

The recipe now starts the start build, the changed sources' synthesis and
both outlines each in a session of its own (setsid) and waits for them. A
trap on SIGTERM, SIGINT and SIGHUP stops every job's process group, waits
for them and ends with the signal's status, and the log ends with a line
``make signoff: exit status N`` in every case. The same trial with the new
recipe stopped both stand-ins at once and ended with ``make signoff: stopped
by SIGTERM`` and ``make signoff: exit status 143``. make signoff of r13 was
run detached from the command runner (``setsid nohup``), as the README
advises, and ended by itself.

Own checks and spare flip-flops. The first ``make signoff`` of r13 (commit
2bff382) ended by itself with exit status 1. Both outlines ended SIGNOFF
PASS with ``--record``, but the floorplan check counted the spare flip-flops
as scan flops outside the chains (12,838 of 12,983 in chains, base) and the
clock check as registers with no clock (145 of 12,989, base; 150 in the
reduced outline). Both checks, like the scan shift check, now count a scan
flop whose CLK, SE and SI are all on a tie-low net as a spare
(scripts/spare_flops.tcl) and report the number. A fault run takes
spare_c000_sdfh_0 off its tie net (tests/cases/spare_flop_faults.tcl), and
both checks fail on it again; the shift check's fault run puts a spare's SE
on scan_en (tests/cases/spare_scan_faults.txt). The second ``make signoff``
on commit 5ba70f0 is the run of this record.

Frozen clock tree. The frozen check's clock-tree comparison counts every
added flip-flop, so the trial sign-off failed it with 145 changes, all
spare flip-flops. The configurations list them under ``except``
(spare_c*_sdfh_*) with the reason that they are new registers with their
clocks tied low, in no tree. The check then reports 0 changes and no
exception that matches nothing.

Fill names. In the first trial of the stage the count of start cells found
one resized cell, ``ECO_FILL_371_4194``, a fill cell of release 1.2 that the
stage had taken out and that the new fill recreated under the same name,
since filler names repeat by row and site. Each ECO's fill now carries the
release in its prefix (``ECO_FILL_release_1_3_``).

Cover. The stage's first cover added clusters at the cell farthest from
any, counting a cluster's spread, and gave 160 clusters (2.48% of the cell
area). The cover now works on the cluster points, with the spread checked
after legalization, and a cluster whose cells all lie within the radius of
others is taken out (none was, in either outline). An estimate of the cover
from release 1.2's cell centres, run outside the flow, gave 134 clusters at
a 16 um radius and 116 at 17 um with the control seeds, so 17 um keeps the
spares under 2% of the cell area.

Routing
=======

Only the tie nets were given to the router: 117 in the base and 121 in the
reduced outline. The router's incremental pass also ripped up and rerouted
neighbours wherever a new tie wire met an old one (345 violations after its
first pass in the base, none after the last). The frozen check counts 251
rerouted nets in the base and 270 in the reduced outline. Less the tie
nets, that is 134 and 149 nets of release 1.2 with new wires, by a
comparison of the NETS sections of the start's and the new routed DEF.
Among them are the clock nets clknet_0_u_director_u_rebuild_u_occupancy__0026_
and clknet_leaf_2_u_write_queue__0261_ (base) and
clknet_leaf_5_u_verdict_queue__0914_ (reduced); the tree's cells, places
and sinks are unchanged, as the frozen check shows. In r12 the logic ECO had
rerouted 21 and 52 nets beyond those it touched, so the spares add to that
open item instead of closing it. Holding every other wire would need them
made special nets in a session of their own and the tie wiring spliced
back, which the stage does not do.

Routing ended with no violation, open or short in both outlines (sign-off
routing check).

Timing against release 1.2
==========================

Setup and hold WNS in ps of both modes at each corner are below, r12
against r13, from the sign-off. Hold in mode shift equals hold in mode func
at every corner in both runs.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - r12 base
     - r13 base
     - r12 reduced
     - r13 reduced
   * - Setup func SS / TT / FF
     - +59.2 / +214.8 / +271.0
     - +58.9 / +214.8 / +271.2
     - +27.8 / +199.5 / +259.0
     - +26.6 / +199.5 / +257.7
   * - Hold func and shift SS / TT / FF
     - +24.3 / +15.4 / +9.0
     - +24.3 / +15.4 / +9.0
     - +26.8 / +16.0 / +9.2
     - +26.7 / +16.0 / +7.9
   * - Setup shift SS
     - +5,311.6
     - +5,312.7
     - +5,377.3
     - +5,377.0

Four figures lost slack. Their paths and causes are below. The release 1.2
figures of the reduced outline at the fast corner were taken again by the
sign-off's slack check on release 1.2's layouts in the start folder, which
gave the values of r12 exactly (+259.0 and +9.2 ps), so that the ends could
be compared.

- Base, setup SS, -0.3 ps: u_decide.override[0] to
  u_verdict_queue.verdict_data[59], as in r12. No net of the path was
  rerouted. On the flow's extraction three of its stages (_09478_,
  u_verdict_queue._2333_ and eco_verdict_stale) are 0.1 to 0.2 ps slower,
  from the capacitance of rerouted neighbours and new tie wires beside
  their nets.
- Reduced, setup SS, -1.1 ps: u_bank0.set_entry[242] to
  u_verdict_queue.verdict_data[53], as in r12. The path's last net,
  u_verdict_queue._1482_ from an INVx1 to the register's D, is one of the
  neighbours that the router rerouted beside a tie net.
- Reduced, setup and hold FF, -1.3 ps each: verdict_ready to
  u_verdict_queue.stored[2] (setup) and desc_key[119] to
  u_input.p0_descriptor[119] (hold), both input paths, and every clk input
  path moved by the same 1.3 ps. The sign-off times clk's inputs from the
  register whose arrival is nearest the domain's mean, and that register
  changed from u_tracker.g_entry[14].owner[1] in r12 to
  u_director.g_card[15].skip[10] in r13 (effective SDC of the fast corner).
  The means of the two runs were not compared. The likely cause is the
  clock leaf net clknet_leaf_5_u_verdict_queue__0914_, which the router
  rerouted, since any change of arrival moves the mean and a fraction of a
  picosecond can make another register the nearest. The paths themselves
  are unchanged.
- Reduced, setup shift SS, -0.3 ps: rst_n to desc_ready, an input-to-output
  port path, as in r12. In mode shift at the slow corner the reference
  register changed too, from u_decide.last_entry[17] to
  u_tracker.match_vector[9].

None of these ends lies on a spare's net. Hold stays above 0 ps at every
corner, and the reduced outline's fast-corner hold is now under the flow's
10 ps hold margin at the clk inputs, as the base's +9.0 ps already was.

Verdicts
========

The verdicts of the whole sign-offs with ``--record`` in ``make signoff``,
then of the release runs, are below.

.. code-block:: text

   SIGNOFF PASS fdu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` on commit 5ba70f0 took 50 minutes for both outlines side
by side; the record check, which compares the run's figures with
runs/signoff.csv, passed among the 30. A clean clone of 5ba70f0 ran
``bash .ci/run`` with an empty HOME at low priority beside it and passed in
1,049 s.

The frozen check kept ports, clock tree, placement, pins, pin order and
outline against release 1.2's routed layouts with no change in either
outline; the clock tree's comparison allowed the 145 (base) and 150
(reduced) spare flip-flops by ``except`` and found no exception that
matches nothing. Its figures are 0 cells moved, removed and resized, 1,488
(base) and 1,539 (reduced) cells added, and 251 and 270 nets rerouted; its
count of added cells is its own, and does not equal the stage's count of
spares. The structure check needed no entry for the spares, and equiv
proved the base equal to the resynthesized sources of release 1.2 and the
reduced outline equal to release 1.2's frozen netlist, as in r12.

The project's own checks passed on both layouts: floorplan, pins and SLVT
share, with the spare flops counted apart; insertion and skew over every
sink at both corners, with the spare flops counted apart, and its fault
runs; scan shift through all 16 chains, with the spare flops outside them
tied low, and its spare fault run; the four-state reset check; the views
with their fault run; the hold-buffer count; the spare report; the spare
flip-flop fault run of the floorplan and clock checks; and the pin order of
both outlines with its fault run.

The tail of the log of ``make signoff`` (build/release-1.3/signoff.log) is
below. The run took 57 minutes, since the stage's results of the first run
on the same inputs were taken again by their stamps.

.. code-block:: text

   ! diff build/release-1.3/fdu/pin_order_fault.txt build/release-1.3/fdu/pin_order.txt
   653,654c653,654
   <   east       0  verdict_data[98]     M4      337.998   295.338    86.028
   <   east       1  verdict_data[97]     M4      337.998   295.338    86.124
   ---
   >   east       0  verdict_data[97]     M4      337.998   295.338    86.028
   >   east       1  verdict_data[98]     M4      337.998   295.338    86.124
   make[1]: Leaving directory '/work/main'
   make signoff: exit status 0

Results
=======

Release 1.2 (r12) against release 1.3 (r13), from the sign-off unless
another source is named.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - r12 base
     - r13 base
     - r12 reduced
     - r13 reduced
   * - Placed cells
     - 60,721
     - 62,326
     - 63,078
     - 64,738
   * - Standard-cell area (um2)
     - 10,187.7
     - 10,377.6
     - 10,256.0
     - 10,452.3
   * - Utilization (floorplan check)
     - 46.80%
     - 47.16%
     - 53.72%
     - 54.14%
   * - SLVT share of cells (floorplan check)
     - 3.2%
     - 3.1%
     - 6.8%
     - 6.6%
   * - clk insertion / skew SS, all sinks (clock check)
     - 305.9 / 28.0
     - 305.9 / 28.0
     - 288.3 / 36.0
     - 288.4 / 36.0
   * - clk insertion / skew FF, all sinks (clock check)
     - 209.4 / 21.5
     - 209.5 / 21.5
     - 198.7 / 29.1
     - 198.7 / 29.1
   * - bp_clk insertion / skew SS and FF (clock check)
     - 233.2 / 4.8, 166.0 / 4.9
     - 233.2 / 4.8, 166.0 / 4.9
     - 218.2 / 7.1, 152.4 / 4.6
     - 218.2 / 7.1, 152.4 / 4.6
   * - Hold cells (hold-buffer count)
     - 2,560
     - 2,560
     - 2,034
     - 2,034
   * - Power at TT on the workload (mW)
     - 106.938
     - 106.942
     - 106.850
     - 106.854
   * - Leakage at TT, whole block with macros (mW)
     - not recorded
     - 1.449
     - not recorded
     - 1.473
   * - Standard-cell leakage at TT by Liberty (uW)
     - 94.15
     - 95.18 (spares 1.03)
     - 107.98
     - 109.05 (spares 1.07)
   * - Standard-cell leakage at SS by Liberty (uW)
     - 750.3
     - 760.3 (spares 10.0)
     - 831.5
     - 841.8 (spares 10.4)
   * - IR drop VDD / VSS
     - 0.81% / 0.75%
     - 0.81% / 0.75%
     - 0.82% / 0.76%
     - 0.82% / 0.76%
   * - Wire length (um)
     - 631,835
     - 632,794
     - 682,900
     - 683,896
   * - Routing, DRC, LVS
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass

The standard-cell leakage by Liberty is the sum of each cell's mean
leakage over its input states, from the kit's Liberty files of the corner,
over the routed DEF of each run (scripts/leakage.py, run by hand on both
runs' DEFs as ``python3 scripts/leakage.py --def DEF --libs
"$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*"``, and SS in
place of TT); the spares add 1.1% at TT and 1.3% at SS in the base, and
1.0% and 1.2% in the reduced outline. r12 recorded no leakage figure of the
sign-off.

Not checked
===========

- No fix has been made or timed through a spare, and the ECO stage has no
  metal-only mode for the next ECO (design review S5 and S9).
- The router rerouted 134 (base) and 149 (reduced) nets of release 1.2 beside
  the tie nets; no check holds the wires of untouched nets.
- The sign-off's clock means of r12 and r13 were not compared, so the cause
  given for the changed port reference register is the likely one, not a
  measured one.
- The frozen check's count of added cells was not traced to its parts.
- The full rebuild from the changed RTL is still not run, as in r12.
- The SRAM figures rest on typical-only views, as in releases 1.1 and 1.2.
