place-11: the grid as planned
=============================

The first grid had TopMetal1 straps 2.2 um wide at 75.6 um and thin Metal5 straps at one pitch over every macro.
TopMetal1 straps that narrow cover under 6% of the layer, well below its minimum density of 25%, which the kit's
deck checks. The grid now follows the plan's section on the power grid (flow/pdn.tcl):

- TopMetal1 straps 14 um wide, VDD centred at x = 25.2 + 100.8 k um and VSS at 75.6 + 100.8 k um, 27.8% of the
  layer, to the die's edge, as the block's only supply pins;
- Metal1 rails joined to them by via stacks of at most four cuts across;
- over each macro, Metal5 straps 4 um wide: VDD, VSS and VDD in the 38.8 um band along the pin edge, where VDD!
  runs, then VSS and VDD in turn every 20.16 um over the array. D0 takes ten and keeps 77% of its Metal5 tracks
  free, by the floorplan check.

Both supplies pass the connectivity check. Against place-8, on the same netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - place-8
     - place-11
   * - clk group WNS (ns)
     - +0.470
     - +0.550
   * - trial route overflow (gcell edges)
     - 403
     - 306
   * - cells
     - 24,815
     - 24,839

Static drop was not computed here, as it needs the workload's power; sign-off measures it.
