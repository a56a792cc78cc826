route-2: signals on Metal1, and the notch row
=============================================

The specification lets signals use Metal1 to Metal5, and route-1 routed them on Metal2 to Metal5 only. route-2a
opened Metal1 to signals (MIN_ROUTING_LAYER = Metal1, a global-route adjustment of 0.80 on it) on the layout of
commit 8f1e387, and route-2b added the row cut below. Both were judged by ``signoff run --only
routing,antenna,slack,electrical`` on their routed DEF.

route-2a routed with no marker of the router's own, but sign-off's checker found ten:

.. code-block:: none

   rules/Metal_Spacing/Metal1: 10 in routing/violations.txt: VDD and net10077 at 1211.040 910.712 um,
   VDD and net5624 at 940.800 910.712 um, VDD and net5624 at 953.447 910.700 um and 7 more

All ten lie at y = 910.7 um, along the notch's edge east of the north arm. The grid generator draws the Metal1 rails
from the rows, and on the L-shaped core it left out the rail on the top edge of the south part's last row from
x = 911.04 um east, where half of it would lie outside the core. The router saw no rail there and took the
Metal1 track next to it. The fill cells, placed after routing, then brought their own rail shapes against those
wires. The same gap also meant that the cells of that half row got their upper supply only through their own pins
and the fill cells, from the rail west of the notch, 900 um away. The IR analysis joined them to the nearest rail
and did not show it.

route-2b cuts that row at the north arm's east edge in the floorplan hook (flow/post_floorplan.tcl), so no cell
sits under the missing rail. It costs 3,444 um2 of rows. With Metal1 open the routed design then had no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (Metal2 to Metal5)
     - route-2a (Metal1 open)
     - route-2b (Metal1 open, row cut)
   * - sign-off router markers
     - 0
     - 10
     - 0
   * - Metal1 signal wire
     - 0 um
     - 78,762 um
     - 76,486 um
   * - func setup at slow
     - +0.574 ns
     - +0.491 ns
     - +0.335 ns
   * - func hold at fast
     - +0.076 ns
     - +0.089 ns
     - +0.098 ns

The setup figures move with placement, and the worst path stayed a data-bank read register to the R register in
all three. route-2b's setup and recovery were read with route-1's shift constraints. We kept Metal1 open and the
row cut (commit 183d0f9).
