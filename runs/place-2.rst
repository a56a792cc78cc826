place-2: setup repair after placement
=====================================

With the setup repair, every clk and hclk endpoint met at the slow corner (clk +0.76 ns, hclk +5.69 ns). Two
endpoints still failed, both in the asynchronous group:

::

   u_cfg.u_fabric_reset_sync.released$_DFF_PN0_/RESET_B    8.33   9.44   -1.11 (VIOLATED)
   u_cfg.u_fabric_reset_sync.meta$_DFF_PN0_/RESET_B        8.33   9.44   -1.11 (VIOLATED)

hresetn feeds the reset pins of the core-side synchronizer u_fabric_reset_sync (rtl/slc_cfg.sv) straight from
its port. The port has its 9.0 ns input delay against hclk, and the crossing into clk is bounded to 8.55 ns, so
the path misses by the input delay alone, whatever the layout does. Placement cannot close it, and no constraint
may drop the bound. The RTL must take the core side's copy of the fabric reset from a flop on hclk that hresetn
clears, and use the raw port only behind test_mode. That leaves the crossing to start at a register.

A trial global route of this placement overflowed on 64 gcell edges, most of them vertical, and the tightest area
was at (806, 374) to (835, 403) um. That is where the spine's north-south wires reach row B's pins and channel AB,
at the spine's west side. The congestion report names the tag pipeline's merge data, the miss unit's line buffer,
the R return buffer's count and store, and the banks' read data on the crowded edges. The channel's own logic had
packed against the spine there, where the buses from the west banks and to the R pins also cross. We put a soft
blockage over the last 120 um of the channel before the spine and 40 um into it (flow/keepouts.tcl), which keeps
the global placer out and lets the legalizer put only a few cells there.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - trial route overflow (gcell edges)
     - 64
     - 15
   * - WNS (ns)
     - -1.110
     - -1.018
   * - clk group WNS (ns)
     - +0.760
     - +0.660
   * - hold at fast, before repair (ns)
     - -0.189
     - +0.002
