==========================================================
r12: release 1.2, stale and moved bits as a functional ECO
==========================================================

Run
===

Release 1.2 adds the stale bit [59] and the moved bit [53] to packet
verdicts (interface specification, sections Packet lookup and Verdict) as an
ECO on release 1.1's routed layouts. ``make signoff`` on commit fc03083
rebuilt release 1.1 from its
commit b4b7510 under build/release-1.2/start, applied the logic ECO and the
ECO stage to both outlines, and signed them off side by side with
``--record`` on seven cores each, each followed by the project's own checks.
The top-level make process ended before its last step, so the pin order of
both outlines (``make check-pin-order ECO=1`` and its fault run) was run
after it by hand, on the same layouts, and passed. Commit 5c600f6 holds
the figures that the run recorded, and ``make release`` on it then applied
the release bars to both. Release 1.2 is commit 5c600f6. Layout stages ran on four threads each.

The start was checked against the SHA-256 of release 1.1's routed DEFs,
recorded in r11, and matched for both outlines. The checksums of the start,
of release 1.2's frozen netlist and of both ECO'd routed DEFs are below.

.. code-block:: text

   34886863feaae06c1dd78bd875aab08bfb2cd229d3a086444ca7e966e02513dc  start/source/build/fdu/8_final.def
   ced9e10d28f04d4a8ad01975a703a248884e82acac3dee534e6bffa4fc4182d3  start/source/build/fdu_reduced/8_final.def
   d3ea2647c111fb1870e3ea446cf3ccef2e1e490f9afc0c3d069695b73d95be6f  logic/eco.v
   e0f46ea48b0ae51ceaad29112dbd3f5d898e91906ef0a1fe2f2b8441519241f8  fdu/8_final.def
   06e823a3f09360b405b1af2fb2d665f58a8042422ec5478b0ee7a4c1fc43f26e  fdu_reduced/8_final.def

The paths are under build/release-1.2. logic/eco.v is the logic ECO on
release 1.1's frozen scan-inserted netlist, and the reduced outline is
compared with it.

Logic change
============

The RTL change (eco/release-1.2/rtl.patch) forms bit 59 from the stale node
and bit 53 from the hit entry's moved bit, inside the packet branch of the
verdict multiplexer. Resynthesized, the changed sources differ from the
frozen netlist at 16 compare points, the D inputs of bits 59 and 53 in the
verdict queue's seven slots and its output register. The logic ECO
(eco/release-1.2/logic_eco.tcl) adds the cells below to the base. The
reduced outline takes one more AO21 (eco_verdict_moved0 and moved1, with
eco_verdict_unmoved2), since its bit 53 reply leg has three nets that feed
logic where the base has two.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Cells
     - Type
     - Function
   * - eco_opcode_odd, eco_opcode_low_ones, eco_director_code,
       eco_lookup_reply_inverse, eco_config_waiting, eco_reply_inverse,
       eco_reply_valid
     - XOR2x1, NOR3x1, AO21x1, AO21x1, INVx1, AO22x1, INVx1
     - reply_valid, rebuilt from the configuration registers
   * - eco_override0..3, eco_bank_miss0..3, eco_bank_unmoved0..3,
       eco_miss0..3, eco_unmoved0..3
     - INVx1, AND4x1, AND4x1, AO22x1, AO22x1 (four of each)
     - Hit and moved flag of each way, from the banks' registers and the
       override
   * - eco_no_hit, eco_verdict_stale
     - AND4x1, NOR3x1
     - Bit 59 at the slots' inputs
   * - eco_output_held, eco_slots_skipped, eco_stale_next
     - NOR2x1, AO31x2, AO21x1
     - Bit 59's bypass leg into the output register
   * - eco_hit0..2, eco_first_unmoved0..2, eco_hit_moved
     - INVx1, AO22x1 (three of each), INVx1
     - Moved flag of the first way that hits
   * - eco_verdict_moved1, eco_moved_inverse, eco_verdict_unmoved0
     - AO21x1, NAND2x1, AND2x2
     - Bit 53 joined to each net of the reply leg that feeds logic

The ECO'd frozen netlist was proved equal to the changed RTL with the
project's own equivalence run (eqcheck exit 0, 32 s), and the sign-off's
equiv and rtl checks proved both ECO'd layouts equal to their references
and to the changed RTL.

Causes and fixes
================

Bit 53 at the top of its tree. The first logic ECO ORed the moved flag into
the reply leg where the leg starts, above the repair buffers that take it
to the verdict queue. The hit select arrives there late, so the whole tree
of the leg was added behind it. On the flow's extraction of the base:

.. code-block:: text

   u_verdict_queue.verdict_data[53]$_DFFE_PP_/D   setup -121.3 ps (start +149.8)
   u_verdict_queue.g_slot[0].data[53]$_DFF_P_/D   setup  -52.7 ps (start +219.7)

The flag now joins the leg next to its loads, on each net of the leg's
buffer tree that feeds logic: an AO21 where the net holds the bit, an AND2
with the flag's complement where it holds the inverse. The hit is taken at
the slots' input.

Taps far from their drivers. The ECO reads 16 registers in the four banks,
whose outputs drove new AND4 cells near the decision unit directly, 40 to
50 um away. The added wire slowed the banks' own paths, such as that from
u_bank0.set_hit[2] to u_write_queue.count[3], from +89.3 to +11.8 ps in the
base and from +61.4 to -19.1 ps in the reduced outline. A start net that new
cells tap more than 15 um from its driver now gets a BUFx4 beside the driver
for them: 28 in the base and 33 in the reduced outline. A first version
placed these buffers by the middle of their pins, as the logic cells, which
put them 44 to 66 um from their drivers and changed nothing; they now keep
the place beside the driver and are only legalized.

Port buffer. The first sign-off of the ECO'd layouts (stopped after 13
minutes) failed one item in both outlines:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: verdict_ready

Bit 59's bypass leg read verdict_ready at the port. It now reads the output
of the port buffer. Every check that had ended by then had passed, frozen,
equiv, slack and rtl among them.

ECO stage
=========

The stage figures of both outlines are below, from the stage's log and the
sign-off's frozen check. Nets rerouted is the frozen check's count: the
stage routes only the touched nets again, and the router also changed some
of their neighbours.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base
     - Reduced
   * - Logic cells added
     - 42
     - 43
   * - Tap buffers added
     - 28
     - 33
   * - Hold cells added by repair of touched paths
     - 0
     - 1 (hold14758, HB1xp67)
   * - Cells added, frozen check
     - 70
     - 77
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Nets touched by the stage
     - 131
     - 139
   * - Nets rerouted, frozen check
     - 152
     - 191
   * - Fill cells taken out and put back
     - 131,029 and 130,937
     - 111,851 and 111,742
   * - ECO stage, wall time
     - 23 s
     - 34 s
   * - Finish and GDS merge
     - 5 s and 83 s
     - 4 s and 85 s

In the reduced outline the ECO left verdict_data[53] at +6.5 ps of setup
and verdict_data[59] at +3.9 ps of hold on the flow's extraction. Repair of
the touched paths added the hold cell, and the setup end rose to +11.7 ps,
still under the stage's 20 ps margin, since only the new cells may be
changed and they were not the cause.

The full rebuild of release 1.1 from its commit, synthesis to GDS of both
outlines one after the other, took 14 min 14 s on the same machine, against
about 2 minutes for each outline's ECO stage, finish and GDS. The sign-off
runs took 92 minutes (base) and 88 minutes (reduced) side by side.

Timing on the verdict path
==========================

Worst slack in ps of the verdict path's ends on the flow's extraction,
before the ECO (release 1.1's routed layout) and after it (the stage's
report 7_eco_timing.txt). Setup is the worse of both corners, so the slow
one, and hold the fast one.

.. list-table::
   :header-rows: 1
   :widths: 36 8 14 14 14 14

   * - Ends
     - Count
     - Setup before / after, base
     - Hold before / after, base
     - Setup before / after, reduced
     - Hold before / after, reduced
   * - Slots, bits 59 and 53
     - 14
     - 219.7 / 85.1
     - 114.4 / 136.4
     - 224.5 / 68.0
     - 129.4 / 127.4
   * - Slots, all bits (P6 ends)
     - 896
     - 141.2 / 85.1
     - 10.7 / 10.6
     - 138.2 / 68.0
     - 17.5 / 17.4
   * - Output register, bits 59 and 53
     - 2
     - 149.8 / 44.0
     - 33.4 / 18.5
     - 164.0 / 11.7
     - 9.4 / 14.7
   * - Output register, all bits
     - 129
     - 117.9 / 44.0
     - 22.0 / 18.5
     - 101.0 / 11.7
     - 9.3 / 11.2
   * - verdict outputs
     - 129
     - 279.2 / 266.6
     - 14.5 / 14.4
     - 162.1 / 163.0
     - 21.3 / 21.3

On the sign-off's parasitics the ECO's paths are now the worst setup paths
of both outlines at the slow corner:

.. code-block:: text

   base     +59.2 ps  u_decide.override[0] -> u_verdict_queue.verdict_data[59]
   base     +85.3 ps  u_decide.override[0] -> u_verdict_queue.verdict_data[53]
   reduced  +27.8 ps  u_bank0.set_entry[242] -> u_verdict_queue.verdict_data[53]
   reduced  +49.2 ps  u_bank0.set_entry[242] -> u_verdict_queue.verdict_data[59]

In release 1.1 the worst setup paths were +79.6 ps (base) and +69.8 ps
(reduced). The timing views give verdict_valid 12.8 ps (base) and 14.0 ps
(reduced) more clock-to-output at the slow corner than release 1.1's, since
bit 59's bypass leg loads the output register of verdict_valid.

Verdicts
========

The verdicts of the whole sign-offs with ``--record``, then of the release
runs, are below.

.. code-block:: text

   SIGNOFF PASS fdu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fdu_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check kept ports, clock tree, placement, pins, pin order and
outline against release 1.1's routed layouts in both outlines with 0
changes, and the configurations' own targets held: no start cell moved,
removed or resized, and at most 120 cells added. The sign-off's mutation
draw caught 29 of 30 and 19 of 20 with the same two survivors as release
1.1, none of the draw in the new lines. The nine directed mutants of the new
lines (``make eco-mutants``) were all caught.

The project's own checks passed on both ECO'd layouts: floorplan, pins and
SLVT share, insertion and skew over every sink at both corners on the
sign-off's parasitics, the clock check's two fault cases, scan shift through
all 16 chains, the four-state reset check, the views with their check and
its fault run, the hold-buffer count, and the pin order of both outlines.

Results
=======

Release 1.1 (r11) against release 1.2 (r12), from the sign-off unless
another source is named.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - r11 base
     - r12 base
     - r11 reduced
     - r12 reduced
   * - Setup WNS func SS / TT / FF (ps)
     - +79.6 / +218.6 / +274.3
     - +59.2 / +214.8 / +271.0
     - +69.8 / +203.0 / +261.2
     - +27.8 / +199.5 / +259.0
   * - Hold WNS SS / TT / FF (ps), func and shift
     - +24.3 / +15.4 / +9.1
     - +24.3 / +15.4 / +9.0
     - +26.9 / +15.5 / +8.1
     - +26.8 / +16.0 / +9.2
   * - Setup WNS shift SS (ps)
     - +5,311.5
     - +5,311.6
     - +5,377.3
     - +5,377.3
   * - clk insertion / skew SS, all sinks (clock check)
     - 305.8 / 28.0
     - 305.9 / 28.0
     - 288.3 / 36.2
     - 288.3 / 36.0
   * - clk insertion / skew FF, all sinks (clock check)
     - 209.3 / 21.5
     - 209.4 / 21.5
     - 198.6 / 29.0
     - 198.7 / 29.1
   * - bp_clk insertion / skew SS and FF (clock check)
     - 233.0 / 4.8, 165.8 / 4.9
     - 233.2 / 4.8, 166.0 / 4.9
     - 218.2 / 7.1, 152.4 / 4.6
     - 218.2 / 7.1, 152.4 / 4.6
   * - Placed cells
     - 60,651
     - 60,721
     - 63,001
     - 63,078
   * - Utilization
     - 46.78%
     - 46.80%
     - 53.70%
     - 53.72%
   * - Hold cells (hold-buffer count)
     - 2,560
     - 2,560
     - 2,033
     - 2,034
   * - IR drop VDD / VSS
     - 0.81% / 0.75%
     - 0.81% / 0.75%
     - 0.82% / 0.76%
     - 0.82% / 0.76%
   * - Routing, DRC, LVS
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass
     - clean, pass, pass

Unchecked and open
==================

- The ECO paths are the worst setup paths of both outlines. The reduced
  outline's verdict_data[53] path has +27.8 ps at the slow corner, 42 ps
  less than release 1.1's worst path, and stands under the stage's 20 ps
  margin on the flow's extraction (+11.7 ps). No start cell may be resized
  by the ECO, so the path keeps the start's slow hit select.
- The top-level make process of ``make signoff`` ended after both
  outlines' sign-off and own checks had finished, and the pin order was
  checked by hand on the same layouts.
- The rtl check rests the same 8 of 40,434 compare points on random cycles
  as release 1.1 (u_hash.p2_partial bits), none of the 16 changed points.
- The router rerouted 21 (base) and 52 (reduced) nets beyond those that the
  stage touched; no check holds the wires of untouched nets.
- A full rebuild from the changed RTL was not run: make builds release
  1.2 only by the ECO path.
- The SRAM figures rest on typical-only views, as in release 1.1.
