=========================================
Gavia-FDU integration guide
=========================================

.. sectnum::

Block
=====

The flow owner and director unit (FDU) is delivered as one flat hard block,
``fdu``, in ASAP7, for a 909 ps clock (clk) and a 1280 ps backplane clock
(bp_clk), and for an 833 ps clk in the chip's faster grade (section `Speed
grade at 1.2 GHz`_). Release 1.6 lays out both grades anew from its own
sources, with the pins, outlines, macro places, power grid and spare plan of
release 1.4 (section `Resent owner changes of release 1.6`_). Figures in this
guide name the run that measured them, and those of runs before r16 describe
the layouts of earlier releases. The run record r16 gives release 1.6's
clock, chain, spare and IR figures. It holds about 62,000 standard cells in the base outline and
64,000 in the reduced one, clock tree and buffers included, and 10 SRAM macros
(fakeram_256x128 and fakeram7_64x256). Its function, ports and formats are
given in the interface specification, and its implementation in the
implementation plan. This guide gives what the chip around the block must
provide and what the block hands over. The status of its sign-off is given in
section `Status`_.

Hand-off views
==============

``make views`` builds the views below from release 1.6's routed layout of
the 1.1 GHz grade into build/grade-1100/fdu/views, and ``make views
VARIANT=reduced`` those of the reduced outline into
build/grade-1100/fdu_reduced/views. Both are checked against their layout,
and none is kept in the repository. The views of release 1.6 are those that
``make signoff`` built in run r16 from the released layouts.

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
register, clock or macro changed, and the abstract, pin order and clock
arrivals of release 1.1 still hold.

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
clocks and macros are unchanged, and so are the abstract and the pin order
of release 1.3. The change is made in metal and via layers M1 to M5 and V1
to V4 only, on the spare cells of release 1.3.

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
   resend leaves. Releases up to 1.5 did not ask for the order of the
   resends, and release 1.6 needs it, because it releases the guards of a
   link reset in that order (interface specification, section Link reset).
   Releases up to 1.6 did not ask for the answer, and release 1.7 needs it,
   because it discards every received message from a core reset until the
   answer (interface specification, section Resync).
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
arrivals of release 1.1 (run r11) are listed below in ps, the mean as the
sign-off measures it at the port registers and the earliest and latest sink
as the project's clock check measures them over every flip-flop and SRAM
clock pin of the domain, both on the sign-off's parasitics and without
derates. The ECOs of releases 1.2 and 1.3 changed no clock cell, and in
run r13 the latest sink of each domain and corner lies at most 0.2 ps from
its figure below.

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
     - 283.8
     - 277.7 to 305.8
     - 264.1
     - 252.1 to 288.3
   * - clk
     - TT
     - 224.2
     - not measured
     - 208.0
     - not measured
   * - clk
     - FF
     - 193.2
     - 187.8 to 209.3
     - 178.8
     - 169.6 to 198.6
   * - bp_clk
     - SS
     - 223.6
     - 228.2 to 233.0
     - 210.4
     - 211.1 to 218.2
   * - bp_clk
     - TT
     - 181.3
     - not measured
     - 169.2
     - not measured
   * - bp_clk
     - FF
     - 159.1
     - 161.0 to 165.8
     - 147.5
     - 147.8 to 152.4

The ten macros are clocked with the registers that read them, within 15 ps
of the registers' mean in both outlines at both corners. The latest clk sink
is u_director.u_table1.u_macro in the base at the slow corner (305.8 ps), and
a register in the reduced outline.

Port timing
===========

The timing views carry the port timing below, in ps from the block's clock
pin, at the smallest input slew and output load of their tables: for each
input the worst setup at the slow corner and the worst hold at the fast one,
and for each output the latest clock-to-output at the slow corner and the
earliest at the fast one. Each figure is the worst over the group's pins,
from the views of release 1.6 (run r16, written by ``make port-timing``).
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
     - 128.9 / 133.8
     -
     - 116.2 / 132.2
     -
   * - desc_key
     - clk
     - -29.8 / 145.0
     -
     - -39.0 / 145.6
     -
   * - desc_meta
     - clk
     - 109.5 / 147.5
     -
     - 53.8 / 145.8
     -
   * - desc_ready
     - clk
     -
     - 653.3 / 353.6
     -
     - 609.7 / 319.6
   * - verdict_ready
     - clk
     - 96.6 / 148.3
     -
     - 120.7 / 138.3
     -
   * - verdict_valid
     - clk
     -
     - 453.6 / 265.4
     -
     - 436.2 / 255.0
   * - verdict_data
     - clk
     -
     - 435.4 / 217.7
     -
     - 454.6 / 212.3
   * - bp_rx_valid
     - bp_clk
     - 50.6 / 109.4
     -
     - 50.8 / 105.8
     -
   * - bp_rx_data
     - bp_clk
     - -20.9 / 117.2
     -
     - -25.8 / 106.8
     -
   * - bp_tx_credit
     - bp_clk
     - -58.2 / 109.2
     -
     - -65.3 / 105.6
     -
   * - bp_rx_credit
     - bp_clk
     -
     - 370.7 / 208.1
     -
     - 358.3 / 182.8
   * - bp_tx_valid
     - bp_clk
     -
     - 348.3 / 211.6
     -
     - 324.8 / 193.3
   * - bp_tx_data
     - bp_clk
     -
     - 355.3 / 195.9
     -
     - 331.5 / 181.3

Inside the block, hold at the fast corner keeps +9.0 ps in the base and
+7.9 ps in the reduced outline after the sign-off's extraction (run r13). No flat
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

The spare flip-flops (spare_cNNN_sdfh_K) are outside every chain. Their
clock, data, scan-in and scan-enable pins are tied low, so they are neither
scanned nor clocked. Release 1.4 takes one of them into use as the
stub-disable register (spare_c002_sdfh_0 in the base outline,
spare_c002_sdfh_1 in the reduced outline) and stitches it into chain 4,
which then holds 813 flip-flops and inverts, in both outlines. The other
chains are those of release 1.2: chains 0 to 14 hold 811 or 812
flip-flops and chain 15 holds 665.

Spare cells
===========

From release 1.3 both outlines carry spare cells in clusters, so that a
later fix can be made in the metal layers alone. Each cluster holds the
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
centres). The counts and distances of each outline are in the record of run
r13.

Release 1.4 uses seven spares in each outline (the record of run r14 lists
them with their nets). The spares left free and the largest distance from
a standard cell to a free spare of each type after that change are listed
below (spare report of run r14). The 20 um bound of the plan
holds for the spares as placed; after release 1.4 the free OAI22 lies up
to 21.7 um from a cell of the reduced outline.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Cell
     - Base spares
     - Base used
     - Base free, um
     - Reduced spares
     - Reduced used
     - Reduced free, um
   * - INVx2
     - 234
     - 1
     - 18.0
     - 242
     - 1
     - 18.1
   * - BUFx4
     - 145
     - 0
     - 17.7
     - 150
     - 0
     - 17.3
   * - NAND2x1
     - 234
     - 0
     - 17.4
     - 242
     - 0
     - 16.7
   * - NOR2x1
     - 234
     - 4
     - 17.3
     - 242
     - 4
     - 18.8
   * - AOI22x1
     - 117
     - 0
     - 17.8
     - 121
     - 0
     - 18.3
   * - OAI22x1
     - 117
     - 1
     - 19.0
     - 121
     - 1
     - 21.7
   * - XOR2x2
     - 145
     - 0
     - 18.2
     - 150
     - 0
     - 17.1
   * - SDFHx1
     - 145
     - 1
     - 18.4
     - 150
     - 1
     - 17.4
   * - TIELOx1
     - 117
     - 0
     - 18.0
     - 121
     - 0
     - 17.8
   * - TIEHIx1
     - 117
     - 0
     - 18.2
     - 121
     - 0
     - 17.9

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
in the reduced outline), the block drops 0.81% on VDD and 0.75% on VSS in
the base and 0.82% and 0.76% in the reduced outline (run r13, at the
workload's power of 107 mW). The chip's grid down to the block's M9 pins may
therefore drop 2.18% per rail, and the plan's design figure leaves it 1.5%.
The chip's grid must reach every M9 strap of the block, and the drop was
analysed only with every strap fed.

Speed grade at 1.2 GHz
======================

The chip's faster grade takes the block as release 1.6 laid out for a
833 ps clk, with the same function, pins, outlines, macro places, power grid
and spare plan as the 1.1 GHz grade (implementation plan, section Speed grade at 1.2 GHz).
Its levels are fdu_1200 (base) and fdu_1200_reduced. Everything in this
guide holds for the grade but for the items below, which differ.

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
   views is listed below (``make port-timing GRADE=1200``, run r16).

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
     - 77.4 / 136.9
     -
     - 81.5 / 126.1
     -
   * - desc_key
     - clk
     - 42.7 / 145.6
     -
     - -38.3 / 145.7
     -
   * - desc_meta
     - clk
     - 80.5 / 144.4
     -
     - 32.0 / 146.1
     -
   * - desc_ready
     - clk
     -
     - 561.6 / 314.8
     -
     - 580.7 / 320.1
   * - verdict_ready
     - clk
     - 48.7 / 143.0
     -
     - 52.4 / 136.8
     -
   * - verdict_valid
     - clk
     -
     - 452.4 / 264.6
     -
     - 433.1 / 250.3
   * - verdict_data
     - clk
     -
     - 424.6 / 216.6
     -
     - 454.4 / 208.8
   * - bp_rx_valid
     - bp_clk
     - 84.8 / 118.0
     -
     - 7.7 / 119.5
     -
   * - bp_rx_data
     - bp_clk
     - -24.0 / 117.3
     -
     - -29.2 / 116.2
     -
   * - bp_tx_credit
     - bp_clk
     - -60.6 / 113.2
     -
     - -58.0 / 113.4
     -
   * - bp_rx_credit
     - bp_clk
     -
     - 405.4 / 222.1
     -
     - 392.5 / 202.0
   * - bp_tx_valid
     - bp_clk
     -
     - 356.5 / 216.7
     -
     - 336.7 / 207.8
   * - bp_tx_data
     - bp_clk
     -
     - 365.9 / 196.2
     -
     - 342.6 / 196.1

4. The clock arrivals of the grade's trees, built anew, are listed below
   in ps, the mean over the registers and the earliest and latest sink
   over every flip-flop and SRAM clock pin of the domain, from the
   project's clock check on the sign-off's parasitics without derates (run
   r15).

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
     - 290.3
     - 273.8 to 311.9
     - 259.1
     - 244.7 to 272.9
   * - clk
     - FF
     - 195.4
     - 185.9 to 207.7
     - 173.4
     - 161.3 to 182.4
   * - bp_clk
     - SS
     - 218.4
     - 212.3 to 219.7
     - 216.0
     - 212.5 to 218.1
   * - bp_clk
     - FF
     - 153.2
     - 149.6 to 154.6
     - 149.8
     - 148.4 to 152.0

5. The scan chains are stitched anew by location: chains 0 to 14 hold 811
   or 812 flip-flops and chain 15 holds 665. Chains 1, 3, 6, 8, 11, 13 and
   15 invert and the others do not (scan shift check, run r15), and the
   spare flip-flops are in no chain.
6. The grade's spares are release 1.3's plan placed on the grade's layout:
   121 clusters in the base and 127 in the reduced outline, 1.92% and
   1.99% of the other cells' area, with a spare of each type within 18.9 um
   and 18.6 um of every cell. No spare of the grade is used.
7. Power and leakage are listed below, at TT on the workload at 833 ps
   from the sign-off and as the sum of the Liberty leakage of the routed
   cells (scripts/leakage.py), against release 1.4 (run r14).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base r14
     - Base r15
     - Reduced r14
     - Reduced r15
   * - Power at TT on the workload (mW)
     - 106.9
     - 116.9
     - 106.9
     - 116.9
   * - Leakage at TT, macros included, sign-off (mW)
     - 1.449
     - 1.477
     - 1.473
     - 1.476
   * - Standard-cell leakage at TT by Liberty (uW)
     - 190.4
     - 222.6
     - 218.1
     - 220.4
   * - Standard-cell leakage at SS by Liberty (uW)
     - 1,520.5
     - 1,702.6
     - 1,683.7
     - 1,699.0

8. The drop analysis takes 6.6 mW for each cache macro and 4.4 mW for
   each director macro. Fed with ideal supplies on its M9 straps, the block
   drops 0.89% on VDD and 0.83% on VSS in the base and 0.98% and 0.88% in
   the reduced outline at the workload's power (run r15), so the chip's grid down to the block's M9 pins
   may drop the rest of the 3% per rail.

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
