===========================================================
r14: release 1.4, stub disable as a metal-only ECO on spares
===========================================================

Run
===

Release 1.4 adds the stub-disable bit (interface specification, sections
Configuration operations, Status registers and Packet lookup) to release
1.3's routed layouts through its spare cells alone (implementation plan,
section Metal-only ECO). ``make signoff`` on commit 952e082 started from an
empty build folder: it took release 1.3 from its commit 5ba70f0 under
build/release-1.4/start, whose own make built release 1.2 from 5c600f6 and
that one release 1.1 from b4b7510, checked both routed DEFs of release 1.3
against the SHA-256 of r13, synthesized the changed sources, ran the ECO
stage in its metal-only mode, signed off both outlines side by side with
``--record`` on seven cores each, each followed by the project's own
checks, and checked the pin order of both. It ended by itself with exit
status 0 (section Verdicts). ``make release`` ran the release bars on
both outlines afterwards and ended with exit status 0 (section Verdicts).
The ECO stage ran on four threads.

The starts matched r13's SHA-256. The checksums of the start and of both
new routed DEFs are below (paths under build/release-1.4). A trial of the
same stage on the same inputs earlier in the session gave the same two
DEFs byte for byte.

.. code-block:: text

   9b65630069abb597b89ff1651d6c8fbff0cfaf1d25a55e1821108b948954414d  start/source/build/release-1.3/fdu/8_final.def
   8b6b8162c61236e11826757ca290bf19591d0f4036896888cc7bf5693889b82b  start/source/build/release-1.3/fdu_reduced/8_final.def
   81505379f75690111f0d4fb2f946970dd2bc09fe1769612ca6b5a2e17e4ef4e2  fdu/8_final.def
   0384f7322f19e195996004589cfa48f51ea6265824ab50b61faaab34963eda5d  fdu_reduced/8_final.def

Change
======

The query (eco/release-1.4/spare_map.py) found the change's nets by their
registers and structure in each start netlist and took the nearest free
spare of each type. Its joins (build/release-1.4/OUTLINE/7_eco_edits.tcl)
and report (reports/7_eco_spares.txt) give every net; the spares, their
clusters and the nets that they join are below. Wire lengths are the
routed length of each new net, from the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Function
     - Base
     - Reduced
     - Nets joined
   * - Register (SDFHx1)
     - spare_c002_sdfh_0
     - spare_c002_sdfh_1
     - CLK clknet_leaf_102_clk / clknet_leaf_66_clk; D eco14_stub_disable_d;
       SE net8995 / net12446; SI _02207_ / _02491_ (chain link); QN
       eco14_stub_disable_n
   * - Next state (OAI22x1)
     - spare_c002_oai22_0
     - spare_c086_oai22_0
     - u_config._039_ (write or reset), eco14_stub_disable_n,
       u_config._040_ (hold or reset), _02454_ (operand bit 8 QN)
   * - Stub and remote (NOR2x1)
     - spare_c025_nor2_0
     - spare_c096_nor2_1
     - eco14_stub_disable_n, _06840_ (local card match) to
       eco14_stub_remote
   * - Valid, gated (NOR2x1)
     - spare_c000_nor2_0
     - spare_c027_nor2_1
     - _05548_ (write-side inverse of the valid bit), eco14_stub_remote to
       eco14_director_valid_gated, which drives remap9616/C (base) or
       _09238_/C (reduced)
   * - Its inverse (INVx2)
     - spare_c000_inv_1
     - spare_c027_inv_1
     - eco14_director_valid_gated to eco14_director_valid_gated_n, which
       drives _10435_/B in place of _05548_
   * - Select and bit (NOR2x1)
     - spare_c002_nor2_0
     - spare_c026_nor2_1
     - u_verdict_queue._1870_ (not status register 0), eco14_stub_disable_n
       to eco14_status_stub_select
   * - Reply bit 21 (NOR2x1)
     - spare_c086_nor2_0
     - spare_c026_nor2_0
     - u_verdict_queue._0987_ (status sum), eco14_status_stub_select to
       eco14_status_bit21_n, which drives u_verdict_queue._2226_/A1 in
       place of u_verdict_queue._0988_

The routed length of each new net is below, in um, summed over its wire
segments in the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - New net
     - Base
     - Reduced
   * - eco14_stub_disable_n (register QN to its four loads and the next chain flip-flop)
     - 22.8
     - 58.2
   * - eco14_stub_disable_d (next state to D)
     - 2.2
     - 22.5
   * - eco14_stub_remote
     - 9.9
     - 19.1
   * - eco14_director_valid_gated
     - 6.3
     - 15.7
   * - eco14_director_valid_gated_n
     - 4.9
     - 14.1
   * - eco14_status_stub_select
     - 22.0
     - 0.8
   * - eco14_status_bit21_n
     - 10.8
     - 7.0

The chain link puts the register in front of u_director.lk_members[25]
(base) and u_decide.p6_signature[1] (reduced), both on the register's own
clock leaf; chain 4 grows from 812 to 813 flip-flops and turns inverting
in both outlines. The status inverter u_verdict_queue._2218_ keeps its
input and drives u_verdict_queue._0988_, which now has no load.

Routing and layers
==================

The stage (flow/eco_metal.tcl, scripts/def_prune.py, scripts/def_hold.py,
flow/eco_route.tcl, scripts/def_splice.py, scripts/def_wires.py,
flow/eco_load.tcl) made the joins, cut back the base's net2138 (four
pieces of the branch to remap9616/C, up to its M3 wire), held every other
net as special wiring, routed the touched nets on M2 to M5 with no
violation left, and spliced them back. Its wire check compared every net's
wiring with the start and found only the touched nets changed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base
     - Reduced
   * - Touched nets (stage), nets rerouted (sign-off's frozen check)
     - 23, 23
     - 24, 24
   * - Of them new nets / existing nets that gained or lost pins / tie nets
     - 7 / 12 / 4
     - 7 / 12 / 5
   * - Layers of removed shapes
     - M2 to M5, V1 to V4
     - M2 to M5, V1 to V4
   * - Layers of new shapes
     - M2 to M5, V1 to V4
     - M2 to M5, V1 to V4
   * - Masks of the change
     - 8 (M2 to M5, V1 to V4)
     - 8 (M2 to M5, V1 to V4)
   * - Unchanged, by the frozen check
     - M6 to M9, V5 to V8, base layers
     - M6 to M9, V5 to V8, base layers
   * - Stage time, from the query's output to the read-back's end, by the
       logs' file times, both outlines side by side
     - 2 min 0 s (hold 26 s, route 24 s, wire check 30 s)
     - 2 min 7 s (hold 31 s, route 25 s, wire check 33 s)

M1 holds no new shape: every new wire enters the cells' M1 pins through V1.
The sign-off's frozen check counted 0 cells added, removed, moved and
resized in both outlines, no change of base layers (cells and fill in the
same places), placement, ports, pins, pin order or outline, and no change
on M6 to M9 and V5 to V8. Its clock-tree comparison found one change, the
new register on an existing leaf net, which ``except`` allows, and no
exception that matches nothing.

Timing against release 1.3
==========================

Setup and hold WNS in ps of both modes at each corner are below. The r13
column was taken again by the sign-off's slack check on release 1.3's
layouts in the start folder, which gave r13's recorded WNS; the figures
carry two decimals here since the changes are small.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure (ps)
     - r13 base
     - r14 base
     - r13 reduced
     - r14 reduced
   * - Setup func SS / TT / FF
     - +58.92 / +214.75 / +271.16
     - +58.94 / +214.75 / +271.05
     - +26.64 / +199.47 / +257.69
     - +26.61 / +198.91 / +258.22
   * - Hold func and shift SS / TT / FF
     - +24.30 / +15.44 / +9.01
     - +24.30 / +15.44 / +9.16
     - +26.74 / +16.01 / +7.86
     - +26.74 / +15.81 / +8.41
   * - Setup shift SS, register ends / output ports
     - +6,909.4 / +5,312.7
     - +6,907.8 / +5,311.1
     - +7,002.4 / +5,376.9
     - +7,000.8 / +5,376.3

Every loss is listed with its path and cause.

- Port paths, up to 0.6 ps: base setup FF (verdict_ready to
  u_verdict_queue.stored[2], -0.11), reduced setup TT (the same path,
  -0.56), reduced hold TT (now desc_key[319] to u_input.p0_descriptor[319],
  -0.20) and the shift-mode paths from rst_n (-1.6 and -0.6 on a budget of
  several ns). The sign-off times clk's inputs and outputs from a reference
  register chosen by the clock arrivals, and the new sink on a clk leaf
  changed that register at every corner (reduced TT: from
  u_tracker.g_entry[0].owner[0] in the r13 run to u_issue.p5_meta[7];
  effective SDC of each run). No port path touches a net of the change.
- Reduced setup SS, -0.03 ps: u_bank0.set_entry[242] to
  u_verdict_queue.verdict_data[53], as in r13. Its path report shows
  0.001 to 0.03 fF more on three of its nets and on clkbuf_leaf_4_clk, from
  the new wires beside them; no net of the path was touched.

The change's own paths on the sign-off's parasitics (SS for setup, FF for
hold, both modes) are below, the worst through each spare, from a session
of the router that read the sign-off's SS and FF parasitics of each
outline.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Worst path through
     - Base SS setup
     - Base FF hold
     - Reduced SS setup
     - Reduced FF hold
   * - Register D (next state OAI22)
     - +259.3
     - +28.2
     - +225.0
     - +60.4
   * - Register SI, func and shift
     - +680.2
     - +33.6
     - +780.6
     - +19.3
   * - Next flip-flop's SI in the chain
     - +738.9
     - +34.2
     - +696.3
     - +50.1
   * - Decision: card compare through stub-and-remote, gated valid and its
       inverse (to the write queue's slot clock gates or the install counter)
     - +210.2
     - +92.2
     - +103.5
     - +138.1
   * - Reply bit 21 through select-and-bit and the reply NOR2 to
       verdict_data[21]
     - +114.8
     - +152.8
     - +108.4
     - +129.7

In shift mode the slow-corner setup of these paths is over 7 ns and their
fast-corner hold equals the functional figures above.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS fdu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The tail of the log of ``make signoff`` is below. It took 8,024 s (2 h
14 min) from the empty build folder, the start builds of releases 1.1 to
1.3 included (about 12 minutes for the base's start).

.. code-block:: text

   >   east       0  verdict_data[97]     M4      337.998   295.338    86.028
   >   east       1  verdict_data[98]     M4      337.998   295.338    86.124
   make[1]: Leaving directory '/work/main'
   make signoff: exit status 0

``make release`` ran on commit d194db8, which adds to 952e082 only the
recorded figures, documents and the locked limits of the 1.2 GHz grade, on
release 1.4's layouts of this run, whose inputs were unchanged, so nothing
was rebuilt. It ended by itself with exit status 0 after 7,977 s (2 h
13 min, beside other sign-off runs on the same machine). An earlier start
on 4602664 was stopped before its end, and two starts on d194db8 lost their
reduced outline's run to the machine's memory, since other sign-off runs
went beside them. The release bars' verdicts are below.

.. code-block:: text

   SIGNOFF PASS fdu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (22 of 22 items within 2% of
runs/signoff.csv), so runs/signoff.csv is unchanged. The tail of the log
is below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7581 s
   PASS  mutants      2 of 2 items passed, 7642 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fdu_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both layouts: floorplan, pins and SLVT
share, with 144 (base) and 149 (reduced) spare flops outside the chains;
insertion and skew over every sink at both corners with the new register
among 12,188 clk sinks, and the fault runs; scan shift through all 16
chains, chain 4 with 813 flip-flops; the four-state reset check; the views
and their fault run; the hold-buffer count; the spare report; the spare
flip-flop fault runs; and the pin order of both outlines with its fault
run.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - r13 base
     - r14 base
     - r13 reduced
     - r14 reduced
   * - Standard-cell area (um2), utilization
     - 10,377.6, 47.16%
     - 10,377.6, 47.16%
     - 10,452.3, 54.14%
     - 10,452.3, 54.14%
   * - clk insertion / skew SS and FF, all sinks (clock check)
     - 305.9 / 28.0, 209.5 / 21.5
     - 305.9 / 28.0, 209.5 / 21.5
     - 288.4 / 36.0, 198.7 / 29.1
     - 288.4 / 36.0, 198.7 / 29.1
   * - Power at TT on the workload (mW)
     - 106.942
     - 106.945
     - 106.854
     - 106.857
   * - IR drop VDD / VSS
     - 0.81% / 0.75%
     - 0.81% / 0.75%
     - 0.82% / 0.76%
     - 0.82% / 0.76%
   * - Wire length (um)
     - 632,794
     - 632,963
     - 683,896
     - 684,122
   * - Routing, DRC, LVS
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass

Leakage was not measured again: no cell was added or resized, and the
used spares were already counted in r13's leakage.

Not checked
===========

- Shift-mode timing of the new register is the sign-off's, from its
  whole-design checks; no shift pattern beyond the shift run's flush was
  simulated with the new flip-flop, and no ATPG was run, as before.
- The change's logic was simulated at RTL; the routed netlist is covered by
  the sign-off's equivalence and gate-level simulation, not by the
  release's directed tests.
- The spare report's distance to a free spare after the change is a report,
  not a bound: the reduced outline's free OAI22 lies up to 21.7 um from a
  cell.
- A database read back from the spliced DEF lacks the start database's
  global-route guides and stage settings; the finish stage needs neither,
  and the stage sets the supply rules and routing layers again.
- New wires keep only the default spacing from held clock wires, since a
  special net carries no routing rule; the nearest gap found in a trial was
  168 nm on M5, and the sign-off's rule deck passed.
- The full rebuild from the changed RTL is not run, as in r12 and r13, and
  the SRAM figures rest on typical-only views.
