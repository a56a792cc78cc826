place-9: the flow at QUEUE_DEPTH = 12
=====================================

This is the flow of commit d4bf1d9 at the proposed depth, with place-10 beside it without the fixed read
registers. The synthesis had 21,510 cells (429,795 um2), which gives S = 1,822.08 x 1,821.96 um (51.84% at the
start) and a spine of 253 um between the banks.

.. list-table::
   :header-rows: 1

   * - figure (QUEUE_DEPTH = 12)
     - place-10, registers free
     - place-9, registers fixed
   * - clk group WNS (ns)
     - +0.700
     - +1.020
   * - worst read path out of a data bank (ns)
     - +0.701
     - +1.198
   * - worst path into a macro (ns)
     - +1.185
     - +1.433
   * - trial route overflow (gcell edges)
     - 8
     - 16
   * - cells before the clock tree
     - 27,070
     - 27,108

At this size the fixed read registers win on every timing figure and cost 8 gcell edges of overflow, so they
stay. The paths into the macros keep at least 1.4 ns, which covers the 0.95 Delta that an early macro clock branch
of up to 1 ns takes from them.

The whole run still fails on the recovery of u_cfg.u_fabric_reset_sync (-1.41 ns here), as in every run since
place-2; its slack moves with the place of that synchronizer, as the path is the 9.0 ns input delay of hresetn and
a wire.
