=====================================================
r09: hold margin restored, setup kept, shift pairs
=====================================================

Run
===

r08's flow with the hold margin after global routing back at 10 ps, 15 ps at
the macros' inputs, and with hold repair keeping 20 ps of setup slack on the
paths that it pads. It ran from r08's clock tree stage to the GDS for both
outlines, in a scratch folder, and was timed by ``signoff run --only
timing``. No whole sign-off ran.

Result
======

Both outlines met timing at sign-off and stayed under their utilization
targets, but with less room than r08, and setup and hold were still a few
ps short of r06 and r07.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - r06 base
     - r09 base
     - r07 reduced
     - r09 reduced
   * - Hold buffers
     - 13,530
     - 10,466
     - 10,722
     - 9,458
   * - Hold buffer area (um2)
     - 1,084.8
     - 688.4
     - 857.0
     - 613.4
   * - Cell area (um2)
     - 11,086
     - 10,680
     - 11,047
     - 10,761
   * - Utilization
     - 48.50%
     - 47.73%
     - 55.43%
     - 54.81%
   * - Setup, func SS (ps)
     - +38.8
     - +34.4
     - +56.8
     - +33.0
   * - Hold, func FF (ps)
     - +2.1
     - +1.3
     - +6.9
     - +2.8
   * - Hold, func TT (ps)
     - +9.7
     - +6.1
     - +11.0
     - +6.3

The base's hold buffers by class are listed below (``make hold-buffers`` on
r09's routed layout). The slack is each padded pin's hold slack at the fast
corner in mode func with every hold buffer taken out, on wires estimated
from the placement, and the last four columns count padded pins by that
slack.

.. code-block:: text

   class                     buffers endpoints  worst  median    <0   0-5  5-10  >=10
   fakeram7_64x256 address        13         9  -24.1     8.4     2     2     3     2
   fakeram7_64x256 enables         2         2   18.8    25.0     0     0     0     2
   fakeram_256x128 address         5         5   27.7    32.2     0     0     0     5
   fakeram_256x128 data          126       123  -12.4    49.8     6     2     1   114
   shift paths                  6653      6301  -19.8     5.8  1119  1626  2973   583
   input ports                   217       165  -38.9   -33.6   164     0     1     0
   other                        3449      3223  -39.1     2.3  1543   191   232  1257

Shift paths
===========

Shift paths held two thirds of the hold buffers, as in r06. Each scan
flip-flop's QN drives its neighbour's SI directly, and the chain neighbours
of r09 were sorted by whether both take their clock from one leaf net of the
tree, or at least from one clock gate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Neighbours
     - Pairs
     - Median slack (ps)
     - Under 10 ps
   * - On one leaf net
     - 3,899
     - +18.1
     - 1
   * - Behind one gate, on different leaves
     - 714
     - +17.7
     - 83
   * - Behind different gates
     - 8,125
     - +7.3
     - 5,898

The chains were stitched by location alone, and flip-flops of different
clock gates lie mixed, so two thirds of the neighbours crossed from one
gate's branch to another's, which the tree balances only to within its skew.

Diagnosis and fix
=================

A chain that takes each gate's flip-flops in one run needs almost no hold
padding, so r10 stitches each strip gate by gate, in the same serpentine
order within a gate. This changes the frozen scan-inserted netlist, which
the base's global placement writes, in its scan connections alone, and both
outlines of r10 are built from the new netlist. The macros' clock was left as it is. The SRAM inputs hold about 150 of the
10,466 buffers, and r08's clock check found the macros clocked 10 to 32 ps
after the clk mean at the slow corner, so clocking them earlier than the
registers would cost setup on the hash paths into the director macros,
among the tightest setup paths of both outlines.

r10 also pads hold in two passes, with the delay cells only where 40 ps of
setup slack remains and then with buffers down to 20 ps, to bring setup back
to r06 and r07.
