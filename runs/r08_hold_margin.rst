====================================================
r08: hold repaired once, 5 ps margin, delay cells
====================================================

Run
===

The hold buffers of r06 and r07, 13,530 and 10,722 cells, were counted by
the class of pin that they pad (``make hold-buffers``). Most pad shift paths
between chain neighbours and register paths whose hold slack at the fast
corner, without the buffers, was already positive, so they were there for
the repair margin. r08 tried three changes from the placed layouts of r06
and r07 (the clock tree stage onwards, in a scratch folder):

- hold repaired once, after global routing, at 5 ps of margin in place of
  5 ps behind the tree and 10 ps after global routing, with 5 ps more at
  the macros' inputs;
- the delay cells HB1xp67 to HB4xp67 freed for hold repair;
- the bank regions removed before the clock trees are built, in place of
  moving tree buffers into the banks' groups afterwards.

Both routed layouts were timed by ``signoff run --only timing`` and the
project's clock check on the sign-off's parasitics. No whole sign-off ran.

Result
======

Utilization fell under both targets, and the reduced outline's clk skew fell
from 62.6 to 38.4 ps at the slow corner. Two figures got worse. The base
missed hold at one macro input:

.. code-block:: text

   FAIL  slack  43 of 45 items passed
         fail hold/func/FF: -0.000139 ns (at least 0), u_write_queue.staged_data[111]$_DFF_P_/QN
              to u_bank3.u_ram1.u_macro/wd_in[111]; 1 of 27394 endpoints miss

and its worst register ended 0.7 ps above zero. In the reduced outline setup
fell from +56.8 to +20.9 ps on the path from the verdict_ready input, where
hold repair had put a delay cell pair in the input's cone:

.. code-block:: text

   0.0331  0.7664 v u_verdict_queue._2172_/Y (OA21x2_ASAP7_75t_L)
   0.0556  0.8221 v hold12855/Y (HB3xp67_ASAP7_75t_L)
   0.0338  0.8559 v hold12856/Y (HB1xp67_ASAP7_75t_L)
   ...
   0.0209  slack (MET)

Hold repair could use all of the path's setup slack, and the delay cells
give their delay in fewer, slower stages, so the pair took 90 ps of the
slow corner's period on a path that r07 had padded with buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - r06 base
     - r08 base
     - r07 reduced
     - r08 reduced
   * - Hold buffers
     - 13,530
     - 6,590
     - 10,722
     - 5,895
   * - Cell area (um2)
     - 11,086
     - 10,433
     - 11,047
     - 10,539
   * - Utilization
     - 48.50%
     - 47.26%
     - 55.43%
     - 54.33%
   * - Setup, func SS (ps)
     - +38.8
     - +35.0
     - +56.8
     - +20.9
   * - Hold, func FF (ps)
     - +2.1
     - -0.1
     - +6.9
     - +1.1
   * - Hold, func TT (ps)
     - +9.7
     - +6.1
     - +11.0
     - +3.8
   * - clk insertion / skew, SS (ps)
     - 317.3 / 37.0
     - 301.4 / 32.3
     - 329.1 / 62.6
     - 305.3 / 38.4

Diagnosis and next step
=======================

The 10 ps margin after global routing is needed: a register path padded to
5 ps on the router's estimate kept 0.7 ps at sign-off, and a macro input
padded to 10 ps kept none. r09 went back to 10 ps, with 15 ps at macro
inputs, and made hold repair keep 20 ps of setup slack on the paths that it
pads.
