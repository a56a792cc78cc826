place-14: the fabric reset taken from an hclk register
======================================================

Every run up to place-13 failed on one endpoint pair, the recovery of u_cfg.u_fabric_reset_sync against clk. Its
path started at the hresetn port, so it carried the 9.0 ns AHB input delay into the 8.55 ns bound of the crossing,
and no placement could meet it. The RTL now clears an hclk register with hresetn and feeds the core domain's reset
synchronizer from that register (commit 10b37d6, rtl/slc_cfg.sv). test_mode still selects the port, for the shift
mode. The path from hresetn now ends at that register, timed against hclk, and the crossing starts at a flip-flop.

This run is the committed flow of commit 188102a with QUEUE_DEPTH = 12 given to synthesis (``make placed
QUEUE_DEPTH=12``), which is the logic of the RTL's later default. The trial route is ``make congestion``.

.. list-table::
   :header-rows: 1

   * - figure
     - place-13
     - place-14
   * - WNS at slow, all groups (ns)
     - -0.993
     - +0.953
   * - TNS at slow (ns)
     - -1.986
     - 0.000
   * - clk group WNS (ns)
     - +1.200
     - +0.953
   * - hclk group WNS (ns)
     - +6.11
     - +5.53
   * - hold at fast before repair (ns)
     - -0.549
     - -0.551
   * - trial route overflow (gcell edges)
     - 0
     - 10
   * - placed cells
     - 27,234
     - 27,080

The worst clk endpoints are now the data inputs of C1 (u_bank.u_check1.u_sram/A_DIN, +0.95 ns), through the
check-byte encoder. The reset tree from u_reset_sync.released to the PLRU rows keeps 2.41 ns. The trial route's
overflow sits on Metal2 (8 edges) and Metal3 and Metal4 (one each), at 23.7% of the tracks in use overall:

::

   Metal2          149486         50574           33.83%             0 /  1 /  8
   Metal3          251129         77402           30.82%             1 /  0 /  1
   Metal4          360609         88222           24.46%             0 /  1 /  1
   Metal5          591720        104086           17.59%             0 /  0 /  0
   Total          1352944        320284           23.67%             1 /  2 / 10

Placed timing is met within the 5% that the placement target allows, with ideal clocks. Hold is not repaired
before the clock tree. Nothing was routed.

The map-to-address path (R13) runs from the lock map's read registers through the parity check and the way find
into the bank macros' enables. With parasitics estimated from the placement and ideal clocks, at slow:

::

   Startpoint: u_lockmap.u_map.read_data[0]$_DFF_P_
   Endpoint: u_bank.u_data1.u_sram (A_WEN)     arrival 5.788   required 7.798   slack 2.009 (MET)
   Endpoint: u_bank.u_data3.u_sram (A_WEN)     arrival 5.660   required 7.780   slack 2.120 (MET)

Both keep far more than the 0.2 ns that the kit update needs on the long-wire paths. The routed figure is still to
come.
