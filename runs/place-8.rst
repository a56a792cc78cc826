place-8: read registers fixed by their pins
===========================================

Every macro output is registered at once, and the plan wants the register within about 100 um of the pin, so that
the macro drives a short wire and the flop drives the long one. place-7 left them up to 1 mm away. We now place
each read register by its pin before global placement and fix it there (flow/keepouts.tcl): the outputs stand
about 12 um apart and a register is 17 um wide, so they take two rows just outside the halo. The floorplan check
holds the rule, and every read register now lies within 28 um of its pin.

.. list-table::
   :header-rows: 1

   * - figure (QUEUE_DEPTH = 8)
     - place-7
     - place-8
   * - clk group WNS (ns)
     - +0.770
     - +0.470
   * - worst read path out of a data bank (ns)
     - +0.775
     - +1.198
   * - worst path into C0 or C1 (ns)
     - +1.015
     - +0.937
   * - trial route overflow (gcell edges)
     - 183
     - 403
   * - cells
     - 25,153
     - 24,815

The read paths gained 0.4 ns, and the worst clk endpoint became u_tagpipe.read_issued (+0.47 ns). The overflow
rose to 403 edges, most of them vertical, in the spine where it enters channel AB between D2 and D3 (tightest
area (965, 346) um). At this depth S is 1,791 um and the spine between the banks is 222 um wide, against 261 um
in the plan, and the registers now send all 256 read bits into it along the channel. place-9 repeats the run at
QUEUE_DEPTH = 12, the proposed depth.
