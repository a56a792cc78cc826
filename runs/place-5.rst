place-5: buffers of synthesis removed at the floorplan
======================================================

The stock flow sizes the synthesized netlist at the floorplan, on wire load estimates before any placement, and
it had also put three delay cells on hold paths there. We tried removing the synthesis buffers instead
(REMOVE_ABC_BUFFERS = 1), so that all buffering would come from the repairs on placed wires. The run was place-3
with that one setting, on the same netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-5
   * - clk group WNS (ns)
     - +0.660
     - +0.760
   * - hold at fast, before repair (ns)
     - +0.002
     - -0.280
   * - trial route overflow (gcell edges)
     - 15
     - 754
   * - cells
     - 25,265
     - 25,225

Setup gained 0.1 ns, but the trial route overflowed on 754 gcell edges, 393 of them on Metal2 and 277 on Metal3,
with the tightest area at (878, 360) um in the spine at channel AB, where place-2 had its overflow too. We did not
trace the cause further, since the change bought little setup. We keep the stock sizing at the floorplan. Its delay cells on hold paths
are few, and the hold repair after the clock tree and the kit update's ECO replace them in any case.
