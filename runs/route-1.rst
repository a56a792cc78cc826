route-1: clock tree, repair at both corners, routing and GDS
============================================================

The first full pass at QUEUE_DEPTH = 12, from the placement of place-13 with the pins moved as below. Figures are
from the flow's own reports and from a sign-off run of the slack, electrical and clocks checks on 6_final.def.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SRAM branch ahead of the flops' mean (slow, fast)
     - 0.685 ns, 0.293 ns
   * - clk flop skew, insertion delay (slow, global route)
     - 0.237 ns, 1.681 ns
   * - hclk flop skew, insertion delay (slow, global route)
     - 0.040 ns, 0.946 ns
   * - hold buffers (after the tree, at global route)
     - 220, 50
   * - global route overflow after repair
     - 0 gcell edges
   * - router markers after detailed routing
     - 0
   * - map to bank, worst setup slack at global route
     - 2.096 ns (u_lockmap read registers to u_bank.u_data1.u_sram/A_WEN)
   * - sign-off setup slack, func, slow
     - +0.574 ns
   * - sign-off hold slack, func, fast
     - +0.076 ns
   * - sign-off setup slack, shift, slow
     - -0.238 ns (fails)

Three faults were found and mended on the way:

- The global route with the floorplan's layer cuts (0.65 on Metal2, 0.50 on Metal3) left 12 gcell edges one track
  over in the spine at channel AB's mouth, around (936, 201) um. With 0.50 and 0.30 for the global route alone
  (flow/route_spine.tcl) it ends with none.
- 87 notch pins touched the die's notch, which the router takes as an obstruction. They now end 0.3 um inside.
- Four south pins shorted the rail via stacks under the VSS straps at x = 882.0 and 982.8 um. Pins on the south
  and notch edges now skip 1.2 um each side of every strap.

The map's bits reach D1 and D3 at their enables, not their address, which comes from the request. The shift mode
misses setup at slow by 0.238 ns and was not looked into. The full sign-off run was not made.
