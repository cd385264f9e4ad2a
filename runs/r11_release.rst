=========================================================
r11: release 1.1, clock trees judged at every sink
=========================================================

Run
===

Commit b4b7510 in the working folder, with the build folder's stages redone
where their inputs' content had changed (from floorplan on, since the stage
hook changed). ``make signoff`` built both outlines to the GDS and signed
them off side by side with ``--record`` on seven cores each, followed by the
project's own checks, and ended with the pin order of both outlines.
``make release`` then applied the release bars to both. Layout stages ran on
four threads each. runs/signoff.csv is the one that this run recorded.

The RTL is the frozen RTL of commit 5794ea4, and the frozen scan-inserted
netlist is unchanged. The checksums of the frozen netlist and of both
routed DEFs are below.

.. code-block:: text

   210b4db6f395c2f359bd761071f421eb26ed7de4cbf266f15f08c5a2106fcc9d  build/fdu/3_global_place.v
   34886863feaae06c1dd78bd875aab08bfb2cd229d3a086444ca7e966e02513dc  build/fdu/8_final.def
   ced9e10d28f04d4a8ad01975a703a248884e82acac3dee534e6bffa4fc4182d3  build/fdu_reduced/8_final.def

Causes and fixes
================

Clock check. The check held the flip-flops alone to the 350 ps and 80 ps
limits and judged each SRAM clock pin only by its offset from the clk mean.
It now takes insertion and skew over every sink of a domain, flip-flops and
SRAM clock pins alike. Clock gates are nodes of the tree, not sinks. On
r10's base the check gives 347.5 ps and 63.3 ps over all sinks at the slow
corner, where the registers alone gave 334.7 and 50.5. With a director
macro's clock pin behind twelve buffers the check fails as below.

.. code-block:: text

   check failed: clk insertion delay is 627.8 ps at the slow corner, over 350 ps, at u_director.u_table0.u_macro/clk
   check failed: clk skew is 343.5 ps at the slow corner, over 80 ps, from u_director.u_rebuild.r2_word_a[26]$_DFFE_PP_/CLK to u_director.u_table0.u_macro/clk

Macro branch of the base's clk tree. In r10 each macro took a buffer from
the net above the ungated leaf buffer nearest its pin. The director's pins
lie on the core's north edge, 64 to 67 um from any such leaf, and five macro
buffers hung on clknet_7_0__f_clk, a net of 157 um driven by a BUFx4 with
seven loads and nine buffer levels below the root. Now a stand-in register
takes each macro's clock pin while the tree is built, 1 um outside the macro
beside the pin, so the tree reaches each pin and is balanced for it. Each
macro then gets a BUFx12f from the input of its stand-in's leaf buffer. The
buffer size was chosen at the clock tree stage, on the placement's estimate
at the slow corner, over all sinks:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock tree stage, base, slow corner
     - Insertion
     - Skew
     - Latest macro from mean
   * - r10's tree
     - 393.0
     - 74.6
     - +59.9
   * - Stand-ins, BUFx8 macro buffers
     - 351.9
     - 40.8
     - +28.3
   * - Stand-ins, BUFx12f macro buffers
     - 344.6
     - 33.6
     - +21.0
   * - Stand-ins, BUFx16f macro buffers
     - 346.5
     - 35.4
     - +22.9

In r11 the bank 0 macros and the director macros still share one source net,
clknet_8_0__f_clk (BUFx8, 127 um, seven loads), but the tree is balanced for
them, and they arrive within 15 ps of the registers' mean.

Output-port hold buffers. The 49 hold buffers at the base's outputs were
put in by the router's hold repair, which also pads ends that meet the hold
margin narrowly unless it is told to keep nothing in hand. On the routed
estimate of the global routing stage, before hold repair, the verdict_data
outputs had +10.9 to +15.4 ps against the 10 ps margin at the fast corner,
and the first pass padded them, verdict_data[100] from +15.4 to +34.0 ps
(a trial of the stage on r10's clock tree). The estimate clocked the verdict
queue's leaf 45 ps before the ports' reference register, against 8 ps on the
extracted wires. On r10's routed layout at the fast corner, on the sign-off's
parasitics, verdict_data[100] has the slack below with its buffer and with
the buffer taken out (its output buffer back to BUFx2; the taken-out net has
no extracted wire).

.. code-block:: text

   with:     _08799_/Y (INVx1) -> hold13195/Y (HB1xp67) -> output6783/Y (HB1xp67) -> verdict_data[100]
             arrival 253.0, required 195.6, slack +57.4 ps
   without:  _08799_/Y (INVx1) -> output6783/Y (BUFx2) -> verdict_data[100]
             arrival 234.7, required 195.6, slack +39.1 ps

Hold repair now pads only the ends that miss the margin. On r10's tree a
trial of the global routing stage then put in 2,225 hold cells against
4,395. That alone left the reduced outline's shift path from
u_director.elapsed[2] to u_director.elapsed[9] at -0.3 ps at the fast corner
in a trial sign-off, because the routed estimate had the two gated branches
10 ps closer than extraction did, and a 20 ps margin took 10,059 buffers. The
misses that the extracted wires show are now repaired in a new stage after
detailed routing (7_hold_eco), to the same 10 ps and 15 ps margins, with
only the added cells moved and routed. It added 130 cells in the base and
284 in the reduced outline, and took 8 s in each.

Constraints are read once the wires are estimated. They take the register
nearest the tree's mean arrival as the ports' reference, and read before
the estimate they took a register that the routed estimate clocked 18 ps
after the mean at the fast corner.

Hold at the macro inputs. The worst setup path of r10's base, from
u_hash.p3_dir_hash[0] to u_director.u_table0.u_macro addr_in[2] at +55.2 ps,
ended in three hold buffers (hold9838 to hold9840) that repair put at the
pin for a short path from u_director.u_rebuild.queue[0][7]. Each macro input
that misses its margin is now padded first on the short branch of its worst
hold path, ahead of the cell input nearest the macro whose setup slack pays
for twice the delay still needed and 40 ps, in both hold stages. The
director address path is now at +87.5 ps. General repair still put one
HB2xp67 at addr_in[0] of each director macro (hold10154, hold10155), where
no cell input on the short branch had that slack. In the reduced outline a
short-branch cell (macro_hold12743) lies on the director address path, at
+74.7 ps.

Picture. scripts/floorplan_image.py draws the routed layout's macros, bank
regions, cell density and pins without wiring. The README shows the base's,
and the routing of the base and the floorplan of the reduced outline are
below.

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
SLVT share, insertion and skew over every sink at both corners on the
sign-off's parasitics, the clock check's two fault cases (which it must
reject), scan shift through all 16 chains, the four-state reset check, the
views with their check and its fault run, the hold-buffer count, and the
pin order of both outlines.

Clock trees
===========

Insertion and skew in ps, without derates, from the project's clock check on
the sign-off's parasitics, before (r10) and after (r11). "All sinks" holds
the ten SRAM clock pins as well as the 12,177 clk and 667 bp_clk flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Insertion / skew
     - r10 base
     - r11 base
     - r10 reduced
     - r11 reduced
   * - clk SS, all sinks
     - 347.5 / 63.3
     - 305.8 / 28.0
     - 306.1 / 49.2
     - 288.3 / 36.2
   * - clk SS, registers
     - 334.7 / 50.5
     - 304.7 / 26.9
     - 287.4 / 30.5
     - 288.3 / 36.2
   * - clk FF, all sinks
     - 231.9 / 39.2
     - 209.3 / 21.5
     - 199.6 / 27.5
     - 198.6 / 29.0
   * - clk FF, registers
     - 223.3 / 30.6
     - 209.3 / 21.5
     - 194.3 / 22.2
     - 198.6 / 29.0
   * - bp_clk SS
     - 225.1 / 8.1
     - 233.0 / 4.8
     - 222.2 / 8.0
     - 218.2 / 7.1
   * - bp_clk FF
     - 157.7 / 6.1
     - 165.8 / 4.9
     - 155.7 / 5.3
     - 152.4 / 4.6
   * - clk latest macro, SS
     - 347.5 (u_director.u_table1)
     - 305.8 (u_director.u_table1)
     - 306.1 (u_bank1.u_ram0)
     - 285.9 (u_bank2.u_ram1)

The macros' arrivals in r11, in ps, with their offset from the registers'
mean, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Base SS
     - Base FF
     - Reduced SS
     - Reduced FF
   * - u_bank0.u_ram0
     - 301.5 (+10.3)
     - 201.3 (+3.9)
     - 268.3 (-2.9)
     - 179.1 (-3.7)
   * - u_bank0.u_ram1
     - 301.4 (+10.3)
     - 201.2 (+3.8)
     - 264.2 (-6.9)
     - 176.7 (-6.1)
   * - u_bank1.u_ram0
     - 294.3 (+3.1)
     - 199.9 (+2.5)
     - 268.5 (-2.7)
     - 182.0 (-0.8)
   * - u_bank1.u_ram1
     - 293.3 (+2.1)
     - 198.8 (+1.4)
     - 269.5 (-1.6)
     - 181.8 (-1.0)
   * - u_bank2.u_ram0
     - 293.0 (+1.8)
     - 198.5 (+1.1)
     - 284.8 (+13.6)
     - 194.1 (+11.3)
   * - u_bank2.u_ram1
     - 292.6 (+1.4)
     - 198.6 (+1.2)
     - 285.9 (+14.7)
     - 195.1 (+12.3)
   * - u_bank3.u_ram0
     - 292.6 (+1.5)
     - 198.5 (+1.1)
     - 268.0 (-3.2)
     - 185.5 (+2.7)
   * - u_bank3.u_ram1
     - 294.0 (+2.8)
     - 197.7 (+0.3)
     - 268.4 (-2.8)
     - 185.9 (+3.1)
   * - u_director.u_table0
     - 305.6 (+14.4)
     - 205.5 (+8.1)
     - 271.9 (+0.8)
     - 181.2 (-1.6)
   * - u_director.u_table1
     - 305.8 (+14.6)
     - 205.7 (+8.3)
     - 272.3 (+1.1)
     - 181.6 (-1.3)

Every clk sink of the base is at or under 305.8 ps at the slow corner, 44 ps
inside the limit. In the reduced outline the registers' skew rose from 30.5
to 36.2 ps at the slow corner and from 22.2 to 29.0 ps at the fast one,
while the skew over all sinks fell from 49.2 to 36.2 ps at the slow corner.

Figures
=======

The sign-off's figures are listed below, in ps unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Base
     - Reduced
   * - Setup WNS, func SS / TT / FF
     - 0
     - +79.6 / +218.6 / +274.3
     - +69.8 / +203.0 / +261.2
   * - Setup WNS, shift SS / TT / FF
     - 0
     - +5,311.5 / +5,484.3 / +5,579.9
     - +5,377.3 / +5,551.6 / +5,648.9
   * - Hold WNS, func and shift, SS / TT / FF
     - 0
     - +24.3 / +15.4 / +9.1
     - +26.9 / +15.5 / +8.1
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.81% / 0.75%
     - 0.82% / 0.76%
   * - Utilization
     - 48.0% / 55.0%
     - 46.78%
     - 53.70%
   * - Cells, cell area
     -
     - 60,651, 10,181 um2
     - 63,001, 10,248 um2
   * - SLVT share
     - 28%
     - 3.2%
     - 6.8%
   * - Clock slew at TT, clk port skew at SS in func
     - 60, 45.5
     - 42.6, 14.4
     - 30.6, 17.3
   * - Global routing, tracks over derated capacity
     - no edge short
     - 226, none short
     - 157, none short
   * - Router violations, opens, shorts; DRC markers judged
     - 0
     - 0, 0, 0; 0
     - 0, 0, 0; 0
   * - Power (typical SRAM views, estimate)
     -
     - 106.9 mW
     - 106.8 mW

In r10 the base had setup +55.2 ps and hold +9.2 ps, and the reduced outline
+57.2 and +6.4 ps. The worst setup paths are now in the backplane's status
register (base) and the rebuild engine (reduced).

Hold buffers
============

The hold cells by class, as ``make hold-buffers`` counts them, are listed
below. The slack is the worst hold slack at the fast corner of the class's
padded pins with every hold cell taken out, on wires estimated from the
placement. SRAM short branches are the cells that pad the macro inputs
ahead of a cell input on their short branch.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class: cells (worst slack)
     - r10 base
     - r11 base
     - r10 reduced
     - r11 reduced
   * - fakeram_256x128 address, data, enables
     - 139 (-10.4)
     - 4 (-3.2)
     - 118 (-15.9)
     - 2 (-6.4)
   * - fakeram7_64x256 address, data, enables
     - 18 (-11.7)
     - 6 (+1.5)
     - 5 (-8.1)
     - 0
   * - SRAM short branches
     -
     - 31 (-3.2)
     -
     - 45 (+1.0)
   * - Shift paths
     - 594 (-24.6)
     - 520 (-26.7)
     - 555 (-13.9)
     - 505 (-21.3)
   * - Input ports
     - 478 (-39.1)
     - 329 (-39.0)
     - 111 (-36.0)
     - 293 (-31.8)
   * - Output ports
     - 49 (+45.4)
     - 0
     - 0
     - 0
   * - Other register paths
     - 3,131 (-40.3)
     - 1,670 (-39.6)
     - 2,061 (-36.0)
     - 1,188 (-31.8)
   * - All, and their area
     - 4,409, 302.6 um2
     - 2,560, 199.0 um2
     - 2,850, 199.9 um2
     - 2,033, 148.7 um2

The reduced outline's input ports took 293 cells against 111 in r10. The
constraints are now read on the routed estimate, which changes the ports'
reference register in the repair; the rise was not traced further.

Wall time
=========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Base
     - Reduced
   * - Clock trees
     - 50 s
     - 31 s
   * - Global routing with hold repair
     - 23 s
     - 25 s
   * - Detailed routing
     - 21 s
     - 24 s
   * - Hold ECO
     - 8 s
     - 8 s
   * - ``make signoff`` in all, both side by side
     - 84 min
     -
   * - ``make release``, both side by side
     - 70 min
     -

Not checked
===========

The macro arrivals rest on the SRAMs' typical-only views. The views are
written from a session that reads the constraints before the parasitics, so
their ports' reference register is chosen on pin capacitances alone (3.5 ps
later than the sign-off's at the fast corner on r10's base); the port timing
table of the integration guide comes from these views. No flat timing with
a chip around the block was run.

.. image:: r11_routing.png
   :alt: Routing of the base outline, run r11

.. image:: r11_floorplan_reduced.png
   :alt: Floorplan and cell density of the reduced outline, run r11
