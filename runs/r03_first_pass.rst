==============================================
r03: first routed layout and its sign-off
==============================================

Run
===

The placed design of r02 was taken through clock tree synthesis, setup and
hold repair at the slow and the fast corner, global and detailed routing on
M2 to M7, fill and the GDS merge. The sign-off then ran every check that
needs the layout (the groups logic, timing, layout and decks). The function
group (bench, coverage, mutants and gate simulation) was left out, because
the testbench was being extended at the same time.

Clock trees
===========

The first tree, of LVT buffers, reached the registers 372 to 392 ps after
the clock port at the slow corner, over the 350 ps limit. The SLVT buffer
set gave 304 to 333 ps. The ten macro clock pins first hung on the nearest
leaf net, and four of them on one leaf slowed it by 72 ps at the slow
corner and 146 ps at the fast one. The director address inputs then needed
four or five hold buffers each, which took the director address paths to
-32 ps of setup at global route. Each macro now has a buffer of its own,
fed from the input of the nearest leaf buffer, and the same paths had
+23 ps.

Hold repair added about 10,000 buffers (2 for each of about 5,000
endpoints). Most pad the input ports against the mean clock arrival, the
shift paths between chain neighbours and the SRAM data inputs at the fast
corner. Freeing the hold-buffer cells (HB1xp67 to HB4xp67) did not lower the
count (10,181 against 10,492) and cost 83 ps of setup on the director address
paths, so it was dropped.

Result
======

Detailed routing ended with no violation. The sign-off's summary of the run
reads as follows.

.. code-block:: text

   PASS  size, placement, structure, grid, equiv, crossings, macros,
         parasitics, corners, lvs, rtl, routing, power, exceptions,
         clocks, constrained, sdc, ir, drc
   FAIL  electrical   slew/func/SS: 2 pins over; worst
                      u_hash.u_seeds.g_word_gate[4].u_gate.u_icg/SE 0.3252 ns (at most 0.32)
                      port_buffers: 232 ports meet logic with no buffer or pad between
   FAIL  slack        hold/func/FF: -0.001335 ns, u_write_queue.staged_data[118]
                      to u_bank2.u_ram0.u_macro/wd_in[118]; 2 of 27394 endpoints miss
   figures: cell_area_um2=10918 utilisation_pct=49.08 setup_slack_ns=0.0352
            hold_slack_ns=-0.001335 ir_drop_pct=1.01 drc_violations=0
            router_violations=0 power_mw=108.08 clock_skew_ns=0.045

The worst paths at the slow corner in func are the verdict_ready input into
the verdict queue's slot gates (+35 ps). The two hold misses at the fast
corner are write-queue data into cache macro inputs.

.. code-block:: text

   0.0352  clk  verdict_ready (input)              u_verdict_queue.g_slot[0].u_slot_gate.u_icg
   0.0354  clk  verdict_ready (input)              u_verdict_queue.stored[2]
  -0.0013  clk  u_write_queue.staged_data[118]     u_bank2.u_ram0.u_macro (hold, FF)
  -0.0003  clk  u_write_queue.staged_data[86]      u_bank1.u_ram1.u_macro (hold, FF)

The figures per mode and corner are listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +35.2
     - +237.7
     - +18.6
     - -1.3
   * - shift
     - +5204
     - +5517
     - +18.6
     - -1.3

The project's clock check, on the flow's own extraction of this layout, read
342.2 ps of clk insertion and 45.6 ps of skew at the slow corner, 8 ps inside
the limit, and 219.3 ps and 31.8 ps at the fast one. bp_clk read 249.0 ps and
6.0 ps.

Fixes for the next run
======================

1. Every data port gets a buffer of its own in placement (port_buffers).
2. Global-route repair keeps 10% of each slew limit in hand, with scan enable
   free, so that the scan-enable tree is repaired too (slew).
3. The hold margin at global route rises from 5 to 10 ps (hold).
4. The 263 clock gates become SLVT before the tree, to take insertion
   further from the limit.
