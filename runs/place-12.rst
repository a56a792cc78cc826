place-12: pin groups at the plan's pitch
========================================

Until place-11 each edge's pins were spread evenly over the whole free stretch: the 177 AR, AW and W pins over
851 um of the west edge, 4.8 um apart. The classification of an AR in its acceptance cycle was then the worst clk
path (+0.27 ns after the change to single-layer pins):

::

   s_axi_araddr[4] (in)                           4.312
   input5051/X (sg13g2_buf_2)      0.179 pF       4.741
   u_front.lock_id_read$_DFF_PP0_/D               7.663   slack 0.27

The port buffer drove 179 fF, as the 32 address bits came in over some 250 um and met in one comparator. The plan's
pin table packs each group at every second track (0.84 um on the west edge, 0.96 um on the south edge and 1.92 um
on the notch). flow/pins.tcl now does that: AR, AW and W from row B up, in that order, so that AR sits nearest
the lock map, and the R and B, south and notch groups centred on their stretches.

.. list-table::
   :header-rows: 1

   * - figure
     - spread pins
     - packed pins (place-12)
   * - clk group WNS (ns)
     - +0.27
     - +1.08
   * - AR classification, worst endpoint (ns)
     - +0.27
     - +1.27
   * - trial route overflow (gcell edges)
     - 372
     - 1

The worst clk paths of this run, with the gates between the registers:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - gates
   * - +1.081
     - u_tagpipe.u_tag1.read_data
     - u_queue.waiting (rtl/slc_queue.sv)
     - 28
   * - +1.198
     - D0 to D3
     - their read registers
     - 0
   * - +1.202
     - u_bank.u_data2.read_data
     - u_rbuf.s_axi_rdata (rtl/slc_rbuf.sv)
     - 19
   * - +1.274
     - s_axi_araddr
     - u_front.locked_valid (rtl/slc_front.sv)
     - 15
   * - +1.303
     - u_miss.line
     - u_miss.state (rtl/slc_miss.sv)
     - 26

The tag compare into the queue's waiting flags, at 28 gates, is the deepest logic on a worst path, and the
first RTL path to shorten if routing takes more than the 1 ns left. The whole run still fails on the recovery of
u_cfg.u_fabric_reset_sync (-1.19 ns), which only the RTL can mend (place-2).
