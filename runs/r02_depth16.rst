=================================================
r02: synthesis and placement at tracker depth 16
=================================================

Run
===

The trial netlist at tracker depth 16, with the reset synchronizer's bypass
built from kit cells, was synthesized at the slow corner and taken through
the floorplan, global placement with scan stitching, repair and detailed
placement. The core was derived again from this synthesis (the derivation is
in the flow settings): 333.126 by 155.79 um, aspect 2.138, and 1.867 for
the reduced outline.

Result
======

Synthesis gave 52,212 cells. The cells of each unit are listed below, as the
unit-cell report of the synthesis gives them.

.. code-block:: text

   u_hash            19757     u_verdict_queue    2311
   u_director         9206     u_bank0..3         1036 to 1046 each
   u_input            3975     u_status            470
   (top)              3664     u_decide            420
   u_backplane        2780     u_config            298
   u_write_queue      2540     u_issue             209
   u_tracker          2359     u_clear              33
   Total cells       52212

After scan, repair and detailed placement the placed summary reads as
follows.

.. code-block:: text

   core           333.126 x 155.790 um, 51898 um2
   cells          56639, 9702.8 um2
   utilization    46.74 %
   threshold SL   1964 cells, 3.5 %
   setup wns      74.2 ps
   setup tns      0.0 ps

The worst paths start in the rebuild engine (the card fetch into the next
candidate, 74 to 100 ps of slack) and in the write queue's row match into the
bank compare (89 to 102 ps). The P3 signature into the registered stall has
102 ps.

.. code-block:: text

   u_director.u_rebuild.fetch_card[1]  u_director.u_rebuild.fetch_card[0]   74.16
   u_director.u_rebuild.fetch_card[1]  u_director.u_rebuild.next_b[4]       74.72
   u_write_queue.p5_select[4]          u_bank1.set_hit[0]                   88.71
   u_write_queue.p5_select[13]         u_bank0.set_hit[3]                   93.52
   u_bank3.set_hit[1]                  u_write_queue.count[2]               94.25
   u_hash.p2_partial[10]               u_issue.stall                       102.07

Global routing of the placed design found no overflow. Track usage was 12.1%
overall and 17.6% on M6, the busiest layer. The tightest spot lies at
(231, 74) um, in the band between the bank row and the director pair, where
the read sets leave the channels, at 122% of what detailed routing can fill.
3.0% of the die is above 100%.

The floorplan and scan check passed on the placed DEF: the bank row lies from
62.0 to 267.76 um east of the west core edge, the east keep-out is 65.4 um
(23.1 um after the cut), every cell is within 24.95 um of a tap, every north
and south pin lies west of 281.9 um, and the chains are 15 of 811 or 812 clk
flip-flops and one of 665 bp_clk flip-flops.

What was not checked
====================

Clocks are ideal, so insertion delay, skew and hold are not measured. The
parasitics are placement estimates, not extraction. The fast corner was not
timed. These come with the clock tree and routing.
