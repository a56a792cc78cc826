place-4: QUEUE_DEPTH for 30,000 placed cells
============================================

The queue depth is chosen from the first synthesis, as the number of placed cells it gives. We synthesized the RTL
of commit 8e57319 at the three accepted depths (``make counts``):

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - without buffers
     - area (um2)
     - without buffers (um2)
     - flops
     - clock gates
   * - 4
     - 18,450
     - 17,213
     - 337,513
     - 325,990
     - 4,204
     - 46
   * - 8
     - 19,856
     - 18,405
     - 381,712
     - 368,784
     - 4,972
     - 50
   * - 12
     - 21,481
     - 19,843
     - 430,196
     - 414,685
     - 5,740
     - 54

With the 15 to 20% that placement, the tree and repair add, depth 12 gives 24,700 to 25,800 cells and depth 8
gives 22,800 to 23,800. Depth 12 comes nearest 30,000, so we propose QUEUE_DEPTH = 12. Its placement in this run
had 27,296 cells before the clock tree (23,163 without buffers), with 1,756 tie cells among them. The clock tree
and the hold padding at the macro inputs are still to come, so the placed block should land near 30,000. At
depth 12 the outline grows to S = 1,822.08 x 1,821.96 um (51.85% at the start, 57.03% placed), close to the
planned 1,829.52 um.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (depth 8)
     - place-4 (depth 12)
   * - S (um)
     - 1,791.36
     - 1,822.08
   * - cells placed
     - 25,265
     - 27,296
   * - WNS (ns)
     - -1.018
     - -0.976
   * - clk group WNS (ns)
     - +0.660
     - +0.550
   * - trial route overflow (gcell edges)
     - 15
     - 18
   * - scan chains (clk, hclk)
     - 576 to 577, 360
     - 672 to 673, 360

The RTL still sets QUEUE_DEPTH = 8, and the flow takes the RTL's value, so the committed flow runs at 8 until the
parameter is changed there. The planned size of about 30,000 cells as placed holds at depth 12 only with the tree
and hold padding counted, so the specification's size table should be checked against the routed block.
