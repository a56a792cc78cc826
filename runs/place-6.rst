place-6: timing-driven global placement
=======================================

The flow places without timing, as the scan flows on this kit do, and repairs setup after detailed placement. We
ran place-3 once with GPL_TIMING_DRIVEN = 1 on the same netlist, to see what that choice costs. The chains came
through whole (the floorplan check passed), so the setting is free to choose.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-6
   * - clk group WNS (ns)
     - +0.660
     - +0.760
   * - hold at fast, before repair (ns)
     - +0.002
     - -0.180
   * - trial route overflow (gcell edges)
     - 15
     - 79
   * - cells
     - 25,265
     - 25,174

Timing-driven placement gained 0.1 ns on paths that already meet, and overflowed on five times as many gcell edges.
We keep it off until the routed timing shows a need for it.
