place-1: first placement of the RTL
===================================

The RTL at QUEUE_DEPTH = 8 was synthesized (20,108 cells) and placed in the L outline with S = 1,791 um. Placement
was not timing-driven, and the flow repaired only slew, capacitance and fanout before detailed placement.

Setup failed at 292 endpoints. The worst group was the AR classification in the acceptance cycle:

::

   Endpoint                                   Required  Actual   Slack
   u_front.locked_valid$_DFFE_PP0P_/D            7.88    10.61   -2.73 (VIOLATED)
   u_front.spare_valid$_DFFE_PP0P_/D             7.92    10.59   -2.67 (VIOLATED)
   u_front.lock_id_read$_DFF_PP0_/D              7.93    10.57   -2.64 (VIOLATED)

   Fanout   Cap    Slew   Delay    Time
     3    0.114   0.724   0.577   4.889 ^ input5086/X (sg13g2_buf_1)
     1    0.074   1.046   1.166   9.848 v _29718_/Y (sg13g2_nand3b_1)

The path from s_axi_araddr[4] has 18 gates after the 4.3 ns input delay, but most of the loss is in a few drive-1
cells on long nets: the port buffer drives 114 fF and a nand3b_1 drives 74 fF for 1.17 ns. The same held for the
bank's way select into the R return buffer, whose gates stood apart by several hundred microns until repair.

The cause is the lack of timing repair before the clock tree, not the logic depth. We added a setup repair on the
placement's wires after detailed placement (flow/place_repair.tcl), and left hold to the clock tree, where the
macro branch sets the hold at the macro inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ns)
     - -2.726
     - -1.110
   * - TNS (ns)
     - -233.0
     - -2.2
   * - clk group WNS (ns)
     - -2.726
     - +0.760
   * - cells
     - 25,569
     - 25,350

No routing, clock tree or hold repair was run.
