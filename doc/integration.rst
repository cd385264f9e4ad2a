=========================================
Gavia-FDU integration guide
=========================================

.. sectnum::

Block
=====

The flow owner and director unit (FDU) is delivered as one flat hard block,
``fdu``, in ASAP7, for a 909 ps clock (clk) and a 1280 ps backplane clock
(bp_clk), and for an 833 ps clk in the chip's faster grade (section `Speed
grade at 1.2 GHz`_). Release 1.7 lays out both grades anew from its own
sources, with the pins, outlines, macro places, power grid and spare plan of
release 1.4, and run r18 signed off its four layouts. The figures in this
guide are run r18's, from the sign-off or the project's own checks on those
layouts. The block holds about 63,000 standard cells in the base outline and
65,000 in the reduced one, clock tree and buffers included, and 10 SRAM macros
(fakeram_256x128 and fakeram7_64x256). Its function, ports and formats are
given in the interface specification, and its implementation in the
implementation plan. This guide gives what the chip around the block must
provide and what the block hands over. The status of its sign-off is given in
section `Status`_.

Hand-off views
==============

``make views`` builds the views below from the routed layout of the
1.1 GHz grade into build/grade-1100/fdu/views, and ``make views
VARIANT=reduced`` those of the reduced outline into
build/grade-1100/fdu_reduced/views. Both are checked against their layout,
and none is kept in the repository. The views of release 1.7 are those that
``make signoff`` built in run r18 from the released layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - View
     - Contents
     - Left out
   * - fdu.gds
     - Layout, with the kit's cell layouts merged
     - The SRAMs' layouts. They are black boxes, placed as instances of
       their library names.
   * - fdu.lef
     - Abstract: outline, pins and the blockages of every used layer
     - Antenna data, since the kit has no antenna rules
   * - fdu_SS.lib, fdu_FF.lib
     - Timing views of the functional mode at the slow and the fast
       corner, each written in a session with that corner alone
     - Shift mode, the clock-crossing bounds and the typical corner
   * - fdu.v
     - Netlist of the routed design
     - Taps and fill
   * - fdu.spef
     - Parasitics of the routed design from the flow's extraction
     - The sign-off's own extraction, which stays in its build folder
   * - fdu_func.sdc, fdu_shift.sdc
     - Constraints of the two modes
     -

The timing views include the block's clock insertion delay in every arc,
so the chip's tree is balanced against them. They are written without the
ports' driving cell, since the chip's own driver adds its delay. They
leave out the clock-crossing bounds of the constraints, so their arcs
between clk and bp_clk are tighter than the block's. Their SRAM arcs rest
on typical-only views and are estimates. The view check compares the
abstract's size and pins with the layout, the pins of both timing views with
the layout's ports, and requires every clock-to-output delay of the fast
view to be at least 10% below the slow one's.

Verdict fields of release 1.2
=============================

Release 1.2 adds two fields to packet verdicts, in bits that release 1.1
gives as 0 (interface specification, sections Packet lookup and Verdict).
They are listed below. Replies and errors are unchanged, and bit 53 of a
reply or an error stays part of its data field.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bit
     - Field
     - Value in a packet verdict
   * - [59]
     - stale
     - 1 when a valid way held the packet's signature and its owner was not
       in the membership (a stale hit), whether the director slot was valid
       or not; else 0
   * - [53]
     - moved
     - On a hit, the moved bit of the entry that hit; else 0

A stale hit does not by itself prove a membership change, since an owner
change to a card outside the membership leaves a stale entry too. A session
engine that ignores both bits sees release 1.1's behaviour. No port, pin,
register, clock or macro changed.

Stub disable of release 1.4
===========================

Release 1.4 adds a stub-disable bit, written by configuration opcode 3
(Local card) from operand bit [8] together with the local card, and read in
status register 0 bit [21] (interface specification, sections Configuration
operations, Status registers and Packet lookup). While it is 1, a packet
miss or stale hit whose director slot names another card installs no
forwarder stub, and later packets of that flow keep missing and are
redirected by the director. A core reset clears it and a link reset leaves
it. Up to release 1.3 operand bit 8 of opcode 3 was ignored, so software
that sets it there now disables stubs; software that writes the local card
alone must give the bit its present value. Verdict formats, ports, pins,
clocks and macros are unchanged.

Physical interface
==================

Outline and layers
------------------

The core is 335.88 um wide and 157.41 um high, with a 1.08 um margin to
the die edge on every side, so the die is 338.04 x 159.57 um. An east strip
of 42.66 um (12.7% of the core width) is cut at the outline reduction, and
the east pins move with that edge. The block
routes signals on M2 to M7. M8 and M9 carry its power grid, and its supply
pins, VDD and VSS, are straps on M9 at a 21.6 um pitch. The chip's grid
joins them from above, and the supply points of the chip's grid should lie
on these straps.

Pins
----

Pins lie on M4 on the west and east edges and on M5 on the north and south
edges. The edge of each port group is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - West
     - desc_valid, desc_ready, desc_key, desc_meta
   * - East
     - verdict_valid, verdict_ready, verdict_data
   * - North
     - bp_rx_valid, bp_rx_data, bp_rx_credit, bp_tx_valid, bp_tx_data,
       bp_tx_credit
   * - South
     - clk, bp_clk, rst_n, bp_rst_n, scan_en, test_mode, scan_in, scan_out

The order of the pins along each edge, with their coordinates in both
outlines, is given in doc/pin_order.txt, which ``make pin-order`` writes
from the routed layouts. West, north and south pins have the same
coordinates in both outlines, and east pins lie 42.66 um further west in the
reduced one, in the same order.

Every port is budgeted for a BUFx4_ASAP7_75t_L driver and a 5 fF load. The
external delays that the block's budgets assume are those of the sign-off
limits, listed in the implementation plan, section Timing budgets.

Clocks, resets and system rules
===============================

The two clocks are asynchronous to each other, and every crossing is
synchronized inside the block. The block's clock trees start at its clk and
bp_clk pins, and the chip balances its own registers at the block's ports
against the block's mean clock arrival.

The chip must keep the rules below. The interface specification, sections
Backplane links and Resets and the clear sequence, gives their timing.

1. Each reset port is held low for at least 8 cycles of every clock that it
   resets, and both clocks run while it is low. At power-up rst_n and
   bp_rst_n are asserted together and are both low for at least 8 cycles
   of each clock.
2. bp_rst_n is asserted at both ends of a backplane link in the same bp_clk
   cycle, and the two ends release it within 16 bp_clk cycles of each other.
3. The far end sends an owner change only while it holds a credit. It
   answers every resync message that it receives, whatever its number, with
   a resync answer (type 8'h04) that echoes the number, and transfers the
   answer ahead of every owner change that it transfers after it has
   received the resync. At a link reset it drops every answer not yet
   transferred, and it answers no resync received before its link reset
   ends. After a link reset or a resync message it resends every change that
   it has not seen acknowledged, changes still in its own transmit path
   included, in the order in which it first sent them and before any other
   change. A resync that comes while it resends starts the resends again,
   after the answer, from the oldest change not seen acknowledged. An
   acknowledgement is seen once it has been transferred on the link. The far
   end may leave out a change whose acknowledgement arrives before its
   resend leaves (interface specification, sections Link reset and
   Resync).
4. The epochs of one flow's changes advance by less than 128 between a
   change and the last one applied, so that the modulo-256 comparison
   orders them.
5. A core reset (rst_n) alone empties the flow owner cache and the tracker.
   Owner changes that were acknowledged before it do not survive it, and
   their flows go to the owner that the director names until they are moved
   again.

Clock insertion
===============

The chip's clock tree balances its registers at the block's ports against
the block's mean clock arrival, since the port budgets count from it. The
arrivals are listed below in ps, the mean over the registers and the
earliest and latest sink over every flip-flop and SRAM clock pin of the
domain, from the project's clock check on the sign-off's parasitics without
derates (run r18). The typical corner was not measured.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Base mean
     - Base earliest to latest
     - Reduced mean
     - Reduced earliest to latest
   * - clk
     - SS
     - 297.4
     - 280.6 to 316.4
     - 276.6
     - 261.2 to 292.3
   * - clk
     - FF
     - 199.4
     - 186.8 to 210.8
     - 187.1
     - 172.8 to 197.3
   * - bp_clk
     - SS
     - 219.6
     - 217.3 to 221.5
     - 210.6
     - 208.7 to 213.0
   * - bp_clk
     - FF
     - 154.2
     - 151.3 to 156.2
     - 145.4
     - 143.5 to 147.7

The ten macros are clocked with the registers that read them, within 18 ps
of the registers' mean in both outlines at both corners. The latest clk
sink at the slow corner is a register in both outlines, and the latest
macro is u_director.u_table0.u_macro in the base (315.3 ps).

Port timing
===========

The timing views carry the port timing below, in ps from the block's clock
pin, at the smallest input slew and output load of their tables: for each
input the worst setup at the slow corner and the worst hold at the fast one,
and for each output the latest clock-to-output at the slow corner and the
earliest at the fast one. Each figure is the worst over the group's pins,
from the views of release 1.7 (run r18, written by ``make port-timing``).
The block's insertion delay is in every arc.

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 18 18 18

   * - Port
     - Clock
     - Base setup SS / hold FF
     - Base output SS / FF
     - Reduced setup SS / hold FF
     - Reduced output SS / FF
   * - desc_valid
     - clk
     - 115.7 / 120.4
     -
     - 114.2 / 124.9
     -
   * - desc_key
     - clk
     - 82.9 / 141.5
     -
     - 67.6 / 138.0
     -
   * - desc_meta
     - clk
     - 112.7 / 150.4
     -
     - -0.5 / 142.0
     -
   * - desc_ready
     - clk
     -
     - 588.6 / 326.8
     -
     - 602.3 / 303.0
   * - verdict_ready
     - clk
     - 83.0 / 151.9
     -
     - 112.7 / 143.4
     -
   * - verdict_valid
     - clk
     -
     - 483.7 / 276.5
     -
     - 429.3 / 250.7
   * - verdict_data
     - clk
     -
     - 431.6 / 220.8
     -
     - 470.0 / 218.7
   * - bp_rx_valid
     - bp_clk
     - 56.1 / 114.4
     -
     - 53.2 / 105.3
     -
   * - bp_rx_data
     - bp_clk
     - -6.5 / 119.9
     -
     - -22.2 / 104.9
     -
   * - bp_tx_credit
     - bp_clk
     - -32.6 / 102.5
     -
     - -43.1 / 97.3
     -
   * - bp_rx_credit
     - bp_clk
     -
     - 386.2 / 199.2
     -
     - 378.9 / 187.3
   * - bp_tx_valid
     - bp_clk
     -
     - 372.2 / 223.6
     -
     - 320.9 / 191.9
   * - bp_tx_data
     - bp_clk
     -
     - 377.0 / 194.7
     -
     - 360.7 / 178.9

Inside the block, hold at the fast corner keeps +9.4 ps in the base and
+8.8 ps in the reduced outline on the sign-off's extraction (run r18). No flat
timing of the block within a chip has been run. Coupling to the chip's
wires over the block can take some of that margin, so the chip's hold
repair should not count on it.

Test
====

The block has 16 scan chains of its own, stitched by location, with the
flip-flops of each clock gate in one run within a chain. Chains 0 to
14 hold the clk registers and chain 15 the bp_clk registers, so no chain
mixes the clocks. Scan is entered with test_mode and scan_en at 1, and both
clocks at a 10 ns period. In test mode the reset synchronizers pass the
reset ports straight through, and every clock gate is enabled by scan_en.
ASAP7's scan flip-flop has only an inverting output, so a chain may invert
between flip-flops; a test program takes the inversions of each chain from
the netlist.

Chains 0 to 14 hold 820 or 821 flip-flops and chain 15 holds 665. Chains
1, 4, 7, 10, 13 and 15 invert and the others do not, in both outlines
(scan shift check, run r18). The spare flip-flops (spare_cNNN_sdfh_K) are
outside every chain. Their clock, data, scan-in and scan-enable pins are
tied low, so they are neither scanned nor clocked.

Spare cells
===========

Both outlines carry spare cells in clusters, so that a later fix can be
made in the metal layers alone. Each cluster holds the
cells listed below, all of the LVT flavour (_ASAP7_75t_L). Clusters over the
control logic (decision, verdict queue, configuration, tracker, director and
write queue) also hold the cells marked as extra.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - Instance
     - Cell
     - Per cluster
     - Inputs
   * - spare_cNNN_inv_0, _inv_1
     - INVx2
     - 2
     - A
   * - spare_cNNN_buf_0 (_buf_1 extra)
     - BUFx4
     - 1 (2)
     - A
   * - spare_cNNN_nand2_0, _nand2_1
     - NAND2x1
     - 2
     - A, B
   * - spare_cNNN_nor2_0, _nor2_1
     - NOR2x1
     - 2
     - A, B
   * - spare_cNNN_aoi22_0
     - AOI22x1
     - 1
     - A1, A2, B1, B2
   * - spare_cNNN_oai22_0
     - OAI22x1
     - 1
     - A1, A2, B1, B2
   * - spare_cNNN_xor2_0 (_xor2_1 extra)
     - XOR2x2
     - 1 (2)
     - A, B
   * - spare_cNNN_sdfh_0 (_sdfh_1 extra)
     - SDFHx1
     - 1 (2)
     - CLK, D, SE, SI
   * - spare_cNNN_tielo
     - TIELOx1
     - 1
     - drives spare_cNNN_lo
   * - spare_cNNN_tiehi
     - TIEHIx1
     - 1
     - output unconnected

Every input of a cluster's spares is on its net spare_cNNN_lo from the
cluster's TIELO cell, and every output is unconnected. Every placed standard
cell has a spare of each type within 20 um (Manhattan distance between cell
centres). The base outline has 125 clusters, whose spares take 1.96% of the
other standard cells' area, and the reduced outline 127 clusters and 1.98%.
No spare is used. The spares of each type and the largest distance from a
standard cell to the nearest one are listed below (spare report, run r18).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cell
     - Base spares
     - Base largest distance, um
     - Reduced spares
     - Reduced largest distance, um
   * - INVx2
     - 250
     - 17.6
     - 254
     - 18.1
   * - BUFx4
     - 153
     - 17.6
     - 156
     - 18.1
   * - NAND2x1
     - 250
     - 17.1
     - 254
     - 17.4
   * - NOR2x1
     - 250
     - 16.7
     - 254
     - 17.2
   * - AOI22x1
     - 125
     - 18.3
     - 127
     - 19.1
   * - OAI22x1
     - 125
     - 18.7
     - 127
     - 18.8
   * - XOR2x2
     - 153
     - 17.1
     - 156
     - 16.5
   * - SDFHx1
     - 153
     - 17.4
     - 156
     - 17.5
   * - TIELOx1
     - 125
     - 17.3
     - 127
     - 17.0
   * - TIEHIx1
     - 125
     - 17.5
     - 127
     - 17.3

A spare is free while all its inputs are on its cluster's tie net and its
output has no net. The nearest free spare of a type to a point can be found
by query on the routed database, for example in OpenROAD:

.. code-block:: tcl

   proc nearest_free_spare {type x y} {
     set block [ord::get_db_block]
     set units [[$block getTech] getDbUnitsPerMicron]
     set best ""
     set best_distance 1e9
     foreach inst [$block getInsts] {
       if {![regexp "^spare_c(\\d+)_${type}_\\d+\$" [$inst getName] -> cluster]} {
         continue
       }
       set free 1
       foreach iterm [$inst getITerms] {
         set net [$iterm getNet]
         if {[$iterm isOutputSignal] && $net ne "NULL"} {
           set free 0
         } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_c${cluster}_lo")} {
           set free 0
         }
       }
       set box [$inst getBBox]
       set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $x)
                           + abs(([$box yMin] + [$box yMax]) / 2.0 / $units - $y)}]
       if {$free && $distance < $best_distance} {
         set best [$inst getName]
         set best_distance $distance
       }
     }
     return [list $best $best_distance]
   }

   nearest_free_spare nand2 150.0 80.0

A spare is taken into use by disconnecting the inputs that the fix needs
from spare_cNNN_lo and connecting them and the output to the fix's nets.
Inputs that the fix does not use stay on spare_cNNN_lo, or move to a new
net from the cluster's TIEHI output (spare_cNNN_tiehi/H) where the function
needs a 1. A spare
flip-flop's clock pin goes to a leaf net of its register's clock tree,
which adds a sink to that tree. It has no reset pin, so a reset is made on
its D input with a spare gate. A spare that is given back is tied again:
its inputs return to spare_cNNN_lo and its output net is removed.

Power
=====

The macro powers for the drop analysis are those of the sign-off limits,
6.0 mW for each cache macro and 4.0 mW for each director macro. These rest
on the SRAMs' typical-only views and are estimates.

The chip's static IR budget is 3% per rail from the bumps to the cells, and
the block's own drop adds to that of the chip's grid. Fed with ideal
supplies on its M9 power pins (16 VDD and 16 VSS straps in the base, 14 each
in the reduced outline), the block drops 0.85% on VDD and 0.75% on VSS in
the base and 0.82% and 0.75% in the reduced outline (run r18, at the
workload's power of 107 mW). The chip's grid down to the block's M9 pins may
therefore drop 2.15% per rail, and the plan's design figure leaves it 1.5%.
The chip's grid must reach every M9 strap of the block, and the drop was
analysed only with every strap fed.

Speed grade at 1.2 GHz
======================

The chip's faster grade takes the block as release 1.7 laid out for an
833 ps clk, with the same function, pins, outlines, macro places, power grid
and spare plan as the 1.1 GHz grade (implementation plan, section Speed
grade at 1.2 GHz). Its levels are fdu_1200 (base) and fdu_1200_reduced.
Everything in this guide holds for the grade but for the items below, which
differ.

1. clk runs at 833 ps. bp_clk (1280 ps), the scan shift (100 MHz) and the
   reset rules are unchanged. The reset and crossing bounds of the grade's
   constraints are one clk period, 833 ps.
2. The port budgets are unchanged: the chip must deliver desc_* inputs and
   take desc_ready within 360 ps of its clock edge, verdict_* within
   410 ps, and the backplane ports at 640 ps (inputs) and 700 ps (outputs)
   of bp_clk. The block keeps the rest of the 833 ps. No part of the cut
   of the period was passed to the neighbours, since their clock-to-output,
   port buffers, wires and skew do not shrink with it.
3. The hand-off views are built as in section Hand-off views with
   ``make views GRADE=1200`` (and ``VARIANT=reduced``) into
   build/grade-1200/fdu/views, and carry the grade's constraints
   fdu_1200_func.sdc with fdu_shift.sdc. The port timing of the grade's
   views is listed below (``make port-timing GRADE=1200``, run r18).
   Inside the block, hold at the fast corner keeps +6.6 ps in the base and
   +9.2 ps in the reduced outline on the sign-off's extraction (run r18).

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 18 18 18

   * - Port
     - Clock
     - Base setup SS / hold FF
     - Base output SS / FF
     - Reduced setup SS / hold FF
     - Reduced output SS / FF
   * - desc_valid
     - clk
     - 69.3 / 112.4
     -
     - 81.3 / 117.3
     -
   * - desc_key
     - clk
     - -37.3 / 149.8
     -
     - 3.9 / 138.2
     -
   * - desc_meta
     - clk
     - 29.1 / 147.9
     -
     - 14.2 / 138.2
     -
   * - desc_ready
     - clk
     -
     - 575.6 / 322.1
     -
     - 576.1 / 303.8
   * - verdict_ready
     - clk
     - 32.2 / 148.9
     -
     - 55.6 / 128.5
     -
   * - verdict_valid
     - clk
     -
     - 469.9 / 277.9
     -
     - 424.5 / 245.2
   * - verdict_data
     - clk
     -
     - 453.9 / 227.0
     -
     - 439.3 / 199.6
   * - bp_rx_valid
     - bp_clk
     - 61.2 / 111.6
     -
     - 49.0 / 111.0
     -
   * - bp_rx_data
     - bp_clk
     - -11.6 / 120.4
     -
     - -23.4 / 109.7
     -
   * - bp_tx_credit
     - bp_clk
     - -57.7 / 109.7
     -
     - -58.0 / 107.5
     -
   * - bp_rx_credit
     - bp_clk
     -
     - 384.5 / 206.9
     -
     - 365.2 / 188.4
   * - bp_tx_valid
     - bp_clk
     -
     - 356.1 / 215.4
     -
     - 315.5 / 192.8
   * - bp_tx_data
     - bp_clk
     -
     - 376.1 / 188.0
     -
     - 332.5 / 183.5

4. The clock arrivals of the grade's trees, built anew, are listed below
   in ps, the mean over the registers and the earliest and latest sink
   over every flip-flop and SRAM clock pin of the domain, from the
   project's clock check on the sign-off's parasitics without derates (run
   r18).

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Base mean
     - Base earliest to latest
     - Reduced mean
     - Reduced earliest to latest
   * - clk
     - SS
     - 288.0
     - 272.2 to 304.1
     - 267.2
     - 252.0 to 286.8
   * - clk
     - FF
     - 197.8
     - 186.3 to 211.2
     - 178.9
     - 166.4 to 189.7
   * - bp_clk
     - SS
     - 223.2
     - 220.0 to 226.0
     - 218.9
     - 215.5 to 221.7
   * - bp_clk
     - FF
     - 156.8
     - 155.1 to 158.9
     - 152.5
     - 150.8 to 155.1

5. The scan chains are stitched anew by location, with the lengths and
   inversions of section `Test`_ (scan shift check, run r18), and the
   spare flip-flops are in no chain.
6. The grade's spares are release 1.3's plan placed on the grade's layout:
   132 clusters in the base and 122 in the reduced outline, 2.06% and
   1.91% of the other cells' area, with a spare of each type within 18.2 um
   and 18.1 um of every cell (spare report, run r18). No spare of the
   grade is used. The base's share is over the 1% to 2% that the
   implementation plan means the spares to take.
7. Power and leakage are listed below against the 1.1 GHz grade, each at
   TT on the workload at its own clock from the sign-off and as the sum of
   the Liberty leakage of the routed cells (scripts/leakage.py), all from
   run r18's layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base 1.1 GHz
     - Base 1.2 GHz
     - Reduced 1.1 GHz
     - Reduced 1.2 GHz
   * - Power at TT on the workload (mW)
     - 106.9
     - 117.3
     - 107.0
     - 117.6
   * - Leakage at TT, macros included, sign-off (mW)
     - 1.453
     - 1.484
     - 1.454
     - 1.497
   * - Standard-cell leakage at TT by Liberty (uW)
     - 195.7
     - 232.6
     - 193.6
     - 245.6
   * - Standard-cell leakage at SS by Liberty (uW)
     - 1,550.8
     - 1,764.4
     - 1,548.3
     - 1,845.1

8. The drop analysis takes 6.6 mW for each cache macro and 4.4 mW for
   each director macro. Fed with ideal supplies on its M9 straps, the block
   drops 0.89% on VDD and 0.83% on VSS in the base and 0.90% and 0.88% in
   the reduced outline at the workload's power (run r18), so the chip's
   grid down to the block's M9 pins may drop the rest of the 3% per rail.

Resent owner changes of release 1.6
===================================

Release 1.6 changes what the far end sees around a link reset, and rules 2
and 3 of section `Clocks, resets and system rules`_ state what it must do.
Both ends assert bp_rst_n in the same bp_clk cycle. After a link reset the
far end resends the changes whose acknowledgements it has not seen, in the
order in which it first sent them and before any other change, which
releases up to 1.5 did not ask. The block then sends no acknowledgement of
a change that it had applied before the link reset. It drops that change's
resend without touching the cache and acknowledges it with applied = 0 and
the resend's tag, and status register 5 counts it. A change that waited
unissued in the tracker is lost at the link reset, like one still in the
receiver, and the packets that waited for it go on with the old owner. A
tracker entry stays taken until its acknowledgement has left on bp_tx, so a
far end that withholds credits stops further changes after 16 taken entries
(25 with the receiver), or once the transmit FIFO is full while resends are
being matched, but never stops lookups (interface specification, sections
Acknowledgements and Link reset).

Resync answer of release 1.7
============================

Release 1.7 adds one message to the receive link, and rule 3 of section
`Clocks, resets and system rules`_ states what the far end must do. Each
resync now carries a 16-bit number in bits [79:64], and the far end answers
it with a resync answer (type 8'h04) that echoes the number, ahead of every
owner change that it sends after it has received the resync. From a core
reset until that answer arrives, the block takes every received message and
discards it without acknowledgement. The far end has seen no acknowledgement
of the changes that it sent before the answer, so it resends them after the
answer, in the order in which it first sent them. A far end that does not
answer leaves the block discarding every change after a core reset, and no
owner change is applied until an answer comes. A link reset that ends while
the block waits makes it send the resync again, with the next number. At
power-up both resets must be asserted together (rule 1), which sets the
first resync's number to 1. The block serves lookups throughout (interface
specification, section Resync).

Status
======

Release 1.7 is the change of section `Resync answer of release 1.7`_ in
both clock grades, laid out anew from its sources and signed off in run
r18. Both outlines of each grade passed their whole sign-off (SIGNOFF PASS
fdu, fdu_reduced, fdu_1200 and fdu_1200_reduced) and the project's own
checks. The release bars have not been run on release 1.7.
The run records in runs/ give the figures of each run, and the README the
items still open.
