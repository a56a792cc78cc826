place-3: the flow of commit 8e57319
===================================

This is the flow of commit 8e57319 on the RTL of that commit at QUEUE_DEPTH = 8: the L outline with
S = 1,791.36 x 1,791.72 um from 381,712 um2 of synthesized cells (51.62% at the start, 56.40% placed), the nine
macros as planned, the pins by interface, the grid, 4,972 scan flops in nine chains (576 or 577 flops on each clk
chain, 360 on hclk), setup repair after detailed placement and the soft blockage at the spine's mouth. The
floorplan check, the early sign-off run and the equivalence check of the placed netlist with the RTL passed.

Every clk and hclk endpoint meets at the slow corner. The worst of them, with the logic between the registers:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - gates
     - RTL
   * - +0.661
     - D0 (u_bank.u_data0.u_sram)
     - u_bank.u_data0.read_data
     - 2
     - rtl/slc_bank.sv, read registers at the macro
   * - +0.825
     - s_axi_arlen (4.3 ns input delay)
     - u_front.lock_id_read
     - 19
     - rtl/slc_front.sv, AR classification in the acceptance cycle
   * - +0.954
     - u_bank.u_data2.read_data
     - u_rbuf.r_error
     - 21
     - rtl/slc_rbuf.sv, way select and SEC-DED into the R return buffer
   * - +1.083
     - u_bank.u_data2.read_data
     - u_miss.mem_req_addr
     - 26
     - rtl/slc_miss.sv, request address after the check of a dirty victim

The read paths of the data banks are the tightest, as planned: the 512x64 macro's clock to output of 6.4 to 6.7 ns
leaves under 1 ns with ideal clocks, which the macro's early clock branch is to widen after the tree. The AR
classification and the SEC-DED paths keep about 1 ns here, with 19 to 26 gates, and are the first to watch at
routing and in the kit update, which asks 0.2 ns of margin on the long-wire paths.

The worst slack into and out of each macro (placed_macro_paths.rpt):

::

   macro                        in (ns)  out (ns)
   u_bank.u_check0.u_sram         1.138     1.308
   u_bank.u_data0.u_sram          1.920     0.661
   u_bank.u_data3.u_sram          2.182     0.760
   u_lockmap.u_map.u_sram         3.030     2.297
   u_tagpipe.u_tag0.u_sram        2.566     1.455

The whole run still fails on the two recovery checks of u_fabric_reset_sync (-1.02 ns, see place-2), which the
RTL has to mend. The trial route overflows on 15 gcell edges, with the tightest area at the notch's corner
(893, 893) um, where the configuration strip meets the hub. Hold was not repaired; before the tree the worst hold
at the fast corner is at the macro data inputs, which the macro branch is to cover.
