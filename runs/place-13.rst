place-13: the committed flow at QUEUE_DEPTH = 12
================================================

place-12 at the proposed depth, on the same RTL. S is 1,822.08 x 1,821.96 um (51.84% at the start, 56.91% placed),
the clk chains hold 672 or 673 flops and the hclk chain 360, and the floorplan check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - place-12 (depth 8)
     - place-13 (depth 12)
   * - clk group WNS (ns)
     - +1.080
     - +1.200
   * - hclk group WNS (ns)
     - +6.01
     - +6.11
   * - trial route overflow (gcell edges)
     - 1
     - 0
   * - cells before the clock tree
     - 24,976
     - 27,234

The wider spine of the larger outline (253 um against 222 um) gives the routes room, and the depth costs no
setup. The recovery of u_cfg.u_fabric_reset_sync still fails (-0.99 ns), as in every run.
