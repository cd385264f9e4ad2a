=========================================
Gavia-FDU integration guide
=========================================

.. sectnum::

Block
=====

The flow owner and director unit (FDU) is delivered as one flat hard block,
``fdu``, in ASAP7, for a 909 ps clock (clk) and a 1280 ps backplane clock
(bp_clk). It holds about 72,000 standard cells, clock tree and buffers included, and 10 SRAM macros
(fakeram_256x128 and fakeram7_64x256). Its function, ports and formats are
given in the interface specification, and its implementation in the
implementation plan. This guide gives what the chip around the block must
provide and what the block hands over. The status of its sign-off is given in
section `Status`_.

Hand-off views
==============

``make views`` builds the views below from the routed layout into
build/fdu/views, and ``make views VARIANT=reduced`` those of the reduced
outline into build/fdu_reduced/views. Both are checked against their
layout, and none is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - fdu.gds
     - Layout, with the kit's cell layouts merged. The SRAMs are black
       boxes, placed as instances of their library names.
   * - fdu.lef
     - Abstract: outline, pins and the blockages of every used layer
   * - fdu_SS.lib, fdu_FF.lib
     - Timing views of the functional mode at the slow and the fast
       corner, each written in a session with that corner alone
   * - fdu.v
     - Netlist of the routed design, without taps and fill
   * - fdu.spef
     - Parasitics of the routed design from the flow's extraction
   * - fdu_func.sdc, fdu_shift.sdc
     - Constraints of the two modes

The timing views include the block's clock insertion delay in every arc,
so the chip's tree is balanced against them. They are written without the
ports' driving cell, since the chip's own driver adds its delay. They
leave out the clock-crossing bounds of the constraints, so their arcs
between clk and bp_clk are tighter than the block's. Their SRAM arcs rest
on typical-only views and are estimates. The view check compares the
abstract's size and pins with the layout, the pins of both timing views with
the layout's ports, and requires every clock-to-output delay of the fast
view to be at least 10% below the slow one's.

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
   resets, and both clocks run while it is low.
2. bp_rst_n is asserted at both ends of a backplane link together, and the
   two ends release it within 16 bp_clk cycles of each other.
3. The far end sends an owner change only while it holds a credit, and after
   a link reset or a resync message it resends every change that it has not
   seen acknowledged.
4. The epochs of one flow's changes advance by less than 128 between a
   change and the last one applied, so that the modulo-256 comparison
   orders them.
5. A core reset (rst_n) alone empties the flow owner cache and the tracker.
   Owner changes that were acknowledged before it do not survive it, and
   their flows go to the owner that the director names until they are moved
   again.

Test
====

The block has 16 scan chains of its own, stitched by location. Chains 0 to
14 hold the clk registers and chain 15 the bp_clk registers, so no chain
mixes the clocks. Scan is entered with test_mode and scan_en at 1, and both
clocks at a 10 ns period. In test mode the reset synchronizers pass the
reset ports straight through, and every clock gate is enabled by scan_en.
ASAP7's scan flip-flop has only an inverting output, so a chain may invert
between flip-flops; a test program takes the inversions of each chain from
the netlist.

Power
=====

The macro powers for the drop analysis are those of the sign-off limits,
6.0 mW for each cache macro and 4.0 mW for each director macro. These rest
on the SRAMs' typical-only views and are estimates.

Status
======

Both outlines are signed off: the whole sign-off of the base layout (run
r06) and of the reduced layout (run r07) each ended SIGNOFF PASS, and the
reduced netlist is proved equal to the frozen scan-inserted netlist. The
runs records in runs/ give the figures of each run and the items still
open.
